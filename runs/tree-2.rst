tree-2: a balanced clock tree of buf_8 and delay cells
======================================================

The clock tree stage with six threads at 7ed80df, on the placement of route-2. The stage's recipe from the Makefile
was run by hand, because ``flow/settings.tcl`` feeds the digest of every stage and ``make cts`` would have started
again from synthesis. The figures before are from the same recipe at c7caf2d on the same placement.

Cause
-----

The tree builder makes one tree for each clock net: the mux output, the four group gates' outputs (a macro tree for
the functional gates and macros, a register tree for the flops) and each of the 335 functional gates' outputs. It
then balances the gated trees against each other (``CTS-0033``) with chains of its root buffer, 352 ``buf_16`` in
all. The chains did not balance the groups. They put up to ten of them (0.96 ns) above the merger's row gates, whose own trees have two flops, so the rows ended last, while
the LK lanes' trees of 214 flops ended first (slow corner, placement parasitics, launch edge at 8.695 ns)::

    0.337 10.182 ^ u_clock_ctrl.u_group2_gate.u_cell/GCLK (sg13g2_slgcp_1)
    0.217 10.399 ^ clkbuf_0_gclk[2]/X (sg13g2_buf_16)
    0.102 10.501 ^ delaybuf_219_core_clk/X (sg13g2_buf_16)
    0.090 10.591 ^ delaybuf_220_core_clk/X (sg13g2_buf_16)
    0.090 10.681 ^ delaybuf_221_core_clk/X (sg13g2_buf_16)
    0.088 10.769 ^ delaybuf_222_core_clk/X (sg13g2_buf_16)
    0.099 10.868 ^ clkbuf_1_1_0_gclk[2]/X (sg13g2_buf_8)
    0.113 10.981 ^ clkbuf_1_1_1_gclk[2]/X (sg13g2_buf_8)
    0.099 11.080 ^ delaybuf_178_core_clk/X (sg13g2_buf_16)
    0.090 11.170 ^ delaybuf_179_core_clk/X (sg13g2_buf_16)
    0.089 11.259 ^ delaybuf_180_core_clk/X (sg13g2_buf_16)
    0.087 11.346 ^ delaybuf_181_core_clk/X (sg13g2_buf_16)
    0.122 11.468 ^ clkbuf_2_2_0_gclk[2]/X (sg13g2_buf_8)
    0.125 11.593 ^ delaybuf_176_core_clk/X (sg13g2_buf_16)
    0.102 11.695 ^ delaybuf_177_core_clk/X (sg13g2_buf_16)
    0.151 11.845 ^ clkbuf_leaf_18_gclk[2]/X (sg13g2_buf_4)
    0.216 12.061 ^ u_merge.row[163].u_row_gate.u_cell/GCLK (sg13g2_slgcp_1)
    0.148 12.210 ^ clkbuf_0_u_merge.row[163].row_clk/X (sg13g2_buf_16)
    0.090 12.300 ^ clkbuf_1_0__f_u_merge.row[163].row_clk/X (sg13g2_buf_16)
    0.000 12.300 ^ u_merge.row[163].state[0]_reg/CLK (sg13g2_sdfrbpq_1)

The functional gates' clock pins arrived between 2.45 and 3.56 ns, and the sinks between 3.32 and 4.11 ns. Every
small tree took ``buf_16`` for its root and its H-tree level (three of them for the two flops of a merger row), which
made 2,343 ``buf_16`` of the 3,473 tree cells. In a lane's tree the leaf clusters of at most 30 um held three flops
on average, so the tree had five levels of buffers.

Fix
---

The tree is built from ``buf_8`` (root and tree buffer) with ``buf_4`` at the leaves. The builder chooses the leaf
clusters' size and diameter itself, as its ``CTS-0205`` message advises, and caps their size at Liberty's fanout
limit of 8. Buffers are 700 um apart on Metal5 instead of 200 um, and the builder's own latency balancing is off
(``-no_insertion_delay``). Without it the core sinks arrived between 1.59 and 2.79 ns at the slow corner, with the
lanes last.

The stage then balances the tree itself. For each clock, the target is the latest sink arrival at the slow corner
(2.851 ns for ``core_clk``, 1.899 ns for ``bus_clk``). Walking down from each group gate, a branch whose sinks fit in a
0.16 ns window is shifted into the window below the target as a whole by a chain of delay cells in front of its first
pin (``insert_buffer -load_pins``), and a wider branch is split at its driver's loads. The chains use
``sg13g2_dlygate4sd3_1``, ``sd2_1``, ``sd1_1`` and ``buf_2``, each cell driving one pin. Delay cells were chosen over
buffers because they scale between corners like the tree (fast over slow 0.47, the tree 0.43, ``buf_2`` 0.54), so the
fast corner stays balanced. The first pass placed 641 cells in front of 329 branches, and the next two passes placed 2 more. The tree
check now traces through delay cells.

Result
------

::

    balance pass 0: 328 early branches below ^u_clock_ctrl\.u_group\d+_gate\.u_cell$, target 2.851 ns
    balance pass 0: 1 early branches below ^u_clock_ctrl\.u_bus_gate\.u_cell$, target 1.899 ns
    balance pass 0: 641 delay cells
    balanced the clock tree with 643 delay cells

    group      clock     sinks    count      min     mean      max     skew
    group0     core_clk  registers   1655    2.606    2.696    2.804    0.198
    group3     core_clk  registers   1397    2.579    2.684    2.808    0.229
    PASS core group mean arrivals spread 0.027 ns (limit 0.100 ns)

=========================================  ================================  ================================
Figure after the stage                     c7caf2d                           tree-2
=========================================  ================================  ================================
Register skew, groups 0 to 3, slow (ns)    0.655, 0.634, 0.580, 0.531        0.198, 0.193, 0.216, 0.229
Register skew, groups 0 to 3, fast (ns)    0.287, 0.251, 0.263, 0.244        0.083, 0.086, 0.096, 0.107
Register skew, bus stages, slow, fast      0.056, 0.020                      0.115, 0.047
Spread of group means, slow, fast (ns)     0.151, 0.045                      0.027, 0.011
Core register latency, slow (ns)           3.317 to 4.105                    2.554 to 2.808
Core register latency, fast (ns)           1.471 to 1.796                    1.110 to 1.226
Tree cells                                 3,473, 128,396 um2                3,106, 64,112 um2
``buf_16``, ``buf_8``, ``buf_4``           2,343, 630, 500                   0, 2,133, 330
Delay cells                                none (352 of the ``buf_16``)      643
Setup, func, slow (ns)                     -0.393 (TNS -16.465)              +0.039 (TNS 0)
Setup, bist, last, slow (ns)               -0.304 (TNS -1.173)               -0.153 (TNS -0.153)
Hold, worst mode, slow, fast (ns)          +0.108, +0.027                    +0.131, +0.045
Hold buffers                               1,424, 2.37%, 0.41% at macros     761, 1.37%, 0.29% at macros
Cell area                                  984,855 um2                       906,672 um2
Stage run time                             6 min 48 s                        3 min 57 s
=========================================  ================================  ================================

A copy of the global route script up to the report before repair, run outside the flow on each stage's database,
gave the following at the slow corner with global-route parasitics. Repair at global route, the reroute and detailed
routing were not run.

=========================================  ================================  ================================
Global route, before repair                c7caf2d                           tree-2
=========================================  ================================  ================================
Setup (ns)                                 -4.603 (TNS -409)                 -2.408 (TNS -239)
Hold, slow, fast (ns)                      -0.623, -0.566                    -0.325, -0.319
Overflow, passes                           0, 38                             0, 28
Wirelength                                 6,804,799 um                      6,162,660 um
=========================================  ================================  ================================

Open
----

The worst setup path after the tree is still the LK unit's lane sum (``u_lk.g_lane[0].u_lane.valid_out_q`` to
``u_lk.sum_y_q[3]``), now with both clocks at 2.67 ns, so what is left is the 5% derate on the unshared part of the
tree and the path itself. At global route the worst path is the BIST compare (``u_bist.expect2_q`` to
``u_bist.fail_any_q``, -2.408 ns), where one ``nand4_1`` on a long wire takes 2.18 ns, then the LK sums into the
solver's operands (``u_lk.sum_x_q[12]`` to ``u_lk.u_solve.operand_ay_q[20]``, -1.938 ns). Both are for the repair at
global route, which was not run. The two flops of the shift phase counter are clocked from the mux output ahead of the
group gates and are not balanced (0.72 ns), which only the test modes time. Twenty branches stay below the window
because the smallest cell would push them past the target. Sign-off was not run.
