bench-2: track_cycles at the result port, mutant survivors and coverage
=======================================================================

Commit c5efee2, ``signoff run signoff/fte.toml -j 3 --only lock,design,bench,coverage,mutants``, 4 min 38 s in all.

::

    PASS  bench        17 of 17 items passed, 58 s
    PASS  coverage     3 of 3 items passed, 60 s
            pass lines: 100 % (at least 90), 1421 of 1421 covered
            pass branches: 99.715 % (at least 90), 699 of 701 covered; not rtl/fte_lk.v:107 (cond_then),
                 rtl/fte_lk_solve.v:487 (cond_else)
    PASS  mutants      2 of 2 items passed, 277 s
            pass all: 90 % (at least 85), 27 of 30 caught
            pass control: 90 % (at least 70), 18 of 20 caught
    figures: bench_track_cycles=288 bench_frame_cycles=69684 rtl_simulation_s=13.63

The twelve runs take 13.6 s of simulation together. Coverage now runs in the sign-off step of continuous integration
with the bench and the mutants. Both figures are above 90%, so no coverage item is open.

Cycles a tracked feature
------------------------

The requirement of 300 cycles a tracked feature at four lanes is a throughput budget: it scales inversely with the
lane count, and 256 tracks at that rate must fit in a frame. The plan derives 288 cycles as the lane time of one track
at five iterations on every level. Two tracks are interleaved, so each track spends about 576 cycles in the LK unit
while one leaves every 288 cycles. The figure is therefore the steady-state spacing of tracked results with the input
always offered and the output always ready.

bench-1 measured it from the spacing of accepted WINDOW headers and gave 261.5. That method counts the input buffer's
lead, and over short runs of tracks an odd number of intervals between the two contexts' paired finishes biases the
mean. The result stream could not be used on the old workload either, because results leave in track order and most
runs of tracked tracks waited behind a rescue. There, pairs of results two tracks apart were spaced anywhere from
12 to 576 cycles.

Every workload frame now opens with 32 tracked tracks, all with five iterations on every level. No lost track comes
before them, so each of their results leaves as the LK unit finishes the track. The bench takes the mean spacing of
results from track 8 to track 30. From track 8 on, every window waits for the slot of the track eight before it, so
the loader's writes compete with the LK unit's reads as in sustained operation. The span is 22 tracks, an even count,
because the contexts finish in pairs (174 and 402 cycles apart, 576 cycles a pair). The run fails above 300.

::

    frame 0: results of tracks 8 to 30 every 288.0 cycles
    frame 1: results of tracks 8 to 30 every 288.0 cycles
    FIGURE track_cycles 288.0

The figure equals the plan's 288. The loader keeps up, because the six windows buffered ahead of the LK unit absorb
its slower writes. A copy of the LK unit that took every new track one decision late (not committed) gave 304.0, and
the run failed on it.

Mutant survivors
----------------

Four survivors are caught by new checks:

=======================================  ==========================================================================
Survivor                                 New check (run)
=======================================  ==========================================================================
bus clock mux select stuck at 0          In capture, bus beats pass both stages on ``test_clk`` and reach
                                         ``bus_out_*`` two edges later (``shift``). 29 beats are carried.
BIST ``element_q == DN_R0`` stuck at 1   A BIST run lasts at least 4 x 10 x 512 = 20,480 cycles, the March C-
                                         accesses of four groups of 512 words (``bist``). The mutant ends in 6,176.
LK ``mode_q == MODE_ITER`` stuck at 1    A frame's first window is taken at one beat a cycle, since the LK unit holds
                                         no track and reads no window memory (``workload``). The mutant takes 153
                                         cycles for 121 beats.
LK ``load_q`` never reset                Core reset in every second cycle over the first track's template load, then
                                         a one-track frame offered in the first cycle after release, whose window
                                         must be taken at one beat a cycle (``resets_sweep``). The mutant's stale
                                         template load takes 123 cycles.
=======================================  ==========================================================================

Five survivors make no difference at the ports that the specification forbids:

- ``u_kdesc0.addr_i[1]`` inverted before the BIST mux. The loader's writes and the rescue unit's reads of a keypoint
  descriptor memory pass the same address, so the bit inversion is a fixed permutation of words that neither side
  can see. BIST uses its own address, and memory contents after BIST are undefined (Memory BIST section).
- ``stage1_q`` of the reset synchronizer never reset. The internal reset is released one edge early, so
  ``s_axis_tready`` rises on the second edge after ``core_rst_n`` rises (first beat taken on edge 3, not 4). The Resets
  section allows exactly that. The loss is protection against metastability, which a zero-delay simulation cannot
  show.
- ``track_q`` of the LK unit never reset. Every read of it is qualified by the context's run flag, which the reset
  clears, and it is loaded when a track starts.
- ``sampled`` of the rescue unit never reset. Its input is held at 0 by the reset and ``core_clk`` runs during the
  reset's minimum of 3 cycles, so it clears on the first edge. A stale flag would leave the comparison pipeline four
  cycles after release, before any track can reach the unit, whose start clears best, second and the index.
- ``other_need == NEED_ITER`` read as ``NEED_WAIT`` in ``left_window``. Set-up results arrive on the edge that ends
  the set-up decision cycle and iteration results after it, so the unmutated term is never true there. A probe
  counted it 0 times in ``workload`` and ``edge``, against 36 window exits caught at the iteration decision. The
  mutant instead declares a track that leaves its window at a level change lost five cycles earlier, which happened
  once in ``workload`` with identical results. The timing of a lost track is left free by the specification.

====================  ========  =========
Figure                bench-1   bench-2
====================  ========  =========
track_cycles          261.5     288.0
frame_cycles          69,690    69,684
mutants, all          26 of 30  27 of 30
mutants, control      15 of 20  18 of 20
survivors             9         5
lines covered         not run   100%
branches covered      not run   99.7%
simulation, 12 runs   12.1 s    13.6 s
====================  ========  =========

The workload case was generated again, so its scenes differ from bench-1's, and frame_cycles moved by 6 cycles.

Not checked
-----------

Gate-level simulation was not run, so the new port-timing checks have not yet run on a netlist. The two branches that
are never taken are left uncovered. The dead ``left_window`` term means a window exit at a level change leaves its
context idle for one slot (about 32 cycles) before the next track is accepted. This changes no result and was left as
it is.
