grt-4: the solver's MAC, the stream pins, scan_en and hold at global route in every mode
=========================================================================================

Commit 6a56ec3, ``make grt THREADS=6`` from an empty build folder, then ``make grt-timing THREADS=6``,
``make check-floorplan``, ``make check-clock-tree`` and ``make clock-arrivals``. The changes follow grt-3's
findings:

- The solver's multiply-accumulate is a module of its own (``fte_booth_mac``), which synthesis maps before the rest
  of the LK unit, and the multiplicand select is driven by a copy of the step-0 flag (``take_sums_q``).
- ``s_axis_*``, ``core_clk``, ``core_rst_n`` and ``m_axis_*`` lie in the middle channel (1,814.2 to 2,030.8 um).
- ``scan_en`` is split at its pin into the scan flops' enables and the clock control's six loads.
- Global route repairs hold again in ``shift``, ``capture`` and ``func``, each session on a fresh global route.

Figures
-------

Synthesis gives 30,037 logic cells (22,507 in the LK unit), 6,531 flip-flops, 6,612 ties and 349 clock gates.
``make check-floorplan`` passes every item: 51.6% placed, 468 pins on their edges, groups of 1,638, 1,631, 1,645 and
1,615 flops, chains of 403 to 412 flops (2.2%). From the stage summaries::

    stage 7_1_grt_before_repair, mode func
    slow  setup WNS   -1.161 ns  TNS   -223.281 ns  hold WNS    0.115 ns  TNS      0.000 ns
    stage 7_1_grt, mode func
    slow  setup WNS   -0.287 ns  TNS     -2.050 ns  hold WNS    0.177 ns  TNS      0.000 ns
    stage 7_grt, mode func
    slow  setup WNS   -0.319 ns  TNS     -6.422 ns  hold WNS    0.202 ns  TNS      0.000 ns
    fast  setup WNS    3.225 ns  TNS      0.000 ns  hold WNS    0.050 ns  TNS      0.000 ns
    cell area 912912 um2, hold buffers 937, 15281 um2 (1.67%), at macro inputs 2645 um2 (0.29%)

========================================  ======================  ======================
Figure (fresh global route of 7_grt)      grt-3 (1e319e6)         grt-4 (6a56ec3)
========================================  ======================  ======================
Setup at placement                        -0.145 ns               -0.086 ns
Setup after the tree, bist                -0.059 ns               +0.112 ns
func setup, slow                          -0.861 ns (TNS -36)     -0.319 ns (TNS -6.4)
func hold, slow / fast                    +0.025 / -0.076 ns      +0.202 / +0.050 ns
shift setup / hold fast                   +0.730 / -0.134 ns      +0.471 / +0.050 ns
capture setup / hold fast                 -0.679 / +0.012 ns      -0.144 / +0.050 ns
Slew or capacitance misses                6 / 13 / 5              3 / 7 / 6
Hold buffers                              1.82%                   1.67%
Overflow                                  0 (18.5%)               0 (17.6%)
========================================  ======================  ======================

``bist`` reads the same as ``func``. Hold is met in every mode at both corners on the fresh route, and every
port register is within its limit of the clock's mean at the tree stage.

What remains
------------

The worst func path (-0.319 ns) runs from ``u_lk.u_solve.take_sums_q`` through the MAC to ``high_y_q[27]``: 7.8 ns
of logic where grt-3 had 8.3 ns. Of the 0.44 ns between its launch (3.887 ns) and capture (3.447 ns) clock, 0.07 ns
is skew and the rest the 5% derate on the 3.7 ns clock tree, less the common path. The next paths are clock-gate
enables in the merger (``u_merge.read_track[0]`` to ``u_merge.row[148].u_row_gate``, -0.246 ns), whose gates take
their clock about 1 ns ahead of the registers. Capture misses by 0.144 ns from ``scan_en`` to
``u_rescue.u_track_gate``: the functional clock gates' test enables are still at the end of the scan flops' tree.

``make check-clock-tree`` on ``6_cts`` passes in ``func`` and ``shift`` at all three corners (register skew in a group
0.200 to 0.240 ns at slow). On a fresh global route of the same database (``CHECK_GLOBAL_ROUTE=1``) group 1 reads 1.001
ns and group 3 0.455 ns against 0.30 ns: registers and macro clock pins in the pin channel between TD1 and KD1 are
clocked up to 0.8 ns late, through clock nets that run round the macro row. ``make clock-arrivals`` gives core
register arrivals from 3.771 ns (median 3.915 ns) on that route, and the bus stages' registers at 4.89 to 5.07 ns.

Not run
-------

Detailed routing, sign-off, and the bench on this commit's netlist (the bench and mutants ran on the RTL: 17 of 17,
coverage 3 of 3, the six survivors of bench-4).
