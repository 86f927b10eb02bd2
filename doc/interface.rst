Gadulka-FTE interface
=====================

Gadulka-FTE tracks up to 256 features a frame for the camera SoC. You load a frame's keypoints, the tracks to follow
and one window record for each track over the input stream, and the block returns one result a track, in track order,
followed by a frame trailer. A track is first refined by the Lucas-Kanade (LK) unit. A track that the LK unit loses is
passed to the rescue unit, which matches the track's descriptor against the frame's keypoints. The block also carries
the ISP's DRAM write bus from its west edge to its east edge through two pipeline stages.

This document gives everything that is seen at the ports: the packet and result formats, the arithmetic that decides
every result bit, the outcome wherever two requests meet on one resource, the resets, and the test modes. The reference
model computes the same results bit for bit.

Ports
-----

Every port is synchronous to the clock in its row. Budgets are in the plan.

============================  =====  ==========  ====================================================================
Port                          Dir    Clock       Function
============================  =====  ==========  ====================================================================
``core_clk``                  in                 Core clock, 115 MHz (8.695 ns)
``core_rst_n``                in     async       Core reset, active low, asserted asynchronously
``s_axis_tdata[63:0]``        in     core_clk    Input stream data
``s_axis_tvalid``             in     core_clk    Input stream valid
``s_axis_tlast``              in     core_clk    Last beat of a packet
``s_axis_tready``             out    core_clk    Input stream ready
``m_axis_tdata[63:0]``        out    core_clk    Result stream data
``m_axis_tvalid``             out    core_clk    Result stream valid
``m_axis_tlast``              out    core_clk    Frame trailer beat
``m_axis_tready``             in     core_clk    Result stream ready
``bus_clk``                   in                 ISP bus clock, 100 MHz, asynchronous to ``core_clk``
``bus_rst_n``                 in     bus_clk     Bus stage reset, active low, synchronous
``bus_in_data[127:0]``        in     bus_clk     Bus write data
``bus_in_strb[15:0]``         in     bus_clk     Bus byte enables
``bus_in_valid``              in     bus_clk     Bus beat valid
``bus_out_data[127:0]``       out    bus_clk     Bus write data, two cycles later
``bus_out_strb[15:0]``        out    bus_clk     Bus byte enables, two cycles later
``bus_out_valid``             out    bus_clk     Bus beat valid, two cycles later
``test_clk``                  in                 Test clock, 80 MHz (12.5 ns)
``scan_mode``                 in     static      Selects ``test_clk`` for every register and disables the SRAMs
``scan_en``                   in     test_clk    Scan shift enable
``scan_in[15:0]``             in     test_clk    Scan chain inputs
``scan_out[15:0]``            out    test_clk    Scan chain outputs
``scan_phase[1:0]``           out    test_clk    Shift phase, the group that shifts on the next ``test_clk`` edge
``bist_start``                in     async       Memory BIST request, rising edge
``bist_done``                 out    static      Memory BIST finished
``bist_fail``                 out    static      Memory BIST found a fault, sticky
============================  =====  ==========  ====================================================================

Input stream
------------

The input is an AXI4-Stream of 64-bit beats. A beat is taken on a rising edge of ``core_clk`` with ``s_axis_tvalid``
and ``s_axis_tready`` both high. A packet is a header beat followed by its payload beats, and ``s_axis_tlast`` marks its
last beat. Bits [63:60] of the header give the packet type, which fixes the packet's length.

=====  ===========  =====  ===============================================================
Type   Packet       Beats  Header fields
=====  ===========  =====  ===============================================================
1      CONFIG       1      [2:0] ``max_iter``, [7:4] ``eps``, [15:8] ``sad``, [23:16] ``radius``,
                           [32:24] ``max_dist``, [39:36] ``ratio``
2      FRAME_START  1      [15:0] frame id, [31:16] track count N, [47:32] keypoint count K
3      KEYPOINT     5      [15:0] keypoint index, [27:16] x, [43:32] y
4      TRACK        5      [15:0] track id, [27:16] predicted x, [43:32] predicted y
5      WINDOW       121    [15:0] track id
6      FRAME_END    1      none
=====  ===========  =====  ===============================================================

Header bits that the table does not name are ignored. Positions are unsigned integer pixel coordinates of the finest
pyramid level (0 to 4095).

The four payload beats of KEYPOINT and TRACK hold the 256-bit binary descriptor, bits [63:0] first. The 120 payload
beats of WINDOW hold the window record described below.

Frame sequence
~~~~~~~~~~~~~~

A frame is sent as follows:

1. FRAME_START, which opens the frame;
2. K KEYPOINT packets and N TRACK packets, in any order and interleaved as you like;
3. N WINDOW packets, for tracks 0, 1, ..., N-1 in that order;
4. FRAME_END, which closes the frame.

N is at most 256 and K at most 512. A FRAME_START is held until the previous frame's trailer has entered the two-beat
output buffer of the result stream, so that trailer and at most one result before it may still be waiting for
``m_axis_tready``. Note that a held packet is taken into the block's two-beat input buffer first, so ``s_axis_tready``
falls up to two beats after the held header, and this applies to every stall below. The block therefore never works on
two frames at once, and the next frame's keypoints and descriptors can never overwrite data that the current frame
still needs. You can send CONFIG packets at any point.

The first WINDOW packet of a frame, even one that is dropped or cut, ends its keypoint and track loading. Rescue of a
track starts only after that point, so it always compares against the frame's complete keypoint set. Keypoint and track
entries that a frame does not send hold stale data from an earlier frame and are used as they are: send every keypoint
index below K and every track id below N.

Configuration
~~~~~~~~~~~~~

A CONFIG packet writes a shadow set of settings. A further CONFIG packet overwrites the shadow set. The shadow set
becomes active when the next FRAME_START is accepted, so a frame always runs on one set of settings, and a CONFIG packet
sent inside frame f applies from frame f+1. A CONFIG packet never stalls the stream, except while the input is stopped
for BIST (Memory BIST).

==============  ======  =======  ===========================================================================
Field           Bits    Reset    Meaning
==============  ======  =======  ===========================================================================
``max_iter``    3       5        LK iterations a level. 1 to 5 are used as given, 0, 6 and 7 mean 5
``eps``         4       1        LK convergence bound in 1/16 pixel
``sad``         8       255      LK residual bound, in units of 256 (see LK result)
``radius``      8       32       Rescue search radius in pixels
``max_dist``    9       64       Largest Hamming distance that rescue accepts
``ratio``       4       12       Ratio test, in 1/16
==============  ======  =======  ===========================================================================

Window record
~~~~~~~~~~~~~

A window record holds, for each pyramid level L (0 finest, 2 coarsest), the 8x8 template around the feature in the
previous frame and a square search window of S_L pixels around the predicted position in the current frame:

=====  ======  ===============  ========================
Level  S_L     Window offset    Patch origin o_L
=====  ======  ===============  ========================
2      12      p_L - 6          2
1      14      p_L - 7          3
0      20      p_L - 10         6
=====  ======  ===============  ========================

p_L is the predicted position shifted right by L bits (floor). The template's pixel (0, 0) is level-L pixel
p_L - 4 of the previous frame, and the window's pixel (0, 0) is level-L pixel p_L - S_L/2 of the current frame. The
coordinates of level L - 1 are twice those of level L.

Images are stored as 2x2 pixel tiles, one 32-bit word a tile. Byte 0 of a tile holds pixel (2tx, 2ty), byte 1
(2tx+1, 2ty), byte 2 (2tx, 2ty+1) and byte 3 (2tx+1, 2ty+1). A beat carries two neighbouring tiles of one tile row,
tile 2u in bits [31:0] and tile 2u+1 in bits [63:32]. When a row has an odd number of tiles, bits [63:32] of its last
beat are ignored. The record is sent in this order, each region in tile rows from top to bottom and each row from left
to right:

======  ========  =========  =====  =======================
Region  Pixels    Tiles      Beats  Word offset in a memory
======  ========  =========  =====  =======================
T2      8 x 8     4 x 4      8      0
W2      12 x 12   6 x 6      18     4
T1      8 x 8     4 x 4      8      13
W1      14 x 14   7 x 7      28     17
T0      8 x 8     4 x 4      8      33
W0      20 x 20   10 x 10    50     37
======  ========  =========  =====  =======================

Tile (tx, ty) of a region is stored in window memory (tx mod 2) + 2 (ty mod 2), at word
64 s + offset + (ty div 2) ceil(w/2) + (tx div 2), where w is the region's width in tiles and s = track mod 8 is the
track's slot. A record uses 62 of the slot's 64 words in each memory.

LK result
---------

The LK unit works on levels 2, 1 and 0 in turn. Its state is the displacement d = (dx, dy) in 1/16 pixel of the
current level, relative to the predicted position. d starts at (0, 0) on level 2. Integer division and shifts round
towards minus infinity, and ``>>>`` is an arithmetic shift.

**Level set-up.** Let T(i, j) be the template, i the column and j the row, 0 to 7. With clamping of i +- 1 and
j +- 1 to 0 to 7:

- gx(i, j) = T(i+1, j) - T(i-1, j), gy(i, j) = T(i, j+1) - T(i, j-1)
- Hxx = sum gx^2, Hyy = sum gy^2, Hxy = sum gx gy, over the 64 pixels
- k = max(0, bitlength(max(Hxx, Hyy)) - 11)
- a = Hxx >> k, c = Hyy >> k, b = Hxy >>> k
- det = a c - b^2. If det <= 0 the track is lost.
- s = bitlength(det), r = floor(2^(s+15) / det)

**Iteration.** At most ``max_iter`` iterations a level. Each iteration:

1. ix = o_L + floor(dx / 16), iy = o_L + floor(dy / 16). If ix or iy lies outside 0 to S_L - 9, the patch has left
   its window and the track is lost. fx = dx mod 16, fy = dy mod 16.
2. For each template pixel, with P(u, v) the window pixel at column u and row v:
   I(i, j) = (16-fx)(16-fy) P(ix+i, iy+j) + fx(16-fy) P(ix+i+1, iy+j) + (16-fx) fy P(ix+i, iy+j+1) + fx fy P(ix+i+1, iy+j+1)
   and e(i, j) = ((I + 8) >> 4) - 16 T(i, j).
3. bx = sum gx e, by = sum gy e, and the residual sad = sum abs(e), over the 64 pixels.
4. nx = c bx - b by, ny = a by - b bx, and with h = s + 14 + k:
   ux = (nx r + 2^(h-1)) >>> h, uy = (ny r + 2^(h-1)) >>> h, each then clamped to -32 to 32.
5. d = d - (ux, uy). If abs(ux) <= ``eps`` and abs(uy) <= ``eps``, the level ends.

**Next level.** d = 2 d, for x and y alike. The template and the window of every level are cut at the same
predicted position p_L, so d measures the image motion there, which doubles from one level to the next.

**Outcome.** After level 0, the track is lost if the last iteration's residual exceeds 256 ``sad``. Otherwise it is
tracked at 16 p + d, in 12.4 fixed point, modulo 2^16.

A lost track keeps its predicted position and goes to the rescue unit.

Rescue result
-------------

The rescue unit compares the lost track's descriptor with keypoints 0 to K-1 in index order. A keypoint is a candidate
when abs(kx - px) <= ``radius`` and abs(ky - py) <= ``radius``, with p the predicted position. Its distance is the
number of bits in which the two 256-bit descriptors differ.

Best and second-best distances start at 511. For each candidate in order, if its distance is less than the best, the
best becomes the second best and the candidate becomes the best; otherwise, if its distance is less than the second
best, it becomes the second best. An earlier keypoint therefore wins a tie for best.

The track is rescued when best <= ``max_dist`` and 16 best < ``ratio`` x second. It is then placed at the best
keypoint, at 16 kx and 16 ky. Otherwise it stays lost at its predicted position. Either way the result carries the
best candidate's index and distance. A track tracked by the LK unit has 0 in both fields.

Result stream
-------------

Each frame gives N result beats, for tracks 0 to N-1 in order, and then one trailer beat with ``m_axis_tlast`` high. A
frame with N = 0 gives the trailer alone. The block holds a beat until ``m_axis_tready`` is high.

========  =================  ==========================================================
Bits      Field              Result beat
========  =================  ==========================================================
[1:0]     status             0 tracked by LK, 1 rescued, 2 lost
[9:2]     track id
[18:10]   keypoint index     best candidate after a rescue, found or not (0 with none)
[27:19]   distance           best distance after a rescue (511 with none)
[31:28]   zero
[47:32]   x                  12.4 fixed point: LK position, 16 kx, or 16 px when lost
[63:48]   y                  likewise
========  =================  ==========================================================

========  =================  ==========================================================
Bits      Field              Trailer beat
========  =================  ==========================================================
[15:0]    frame id
[24:16]   track count        N as used
[32:25]   error count        malformed packets in this frame, one each, saturating at 255
[63:33]   zero
========  =================  ==========================================================

Errors
~~~~~~

The block drops, cuts or uses a malformed packet as listed below, counts it once in the frame's error count and carries
on. Errors are counted from the accepted FRAME_START to the accepted FRAME_END. Errors outside a frame are not counted.

- An unknown packet type (0, 7 to 15): the packet, up to and including its ``s_axis_tlast`` beat, is dropped.
- A KEYPOINT with index at or above K, or a TRACK with id at or above N: the packet is dropped.
- A KEYPOINT or TRACK after the frame's first WINDOW: the packet is dropped.
- A WINDOW whose track id is not the next expected one: the packet is dropped. Tracks whose window never arrives are
  handed to the rescue unit when FRAME_END arrives.
- N above 256, K above 512 or both in FRAME_START: each count above its limit is taken as 256 or 512, and the error
  is counted.
- A FRAME_START inside an open frame, or a KEYPOINT, TRACK, WINDOW or FRAME_END outside one: the packet is dropped. Only
  the first case is counted.
- ``s_axis_tlast`` before a packet's last beat: the packet is cut and counted. A cut WINDOW leaves its track expected,
  so you can send it again. The memory words that a cut KEYPOINT or TRACK wrote are undefined.
- No ``s_axis_tlast`` on a packet's last beat: the packet is used (a FRAME_START opens its frame and a FRAME_END
  closes it), and the following beats up to and including the next ``s_axis_tlast`` are dropped. The error is counted
  once, in the frame that the packet opens, closes or lies in.

Shared resources
----------------

============================================  ========================================================================
Requests that meet                            Outcome
============================================  ========================================================================
Loader writes and LK reads, window memories   The LK unit has priority. In every aligned span of 16 core cycles (of
                                              64/``PIXEL_LANES`` rounded up in general, 22 at three lanes) it reads
                                              at most 10 words from each window memory, and the loader writes a beat
                                              in a cycle in which the pair of memories that the beat addresses is
                                              free. The two never touch
                                              one slot: a slot is written only while free and read only when loaded.
Window for a busy slot                        ``s_axis_tready`` stays low until the LK unit finishes the track that
                                              holds slot (track mod 8).
Loader and merger on the track table          TRACK packets are written before the frame's first WINDOW, and results
                                              after it, so they never meet. The loader has priority. A TRACK entry
                                              is written within four cycles of its header, long before any read of
                                              it, so this order is kept.
LK unit and rescue unit on one track          The merger owns each track's state (none, LK, rescue, done). Only a track
                                              in state none can be issued to the LK unit and only a track in state
                                              rescue to the rescue unit, so a track never has two owners.
Results finishing out of order                The merger emits results strictly in track order, holding later ones.
CONFIG packet mid-frame                       Written to the shadow set; applies from the next frame.
``bist_start`` mid-frame                      The block finishes the open frame and waits until its trailer has
                                              entered the output buffer of the result stream, then BIST runs. See
                                              Memory BIST.
Output back-pressure                          Results wait in the block. The LK and rescue units finish their tracks,
                                              the input stalls when all eight slots are busy, and no result is lost.
============================================  ========================================================================

Resets
------

``core_rst_n`` resets the whole core domain: every control register is cleared at once, ``s_axis_tready`` and
``m_axis_tvalid`` go low, an open frame is abandoned, a BIST run is aborted and ``bist_done`` and ``bist_fail`` are
cleared. The configuration returns to its reset values. SRAM contents are kept. As after any frame, the next frame must
send every entry that it uses. The release passes a two-flop synchronizer and then one register in each region of the
block, so every core register leaves reset on the same edge, the third ``core_clk`` edge after ``core_rst_n`` rises (the
fourth when the synchronizer's first stage resolves late). ``s_axis_tready`` rises no earlier than the edge after that,
so no transfer is taken before the whole core is out of reset. Hold ``core_rst_n`` low for at least 3 ``core_clk``
cycles. A core reset leaves the bus stages untouched.

``bus_rst_n`` is sampled on ``bus_clk``. While it is low at a rising edge, both stages' valid flags clear, so
``bus_out_valid`` is low after that edge and a beat presented with ``bus_in_valid`` in that cycle is dropped. Its
minimum length is one ``bus_clk`` cycle. The beat presented in the first cycle after release is carried, and appears on
``bus_out_*`` two ``bus_clk`` edges later. A bus reset leaves the core untouched.

Pass-through bus
----------------

Each ``bus_in_*`` beat appears on ``bus_out_*`` exactly two rising edges of ``bus_clk`` later, unchanged. When
``bus_out_valid`` is low, ``bus_out_data`` and ``bus_out_strb`` hold the last valid beat. The bus has no ready and never
stalls.

Memory BIST
-----------

A rising edge of ``bist_start`` requests a March C- test of all 14 SRAMs. ``bist_start`` passes a two-flop synchronizer,
so hold each level for at least three ``core_clk`` cycles. A rising edge counts only after the pin has been seen low
following the end of a core reset, so a level held high through a reset starts nothing.

On a request the block takes the open frame, if any, up to its FRAME_END and then stops the input stream. The test
starts once that frame's trailer has entered the output buffer of the result stream and runs on the four memory groups
in turn. ``bist_done`` rises at the end and stays high until the next request or core reset, and ``s_axis_tready``
returns. The input stays stopped until the run ends, CONFIG packets included. A run keeps the active and the shadow
configuration. ``bist_fail`` rises at the first fault and stays high until a core reset, and it is final when
``bist_done`` rises, so a fault that only the last read finds is already shown. A 14-bit fail register, one bit a
memory, can be read through the scan chains. The memories' contents are lost, so the next frame must be sent whole, as
every frame is.

=====  ==========================================================================  ===============
Group  Memories                                                                    Fail bits
=====  ==========================================================================  ===============
0      window 0, keypoint descriptor 0, track descriptor 0                         0, 4, 8
1      window 1, keypoint descriptor 1, track descriptor 1                         1, 5, 9
2      window 2, keypoint descriptor 2, track descriptor 2, keypoint positions     2, 6, 10, 12
3      window 3, keypoint descriptor 3, track descriptor 3, track table            3, 7, 11, 13
=====  ==========================================================================  ===============

A rising edge of ``bist_start`` while a request is pending or a run is in progress is ignored. The scan description
of the hand-off gives the fail register's place in the chains.

Test modes
----------

In ``scan_mode`` every register is clocked by ``test_clk`` and every SRAM is disabled. The registers fall in four
clock groups of equal size, and each scan chain stays within one group: chains 4g to 4g+3 belong to group g. While
``scan_en`` is high, group g shifts on the (g+1)th rising edge of ``test_clk`` after ``scan_en`` rose and on every
fourth edge after that, and ``scan_phase`` shows the group that shifts on the next edge. Loading chains of L flops
therefore takes 4L ``test_clk`` cycles, and no more than the flops of one group (a quarter of all flops within 0.5%)
switch on one edge. While ``scan_en`` is
low, all groups are clocked on every edge (capture), and ``scan_phase`` is 0.

Enter and leave scan mode with the clocks stopped, to avoid a short pulse at the clock muxes:

1. stop ``core_clk``, ``bus_clk`` and ``test_clk`` low;
2. change ``scan_mode``;
3. set ``scan_en`` as required;
4. start ``test_clk`` (entering) or ``core_clk`` and ``bus_clk`` (leaving).

In scan mode ``core_rst_n`` bypasses the reset synchronizer and its release registers and clears the core registers
directly, so hold it high while you shift and capture. After leaving scan mode, apply a core reset and a bus reset
before functional use.
