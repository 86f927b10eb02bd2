Gadulka-FTE test guide
======================

Every register of Gadulka-FTE except the two flops of the shift phase counter is a scan flop on one of 16 scan chains.
The registers fall in four clock groups of nearly equal size, and chains 4g to 4g+3 belong to group g. In scan mode
``test_clk`` clocks every register, and the groups shift on successive test clock edges, so that no more than a quarter
of the flops switch on one edge. The 14 SRAM macros are disabled in scan mode and are tested by the block's own March
C- controller in functional mode, whose 14-bit fail register is read out through the chains.

Every figure in this guide comes from the layout of run record-1 (b7715b0), the layout of the committed hand-off
views and of the scan description ``doc/scan_chains.txt``: 6,531 scan flops in chains of 404 to 412 flops and one
lockup latch. After any change of the layout, ``make scan-description`` writes the description of the new database,
and the figures that follow from it change with it.

Test pins
---------

All test pins are on the south edge.

===================  ===  ========  ===============================================================================
Pin                  Dir  Timing    Function
===================  ===  ========  ===============================================================================
``test_clk``         in             Test clock, 80 MHz (12.5 ns). Stopped low outside scan mode.
``scan_mode``        in   static    1 selects ``test_clk`` for every register and disables every SRAM
``scan_en``          in   test_clk  1 shifts the chains one group an edge, 0 clocks all groups together (capture).
                                    It clears the shift phase counter while it is low.
``scan_in[15:0]``    in   test_clk  Input of chain c, sampled on the edges on which the chain's group shifts
``scan_out[15:0]``   out  test_clk  Output of chain c, the last flop of the chain through a buffer
``scan_phase[1:0]``  out  test_clk  The group that shifts on the next ``test_clk`` edge, 0 while ``scan_en`` is low
``bist_start``       in   async     A rising edge requests a memory BIST run. Hold each level for at least three
                                    ``core_clk`` cycles.
``bist_done``        out  static    High from the end of a run until the next request or core reset
``bist_fail``        out  static    High from the first fault of a run until a core reset
===================  ===  ========  ===============================================================================

In scan mode the functional clocks ``core_clk`` and ``bus_clk`` must be stopped low, and ``core_rst_n`` must be held
high, because it bypasses the reset synchronizer there and clears the registers directly. The other functional pins
(stream, bus and ``bus_rst_n``) are ordinary data inputs and outputs of the scan flops in capture.

Modes
-----

The block has four modes, and the values in the table must hold for the whole mode. Those of ``scan_mode``,
``scan_en`` and the stopped clocks are the ones that the mode's sign-off timing holds by case analysis
(``constraints/func.sdc``, ``bist.sdc``, ``shift.sdc`` and ``capture.sdc``), so a mode run with other values is
untimed.

===========  =============  ==============  ============  =============  ==============  ================
Mode         ``scan_mode``  ``scan_en``     ``test_clk``  ``core_clk``,  ``core_rst_n``  Use
                                                          ``bus_clk``
===========  =============  ==============  ============  =============  ==============  ================
``func``     0              0               stopped low   running        functional      Normal operation
``bist``     0              0               stopped low   running        high            Memory BIST
``shift``    1              1               running       stopped low    high            Load and unload
``capture``  1              free, 0 on the  pulsed        stopped low    high            Capture
                            capture pulses
===========  =============  ==============  ============  =============  ==============  ================

In ``capture`` the sign-off timing leaves ``scan_en`` free, so its fall before the capture pulse and its rise after it
are timed at the tester budget like every other test pin.

Tester timing
-------------

The tester drives and strobes every pin on ``test_clk`` within 40% of its period (5.0 ns). The budgets count from the
mean arrival of ``test_clk`` at the registers, not from the pin, so the windows at the pin move with the clock tree's
insertion delay. The hand-off constraints of ``shift`` and ``capture`` give that mean arrival as ``fte_mean_arrival``,
3.985 ns after the pin's rising edge at the slow corner and 1.612 ns at the fast corner. The sign-off timing counts the
budgets from the clock pin of the register nearest that mean, whose arrival the constraints' 5% derate moves to about
3.79 ns (early) and 4.18 ns (late) at the slow corner and 1.53 and 1.69 ns at the fast corner. With every test pin at
these budgets in ``shift`` and ``capture``, the sign-off timing of the layout passed at every corner, and under the
hand-off constraints every port group reads positive slack in both modes at every corner (Gadulka-FTE integration guide,
section Timing models). The sign-off run as a whole ended in SIGNOFF FAIL on the parasitics of one spare tie net, which
touches no clock arrival. A tester that must work at both corners and under both timings has these windows, counted from
the rising edge at the ``test_clk`` pin:

=====================================  ===============  ===============================================================
Event                                  Window           Reason
=====================================  ===============  ===============================================================
Inputs change                          3.985 to         No earlier than the slow corner's mean arrival (hold at 0 ns),
                                       6.612 ns         no later than the fast corner's mean arrival plus 5.0 ns
                                                        (setup). The sign-off timing's window is about 0.2 ns
                                                        wider at the start and 0.08 ns at the end.
Outputs are valid                      11.68 to         From the slow corner's late arrival plus 7.5 ns until the fast
                                       14.03 ns         corner's early arrival at the next edge. The hand-off
                                                        constraints' window is about 0.2 ns wider at the start and
                                                        0.08 ns at the end.
=====================================  ===============  ===============================================================

The bring-up patterns use a cycle of 12.5 ns that fits these windows:

==========================  =========  ==============================================================
Event                       Time       Against the previous rising edge of ``test_clk``
==========================  =========  ==============================================================
Inputs driven               0 ns       5.0 ns after it
Outputs strobed             7.0 ns     12.0 ns after it
``test_clk`` rises          7.5 ns
``test_clk`` falls          12.5 ns
==========================  =========  ==============================================================

Each cycle thus strobes the outputs before its own clock edge, and sees the result of the edge of the cycle before.
The inputs change 1.015 ns after the input window opens and 1.612 ns before it closes, and the strobe comes about
0.32 ns after the outputs are valid and about 2.03 ns before they may change, so the cycle fits both windows.

Entering and leaving scan mode
------------------------------

The clock muxes are plain cells and switch cleanly only with both of their clocks low. Enter scan mode as follows:

1. stop ``core_clk``, ``bus_clk`` and ``test_clk`` low, with ``core_rst_n`` high;
2. set ``scan_mode`` to 1;
3. set ``scan_en`` to 0 for at least one cycle, which clears the phase counter, then set it as required;
4. start ``test_clk``.

To leave, stop ``test_clk`` low, set ``scan_mode`` and ``scan_en`` to 0, start ``core_clk`` and ``bus_clk``, and apply a
core reset and a bus reset before functional use.

Shift
-----

The shift phase counter is a two-bit counter on ``test_clk`` that counts while ``scan_en`` is high and is cleared
asynchronously while it is low. Group g's clock gate is open when ``scan_en`` is low or the phase equals g. The first
rising edge after ``scan_en`` rises therefore shifts group 0, the second group 1, and so on, and each group shifts on
every fourth edge. ``scan_phase`` shows the counter, which is the group that the next edge shifts. Strobe it to check
that the tester and the block agree on the phase.

=====  ========  ==============================  =====================  =======  ==============
Group  Chains    ``scan_in``, ``scan_out`` bits  Shift edges after      Longest  Last edge of a
                                                 ``scan_en`` rises      chain    load
=====  ========  ==============================  =====================  =======  ==============
0      0 to 3    [3:0]                           1, 5, 9, ...           410      1,637
1      4 to 7    [7:4]                           2, 6, 10, ...          408      1,630
2      8 to 11   [11:8]                          3, 7, 11, ...          412      1,647
3      12 to 15  [15:12]                         4, 8, 12, ...          405      1,620
=====  ========  ==============================  =====================  =======  ==============

A chain of L flops in group g is loaded by L shifts of its group, the last of which is edge 4(L - 1) + g + 1. Loading
every chain therefore takes 1,647 ``test_clk`` edges, and the tester's simplest program gives every group the same 412
shifts, 1,648 cycles a load (20.6 us at 80 MHz). The unload of one pattern overlaps the load of the next.

In a load of S shifts of its group (412 in that program), the bit that enters a chain of length L on the group's k-th
shift ends at position S - k, where position 0 is the flop next to ``scan_in``. The bits that enter a shorter chain on
its first S - L shifts pass through it and leave at ``scan_out`` at the end of the load, so drive a chain's pattern
bits on its last L shifts. Before the first shift of a load, ``scan_out[c]`` shows the flop at position L - 1. The flop
at position p appears before the group's (L - p)-th shift, which is in the cycle of edge 4(L - p - 1) + g + 1. A flop
marked ``inverted`` in the description holds the inverse of the bit that entered, and a chain marked inverted shows
every bit inverted at ``scan_out``. No chain or flop of the layout is inverted.

The supply grid is sized for a quarter of the flops switching on one edge. On the final netlist a random load toggles at
most 13.60% of the flops on one edge and a 0011 flush 12.53%, as measured by ``make netlist-activity`` in
``make signoff``. Fill the free bits of generated patterns with random or repeated values, and avoid long runs of
alternating bits (0101), which toggle a whole group on every edge.

Capture
-------

A capture is a cycle with ``scan_en`` low and one ``test_clk`` pulse. With ``scan_en`` low every group gate is open,
so all groups take their functional data on the same edge, and ``scan_phase`` reads 0. After the capture set
``scan_en`` high again, and the next edge shifts group 0. Never pulse ``test_clk`` while ``scan_en`` is low unless you
mean to capture. With one capture cycle after each load, a pattern takes 1,649 cycles (20.6 us at 80 MHz), because
the unload of each pattern overlaps the load of the next.

Note these points when you generate capture patterns:

- Every functional clock gate below a group gate passes the capture pulse only when its own enable is high. That
  enable comes from scan flops, so the pattern sets it.
- The SRAMs are disabled in scan mode (``A_MEN`` low), so the flops that take a macro's ``A_DOUT`` capture its held
  output, which must be treated as unknown.
- The phase counter and the spare flops are the only unscanned flops. The counter is 0 in every capture, and a free
  spare flop holds 0 after its first clock edge, because its ``D`` is tied low.
- ``core_rst_n`` reaches the register clears directly in scan mode and must stay high.

Spare flops
-----------

The layout carries 50 spare flops (``spare_flop_0`` to ``spare_flop_49``, sg13g2_dfrbp_1) for later changes in metal
only. They are on no chain, and the scan description lists each of them on an ``unscanned`` line with the group whose
clock it takes. A register that a later change makes from a spare flop is therefore not scanned. Patterns can neither
load nor observe it, so the faults in its input logic are not covered, and its state is unknown to the pattern
generator, which must treat every capture that depends on it as unknown. Count such a register among the unscanned
flops when you judge coverage, and regenerate the patterns after ``make scan-description`` on the changed layout.

Lockup latches
--------------

Where a chain passes from a flop on the ``bus_clk`` tree to a flop on the ``core_clk`` tree, a lockup latch
(sg13g2_dllrq_1) sits between them. Its gate is the bus flop's own clock, active low, so it passes the bit while
``test_clk`` is low and holds it while the clock is high, and the core flop may take its clock later than the bus flop.
The latch adds no shift, so positions and cycle counts are unchanged. The description lists each latch in chain order
on a line that begins with ``-``.

The layout has one, ``scan_lockup_12`` in chain 12, between ``u_bus_stage.second_valid_q_reg`` (position 289, bus
tree) and ``u_lk.port_data_q[126]_reg`` (position 290, core tree).

Memory BIST
-----------

BIST runs March C- on the four groups of memories in turn, in functional mode with both functional clocks running:

1. Enter ``func`` with ``scan_mode``, ``scan_en`` and ``bist_start`` low and ``test_clk`` stopped low.
2. Apply a core reset of at least three ``core_clk`` cycles. The reset ends on the third ``core_clk`` edge after
   ``core_rst_n`` rises, and ``bist_start`` must then be low for three more cycles before a rising edge counts.
3. Raise ``bist_start`` and hold it for at least three ``core_clk`` cycles. If a frame is open, the block finishes it
   first. Without stream traffic the run starts a few cycles later.
4. Wait for ``bist_done``. On the final netlist a run takes 20,491 ``core_clk`` cycles (178 us at 115 MHz), as
   measured by ``make netlist-bist``.
5. Read ``bist_fail``. It is final when ``bist_done`` rises, and both pins are static while you read them.

To see which memory failed, read the fail register through the chains without a reset, because a core reset clears it.
Stop ``core_clk`` and ``bus_clk`` low, enter scan mode with ``scan_en`` low and no ``test_clk`` pulse, raise ``scan_en``
and shift one load while you strobe ``scan_out``. Each ``fail_bit`` line of the description gives the bit's chain and
position, and the rule under Shift gives the cycle. Fail bit 0, for example, is at position 366 of chain 14 (group 3,
404 flops), so it appears in cycle 4 x 37 + 4 = 152. The BIST done flag ``u_bist.done_q_reg`` is also on the chains, and
reads 1 when the read-out is aligned. ``make netlist-bist`` runs BIST and reads the register in this way on the final
netlist.

=====  ==============  ==========================  =====
Bit    Instance        Memory                      Group
=====  ==============  ==========================  =====
0-3    ``u_win0-3``    Search window 0 to 3        0-3
4-7    ``u_kdesc0-3``  Keypoint descriptors 0-3    0-3
8-11   ``u_tdesc0-3``  Track descriptors 0-3       0-3
12     ``u_kpos``      Keypoint positions          2
13     ``u_ttab``      Track table                 3
=====  ==============  ==========================  =====

A bit set to 1 means that the memory failed at least one read. Leave scan mode and reset the block before the next
frame, whose data must be sent whole, because BIST overwrites every memory.

Bring-up patterns
-----------------

The first patterns for a tester load and unload the chains without a capture, so that their expected outputs follow
from the chains alone. They are in ``tests/cases/scan_patterns/load_unload.txt``, which ``scripts/scan_patterns.py``
generates from the scan description. The generator checks every expected value against a shift-register model of the
chains before it writes the file. Regenerate the patterns after ``make scan-description`` with::

    python3 scripts/scan_patterns.py

The file is in tester cycles, one line a cycle with the timing of the table under Tester timing:

==========================================  ======================================================================
Line                                        Meaning
==========================================  ======================================================================
``# ...``                                   Comment
``chain C group G length L inverted I``     The chain that the patterns were made for, one line a chain
``pass N load A unload B first_cycle K``    Start of pass N, which loads pattern A and unloads pattern B
``M E C IIII...I PP OOOO...O``              One cycle: ``scan_mode``, ``scan_en``, ``test_clk`` (``P`` for a pulse,
                                            ``0`` for held low), ``scan_in[15:0]``, then the expected
                                            ``scan_phase[1:0]`` and ``scan_out[15:0]``, most significant bit first.
                                            ``X`` is not compared.
==========================================  ======================================================================

Every pass begins with one cycle with ``scan_en`` low and no clock pulse, where a full pattern would capture, and goes
on with 1,648 shift cycles, so every pass starts at phase 0. The first pass's low cycle is the one that enters scan
mode. The tester holds
each ``scan_in`` bit from its group's shift until the group's next one. Until the first pass has filled a chain its
outputs are unknown (``X``), and every other ``scan_out`` and ``scan_phase`` value is compared in every cycle, which
also catches a group that shifts on the wrong edge.

Pass n loads pattern n and unloads pattern n - 1, and a seventh pass of zeros unloads the last pattern.

============================  ===============================================  ========================================
Pattern                       Stream at ``scan_in``                            Its unload shows
============================  ===============================================  ========================================
``zeros``                     0                                                A chain bit stuck at 1
``ones``                      1                                                A chain bit stuck at 0
``0011``                      0 0 1 1, repeated                                Both transitions at every flop, as in
                                                                               the flush of the shift activity check
``chain_code``                1 1 0 c3 c2 c1 c0 0, the byte of the chain's     A swapped or shorted pair of chains
                              number, repeated
``random_1``, ``random_2``    Random bits, a different stream on each chain    Faults that depend on the neighbouring
                                                                               bits, such as a short between chain
                                                                               wires
============================  ===============================================  ========================================

For these chains the file holds 6 patterns in 7 passes and 11,543 cycles (144 us at 80 MHz). It was generated for an
earlier layout whose chains have the same lengths, so it was not regenerated, and ``make netlist-patterns`` accepts it
as made for this database.

``make netlist-patterns`` plays the file on the final netlist in the netlist bench, from registers that start at
random values, and compares every strobe. It fails on a mismatch, on a wrong ``scan_phase``, on a macro enabled in any
cycle, on a shift edge that toggles more than 25% of the flops, on a line it cannot read, and on a file made for other
chains than the database's, which must then be regenerated. ``make netlist-patterns-bad`` shows that it fails on a copy
of the file with one expected bit inverted (``tests/cases/scan_patterns_bad/flip.txt`` names it), where it must report
exactly that bit, and on a netlist whose group gates all open on every edge.

The figures below come from ``make netlist-checks`` and ``make netlist-checks-bad`` on ``final.odb``, run by
``make signoff``, where both passed every check (6 of 6 each, 34 minutes for both with their builds). The pattern
checks are part of both targets. The netlist bench has no cell or wire delays, so it checks the order of events in
each cycle but not the tester windows, which rest on the static timing alone.

===============================  ==================================================================================
Check                            Result
===============================  ==================================================================================
``make netlist-patterns``        PASS. 11,543 cycles and 39,613 chain bits compared with no mismatch,
                                 ``scan_phase`` right in every cycle, no macro enabled. The worst shift edge
                                 toggles 17.21% of the flops.
``make netlist-patterns-bad``    PASS. The inverted bit (cycle 7,000, ``scan_out[12]``) is the one mismatch, and
                                 the netlist with unstaggered groups fails.
===============================  ==================================================================================
