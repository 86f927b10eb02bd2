Netlist-2: netlist checks after the group balance
=================================================

Run netlist-2 is ``make place`` and ``make netlist-checks NETLIST_DB=build/flow/5_place.odb`` at fddc910, with four
threads. It repeats netlist-1 on the placed database with the scan groups balanced (trial-5) and the BIST fail
register kept through synthesis.

Netlist-1 failed two checks. Synthesis had removed ``u_bist.fail_q``, because nothing reads it before the chains
are stitched, so the fail register could not be read through the chains. The register now carries a keep attribute,
and synthesis keeps its 14 flops in group 3, which then holds 1,687 of 6,665 scan flops (25.31%). The shift
activity had missed the 25% limit because group 1 held half the flops. With the groups balanced it is about half
the limit.

::

    PASS scan description: 16 chains traced, 6665 scan flops, every chain in its group
    PASS scan shift: 16 chains, 13678 bits compared, 0 mismatches, scan_phase right on 6752 edges, no macro enabled
    PASS memory BIST: 14 macros, bist_done after 20488 core cycles, bist_fail low, fail register clear
    PASS shift activity: worst edge 873 of 6667 flops (13.09%) on random patterns, 846 (12.69%) on a 0011 flush, limit 25%
    PASS four-state check: 7 control outputs known in functional mode, scan_phase and 5 group enables in scan mode, 42 samples after reset

=============================  ==================================  ==================================
Check                          netlist-1                           netlist-2
=============================  ==================================  ==================================
Fail register on the chains    0 of 14 bits                        14 of 14 bits
Worst shift edge, random       27.12%                              13.09%
Worst shift edge, 0011 flush   25.83%                              12.69%
Chains                         162 to 857                          413 to 422
=============================  ==================================  ==================================

The checks ran on the placed netlist, without the clock tree, hold buffers or routing. Placed setup slack at this
commit is -0.023 ns.
