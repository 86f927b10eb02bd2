trial-3: the continuous-integration run after the LK unit's retiming
=====================================================================

Commit 959c13f, ``bash .ci/run`` in a fresh clone with an empty HOME, four threads, 9.5 minutes in all. Since
trial-2 the LK unit's lane input selects, row base addresses and solver steps were retimed (commits c15dee2 and
de30601); on the LK unit alone, before placement, its worst slack went from -5.95 ns to -0.15 ns.

::

    PASS  bench        17 of 17 items passed, 21 s
    PASS  mutants      2 of 2 items passed, 162 s
    Design area 2341187 um^2 50% utilization.
    worst slack max -4.165
    tns max -1663.386
    utilization with tree and repair allowance   53.0% (target 52 +- 2)             PASS
    chain balance                                162 to 857, 81.1%                  OPEN (floorplan_chain_balance)
    6 passed, 0 failed

=======================  ========  ========  ========
Figure                   trial-1   trial-2   trial-3
=======================  ========  ========  ========
Worst setup slack (ns)   -6.305    -4.736    -4.165
Total negative (ns)      -2,550    -1,412    -1,663
LK logic cells           35,816    31,393    30,542
=======================  ========  ========  ========

The worst path now starts at the LK unit's slot counter ``u_lk.cycle_q`` and ends in the loader's window-write queue
(``u_loader.entry0_q``): the LK unit's ``wr_ready_o`` is decoded from the counter and the loader's queue shifts on it
in the same cycle. Registering that ready a cycle ahead in the LK unit is the next fix. The total negative slack rose,
because more endpoints now sit near the limit. Twenty-one slew violations remain after repair at this stage.
