trial-2: placement after the solver's carry-save multiply-accumulate
=====================================================================

Commit 5f450f8, ``make place``, ``make ci-place``, ``make check-floorplan`` and ``make early`` with four threads.
The change from trial-1 is the LK solver's multiply-accumulate, now a Booth carry-save tree with registered operands,
and the clamp split from the shift.

::

    core 3077.28 x 1538.46 um
    Design area 2343613 um^2 50% utilization.
    worst slack max -4.736
    tns max -1411.750
    worst slack min -0.557
    utilization with tree and repair allowance   52.8% (target 52 +- 2)             PASS
    chain balance                                162 to 844, 80.8%
    flops in group 1                             3376, 51.17%

=======================  ========  ========
Figure                   trial-1   trial-2
=======================  ========  ========
Worst setup slack (ns)   -6.305    -4.736
Total negative (ns)      -2,550    -1,412
LK logic cells           35,816    31,393
All logic cells          43,130    38,711
=======================  ========  ========

``make ci-place`` found no unconstrained endpoint, unmatched constraint, illegal macro or unconnected supply in any of
the four modes. The early sign-off run gave SIGNOFF PARTIAL with lock, sdc (40 of 40), constrained (33 of 33) and
exceptions (3 of 3) passing. The floorplan check passes on utilization, macro orientation, keep-outs, channels, pin
sides, routing layers and the corridor (38 supply lines of 0.62 um, four signal tracks between them, every line with
TopVia1 landings). It misses on chain balance and on the flops a group, which are listed in ``signoff/pending``.

Setup still misses the placement target of -0.43 ns by 4.3 ns, in the LK solver and the LK unit's row-address
generation. Clock tree, routing and sign-off timing have not been run.
