Gadulka-FTE design review
=========================

Before design work the plan was reviewed against the requirements by working concrete cases through it, and every
finding below comes with the case that fails. The plan was then fixed. Rows R1 to R10 are from the first review, and
rows R11 to R15 from a second review of the fixed plan, in which each case was worked by reading alone and is now
settled in the Gadulka-FTE interface. Rows R16 to R22 are from a third review, of the change to two pixel lanes, the
registered crossings between units, the core reset released by a register in each region and the floorplan by data
flow, worked on the plan, the interface and the requirements alone. Rows R23 to R28 are from a fourth review on the
same three documents, of the stream pins in the middle channel and the LK solver's copy of its step-0
flag. Rows R29 to R33 are from a fifth review on the same documents, of the strong buffers in the reset trees and the
divider's steps as a module of their own. Rows R34 to R39 are from a sixth review on the same documents, of the merger's
ownership check reading its owner a cycle ahead. Rows R40 to R44 are from a seventh review, of the plan for the second release (spare cells, a repeatable build, the release's record and the timing models), worked on that plan, the flow and the release record of 1.0. Rows R45 to R48 are from the logs and reports of the candidate build of release 1.1 (run route-7), and R49 and R50 from those of its ECO stage (run route-8). In the last column, a bench run is a run of the top-level testbench with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - At four lanes LK read all four window memories in every cycle, so the loader's 64 writes a track in each
       memory stalled it, giving 352 cycles a track against 300. Reading the template in every iteration left no
       port free at all.
     - The current level's template with its border sits in registers for both interleaved tracks, and a tile-row
       buffer limits LK to 10 words of each memory in every 16 cycles. The loader writes each beat into the pair
       of memories left free.
     - Bench run ``workload`` (``FIGURE track_cycles`` against 300 at four lanes) and the port-schedule assertion
       in the LK unit
   * - R2
     - moderate
     - At eight lanes a 2x4 pixel block needs two words of one memory in a cycle, so an iteration still takes 16
       cycles and a track 264 cycles against 150.
     - ``PIXEL_LANES`` is limited to 2 to 4 with this window organization, and the plan says why.
     - Elaboration check on ``PIXEL_LANES`` in the LK unit, and the cell count of trial synthesis at two, three and
       four lanes (run sizing-1)
   * - R3
     - moderate
     - With groups equal to within 2% and the 290 bus flops outside the balance, one group could hold 28.9% of
       the flops, and a 0101 flush toggles every clocked flop.
     - Each group holds a quarter of all flops to within 0.5%, bus flops counted in group 3. The 25% limit is
       measured on random shift patterns and a 0011 flush.
     - Shift activity check on the routed netlist over both workloads (``make netlist-activity``, run route-4), and
       the floorplan check (``make check-floorplan``) for flops per group and chain balance (run grt-11)
   * - R4
     - serious
     - The macro's own BIST port overrides ``A_MEN``. A random scan load could enable it and write the macro in
       shift, and a ``bist_start`` in mid-frame took the window memories from LK and gave wrong results with no
       error.
     - The macros' BIST ports are tied off. BIST is muxed onto the functional port in the wrapper, which holds
       ``A_MEN`` low in scan mode, and ``bist_start`` is a request that the engine serves when it is free. A level
       held through a reset starts nothing.
     - Bench runs ``bist`` (request in mid-frame, then frames checked, and ``bist_start`` held through a core
       reset) and ``shift``, and the scan shift simulation on the routed netlist (``make netlist-shift``, run
       route-4), which checks every macro's ``A_MEN`` in shift and capture
   * - R5
     - serious
     - The bus has no ready, and with a two-flop synchronizer on ``bus_rst_n`` the beat presented in the first cycle
       after release was dropped.
     - ``bus_rst_n`` is synchronous to ``bus_clk``, timed like ``bus_in_*``, and clears only the valid flags.
     - Bench runs ``resets``, ``resets_min``, ``resets_sweep`` and ``bus`` (a beat in the first cycle after
       release appears two cycles later)
   * - R6
     - serious
     - ``scan_en`` was held by case analysis in every mode, so its fall before the capture edge and its rise after
       it were never timed, and its fanout got no hold repair.
     - ``capture`` holds only ``scan_mode``, and ``scan_en`` is timed there at its 40% budget.
     - Sign-off timing in ``capture`` at every corner on route-4's layout, where setup, hold, recovery and removal
       are met (run signoff-2)
   * - R7
     - moderate
     - The phase counter had no defined start. Netlist simulation filled every chain with X, a tester with a fixed
       schedule lost bits, and the scan ports ran on one edge in four with no phase visible.
     - The counter is cleared asynchronously while ``scan_en`` is low, group g shifts on the (g+1)th edge after
       ``scan_en`` rises, and the phase leaves on ``scan_phase``.
     - Bench run ``shift`` from a random start, the shift simulation through all 16 chains on the routed netlist
       (``make netlist-shift``), and the four-state simulation (``make netlist-xcheck``, no X on ``scan_phase`` or a
       group enable), both in run route-4
   * - R8
     - moderate
     - A configuration packet in mid-frame either stalled the stream behind its own frame or split one frame
       across two configurations.
     - Configuration goes to a shadow set that a frame takes as a whole (settled further in R12).
     - Bench run ``config``
   * - R9
     - moderate
     - The plan said that the macro inputs have negative setup. ``A_MEN``, ``A_WEN`` and ``A_REN`` need up to 1.0 ns
       of setup, and address and data hold at the slow corner is close to 1 ns, so with the BIST port timed some 3,270
       pins needed hold delay, 7% of cell area.
     - The statement is corrected. The BIST ports are tied off, ``A_BM`` is tied high, the BIST mux supplies part
       of the delay, and the macro inputs get 2% of cell area in the hold budget.
     - Hold-buffer area script over all modes, reporting the share at the macro inputs (run grt-13, 1.48% of cell
       area)
   * - R10
     - moderate
     - A corridor supply line one track wide (0.22 um) cannot take TopVia1, which needs 0.62 um of Metal5, so the
       corridor band was fed only from its ends.
     - Corridor supply lines are 0.62 um wide and take three track positions, one after every four signals. The
       corridor is about 110 um tall and fits over TD0 and TD1.
     - Floorplan check (line width, TopVia1 landings, four signals to a line, run grt-11) and sign-off static IR in
       both modes on route-4's layout (run signoff-2)
   * - R11
     - serious
     - Equal 16x16 windows on every level let a patch move only 4 pixels either way on each level. A feature 10
       pixels from its prediction is found on the coarse level, but level 0 then starts beyond its own window, so
       every motion above 4 pixels is lost or reads another slot's data.
     - Windows are 20x20, 14x14 and 12x12 from the finest level to the coarsest, within 62 words a memory, and
       reach 6 full-resolution pixels either way. A patch that leaves its window loses the track.
     - Bench runs ``pyramid`` (12 tracks with motions of 4.5 to 5.8 pixels, all tracked) and ``edge`` (patches
       leaving their window on each level), both checked bit for bit against the reference model
   * - R12
     - serious
     - Two configuration packets ahead of a frame hung the stream, because the second waited for a trailer that only
       the frame behind it could produce. Between frames, output back-pressure decided whether new settings reached
       the next frame or the one after.
     - The shadow set becomes active when the next FRAME_START is accepted, and a further CONFIG packet overwrites
       it. A CONFIG packet never stalls the stream.
     - Bench run ``config`` (two settings before the first frame, and two inside a frame, each frame checked on
       the settings it must use)
   * - R13
     - serious
     - With 256 lost tracks, rescue still needs about 110 tracks' worth of comparisons when LK has finished. If the
       next frame followed at once, its keypoints and descriptors overwrote the ones rescue was still reading, and
       the remaining tracks got plausible wrong positions.
     - A FRAME_START is held until the previous trailer has entered the output buffer of the result stream, so the
       block never works on two frames at once, and rescue starts only after the frame's first WINDOW, when its
       keypoints and descriptors are complete.
     - Bench runs ``workload`` (frames back to back with many lost tracks) and ``backpressure``, checked against
       the reference model
   * - R14
     - serious
     - A ``bist_start`` in mid-frame stopped the loader at a packet boundary. Waiting for the trailer then never
       ended, because the rest of the frame was held outside. Starting BIST anyway erased the frame's memories and
       left its output open while the source went on with the same frame.
     - The block takes the open frame up to its FRAME_END, stops the input, waits until the frame's trailer has
       entered the output buffer of the result stream, and only then runs March C-.
     - Bench run ``bist`` (fails if ``bist_done`` rises before the open frame's trailer, or if an input beat is
       taken after that trailer while BIST is pending)
   * - R15
     - moderate
     - Raising ``scan_mode`` while ``core_clk`` is high and ``test_clk`` low sends a short pulse through the plain
       clock mux, which can corrupt the BIST fail register before it is read through the chains. Timing holds
       ``scan_mode`` constant and zero-delay simulation shows no pulse, so nothing caught it.
     - Scan mode is entered and left with ``core_clk``, ``bus_clk`` and ``test_clk`` stopped low. ``scan_mode``
       changes first, then ``scan_en``, then the clocks start again, and a core and a bus reset follow the exit.
     - Bench run ``shift``, which enters and leaves scan mode in that sequence
   * - R16
     - serious
     - With the LK unit's window-write ready registered in the loader, the loader acts in cycle t on the pair's state
       in cycle t-1. At two lanes a span is 32 cycles, so a free cycle 31 lets a write land in cycle 0 of the next
       span, where LK reads, and a window record is corrupted with no error.
     - The LK unit works out each pair's ready a cycle ahead from its own read schedule, and holds both pairs busy in
       the cycle after an iteration decision, which is not known ahead. The plan states the rule.
     - Assertion in the LK unit that a ready pair is never read, in every bench run; bench run ``pyramid`` with the
       second WINDOW 0 to 31 cycles late and the ``shift`` case's 64 windows back to back, every result checked
       against the reference model (run bench-4)
   * - R17
     - moderate
     - The group counts came from the netlist before the crossing registers were added. The track table's write
       register alone (73 flops) in the merger's group 3 would put that group 31 flops over its quarter.
     - The groups are counted again on the netlist with every crossing register, and registers are moved between
       groups where one tips over.
     - Group and chain counts of ``make check-floorplan`` on the placed database (run grt-2)
   * - R18
     - moderate
     - ``bist_start`` held high through a core reset: the synchronizer and edge detector come out of reset at 0, see
       the pin at 1 two edges later and request a run that nobody asked for.
     - A rising edge counts only when the pin was first seen low after the reset, as the interface states.
     - Bench run ``bist`` with the pin high through a minimum-length reset, rising inside it and before it, then low
       and high again for exactly one run (run bench-4)
   * - R19
     - moderate
     - With the read compare registered, a fault that only the last read of the last memory group finds could reach
       ``bist_fail`` after ``bist_done`` rose, and a tester that samples at ``bist_done`` would pass the macro.
     - The interface states that ``bist_fail`` is final when ``bist_done`` rises.
     - BIST with a faulty cell in each of the 14 memories that only the last read finds, and once with none
       (``tb/bist_fault.sh``, run bench-4)
   * - R20
     - moderate
     - The recovery budget of the reset release holds only with each release register in its region and a tree of
       strong buffers from it. Nothing in the flow places them, and the placer pulls all four to the synchronizer.
     - Open: each release register is to be placed by query in its region before global placement. The flow does
       not do it yet. In route-4 all four stand within 20 um of the synchronizer, and the strong trees of R29 meet
       recovery from there.
     - Recovery in every mode at both corners at global route (run grt-2) and in sign-off on route-4's layout, where
       recovery and removal are met in every mode at every corner (run signoff-2)
   * - R21
     - moderate
     - The rail current-density figure was taken at the tool's default activity on the earlier floorplan, and the LK
       region now holds about 60% of the cells in a third of the core.
     - The rail analysis is repeated on the routed design with the sustained run's activity, and the plan gives its
       figures.
     - Sign-off's power and static drop in ``func`` and ``shift`` on route-4's layout, and the current density
       check on their currents (``make check-current-density``), at most 22.65% of DCCURRENTDENSITY on a Metal1 rail
       against 56% (run signoff-2)
   * - R22
     - minor
     - "At most a quarter of the flops switch on one edge" is false when a group holds 25.12% of the flops.
     - The interface says the flops of one group switch on an edge, a quarter within 0.5%, and the 0011 flush stays.
     - Shift activity on random patterns and a 0011 flush on the routed netlist, at most 13.23% of the flops on an
       edge (run route-4)
   * - R23
     - moderate
     - The plan's middle channel of at least 100 um leaves 70 um between the halos, room for 36 pins 2 um apart,
       against 69 north pins and 67 ``m_axis_*`` pins. The present channel (216 um between the halos) holds them
       only while the core stays as wide as it is.
     - The channel minimum is 170 um, and the floorplan stage stops when the channel pins do not fit.
     - The floorplan stage's pin placement and ``make check-floorplan`` (pins on their edges, run grt-11)
   * - R24
     - minor
     - Figures in the plan put the channel's east end at 2,022.8 um, not 2,031 um, so a pin could sit over SW0's
       halo.
     - The range is taken from the placed macros by query, less the halo (1,814.2 to 2,030.8 um at grt-4).
     - ``make check-floorplan`` (pins on their edges, runs grt-4 and grt-11)
   * - R25
     - moderate
     - In ``shift`` and ``capture`` ``test_clk`` feeds both clock muxes, and the trees are balanced from the muxes.
       A pin far from one mux leaves the difference of the two wires as skew between the core and bus trees.
     - ``test_clk`` stays on the south edge near the hub, where both muxes are placed, and the tree stage balances the
       core and bus trees to one target.
     - ``make check-clock-tree`` in ``shift`` (port registers against the mean) and hold in ``capture`` on a fresh
       global route (run grt-4)
   * - R26
     - moderate
     - The copy of the step-0 flag is clocked by the gated datapath clock. If the gate were closed on an edge where
       the flag changes, the copy would keep a stale value and the next solve would take the wrong operands.
     - The gate is open on every edge that follows ``start_i`` or a running step, and an edge it stops has
       ``start_i`` low, so the flag is already low. An assertion holds the copy equal to the flag on every edge out
       of reset.
     - The assertion in every bench run, and the mutant runs (bench 17 of 17, same six survivors as bench-4)
   * - R27
     - moderate
     - A select register with no reset would be unknown after reset.
     - The copy is cleared by the solver's asynchronous reset, as the flag is.
     - Bench runs with resets, and the four-state run on the routed netlist (run route-4)
   * - R28
     - moderate
     - Synthesis merges equal registers and would fold the copy into the flag, which restores the wide fanout.
     - The copy is on the datapath clock and the flag on the core clock, so they are not equal to synthesis. One copy
       drives the 56 select bits of both multiplicands.
     - The synthesized netlist holds ``u_lk.u_solve.take_sums_q`` (run grt-4)
   * - R29
     - moderate
     - "Every buffer that drives a clear, or drives such a buffer" can be read as the last two levels only, which
       would leave most of grt-7's nine-buffer chain weak. Buffers added by later repairs are outside the rule, and
       sizing leaves a chain a chain.
     - The rule covers the whole buffer cone from each clear back to the first cell that is not a buffer (the
       release register or the bypass), and the plan says so. The placement log counts it (381 buffers resized at
       run grt-8). Open: no report gives each region tree's depth, and the later repairs' buffers are not resized.
     - Recovery in ``capture`` and ``func`` at both corners on a fresh global route (runs grt-9 and grt-10) and in
       sign-off on route-4's layout, in every mode at every corner (run signoff-2)
   * - R30
     - moderate
     - Faster trees take away the removal margin that the weak chains gave by accident. From the pin in ``capture``
       (minimum input delay 0 ns) a clear one buffer below the bypass could miss removal at the fast corner, and
       the hold budget has no row for removal.
     - Removal is a hold check, so the hold repair of every mode covers it, and its buffers count in the hold
       budget's total.
     - Hold, removal included, in every mode at the fast corner on a fresh global route (run grt-10), removal in
       every mode at every corner in sign-off (run signoff-2), and the hold buffer area (run grt-13)
   * - R31
     - minor
     - The cell that drives a tree's root, a release register or the bypass gate, is not sized, but its load grows
       by about 30 fF when the buffers below it become sg13g2_buf_4.
     - The tree stage's slew and load repair runs after the sizing.
     - Slew and capacitance in every mode on a fresh global route (run grt-13, no miss) and in sign-off on route-4's
       layout (run signoff-2)
   * - R32
     - minor
     - The interface asks for ``core_rst_n`` high through shift and capture, while the plan times the pin in
       ``capture``, as if it could change there.
     - None needed. The pin is held high in scan mode, and ``capture`` times its rise before the first shift at the
       tester budget, which is the edge that a tester makes.
     - Recovery in ``capture`` (runs grt-10 and signoff-2)
   * - R33
     - minor
     - The compare by borrow is exact for every remainder below the divisor, since the shifted remainder is below
       twice the divisor and fits 23 bits, but its equal case occurs only when the determinant is a power of two, which
       the random workload almost never gives.
     - The plan says that the difference is formed at full width and that a borrow keeps the shifted remainder. A
       directed case gives one level of each track a power-of-two determinant (4 to 2^20), where the reciprocal is
       exactly 2^16. In the reference model a reciprocal of 65,535 there changes 10 of its 13 result beats.
     - Bench run ``edge`` (case ``exact``)
   * - R34
     - serious
     - The output pointer emits track 5 and is chosen as the reader again for the next cycle. The owner read
       ahead is row 5's, so track 5 would be emitted twice, or track 6 would pass a check that was never made.
       The same holds for the LK queue head after an issue.
     - None needed in the design. A granted walker becomes busy at that edge (``lk_busy``, ``out_busy`` and
       ``rs_busy``), its request drops, and a check by a walker without a request grants nothing. Which track a
       check reads, and when, is unchanged by the read ahead, and the plan now says that a granted walker drops
       its next check.
     - The merger's assertions on every grant (the head's row is none at an LK issue, the output word's track
       is one below the pointer) in every bench run, and the assertion that the register equals the row at
       ``read_track``
   * - R35
     - moderate
     - The plan gives neither the ownership transitions nor how lost tracks reach the rescue scan at the frame's
       end. A bulk write of the rows at ``FRAME_END`` would be a second update in one cycle, outside the bypass.
     - There is no bulk write. The scan's check takes a row that is none at or beyond the window queue's tail
       once the frame's end is seen, as well as a row in rescue. The rows change only at a frame start (all
       none), a commit (LK to done or rescue, rescue to done) and an issue (none to LK, or none or rescue to
       rescue), one row a cycle apart from the frame start.
     - Bench runs ``edge`` and ``workload`` (frames with lost tracks and missing windows) and the ownership
       assertions
   * - R36
     - moderate
     - The plan gives the miss before the change but no figure after it, and does not say where the 256-way read
       now starts. If the choice of the next reader depended on this cycle's grants, the read would start at the
       check and be longer than before.
     - The next reader and its track are chosen from the walkers' registers and requests, and this cycle's check
       only selects between the two reads and the bypass. The figures after the change are in the run record.
     - Setup in ``func`` on a fresh global route (runs grt-11 to grt-13; in grt-12 +0.229 ns at the row gates and
       +0.231 ns into the register)
   * - R37
     - minor
     - The track after the scan's must wrap to 0 at the frame's track count, not at 256, or a lost track 0 is
       skipped for a whole lap.
     - The second read is of the scan track plus one, modulo the frame's track count, and a frame start clears
       every pointer.
     - The register's assertion in bench runs with frames of 3 to 256 tracks (``edge``, ``small``, ``workload``)
   * - R38
     - minor
     - After reset, or after scan, which loads random values, the register could disagree with its row.
     - The register resets to none with the rows. The merger's assertions are armed only after a core reset held
       for four edges with scan mode low, which the interface requires after scan.
     - Bench runs ``resets_min``, ``resets_sweep`` and ``shift``
   * - R39
     - minor
     - The bench's 131,574 cycles a frame is about 514 a track, below the rescue unit's 529, which seems to
       contradict the plan's claim that LK sets the pace of a worst frame.
     - None needed. The sustained workload converges in fewer than five iterations on most levels, so it is not
       the worst frame, which assumes 576 cycles a track and takes 152,845 cycles.
     - Bench run ``workload`` (``FIGURE frame_cycles`` against 239,583) and run rescue-1 (the worst frame)
   * - R40
     - serious
     - Spare scan flip-flops left off the chains with their clock pins tied would fail the scan description ("scan
       flops on no chain") and the floorplan check's chain and group counts, and would leave register clock pins
       without a clock.
     - The spare registers are non-scan flip-flops with a constant D, clocked from their region's group, so that the
       tree builder puts them on a leaf net of that group and balances them. The scan description lists them as
       unscanned and no group counts them.
     - Run spare-1: the scan description lists 52 unscanned flops, 50 of them spares; ``make check-floorplan``
       passes with the groups' counts unchanged; every spare flop's clock traces to its group gate through a leaf
       net, and the tree stage's clock check passes
   * - R41
     - moderate
     - Spare inputs hung on the ties that placement has already shared would push tie nets over the fanout limit of
       8, and the electrical check would fail.
     - The spares are placed after global placement and before tie sharing, with one tie an input, so that the
       sharing step groups their pins within its fanout and distance limits.
     - Run spare-1: 1,093 ties after sharing, none over a fanout of 8 on the tree stage's database
   * - R42
     - serious
     - A release run with ``RECORD=1`` renews the record that it is judged against, so it judges itself, and a run
       without it fails ``record`` on any changed figure (1.0's rebuild: 288 excepted endpoints against 284).
     - The candidate is recorded first and its record committed, then released from a fresh clone at that commit
       with an empty build folder. ``make signoff`` refuses ``RECORD=1`` with ``RELEASE=1``.
     - ``make signoff RECORD=1 RELEASE=1`` stops at once with exit status 2; the two-step release itself is not yet
       run
   * - R43
     - serious
     - A repeat shown at one thread count says nothing of a release built at another, if a stage's result depends
       on the count.
     - The release's thread count is fixed in the flow's default, and a third build at another count is compared
       stage by stage with the two at the release's count.
     - Run repeat-1: two builds at six threads and one at ten from empty folders, compared stage by stage
   * - R44
     - serious
     - On-chip variation built into a timing model's delay arcs counts twice, because the chip's session derates the
       model's arcs again, which uses up the 0.04 ns of fast-corner hold at the bus ports. A single clock-to-output
       arc at the latest launch reads output hold optimistically.
     - The models carry the block's variation in their setup and hold constraints only, which a timer does not
       derate, and each output has its earliest and its latest clock-to-output as separate arcs. The check compares
       the chip's slack on the model with the block's own under the same derated constraints.
     - ``make handoff-timing`` in every modelled mode at every corner, and ``make handoff-timing-bad``, whose cases
       include release 1.0's optimistic model, run on a placed database (run handoff-2) and not yet on a routed one
   * - R45
     - serious
     - A tree balanced on global routes is changed again by the repair sessions after the balance and by detailed
       routing, so a group can leave its limit after the last balance: 0.348 ns in group 3 after the global-route
       stage's fourth repair session (run skew-2), and 0.323 and 0.383 ns in groups 0 and 3 on a fresh route of
       that stage's last database (run route-7).
     - The ECO stage balances each group once more on the extraction of the detailed routes, before the hold
       sessions, lifting every branch whose registers all arrive more than 0.20 ns before the group's latest into
       that window.
     - ``make check-clock-tree`` on the final database; the ECO stage of route-7 had not run when this was written
   * - R46
     - serious
     - Credit diodes legalized beside their gates move other cells, and an incremental route of the moved nets can
       leave congestion that a full route would clear. An antenna repair that does not allow congestion then marks
       the guides as congested, and detailed routing refuses them (DRT-0352, run route-7 at 12a1a68).
     - The routing stage routes every net again after the credit diodes, and its antenna repair allows congestion
       as every other global route of the flow does.
     - Run route-7 at 5fe52e8: the second full route ends with no overflow and detailed routing runs
   * - R47
     - moderate
     - The ECO stage repaired hold only, so a setup miss that the detailed routes bring, as a detour does, reached
       sign-off unrepaired: a fresh route of route-7's global-route stage read -0.552 ns at a clock gate's enable
       driven with a 2.07 ns slew.
     - Each func and bist round of the ECO stage repairs setup by sizing, and each func round repairs slew and load,
       on the extracted routes.
     - The ECO stage's measure of each round prints the worst setup slack; not yet run on a routed database
   * - R48
     - serious
     - The power grid's stack from each rail to TopMetal1 took the full width of a 20 um tap stripe, a bar on
       Metal2, Metal3 and Metal4 at every rail, so that no vertical wire could cross a rail in ten 20 um columns
       over the core, and cells under them reached their pins through Metal3 between the bars only. Detailed
       routing of the candidate stalled there: after five passes 737 of its 767 violations were shorts to VDD or
       VSS, 350 of them inside a tap column and 374 within 6 um of one (run route-7).
     - Each rail's stack under a tap stripe is five cuts wide, as under a regular stripe (``add_pdn_connect
       -max_columns 5``), so the tap columns leave the vertical tracks open beside a 2 um stack.
     - A build of 2561e4c from the power grid on (run route-8); sign-off's drop and the project's current-density
       check measure the narrower stacks
   * - R49
     - serious
     - The ECO stage's func rounds run repair_design, which counts antenna diodes as loads against the fanout limit
       of 8, while sign-off and the stage's own measure do not. On the routed candidate it split 22 nets of eight
       gates and one to three credit diodes with an ``sg13g2_buf_1`` each (0.5 to 0.6 ns), and setup fell from
       +0.398 to -0.217 ns; the next round's setup repair then stopped with RSZ-0089, since the session had no
       wire model (run route-8).
     - The nets that only their diodes put over the limit are held (do-not-touch) while repair_design runs, and the
       repair session sets the flow's wire model before it repairs.
     - The ECO stage of route-8 at 0589bcf: repair_design found no fanout violation with 45 nets held; the whole
       stage has not yet run to its end
   * - R50
     - serious
     - A hold repair that tries a buffer and takes it back can leave the net without wire (GRT-0304, "Fail to
       restore routing segments from guides"). The ECO stage routed only the nets whose cells it changed, so the
       net stayed open; the router counts no violation for it, and its extraction without wire read hold 0.127 ns
       early at ``u_win3.u_macro/A_DIN[31]`` (run route-8, net ``win_wdata[127]``).
     - Each measure counts every signal net of two pins or more without wire as a routing violation, and each
       repair routes such nets again from a new global route.
     - The count on route-8's databases: none on ``8_route`` and ``9_0_skew``, ``win_wdata[127]`` on the first func
       round's; sign-off's LVS would find such an open
