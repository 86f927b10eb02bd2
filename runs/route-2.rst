route-2: global route without overflow, then congestion after repair
====================================================================

``make cts`` and ``make grt`` with six threads on the merged design (groups balanced, ties shared, the BIST fail
register kept, TopMetal1 stripes 2 um every 10 um), with two settings changed from route-1: the gap between the two
macros of each row is 180 um instead of 30 um, and the global router's layer adjustments are 0.35 on Metal2, 0.3 on
Metal3 and 0.1 above, instead of 0.65, 0.5 and 0.15.

Cause
-----

Route-1 overflowed on Metal2 and Metal4 over the descriptor memories, where about 380 nets must cross each macro row
and the only vertical streets were the 30 um gap, the west margin and the area east of the columns. Route-1 tried the
wider gap and the smaller adjustments one at a time. A five-iteration global route of this placement with the old
adjustments and the 180 um gap left 5,822 overflows, 4,879 of them vertical, in the rescue centre and the rows of
``u_tdesc2`` and ``u_tdesc3`` (overflow a 200 um bin, y up, x across)::

     1000  237   75  196  204   24  105  285  195  158   89    0    0    4
      800   80    5   13  167  241  281   19   13    7   25    0    1    0
      600    0    1    1    0   30  587  613  705  321  459  256   18    2
      400    0    0    0    0   26    7    0    0    0  160  160    4    0

The same five iterations with the smaller adjustments left 1,792. The stage's own first global route then
converged, but the stage failed later (see below).

Result
------

::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          488530        170762           34.95%             0 /  0 /  0
    Metal4          673403        110426           16.40%             0 /  0 /  0
    Total          3258095        760334           23.34%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 6789427 um

=====================================  ==================  ==================
Figure                                 route-1             route-2
=====================================  ==================  ==================
Overflow after global route            136 (79 passes)     0 (31 passes)
Setup after the tree, slow (ns)        +0.033              -0.304
Hold buffers after the tree            1.76%               2.37%, 0.41% at macros
Setup at global route, before repair   not reached         -4.995 (TNS -612)
Setup after repair at global route     not reached         -1.614 (TNS -95)
Hold at global route, before repair    not reached         -0.620 slow, -0.708 fast
=====================================  ==================  ==================

The stage then failed. After setup and hold repair on the global routes and detailed placement, the incremental
global route stopped on congestion after 65 minutes in all, so no 7_grt database was saved::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 895 endpoints with hold violations.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Setup repair at global route stopped at -1.614 ns with 117 endpoints failing (RSZ-0062). The worst path is the LK
unit's lane sum, from ``u_lk.g_lane[0].u_lane.valid_out_q`` through 7 ns of adder logic into ``u_lk.sum_x_q[26]``.
Its launch clock arrives 0.95 ns after its capture clock, because the tree builder balances the gated subtrees of a
group only coarsely (skew inside a group 0.53 to 0.66 ns at the slow corner, group means within 0.137 ns, against
the clock check's 0.100 ns). The tree builder's level balancing is obsolete in this OpenROAD and had no effect.

Open: room for the repair's buffers in the streets (the incremental route failed where the first pass had none to
spare), a tree with balanced gated subtrees (own trunk, or delay on the early branches), or a pipeline stage in the
lane sums, then detailed routing. Detailed routing, the final database, the GDS and the sign-off runs were not
started, because setup was not nearly met.

The clock tree check held registers of one group to 0.70 ns of skew in route-1, a figure taken from that run's own
result. It now holds them to 0.30 ns, the bound that sign-off puts on registers at the ports, and fails on this tree
(0.53 to 0.66 ns), which is listed as open.
