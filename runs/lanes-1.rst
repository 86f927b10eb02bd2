lanes-1: cycles a track at two, three and four pixel lanes
===========================================================

The sign-off bench builds the RTL at its default of two lanes only, so the specification's bound of 300 cycles a
track at four lanes was last measured in run sizing-1, before the lane sum register of run crossings-2. ``make
lanes`` (``tb/lanes.sh``) now builds the RTL and the bench with Verilator 5.046 at ``PIXEL_LANES`` of 2, 3 and 4,
each in its own folder under ``build/lanes`` at ``-j 2``, and runs the workload entry of design.json
(``+test=workload +period_ns=8.695``) on each. The bench instantiates ``fte_top`` without parameters, so every build
takes a copy of ``rtl/fte_top.v`` with only the default of ``PIXEL_LANES`` changed. The script checks that the bench
measured the lane count that was built, compares ``FIGURE track_cycles`` with 1200 / lanes and requires the bench's
own verdict. A build or run that fails, a time-out and a missing or unparsed figure fail the lane count.

Runs
----

At 743bd50, on the RTL and bench of 231297a, ``make lanes`` exits 1 at four lanes::

    lanes 2: built in 60 s
    lanes 2:   FIGURE track_cycles 576.0
    lanes 2:   FIGURE frame_cycles 131575
    lanes 2:   FIGURE pixel_lanes 2
    lanes 2:   BENCH PASS
    lanes 3: built in 64 s
    lanes 3:   FIGURE track_cycles 396.0
    lanes 3:   FIGURE frame_cycles 93619
    lanes 3:   FIGURE pixel_lanes 3
    lanes 3:   BENCH PASS
    lanes 4: built in 64 s
    lanes 4:   frame 0: results of tracks 8 to 30 every 480.0 cycles
    lanes 4:   frame 1: results of tracks 8 to 30 every 480.0 cycles
    lanes 4:   FIGURE track_cycles 480.0
    lanes 4:   FIGURE frame_cycles 110839
    lanes 4:   FIGURE pixel_lanes 4
    lanes 4:   [1942934.2 ns] ERROR track_cycles 480.0 is above 300.0, the limit at 4 lanes
    lanes 4:   BENCH FAIL: 1 errors
    lanes 4: ran in 9 s, exit status 0

    lanes  track_cycles  bound  bench                  verdict
    2      576.0         600    BENCH PASS             PASS
    3      396.0         400    BENCH PASS             PASS
    4      480.0         300    BENCH FAIL: 1 errors   FAIL
    FAIL lanes: 1 of 3 lane counts failed, 0 open

Each build takes 60 to 70 s and each run 7 to 12 s, 3.5 to 4 minutes in all. From 794c995 on the miss is listed in
``signoff/pending`` as ``lanes_track_cycles_4``, so the step that continuous integration runs prints it as open and
passes::

    4      480.0         300    BENCH FAIL: 1 errors   OPEN (lanes_track_cycles_4)
    PASS lanes: 3 lane counts run, 1 open items listed in signoff/pending

A listed lane count is open only when the bench's single error is its own limit on cycles a track. A listed lane
count that meets its bound fails, so the row must leave the list with the mend. A scratch row for two lanes (not
committed) showed this::

    lanes 2: pending row lanes_track_cycles_2: nothing fails under it, remove the row
    2      576.0         600    BENCH PASS             FAIL (stale row)

``LANES=5 make lanes`` stops at the build on the LK unit's elaboration check (``%Error-USERERROR: rtl/fte_lk.v:42:13:
PIXEL_LANES must be 2, 3 or 4``). With the bench's usual ``-Wno-fatal`` Verilator only warns there, and the bench
then runs on a five-lane design, so the script makes that message an error. A scratch copy of the checkout whose
workload entry in design.json points the bench at a missing case folder fails on the figure::

    lanes 2:   BENCH FAIL: 3 errors
    lanes 2: FIGURE track_cycles missing or unparsed

The bench
---------

The bench finds the lane count at the ports, from the phase at which the results of nine lone tracks leave within
the LK unit's span of 16, 22 or 32 cycles. At four lanes their cycles in a span of 32 fall at two phases (1 and 17),
so the 16-cycle span of four lanes is found and the bench applies the bound of 300 cycles itself. The figure is the
mean result spacing from track 8 to track 30 of both frames. These tracks run five iterations on every level, each of their
windows waits for the slot of the track eight before it, and the span covers an even number of tracks, so both
interleaved contexts count equally. The bench therefore already catches the four-lane miss and was not changed.

Cause and mend
--------------

The workload's results leave as the LK unit finishes each track. At four lanes a slot is 16 cycles, and the decision
whether a context iterates in its next slot fell in the cycle in which the solver reported that context's last
iteration. The context then still read as waiting, and its next slot stayed idle. That cost one slot before every
iteration after a level's first, 12 slots of 16 cycles a track: 288 + 192 = 480. At three and two lanes the
iteration decision comes later in the slot (cycles 18 of 22 and 28 of 32), so those counts kept the plan's figures.

Commit b59d146 mends the LK unit's slot schedule. Its solver reports in the cycle that forms each outcome where a
decision would otherwise fall in the report's cycle (three and four lanes), and two lanes elaborate as before: ``make
synth`` writes the same netlist byte for byte as for the RTL of 231297a (md5 bd28b482ef721692d5b6f89f4c7c8212). On a
scratch merge of that mend with the listed row still in ``signoff/pending`` the row failed as it must::

    4      288.0         300    BENCH PASS             FAIL (stale row)
    FAIL lanes: 1 of 3 lane counts failed, 0 open

Commit 04b6e13 takes the row out, and ``make lanes`` there meets every bound::

    lanes 4:   frame 0: results of tracks 8 to 30 every 288.0 cycles
    lanes 4:   frame 1: results of tracks 8 to 30 every 288.0 cycles
    lanes 4:   FIGURE track_cycles 288.0
    lanes 4:   FIGURE frame_cycles 69337
    lanes 4:   BENCH PASS

    lanes  track_cycles  bound  bench                  verdict
    2      576.0         600    BENCH PASS             PASS
    3      396.0         400    BENCH PASS             PASS
    4      288.0         300    BENCH PASS             PASS
    PASS lanes: 3 lane counts run, 0 open items listed in signoff/pending

=====  =====  ========================  ========================  ========================  ========================
Lanes  Bound  track_cycles, 231297a     track_cycles, 04b6e13     frame_cycles, 231297a     frame_cycles, 04b6e13
=====  =====  ========================  ========================  ========================  ========================
2      600    576.0                     576.0                     131,575                   131,575
3      400    396.0                     396.0                     93,619                    92,002
4      300    480.0 (miss)              288.0                     110,839                   69,337
=====  =====  ========================  ========================  ========================  ========================

Synthesis at each count (``make synth PIXEL_LANES=N BUILD=build/lanes_synthN``) and sign-off's size check on each
netlist (``signoff run signoff/fte.toml --only size -D flow=build/lanes_synthN``, two lanes from ``make synth`` in
``build/flow``) at 04b6e13 give the plan's lane table::

    lanes 2   figures: synth_cells=48877    u_lk logic 25808
    lanes 3   figures: synth_cells=55744    u_lk logic 32300
    lanes 4   figures: synth_cells=56687    u_lk logic 32823

Run sizing-1 at 13017f9, on earlier RTL, had given 576.0, 396.0 and 288.0 cycles a track and 131,574, 92,013 and
69,684 cycles a frame, and the plan's lane table now gives this run's figures.

Two weaknesses stay at three and four lanes, outside the sustained workload, and are listed in ``signoff/pending``
(``lanes_schedule``). At four lanes the set-up decision (cycle 7) comes before an iteration's report (cycle 11), so a
context whose level ends early or whose patch leaves its window is idle for one slot. The bench's ``edge`` run, whose
exits part expects a result every 8 slots, fails at three lanes (197.1 to 179.1 cycles against 176) and at four
(207.1 to 181.7 against 128), with the idle slots waiting for a track. Both were seen with the bench built at those
counts by hand, and ``make lanes`` runs only the workload.

The workload regenerated with ``max_iter`` 2 (into the build folder, not committed) gives 192.0 cycles a track at four
lanes before the mend and 189.8 after, against 144 by 3 x (16 + 2 x 16) and within the bound of 300. Its idle slots
all wait for the loader to bring a track, none for an iteration, so there the loader sets the pace. The solver's early
reports at three and four lanes add combinational paths (the solver to its done registers, the determinant to
``issue_ready``), and no layout at those counts has been timed.

Not run: the bench's other eleven runs, coverage and mutants at three and four lanes, and any netlist at three or four
lanes. The script does not judge ``frame_cycles``, whose bound of 239,583 cycles every count meets.
The frame figures' differences from the plan's table were not examined.
