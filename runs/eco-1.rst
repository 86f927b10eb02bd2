eco-1: antenna repair on the detailed routes
============================================

``flow/eco.tcl`` with four threads at 60fbdd8, on the routed database of route-3 (``8_route.odb``). The stage
is reached with ``make eco`` and writes ``9_eco.odb``. The final stage still reads ``8_route.odb``. This run was
stopped at the start of its third round, so it saved no ``9_eco.odb``.

Cause
-----

route-3 left two misses in the routed database. The router ended its 64 passes with one short on Metal5::

    violation type: Short
        srcs: net:VDD net:clknet_4_1__leaf_u_loader.u_entry3_gate.gclk_o
        bbox = (1480.8200, 1112.0100) - (1481.0200, 1113.2100) on Layer Metal5

Antennas were repaired on the global routes only, and the detailed routes of 91 nets then broke the rule again::

    [INFO ANT-0002] Found 91 net violations.
    [INFO ANT-0001] Found 106 pin violations.

The worst cumulative area ratio in that report is 862 on Metal3 (``net1766`` at ``_42478_/A0``), against the
limit of 200. Metal4 has 66 of the violations, Metal3
55 and Metal2 18.

Fix
---

The ECO stage reads the router's DRC report, takes the signal nets of its shorts and destroys their wires, so that
the router routes them again from their guides. It then repairs antennas on the detailed routes in rounds: the
fill is removed, ``repair_antennas`` places diodes beside the gates (every other cell stays where it is), the rows
are filled again and ``detailed_route`` routes the changed nets. A round ends with ``check_antennas``, and the
stage stops after the round that finds no violation, or after three rounds.

Two orders matter. The shorted nets lose their wires after the first antenna repair and not before, because the
antenna check builds wires from the guides for a net without wires, and on a routed database it leaves them in
place. Jumpers are not used (``-diode_only``), since they change only the guides of nets that keep their wires.
The first round's repair::

    [INFO GRT-0012] Found 91 antenna violations.
    [INFO GRT-0015] Inserted 212 diodes.

Each round costs a full pass of the router's pin access and first passes, and the router then spent most of the
round on the one short that it could not clear. The first round took about 20 minutes and the second about 29 with
four threads. The third round was stopped at its start, after 50 minutes, to keep to the time allowed for the
run.

The shorted clock net was routed again in each round and ended against the same VDD strap each time, only at
another place along it::

    violation type: Short
        srcs: net:VDD net:clknet_4_1__leaf_u_loader.u_entry3_gate.gclk_o
        bbox = (1451.3000, 1112.0100) - (1451.5000, 1113.2100) on Layer Metal5
    violation type: Short
        srcs: net:VDD net:clknet_4_1__leaf_u_loader.u_entry3_gate.gclk_o
        bbox = (1448.0200, 1112.0100) - (1448.2200, 1113.2100) on Layer Metal5

The net's guides run east on Metal3 in the global-routing row from y = 1108.8 to 1116.0 um, and the strap
(y = 1112.01 to 1113.21 um) lies along that row. Rerouting inside the same guides does not clear the short. The
next attempt must give the net new guides off that row, or route it without the strap's row on Metal5.

Result
------

=========================================  ==================  ==================  ==================
Figure                                     route-3             after round 1       after round 2
=========================================  ==================  ==================  ==================
Antenna nets (``check_antennas``)          91                  12                  5
Worst cumulative area ratio (limit 200)    862 (Metal3)        700 (Metal4)        558 (Metal4)
Diodes inserted by the ECO                 none                212                 246
Detailed routing violations                1 short             1 short             2 shorts
Pins over the fanout limit of 8            34                  not measured        not measured
=========================================  ==================  ==================  ==================

The fanout figure of route-3 comes from ``reports/9_eco_fanout_before.txt`` (slow corner, functional
constraints), and equals that of the final stage. The stage reports fanout again only at its end, which this run
did not reach. Every diode is a load on its net, and the ECO put 246 diodes on the nets of both rounds, so the
count is expected to rise. Diode loads on clock nets need the same check.

Not run
-------

The stage did not finish, so there is no ``9_eco.odb``. No extraction, timing, sign-off or GDS was run on the
ECO's result. The diodes add load to the repaired nets, so the timing after the ECO is not known. The final stage, the hand-off views and the
GDS still come from ``8_route.odb``.
