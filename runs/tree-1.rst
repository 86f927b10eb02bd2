tree-1: clock nets within the fanout limit
==========================================

``make cts`` with six threads at 870fa0c, on the placement of route-2.

The tree builder left the root buffers of eight small gated trees with 16 or 32 loads against Liberty's fanout limit
of 8 (``clkbuf_0_u_lk.g_template[0].g_pixel[1].template_clk`` and seven more). The clock tree stage now splits
every clock net whose driver still has more than eight loads: the loads are taken in order across the die in groups
of eight, and each group gets a buffer of the root's kind at its centre, before the tree is legalized. The stage
added 28 such buffers.

=======================================  ==================  ==================
Figure after the stage, slow corner      route-2             tree-1
=======================================  ==================  ==================
Clock nets over the fanout limit         8                   0
Electrical misses after repair           10                  0
Setup, bist mode last (ns)               -0.304              -0.304
Hold, slow and fast (ns)                 +0.144, +0.050      +0.144, +0.050
Hold buffers                             2.37%               2.37%
=======================================  ==================  ==================

Global route was not run again.
