Skew-2: leaf clock nets split at the memory rows, and the tree balanced on a global route
==========================================================================================

Run skew-2 builds the tree stage and the global-route stage at 1868f92 with four threads, on a copy of the placed
database of a build of 04cad1e from an empty folder. The build ran before one comment in ``flow/cts.tcl`` was
reworded, and its commands are those of 1868f92. That build's own tree and global-route stages are the unchanged
flow that the figures are set against. Every skew figure is from ``scripts/clock_tree_report.tcl`` at the slow,
typical and fast corners, in ``func`` for ``core_clk`` and ``bus_clk`` and in ``shift`` for ``test_clk``, on the
placement estimate (``CHECK_PLACEMENT=1``) and on a fresh global route with the routing stages' rules
(``CHECK_GLOBAL_ROUTE=1``).

Cause
-----

Run skew-1 found two causes of the group skew on route-6. A leaf clock net with registers on both sides of a memory
row cannot cross the row on Metal2 or Metal4, which the macros block, so it runs round the row's end. The tree stage
balanced on the placement estimate, which draws such a net straight across, so these branches got the full delay
chain of the others and arrived late after routing. Extraction then spreads each group by another 0.01 to 0.08 ns,
because its wire capacitance varies with a wire's neighbours and the estimate's does not.

Fix
---

After ``clock_tree_synthesis`` the tree stage checks every clock net that clocks registers or macros against the
macros' boxes with their halo, which it takes from the floorplan's placement blockages (the two window memories of a
row, whose halos touch, count as one box). Loads on both sides of a box and within its span are parted at its centre
line. The leaf buffer is then copied onto its own parent net for each further side and placed at that side's centre,
so no level is added, and the original moves to the centre of its own side. This runs ahead of the split by fanout and
span. On this placement six leaf nets were split, and none crosses a row at the end of the stage::

    clknet_5_27__leaf_gclk\[0\] across a memory row, loads by side: 3 3
    clknet_4_1__leaf_gclk\[2\] across a memory row, loads by side: 1 3
    clknet_4_8__leaf_u_merge.result_clk across a memory row, loads by side: 3 1
    gave the sides of 6 clock nets across a memory row their own drivers with 6 buffers
    clock nets with loads on both sides of a memory row: 0

The tree stage's four balance passes now time the tree on a global route of the design with the routing stages'
layer adjustments (``estimate_parasitics -global_routing``), not on the placement estimate. The tree is legalized once
before the first pass, because ``insert_buffer`` on global-route parasitics legalizes each new cell, and the legalizer
stopped the session with a floating-point exception in ``Opendp::pointOffMacro`` until it had run once. The routed
balance at the start of the global-route stage now also takes delay out of branches that arrive later than its target
(the 90th percentile of the core registers' routed arrivals). It steps a delay cell above such a branch down to a
smaller one, or removes it, as long as the branch's earliest register stays inside the balance window::

    balance pass routed: 31 early branches below ^u_clock_ctrl\.u_group\d+_gate\.u_cell$, target 4.054 ns
    balance pass routed: 14 delay cells to step down below ^u_clock_ctrl\.u_group\d+_gate\.u_cell$
    balance pass routed: 12 delay cells made smaller, 2 removed

None of the 31 early branches got a delay cell. Each lies so close under the window that the smallest cell
(``sg13g2_buf_2``, 0.12 ns) would have overshot the window's centre or taken its latest register past the target.

The warnings of missing routes
------------------------------

The trial of skew-1 warned of 137 pins without a route in its second to fourth global routes. The message is
EST-0026, and this build gave 35 of them in each pass after the first, on the same pins every time: 31 memory pins
tied through shared tie cells (``A_BM``, ``A_DLY``) and four memory clock pins on two of the split leaf nets::

    [WARNING EST-0026] Missing route to pin u_kdesc0.u_macro/A_BM[8] in net _00661_.
    [WARNING EST-0026] Missing route to pin u_kdesc2.u_macro/A_CLK in net clkside_net_3.

Each of these nets has a cell that the legalization after a pass can move, a shared tie cell or a copied leaf buffer.
A session on the unchanged flow's tree database with a marker after each command showed where the warnings come
from. After the first route and its estimate there were none. Tie cells moved by 5 um and legalized gave 39 warnings
inside the next ``global_route`` call, and none from the estimate and the timing after it, with or without the stored
guides cleared first (``grt::clear_route_guides``, which the build used and which changed nothing). They are printed
while the router still holds the changed nets' old routes, which miss the moved pins, before it routes them again.
The build runs the same commands, so the estimate that each balance pass read had a wire at every pin. The same
session with the route opened incrementally before the changes (``global_route -start_incremental``) and closed after
them gave no warning at all.

The tree stage was changed that way at 985da96: each pass opens an incremental route before it inserts delay cells
and closes it after legalizing. That commit was built to ``6_1_cts`` only. It gave no EST-0026, 2,080 delay cells
against 2,126, and on a fresh global route at the slow corner groups 0 to 3 read 0.252, 0.258, 0.208 and 0.246 ns
against 0.254, 0.206, 0.247 and 0.236 ns for this build's ``6_1_cts``.

Results
-------

On a fresh global route at the slow corner the global-route stage now reads 0.215, 0.250, 0.242 and 0.214 ns in
groups 0 to 3, against 0.327, 0.431, 0.242 and 0.363 ns for the unchanged flow, and the bus registers 0.092 ns against
0.228 ns. Every group is within the specification's 0.30 ns there, but groups 1 and 2 stay about 0.05 ns above the aim
of 0.20 ns. The routed balance lifts no early branch that lies just under its window, and it cannot lower a late
branch that has no delay cell above it. On the placement estimate the tree stage now reads groups 1 and 3 over the
limit (0.358 and 0.389 ns), because those branches are balanced for the wires that the router lays. The ``shift``
figures are within 0.01 ns of ``func``'s, since ``test_clk`` takes the same tree below the muxes. In every view of this
build the group means lie within 0.023 ns of each other, the clock-pin slew at the typical corner is at most
0.099 ns, and the port registers stay within their limits of their clock's mean.

Register skew in ``func`` (ns):

========================  ======  =========  ======  ======  ======  ======  ======
View                      Corner  Flow       Group0  Group1  Group2  Group3  Bus
========================  ======  =========  ======  ======  ======  ======  ======
``6_cts``, placement      slow    unchanged  0.252   0.218   0.208   0.249   0.182
``6_cts``, placement      slow    skew-2     0.255   0.358   0.219   0.389   0.102
``6_cts``, placement      typ     unchanged  0.162   0.147   0.135   0.151   0.108
``6_cts``, placement      typ     skew-2     0.165   0.230   0.155   0.253   0.076
``6_cts``, placement      fast    unchanged  0.125   0.121   0.117   0.108   0.064
``6_cts``, placement      fast    skew-2     0.132   0.171   0.137   0.192   0.075
``6_cts``, fresh route    slow    unchanged  0.265   0.473   0.222   0.388   0.217
``6_cts``, fresh route    slow    skew-2     0.270   0.206   0.244   0.265   0.087
``6_cts``, fresh route    typ     unchanged  0.166   0.319   0.138   0.235   0.123
``6_cts``, fresh route    typ     skew-2     0.173   0.138   0.165   0.159   0.063
``6_cts``, fresh route    fast    unchanged  0.123   0.244   0.115   0.154   0.070
``6_cts``, fresh route    fast    skew-2     0.131   0.120   0.136   0.118   0.075
``7_grt``, placement      slow    unchanged  0.318   0.220   0.217   0.267   0.184
``7_grt``, placement      slow    skew-2     0.239   0.395   0.218   0.369   0.102
``7_grt``, placement      typ     unchanged  0.189   0.142   0.137   0.163   0.109
``7_grt``, placement      typ     skew-2     0.165   0.250   0.154   0.239   0.076
``7_grt``, placement      fast    unchanged  0.137   0.118   0.117   0.118   0.065
``7_grt``, placement      fast    skew-2     0.134   0.181   0.136   0.177   0.075
``7_grt``, fresh route    slow    unchanged  0.327   0.431   0.242   0.363   0.228
``7_grt``, fresh route    slow    skew-2     0.215   0.250   0.242   0.214   0.092
``7_grt``, fresh route    typ     unchanged  0.191   0.276   0.147   0.222   0.131
``7_grt``, fresh route    typ     skew-2     0.144   0.153   0.162   0.141   0.078
``7_grt``, fresh route    fast    unchanged  0.132   0.204   0.117   0.149   0.077
``7_grt``, fresh route    fast    skew-2     0.117   0.125   0.135   0.102   0.079
========================  ======  =========  ======  ======  ======  ======  ======

Register skew in ``shift`` (ns):

========================  ======  =========  ======  ======  ======  ======  ======
View                      Corner  Flow       Group0  Group1  Group2  Group3  Bus
========================  ======  =========  ======  ======  ======  ======  ======
``6_cts``, placement      slow    unchanged  0.252   0.218   0.208   0.249   0.182
``6_cts``, placement      slow    skew-2     0.255   0.358   0.219   0.389   0.102
``6_cts``, placement      typ     unchanged  0.162   0.147   0.135   0.151   0.108
``6_cts``, placement      typ     skew-2     0.165   0.230   0.155   0.253   0.076
``6_cts``, placement      fast    unchanged  0.125   0.121   0.117   0.108   0.064
``6_cts``, placement      fast    skew-2     0.132   0.171   0.137   0.192   0.075
``6_cts``, fresh route    slow    unchanged  0.274   0.475   0.228   0.380   0.223
``6_cts``, fresh route    slow    skew-2     0.271   0.202   0.246   0.267   0.088
``6_cts``, fresh route    typ     unchanged  0.175   0.323   0.136   0.229   0.128
``6_cts``, fresh route    typ     skew-2     0.174   0.139   0.166   0.159   0.069
``6_cts``, fresh route    fast    unchanged  0.131   0.229   0.115   0.152   0.074
``6_cts``, fresh route    fast    skew-2     0.131   0.125   0.138   0.118   0.074
``7_grt``, placement      slow    unchanged  0.318   0.220   0.217   0.267   0.184
``7_grt``, placement      slow    skew-2     0.239   0.395   0.218   0.369   0.102
``7_grt``, placement      typ     unchanged  0.189   0.142   0.137   0.163   0.109
``7_grt``, placement      typ     skew-2     0.165   0.250   0.154   0.239   0.076
``7_grt``, placement      fast    unchanged  0.137   0.118   0.117   0.118   0.065
``7_grt``, placement      fast    skew-2     0.134   0.181   0.136   0.177   0.075
``7_grt``, fresh route    slow    unchanged  0.328   0.431   0.240   0.361   0.228
``7_grt``, fresh route    slow    skew-2     0.215   0.248   0.243   0.215   0.091
``7_grt``, fresh route    typ     unchanged  0.191   0.281   0.145   0.219   0.131
``7_grt``, fresh route    typ     skew-2     0.145   0.152   0.164   0.141   0.075
``7_grt``, fresh route    fast    unchanged  0.132   0.203   0.117   0.147   0.077
``7_grt``, fresh route    fast    skew-2     0.117   0.125   0.135   0.100   0.077
========================  ======  =========  ======  ======  ======  ======  ======

Each session's own summary (``build/flow/reports/7_*_summary.txt``, setup at the slow corner and hold at both, in ns)
and its hold buffers. ``7_2_shift`` and ``7_3_capture`` are the last sessions of their modes, and ``7_grt`` the last
of ``func``. ``bist`` has no session at global route.

===============  ========  =========  ==========  ==========  ==========  ==============
Session          Mode      Flow       Setup slow  Hold slow   Hold fast   Hold buffers
===============  ========  =========  ==========  ==========  ==========  ==============
``7_1_grt``      func      unchanged  0.146       0.177       0.051       938 (1.60%)
``7_1_grt``      func      skew-2     0.172       0.170       0.048       921 (1.56%)
``7_2_shift``    shift     unchanged  2.517       0.176       0.048       939 (1.60%)
``7_2_shift``    shift     skew-2     2.496       0.204       0.050       928 (1.57%)
``7_3_capture``  capture   unchanged  0.244       0.176       0.048       939 (1.60%)
``7_3_capture``  capture   skew-2     0.309       0.205       0.050       928 (1.57%)
``7_4_func``     func      unchanged  0.121       0.174       0.044       967 (1.64%)
``7_4_func``     func      skew-2     0.172       0.209       0.051       977 (1.65%)
``7_grt``        func      unchanged  0.178       0.176       0.047       972 (1.65%)
``7_grt``        func      skew-2     0.151       0.208       0.050       983 (1.66%)
===============  ========  =========  ==========  ==========  ==========  ==============

The tree stage took 18 minutes against 10 for the unchanged flow, of which the first session's four global routes
add about 8, and the global-route stage took 80 minutes, on a machine shared with other builds. It put 2,126 delay
cells against 1,963.

What was not checked
--------------------

The layout was not routed in detail or extracted. Extraction added 0.01 to 0.08 ns a group on route-5, so groups 1
and 2, at 0.250 and 0.242 ns on the fresh route, are not shown to stay within 0.30 ns on the final layout, and the
pending row stays open until a routed build reads them. The aim of about 0.20 ns a group on a fresh global route was
not reached in groups 1 and 2. The incremental route of the tree stage (985da96) was built to ``6_1_cts`` only, not
through the repair sessions and the global-route stage. The ``capture`` and ``bist`` modes' skew and the sign-off command
were not run. With ``CHECK_GLOBAL_ROUTE=1`` and a skew limit of
10 ps, the clock tree check failed on this build's ``6_cts``, as it must.

On the repeatable placement with spare cells
--------------------------------------------

The fixes were then built from synthesis with the rest of the present flow: the bus registers ordered by name (run
repeat-1) and the 500 spare cells of run spare-1, whose 50 flops the tree balances with the registers, at 9121901
with six threads. The tree stage split four leaf nets at the memory rows with five buffers, gave no EST-0026 warning,
and ended with no clock net across a row. The same check on a fresh global route read, at the slow corner in
``func`` (ns):

=====================  ======  ======  ======  ======  ======
Stage                  Group0  Group1  Group2  Group3  Bus
=====================  ======  ======  ======  ======  ======
``6_cts``              0.455   0.306   0.294   0.297   0.108
``7_1_grt``            0.302   0.227   0.215   0.308   0.152
``7_4_func``           0.308   0.299   0.217   0.348   0.159
=====================  ======  ======  ======  ======  ======

At the tree stage group 0's latest registers are the loader's frame number (``u_loader.frame_id_q``, 4.676 ns, against
a balance target of 4.525 ns on the stage's own route), so the fresh route lays that branch longer than the
incremental route that the balance read. The routed balance at the start of the global-route stage brings group 0 to
0.302 ns, and groups 0 and 3 stay at about 0.30 ns. The repair sessions after it route the design afresh each time,
and by the fourth group 3 reads 0.348 ns, over the limit, with no balance after the first route to take it back. On
this placement the fix therefore does not reach the aim of 0.20 ns, and groups 0, 1 and 3 leave no room for
extraction. At ``7_1_grt`` the typical corner reads 0.152 to 0.186 ns and ``shift`` within 0.011 ns of ``func``.
The global-route stage ended at setup +0.048 ns and hold +0.050 ns with 1,261 hold buffers (2.08%), after its last
session had read -2.495 ns on its fresh route before repair. The layout was not routed.
