grt-1: setup at global route against the estimate after the tree
=================================================================

After the clock tree of tree-2, setup in the functional mode is -0.153 ns with placement parasitics, but -2.408 ns
(TNS -239 ns) once the same database is global routed, before any repair at global route. A copy of the global
route stage up to its report before repair was run outside the flow on ``6_cts.odb`` of tree-2 (9a55198), with two
threads. Placement parasitics and global-route parasitics were compared in one session, on the same cells, before
and after the antenna diodes. Repair at global route, detailed routing and sign-off were not run.

Cause
-----

The wire model is not the cause. ``set_wire_rc -signal -layer Metal3`` gives 0.515 ohm/um and 0.092 fF/um from the
technology LEF. The flow sets no ``set_layer_rc``, so the global-route estimate takes the same LEF values for
Metal2 to Metal5 (0.515 ohm/um, 0.089 to 0.093 fF/um), plus 20 ohm for each via cut. Per micron the two estimates
agree, but the routes are longer than the Steiner trees.

The routes are longer because a net cannot cross a macro row vertically. The SRAMs block Metal1 to Metal4, and
Metal5 runs east-west, so a net with pins both below and above a macro row has to turn at a street or at the row's
end. The placement estimate runs its Steiner tree straight over the macro. The worst path shows it. Its
``sg13g2_nand4_1`` (``_41526_``) sits at y = 562 um under ``u_tdesc3``, and its one load sits at y = 856 um above
it, 299 um away. The global route goes east round the end of the row at x = 1,829 um and back, 1,584 um in all
(1,102 um of it on Metal5 with 18 vias). The path report with placement parasitics (fanout, cap, slew, delay,
time), then the path and the slew check at global route::

         1    0.031    0.636    0.748    9.606 v _41526_/Y (sg13g2_nand4_1)

       2.180   12.204 v _41526_/Y (sg13g2_nand4_1)
    _41526_/Y                               1.00    2.45   -1.45 (VIOLATED)

Over all signal nets, the global routes carry 1.38 times the wire capacitance of the placement estimate. The nets
that fail the 1.0 ns slew limit at global route carry 2.1 times as much (median), and their routes are 2.4 times
their half-perimeter. 204 of these 348 nets have pins on both sides of a macro row within its width, mostly
``u_kdesc3`` (91), ``u_tdesc1`` (34) and ``u_win2`` (25). Most of the other 144 are nets of about 1.7 mm driven by
``buf_2`` fanout buffers or ``sdfrbpq_2`` flops across the die. The second worst path is the same case. The LK sums
(``u_lk.sum_x_q[12]``) reach the solver across ``u_win2``, and 14 of the nets on the 30 worst paths carry more than
twice their placement capacitance and over 50 fF, all but one of them across a macro row.

============================================  ==============  ==========  ===========  =============  ============
Net, driver, macro row crossed                Half-perimeter  Route (um)  Wire cap,    Wire cap,      Slew,
                                              (um)                        placement    global route   placement,
                                                                          (pF)         (pF)           global route
                                                                                                      (ns)
============================================  ==============  ==========  ===========  =============  ============
``_00346_``, ``nand4_1``, ``u_tdesc3``        299             1,584       0.028        0.135          0.64, 2.46
``_17696_``, ``o21ai_1``, ``u_kdesc3``        466             2,174       0.043        0.177          0.72, 2.71
``_17669_``, ``nand3_1``, ``u_kdesc3``        569             2,455       0.052        0.194          0.78, 2.70
``_14604_``, ``o21ai_1``, ``u_win2``          267             1,663       0.025        0.144          0.52, 2.26
``net7460``, ``dlygate4sd3_1``, ``u_tdesc1``  805             4,046       0.082        0.331          0.62, 2.25
``net1772``, ``buf_2``, none                  1,598           6,019       0.227        0.494          0.80, 1.85
============================================  ==============  ==========  ===========  =============  ============

The placement-stage and tree-stage repairs see none of this. With placement parasitics there is no slew, load or
fanout miss at all, and the grt-stage slew misses had 0.38 to 0.71 ns at placement (tenth percentile and median).
A slew margin would have to be about 70% to reach them.

The antenna diodes do not move setup. With placement parasitics setup stays at -0.153 ns with the 1,649 macro
diodes and with the 627 diodes of ``repair_antennas``. At global route the repair diodes cost 0.061 ns of WNS and
33 ns of TNS. They are the whole fanout problem, though. The 63 nets over Liberty's limit of 8 at global route carry
293 diodes, and every one of them has 8 loads or fewer without its diodes (``fanout1729/X`` drives 8 cells and
25 diodes).

=============================================  ===========  ==========  ==============  ==============
Estimate on 6_cts of tree-2, slow corner       WNS (ns)     TNS (ns)    Failing         Slew, cap,
                                                                        endpoints       fanout misses
=============================================  ===========  ==========  ==============  ==============
Placement                                      -0.153       -0.153      1               0, 0, 0
Placement, macro and repair diodes             -0.153       -0.153      1               not counted
Global route, macro diodes only                -2.347       -206        not counted     not counted
Global route, all diodes (the stage's report)  -2.408       -239        503             1,813 pins on
                                                                                        348 nets, 3, 63
=============================================  ===========  ==========  ==============  ==============

Fix
---

Two changes were tried on a copy, each by rerunning the four repair sessions of the clock tree stage from
``6_1_cts.odb`` and then the same global-route estimate.

The first used the kit's correlated signal wire values (2.07 ohm/um, 0.173 fF/um, from the platform's
``setRC.tcl``) for every repair after the tree. Repair then found 974 slew misses and 1,092 failing endpoints,
inserted 1,156 buffers and still ended at -1.450 ns, and at global route setup was worse (-4.202 ns), with hold at
-1.523 ns. It was dropped, and the hold figure was not analysed.

The second routed the design globally once in the functional repair session of the tree stage, after the port
buffers and the first repair were legalized, and repaired slew and load again on the routes' parasitics
(``global_route -start_incremental``, ``repair_design``, ``detailed_placement``, ``-end_incremental``). Setup and
hold repair followed on placement parasitics as before. The first attempts stopped on port buffers that were not yet
legal (``GRT-0039``, then a range check in ``repair_design``), hence the ``detailed_placement`` ahead of the
route. The repair on the routes found 422 slew misses and resized 241 cells, but inserted no buffer::

    [INFO RSZ-0034] Found 422 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0039] Resized 241 instances.

==============================================  =======================  =======================
Figure, slow corner                             9a55198                  second change
==============================================  =======================  =======================
Setup after the tree, placement (ns)            -0.153                   +0.029
Hold after the tree, slow, fast (ns)            +0.152, +0.051           +0.152, +0.050
Cell area after the tree                        906,672 um2              907,024 um2
Hold buffers                                    761 (1.37%)              736 (1.33%)
Global route, setup before repair (ns)          -2.408 (TNS -239)        -2.174 (TNS -139)
Global route, hold, slow, fast (ns)             -0.325, -0.319           -0.314, -0.300
Global route, failing core_clk endpoints        503                      384
Global route, slew misses                       1,813 pins, 348 nets     649 pins, 204 nets
Global route, capacitance and fanout misses     3, 63                    0, 36
Functional repair session                       1 min, six threads       9 min, two threads
==============================================  =======================  =======================

The change helps but does not close the gap, and it is not in the flow. It was measured on one database only,
and its closing reroute is the step that stopped on congestion (``GRT-0232``) at global route in route-3, so the tree stage
could stop there too. The worst path is still the BIST compare, at -2.174 ns, because the
``nand4_1`` has no larger size and the repair on the routes only resized. Its net now carries 0.118 pF instead of
0.135 pF, and the cell still takes 1.948 ns. What is left is a real buffering or placement change for nets that
straddle a macro row: a buffer at the street or the row's end for nets like this one, keeping the BIST compare and
the LK sums on one side of ``u_tdesc3`` and ``u_win2``, or soft blockages that keep such logic out of the channels
on the far side.

Not run
-------

Repair at global route, the reroute, detailed routing, the final database and sign-off were not run, so no
figure here is from extracted parasitics. Placement and the tree were not rerun with the change, which was tested
on the tree of tree-2 only. Both estimates use the technology LEF's layer values. With the kit's correlated layer
values (``set_layer_rc`` from the platform's ``setRC.tcl``), the same global routes of the second change read -5.007 ns
(TNS -2,261 ns) and hold -1.300 ns, against -2.174 ns with the LEF values. Which of the two is nearer the sign-off
extraction is not known until a detailed route is extracted, and is open. The fanout misses at global route come
only from antenna diodes, and keeping room for them (the macro diodes placed before the repair after the tree, for
example) was not tried.
