signoff-1: the whole sign-off on the routed design
==================================================

``make signoff THREADS=8 RECORD=1`` at da09db1 (the flow and the sign-off configuration of that commit), on the
routed database of route-3. The sign-off command ran whole
in both power variants side by side, ``func`` with the sustained run's activity and ``shift`` with random scan
patterns, every mode at the slow, typical and fast corners. The project's own checks followed, each with its
failing case. The command took 50 minutes a variant, most of it in DRC with the kit's extra rules (47 minutes).

Verdict
-------

::

    SIGNOFF FAIL fte-func (not signed off): 22 passed; failed: routing, antenna, lvs, slack, clocks, electrical;
        not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL fte-shift (not signed off): 22 passed; failed: routing, antenna, lvs, slack, clocks, electrical;
        not applicable: lock, frozen, rebuilt, levels, faults, record

Both variants pass design, size, bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings, placement,
macros, grid, power, ir, drc, corners, parasitics, sdc, constrained, exceptions and goals. DRC is clean with the
main and the extra rules. The lock check had no locked copy to compare in the checkout of this run and printed
N/A, so it was not run here. CI runs it on every change. The record check is N/A in a run that writes the record
(``runs/signoff.csv``).

Timing
------

Worst slack in ns, from sign-off's own extraction (nominal rules, capacitance times 1.12 at the slow corner and 0.88
at the fast one)::

    mode      slow setup  slow hold  typ setup  typ hold  fast setup  fast hold
    func      -7.554      -0.820     -0.598     -0.541    +2.891      -0.536
    bist      -7.554      -0.820     -0.598     -0.541    +2.891      -0.536
    shift     -3.789      -0.820     +1.068     -0.485    +3.250      -0.296
    capture   -3.789      -0.820     +0.840     -0.485    +3.206      -0.296

At the slow corner in ``func``, 1,727 of 14,569 endpoints miss setup and 157 miss hold, and recovery misses by
0.880 ns on the reset tree. The worst setup path runs from ``u_loader.tt_we_q`` to ``u_merge.port_wdata[41]``.
Sign-off counts 5,422 pins over the 1.0 ns slew limit at the slow corner, up to 8.8 ns at
``u_merge.port_wdata[26]``, and 145 over the capacitance limit. The flow never saw these. Its stages estimate wires
with the technology LEF's 0.515 ohm/um and 0.092 fF/um, against the kit's correlated 2.07 ohm/um and 0.173 fF/um,
and as Steiner trees straight across the macros (grt-1). The flow's extracted SPEF read back into OpenROAD gives
-6.31 ns on the same database, so most of the gap lies between the flow's estimates and the extraction, and the
rest is the 1.12 capacitance factor.

The worst hold path is inside the loader. After routing, the write gate ``u_loader.u_write_gate`` drives a
0.205 pF net at a 1.29 ns slew, so its registers are clocked about 2 ns after the rest of group 0. The tree stage
balanced the groups to 0.027 ns on estimated wires (``make check-clock-tree`` on the tree stage's database), but
sign-off finds port-register skew of 1.57 ns on ``bus_clk``, 0.59 ns on ``core_clk`` and 2.68 ns on ``test_clk``
in shift, and clock slews up to 853 ps against 150 ps at 272 clock pins.

Layout
------

The router left one short on Metal5, VDD to ``clknet_4_1__leaf_u_loader.u_entry3_gate.gclk_o``, which fails both
routing and LVS. LVS otherwise matches every pin and port. 91 nets break the antenna rule on the detailed routes,
up to a cumulative ratio of 862 against 200, since antennas were repaired on the global routes only. ``test_clk`` reaches
logic with no port buffer.

Power and supply
----------------

=====================================  ================  ================
Figure                                 func              shift
=====================================  ================  ================
Power (mW)                             81.8              42.9
Clock network (mW)                     18.0              12.5
Macros (mW)                            26.3              5.8
Static IR drop, worst rail             0.27% (3.26 mV)   0.15% (1.83 mV)
Current density, worst (own check)     37.4% of the      20.3% of the
                                       limit (VSS)       limit (VSS)
=====================================  ================  ================

The IR drop is within the specification's 1.6%, and the grid's current density stays under 56% of
DCCURRENTDENSITY in both variants, and the ``func`` figure scaled to 1.25 times the power (46.8%) stays under 70%.

Own checks
----------

=====================================  =======  ================================================================
Check                                  Verdict  Figure
=====================================  =======  ================================================================
Floorplan, pins, corridor, chains      PASS     48.8% placed, 51.9% with the tree and repair allowance
Clock tree (tree stage database)       PASS     register skew in a group 0.19 to 0.23 ns, group means 0.027 ns
                                                apart, slow corner, placement parasitics
Hold buffers                           PASS     3.56% of cell area, 0.33% at macro inputs
Current density                        PASS     37.4% of the limit in func, 20.3% in shift
Scan description                       PASS     16 chains, 6,665 scan flops, each chain in its group
Scan shift, routed netlist             PASS     13,678 bits, 0 mismatches, scan_phase right on 6,752 edges
Memory BIST, routed netlist            PASS     14 macros, done after 20,488 cycles, fail register clear
Shift activity, routed netlist         PASS     13.09% worst edge on random patterns, 12.69% on a 0011 flush
Four-state check, routed netlist       PASS     no control output unknown in 42 samples
=====================================  =======  ================================================================

Each check's failing case failed as it must: a broken floorplan, a tree check held to 10 ps, hold buffers over
the limit, currents ten times the measured ones, and the five netlist cases (unstaggered groups, an enabled macro, a
stuck memory cell, a chain crossing groups and a phase counter without its clear).

Open
----

Every miss stands in ``signoff/pending``. The timing misses want a wire model near the extraction in every stage
before routing (the kit's correlated values), buffering or placement for the nets that cross a macro row, and a
clock tree that is balanced on that model. The short and the antennas want an ECO stage on the routed database.
The hand-off Liberty views of this run were written without wire parasitics. They were written again afterwards
with the extracted parasitics (route-3).
