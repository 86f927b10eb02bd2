route-3: the first detailed route and GDS
=========================================

``make signoff`` with eight threads at da09db1, from synthesis, with the balanced clock tree of tree-2. This
record covers the layout stages. The sign-off runs on the same database are in signoff-1.

Global route
------------

Three runs of the global route stage stopped before saving a database, each at a different step. The first, on
the old tree (c7caf2d), repaired setup to -1.670 ns, but the reroute that closes the incremental session stopped
after 50 minutes, although ``-allow_congestion`` was given::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The second, on the balanced tree, stopped inside setup repair, where the router reroutes the changed nets. The
antenna repair had run ahead of the incremental session::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (146, 193) usage=65535 limit=2800

The third moved the antenna repair after the reroute. The reroute then passed and the antenna repair ended with no
violation, but the report after it stopped, because the antenna repair had cleared the routes
(``EST-0005 Run global_route before estimating parasitics``).

The stage now repairs inside the incremental session and saves its database without the closing reroute. Its
figures come from the repair's own parasitics. The routing stage then routes every net again, with overflow
allowed, and repairs antennas on those routes ahead of fill and detailed routing. The stage took 18 minutes,
against 65 minutes for route-2, and the routing stage's global route has no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          488530        165606           33.90%             0 /  0 /  0
    Metal3          722497        227116           31.43%             0 /  0 /  0
    Total          3265466        691874           21.19%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 6240189 um

Antenna repair on those routes found 561 violations and cleared them in five rounds with 515 jumpers and 594
diodes, beside the 1,649 diodes at the macros.

Setup repair at global route stopped at -1.218 ns (44 endpoints), on the LK lane sums. Their net from
``_61011_`` (``sg13g2_nand3_1``) carries 0.147 pF and has a slew of 2.0 ns, so the cell takes 1.58 ns. The stage
leaves 388 slew misses against the 1.0 ns limit, up to 2.71 ns. Repair at global route resized 238 cells for them
and inserted no buffer. grt-1 traces these nets to detours round the macro rows.

Detailed route
--------------

The routing stage took 85 minutes in all: the global route, the antenna repair, fill (152,072 cells, no decap) and
detailed routing on Metal1 to Metal5. The first passes did most of the work, and the last violation stayed
to the end of the 64 passes::

    pass        0       1       2      3     4     7     15    23    49    64
    violations  48,217  15,180  14,462 1,159 598   456   225   4     1     1
    minutes     13.4    9.5     9.2    3.5   1.2   1.0   1.6   0     0     0

The one left is a short on Metal5 between a supply strap and a clock leaf net of the loader's entry gates::

    violation type: Short
        srcs: net:VDD net:clknet_4_1__leaf_u_loader.u_entry3_gate.gclk_o
        bbox = (1480.8200, 1112.0100) - (1481.0200, 1113.2100) on Layer Metal5

The routes total 5.07 m with 447,155 vias, most of it on Metal3 (1.70 m) and Metal2 (1.28 m). After routing,
``check_antennas`` finds 91 nets over the antenna ratio, up to a cumulative 862 on Metal3, because antennas were repaired on the
global routes only and not again after detailed routing. The final database has 34 pins over the fanout limit of
8, all of them drivers of antenna diodes, clock nets among them (``clkbuf_5_31__f_gclk[3]``, 18 loads).

Result
------

=========================================  ==========================  ==========================
Figure                                     route-2 (63c2583)           route-3
=========================================  ==========================  ==========================
Stage reached                              global route, no database   GDS and hand-off views
Global route stage                         65 min, stopped (GRT-0232)  18 min
Setup at global route before repair (ns)   -4.995 (TNS -612)           -2.347 (TNS -206)
Setup at global route after repair (ns)    -1.614 (TNS -95)            -1.218 (TNS -29)
Hold at global route after repair (ns)     not reached                 +0.057 slow, -0.082 fast
Overflow, routing stage's global route     not reached                 0
Detailed routing violations                not reached                 1 (Metal5 short)
Antenna nets after detailed routing        not reached                 91
Cell area                                  983,613 um2 after the tree  935,472 um2
Hold buffers                               2.37%                       1,561, 2.72%, 0.29% at macros
Stage time, synthesis to hand-off views    not reached                 1 h 55 min (8 threads)
=========================================  ==========================  ==========================

The final stage's own timing report read +0.789 ns of setup, because the extraction does not annotate the timer
and the report had no wire parasitics. The final stage and the hand-off views now read the SPEF back after writing
it. After signoff-1, ``make final handoff`` ran again with that change on the same routed database, which wrote
the final database and the GDS again (sign-off was not run again on them) and gave at the slow corner in func::

    slow  setup WNS   -6.310 ns  TNS  -2473.866 ns  hold WNS   -0.680 ns  TNS    -27.415 ns
    fast  setup WNS    2.307 ns  TNS      0.000 ns  hold WNS   -0.615 ns  TNS    -54.839 ns

Sign-off reads -7.554 ns on the same layout (signoff-1), with its capacitance factor of 1.12 at the slow corner.
The hand-off Liberty models are now written with the extracted parasitics, one SPEF for each corner's session.

Not run or open
---------------

The timing figures at sign-off (signoff-1) are far worse than at global route. The flow estimates every wire with
the technology LEF's values (0.515 ohm/um, 0.092 fF/um), while the kit's correlated values are 2.07 ohm/um and
0.173 fF/um, so repair never saw the slews that extraction gives (grt-1 measured the same routes at -5.0 ns with the
kit's values). The clock tree was balanced on those values too: after routing, the loader's write gate drives
0.205 pF at a 1.29 ns slew and its registers are clocked 2 ns after the rest of group 0, which sets the worst hold
path.

Open from this run: the Metal5 short, antenna repair after detailed routing, antenna diodes that count against the
fanout limit, the wire model of every stage before routing, and an ECO stage on the routed database. None was
tried in this run.
