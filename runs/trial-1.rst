trial-1: first placement of the full design
===========================================

Commit cfc0638, ``make place`` with four threads: synthesis, floorplan, scan flop replacement, power grid, global
placement with scan stitching, and detailed placement. Every unit of the plan is in, with all 14 macros.

Cell count
----------

Logic cells exclude flip-flops, buffers and tie cells. From ``build/flow/reports/synth_units.txt``:

=============  ======  =====  =====  =========  ===========
Unit           Logic   Flops  Ties   Clk gates  Area (um2)
=============  ======  =====  =====  =========  ===========
``u_lk``       35,816  3,685  3,411  29         518,526
``u_rescue``   2,324   130    8      6          31,243
``u_merge``    1,714   820    0      261        63,050
``u_loader``   1,262   680    0      11         44,766
``u_bist``     942     61     1      2          12,365
``u_out``      73      132    0      2          7,769
bus stages     6       290    290    2          16,409
SRAM wrappers  983     750    3,149  14         76,543
clock, top     10      4      22     5          630
total          43,130  6,552  6,881  332        771,301
=============  ======  =====  =====  =========  ===========

The plan's estimate was about 31,000 cells in all. The LK unit alone is 35,816 logic cells against the 8,000 to
12,000 it was sized for. Its unit test measured 43,188, 41,987 and 35,428 cells in all at four, three and two lanes.
Two lanes come nearest 31,000 but cost 576 cycles a track against the 300 allowed, and three lanes cost 396, so
``PIXEL_LANES`` stays at 4, where a track costs 288 cycles. The tie cells come from flip-flops without a reset (every
IHP flip-flop has a reset pin) and from the SRAM wrappers' constant macro pins, one tie cell a bit.

Placement
---------

::

    core at 52%            4784607 um2, 3093.4 um wide
    core 3099.84 x 1549.80 um, die 3140.16 x 1595.16 um
    Design area 2373543 um^2 49% utilization.
    worst slack max -6.305
    tns max -2550.025
    worst slack min -0.577

The worst paths start in the LK solver's control registers and end in its multiply-accumulate registers (the
solver's 28x14 multiply-accumulate and its shift and clamp in one cycle each). Repair at this stage only buffers
fanout, with chains of ``sg13g2_buf_1``. The target at placement is -0.43 ns, so this run misses it by 5.9 ns.

Scan: 16 chains were stitched, but they are 162 to 833 flops long and the groups hold 1,196, 3,329, 651 and 1,374
flops, because the LK unit's shared registers (3,685 flops) all sit in group 1. Both miss their targets (5% and a
quarter within 0.5%).

Fix that followed
-----------------

Commit 88fb054 rebuilt the solver's multiply-accumulate as a Booth carry-save tree with registered operands and split
the clamp from the shift, taking the LK unit from 42,829 to 38,612 cells in its own synthesis. The group balance needs
the LK unit's shared registers spread over the four groups, which is not done yet.
