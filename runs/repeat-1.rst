Repeat-1: two builds of one commit from empty folders
=====================================================

Run repeat-1 builds the flow from empty folders several times and compares each stage's DEF. It began with two clones
of 04cad1e side by side at seven threads each, and each stage's database was written as DEF and compared.

Cause
-----

The first stage that differed was global placement (``5_1_gplace``). Synthesis, floorplan, scan replacement and the
power grid gave the same databases byte for byte, and the two placement logs parted at the first Nesterov iteration::

    first:      0 |   0.9723 |  3.774318e+06 |   +0.00% |  1.51e-15 |
    second:     0 |   0.9723 |  3.775502e+06 |   +0.00% |  1.51e-15 |

The initial placement alone (``global_placement -skip_nesterov_place``) differed between two runs at seven threads and
between two runs at one thread, so the thread count was not the cause. The DEFs differed only in the bus stages'
registers, which the stage places in the margin rows itself before the placer runs. It ordered them with
``lsort -dictionary`` over the instance handles, whose text holds the object's address, so the order, and with it
every register's row, changed from run to run with the process's memory layout. Every later stage inherited the
difference, which explains a release that its commit did not rebuild.

Fix
---

The registers are now sorted by name (0a71b59). Two initial placements at seven threads then gave the same DEF, and
the stage's first full global placement gave the same DEF at two, six and eleven threads. Each stage now writes the
digest of its DEF beside its database (``STAGE.def.md5``) and prints it in its log, and ``scripts/compare_builds.sh``
names the first stage in which two builds differ. No other script sorts handles: the remaining sorts are by
coordinate, name or delay, and the loops walk the database in its own order.

Repeat at six threads and at ten
--------------------------------

Three clones of 9afb116 were then built with ``make final`` from empty folders on one machine, two side by side at
six threads, the count that the flow now takes by default, and a third at ten threads, started 25 minutes later. The
table gives the digest of each stage's DEF (synthesis: of its netlist), as ``scripts/compare_builds.sh`` prints them.
The three builds agree at every stage that all of them reached:

==============  ================================  ===================  ===================
Stage           DEF digest                        Second build, six    Build at ten threads
==============  ================================  ===================  ===================
synthesis       bd28b482ef721692d5b6f89f4c7c8212  same                 same
2_floorplan     e1a4fca84114ef6a146f79cae5233293  same                 same
3_scan          e900a4ff6b967806fa637aedd358f981  same                 same
4_pdn           232a0e85c251b94ba44ed6c0e6309d81  same                 same
5_1_gplace      3ae2748d14efd45a0e8961acf3f594e9  same                 same
5_place         a16bc4b8bc072c4d00d5178936003489  same                 same
6_1_cts         b470a234f213b0453b95ca29cb167d48  same                 same
6_2_func        5adbfae76a63a24cbdac41f367b377a5  same                 same
6_3_shift       9efd16adfb88aea41d7af0ece2dcb207  same                 same
6_4_capture     ad44772e760b7ace8262e76d667d91b7  same                 same
6_cts           c128022daed3c4e4a7b082cb63029c58  same                 same
7_0_balance     10aabc1eb709ff4551d425634615b2a6  same                 same
7_1_grt         b9f1a3cf437ac5310feb3826c27ed8cc  same                 same
7_2_shift       309c07149297e06367dc411d8ea5f8f3  same                 same
7_3_capture     309c07149297e06367dc411d8ea5f8f3  same                 same
7_4_func        776e45b2ac865eb581afe77cd0e73275  same                 same
7_grt           836cbb1f840db6ec96a3ec26de469f17  same                 same
==============  ================================  ===================  ===================

The capture session of the global-route stage found nothing to repair, so ``7_3_capture`` equals ``7_2_shift``.
Placement, the tree stage and the global-route stage with its four repair sessions thus give the same result at six
and at ten threads, and global placement alone gave the same DEF at two and eleven threads as well, so no stage up to
global route needs its thread count pinned. On a machine shared with other builds the stages to global route took
118 minutes at six threads and 108 at ten.

What was not compared
---------------------

The routing stage, the ECO stage, the final stage and the hand-off views were not compared. The machine ran four
detailed routes side by side, and the two six-thread builds were still in the first pass of detailed routing when the
run was recorded, so the build at ten threads was stopped in that pass to give them the cores. Up to then the three
logs of the routing stage were the same line for line, apart from run times: the same global route, 2,684 credit
diodes with 21 over 50 um from their pin, the same diodes from antenna repair, and the same violation counts at each
tenth of the first pass (6,095 at 40%, 13,052 at 60%). The two six-thread builds went on alone. When this was recorded they were in the third pass of detailed routing, and their logs still agreed line for line (35,531 violations after the first pass and 14,343 after the second, in both). Whether detailed routing repeats to its end, and whether it depends on its
thread count, is therefore not shown. The release build from an empty folder at six threads, compared stage by stage
with its candidate, is the next test of it.

Repeat of the flow with spare cells
-----------------------------------

Two more clones were built from empty folders at six threads with ``make final``: one of 9121901 (the flow with spare
cells and the group skew fix, the candidate of run route-7) and, a day later, one of 12a1a68, whose stage inputs up to
global route are 9121901's. Before the second build reached the routing stage its checkout was moved to 5fe52e8, which
changes the routing and ECO stages only, and it was stopped when detailed routing began, to give the cores to the
candidate. The two builds agree at every stage up to global route (``scripts/compare_builds.sh``)::

    synthesis       bd28b482ef721692d5b6f89f4c7c8212  same
    2_floorplan     e1a4fca84114ef6a146f79cae5233293  same
    3_scan          e900a4ff6b967806fa637aedd358f981  same
    4_pdn           232a0e85c251b94ba44ed6c0e6309d81  same
    5_1_gplace      d2bb1c0c2cc86a8c29672442875f9c93  same
    5_place         bd9226ab84d611da68c1e84a06921e9b  same
    6_1_cts         f4adef3300970e51c9faeb3ed1efc219  same
    6_2_func        a75885c08ee11928d5f1c4a36c6e4f7c  same
    6_3_shift       b9ab1e25f2d63e4d42ac1f327d19324e  same
    6_4_capture     3c08f194525c46d6cfa391b553d81b8a  same
    6_cts           82962c2682e5b22c9a05c6784699a7ea  same
    7_0_balance     5d31ce115b8d9fcff70eead698d0937b  same
    7_1_grt         5e3e9c387cdfec8cef18a430e1ca0793  same
    7_2_shift       8445a222d5bbb47f8f59d8aae7e8d172  same
    7_3_capture     8445a222d5bbb47f8f59d8aae7e8d172  same
    7_4_func        22f2e2336cc2062d4d66d178b0e8a702  same
    7_grt           08fca6806415a72f23ea7af83cee2f64  same
    PASS compare-builds: every stage that both builds hold has the same DEF

The second build took 2 h 42 min from its start to ``7_grt`` beside the candidate's detailed routing: 33 minutes to
the tree stage's ``6_cts``, 63 minutes for the first global route and its repair (``7_1_grt``), and 62 minutes for
the four repair sessions. Detailed routing of this flow takes longer than three hours at six threads (run route-7), so
a build from an empty folder to sign-off takes longer than eight hours on this machine at that count.

On detailed routing's thread count there is one observation and no proof: in the build of 9afb116 at ten threads the
router's progress lines were those of the six-thread builds line for line up to 70% of its first pass, where it was
stopped.

A second cause: the placer's mirroring step
-------------------------------------------

A continuous-integration run of b14631b (run route-8) built detailed placement from the same global placement as two
builds of that commit and gave another DEF: the placer's mirroring step (``optimize_mirroring``) flipped 22,089 cells
in each and two of them the other way. The earlier builds here had agreed, so the step differs rarely, but when it
does every later stage differs. The placement stage now legalizes without it (3c4254a, 1.3% more placed wire). With
that and the narrower rail stacks of route-8, builds at six and three threads and a third from an empty folder at six
threads gave the same DEF at every stage to global route (run route-8, section The same stages in three builds).

The router's thread count: route-7's routing stage ran on one database at six threads and again at twelve, and the
violation counts after each of passes 0 to 7 were the same (39,300, 15,044, 14,441, 1,511, 883, 767, 732 and 691).
That is an observation over eight passes, not a proof that the routed database is the same.

The exit status of ``make signoff`` on a failing run
----------------------------------------------------

``make signoff`` prints one verdict a step and exits non-zero when a step fails or a sign-off variant does not end in
SIGNOFF PASS; without ``RELEASE=1`` a step whose every failing item is listed in ``signoff/pending`` counts as open, as
SIGNOFF OPEN does. It was run once on a failing input: a clone of b7715b0 with an empty build folder and a search path
without the tools (``env PATH=/usr/bin:/bin make signoff``), so that synthesis cannot start. The end of its output::

    === flow: make final THREADS=14
    === flow: FAIL in 0 s: /bin/bash: line 1: yosys: command not found
    the flow gave no final database and GDS; nothing else can run

    Verdicts (logs in build/signoff/logs):
    flow                         FAIL  /bin/bash: line 1: yosys: command not found
    make signoff: 0 passed, 0 open, 1 failed: exit 1
    make: *** [Makefile:542: signoff] Error 1

``make`` exited with status 2. An open step is shown by the candidate's record run (run record-1).
