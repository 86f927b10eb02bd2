Runs
====

Each row is one run of the flow or of the sign-off command that decided something. The records beside this table give
the tool's lines, the diagnosis and the fix. Slack is at the slow corner with 5% derate and the specification's
uncertainty, from the flow's own report after detailed placement with estimated parasitics (no clock tree yet, so
hold is with ideal clocks). From route-1 on, slack is after the clock tree at both corners, and hold is the worst of
the four modes. Route-3 gives the routed run's figures at global route, and signoff-1 gives sign-off's on the routed design, with
its own extraction.

===========  ========  ==============  ========  =========  =========  ========  =====  ==============================
Run          Commit    Stage reached   WNS (ns)  TNS (ns)   Hold (ns)  Overflow  DRC    Area
===========  ========  ==============  ========  =========  =========  ========  =====  ==============================
trial-1      cfc0638   detailed place  -6.305    -2,550     -0.577     not run   not    core 3,099.84 x 1,549.80 um,
                                                                                 run    49% utilization, 43,130 logic
                                                                                        cells
trial-2      5f450f8   detailed place  -4.736    -1,412     -0.557     not run   not    core 3,077.28 x 1,538.46 um,
                                                                                 run    49.5% utilization, 38,711
                                                                                        logic cells
trial-3      959c13f   detailed place  -4.165    -1,663     -0.563     not run   not    core 3,069.60 x 1,534.68 um,
                                                                                 run    49.7% utilization, 37,848
                                                                                        logic cells
trial-4      aeb3990   detailed place  -0.045    -0.090     -0.563     not run   not    core 3,069.60 x 1,534.68 um,
                                                                                 run    50% utilization, setup repair
                                                                                        at placement
trial-5      ac9f816   detailed place  -0.091    -0.317     -0.542     not run   not    core 3,069.60 x 1,534.68 um,
                                                                                 run    49.7% utilization, 37,863
                                                                                        logic cells, scan groups
                                                                                        balanced
synth-1      fb172f1   detailed place  -0.096    -0.669     -0.564     not run   not    core 3,061.92 x 1,530.90 um,
                                                                                 run    49% utilization, 36,008 logic
                                                                                        cells, 1,078 ties
route-1      80bbaa9   global route    +0.033    0          +0.050     136       not    1,022,407 um2 of cells,
                                                                                 run    hold buffers 1.76%
route-2      63c2583   global route    -1.614    -95        -0.708     0         not    983,613 um2 of cells after the
                                                                                 run    tree, hold buffers 2.37%;
                                                                                        reroute after repair congested
tree-1       870fa0c   clock tree      -0.304    -1.173     +0.050     not run   not    clock nets within the fanout
                                                                                 run    limit of 8
tree-2       7ed80df   clock tree      -0.153    -0.153     +0.045     not run   not    906,672 um2 of cells after the
                                                                                 run    tree, hold buffers 1.37%;
                                                                                        register skew in a group 0.19
                                                                                        to 0.23 ns, latency 2.6 to
                                                                                        2.8 ns
tree-3       e03b8ff   clock tree      -3.057    -481       +0.050     not run   not    7,181 tree cells; in-group skew
                                                                                 run    0.20 to 0.24 ns at the tree,
                                                                                        0.62 ns in group 2 after
                                                                                        repair; port registers 0.50
                                                                                        ns (test_clk); hold buffers
                                                                                        5.48%
grt-1        9a55198   global route    -2.408    -239       -0.325     0         not    estimate before repair at
                       estimate,                                                 run    global route on tree-2; a
                       before repair                                                    slew repair on a first global
                                                                                        route in the tree stage gave
                                                                                        -2.174 ns, not adopted
route-3      da09db1   GDS             -1.218    -29        -0.082     0         1      at global route; 935,472 um2
                                                                                 short  of cells, hold buffers
                                                                                        2.72%, 91 antenna nets after
                                                                                        routing
signoff-1    da09db1   sign-off, both  -7.554    -3,163     -0.820     0         clean  sign-off fails routing,
                       variants                                                         antenna, lvs, slack, clocks,
                                                                                        electrical; IR drop 0.27%
bench-1      5f450f8   bench, mutants  not run   not run    not run    not run   not    11 of 11 runs pass, mutants
                                                                                 run    pass (see bench-1)
bench-2      c5efee2   bench,          not run   not run    not run    not run   not    12 of 12 runs pass, coverage
                       coverage,                                                 run    and mutants pass (see bench-2)
                       mutants
netlist-1    ad0794e   netlist checks  not run   not run    not run    not run   not    placed database of aeb3990:
                                                                                 run    scan shift and four-state
                                                                                        pass, BIST fail register
                                                                                        missing, activity 27.12%
netlist-2    fddc910   detailed place  -0.023    -0.033     -0.555     not run   not    5 of 5 netlist checks pass
                       netlist checks                                            run    on the placed database
eco-1        60fbdd8   routing ECO,    not run   not run    not run    not run   2      route-3's routed database,
                       stopped in                                                       antenna nets 91 to 5 in two
                       round 3                                                          rounds with 246 diodes; the
                                                                                        Metal5 short stays
crossings-1  a2a871f   detailed place  -0.076    -0.560     -0.559     not run   not    core 3,069.60 x 1,534.68 um,
                                                                                 run    49% utilization, 36,223 logic
                                                                                        cells, 6,858 flip-flops;
                                                                                        crossings registered, reset
                                                                                        released by region
sizing-1     285b204   detailed place  -0.065    -0.494     -0.502     not run   not    two pixel lanes: 42,296 cells
                                                                                 run    synthesized, core 3,047.04 x
                                                                                        1,523.34 um, 47.2% placed;
                                                                                        scan groups 1,544 to 1,565
bench-3      53e03e1   bench,          not run   not run    not run    not run   not    two lanes: 11 of 12 runs pass,
                       coverage,                                                 run    shift open; mutants 28 of 30
                       mutants                                                          and 17 of 20; lane count
                                                                                        measured (see bench-3)
floorplan-1  ffc0773   detailed place  -0.056    -0.192     -0.514     0         not    core 2,940.96 x 1,470.42 um,
                                                                                 run    51.5% at placement; memories
                                                                                        in rows at the north and south
                                                                                        edges, LK region east; global
                                                                                        route of the placement
bench-4      4d4bdec   bench,          not run   not run    not run    not run   not    12 of 12 runs pass with the
                       coverage,                                                 run    window, held-pin and BIST
                       mutants                                                          fault tests; mutants 28 of
                                                                                        30 and 16 of 20 (see bench-4)
wiremodel-1  0e2ae61   final stage on  -7.665    -3,557     -0.854     not run   not    route-3's layout; the fitted
                       route-3's                                                 run    wire model's global-route
                       routed                                                           estimate reads -7.722 ns
                       database                                                         against -7.665 extracted;
                                                                                        repair trials at placement
                                                                                        and global route
grt-2        84b7094   global route    -0.839    -35.7      +0.050     0         not    two lanes, fitted wire model,
                                                                                 run    floorplan by data flow, tree-3;
                                                                                        -2.269 ns on a fresh global
                                                                                        route (rebuffer chains in the
                                                                                        LK solver); hold buffers 1.65%
crossings-2  3855e1d   detailed place  -1.491    -106.8     not run    not run   not    write ready registered on the
                                                                                 run    LK side, BIST compare in the
                                                                                        wrappers, lane sum registered
grt-3        1e319e6   global route    -0.857    -33.8      +0.050     0         not    rebuffer chains removed;
                                                                                 run    -0.861 ns on a fresh global
                                                                                        route (the solver's MAC adder
                                                                                        mapped as a carry chain);
                                                                                        fresh-route hold -0.134 ns
                                                                                        in shift; hold buffers 1.82%
grt-4        6a56ec3   global route    -0.319    -6.4       +0.050     0         not    MAC module, stream pins in the
                                                                                 run    middle channel, scan_en split,
                                                                                        hold at global route in every
                                                                                        mode; fresh-route figures
grt-5        9f5568f   global route    -1.608    -64.7      +0.013     0         not    clock balance pass on a global
                                                                                 run    route (3 cells); shift hold
                                                                                        buffers on a long bus input
grt-6        34d164f   global route    -0.500    -9.9       +0.047     0         not    MAC mapped for least delay;
                                                                                 run    divider step worst; 46,723
                                                                                        cells; fresh-route figures
grt-7        9a058b7   global route    -0.499    -9.8       +0.043     0         not    repair after hold in every
                                                                                 run    session; capture -0.108 ns;
                                                                                        no slew miss in func
grt-8        53e674c   global route    not run   not run    not run    0         not    divider step module, strong
                                                                                 run    reset trees; stopped: bus gate
                                                                                        306 um from its buffer
grt-9        8e354da   global route    -1.643    -328.9     -0.215     0         not    gate buffers beside their
                                                                                 run    gates; merger row gates worst
grt-10       504e5c1   global route    -2.755    -626.4     +0.039     0         not    test modes repair hold only;
                                                                                 run    merger read detoured round
                                                                                        congestion; 34 slew misses
grt-11       02e7cf7   global route    +0.005    0          +0.051     0         not    merger's owner read a cycle
                                                                                 run    ahead; 48,891 cells; 4 slew
                                                                                        misses
grt-12       c73450d   global route    +0.153    0          +0.052     0         not    second func session at global
                                                                                 run    route; 3 slew misses
grt-13       1d3e339   global route    +0.165    0          +0.049     0         not    slew repair 35% inside the
                                                                                 run    limit at global route; no
                                                                                        slew miss; RTL frozen
route-4      1d3e339   final stage     +0.389    0          -0.037     0         not    first detailed route of the
                                                                                 run    frozen RTL: no routing
                                                                                        violation, 47 antenna nets;
                                                                                        flow's extraction, func
signoff-2    1f87792   sign-off on     +0.579    0          -0.020     not run   clean  route-4's layout, drc and lvs
                       route-4's                                                        in runs of their own: setup
                       layout                                                           met everywhere, LVS clean,
                                                                                        4 hold misses into u_win2,
                                                                                        47 antenna nets
handoff-1    3029d56   hand-off views  not run   not run    not run    not run   not    route-4's layout: models
                       on route-4's                                              run    within 0.020 ns of the block
                       layout                                                           without derates at every
                                                                                        corner; rebuilt views equal
eco-2        7452ccb   ECO stage on    +0.382    0          +0.024     not run   not    trial of the ECO stage on
                       route-4's                                                 run    route-4's database: 47
                       database                                                         antenna nets and -0.037 ns
                                                                                        hold to none and +0.024 ns in
                                                                                        two rounds
route-5      7452ccb   final stage     +0.288    0          +0.023     0         not    clean build with the macros'
                                                                                 run    hold margin, credit diodes and
                                                                                        five taps: 18 antenna nets and
                                                                                        +0.016 ns after routing, none
                                                                                        and +0.023 ns after one ECO
                                                                                        round; flow's extraction
eco-3        a22b8b7   ECO stage on    not run   not run    +0.023     not run   not    slew repair in the ECO on
                       route-5's                                                 run    route-5's database: 51 pins
                       database                                                         over the slew limit after
                                                                                        its first round; stopped and
                                                                                        reverted
eco-4        none      ECO stage on    not run   not run    +0.022     not run   not    130 diodes far from their
                       route-5's                                                 run    gates moved beside them: both
                       database                                                         memory pins within their slew
                                                                                        limit, 47 diodes still far;
                                                                                        stopped, not committed
signoff-3    b7ddb49   sign-off on     +0.528    0          +0.051     not run   clean  whole run in both variants:
                       route-5's                                                        29 checks pass, electrical
                       layout                                                           fails at two memory pins
route-6      6d92991   final stage     +0.453    0          +0.023     0         not    clean clone, credit diodes at
                                                                                 run    their pins: no slew miss, 18
                                                                                        antenna nets after routing,
                                                                                        none after one ECO round with
                                                                                        diodes on long wires; flow's
                                                                                        extraction
skew-1       f1531a2   global route    +0.170    0          +0.051     not run   not    tree balanced on a global
                       (branch                                                   run    route: group skew 0.18 to
                       skew-trial)                                                      0.24 ns on a fresh route,
                                                                                        against up to 0.449 ns;
                                                                                        not routed
skew-2       1868f92   global route    +0.151    0          +0.050     0         not    leaf nets split at memory
                                                                                 run    rows, tree balanced on a
                                                                                        global route: group skew
                                                                                        0.214 to 0.250 ns on a fresh
                                                                                        route, against up to
                                                                                        0.431 ns; not routed
signoff-4    8b5f2f2   sign-off on     +0.703    0          +0.054     not run   clean  timing met everywhere, drc
                       route-6's                                                        and lvs clean; netlist checks
                       layout                                                           stopped on 19 diode names
release-1    c8c64ee   sign-off on     +0.703    0          +0.054     not run   clean  SIGNOFF PASS in both variants
                       route-6's                                                        with the release bars, 32
                       layout                                                           checks each
spare-1      7a2004f   clock tree      +0.186    0          +0.050     not run   not    500 spare cells at 50 sites,
                                                                                 run    utilization 51.7% placed,
                                                                                        948,819 um2 of cells after the
                                                                                        tree; 6 of 6 netlist checks
                                                                                        pass
handoff-2    45bb78b   hand-off        not run   not run    not run    not run   not    placed database of a build of
                       views on a                                                run    04cad1e, estimated parasitics:
                       placed                                                           nine fitted models read the
                       database                                                         block's slack at every port
                                                                                        to 0.1 ps; not yet routed
repeat-1     9afb116   global route    +0.163    0          +0.050     0         not    three builds from empty
                       in three                                                  run    folders, two at six threads
                       builds                                                           and one at ten: the same DEF
                                                                                        at every stage to global
                                                                                        route; 960 hold buffers
route-7      4a49571   detailed        +0.048    0          +0.050     0         not    candidate of release 1.1
                       routing,                                                  run    with spares: detailed
                       stopped                                                          routing stopped on congested
                                                                                        guides at 12a1a68; at
                                                                                        5fe52e8 513 violations left
                                                                                        after 11 passes, stopped;
                                                                                        fresh route setup -0.552 ns;
                                                                                        its last violations lie at
                                                                                        the tap stripes' rail stacks
route-8      3c4254a   detailed        +0.113    0          +0.050     0         not    5-cut rail stacks under the
             to        routing, ECO                                              run    tap stripes and no mirroring
             f691291   stage                                                            at placement: 1 h 39 min to
                       started                                                          global route, 6 extra
                                                                                        iterations, 1,104 hold
                                                                                        buffers, 977,644 um² cells;
                                                                                        routed with no violation in
                                                                                        27 passes, setup +0.403 ns,
                                                                                        hold +0.025 ns; skew 0.198
                                                                                        to 0.259 ns after the ECO
                                                                                        balance; two ECO faults fixed
record-1     b7715b0   GDS, sign-off   +0.624    0          +0.041     0         clean  the candidate from an empty
                       in both                                                          folder at 14 threads in
                       variants                                                         5 h 12 min, the same DEF as
                                                                                        route-8's builds; group skew
                                                                                        0.198 to 0.262 ns; 995,184 um²
                                                                                        cells; parasitics fails on
                                                                                        one spare tie net
rescue-1     231297a   bench on the    not run   not run    not run    not run   not    rescue K + 17 cycles a track
                       RTL                                                       run    at most; worst frame 152,845
                                                                                        cycles, the last lost track
                                                                                        waiting 722 for the scan
lanes-1      231297a,  bench on the    not run   not run    not run    not run   not    cycles a track 576.0, 396.0,
             04b6e13   RTL at 2, 3                                               run    480.0 at two, three and four
                       and 4 lanes                                                      lanes before the LK slot
                                                                                        mend, 576.0, 396.0, 288.0
                                                                                        after; 48,877, 55,744 and
                                                                                        56,687 cells synthesized
parasitics-  231297a   detailed        +0.403    0          +0.025     0         not    record-1's 8_route again from
1            to        route, ECO                                                run    an empty folder; one net in
             00e8809   balance, final                                                   parts, routed again into the
                       stage on it                                                      same wire; whole once its
                                                                                        end-to-end segments are joined
                                                                                        in the final stage, and
                                                                                        sign-off's parasitics check
                                                                                        passes on it
===========  ========  ==============  ========  =========  =========  ========  =====  ==============================

Records:

- ``trial-1.rst``: first placement of the full design.
- ``trial-2.rst``: placement after the solver's carry-save multiply-accumulate.
- ``trial-3.rst``: the continuous-integration run after the LK unit's retiming.
- ``trial-4.rst``: setup repair added to the placement stage.
- ``trial-5.rst``: the scan groups balanced by spreading the LK unit's registers over the group clocks.
- ``synth-1.rst``: logic optimization ahead of the delay mapping, and tie cells shared after global placement.
- ``route-2.rst``: 180 um streets between the macros and smaller layer adjustments; the first global route has no overflow, the reroute after repair is congested.
- ``tree-1.rst``: clock nets split to the fanout limit after the tree.
- ``tree-2.rst``: a tree of ``buf_8`` without the builder's latency balancing, and delay cells in front of the early branches.
- ``route-3.rst``: the first detailed route and GDS, and the global route stage without its closing reroute.
- ``signoff-1.rst``: the whole sign-off run in both power variants on the routed design.
- ``grt-1.rst``: why setup is worse at global route than after the tree (detours round the macro rows), and a repair on a first global route in the clock tree stage, tried and not adopted.
- ``bench-1.rst``: the bench and the mutants on the full RTL.
- ``bench-2.rst``: track_cycles at the result port, mutant survivors and coverage.
- ``netlist-1.rst``: the netlist checks on the placed database.
- ``netlist-2.rst``: the netlist checks after the group balance and with the BIST fail register kept.
- ``route-1.rst``: the clock tree, repair in every mode, and the first global route.
- ``eco-1.rst``: antenna repair and the short's reroute on the routed database, stopped in its third round.
- ``crossings-1.rst``: the long and failing crossings of route-3 by unit, registers at the crossings that lacked
  them, and the core reset released by a register in each region.
- ``sizing-1.rst``: synthesis and the sustained run at two, three and four pixel lanes, two lanes chosen by size, the
  scan groups rebalanced at two lanes, and the ``left_window`` term.
- ``bench-3.rst``: the lane count measured at the ports, the bench at two lanes, and tests for the registered
  crossings, the reset release registers and the track table port.
- ``floorplan-1.rst``: the memories in rows at the north and south edges with the LK region between the window
  memories, the bus stages placed by their pins, fences tried, the placement density from global routes of the
  placement, and the crossings left.
- ``tree-3.rst``: the clock tree on the new wire model, with port buffers, buffers below the clock gates, leaf
  splits and the clock nets' routing rules.
- ``bench-4.rst``: window writes at every phase of the LK unit's reads, a BIST request held through a core reset,
  and ``bist_fail`` at the end of a run with a fault that only the last read finds.
- ``wiremodel-1.rst``: the wire model fitted to sign-off's extraction, the final stage's corner scale, and the
  repair settings derived from them.
- ``crossings-2.rst``: the LK unit's registered write ready, the BIST compare in each wrapper and the lane sum
  register, placed.
- ``grt-2.rst``: the whole flow to global route with two lanes, the fitted wire model, the new floorplan and clock
  tree, and the timing on a fresh global route.
- ``grt-3.rst``: the rebuffer chains taken out after each setup repair, and the detours of nets round the macro
  rows on a global route with the clock arrivals they cause.
- ``grt-4.rst``: the solver's multiply-accumulate mapped on its own, the stream pins in the middle channel, the split
  ``scan_en`` and hold repaired at global route in every mode.
- ``grt-5.rst``: grt-5 to grt-7, the clock balance pass on a global route, the MAC mapped for least delay, and repair
  after hold at global route.
- ``grt-8.rst``: grt-8 to grt-10, the divider step in a module of its own, strong buffers in the reset trees, clock
  gate buffers kept beside their gates, and the merger's row gates on fresh global routes.
- ``grt-11.rst``: grt-11 to grt-13, the merger's owner read a cycle ahead, a second func session at global route and
  slew repair with room for route changes.
- ``route-4.rst``: the first detailed route of the frozen RTL and sign-off on it without drc and lvs (signoff-2).
- ``handoff-1.rst``: the hand-off views on route-4's layout, the timing models written without driving cells, and
  the integrator's timing compared with the block's own.
- ``eco-2.rst``: the ECO stage tried on route-4's database, and the three faults of the stage that it found.
- ``route-5.rst``: the causes of route-4's hold and antenna misses, their fixes in the global-route and routing
  stages, the clean build with its ECO round, and eco-3's try at the two memory pins over their slew limit.
- ``signoff-3.rst``: the whole sign-off run in both variants on route-5's layout.
- ``route-6.rst``: credit diodes at their gate pins, diodes on the longest wire of a net that keeps breaking the
  antenna rule, and the rebuild with the diodes renamed.
- ``skew-1.rst``: why register skew within a group grows from the tree stage to the routed layout, and a tree stage
  balanced on a global route, tried up to global route.
- ``skew-2.rst``: leaf clock nets split at the memory rows, the tree stage balanced on a global route, the routed
  balance taking delay out of late branches, and the cause of the missing-route warnings, up to global route.
- ``signoff-4.rst``: the whole sign-off run on route-6, and the diode names that stopped its netlist checks.
- ``release-1.rst``: release 1.0, its verdicts, times and files.
- ``spare-1.rst``: spare cells placed after global placement, built to the clock tree with and without them.
- ``handoff-2.rst``: how OpenSTA derates a model's arcs and what ``write_timing_model`` writes, the fitted models of
  ``func``, ``shift`` and ``capture``, and their rehearsal on a placed database.
- ``repeat-1.rst``: why two builds of one commit differed from global placement on (the bus registers ordered by
  their handles), the fix, and three builds from empty folders compared stage by stage to global route.
- ``route-7.rst``: the candidate of release 1.1 with spare cells, the congested guides that stopped its detailed
  routing and the routing stage's full route after the diodes, and the ECO stage's clock balance and setup repair.
- ``route-8.rst``: the rail stacks narrowed under the tap stripes, their drop and current density beside the old
  ones, the placer's mirroring step that did not repeat, the build of the candidate with both changes, its
  detailed routing at eight and six threads, and the ECO stage's balance and the two faults of its first round.
- ``record-1.rst``: the candidate of release 1.1 built from an empty folder at the release's thread count, its
  stage digests beside route-8's builds, its ECO stage, and its record run.
- ``rescue-1.rst``: the rescue unit's cycles a track outside the comparisons, the merger's hand-over and the rescue
  scan's wait, measured on the RTL with frames whose tracks all go to rescue and with the plan's worst frame.
- ``lanes-1.rst``: the sustained workload built at two, three and four pixel lanes (``make lanes``), which missed 300
  cycles a track at four lanes until the LK unit's slot schedule was mended, and the lane table's synthesis.
- ``parasitics-1.rst``: the tie net that sign-off's extraction read in two parts, the attempts on its wire, and the
  final stage's join of its end-to-end segments.
