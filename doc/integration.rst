Gadulka-FTE integration guide
=============================

Gadulka-FTE is a flat hard block (``fte_top``) in IHP SG13G2 that tracks features for the SoC's eight cameras and
carries the ISP's DRAM write bus from its west edge to its east edge. You connect it through two AXI4-Stream ports on
``core_clk``, the pass-through bus on ``bus_clk``, the test pins on ``test_clk``, and five TopMetal1 taps on each
supply rail. What is seen at the ports is specified in the Gadulka-FTE interface, and the floorplan and budgets are
derived in the Gadulka-FTE plan. This guide gives what the chip must provide around the block.

The tables that carry layout, timing and power figures are generated into ``doc/integration/`` from the routed
database and the sign-off reports, and each names the run that made it. The present tables come from the layout of run
record-1 (b7715b0), except the power table, which still comes from the sign-off run release-1 on route-6's layout
(c8c64ee), release 1.0 (see Regenerating the tables).

Outline and pins
----------------

.. include:: integration/pins.rst

The input stream, ``core_clk`` and ``core_rst_n`` sit on the north edge and the result stream on the south edge, in
the middle channel between the descriptor and window memory columns. The scan pins are spread along the south edge,
each next to the end of its chain, so they are not in bit order. The bus pins are on Metal5 at the height of the bus
corridor, in the same order and at the same heights on both edges, so that the ISP at the west and the DRAM
controller at the east can abut the block with straight routes. They come in groups of four tracks at 0.42 um pitch,
and each group is followed by a supply line of the corridor three tracks wide.

``doc/integration/pins.txt`` gives the centre and size of every pin shape, and the abstract view of the hand-off has
the same shapes.

Supply taps
-----------

Each rail enters the block only at its taps, square TopMetal1 pins at the die edge. Three taps of each rail are on the
north edge, centred at W/6, W/2 and 5W/6 of the die width W, and two are on the south edge at W/4 and 3W/4, with the
VDD tap 30 um west of each centre and the VSS tap 30 um east. Each tap feeds a TopMetal1 stripe as wide as itself that
runs across the core. The macros' array supply (``VDDARRAY!``) is joined to VDD inside the block, so the block has one
supply net and one ground net.

.. include:: integration/taps.rst

Connect every tap to your supply, from your TopMetal2 grid through TopVia2 or in TopMetal1 from outside the die edge.
Do not connect to the block's TopMetal1 anywhere else, because the block's drop and current density limits assume
that the taps are its only feed.

Each rail has exactly five pin shapes, the taps. Note that the tap stripes are centred 10 um west of their taps, so
each tap overlaps its stripe by half its width.

The block's static drop is limited to 2% on each rail at 1.25 times its worst workload power, which is 1.6% at the
measured power, counted from the taps to every cell and macro pin. The drop of your grid from the pads to the taps adds
to it, so keep the chip's part within what your total budget leaves after the block's share. The measured drops and
currents are in Power.

Metal layers
------------

The block routes its signals on Metal1 to Metal5 and its grid on Metal1, Metal5 and TopMetal1. TopMetal2 belongs to the
chip. The abstract view obstructs Metal1 to TopMetal1 over the whole block, so your router keeps to TopMetal2 there.

=========  ======================================================================  ===================================
Layer      Use in the block                                                        Over the block, the chip may
=========  ======================================================================  ===================================
Metal1     Signals, and the cell rails (0.44 um on every row)                      not route
Metal2     Signals, and the north and south pins                                   not route
Metal3     Signals, and the clock nets between tree buffers                        not route
Metal4     Signals, the clock nets and the macros' supply pins. The macros block   not route
           Metal1 to Metal4 over their whole area.
Metal5     Signals, the bus corridor and its pins, the clock nets, the supply      not route
           straps (1.2 um east-west, each net every 30.24 um, left out across
           the corridor) and the corridor's supply lines (0.62 um, one after
           every four signal tracks)
TopMetal1  Supply stripes (2 um north-south, each net every 20 um), the 20 um      not route, and connect only at the
           tap stripes and the taps                                                taps
TopMetal2  Not used                                                                route signals and its own grid
=========  ======================================================================  ===================================

The block was extracted and timed with nothing above TopMetal1. A wide bus or a clock that you route on TopMetal2 over
the block may couple to its Metal5 wires between the TopMetal1 stripes, and that coupling is not in the block's
sign-off.

Clocks
------

==============  =====  =========  ===========  =================  ================  =============================
Clock           Edge   Frequency  Period (ns)  Setup uncertainty  Hold uncertainty  Modes
                                               (ns)               (ns)
==============  =====  =========  ===========  =================  ================  =============================
``core_clk``    north  115 MHz    8.695        0.26               0.05              ``func``, ``bist``
``bus_clk``     west   100 MHz    10.0         0.30               0.05              ``func``, ``bist``
``test_clk``    south  80 MHz     12.5         0.30               0.05              ``shift``, ``capture``
==============  =====  =========  ===========  =================  ================  =============================

``core_clk`` and ``bus_clk`` are asynchronous, and no data crosses between them, so their phase is free. ``test_clk``
is used only in scan mode, and is held low otherwise.

.. include:: integration/clocks.rst

Every port budget counts from the mean arrival of the port's clock at the block's registers. Balance your clock tree
so that this mean arrival coincides with the clock at your registers at the other end of each port path, by treating
the block's clock pin as a sink with the mean insertion delay of the table. The skew that your tree leaves between the
two is outside the block's budgets and must come out of your own side.

The block's timing models contain its clock trees in their arcs, but no clock uncertainty. When you time the paths
through the block's ports with them, add the setup and hold uncertainty of the first table to each clock, and the
constraints' derates (see Timing models). The insertion delays assume a clock pin driven as by a sg13g2_buf_4, like
every other input.

Your clock controller must be able to stop all three clocks low, because scan mode is entered and left with the clocks
stopped (Gadulka-FTE interface, section Test modes). ``scan_mode`` must be static while any clock runs, because it
switches plain clock muxes, which would send a short pulse to every register if they switched with a clock high.

Port budgets
------------

Every budget below counts from the mean clock arrival of Clocks, and every minimum delay is 0 ns. Your side may take
the whole outside delay, and the block holds its inputs itself, so your outputs need no minimum delay. The budgets
assume that every input is driven as by a sg13g2_buf_4 and that every output drives 20 fF. A weaker driver or a larger
load needs the ports timed again with the block's timing model.

=========================================================  =======  ==========  ============  =======================
Ports                                                      Dir      Clock       Edge          Outside delay (ns)
=========================================================  =======  ==========  ============  =======================
``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``      in       core_clk    north         3.9
``s_axis_tready``                                          out      core_clk    north         3.9
``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``      out      core_clk    south         3.5
``m_axis_tready``                                          in       core_clk    south         3.5
``bus_in_*``, ``bus_rst_n``                                in       bus_clk     west          5.0
``bus_out_*``                                              out      bus_clk     east          4.5
``scan_en``, ``scan_in``, ``scan_out``, ``scan_phase``     in, out  test_clk    south         5.0, 40% of the period
``core_rst_n``, ``bist_start``                             in       none        north, south  asynchronous
``bist_done``, ``bist_fail``                               out      none        south         static while read
=========================================================  =======  ==========  ============  =======================

In ``shift`` and ``capture`` the tester drives and strobes every other data pin on ``test_clk`` within the same 5.0
ns. In ``func`` and ``bist`` the scan pins are idle, because ``scan_in`` reaches only scan inputs that ``scan_en``
deselects and nothing samples ``scan_out`` or ``scan_phase``. ``core_rst_n`` and ``bist_start`` each pass a two-flop
synchronizer, and they and ``bist_done`` and ``bist_fail`` are bounded to one ``core_clk`` period (8.695 ns) from or to
the pin, with no hold check.

Resets
~~~~~~

``core_rst_n`` and ``bus_rst_n`` are independent. A core reset leaves the bus stages running, and a bus reset leaves
the core untouched, so you can reset either domain alone during traffic. Their behaviour is specified in the
Gadulka-FTE interface, section Resets, and their structure in the Gadulka-FTE plan, section Resets.

==============  ===================================  ===========================================  =====================
Reset           Assertion                            Release                                      Minimum length
==============  ===================================  ===========================================  =====================
``core_rst_n``  Asynchronous, at every core          A two-flop synchronizer, then a release      3 ``core_clk``
                register. It may come from an        register for each region, all on the third   cycles
                asynchronous source.                 ``core_clk`` edge after the pin rises (the
                                                     fourth when the first stage resolves late).
                                                     ``s_axis_tready`` rises no earlier than the
                                                     edge after that.
``bus_rst_n``   Synchronous, sampled on ``bus_clk``  No synchronizer. The beat presented in the   1 ``bus_clk`` cycle
                and timed like ``bus_in_*``. It      first cycle after the release is carried.
                clears both stages' valid flags.
==============  ===================================  ===========================================  =====================

``bist_start`` is no reset, but it passes a two-flop synchronizer in the same way, so hold each of its levels for at
least three ``core_clk`` cycles. A level that is high through the end of a core reset starts nothing, and the block
then waits for the pin to go low before it accepts a request.

At power-up:

1. Start ``core_clk`` and ``bus_clk``, hold ``test_clk`` low, and hold ``scan_mode``, ``scan_en`` and ``bist_start``
   low.
2. Assert ``core_rst_n`` and ``bus_rst_n``. ``bus_rst_n`` must come from the ISP's ``bus_clk`` domain and meet the
   bus input budget, because it is sampled directly on ``bus_clk``.
3. Release both after their minimum lengths, in either order.

In scan mode the core reset synchronizer and its release registers are bypassed, so ``core_rst_n`` clears the registers
directly and must be held high while you shift and capture. After leaving scan mode, apply a core reset and a bus reset
before functional use.

Bus pass-through
----------------

The bus passes through two registered stages on ``bus_clk``. Each beat on ``bus_in_*`` appears on ``bus_out_*``
exactly two rising edges of ``bus_clk`` later, unchanged, so the latency is two ``bus_clk`` cycles. The bus has no
ready and never stalls, and while ``bus_out_valid`` is low, ``bus_out_data`` and ``bus_out_strb`` hold the last valid
beat. Stage 1 sits in the rows by the west edge and stage 2 in the rows by the east edge, and the bits cross the
block on Metal5 in the corridor, with a supply line after every four of them. In scan mode both stages are on the
chains of group 3 and are clocked by ``test_clk``.

.. include:: integration/bus.rst

For an input, the setup required time is the latest time at which a beat may settle at the pin, and the hold required
time is the earliest time at which it may change after the edge that captures the previous beat. For an output, the
setup arrival is the time by which the beat has settled, and the hold arrival is the earliest time at which it
changes. To count a time from the budgets' reference instead, subtract the mean ``bus_clk`` insertion delay of the
same corner (Clocks). The constraints apply each budget at the bus register whose clock arrival is nearest that mean,
with its late arrival for setup and its early arrival for hold, so the input arrivals are that register's late clock
arrival plus 5.0 ns and its early clock arrival plus 0 ns.

``bus_in_valid`` has the least setup slack of the west pins and ``bus_rst_n`` the next, because each also reaches the
enable of a clock gate (``bus_in_valid`` the first stage's, ``bus_rst_n`` both), which is clocked ahead of its stage's
registers. The table is timed on the flow's own extraction, the one that the hand-off views use. The sign-off command
times the same paths on its own extraction, and on route-4's layout it found the same worst pins with 0.01 to 0.09 ns
more slack. These figures are the block alone against its budgets. No timing of the ISP, the block and the DRAM
controller together has been run.

Power
-----

.. include:: integration/power.rst

The ``func`` workload is the bench's sustained run with both tracking paths busy, and the ``shift`` workload is the
bench's run of random scan patterns with staggered shift, counted over its 4,000 ``test_clk`` cycles (50 us) in scan
mode alone. The activity comes from a simulation
without cell delays, so glitch power is left out. The mean current is the total power over the supply voltage of the
corner. The drop limit of 1.6% is the block's 2% at 1.25 times the measured power.

Hand-off views
--------------

``make handoff`` builds the views from the final database into ``build/handoff``. The abstract, the timing models and
the constraints are also committed in ``handoff/`` (``make handoff-copy`` refreshes them), and the sign-off command
checks that the committed files equal the ones just built.

=====================  ===================================================================================
View                   Content
=====================  ===================================================================================
GDS                    The routed block (``fte_top.gds``)
LEF                    Abstract with every pin on its edge and layer and obstructions over Metal1 to Metal5
                       and TopMetal1 (``fte_top.lef``). TopMetal2 is free.
Liberty                Timing models of the ``func``, ``shift`` and ``capture`` modes at the slow (1.08 V,
                       125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners
                       (``fte_top_MODE_CORNER.lib``, for example ``fte_top_func_slow.lib``)
Netlist                Verilog of the final netlist, scan chains and lockup latches included (``fte_top.v``)
SPEF                   Extracted parasitics at the slow and fast corners
SDC                    One file for each mode: ``fte_top_func.sdc``, ``fte_top_bist.sdc``,
                       ``fte_top_shift.sdc`` and ``fte_top_capture.sdc``
Bus stages' timing     The block's own paths from ``bus_in_*`` and to ``bus_out_*`` at each corner
                       (``fte_top_bus_stages_CORNER.txt``)
Scan description       Each chain's ports, group, phase, length and its flops in order with their cells and clock
                       trees, the lockup latches, the fail register's place and the unscanned flops, generated
                       from the database by ``make scan-description``
Scan patterns          Load and unload patterns in tester cycles for bring-up (``tests/cases/scan_patterns``),
                       described in the Gadulka-FTE test guide
BIST description       The Gadulka-FTE interface, section Memory BIST
=====================  ===================================================================================

Timing models
~~~~~~~~~~~~~

Each timing model times one mode of the block at one corner, nine models in all, built by ``make handoff`` from the
final database of run record-1. Use the model of the chip mode that you time:

============  ===========  =======================================================
Chip mode     Block mode   Model and constraints
============  ===========  =======================================================
Functional    ``func``     ``fte_top_func_CORNER.lib``, ``fte_top_func.sdc``
Memory BIST   ``bist``     ``fte_top_func_CORNER.lib``, ``fte_top_bist.sdc``
Scan shift    ``shift``    ``fte_top_shift_CORNER.lib``, ``fte_top_shift.sdc``
Scan capture  ``capture``  ``fte_top_capture_CORNER.lib``, ``fte_top_capture.sdc``
============  ===========  =======================================================

``bist`` has the clocks, case analysis and port budgets of ``func``, so the functional model serves it. The shift
model holds ``scan_mode`` and ``scan_en`` high and the capture model ``scan_mode`` alone, so hold these pins in your
constraints as the block's constraints do. Read one model a session, because with several corners loaded OpenSTA
gives the fast model the slow corner's clock-to-output.

The models carry the block's clock insertion delay in their arcs, so their setup times read negative. They were
written with no driving cell on the ports, so your timing adds the delay of whatever drives each pin. The constraints
stand alone. Set ``fte_corner`` to ``slow``, ``typ`` or ``fast`` before you read one, because each port budget is
written as a delay from the mean clock arrival at the block's registers at that corner.

Time the models with the constraints' derates (5% early and late on cell and net delays) and clock uncertainty, as
the block was signed off. A timer derates a model's clock-to-output as a cell delay, but it does not derate a setup
or hold time, so each setup and hold time already holds the block's own on-chip variation: the data path late and
the clock early for setup, and the reverse for hold. Do not add a derate on timing checks (``set_timing_derate
-cell_check``), which would count that variation twice. Each output has two clock-to-output groups, the earliest
launch for hold and the latest for setup. The earliest carries ``sdf_cond : "earliest"``, which is only a label, since
OpenSTA keeps just the last of two groups alike and would otherwise time hold at the latest launch.

Every arc was fitted at the specification's environment, each input driven by a ``sg13g2_buf_4`` and each output
loaded with 20 fF, so that a chip session reads the block's own slack at every port. The fit takes up the difference
between the driver's delay into the model pin, seen as one lumped load, and into the block's extracted port net.
``make model-tables`` writes its share, the derates' share and the outputs' launch spread for each port, with each
group's slack on the block and on the model, into ``doc/integration/models.rst`` from the logs of ``make handoff``
and ``make handoff-timing``. The setup and hold times are single values
at the slew that a ``sg13g2_buf_4`` gives each pin, and a different driver or load moves the clock-to-output along
the model's load table only.

The pessimism of each port group, the block's slack less the model's, is as follows. On the final database of run
record-1 every port group of the nine models read the block's own slack to within 0.05 ps (the table below), as the
rehearsal on a placed database had (run handoff-2). The smallest slack of any port group is hold at ``bus_out`` at the
fast corner in ``func``: 0.022 ns on the block and on the model.

.. include:: integration/models.rst

The reasons by port group:

====================================================  ===========  =================================================
Port groups                                           Pessimism    Reason
====================================================  ===========  =================================================
Inputs with a budget: ``bus_in_*``, ``bus_rst_n``,    none above   Each setup and hold time holds the block's own
``s_axis_tdata``, ``s_axis_tvalid``,                  0.1 ps       margin at the port with the derates in, and is
``s_axis_tlast``, ``m_axis_tready``, and in                        moved by the port net's share that the stand-in
``shift`` and ``capture`` also ``scan_in``,                        reads
``scan_en``, ``bist_start`` and ``core_rst_n``
Outputs with a budget: ``bus_out_*``,                 none above   The earliest clock-to-output serves hold and the
``s_axis_tready``, ``m_axis_tdata``,                  0.1 ps       latest setup, each moved by the port's share, and
``m_axis_tvalid``, ``m_axis_tlast``, and in                        the chip's derate on them equals the block's on
``shift`` and ``capture`` also ``scan_out``,                       its launch path
``scan_phase``, ``bist_done`` and ``bist_fail``
Delay-bounded pins in ``func``                        none above   The arcs are moved by the clock latency that the
                                                      0.1 ps       bound leaves out, so they hold only with the
                                                                   hand-off constraints
====================================================  ===========  =================================================

Every figure rests on the specification's driver and load. The models do not bound the block for a weaker driver, a
larger load or a constraint that the hand-off constraints do not hold, and the rounding of their values to 0.01 ps
is their only margin.

``make handoff-timing`` checks the committed models in every modelled mode at every corner. It times a chip stand-in
that reads only the abstract and the models, with the specification's budgets, and the block on its own layout under
the same constraints, and it compares them port by port. It fails where a model reads more slack than the block by
over 0.5 ps, or less slack by as much as the block's own slack, and it checks that OpenSTA reads hold at the earliest
clock-to-output and setup at the latest. Because the fit uses the same stand-in, the check shows that the models bound
the block in the specification's environment. They do not bound it for another driver or load.

In ``func`` the asynchronous and idle pins (``core_rst_n``, ``bist_start``, ``scan_in``, ``scan_out``,
``scan_phase``, ``bist_done`` and ``bist_fail``) are bounded by a delay that leaves out the clock latency. A model
cannot leave out a latency that its arcs contain, so the fit moves these pins' arcs by that latency, and they give
the block's slack only under ``set_max_delay -ignore_clock_latency`` as the constraints write it.

To read the memory BIST result, run BIST in ``func`` and wait for ``bist_done``. Then enter scan mode with the
sequence of the Gadulka-FTE interface, section Test modes, without a reset, and shift the 14-bit fail register out of
the chains. The scan description lists its bits, and the Gadulka-FTE test guide gives the procedure, the tester timing
and the bring-up patterns.

Regenerating the tables
-----------------------

Each table in ``doc/integration/`` names its source and run in its first lines. ``make integration-tables`` runs the
three targets below on ``INTEGRATION_DB`` (default ``build/flow/final.odb``) and the sign-off reports in
``build/signoff``. Set ``LAYOUT_RUN`` and ``SIGNOFF_RUN`` to the runs that made them, with their commits, in the
form of the defaults in the Makefile, and update the run names in the text of this guide. The include paths of this
guide are relative to ``doc/``, so read or check it from there.

========================  ======================================================================================
Target                    What it writes
========================  ======================================================================================
``pin-table``             ``pins.rst``, ``pins.txt`` and ``taps.rst`` from the database (``scripts/pin_table.tcl``)
``integration-timing``    ``clocks.rst`` and ``bus.rst``, from one OpenROAD session for each mode and corner that
                          extracts the routed database and times it (``scripts/integration_timing.tcl``)
``integration-power``     ``power.rst`` from ``report.json`` of the sign-off runs of both power variants
========================  ======================================================================================
