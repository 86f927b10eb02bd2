netlist-1: netlist checks on the placed database
================================================

Commit ad0794e, ``make netlist-checks NETLIST_DB=build/flow/5_place.odb THREADS=3`` on the placed database of commit
aeb3990, and ``make netlist-checks-bad`` on the same database. The database has no clock tree and no routing yet, so the
netlist has ideal clocks. Verilator runs it with zero delay, and Icarus with 0.1 ns on every flip-flop output. The five
checks took 2 minutes 51 seconds, of which about 110 seconds build the Verilator model.

::

    PASS scan description: 16 chains traced, 6649 scan flops, every chain in its group
    PASS scan shift: 16 chains, 41550 bits compared, 0 mismatches, scan_phase right on 13712 edges, no macro enabled
    FAIL memory BIST: bist_done 1 after 20488 core cycles, bist_fail 0, fail register 0 of 14 bits readable, 0 set
    FAIL shift activity: worst edge 1804 of 6651 flops (27.12%) on random patterns, 1718 (25.83%) on a 0011 flush, limit 25%
    PASS four-state check: 7 control outputs known in functional mode, scan_phase and 5 group enables in scan mode, 42 samples after reset

The BIST run itself is clean: every macro sees at least 10 accesses a word, ``bist_done`` rises after 20,488 core
cycles and ``bist_fail`` stays low. The per-memory fail register, however, is not in the netlist. The synthesized
netlist holds ``u_bist.fail_any_q_reg``, which drives ``bist_fail``, but no ``u_bist.fail_q`` flop. Until the chains are
stitched, ``scan_out`` is tied low, so nothing reads ``fail_q`` but the register itself, and synthesis removes its 14
flops as unused logic. The scan description therefore lists every fail bit as not in the netlist. The register must be
kept through synthesis, with a keep attribute on ``fail_q`` in the BIST controller or in the synthesis script. That
change is not part of this run. The read-out itself lines up, since ``u_bist.done_q_reg`` reads high through chain 14 at
position 245 after the run.

The activity check misses because the groups are unequal, the cause already listed for the floorplan's group balance.
Group 1 holds 3,428 of the 6,651 flops (51.6%), and a random pattern toggles about half of the flops that shift. Over
13,712 edges the worst edge reached 27.12% with seed 1, and 26.03% to 26.48% with seeds 2 to 4. A 0011 flush toggles
exactly half of the shifting flops, here 1,714 in group 1 and the two phase counter flops. With each group at a quarter,
the flush gives 12.5% and random patterns about 13%.

Each check was also run on its bad case, and each failed as it must:

=======================  ===================  ==================================================================
Case                     Check                Result
=======================  ===================  ==================================================================
scan_unstaggered         shift simulation     20,589 mismatches in 41,550 bits
scan_macro_enabled       shift simulation     27,429 samples with ``u_kpos`` enabled in shift and capture
bist_stuck_bit           BIST                 ``bist_fail`` high at ``bist_done``
scan_unstaggered         shift activity       35.51% on random patterns
phase_unreset            four-state check     ``scan_phase`` and all five group enables unknown in 42 samples
scan_group_crossing      scan description     chain 1 has a flop outside group 0
=======================  ===================  ==================================================================

Not checked: the routed database, which does not exist yet, so nothing here has seen the clock tree, hold buffers or
repair buffers on the scan paths. The chain trace passes through buffers, delay cells and inverters, but this netlist
has none between flops. The four-state check runs the netlist for 42 samples only, without traffic.
