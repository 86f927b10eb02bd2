Route-8: narrower rail stacks under the tap stripes, and a placement that repeats
=================================================================================

Run route-8 builds the flow after the cause of route-7's stalled detailed routing was found: the rail stacks under
the 20 um tap stripes (run route-7, design review R48). Builds G, H and J took synthesis, floorplan and scan insertion
from route-7's build folder, whose databases equal those of every build from an empty folder since run repeat-1 (the
same DEF digests: ``2_floorplan`` e1a4fca8..., ``3_scan`` e900a4ff...), and ran every stage from the power grid on;
build K started from an empty folder:

======  ========  =======  ============================================================================
Build   Commit    Threads  Purpose
======  ========  =======  ============================================================================
G       b14631b   3        the power-grid fix alone, to see detailed routing with it
H       3c4254a   6        the candidate: the power-grid fix and the placement without mirroring
J       3c4254a   3        the same commit at another thread count
K       480c85d   6        the candidate's flow from an empty folder, synthesis included
CI      b14631b   6        the continuous-integration run, from an empty folder to detailed placement
======  ========  =======  ============================================================================

Builds H, J and K share every stage input from the power grid on (the commits after 3c4254a change run records
only).

Every figure below is from these builds' logs and reports, or from sessions on copies of their databases that the
text names.

The power grid
--------------

With ``add_pdn_connect -max_columns 5`` on the rail-to-TopMetal1 connection, the grid has 996 stacks of 1 x 5 cuts
under the tap stripes in place of 1 x 49 (``via1_2_20000_440_1_5`` and so on up to ``via5_6_20000_440_1_5``), and
the regular stripes' stacks and the strap and corridor vias are as before. Both rails stay connected
(``check_power_grid``), and the stage's DEF digest is 9ed6d6a0b790009e2f57a416712d501d in every build.

The drop and the current density were compared on the placed databases of the two grids, route-7's and build G's,
with ``scripts/drop_map.tcl`` and ``scripts/check_current_density.py`` fed with a power made up for the comparison:
45 mW over the standard cells in proportion to their area and 0.6 mW a memory. These are not the sign-off figures,
which need a routed layout's power; they show the change that the narrower stacks make:

======================================  =================  =================
Figure (func, fed at the taps)          49-cut stacks      5-cut stacks
======================================  =================  =================
Worst drop, VDD                         3.12 mV (0.26%)    3.21 mV (0.27%)
Worst drop, VSS                         3.08 mV (0.26%)    3.21 mV (0.27%)
Worst current density, VDD (limit)      20.78%             19.88%
Worst current density, VSS (limit)      18.84%             19.63%
Worst Via1 density (limit)              0.74%              1.50%
======================================  =================  =================

The five cuts under a tap stripe carry 0.03 mA at most, 1.50% of the kit's limit. The specification's drop limit is
1.6% and the current-density limit 56%.

Mirroring does not repeat
-------------------------

The continuous-integration run of b14631b built the flow from an empty folder to detailed placement at six threads
and passed its six steps. Its databases had the digests of build G up to global placement (``5_1_gplace``
3eb858a5...), but its detailed placement differed: 08725581... against a5d3ada4... in build G (three threads) and in
the first start of build H at b14631b (six threads, stopped in the tree stage when the cause below was found). The
two DEFs differ in two lines, the orientations of ``u_lk.u_solve.coef_b_q[14]_reg`` and
``u_lk.u_solve.operand_ax_q[21]_reg``, and the stage's logs in one, after the placer's mirroring step::

    [INFO DPL-0020] Mirrored 22089 instances
    [INFO DPL-0022] HPWL after           3065516.9 u     (build G)
    [INFO DPL-0022] HPWL after           3065520.9 u     (continuous integration)

Legalization before it gave the same 3,106,860.9 um in all three. The mirroring step (``optimize_mirroring``)
therefore does not repeat from run to run, rarely enough that repeat-1's builds and the earlier
continuous-integration runs agreed. The placement stage now legalizes without it (3c4254a), at 1.3% more placed wire
(3,106,860.9 um against 3,065,516.9 um of half-perimeter) and setup -0.101 ns at placement against -0.078 ns,
before the tree stage and the global-route stage repair it. Builds H and J then gave the same detailed placement at
six and three threads (15eb3bfe...).

The global-route stage
----------------------

Build H (3c4254a, six threads) took 1 h 39 min from the power grid to ``7_grt``, against 2 h 42 min for route-7's
stages to the same point. Its first global route needed 6 extra iterations and 53 s, against 21 and 4 min 39 s, and
used 17.28% of the tracks. The stage ended at setup +0.113 ns (slow, on the stage's own routes; route-7 +0.048 ns),
hold +0.050 ns (fast), 1,104 hold buffers (1.82% of the cell area; route-7 1,261 and 2.08%) and 977,644 um² of cells
(route-7 998,914 um²).

The routing stage
-----------------

A trial of the routing stage on a copy of build G's ``7_3_capture`` database (the power-grid fix with the mirroring
step, three repair sessions into the global-route stage; ten threads, stopped after the first pass to give its cores
to build H) showed the change at once. Its full global route took 35 s with 14 extra iterations and used 17.50% of
the tracks, against 14 min 46 s, 39 iterations and 19.62% on route-7's database, and the router's first pass ended
with 31,689 violations against 39,300::

    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Cut Spacing          0     20      0      0      0      0      0      6      0
    Metal Spacing     1150      0   7701      0     86      0    150      0    144
    NS Metal             5      0      2      0      0      0      0      0      0
    Off Grid             0      0      2      0      0      0      0      0      0
    Recheck           1233      0   4523      0   2190      0    890      0    482
    Short             1733    269   7876    111   2589      9    271     14    233

Build H's routing stage then ran with eight threads (``make final``). Its two full global routes took 46 s and 59 s
with no overflow at 17.41% and 17.51% of the tracks, it put 2,998 credit diodes, and the router's first pass ended
after 41 minutes with 32,633 violations (route-7: 39,300 at six threads)::

    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Cut Spacing          0     16      0      0      0      0      0      2      0
    Metal Spacing     1272      0   7718      0     99      0    134      0    163
    NS Metal             3      0      1      0      0      0      0      0      0
    Off Grid             0      0      2      0      0      0      0      0      0
    Recheck           1264      0   4770      0   2190      0    913      0    468
    Short             1941    265   8197    110   2634     11    276      8    176

That run was stopped in its second pass and started again from ``7_grt`` at eight threads (``make final``). The
rerun's first pass ended with the same 32,633 violations, and detailed routing ended with none after 1 h 51 min
(13 h 18 min of processor time); the whole routing stage took 2 h 01 min. Violations after each pass, against
route-7's on the old power grid:

=====  ========  ==========  ===============
Pass   route-8   route-7     route-8 time
=====  ========  ==========  ===============
0      32,633    39,300      34 min
1      11,799    15,044      33 min
2      11,216    14,441      27 min
3      389       1,511       12 min
4      6         883         2 min
5      11        767         under 1 min
10     2         513         under 1 min
27     0         (stopped)   under 1 min
=====  ========  ==========  ===============

From pass 6 on, the router's guide-tile and stubborn-tile passes turned over two to four violations (pass numbers are
the router's own, which skip some): its report after pass 5 holds eleven entries, nine of them rechecks round one net (``_16626_``) on Metal1 and
Metal2 near (2,850, 500) um and two Metal5 spacings of ``bus_clk`` at the west edge, and pass 27 cleared the last. The routed database
(``8_route``, digest 85506f9b) read in the functional mode on its own extraction: setup +0.403 ns at the slow corner
and hold +0.025 ns at the fast corner, no routing violation, 20 antenna nets (route-6: 18), and register skew of
0.369, 0.360, 0.307 and 0.344 ns in groups 0 to 3 at the slow corner.

The ECO stage's balance (``9_0_skew``, ``flow/eco_balance.tcl``) ran for the first time on a routed database. On
that extraction it put 71 delay cells (``sg13g2_buf_2``, 0.120 ns each in its table) on the early branches of the
four groups (15, 24, 7 and 25) and none in the bus stages, added 22 diodes where the new wires were long, and routed
the 129 changed nets again in 34 minutes at eight threads. Register skew at the slow corner on the new routes'
extraction, as the ECO stage reads it:

=========  =============  =============
Group      8_route        9_0_skew
=========  =============  =============
0          0.369 ns       0.205 ns
1          0.360 ns       0.259 ns
2          0.307 ns       0.198 ns
3          0.344 ns       0.232 ns
bus        0.174 ns       0.178 ns
=========  =============  =============

The balance lifted each group's earliest registers by 0.09 to 0.13 ns and left its latest in place (within
0.03 ns). One cell to a branch was the most that the table's margin allowed, so the branches that started more than
0.2 ns early stay early: group 1's earliest register is at 3.958 ns against 4.218 ns. Setup stayed at +0.398 ns,
and hold at the fast corner fell to -0.010 ns, which the hold sessions that follow repair. Whether the skew holds on
the final database at every corner is ``make check-clock-tree``'s to say. Both builds H and K gave the same
``9_0_skew`` (d87acd6b), and so did build H's run of the stage at 0589bcf.

The ECO stage's first rounds
----------------------------

The ECO stage's first func round on the balanced database found two faults, each fixed where it starts (design
review R49 and R50):

- At 3c4254a, repair_design, which every func round runs, split 22 nets with an ``sg13g2_buf_1`` each: every one
  drove eight gates and one to three of the routing stage's credit diodes, which repair_design counts as loads
  against the fanout limit of 8 and the stage's measure and sign-off do not. The new buffers took 0.5 to 0.6 ns on
  the paths through them, and setup fell from +0.398 to -0.217 ns (``u_merge.head[3]_reg`` to
  ``u_merge.read_owner_q[1]_reg``, through ``fanout25104``). The second round's setup repair then stopped with
  RSZ-0089, since the repair session had no wire model. At 0589bcf the nets that only their diodes put over the
  limit (45) are held while repair_design runs, which then found nothing to repair, and the session sets the
  flow's wire model first.
- At 0589bcf, the first round's hold repair printed GRT-0304 for ``win_wdata[127]`` ("Fail to restore routing
  segments from guides"). The net lost its wire, the stage did not route it again, since none of its cells had
  changed, and the router reported no violation. The next measure extracted it without wire, so the register
  ``u_lk.port_data_q[127]_reg`` drove no wire load and hold at ``u_win3.u_macro/A_DIN[31]`` read -0.113 ns against
  +0.014 ns. At f691291 each measure counts a signal net of two pins or more without wire as a routing violation,
  and each repair routes such nets again: on build H's databases the count is 0 on ``8_route`` and ``9_0_skew`` and
  1 (``win_wdata[127]``) on that round's.

Build H's ECO stage started again at f691291 at fourteen threads. The balance took 24 minutes and gave the same
``9_0_skew``. The func session's first repair inserted hold buffers and routed ``win_wdata[127]`` again: hold
+0.012 ns at the fast corner (``u_win3.u_macro/A_DIN[31]``, under the stage's margin of 0.02 ns) and setup
+0.399 ns. Its second repair found the one endpoint under the margin, inserted nothing, since a buffer there would
break the setup margin, and left the same net without wire once more, which the round routed again (22 minutes):
hold +0.013 ns. At fbaa2bd a session ends after a round that adds, moves and resizes no cell, as it then ends
after its last round: with hold met, no routing violation and no antenna net, or with an error. The third
repair, with the flow of f691291, did the same, and the func session ended at hold +0.013 ns and setup +0.399 ns.
This record was written when the build had gone on to the bist session; no ECO stage of the present flow has run to
its end, and the final stage, the hand-off views and sign-off have not run on this candidate.

The same stages in three builds
-------------------------------

Builds H (six threads), J (three threads) and K (six threads, from an empty folder) gave the same DEF at every stage
to global route, each stage's digest printed in its log and kept beside its database (``STAGE.def.md5``, first
eight hex digits here):

============  ========  ========  ========
Stage         H         J         K
============  ========  ========  ========
2_floorplan   e1a4fca8  e1a4fca8  e1a4fca8
3_scan        e900a4ff  e900a4ff  e900a4ff
4_pdn         9ed6d6a0  9ed6d6a0  9ed6d6a0
5_1_gplace    3eb858a5  3eb858a5  3eb858a5
5_place       15eb3bfe  15eb3bfe  15eb3bfe
6_1_cts       2208be1b  2208be1b  2208be1b
6_2_func      fe5ba137  fe5ba137  fe5ba137
6_3_shift     374d61c4  374d61c4  374d61c4
6_4_capture   32ad2969  32ad2969  32ad2969
6_cts         3f3441f9  3f3441f9  3f3441f9
7_0_balance   0aaf0bd5  0aaf0bd5  0aaf0bd5
7_1_grt       1686d7f9  1686d7f9  1686d7f9
7_2_shift     b5cf7366  b5cf7366  b5cf7366
7_3_capture   9dc01ec5  9dc01ec5  9dc01ec5
7_4_func      6a655188  6a655188  6a655188
7_grt         969003c5  969003c5  969003c5
============  ========  ========  ========

A continuous-integration run of 480c85d (``bash .ci/run`` in a fresh clone with an empty home folder, six passed of
six, 25 minutes) gave the same ``5_1_gplace`` and ``5_place`` digests as well. Build K took 1 h 43 min from an empty
folder to ``7_grt``, synthesis included, beside builds H and J and a
continuous-integration run on the same machine. Builds H and K then ran the routing stage, H at eight threads and K at six: both gave
the same violation counts after every detailed pass and the same routed DEF (``8_route`` 85506f9b), H in 2 h 01 min
and K in 2 h 33 min. Whether the ECO stage and the final stage repeat is not shown yet.
