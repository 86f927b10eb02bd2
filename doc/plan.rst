Gadulka-FTE plan
================

Gadulka-FTE is the feature-tracking engine of the camera SoC, one flat block in IHP SG13G2 with a 115 MHz core clock
and 14 SRAM macros. The frozen RTL synthesizes to 48,891 cells, against the specification's estimate of about 31,000
(see `Size`_). It tracks up to 256 features a frame for eight cameras at 60 frames/s. A Lucas-Kanade (LK) unit refines
every track, and a rescue unit re-finds the tracks that LK loses by matching binary descriptors. The block also
carries the ISP's 145-bit DRAM write bus from its west edge to its east edge through two pipeline stages on the bus
clock.

This plan gives the units, memories, clocks, test structure, floorplan and power grid, and derives the sizes and margins
that they rest on. What is seen at the ports is specified in the Gadulka-FTE interface, which you should read first.
Figures marked as estimates rest on the cell-area and power estimates given below, and are replaced by measured figures
as the flow produces them.

Units and data flow
-------------------

Packets enter on the input stream and the loader writes them into the memories. The merger issues each track to the LK
unit when its window record is complete, passes the tracks that LK loses to the rescue unit, and emits the results in
track order followed by the frame trailer.

====================  ======================================  =========================================================
Unit                  Modules                                 Function
====================  ======================================  =========================================================
Loader                ``fte_loader``                          Parses packets, writes windows, keypoints, track
                                                              descriptors, track records and the configuration shadow
                                                              set, and drives ``s_axis_tready``.
LK unit               ``fte_lk``, ``fte_lk_lane`` x           Translational LK on 8x8 patches over three levels. Each
                      ``PIXEL_LANES``, ``fte_lk_solve``,      lane interpolates one pixel a cycle. Two tracks are
                      ``fte_booth_mac`` x 2,                  interleaved, and the template of the current level with
                      ``fte_divide_step``                     its border and gradients is kept in registers for both.
Rescue unit           ``fte_rescue``, ``fte_popcount`` x 4    Compares one keypoint a cycle with the lost track's
                                                              descriptor and keeps the best and second-best distance.
Merger                ``fte_merge``                           Holds each track's owner (none, LK, rescue, done) in
                                                              flip-flops, issues tracks and orders the results.
Output                ``fte_out``                             Drives ``m_axis_*``.
Memory BIST           ``fte_bist``                            Runs March C- on the macros through the wrappers.
Bus stages            ``fte_bus_stage``                       Two registered stages on ``bus_clk``.
Clock and test        ``fte_clock_ctrl``                      Clock muxes, group gates, shift phase counter, the core
control                                                       reset synchronizer and its four release registers.
====================  ======================================  =========================================================

The rescue pipeline takes four edges from address to updated best match. The keypoint address is presented on edge 0,
the five rescue macros' ``A_DOUT`` is captured on edge 1, the four 7-bit partial popcounts are registered on edge 2, the
9-bit distance and window test on edge 3, and the best and second best are updated on edge 4. The compare-and-update
loop closes in one cycle, and so does the merger's ownership check and issue. The owner that a check reads is taken from
the 256 rows a cycle ahead, for the reader's next track and for the track after the rescue scan's, with that cycle's
ownership update bypassed in, so the check, the grants and the 256 row clock-gate enables start from one register and
not from the 256-way read. That read, ending at a clock gate's enable, missed by 2.755 ns on a fresh global route in run
grt-10. The next reader is chosen from the walkers' registers, this cycle's check only picks one of the two reads, and a
walker that is granted becomes busy at that edge and drops its next check. An assertion in the merger holds the register
equal to the row it stands for.

Throughput
~~~~~~~~~~

An LK iteration covers the 64 template pixels in 64/``PIXEL_LANES`` cycles, and each level adds as many cycles of
Hessian set-up. At four lanes a track on which every level runs five iterations takes 3 x (16 + 5 x 16) = 288 cycles.
Cycles a track are the spacing of results on the sustained run. A single track spends about twice that in the LK unit,
because two tracks are interleaved. The specification's 300 cycles at four lanes scale inversely with the lane count, to
400 at three lanes and 600 at two. The cycles a track therefore meet the bound at every lane count, and the lane count
is chosen by size: it is the one whose synthesized netlist comes nearest the planned 31,000 cells. Above four lanes a
footprint needs two words of one window memory in one cycle, so ``PIXEL_LANES`` is limited to 2 to 4.

The lanes lie beside their window memories, and the accumulators and the solver lie east of the channel, so the lanes'
products are added and registered once before they are accumulated. A slot's sums are then final in the sixth cycle
of the next slot, and the solver starts in its fifth (cycle 4, counting from 0). It reports a set-up's outcome four
cycles after its start and an iteration's eight cycles after, from registers. The decisions for the next slot stand at
fixed distances before the slot's end, because the template preload and the tile-row reads follow them: the set-up
decision in cycle ``SLOT`` - ``PRELOAD`` - 4, the next slot's parameters in ``SLOT`` - 5 and the iteration decision in
``SLOT`` - 4, where ``SLOT`` is 64/``PIXEL_LANES`` rounded up. At two lanes every decision comes after both reports.
At three and four lanes a decision would fall in the cycle of a registered report, so there the solver reports each
outcome in the cycle that forms it, one cycle earlier, and an elaboration check holds every decision at or after the
report that it reads. At four lanes the set-up decision (cycle 7) still comes before an iteration's report (cycle 11),
so a context whose level ends early or whose patch leaves its window is idle for one slot. The sustained workload,
whose levels all run five iterations, is not slowed by it.

=======  ==================  ============  ================  ================  ===================
Lanes    Cells synthesized   LK logic      Cycles a track    Scaled to four    Cycles a frame
                                           (bench)           lanes             (bench)
=======  ==================  ============  ================  ================  ===================
2        48,877              25,808        576.0             288.0             131,575
3        55,744              32,300        396.0             297.0             92,002
4        56,687              32,823        288.0             288.0             69,337
=======  ==================  ============  ================  ================  ===================

The cells are those that sign-off's size check counts in the synthesized netlist (logic, flip-flops, tie cells and
clock gates), and the cycles come from the sustained workload run of the bench built at each lane count
(``make lanes``), both from run lanes-1 at commit 04b6e13. Every count meets both throughput bounds, and two lanes come
nearest 31,000 cells, so ``PIXEL_LANES`` is 2 (run sizing-1 chose it so on earlier RTL). The synthesized size is still
above the specification's estimate, mainly because the LK unit needs about 26,000 logic cells at two lanes against
the 8,000 to 12,000 that the estimate allowed for it. `Size`_ gives the count of the frozen RTL.

==============================================  ========================================  ============
Figure                                          Derivation                                Cycles
==============================================  ========================================  ============
Cycles available a frame                        115 MHz / (8 cameras x 60 frames/s)       239,583
LK load of a full frame                         256 tracks x 576                          147,456
Rescue load, worst frame                        256 lost tracks x 512 keypoints           131,072
Loading before the first WINDOW, worst frame    1 + 512 x 5 + 256 x 5 beats               3,841
Worst frame, start to trailer                   3,841 + 256 x 576 + 300 + 1,666           about 153,300
==============================================  ========================================  ============

The worst frame has LK lose every track after its full 576 cycles, with every keypoint a candidate. LK's last result
then comes about 300 cycles after 3,841 + 256 x 576, because LK starts only when the first window record is whole and
its two interleaved tracks finish in pairs, 160 cycles apart. The rescue unit takes K + 9 cycles a track: one to take
the track, K comparisons, five to drain the pipeline and three to read the best keypoint's position and report. The
merger hands it the next waiting lost track 7 to 9 cycles after the report, so rescue takes at most K + 17 cycles a
track (run rescue-1), 529 at K = 512. A frame whose tracks all go to rescue adds about 6 cycles from FRAME_END to
the first rescue and up to 52 from the last report to the trailer, so that run's frame of 20 such tracks took K + 18.5
cycles a track. That is less than the LK unit's spacing of results, so LK sets the pace. A track
that LK loses while the rescue unit is idle waits for the rescue scan, which checks the tracks in turn, passes those
that LK still owns and gets a check at least once in three cycles, so that wait is at most about 3 x 256 = 768 cycles.
The first track of the last pair can wait so long, and the second then waits for its rescue, so the frame ends up
to 768 + 2 x 529 - 160 = 1,666 cycles after LK's last result. In run rescue-1 such a frame took 152,845 cycles,
1,251 of them after LK's last result, and it uses 64% of the frame budget. Because a FRAME_START is held until the
previous trailer has entered the output buffer of the result stream, frames never overlap in the engine and this is the
whole cost.

The loader writes a window record in the cycles that the LK unit leaves free. While LK is busy it reads at most 10 words
of each window memory in every slot of 64/``PIXEL_LANES`` cycles. The LK unit gives the loader a registered ready for
each pair of memories, worked out a cycle ahead from its own read schedule, so the loader's take stays inside the
loader. The iteration decision and the start of a template load are too deep to wait for, so the ready holds both
pairs in the cycle after an iteration decision that may go, and pair 0 in the cycle after a set-up decision that may
start a load. At two lanes a slot is 32 cycles, so each pair is free for writes in at least 20 cycles of 32, which is
360 cycles during one track against the 120 beats of a record, and the loader never stretches a track. At four lanes
each pair is free in only 4 cycles of 16, 72 cycles during a track, and beats written strictly in stream order would
stretch it. The sustained workload run measures the figure.

Size
~~~~

The specification estimates the block at about 31,000 cells. The frozen RTL (02e7cf7) synthesizes to 48,891 cells,
the 14 macros included, and the table gives them by instance as the synthesis report separates them. They come from
the synthesis of run grt-11, the netlist that grt-13 and route-4 carried to a routed layout and signoff-2 checked.
Area is the standard cells' area in the kit's Liberty, and the macros (1,464,900 um2, see `Outline`_) are not in it.

=============================  =======  ==========  ======  ===========  =======  ======  =============  ==========
Instance                       Logic    Flip-flops  Ties    Clock gates  Buffers  Macros  Cells          Area (um2)
=============================  =======  ==========  ======  ===========  =======  ======  =============  ==========
``u_loader``                   1,273    682         0       11           0        0       1,966          46,220
``u_lk``                       25,808   3,425       3,142   38           430      0       32,843         425,039
``u_rescue``                   2,414    212         8       10           0        0       2,644          36,402
``u_merge``                    3,307    895         0       265          0        0       4,467          79,589
``u_out``                      73       132         0       2            0        0       207            7,769
``u_bist``                     211      55          1       2            0        0       269            4,523
``u_bus_stage``                6        290         290     2            0        0       588            16,409
``u_clock_ctrl``               20       8           6       5            0        0       39             771
``u_win0`` to ``u_win3``       360      156         572     4            0        4       1,096          16,642
``u_kdesc0`` to ``u_kdesc3``   616      284         1,084   4            0        4       1,992          30,155
``u_kpos``                     90       39          143     1            0        1       274            4,160
``u_tdesc0`` to ``u_tdesc3``   620      284         1,080   4            0        4       1,992          30,083
``u_ttab``                     155      71          270     1            0        1       498            7,521
``fte_top`` outside the units  0        0           16      0            0        0       16             116
Total                          34,953   6,533       6,612   349          430      14      48,891         705,399
Specification's estimate                                                                  about 31,000
=============================  =======  ==========  ======  ===========  =======  ======  =============  ==========

Logic is every combinational cell other than a buffer or a tie, the wrappers' BIST multiplexers included. The
flip-flops are sg13g2_dfrbpq_1, and the scan stage replaces all but the two phase counter flops with scan flops.
The LK unit's count includes its solver's two multiply-accumulate modules (``u_lk.u_solve.u_mac_x`` and ``u_mac_y``,
4,013 cells each) and its divider step (``u_lk.u_solve.u_divide``, 797 cells), and the 430 buffers are all theirs.
The floorplan stage removes those buffers before placement. Sign-off's size check counts 41,835 cells in the same
netlist, the logic, flip-flops and clock gates, with buffers, ties and macros aside, against its bound of 93,000 (run
signoff-2). Counted as in the lane table of `Throughput`_, without the macros, the netlist has 48,877 cells.

Every unit keeps its whole function, and no cell was added to reach a size. The count is above the estimate for these
reasons:

- Two pixel lanes is the smallest count that the specification accepts, and at two lanes the LK unit still has 25,808
  logic cells, against the 8,000 to 12,000 that the estimate allowed for it (run sizing-1 measured two, three and
  four lanes).
- Mapping the multiply-accumulate modules and the divider step for least delay, each on its own, added 3,809 cells:
  43,543 were synthesized in grt-4, 46,723 in grt-6 with the MAC mapped so, and 47,352 in grt-8 with the divider step.
  Mapped with the rest of the LK unit, these paths missed setup (runs grt-3 and grt-7, see `LK solver`_).
- The merger's second ownership read, which lets the check start from a register, added 1,539 cells (run grt-11).
- Synthesis gives every constant bit a tie cell of its own, and placement shares them later, up to eight pins a tie.
  Of the 6,612, 4,168 hold high the reset pin of a flip-flop that has no reset, because every flip-flop of the kit has
  one, 2,413 tie the macros' byte masks, ``A_DLY`` and BIST ports in the wrappers, and 16 hold ``scan_out`` low until
  the chains are stitched.

Memories
--------

=====================  ==================================  ================  =====  ====================  ==============
Memory                 Macro                               Instances         Group  Reader                Writer
=====================  ==================================  ================  =====  ====================  ==============
Search windows         RM_IHPSG13_1P_512x32_c2_bm_bist     ``u_win0`` to     g      LK unit               loader
                                                           ``u_win3``
Keypoint descriptors   RM_IHPSG13_1P_512x64_c2_bm_bist     ``u_kdesc0`` to   g      rescue, every cycle   loader
                                                           ``u_kdesc3``
Keypoint positions     RM_IHPSG13_1P_512x32_c2_bm_bist     ``u_kpos``        2      rescue, every cycle   loader
Track descriptors      RM_IHPSG13_1P_256x64_c2_bm_bist     ``u_tdesc0`` to   g      rescue, once a track  loader
                                                           ``u_tdesc3``
Track table            RM_IHPSG13_1P_256x64_c2_bm_bist     ``u_ttab``        3      merger, LK unit       loader, merger
=====================  ==================================  ================  =====  ====================  ==============

Instance g of a set belongs to clock group g. A keypoint or track descriptor is split in four 64-bit slices, slice g in
memory g, so the four popcount slices read in parallel.

Every macro sits in a wrapper (``fte_sram_512x32``, ``fte_sram_512x64``, ``fte_sram_256x64``). The wrapper muxes the
BIST controller onto the functional port, holds ``A_MEN`` low while ``scan_mode`` is high, ties ``A_DLY`` and every
``A_BM`` bit high, and ties the macro's own BIST port off (``A_BIST_EN`` low), so that it can never override the
functional port and its pins need no timing. Read data is captured in the wrapper by flip-flops placed next to the
``A_DOUT`` pins, clocked through a gate that opens only in the cycle after a read.

Window record
~~~~~~~~~~~~~

Eight tracks are in flight, one in each slot (track mod 8). A slot owns 64 words of every window memory, so the four
window memories hold 8 x 64 x 4 words of 32 bits, which is 8 KB. A word holds a 2x2 pixel tile, and tile (tx, ty) goes
to memory (tx mod 2) + 2 (ty mod 2), so any 2x2 tile block is one word from each memory.

=====  ===================  ===============  ===========================  =========================
Level  Search window        Template         Words in each memory         Reach at full resolution
=====  ===================  ===============  ===========================  =========================
2      12 x 12 (6x6 tiles)  8 x 8            9 + 4                        -8 to +7.8 pixels
1      14 x 14 (7x7 tiles)  8 x 8            16 + 4                       -6 to +5.9 pixels
0      20 x 20 (10x10)      8 x 8            25 + 4                       -6 to +5.9 pixels
=====  ===================  ===============  ===========================  =========================

A record uses 50 + 12 = 62 of the slot's 64 words in each memory. The reach follows from the patch position range 0 to
S_L - 9 around the patch origin o_L (2, 3 and 6 on levels 2, 1 and 0), scaled by 2^L. A patch that leaves its window
loses the track. The record's layout and word offsets are in the Gadulka-FTE interface, section Window record.

SRAM read path
~~~~~~~~~~~~~~

The 512-word read sets the clock. The figures are from the kit's Liberty files at the slow corner (1.08 V, 125 C), taken
at a clock slew of 0.2 ns, a data slew of 0.1 to 0.2 ns and an ``A_DOUT`` load of 10 fF.

==================================================================  ==========
Term                                                                ns
==================================================================  ==========
``core_clk`` period                                                 8.695
Clock to ``A_DOUT``, RM_IHPSG13_1P_512x64_c2_bm_bist                -6.50
5% late derate on it                                                -0.32
Setup of the capturing scan flop (sg13g2_sdfrbpq_1, ``D``)          -0.31
Setup uncertainty                                                   -0.26
Left for the ``A_DOUT`` wire and the clock skew to the flop         1.30
==================================================================  ==========

The 512x32 macro is 0.03 ns faster and the 256x64 macro 1.26 ns faster. At the corner of the Liberty table (0.6 ns
clock slew, 64 fF) the clock-to-output delay grows to 6.73 ns and only 1.06 ns is left. For that reason every ``A_DOUT``
bit goes straight into a flip-flop with no logic between, and the clock slew at the macros is held to 0.5 ns by the
constraints. At the fast corner (1.32 V, -55 C) clock to ``A_DOUT`` is 1.9 to 2.4 ns, which leaves no hold risk on the
capture.

The macro inputs are the hold problem, not the setup one.

===============================  ========================  ========================  ========================
Macro input                      Setup, slow               Hold, slow                Hold, fast
===============================  ========================  ========================  ========================
``A_ADDR``                       -0.66 to -0.52            0.62 to 0.77              0.21 to 0.26
``A_DIN``                        -0.80 to -0.60            0.70 to 0.92              0.19 to 0.27
``A_MEN``, ``A_WEN``             0.39 to 0.53              0.29                      0.09 to 0.10
``A_REN``                        0.00 to 0.20              0.33                      0.10 to 0.11
===============================  ========================  ========================  ========================

The values are in ns at the same slews, rise and fall, over the three macros. A register that drives a macro input
reaches it about 0.5 ns after the clock at the slow corner (sg13g2_sdfrbpq_1 clock to output with early derate, plus the
BIST mux), so ``A_ADDR`` and ``A_DIN`` are short of hold by about 0.3 to 0.5 ns and need a delay cell each. The control
pins meet hold and have more than 6 ns of setup slack.

Clocks and modes
----------------

============  =========  ==============================================================================
Clock         Period     Use
============  =========  ==============================================================================
``core_clk``  8.695 ns   Every core register and macro in ``func`` and ``bist``
``bus_clk``   10.0 ns    The two bus stages in ``func`` and ``bist``. Asynchronous to ``core_clk``, and no
                         data crosses between the two.
``test_clk``  12.5 ns    Every register in ``shift`` and ``capture``. Stopped outside scan mode.
============  =========  ==============================================================================

Setup uncertainty is 0.26 ns on ``core_clk`` and 0.30 ns on the others, hold uncertainty is 0.05 ns, and every path is
derated by 5% for on-chip variation.

===========  ================================  ================================================================
Mode         Case analysis                     Clocks on the registers
===========  ================================  ================================================================
``func``     ``scan_mode`` 0, ``scan_en`` 0    ``core_clk``, ``bus_clk``
``bist``     as ``func``                       ``core_clk``, ``bus_clk``, with the BIST controller on the macros
``shift``    ``scan_mode`` 1, ``scan_en`` 1    ``test_clk``, one group on each edge
``capture``  ``scan_mode`` 1                   ``test_clk``, all groups while ``scan_en`` is low. ``scan_en`` is
                                               timed at the tester budget.
===========  ================================  ================================================================

Clock structure
~~~~~~~~~~~~~~~

All clock cells are instantiated in ``fte_clock_ctrl`` and the wrappers, and synthesis inserts none.

======================  ==================  ========================================================================
Instance                Cell                Function
======================  ==================  ========================================================================
``u_core_mux``          sg13g2_mux2_2       Selects ``test_clk`` instead of ``core_clk`` while ``scan_mode`` is high
``u_bus_mux``           sg13g2_mux2_2       Selects ``test_clk`` instead of ``bus_clk`` while ``scan_mode`` is high
``u_group0_gate`` to    sg13g2_slgcp_1      Group g clock, enabled while ``scan_en`` is low or the shift phase is g
``u_group3_gate``
``u_bus_gate``          sg13g2_slgcp_1      Bus stage clock, enabled with group 3
Functional gates        sg13g2_slgcp_1      Inside the units, below a group gate, with ``SCE`` on ``scan_en``
``phase_q``             2 flip-flops        Shift phase counter on the core mux output, cleared while ``scan_en``
                                            is low
``u_core_reset``        2 flip-flops        Core reset synchronizer on group 3, bypassed in scan mode
``u_loader_release``,   1 flip-flop each    Core reset release of one region, on that region's group clock (0 to 3),
``u_lk_release``,                           bypassed in scan mode
``u_rescue_release``,
``u_south_release``
======================  ==================  ========================================================================

The trees below these cells are built by the flow. Each clock port drives a buffer, ``test_clk`` included. Every clock
gate drives one buffer beside it, and every leaf net is split until it has at most 8 loads within 100 um, so each
macro clock pin has a buffer next to it. The core and bus trees are balanced to one target counted from their muxes,
so the bus stages' registers at the west and east edges arrive with the core registers, and the two ``phase_q``
flops are delayed to the same target, so the phase reaches the group gates a whole test clock period before it is
used. Nets between tree buffers route on Metal3 to Metal5, and every clock net keeps twice the spacing on Metal5, to
keep clear of the supply straps (run tree-3).

The router takes a clock net into a pin channel round the end of its macro row, because the macros block Metal2 and
Metal4, while the placement estimate draws it straight across. The tree stage therefore gives every leaf net with
loads on both sides of a memory row a copy of its leaf buffer on the same parent net, one for each side, and it
balances on a global route of the design instead of the placement estimate (run skew-2). The global route stage starts
with one more balance pass on a global route, which lifts every branch that arrives early to the 90th percentile of
the core registers' routed arrivals (run grt-5) and steps down or removes the delay cells above a branch that arrives
later than that.

Every register takes its clock from exactly one group, and each group must hold a quarter of all scan flops within 0.5%
of the total, bus flops counted. Lane g, window memory g, descriptor memories g and rescue slice g are in group g, and
so are the merger's ownership rows for tracks 64g to 64g + 63. The LK unit's shared registers are too many for one
group, so they are split as the table shows. The window port registers (address, enables and write data) of memory g
are in group g with their memory, and pixel b of every template tile (byte b of the word) is in group b. With two lanes
groups 2 and 3 have no lane, so they take part of the tile-row buffer, which holds four rows of five tiles in three
gated word groups a row (tiles 0 and 1, tiles 2 and 3, tile 4).

=====  ======================================================================================  ==========
Group  Registers besides lane g, memories g, rescue slice g and merger rows g                   Scan flops
=====  ======================================================================================  ==========
0      Loader, LK template pixel 0, tiles 2 and 3 of tile-row buffer row 0                      1,559
1      LK template pixel 1, tiles 0 to 3 of tile-row buffer rows 1 to 3, LK scheduling, read    1,561
       control and accumulators
2      Keypoint positions, shared rescue logic, LK template pixel 2, LK solver and the          1,544
       incoming track position that starts it, tiles 0 and 1 of buffer row 0, tile 4 of row 1
3      Track table, merger's shared state, output, BIST controller, core reset synchronizer,    1,565
       bus stages, LK template pixel 3, tile 4 of buffer rows 0, 2 and 3
=====  ======================================================================================  ==========

The counts are those of the placed database at two lanes (run sizing-1, commit 285b204, ``make check-floorplan``),
6,229 scan flops in all, so a group must hold 1,527 to 1,588 of them. The 16 chains hold 386 to 392 flops, 1.5% apart.
At four lanes the tile-row buffer's row 0 is in group 0 and rows 1 to 3 in group 1. A functional clock gate always
sits below the group gate of the registers that it clocks, so a gated bank that is split over groups has one gate in
each. The two templates therefore have four gates each, and the write data of the window memories has one gate a
memory. Registers of one clock in different groups form one synchronous domain in ``func`` and ``bist``, because every
group gate is open there.

The clock muxes are plain cells. They switch cleanly only with both of their clocks stopped low, which is why the
Gadulka-FTE interface, section Test modes, requires that sequence for entering and leaving scan mode.

Resets
~~~~~~

``core_rst_n`` is asserted asynchronously at every core register. Its release passes the two-flop synchronizer
``u_core_reset`` and then one release register for each region of the floorplan, which drives only that region's reset
tree.

======================  =====  ==========================================================================
Release register        Group  Clears
======================  =====  ==========================================================================
``u_loader_release``    0      Loader
``u_lk_release``        1      LK unit and the window memories' wrappers
``u_rescue_release``    2      Rescue unit, the descriptor and keypoint position memories' wrappers
``u_south_release``     3      Merger, output, BIST controller and the track table's wrapper
======================  =====  ==========================================================================

Each release register is cleared by the pin and loads the synchronizer's output, so all four regions leave reset on
the same edge, the third after the pin rises. Their input is still low when the pin rises, so the asynchronous end of
their own clear cannot upset them. The wire from the synchronizer to them is an ordinary timed path with a whole
period, and no reset tree has to cross the macro rows. The release registers follow the second synchronizer stage
rather than replacing it, because four copies of the second stage fed by one first stage could resolve on different
edges and release the regions a cycle apart.

A region's tree must meet recovery within one period. At the slow corner that leaves 8.695 ns less the register's
clock to output (about 0.4 ns), the recovery time of the scan flops (0.34 ns), the setup uncertainty (0.26 ns) and
the skew between groups (up to 0.3 ns), about 7.4 ns. The routed group clock trees of signoff-1 reach about 1,650
flops spread over the whole die through three levels of ``sg13g2_buf_8`` in 1.2 to 1.5 ns. The largest region, the LK
unit with its window memories, holds 3,922 flops over about half of the die, so a buffered tree of four levels needs
about 2 ns (an estimate). The release of signoff-1 missed recovery by 0.88 ns because one chain of fanout buffers ran
from the old south band to the loader, across the macro rows, with slews up to 1.7 ns. The budget holds only for a
tree of strong buffers, not for such a chain, and only with each release register placed in its region. The placer
otherwise keeps all four next to the synchronizer, because the pin's net ties them together (run crossings-1).

Fanout repair builds each tree of the smallest buffers, and in capture mode, where the pin reaches the clears through
the bypass, no timing repair sizes them until after the clock tree. After fanout repair at placement, every buffer
between a clear and the first cell above it that is not a buffer (a release register or the bypass gate) is therefore
made a sg13g2_buf_4. In run grt-7 the merger's tree was a
chain of nine buf_1 and buf_2 cells that took 5.4 ns from the bypass, and capture recovery missed by 0.108 ns.

No port takes a transfer while the logic behind it is in reset. ``s_axis_tready`` comes from a loader register that is
cleared by the loader's release and rises on the edge after it. Because all regions are released on the same edge
and each tree meets recovery, every register of the core is out of reset by then. The output port holds
``m_axis_tvalid`` low from its own register in the output unit.

The minimum lengths are given in the Gadulka-FTE interface, section Resets, and follow from this structure.

``core_rst_n``, 3 ``core_clk`` cycles
    Every core register clears asynchronously, so the reset needs no clock while it is low. The low level reaches the
    clears through the release registers' clear and each region's tree. In capture mode the pin reaches the same
    trees through the bypass and is timed from the pin at the tester budget, which leaves the trees less than 7 ns,
    and the release register adds its clear to output delay of about 0.5 ns, so the low level reaches every clear in
    less than one core period. It must then leave the clears low for their minimum pulse width. Two full cycles cover
    both with margin, and a low level of three periods always contains two full ``core_clk`` cycles, whatever its
    phase against the clock. Release then takes three edges, two through the synchronizer and one through the
    release registers.

``bus_rst_n``, 1 ``bus_clk`` cycle
    Both stages' valid flags clear on the same edge, so one edge with the pin low empties the whole pipeline. No
    synchronizer is used, because the bus has no ready and the beat presented in the first cycle after release must
    be carried.

``bist_start`` is not a reset, but it passes a two-flop synchronizer in the same way. Each level must last three
``core_clk`` cycles, so that at least two edges sample it cleanly and the edge detector sees both levels.

Scan
----

Every register except the two phase counter flops is a scan flop (sg13g2_sdfrbpq_1 and its relatives). The 16 chains run
four to a group, chain c in group c/4, on ``scan_in[c]`` and ``scan_out[c]``. They are stitched after global placement
in placement order within their group, never cross between groups, and are balanced to within 5% of each other. Where
a chain in group 3 crosses between the ``bus_clk`` tree and the ``core_clk`` tree, a lockup latch (sg13g2_dllrq_1) holds
the data for half a cycle.

The phase counter counts ``test_clk`` edges while ``scan_en`` is high and is cleared asynchronously while it is low, so
its state is known on the first shift edge. Group g's gate is enabled when ``scan_en`` is low or the phase equals g.
Group g therefore shifts on the (g+1)th edge after ``scan_en`` rises and on every fourth edge after that, and loading
chains of L flops takes 4L ``test_clk`` cycles. Capture pulses all groups together. The counter is the one unscanned
logic, because it drives the shift. The spare flops of `Spare cells`_ are unscanned too, and no group's count
includes them. In scan mode the core reset synchronizer and its release registers are bypassed,
so ``core_rst_n`` reaches every clear directly and must be held high while you shift and capture.

Staggered shift keeps the supply noise of shift within what the grid is built for. A random scan pattern toggles about
half of the flops that shift on an edge, and if every group shifted on the same edge, each edge would draw four times
the current step of staggered shift through the package, the taps and the grid. That step sets the inductive drop L
di/dt of the supply (Wire Scaling and On-Chip Inductance, sections Ground Bounce and I/O Pad Inductance), so clocking
one group on each edge cuts it to a quarter. The grid is sized for the functional peak, and the 25% toggle limit is
measured on the random-pattern shift workload and on a 0011 chain flush.

Memory BIST
-----------

A ``bist_start`` request waits until the open frame's trailer has entered the output buffer of the result stream and the
input has stopped. The controller then selects the BIST port of every wrapper and runs March C- on one group of macros
at a time, with the keypoint positions in group 2 and the track table in group 3. March C- takes 10 operations a word,
so a group of 512-word macros takes 5,120 cycles and a run at least 20,480 cycles (about 180 us, an estimate that
ignores the controller's own steps). Every wrapper registers the BIST select next to its macro, so the first operation
follows the select by one cycle. Reads are checked two edges after their address, as in functional use. Each wrapper
compares its own registered read data with the expected value, which it carries along with the read, and registers the
result, so only a fail bit a memory crosses the die to the controller's 14-bit fail register. The fail register is on
the scan chains.

Timing budgets
--------------

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the block's registers, and every minimum delay is 0 ns. The inside
figure is what remains for the path between the pin and its register, after the outside delay, the uncertainty and,
for inputs, the flop setup.

==============================================  ==========  ===========  ============  ============
Ports                                           Clock       Period (ns)  Outside (ns)  Inside (ns)
==============================================  ==========  ===========  ============  ============
``s_axis_tdata``, ``s_axis_tvalid``,            core_clk    8.695        3.9           4.2
``s_axis_tlast`` (in)
``s_axis_tready`` (out)                         core_clk    8.695        3.9           4.5
``m_axis_*`` (out)                              core_clk    8.695        3.5           4.9
``m_axis_tready`` (in)                          core_clk    8.695        3.5           4.6
``bus_in_*``, ``bus_rst_n`` (in, west)          bus_clk     10.0         5.0           4.4
``bus_out_*`` (out, east)                       bus_clk     10.0         4.5           5.2
Test pins and, in scan modes, every other       test_clk    12.5         5.0 (40%)     6.9 in,
data pin                                                                                7.2 out
==============================================  ==========  ===========  ============  ============

``core_rst_n`` and ``bist_start`` pass synchronizers and are bounded to one core period from the pin, and ``bist_done``
and ``bist_fail`` are static while read. Between the bus stages a path crosses the whole block and has 10.0 - 0.30 -
0.31 = 9.4 ns, less clock to output, for the wire and its repeaters.

LK solver
~~~~~~~~~

The solver's steps each end in a multiply-accumulate: a 28 x 14-bit radix-4 Booth product added to a 48-bit value,
with one carry-propagate adder, from registers to registers in one core cycle. It is the longest logic in the block.
It is a module of its own (``fte_booth_mac``), which synthesis maps for least delay before the rest of the LK unit;
mapped with the unit, whose worst path in the mapper's own model is many times the period, its adder came out as a
carry chain of about 30 gates (run grt-3). The select between the accumulator sums and the operand registers is
driven by a register of its own, a copy of the step-0 flag, so that the step control's wide fanout stays off the
path.

The reciprocal comes from a restoring divider that takes two quotient bits a cycle. Its two steps form the module
``fte_divide_step``, which synthesis maps in the same way as the MAC. Each step shifts the next numerator bit into
the remainder at full width and forms one 25-bit difference with the divisor. Its borrow is the compare, and the new
remainder is the difference, or the shifted remainder where the difference borrows. Mapped with
the rest of the unit, the compare and the subtract came out as two ripple chains of about 2 ns each, and the path
from ``divide_s_q`` to ``remainder_q`` missed setup by 0.499 ns on a fresh global route (run grt-7).

Hold budget
~~~~~~~~~~~

Hold buffers must stay under 10% of cell area over all modes. The cell area is taken as 0.75 mm2 (an estimate; the
two-lane netlist has 0.77 mm2 of cells at placement, see Floorplan), so 1% is 7,500 um2.

===================================  ==========  =====================================================================
Share                                Budget      Estimate
===================================  ==========  =====================================================================
Macro inputs                         2%          857 ``A_ADDR`` and ``A_DIN`` pins, one sg13g2_dlygate4sd3_1 each
                                                 (16.3 um2, 0.7 ns at the slow corner), 14,000 um2 or 1.9%
Ports with 0 ns minimum delay        1%          About 230 inputs (stream, bus, ``m_axis_tready``, and ``scan_en`` and
                                                 ``scan_in`` in the scan modes), up to two sg13g2_dlygate4sd1_1 each
                                                 (14.5 um2), 6,700 um2 or 0.9%
Paths between groups in capture      7%          The four group trees are balanced apart, so their skew is estimated at
and bus flops in capture             together    0.2 ns. About 4,000 paths cross between groups, half of them needing
                                                 one sg13g2_dlygate4sd1_1, 29,000 um2 or 3.9%. The bus tree can be
                                                 late against the mean ``test_clk`` arrival, so the 146 bus inputs
                                                 may need two more cells each in ``capture``, 4,200 um2 or 0.6%.
Total                                under 10%   About 7.2%
===================================  ==========  =====================================================================

The macro-input count and delays come from the Liberty files. The path counts and the skew are estimates, to be replaced
by the hold-buffer area report of the first routed run.

Floorplan
---------

Outline
~~~~~~~

The core is a 2:1 rectangle, long side east-west, sized so that standard cells and macros fill 52% of it at placement,
after the repair of the placement stage and before the clock tree.

=======================================================  ===========================================
Term                                                     Area
=======================================================  ===========================================
5 x RM_IHPSG13_1P_512x32_c2_bm_bist (416.64 x 191.34)    398,600 um2
4 x RM_IHPSG13_1P_512x64_c2_bm_bist (784.48 x 191.34)    600,400 um2
5 x RM_IHPSG13_1P_256x64_c2_bm_bist (784.48 x 118.78)    465,900 um2
Macros                                                   1,464,900 um2
Standard cells, synthesized at two lanes                 647,500 um2
Scan flops' growth                                       93,200 um2
Repair at placement, 5% of the scanned cells             37,000 um2
Core at 52%                                              (1.465 + 0.778) / 0.52 = 4.31 mm2
Core, 2:1, on the row and site grid                      2,940.96 x 1,470.42 um
Die, with 20.16 and 22.68 um margins                     2,981.28 x 1,515.78 um
=======================================================  ===========================================

The floorplan stage computes the same sum from the synthesized netlist and prints the expected utilization, 51.9% for
the figures above, which are those of commits d1c0649 to ffc0773 (run floorplan-1). The repair allowance comes from
placements with the correlated wire model, in which slew, load and setup repair added 2.9% to 4.8% to the scanned
cells. The final run of floorplan-1 (ffc0773) added 2.9% and placed 51.5%. The clock tree, the hold buffers and the
repair after the tree come on top of that, so the utilization grows after placement: route-3 gained another 10% of cell
area there. ``make check-floorplan`` measures standard cells and macros over the core area on the placed database and
fails outside 50% to 54%.

The present netlist, with the MAC and the divider step mapped for least delay and the merger's second ownership read,
has 698,000 um2 of cells. The floorplan stage sizes its core at 2,978.88 x 1,489.32 um (die 3,019.20 x 1,534.68 um)
and expects 51.8%, and placement reaches 51.5% (run grt-11, 02e7cf7).

The macro arrangement below needs a core of at least 2,802.2 um by 1,330.4 um. At 2:1 that core is 3.93 mm2, and 52%
of it holds the macros and 0.58 mm2 of cells, so the target decides the outline as long as the cells at placement
exceed 0.58 mm2. Below that the arrangement sets the core and the utilization falls under the target.

Macro placement
~~~~~~~~~~~~~~~

Every macro has its pins on its bottom edge, so macros are placed in pairs that face a shared channel, the upper one in
R0 and the lower one in MX. The largest macros stand in two rows against the north and south edges, pins inwards, so
that no unit has logic on both sides of them. Between the rows, the west part holds the rescue cluster and the hub,
and the east part is the LK region.

=================  ===========  ========================  ======================================================
Macros             Orientation  Position                  Reason
=================  ===========  ========================  ======================================================
KD0, KD1           R0           north row, west           Face TD0 and TD1 across rescue slices 0 and 1. The
                                                          bus corridor runs over the north row.
TD0, TD1           MX           below KD0 and KD1
TD2, TD3           R0           above KD2 and KD3         Face KD2 and KD3 across rescue slices 2 and 3
KD2, KD3           MX           south row, west
KP                 MX           hub, west of the street   Rescue centre, where the four partial counts meet
TT                 R0           hub, east of the street   Pins face the merger, beside the loader and LK
SW0, SW1           R0           north row, east           Face SW2 and SW3 across the LK region
SW2, SW3           MX           south row, east
=================  ===========  ========================  ======================================================

Across, 60 um of west margin, KD0 and KD1 with a 150 um street between them, a middle channel of at least 170 um
(the 69 north pins 2 um apart and the two halos), SW0 and SW1 30 um apart, and 60 um of east margin give 2,872.2 um. Down the west part, two outer rows of 191.34 um
with their 15 um halo to the edge, two 80 um pin channels, two track descriptor rows, four halos and the hub with
TT, KP and 150 um between them give 1,330.4 um. At the core above the middle channel is 238.9 um, the hub between the
track descriptor rows is 659 um tall, and the LK region between the window rows is 1,058 um tall and reaches 923 um
east of the middle channel.

The street between the two descriptor columns carries the wires between the slices and the rescue centre, which cannot
cross a macro on Metal2 or Metal4. About 400 nets cross each descriptor row, and a 30 um street overflowed at global
route. KP and TT leave both ends of the street open. The window rows have nothing to cross, so SW0 and SW1 (and SW2
and SW3) are only their two halos apart, with no rows between them: a strip of rows narrower than two TopMetal1 stripes
could not be fed from both nets. The middle channel joins the hub to the LK region, and the stream and output pins'
wires pass the outer rows through it. Every macro has a 15 um halo without rows.

Unit placement
~~~~~~~~~~~~~~

Global placement puts every unit next to its macros by connectivity, once the arrangement leaves each unit one
contiguous area beside the memories it reads. The LK unit (about 60% of the cell area) fills the LK region between the
window memories and reaches into the east end of the hub. The loader sits between the merger and the LK unit at the
middle channel, central to the memories it writes through the LK unit, the rescue unit and the merger. The merger,
output and BIST sit in the hub below TT, the rescue slices in the pin channels and the rescue centre at the street's
north end. The pictures ``runs/placed.png`` and ``runs/grt.png`` show the result and the route use of its global
route. The west end of the hub stays empty, because the 52% target leaves more free area than the units need beside
their macros.

Global placement is routability-driven and timing-driven at a target density of 0.70, chosen from the wire length and
the overflow of a global route at 0.50 to 0.70 and from the setup slack after repair (run floorplan-1).

Fences were tried and are not used. The global placer of the installed OpenROAD takes the fixed area of the whole core
off every fence (``GPL-0019`` reported a utilization of -79% for the LK fence), and it stopped with ``GPL-0304``.

The two bus stages are the exception. Each of their registers lies on a straight line between two pins at opposite
edges, so the placer spreads them along the corridor. The global placement stage puts the first stage's 145 registers
in the rows of the west margin and the second stage's in the east margin, nearest the corridor first, and holds them
there while the rest is placed.

Spare cells
~~~~~~~~~~~

A change made in the metal layers only must use cells that are already on the die. The global placement stage
therefore adds 500 spare cells (``flow/spare_cells.tcl``) after global placement and before the ties are shared. They
are about 1% of the 48,891 synthesized cells, and each is named ``spare_<kind>_<n>``.

=====  ================  =====  ===============================================================
Kind   Cell              Count  Use
=====  ================  =====  ===============================================================
flop   sg13g2_dfrbp_1    50     A register. ``D`` is tied low and ``RESET_B`` high.
mux    sg13g2_mux2_1     50     A load enable in front of the flop, or a select
nand   sg13g2_nand2_1    100    Logic of one or two levels, with the NOR gates and inverters
nor    sg13g2_nor2_1     100
inv    sg13g2_inv_1      100    A polarity change
buf2   sg13g2_buf_2      50     A split load or a short extension of a net
buf4   sg13g2_buf_4      50     A repeater on a longer wire
=====  ================  =====  ===============================================================

A site holds ten cells: one flop, one multiplexer, one buffer of each strength and two each of NAND, NOR and
inverter. That is what a small logic fix usually takes, a register with a load enable, the decode of up to four
signals into its enable or data in two levels of NAND or NOR, and a buffer for the net that the fix extends. NAND and
NOR alone can build any function, and the smallest drive strengths suffice because a site's loads lie within its
square. The kit has no flip-flop without a reset, so the spare's reset is tied inactive.

The core is divided into 17 x 8 squares of 175.2 x 186.2 um. A square gets a site when rows cover at least 15% of it
and standard cells fill at least 30% of its rows after global placement. The sites follow the global placement, which
repeats at any thread count (run repeat-1). The 50 sites lie in the LK
region, the east part of the hub and the rescue slices in the pin channels. None lies in the empty west end of the hub
or on the macro rows. A site's cells are put in a line at the square's centre, or at the nearest row point of the
square where the centre lies on a macro, and detailed placement legalizes them. On the placed database of run spare-1,
the median distance from a standard cell to the nearest spare of a kind is 89 to 93 um, and nine in ten cells are
within 160 um.

Every spare input has a tie cell of its own, as synthesis gives every constant pin, so tie sharing groups them with
the design's ties within its limits of 8 pins and 60 um. The gates are dont_touch so that repair neither resizes nor
removes them. The flops are not, because the clock tree builder stops on a dont_touch register (``ODB-0370``). A
spare flop takes the clock of the group that clocks most of its square's flops, from that group gate's output, and
the tree builder hangs it on a leaf net of the group. The tree then balances it with the group's registers, whose
branches pass a functional clock gate, so every spare flop's clock path holds two to five delay cells.

Run spare-1 built the same synthesis with and without the spare stage, through the clock tree stage:

=============================================  ===================  ===================
Figure                                         Without (04cad1e)    With (7a2004f)
=============================================  ===================  ===================
Tie cells before sharing, after sharing        6,597, 992           7,447, 1,093
Largest tie fanout (limit 8)                   8                    8
Cell and macro area at placement (um2)         2,284,607            2,292,362
Utilization at placement (target 52 +- 2%)     51.5%                51.7%
Standard cell area after the tree stage (um2)  936,359              948,819
Clock delay cells after the tree stage         1,963                2,313
Setup, slow, after the tree stage (ns)         +0.185               +0.186
Hold, fast, after the tree stage (ns)          +0.050               +0.050
Die area (um2)                                 4,633,506            4,633,506
=============================================  ===================  ===================

The spare cells take 6,714 um2. Tie sharing keeps 101 more ties (733 um2), and the tree stage adds 350 more delay
cells (about 5,300 um2), so the standard cell area after the tree stage grows by 12,460 um2 or 1.3%. Utilization at
placement stays inside the outline's 50% to 54%, and the die is unchanged, because the floorplan is sized before the
spares are placed.

To find spares for a change, run ``make spare-list SPARE_DB=build/flow/final.odb``. It writes
``build/flow/reports/spare_cells_list.txt`` with every spare, its cell, its centre, whether it is free and held, and
for a flop its clock net and that net's driver, followed by the reach of each kind. A spare is free while its output
drives nothing. Add ``SPARE_NET=name`` to print the three free spares of each kind nearest the named net, with the
distance from each to the net's nearest pin, for example::

    make spare-list SPARE_DB=build/flow/final.odb SPARE_NET='u_bist.element_q[0]'

A register made from a spare flop is not scanned (see the test guide).

Pins
~~~~

======  =================================================================  =====================================
Edge    Pins                                                               Layer
======  =================================================================  =====================================
North   ``s_axis_*``, ``core_clk``, ``core_rst_n`` (69 pins)               Metal2
South   ``m_axis_*``, ``test_clk``, ``scan_*``, ``bist_*`` (107 pins)      Metal2
West    ``bus_in_*``, ``bus_clk``, ``bus_rst_n`` (147 pins)                Metal5, on the corridor's tracks
East    ``bus_out_*`` (145 pins)                                           Metal5, on the corridor's tracks
======  =================================================================  =====================================

The bus pins are in the same order on both edges, so each bit runs straight across. The scan pins are moved next to
their chains' ends after stitching.

The north pins and ``m_axis_*`` lie in the middle channel, between the descriptor and window columns (x from 1,814 to
2,031 um on the present outline, the channel less the macros' halo), where their wires reach the hub without
crossing a macro row. Anywhere along the north edge, the input stream's pins pulled their registers into the pin
channel under KD1; their clock net then ran about 2,000 um round TT and TD1 on a global route, and they were clocked
0.7 ns after their group's mean (run grt-3). ``test_clk``, ``scan_*`` and ``bist_*`` stay free along the south edge.

Bus corridor
~~~~~~~~~~~~

The bus crosses the macro field on Metal5, over the north row (KD0, KD1, SW0 and SW1), where the macros block Metal1 to
Metal4. Stage 1 sits in the rows of the west margin and stage 2 in the rows of the east margin, nearest the corridor.
Because the corridor runs over macros for most of its length, it takes rows only in the margins, the street and the
middle channel. Repeaters go in the channels that the corridor crosses. Inside the corridor a VDD or VSS line follows
every four signal tracks, alternating between the nets, and these lines also strap the macros' Metal4 supply pins
below.

A supply line must land TopVia1, whose 0.42 um cut needs 0.1 um of Metal5 enclosure on each side, so the line is 0.62 um
wide. On the 0.42 um track pitch such a line blocks its two neighbouring tracks, so it takes three track positions. A
group of four signals and one line takes seven tracks. For 145 signals and 37 lines that is at least (145 + 3 x 37) x
0.42 um, which is 107.5 um or about 108 um. The flow closes the last group and adds a line at each end, which gives 37 x
7 + 3 = 262 tracks or 110.0 um, with 148 signal tracks for the 147 west pins. With 2 um of row keep-out on each side the
corridor needs 114 um, and the north row's macros are 191.34 um tall. The corridor is centred on the row, which leaves
the 38.8 um band of ``VDD!`` pins along each macro's pin edge to the ordinary Metal5 straps.

The 145 bits switch together on one edge, and a wide bus far from its return path couples inductively to every bit
that is as close to it as to the return (Wire Scaling and On-Chip Inductance, section Inductive Crosstalk). With one
supply line in every four signals the return path is fixed, and the delay and noise stay within 7% of what an RC model
predicts (Bounding Bus Delay and Noise Effects of On-Chip Inductance, sections Supply and Interconnect Topology and
Conclusion). Timing with extracted RC is then enough for the corridor, and the 9.4 ns stage-to-stage budget covers the
small penalty.

Power grid
----------

============================  ==============  ================================================================
Level                         Layer           Shape
============================  ==============  ================================================================
Rails                         Metal1          0.44 um, on every row
Straps                        Metal5          1.2 um, east-west, alternating VDD and VSS every 4 rows, so each
                                              net every 30.24 um. Left out across the bus corridor.
Corridor lines                Metal5          0.62 um, after every four signal tracks
Regular stripes               TopMetal1       2 um, north-south, alternating every 10 um, so each net every
                                              20 um (10% of the area for each rail)
Tap stripes                   TopMetal1       20 um, north-south, from each tap across the whole core
Taps                          TopMetal1       20 x 20 um pins at the die edge, the block's only supply pins
============================  ==============  ================================================================

Each rail has five taps, fixed by the chip: three on the north edge centred at W/6, W/2 and 5W/6, and two on the south
edge centred at W/4 and 3W/4, where W is the die width. The VDD tap is 30 um west of each centre and the VSS tap 30 um
east. Regular stripes are left out within 16 um of a tap stripe. Metal1 connects to TopMetal1 by via stacks, the Metal5
straps and corridor lines connect to TopMetal1, and the Metal5 straps cross every macro's Metal4 supply pins (``VDD!``
and ``VDDARRAY!`` on VDD, ``VSS!`` on VSS). TopMetal2 belongs to the chip.

Drop and current density
~~~~~~~~~~~~~~~~~~~~~~~~

The limits apply at 1.25 times the worst workload's power in each mode, the sustained run with both paths busy in
``func`` and random scan patterns in ``shift``. Static drop scales with current, so the 2% limit at 1.25 times is 2% /
1.25 = 1.6% at the measured power. The current density limit of 70% of DCCURRENTDENSITY at 1.25 times is likewise 56% at
the measured power.

The technology LEF gives the grid layers these values.

===========  ==============  ==================
Layer        Sheet (ohm/sq)  DCCURRENTDENSITY
===========  ==============  ==================
Metal1       0.135           1 mA/um
Metal5       0.103           2 mA/um
TopMetal1    0.021           15 mA/um
TopVia1      4 ohm a cut     1.4 (cut layer)
===========  ==============  ==================

Functional power is estimated at 75 mW, 52 mW of it in SRAM reads, and shift power at 10 mW. At 1.2 V and 1.25 times,
the functional current is 78 mA a rail, about 16 mA a tap. The drop was estimated on a 10 um mesh of the die at the
full-size outline, with the regular TopMetal1 stripes as a 0.21 ohm/sq sheet north-south, the Metal5 straps (2.6
ohm/sq) and Metal1 rails (2.3 ohm/sq) east-west, the tap stripes as lines, the logic current spread over the rows and
the SRAM current in the 38.8 um band of supply pins of each macro that is read in the workload. Vias were not
modelled.

=============================================  ============================  ============================
Figure in ``func`` at 1.25 times               Estimate                      Limit
=============================================  ============================  ============================
Worst static drop                              5.7 mV, 0.48% of 1.2 V        2%
Tap currents                                   13.8 to 17.2 mA
TopMetal1 tap stripe                           0.86 mA/um, 6%                70%
TopMetal1 regular stripe                       0.31 mA/um, 2%                70%
Metal5 strap                                   0.50 mA/um, 25%               70%
=============================================  ============================  ============================

The rails carry the current of the cells between two via stacks of their net. With stripes of one net 40 um apart, an
analysis of the placed design at the tool's default activity put 0.33 mA on a rail beside a stack, 76% of Metal1's
limit. Stripes of half the width at half the pitch keep the TopMetal1 share and the number of stacks that the signal
layers must pass, and halve the rail length that each stack serves. The same analysis then gave 61% on VDD and 59% on
VSS, at rails near the north tap stripes, where the rails share the lateral current with the Metal5 straps. The limit
of 56% applies to the sign-off run's measured power, which the project's current density check reads.

In the estimate the worst drop is at the east end of the core, by the lower window memories, furthest from the taps.
At the measured power it is 0.38% against 1.6%, so the block leaves most of its share unused. These estimates and the
rail analysis above were made on the earlier floorplan, with the window memories around a channel in the middle of
the east half. Sign-off's static IR analysis of route-4's routed layout replaces them (run signoff-2). With 53.0 mW on
the sustained run in ``func`` the worst drop is 0.176% on VDD and 0.135% on VSS, and with 38.2 mW on random scan
patterns in ``shift`` it is 0.135% and 0.112%. The project's current density check reads the currents of both runs
and finds at most 22.65% of DCCURRENTDENSITY, on a Metal1 rail of VDD in ``func``, against 56%.
