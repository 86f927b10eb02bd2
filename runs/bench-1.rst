bench-1: the bench and the mutants on the full RTL
==================================================

Commit 5f450f8, ``signoff run signoff/fte.toml --only bench,mutants``.

::

    PASS  bench        16 of 16 items passed, 23 s
    PASS  mutants      2 of 2 items passed, 146 s
    figures: bench_track_cycles=261.5 bench_pixel_lanes=4 bench_frame_cycles=69690

Two faults were found on the way and fixed at their cause.

The bench first reset the block from time zero. The simulator applies an asynchronous reset only on its falling edge,
so registers behind closed clock gates kept their start values, and frames sent on the reset settings lost their
tracks. The bench now passes the reset pin once through the synchronizer's scan bypass at power-up, which gives every
register the falling edge.

The mutant check then failed with no mutant on: the workload gave 210 wrong results on the RTL as Yosys reads it,
while Verilator's reading passed. Comparing the LK unit against its own Yosys reading, cycle by cycle on random
inputs, found the first difference in ``row_position_q``: Yosys's reader dropped the indexed part-select write
``row_position_q[2*own_row +: 2] <= own_position`` in a process with an asynchronous reset. The write now uses one
constant select a field, and both readings agree. Synthesis reads the RTL the same way, so this was a fault of the
netlist as well.

Nine mutants survive, within the bars, and still want better tests:

- ``fte_sram_512x64``: an address bit inverted at the functional port of one keypoint descriptor memory;
- ``fte_clock_mux``: the bus clock mux's select stuck at 0 (no run checks the bus stages in scan mode);
- ``fte_reset_sync``: the first stage never reset;
- ``fte_lk``: ``track_q`` and ``load_q`` never reset, a constant inverted in ``other_need == NEED_ITER``, and
  ``mode_q == MODE_ITER`` stuck at 1 in ``own_iter``;
- ``fte_rescue``: ``sampled`` never reset;
- ``fte_bist``: ``element_q == DN_R0`` stuck at 1 in the next address.

Coverage and gate-level simulation were not run.

The bench's ``track_cycles`` (261.5) is measured from the spacing of accepted WINDOW headers over runs of tracks
that LK tracks. The LK unit's own test measured 288 cycles a track as the spacing of finished tracks at five
iterations on every level. The two methods disagree, and the bench's method is not yet shown to measure throughput
rather than the loader's lead.
