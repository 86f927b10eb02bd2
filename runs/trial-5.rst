trial-5: scan groups balanced
=============================

Commit ac9f816, ``make place`` with four threads, then ``make check-floorplan`` and ``signoff run signoff/fte.toml
--only lock,design,bench,mutants``.

Every register in the LK unit outside the lanes was clocked from group 1, so the groups held 1,196, 3,428, 651 and
1,374 of the 6,649 scan flops, and the chains ran from 162 to 857 flops. The unit's shared registers (3,784 flops with
the lanes) are now spread over the four group clocks, each bank with its functional clock gates below the group gate
of its own registers:

- pixel b of every template tile in group b, with four gates a context instead of one;
- the window port registers and the write data of memory g in group g, with one write gate a memory instead of one a
  pair;
- row 0 of the tile-row buffer in group 0, rows 1 to 3 in group 1;
- the solver and the incoming track position that starts it in group 2.

Only clocks changed. The bench passes and the mutant draw is as before.

::

    chain balance                                413 to 419, 1.4%                   PASS
    flops in group 0                             1655, 24.88%                       PASS
    flops in group 1                             1657, 24.91%                       PASS
    flops in group 2                             1666, 25.05%                       PASS
    flops in group 3                             1673, 25.15%                       PASS
    all checks passed, 0 open items listed in signoff/pending
    worst slack max -0.091
    tns max -0.317
    PASS  bench        17 of 17 items passed, 25 s
    PASS  mutants      2 of 2 items passed, 143 s

==============================  ==============================  ==============================
Figure                          aeb3990                         trial-5
==============================  ==============================  ==============================
Scan flops a group              1,196, 3,428, 651, 1,374        1,655, 1,657, 1,666, 1,673
Chain lengths                   162 to 857                      413 to 419
Worst setup slack (ns)          -0.045                          -0.091
Total negative slack (ns)       -0.090                          -0.317
Worst hold slack, ideal (ns)    -0.563                          -0.542
LK logic cells                  30,542                          30,610
LK clock gates                  29                              37
All logic cells                 37,848                          37,863
==============================  ==============================  ==============================

The worst path is the same in both runs, from a lane's ``valid_out_q`` through the lane sums into
``u_lk.sum_magnitude_q``, so the slack moved with placement and not with the change. The two extra flops are write
enables, because synthesis had merged those of memories 0 and 1, and of 2 and 3, while they shared a clock. The other
units' logic counts moved by a few cells between synthesis runs.

The mutants' nine survivors are the same as in bench-1. Clock tree, routing, hold in the scan modes and the shift
toggle activity were not run, so the hold cost of the new paths between groups in ``capture`` is not yet measured.
