grt-3: rebuffer chains removed, and what the global routes show
================================================================

Commit 1e319e6, on the netlist and global placement of a01b6ba (the same inputs, so those stages were not run
again), ``make grt THREADS=6`` and ``make grt-timing THREADS=6``.

Setup repair strings chains of ``rebuffer`` cells, each driving only the next, on side branches that later become
critical. At the tree stage of a01b6ba 312 such cells in chains of 3 to 31 held the worst path 0.98 ns short
(-1.169 ns with them, -0.188 ns without, placement parasitics). The flow now removes every chain of three or more
after each setup repair before global route (179 cells after the func session and 46 after bist in this run) and
sizes once more without buffering. Global route's own setup repair sizes only, because removing buffers in a
session with global routes stopped OpenROAD (grt-2).

Figures
-------

From ``build/flow/reports/*_summary.txt`` and ``grt_timing_7_grt_*.txt`` (slow corner for setup, both corners for
hold)::

    stage 7_grt_before_repair, mode func
    slow  setup WNS   -1.080 ns  TNS   -164.763 ns  hold WNS   -0.102 ns  TNS     -0.251 ns
    stage 7_grt, mode func
    slow  setup WNS   -0.857 ns  TNS    -33.781 ns  hold WNS    0.183 ns  TNS      0.000 ns
    fast  setup WNS    2.744 ns  TNS      0.000 ns  hold WNS    0.050 ns  TNS      0.000 ns
    cell area 929230 um2, hold buffers 1027, 16921 um2 (1.82%), at macro inputs 2907 um2 (0.31%)

=======================================  ==============================  ==============================
Figure                                   grt-2 (84b7094)                 grt-3 (1e319e6)
=======================================  ==============================  ==============================
Setup at placement                       -0.096 ns                       -0.145 ns
Setup after the tree, func / bist        -0.471 / -0.254 ns              -0.056 / -0.059 ns
Setup at global route after repair       -0.839 ns (TNS -36 ns)          -0.857 ns (TNS -34 ns)
Fresh global route, func setup           -2.269 ns (TNS -65 ns)          -0.861 ns (TNS -36 ns)
Fresh global route, func hold            +0.088 / +0.032 ns              +0.025 / -0.076 ns
Fresh global route, shift setup / hold   +0.347 / +0.013 ns              +0.730 / -0.134 ns
Fresh global route, capture setup/hold   not run                         -0.679 / +0.012 ns
Slew or capacitance misses, fresh route  6                               6 func, 13 shift, 5 capture
Hold buffers                             1.65%                           1.82%
Overflow                                 0                               0 (18.5% of tracks used)
=======================================  ==============================  ==============================

The fresh-route figure in func now equals the repair session's own. ``bist`` reads the same as ``func``.

What remains
------------

The worst path (-0.861 ns) runs from ``u_lk.u_solve.step_q[0]`` to ``u_lk.u_solve.high_x_q[33]``, through the
solver's multiply-accumulate. Its last 4.3 ns (8.9 to 13.2 ns) is a chain of about 30 ``nand2`` and ``nand3`` cells:
the carry-propagate adder, which the mapper had turned into a carry chain because the LK unit's worst path in its own
model (wire load and fanout factor) was 38 ns, so the adder looked far from critical. Before it, ``step_q[0]`` reaches
the multiplicand select through five ``buf_16`` repeaters (0.8 ns), because it drives the whole step control.

``scripts/route_detours.tcl`` (on ``6_cts``) finds 8 of 5,934 clock nets and 353 of 47,033 signal nets routed over
twice their pins' bounding box plus 100 um. Vertical wires cannot cross a macro (Metal2 and Metal4 are blocked over
it), so a net between the hub and a pin channel goes round the end of the macro row. The worst clock net is a leaf of
the loader's stream registers, which the north pins had pulled into the pin channel under KD1::

    excess    route      box  type   pins  net
      2071     2563      493  CLOCK     4  clknet_4_8__leaf_u_loader.tail_clk
      2008     2513      505  CLOCK     9  clksplit_net_18518957

``scripts/clock_arrivals.tcl`` on the same route gives register clock arrivals from 4.266 ns (median 4.439 ns, 99th
percentile 5.048 ns) to 5.355 ns at ``u_loader.tail_data_q[37]``, whose path has 0.496 ns of wire on one leaf net
(370 um apart, estimated at 0.013 ns at placement). That is shift hold's -0.134 ns from ``s_axis_tdata[37]``. The
capture setup miss of -0.679 ns is ``scan_en`` to ``u_clock_ctrl.u_group1_gate``: repair had hung the group gates'
enables at the end of the scan flops' enable tree, nine buffers deep, and the last wire has four repeaters.

Fixes, in the next run: the multiply-accumulate in a module of its own mapped for delay and its select from a copy
of the step flag (RTL), the stream pins in the middle channel, ``scan_en`` split at its pin into the flops' tree and
the clock control's loads, and hold repaired again at global route in ``shift``, ``capture`` and ``func``, each on
a fresh route.

Not run
-------

Detailed routing, sign-off, ``make check-clock-tree`` and ``make check-hold-buffers`` on this database.
