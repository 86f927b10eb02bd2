Trial 4: setup repair at placement
==================================

Run trial-4 is ``make place`` at aeb3990 with four threads. It differs from trial-3 only in the detailed placement
stage, which now runs ``repair_timing -setup`` after ``repair_design``.

Cause
-----

Trial-3 missed setup by 4.165 ns. Its worst paths were not long in logic: fanout repair had built trees of
``sg13g2_buf_1`` on every wide decode and control net, and each buffer added 0.4 to 0.7 ns. The path from the LK
unit's slot counter to the loader's write queue passed ten such buffers, and the merger's row-gate decode nine::

    4    0.083    0.457    0.832 v fanout3450/X (sg13g2_buf_1)
    8    0.075    0.529    1.361 v fanout3442/X (sg13g2_buf_1)
    7    0.045    0.399    1.760 v fanout3441/X (sg13g2_buf_1)
    ...
                           -2.058   slack (VIOLATED)   u_merge.row[150].u_row_gate.u_cell/GATE

The flow never sized those buffers, because the placement stage repaired slew, load and fanout only.

Fix and result
--------------

Setup repair sized 129 cells, inserted 42 buffers and removed 16, in 17 seconds. Slack is at the slow corner with
placement parasitics, 5% derate and the specification's uncertainty, with ideal clocks.

==================  ===========  ===========
Figure              trial-3      trial-4
==================  ===========  ===========
Worst setup slack   -4.165 ns    -0.045 ns
Total setup slack   -1,663 ns    -0.090 ns
Worst hold slack    -0.563 ns    -0.563 ns
Cell area           2,340,000    2,341,949 um2
Utilization         49.7%        50%
==================  ===========  ===========

The five remaining misses are the LK unit's lane valid flag into the accumulator sums (-0.045 ns) and the BIST
compare into its fail flag (-0.015 ns). Hold is not repaired before the clock tree. The electrical report still has
21 slew misses on ``bus_out_*`` (1.08 ns against 1.0 ns), which want output buffers.
