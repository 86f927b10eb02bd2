route-1: clock tree, repair in every mode, and the first global route
======================================================================

``make cts``, ``make check-clock-tree``, ``make check-clock-tree-bad`` and ``make grt`` with six threads, on the
placement of trial-3's flow (placed worst slack -0.045 ns). The clock tree and its repair passed. Global routing
left 136 overflows after 79 iterations, so detailed routing, the final database and the GDS were not run.

Clock tree
----------

The tree is built from each clock port through its mux, the group gates and the functional gates, with leaf
clusters of at most 8 sinks, 30 um across, and buffers every 200 um, without dummy loads. It took 25 s. The root
buffers of four gated trees of 64 to 69 flops still drive 16 loads against the fanout limit of 8
(``clkbuf_0_u_loader.tail_clk`` and three more), which neither the tree builder nor repair after it mends. The four core groups meet within 18 ps of each other, and the skew inside a group comes from the
builder's coarse balancing of gated subtrees against each other (the merger's 256 two-flop row gates sit about
0.3 ns after the LK unit's 512-flop template gates):

::

    group      clock     sinks    count      min     mean      max     skew
    bus        bus_clk   registers    291    2.620    2.667    2.725    0.105
    group0     core_clk  registers   1196    3.051    3.355    3.544    0.493
    group1     core_clk  registers   3428    3.044    3.351    3.633    0.589
    group2     core_clk  registers    651    3.135    3.337    3.495    0.361
    group3     core_clk  registers   1084    3.039    3.347    3.611    0.572
    PASS core group mean arrivals spread 0.018 ns (limit 0.100 ns)

At the fast corner the core groups' means lie within 6 ps, and the largest skew in a group is 0.269 ns. With a 10 ps
skew limit the same script fails, as it must.

Repair after the tree
---------------------

Each mode is repaired in a session of its own with both corners loaded and placement parasitics: func (port
buffers, slew, setup, hold), shift, capture and last bist, which times the functional clocks after the test modes'
hold buffers. The first capture run missed setup by 1.189 ns on the group gates' enables (``scan_en`` through nine
levels of fanout buffers to ``u_clock_ctrl.u_bus_gate.u_cell/GATE``), so setup is now repaired in every mode, which
met it with three resized cells. The enables of the group gates also had a slew of 2.66 ns, since the functional
mode holds ``scan_en`` constant. Repair releases it, as the placement stage does.

=========  ==========  ==========  ==========  ==========  ============================
Step       Setup slow  Hold slow   Hold fast   Runtime     Hold buffers (share of area)
=========  ==========  ==========  ==========  ==========  ============================
func       -0.022      0.159       0.038       1.5 min     1,076 (1.72%)
shift      0.207       0.105       0.050       0.5 min     1,097 (1.76%)
capture    0.109       0.105       0.050       0.5 min     1,097 (1.76%)
bist       0.033       0.159       0.050       0.5 min     1,098 (1.76%), 0.40% at macros
=========  ==========  ==========  ==========  ==========  ============================

Slack is in ns. The cell area after the stage is 1,022,407 um2, with 231 input and 232 output port buffers.

Global route
------------

Before routing, 1,649 antenna diodes are placed beside the macros' inputs and the gates that the macros drive. With
the layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, the global router's first pass left 13,130
overflows, almost all on the vertical layers:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          257835        107282           41.61%             1 /  8 / 6327
    Metal4          631679        160755           25.45%             1 /  7 / 6075
    Total          2773592        684032           24.66%            28 / 19 / 13130

Of these, 11,943 lie in gcells with no capacity at all, and 9,175 of them over macros, where Metal1 to Metal4 are
blocked. They are nets that must cross a macro row: the wrappers' logic is placed in the rescue centre, and it
drives pins that face the pin channels (``u_tdesc3.mem_write`` runs from y = 843 um to the macro's pins at 608 um,
across ``u_tdesc3``). About 380 nets lie wholly within the macro columns' width and cross each row of descriptor
memories. The only vertical openings are the 30 um gap between the two columns, the 60 um west margin and the open
area east of the columns.

======================================================  ==========  ===================================
Attempt                                                 Overflow    Outcome
======================================================  ==========  ===================================
as above, 3 iterations                                  13,130      reference
routability-driven global placement                     12,465      kept out
adjustments 0.2, 0.2, 0.1, 0.1 on that placement        8,632       Metal2 still 5,805
the alternative router (``-use_cugr``), same placement  8,230 nets  kept out
gap between the macro columns 150 um                    13,213      kept out
gap between the macro columns 180 um                    18,100      kept out, ``u_kpos`` closes the gap
100 iterations, the stage's own run                     136         wirelength +33%, the stage fails
======================================================  ==========  ===================================

The stage's own run (``make grt``, 100 iterations at most, 40 minutes) stopped at iteration 79 with 136 overflows
left, spread over all layers, and failed with GRT-0116 as it must. The router closed the rest with detours: the
wirelength went from 6,175,598 um after the first pass to 8,248,622 um.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          257835        123200           47.78%             0 /  1 / 38
    Metal4          631679        178121           28.20%             0 /  1 / 53
    Total          2773592        918517           33.12%             3 /  3 / 136
    [ERROR GRT-0116] Global routing finished with congestion.

Two changes would remove the cause rather than detour around it: regions that keep each wrapper's logic in the pin
channel of its macro, with the channels open at both ends, and streets through the macro rows (between each pair of
columns and beside ``u_kpos``). Both are floorplan and placement work. Timing at global route was not reached, since
the stage stops at the overflow before its repair.

Not run: detailed routing, the final database and GDS, extraction, and the sign-off timing and layout checks.
