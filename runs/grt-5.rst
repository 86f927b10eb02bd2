grt-5 to grt-7: clock balance on a global route, the MAC mapped for least delay, repair after hold
==================================================================================================

Three runs after grt-4, each ``make grt THREADS=6`` and ``make grt-timing THREADS=6``:

- grt-5 (9f5568f) starts from grt-4's placement and adds one clock balance pass on a global route at the start of
  the global route stage (``flow/grt_balance.tcl``).
- grt-6 (34d164f) runs from synthesis. The MAC is mapped with a least-delay script that buffers its fanout inside the
  mapper, the functional clock gates' test enables get a ``scan_en`` branch of their own, and the floorplan stops if
  the channel pins do not fit.
- grt-7 (9a058b7) starts from grt-6's tree. Its global route sessions repair slew and load after hold in the test
  modes, and slew, load and setup before hold in the last func session.

Fresh global route of each run's ``7_grt.odb`` (``grt_timing_7_grt_*.txt``, slow corner for setup)::

    grt-6, stage 7_grt, mode func, fresh global route
    slow  setup WNS   -0.500 ns  TNS     -9.862 ns  hold WNS    0.184 ns  TNS      0.000 ns
    fast  setup WNS    3.171 ns  TNS      0.000 ns  hold WNS    0.052 ns  TNS      0.000 ns
    pins over the slew or capacitance limit: 11

========================================  ======================  ======================  ======================
Figure (fresh global route of 7_grt)      grt-5 (9f5568f)         grt-6 (34d164f)         grt-7 (9a058b7)
========================================  ======================  ======================  ======================
Cells synthesized                         43,543 (grt-4's)        46,723                  46,723
Setup at placement                        -0.086 ns               +0.004 ns               +0.004 ns
Delay cells of the routed balance pass    3                       23                      23
func setup (TNS)                          -1.608 ns (-64.7)       -0.500 ns (-9.9)        -0.499 ns (-9.8)
func hold, fast                           +0.013 ns               +0.052 ns               +0.046 ns
shift setup / hold, fast                  +0.536 / +0.050 ns      +0.023 / +0.047 ns      +0.095 / +0.043 ns
capture setup / hold, fast                -0.008 / +0.050 ns      +0.009 / +0.052 ns      -0.108 / +0.045 ns
Slew or capacitance misses (func/shift/   149 / 168 / 163         11 / 9 / 5              0 / 4 / 4
capture)
Hold buffers                              1.93%                   1.66%                   1.68%
Overflow                                  0                       0 (17.7%)               0 (first session)
========================================  ======================  ======================  ======================

``bist`` reads the same as ``func`` in every run.

The balance pass on a global route found the tree's early branches within one delay cell of the 90th percentile of
the routed arrivals (78 early branches and 3 cells in grt-5). The spread that remains on the routes is late registers
in the pin channels, which no delay can bring back.

In grt-5 the first session left func at -0.302 ns, but the last func session read -1.940 ns on its fresh route. The
shift session had put hold delay cells on the bus inputs, one of which drove the input's long net (0.458 pF, 2.884 ns
of slew), and no session after it repaired slew. grt-7 repairs slew and load in every session after grt-5's finding.

With the MAC mapped for least delay, its paths leave the top of the list. In grt-6 the worst func paths are the
solver's divider step, from ``u_lk.u_solve.divide_s_q[1]`` to ``remainder_q[1]`` (-0.500 ns). The step is two carry
chains of about 14 ``nand2`` and 10 ``nand3`` gates, 2 ns and 2.1 ns, which the mapper builds for the same reason as
it built the MAC's adder. It is the next change: the divider step in a module of its own, mapped as the MAC is.

grt-7 leaves func at -0.499 ns with no slew or capacitance miss, the same divider paths as grt-6. Capture misses by
0.108 ns on the recovery of ``core_rst_n`` to ``u_merge.row[202].state[1]`` (TNS -0.744 ns), which grt-6 met by
0.009 ns on its own route. Hold is met in every mode at both corners, at least +0.043 ns at the fast corner.

Not run
-------

Detailed routing, sign-off, ``make check-clock-tree`` on these databases, and the bench on the synthesized netlist.
The bench, coverage and mutants ran on the RTL in CI of these commits.
