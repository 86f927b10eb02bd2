Record-1: the release 1.1 candidate built from an empty folder, and its record
===============================================================================

Run record-1 builds the candidate of release 1.1 from an empty build folder at the release's thread count and renews
its record with ``make signoff RECORD=1``: ``runs/signoff.csv``, the committed hand-off views and
``doc/scan_chains.txt``. The release run then builds the same commit again from an empty folder, without ``RECORD``,
and is judged against what this run committed.

Build
-----

A clone of b7715b0 with an empty build folder (a link to a folder under ``/var/cache``) ran ``make final`` at
fourteen threads, the flow's default from that commit on, alone on the machine but for a continuous-integration run
of f5f3234 at the lowest priority in its first 18 minutes. Its stage inputs are 3704b85's (route-8's candidate with
the ECO stage's fixes) but for the thread count in the flow's settings, which each stage's input digest includes. The
build took 5 h 12 min from its start to ``final.gds``:

=====================================  ===========  =========================================================
Stages                                 Time         Notes
=====================================  ===========  =========================================================
synthesis to detailed placement        13 min
tree stage (``6_cts``)                 18 min
global-route stage (``7_grt``)         1 h 32 min   of which 60 min for the first global route and its repair
routing stage (``8_route``)            1 h 22 min   27 detailed passes to no violation
ECO stage (``9_eco``)                  1 h 45 min   the balance 16.8 min, five repair rounds of 16 to 18 min
final stage                            2 min
=====================================  ===========  =========================================================

The same DEF at every stage
---------------------------

Each stage's DEF digest, as the stage prints it in its log and keeps beside its database (``STAGE.def.md5``), against
route-8's builds H (eight threads from global route on), K (six threads, from an empty folder) and J (three threads,
to global route), whose digests are recorded in run route-8 (synthesis: the netlist's digest):

==============  ================================  ==================================
Stage           Record-1, fourteen threads        Route-8's builds
==============  ================================  ==================================
synthesis       bd28b482ef721692d5b6f89f4c7c8212  same as every build since repeat-1
2_floorplan     e1a4fca84114ef6a146f79cae5233293  same in H, J and K
3_scan          e900a4ff6b967806fa637aedd358f981  same in H, J and K
4_pdn           9ed6d6a0b790009e2f57a416712d501d  same in H, J and K
5_1_gplace      3eb858a5126e4b210153c5b30419055f  same in H, J and K
5_place         15eb3bfe0c159a2e6ab364e73851b60a  same in H, J and K
6_1_cts         2208be1b99dabdd9d0c5d2f8e6307894  same in H, J and K
6_2_func        fe5ba137983bb8dbd7c0cf70ffd0983d  same in H, J and K
6_3_shift       374d61c4227ebe386338bb22424bcc66  same in H, J and K
6_4_capture     32ad2969d005e53cec74d89000dccd90  same in H, J and K
6_cts           3f3441f93f5f68e13cbe854794b8c4e8  same in H, J and K
7_0_balance     0aaf0bd5eed1cf3b426c21fe9dab8ae0  same in H, J and K
7_1_grt         1686d7f93fcd7b552931da14310ca77c  same in H, J and K
7_2_shift       b5cf736679211d051b6264bd06c96ce2  same in H, J and K
7_3_capture     9dc01ec5559a9bb2dc2dc965719df6de  same in H, J and K
7_4_func        6a655188238bb31ce0c0fd451f58978e  same in H, J and K
7_grt           969003c5c1450405caaee6b25ee7db08  same in H, J and K
8_route         85506f9b1ce5636e7bd6c40966238a92  same in H (eight threads) and K (six)
9_0_skew        d87acd6b220f4b36a30df63705cb646c  same in H (eight and fourteen) and K
9_1_func_1      a489896199cbb69c04cc2f9d07763ed9  same in H (fourteen threads)
9_1_func_2      8b2d0a2dee6f63eb4c750e444134482d  not compared (H's was lost with its machine)
9_1_func        8b2d0a2dee6f63eb4c750e444134482d  not compared
9_2_bist_1      8b2d0a2dee6f63eb4c750e444134482d  not compared
9_2_bist        8b2d0a2dee6f63eb4c750e444134482d  not compared
9_3_shift       8b2d0a2dee6f63eb4c750e444134482d  not compared
9_4_capture     8b2d0a2dee6f63eb4c750e444134482d  not compared
9_eco_1         8b2d0a2dee6f63eb4c750e444134482d  not compared
9_eco           8b2d0a2dee6f63eb4c750e444134482d  not compared
final           8b2d0a2dee6f63eb4c750e444134482d  not compared
==============  ================================  ==================================

So the flow gives the same database at fourteen threads as at eight, six and three, at every stage that the builds
have in common: to global route at three, to the routed database at six, and to the ECO stage's first func round at
eight and fourteen. No stage's result has been seen to depend on the thread count, and no command's thread count is
pinned. The ECO stage after its first func round and the final stage have been built once only, here; the release
run is the second build of them at fourteen threads. Builds H, J and K were lost with the machine they ran on before
their ECO stages ended, so their later databases can't be compared.

The ECO stage
-------------

The balance (``9_0_skew``) put 93 cells on the early branches, 22 of them diodes on long wires, and routed 129 nets
again. Register skew at the slow corner on the extracted routes, as the stage reads it, and the func measure of each
session:

=============  ======================  ====================  =====================================================
Session        Hold, fast (ns)         Setup, slow (ns)      What the round did
=============  ======================  ====================  =====================================================
8_route        +0.025                  +0.403                20 antenna nets
9_0_skew       -0.010                  +0.398                the balance; antenna nets mended
9_1_func_1     +0.012                  +0.399                two cells added, one a hold buffer; five nets
                                                             routed again, ``win_wdata[127]`` among them
9_1_func_2     +0.013                  +0.399                no cell changed; ``win_wdata[127]`` routed again
9_2_bist_1     +0.013                  +0.399                no cell changed; the DEF is the same as before it
9_eco_1        +0.013                  +0.399                no cell changed; the DEF is the same as before it
=============  ======================  ====================  =====================================================

The shift and capture sessions read hold +0.023 ns and setup +2.595 and +0.580 ns and repaired nothing. Every
session ended after a round that changed no cell (fbaa2bd), one endpoint under the stage's hold margin of 0.02 ns
(``u_win3.u_macro/A_DIN[31]``), whose buffer would break the setup margin. Three rounds of 16 to 18 minutes each
(``9_1_func_2``, ``9_2_bist_1``, ``9_eco_1``) changed no cell, and two of them left the DEF as it was, so about
35 minutes of the ECO stage bought nothing. Not repairing again an endpoint that the last round could not repair
would save them; the flow is left as it is, since the release must rebuild this record.

Register skew at the slow corner after the last round: 0.206, 0.262, 0.198 and 0.233 ns in groups 0 to 3 and
0.178 ns in the bus stages (the ECO stage's own reading). Cell area 995,184 um², 1,106 hold buffers (17,848 um²,
1.79%; 0.27% at macro inputs).

The record run
--------------

The same checkout then ran ``make signoff RECORD=1`` (``THREADS=14``, ``SIGNOFF_JOBS=7``, the defaults), after its
checkout had moved to f5f3234, which changes no stage input. The flow step found every stage up to date. The
project's own steps, with their times (the sign-off variants ran beside them):

===========================  =======  =====================================================================
Step                         Time     Verdict
===========================  =======  =====================================================================
handoff                      7.4 min  PASS, three corners side by side (``flow/handoff.sh``)
handoff-copy                 0 s      PASS
check-floorplan, bad case    17 s     PASS, PASS
check-clock-tree, bad case   8.7 min  PASS in func and shift at every corner, PASS
check-hold-buffers, bad      10 s     PASS (4.38% with the tree's delay cells), PASS
netlist-checks, bad cases    34 min   PASS 6 of 6, PASS 6 of 6
handoff-timing, bad cases    9.5 min  PASS at every corner in func, shift and capture, PASS
===========================  =======  =====================================================================

Register skew on the final database with its extraction (``make check-clock-tree``), groups 0 to 3:

=======  ==============================  ==============================
Corner   func                            shift
=======  ==============================  ==============================
slow     0.206, 0.262, 0.198, 0.233 ns   0.206, 0.262, 0.198, 0.233 ns
typical  0.136, 0.169, 0.134, 0.149 ns   0.136, 0.169, 0.134, 0.149 ns
fast     0.114, 0.130, 0.106, 0.119 ns   0.114, 0.130, 0.106, 0.119 ns
=======  ==============================  ==============================

Release 1.0 read 0.295, 0.409, 0.242 and 0.378 ns at the slow corner. The bus stages read 0.178 ns slow, and every
group's macros lie within 0.113 ns of each other.

The nine timing models against the block (``make handoff-timing``, ``doc/integration/models.rst``): every port group
in every modelled mode at every corner reads the block's own slack on the model to within 0.05 ps. The smallest
slack is hold at ``bus_out`` at the fast corner in func, 0.022 ns on the block and on the model.

The sign-off command in both variants (``make signoff``'s ``signoff run ... --record``, 7 cores each, about
100 minutes, of which drc took 94) ended in SIGNOFF FAIL, 28 checks passed in each, with two failed:

- ``parasitics``, in both variants at every corner: 1 of 58,893 loaded nets, ``spare_inv_19_A``, has only part of
  its parasitics. It is the tie net of eight spare-cell inputs near (2,576, 296) um. Its extraction, sign-off's and
  the flow's own (``8_route`` on), gives two resistor trees: the Metal3 wire between the inputs of ``spare_buf4_9``
  and ``spare_inv_18`` and the rest, which the database joins by a Via2 from a Metal2 wire landing in the middle of
  that Metal3 segment. A node inside a segment alone is not the cause: 11,761 other nets have one and extract whole.
  A path added on Metal3 from the via to the segment's end, tried on a copy of the final database, did not join the
  two trees either, and the cause is not yet found. The routing, lvs and drc checks pass on the same layout, and the
  net carries a constant. It stays open as ``fte:parasitics`` in ``signoff/pending``.
- ``rebuilt``, which failed only on the pending row ``fte:rebuilt``, since every committed view now equals the one
  just built; the row is removed.

Every other check passed in both variants, among them slack, clocks, electrical, routing, antenna, drc, lvs, power,
ir, gatesim, equiv, rtl and mutants. ``lock`` read N/A, since the clone lay in a folder without the locked limits
beside it, and ``record`` N/A, since the run renewed the record. The figures it recorded in ``runs/signoff.csv``,
beside release 1.0's:

=====================  ==============  ==============  ==========================================================
Figure                 Record-1        Release 1.0     Cause of the change
=====================  ==============  ==============  ==========================================================
setup slack            +0.624 ns       +0.703 ns       another layout; the worst paths are in func and bist
hold slack             +0.041 ns       +0.054 ns       not traced; the ECO stage left its worst endpoint at
                                                       +0.013 ns on the flow's extraction
power, func            56.39 mW        53.51 mW        2.4% more cell area (the row below); not broken down
                                                       further
power, shift           27.86 mW        27.23 mW        as above
cell area              995,184 um²     971,408 um²     500 spare cells and their ties, 71 balance delay cells,
                                                       1,106 hold buffers against 962
wire                   3,939,100 um    3,924,800 um    another placement and route
excepted endpoints     296             284             not traced: twelve more endpoints under the
                                                       constraints' exceptions
synthesized cells      48,877          48,877          same synthesis
=====================  ==============  ==============  ==========================================================

The release run judges itself against this record, and ``excepted_endpoints`` must then read 296 exactly.

The end of ``make signoff``'s table, which exited with status 1 (make: 2)::

    signoff-func                 FAIL  SIGNOFF FAIL fte-func (not signed off): 28 passed; failed: parasitics, rebuilt; not applicable: lock, frozen, levels, record
    signoff-shift                FAIL  SIGNOFF FAIL fte-shift (not signed off): 28 passed; failed: parasitics, rebuilt; not applicable: lock, frozen, levels, record
    check-current-density        PASS  current density: 0 failed, 0 open
    check-current-density-bad    PASS  check_current_density failed on ten times the current, as it must
    make signoff: 15 passed, 0 open, 2 failed: exit 1

Current density on the sign-off runs' currents reads 20.44% of the limit in func and 10.52% in shift (the worse rail
of each). The run's checkout held the pending list of b7715b0, where ``fte:parasitics`` is not yet listed, so both
variants count as failed, not open.

What this run does not show
---------------------------

- A second build of this commit from an empty folder at fourteen threads: the release run will be that build.
- The parasitics miss is open, so a release run of this flow ends in SIGNOFF FAIL in both variants with
  ``RELEASE=1``. Release 1.1 is not made.
- The ECO stage's three rounds that changed no cell cost about 35 minutes, and the whole build 5 h 12 min at
  fourteen threads; with the sign-off run a release takes about 6 h 50 min from an empty folder on this machine.
