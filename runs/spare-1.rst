Spare-1: spare cells for changes in metal only
==============================================

Run spare-1 built the flow at 7a2004f, which adds the spare stage (``flow/spare_cells.tcl``) between global placement
and tie sharing, from synthesis to the clock tree stage (``make cts THREADS=3``). The synthesis, floorplan, scan and
power grid databases are those of a build of 04cad1e from an empty folder, whose later stages are the reference
without spares. The global-route stage and everything after it were not run.

The stage places 500 spare cells at 50 sites of a grid of 175.2 x 186.2 um squares, in every square whose rows cover
at least 15% of it and are filled to at least 30% after global placement::

    spare grid: 17 x 8 squares of 175.2 x 186.2 um
    50 spare sites, marked *
    spare cells 500 and ties 850 at 50 sites, 12882 um2
    utilization at global placement 51.89% without the spares, 52.18% with them

The sites follow the global placement. A second build of 7a2004f from synthesis at ``THREADS=1`` found 51 sites
(510 spares, 867 ties) and gave one site's flop to group 1 instead of group 2, and it placed at 51.7% as well. That
build predates the fix of run repeat-1: the flow at 04cad1e ordered the bus stages' registers by their handles, so its
global placement differed from run to run at any thread count. With the fix, global placement gives the same DEF at
two, six and eleven threads (run repeat-1), so the spare set no longer depends on the build.

The first try of tie sharing stopped on the held gates, since OpenROAD refuses to reconnect a pin of a dont_touch
instance::

    [ERROR ODB-0370] Attempt to disconnect term S of dont_touch instance spare_mux_0

Tie sharing now lifts the hold of a cell only while it moves one of its pins to the kept tie. The spare stage also
connects the supplies before it sets the holds, because ``global_connect`` skips a dont_touch cell (``ODB-0383``).

=============================================  ===================  ===================
Figure                                         Without (04cad1e)    With (7a2004f)
=============================================  ===================  ===================
Spare cells                                    none                 500
Tie cells before sharing, after sharing        6,597, 992           7,447, 1,093
Largest tie fanout after the tree stage        8                    8
Cell and macro area at placement (um2)         2,284,607            2,292,362
Utilization at placement (check-floorplan)     51.5%                51.7%
Setup at placement, slow (ns)                  +0.069               -0.011
Standard cell area after the tree stage (um2)  936,359              948,819
Clock delay cells after the tree stage         1,963                2,313
Hold buffers after the tree stage              843 (1.49%)          830 (1.45%)
Setup, slow, after the tree stage (ns)         +0.185               +0.186
Hold after the tree stage, slow, fast (ns)     +0.173, +0.050       +0.139, +0.050
=============================================  ===================  ===================

Every spare reaches the tree stage's database with its cell, and each of the 850 spare inputs is on a tie net. The 450
gates are still held and none is taken. Each of the 50 flops is clocked from a leaf net of its group, 40 by a leaf
buffer (sg13g2_buf_4) and 10 by a delay cell that the balancing put in front of it, and the path of each back to its
group gate (14, 14, 14 and 8 flops in groups 0 to 3) holds two to five delay cells. The placement stage's setup of
-0.011 ns is mended by the tree stage's repair.

The tree stage's clock check (``scripts/clock_tree_report.tcl`` on ``6_cts`` at the slow corner in func and shift)
passes on both builds:

==========================================  ==========================  ==========================
Figure, func, slow                          Without (04cad1e)           With (7a2004f)
==========================================  ==========================  ==========================
Registers in groups 0 to 3                  1,638, 1,631, 1,645, 1,327  1,652, 1,645, 1,659, 1,335
Register skew in groups 0 to 3 (ns)         0.252, 0.218, 0.208, 0.249  0.222, 0.233, 0.240, 0.230
Mean arrival, group 0 (ns)                  3.830                       3.983
Spread of the group means (ns, limit 0.1)   0.009                       0.030
Worst clock-pin slew (ns)                   0.115                       0.136
``core_clk`` port registers from the mean   0.118 (limit 0.500)         0.108 (limit 0.500)
==========================================  ==========================  ==========================

The core tree is about 0.15 ns longer with the spares, and the groups stay within the 0.30 ns skew limit.

Checks on the tree stage's database, with the three ``scan_en`` branch buffers renamed as the final stage renames
them, since a netlist reader rejects a cell named like a net (run route-4)::

    PASS scan description: 16 chains traced, 6531 scan flops, every chain in its group
    chains 16, scan flops 6531, lengths 404 to 412, lockup latches 1, unscanned flops 52 (50 spares), fail register bits 14 of 14
    PASS scan shift: 16 chains, 13306 bits compared, 0 mismatches, scan_phase right on 6592 edges, no macro enabled
    PASS memory BIST: 14 macros, bist_done after 20491 core cycles, bist_fail low, fail register clear
    PASS shift activity: worst edge 867 of 6583 flops (13.17%) on random patterns, 825 (12.53%) on a 0011 flush, limit 25%
    PASS four-state check: 7 control outputs known in functional mode, scan_phase and 5 group enables in scan mode, 42 samples after reset
    PASS scan patterns: 7 passes, 11543 test_clk cycles, 39613 bits compared, 0 mismatches, scan_phase right on every cycle, worst edge 17.21%, no macro enabled

``make check-floorplan`` passes on the placed database (chains 404 to 412, groups 1,638, 1,631, 1,645 and 1,617 scan
flops, none of them a spare), and ``make check-floorplan-bad`` still fails. ``make ci-place`` passes in all four modes,
and ``make early`` ends in SIGNOFF PARTIAL with lock, constrained (33 of 33), exceptions and sdc passed. The shift
activity counts the 50 spare flops among the 6,583, and they never toggle.

Not run: global route, detailed route, the ECO and final stages, and the whole sign-off run, so the equivalence and
structure checks have not seen the spares. The tree stage's database was checked with its branch buffers renamed by
a one-off script, which the final stage does in the flow.
