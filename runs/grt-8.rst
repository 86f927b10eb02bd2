grt-8 to grt-10: the divider step on its own, strong reset trees, gate buffers beside their gates
=================================================================================================

Three runs after grt-7:

- grt-8 (53e674c) runs from synthesis with ``make grt-timing THREADS=8``. The LK solver's two divider steps are the
  module ``fte_divide_step``, mapped for least delay as the MAC is, and placement makes every buffer of the reset
  trees a sg13g2_buf_4. It was stopped in its last func session, for the faults below.
- grt-9 (8e354da) starts from grt-8's placement (``THREADS=6``). The tree stage brings each clock gate's buffer back
  beside its gate, and the test-mode sessions at global route end with a second hold pass after slew repair.
- grt-10 (504e5c1) starts from grt-9's tree (``THREADS=7``). The test-mode sessions repair hold only. Its
  first session repeats grt-9's exactly (-0.005 ns).

Divider step
------------

grt-7 missed func setup by 0.499 ns from ``u_lk.u_solve.divide_s_q[1]`` to ``remainder_q[1]``, through two ripple
chains. Each step now forms one 25-bit difference, whose borrow is the compare. On the synthesized netlist, with
fanout repair and no wires (the quickest comparison of two netlists), the divider's worst path went from +0.598 to
+1.795 ns. Synthesis gives 47,352 cells, 629 more than grt-6 (33,416 logic). The divider's paths are not among the five worst
func paths on the fresh routes of grt-9 and grt-10.

The mutation run then left mutant 20 (``remainder_1[2]`` inverted) alive, because the textured cases never have a
determinant below 29,672. The bench's ``edge`` run now also plays ``faint``, a case with determinants of 2 to 13
bits, which catches it, and ``exact``, with a power-of-two determinant on one level of each track (design review
R33). Mutants: 29 of 30 and 16 of 20.

Reset trees
-----------

Placement resized 381 reset-tree buffers in grt-8 (1,029 nets at clears). Capture recovery missed by 0.108 ns in
grt-7. On grt-9's fresh route every capture setup check, recovery included, is met by at least +0.179 ns. Removal
at the fast corner is met in func, shift and capture, by at least +0.173, +0.392 and +0.236 ns.

Gate buffer and the bus stages in shift
---------------------------------------

grt-8's shift session found 185 hold misses before repair, up to -0.814 ns, all at the bus stages' inputs, and
added 322 hold buffers. In shift ``test_clk`` reached ``u_bus_stage.first_data_q[26]`` at 5.33 ns against 4.09 ns
in grt-7, because the bus gate drove 306 um of wire to its buffer::

    1.068    2.252 ^ u_clock_ctrl.u_bus_gate.u_cell/GCLK (sg13g2_slgcp_1)
    0.624    2.876 ^ clkgate_buffer_019183/X (sg13g2_buf_8)

The tree builder left the gate over the track table's row, and legalizing moved the gate below the row and its buffer
above the row. The tree stage now moves each gate buffer back beside its gate after legalizing. In grt-9 two
buffers moved, the farthest ends 7.6 um from its gate, the bus registers' mean arrival fell from 4.68 to 4.39 ns
(func, slow corner), and shift hold before repair was -0.040 ns.

In grt-8's capture session, slew repair after hold left ``bus_in_data[125]`` 0.374 ns short of hold. grt-9 added a
second hold pass, and capture hold was met.

The merger's row gates
----------------------

With the divider fixed, func setup is held by the merger. The path runs from ``u_merge.read_track`` through the
256-way read of the ownership rows, the reader's check, the grants and the row decode, to the enables of the 256 row
clock gates. The 512 row flip-flops spread over about 290 x 340 um, the read's inner nets carry 0.03 to 0.06 pF,
and size-1 gates drive several of them. The check at a gate comes 0.64 ns before the flops' clock edge. grt-9, fresh
global route of ``7_3_capture.odb``::

    1    0.034    0.652    0.681    6.770 v _71592_/Y (sg13g2_nand4_1)
    1    0.060    0.951    1.057    7.827 ^ _71596_/Y (sg13g2_o21ai_1)
    1    0.038    0.684    0.879    8.706 v _71605_/Y (sg13g2_nand3_1)
    1    0.028    0.108    0.380    9.086 v wire22935/X (sg13g2_buf_2)
    ...
                                    -2.063   slack (VIOLATED)

The first global-route session of grt-9 left func at -0.005 ns on its own routes, but the fresh route after the test
modes read -2.063 ns. The shift session's slew repair had put long-wire buffers (``wire22935``, ``wire22915``) into
the read, on a route made with the test clocks, which is not the route that the routing stage makes, and grt-10 drops
slew repair from the test-mode sessions for that reason. They were not the cause, though: in grt-10 a fresh route of
the first session's own database, before any test-mode session, read -2.651 ns. On that route the read's nets run two
to three times their span (``_71725_`` to ``_71726_``, 168 um apart, carries 0.099 pF and takes 1.406 ns), and 113
of the 431 congested spots of the stage's first global route lie in the 350 x 320 um around the rows and the read.
The rows, their gates and the read are packed beyond what the routing there holds, and each global route detours
their nets differently. Sizing in grt-9's last func session recovered -0.897 ns, and the fresh route of
``7_grt.odb`` read -1.643 ns.

Two changes to the merger were tried on the synthesized netlist with ideal clocks and not adopted:

- Clock the read track's row whenever the LK or rescue reader holds the port, and write its own owner back where the
  check fails. The check then ends at the rows' data pins, but their 512 loads put it 1.0 ns later than at the gates
  (+0.467 ns against +1.944 ns).
- Read the next track's owner a cycle ahead into a register, bypassing a row that is written on the edge. The path
  into that register came out at -2.161 ns, because the next track depends on the rescue walker's step, which
  depends on the check.

Figures
-------

Fresh global route of each run's ``7_grt.odb`` (``make grt-timing``), slow corner for setup and fast for hold
unless stated:

========================================  ======================  ======================  ======================
Figure                                    grt-7 (9a058b7)         grt-9 (8e354da)         grt-10 (504e5c1)
========================================  ======================  ======================  ======================
Cells synthesized                         46,723                  47,352                  47,352
func setup, first session's own routes    -0.473 ns               -0.005 ns               -0.005 ns
func and bist setup (TNS)                 -0.499 ns (-9.8)        -1.643 ns (-328.9)      -2.755 ns (-626.4)
func hold, slow / fast                    +0.177 / +0.046 ns      -0.033 / -0.215 ns      +0.160 / +0.039 ns
shift setup / hold                        +0.095 / +0.043 ns      +2.041 / -0.082 ns      +0.906 / +0.039 ns
capture setup / hold                      -0.108 / +0.045 ns      +0.179 / -0.078 ns      +0.083 / +0.040 ns
Slew or capacitance misses (func/shift/   0 / 4 / 4               12 / 18 / 7             34 / 32 / 27
capture)
Hold buffers                              1.68%                   1.66%                   1.70%
Overflow, first session                   0                       0 (18.0% used)          0 (18.0% used)
========================================  ======================  ======================  ======================

grt-10's worst func paths are the same row gates (``u_merge.row[125]``, -2.755 ns), and its largest slew misses are
on the merger's read (``_71933_``, 1.52 ns) and at ``u_bist.armed_q`` (1.75 ns). Hold is met in every mode at both
corners. Dropping slew repair from the test-mode sessions leaves more slew misses in every mode on the fresh route,
where the func session's own routes had none left (``7_grt_electrical.txt``).

``make check-clock-tree`` on grt-9's tree (slow corner, func): register skew in a group 0.333, 0.219, 0.296 and
0.199 ns (group 0 over 0.30 ns), group means within 0.026 ns, port registers within their limits; 0.097 to 0.150 ns
at the fast corner; clock-pin slew at most 0.081 ns at the typical corner. grt-8's tree had 0.267, 0.219, 0.301 and
0.200 ns.

Next
----

The merger's rows, their gates and the ownership read need room or a shorter read before the RTL is frozen: a lower
placement density over them, or a read split so that its inner nets stay within one part of the rows. The fresh
route, not the repair session's own routes, is the figure to judge them by.

Not run
-------

Detailed routing and sign-off. grt-9's func hold misses on its fresh route are at the inputs of two macros
(``u_tdesc1`` ``A_DIN``, -0.215 ns, and ``u_kdesc1``), and their cause was not traced. The cause of the difference between the first session's own routes and the fresh routes is traced only for
the two long-wire buffers named above.
