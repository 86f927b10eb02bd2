synth-1: logic mapping and shared tie cells
===========================================

``make place`` and ``make check-floorplan`` with three threads, before at 366895f and after at fb172f1. Cell counts are
taken from ``5_place.odb`` by master name (flip-flops include the one lockup latch, buffers are ``sg13g2_buf_*``, most
of them from fanout and setup repair). Slack is the flow's own report after detailed placement, slow corner, placement
parasitics, ideal clocks.

Cause
-----

The synthesized netlist had 37,863 logic cells against the plan's estimate of about 31,000 cells, and 6,969 tie cells,
one for every constant pin. Most of the ties hold the ``RESET_B`` pin of a flip-flop without reset high, because every
flip-flop of the kit has a reset pin. The rest tie off the macros' BIST ports and ``A_BM`` in the memory wrappers.

The ABC script maps with ``map -B 0.9``, which scales each gate's delay by its fan-in to the power 0.9. In that model
the 8.695 ns target can never be met, so ABC reports ``Cannot meet the target required times (8695.00)`` and maps the
whole LK unit for depth. The delay bias is also what keeps the LK sum and solver paths on two- and three-input NAND
gates, which is why the script meets timing.

Variants
--------

Yosys's default script for Liberty with constraints (SAT sweeping, ``scorr`` and ``dc2``, then ``&nf``) was placed
first. It gave 30,599 logic cells, but the LK sums missed setup by 0.629 ns against the specification's -0.43 ns::

    Startpoint: u_lk.g_lane[0].u_lane.valid_out_q_reg
    Endpoint: u_lk.sum_x_q[26]_reg
    -0.629   slack (VIOLATED)

The path has fewer gates than before, but most are AOI and OAI cells of 0.2 to 0.37 ns each with their placed
loads, where the old mapping used NAND gates of 0.1 to 0.2 ns. ABC's own load-independent estimate for the unit was
6.66 ns, 1.6 ns short of the placed figure. Giving ``&nf`` an explicit ``-D`` of 8,695 ps left the synthesized cell count unchanged, since its
default is already the best delay that it can reach, so this mapper was rejected.

The script that was kept runs the default script's logic optimization (``&fraig -x``, ``scorr``, ``dc2``) ahead of the
old ``dch -f`` and ``map -B 0.9``. Redundant logic is removed before mapping and the mapper stays as it was, so the
LK unit fell from 30,610 to 28,711 logic cells and the worst path kept its structure (-0.096 ns on ``sum_x_q[26]``).

Ties are shared by a new step after global placement (``flow/tie_share.tcl``, run by the global placement target). The
pins of each tie kind are gathered greedily, from the west, into groups of at most eight, the Liberty fanout limit,
whose bounding box is at most 60 um in half perimeter. Each group keeps the tie nearest its centre, which is moved there,
and detailed placement legalizes it. Only constant nets merge. On the old netlist alone the step took the ties from
6,954 to 1,072 and moved slack from -0.091 to -0.082 ns, and wire length after detailed placement from 3.271 to 3.261 m.
A 30 um box needed 2,020 ties and a 100 um box 908, against a floor of 870 at eight pins a tie. The step stops with an
error when any tie drives more than eight pins, which was seen with the limit of the check cut to four::

    Error: ts_bad.tcl, 227 929 tie cells drive more than 8 pins

Results
-------

::

    cell               pins  ties before   ties after     pins a tie
    sg13g2_tiehi       5278         5278          862              8
    sg13g2_tielo       1676         1676          216              8
    worst slack max -0.096
    tns max -0.669
    utilization, placed                          48.7%                              PASS
    utilization with tree and repair allowance   51.9% (target 52 +- 2)             PASS

===============================  ===========  ==============  ===========
Figure                           366895f      default script  synth-1
===============================  ===========  ==============  ===========
Logic cells                      37,863       30,599          36,008
LK unit logic cells              30,610       23,965          28,711
Flip-flops and lockup latch      6,654        6,654           6,654
Tie cells                        6,954        6,954           1,078
Buffers                          5,384        5,789           5,509
Instances in 5_place.odb         57,209       50,350          49,603
Worst setup slack (ns)           -0.091       -0.629          -0.096
Total negative slack (ns)        -0.317       -4.900          -0.669
Worst hold slack, ideal (ns)     -0.542       -0.557          -0.564
Cell and macro area (um2)        2,341,688    2,319,592       2,284,240
Core (um)                        3,069.60 x   not recorded    3,061.92 x
                                 1,534.68                     1,530.90
===============================  ===========  ==============  ===========

The default script's counts exclude the 1,671 buffers that ABC inserted, which the floorplan stage removes. The
synthesized netlist still holds one tie a pin, so the floorplan sizes the core with 6,969 ties and the utilization after
placement is 48.7% against 49.7% before.

The cell count still misses the estimate by about 5,000 logic cells, all in the LK unit, so its pending row stays open
with the new figures. The total negative slack doubled over a few more LK solver and loader endpoints, each within
0.1 ns. Equivalence of the final netlist with ``synth.v`` and the routed effect of the longer tie nets were not run.
