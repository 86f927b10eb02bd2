parasitics-1: the tie net that sign-off's extraction read in two parts
======================================================================

Sign-off's parasitics check failed in both variants of run record-1 on one net, ``spare_inv_19_A``, the tie net of
eight spare-cell inputs near (2,576, 296) um: its extraction fell in two parts at every corner, while drc and lvs
passed on the same GDS. This run rebuilt the layout, looked for the cause on the routed database and put the fix in
the final stage.

The layout again
----------------

The build folder of record-1 was gone, so the candidate's flow (231297a) was run again from an empty folder at
fourteen threads. It reached ``7_grt`` in 1 h 47 min and ``8_route`` in 3 h 12 min, with the DEF digests of record-1
(``7_grt`` 969003c5, ``8_route`` 85506f9b). The databases and reports below are of that build.

Finding the nets
----------------

The database's own disconnected flag cannot find the net. Before extraction no net has it, and after extraction it is
set on 40,578 nets of ``8_route``, ``spare_inv_19_A`` among them. The SPEF can: ``flow/spef_parts.py`` joins each
net's nodes over its resistors and lists every net whose pins then lie in more than one piece. On the 66 MB SPEF of
``8_route`` it took 3 s and listed one net, the same one::

    *D_NET *56817 0.00350533
    *CONN
    *I *114569:A I *D sg13g2_inv_1
    *I *114566:A I *D sg13g2_buf_4
    ...
    *I *114551:L_LO O *D sg13g2_tielo
    *RES
    1 *114551:L_LO *56817:8 40.9328
    ...
    11 *114566:A *56817:60 43.256
    12 *56817:60 *114569:A 41.3552
    13 *56817:60 *56817:73 23.4144

Here ``*114566`` is ``spare_buf4_9`` and ``*114569`` is ``spare_inv_18``. The tie cell reaches the six other
inputs, and these two, on the Metal3 segment from (2,573.28, 304.08) to (2,583.36, 304.08) um, form the second part.

Attempts
--------

The wire is unordered, one path a segment, via or patch, and the extraction orders it. Each attempt below rewrote or
rerouted the wire of ``spare_inv_19_A`` alone and extracted the whole database again:

=====================================================================  ===================================
Change                                                                 Extraction of the net
=====================================================================  ===================================
Routed again from a new global route in the ECO stage's balance        two parts, the same wire
session (9_0_skew, DEF b0f5071d)
Metal3 path added from the mid-segment Via2 to the west end, to the    two parts
east end, or from the west end to the via
Written again as it was                                                two parts
The Metal3 patch at that Via2 left out                                 two parts
The Metal3 segment split at the Via2                                   two parts
The two Metal2 segments that meet end to end at (2,576.16, 296.52) um  one part
written as one segment
The wire's paths written in reverse order                              one part
=====================================================================  ===================================

The Via2 in the middle of the Metal3 segment is therefore not the cause. The two Metal2 segments meet at a junction
that also holds a Via1 and two Metal2 branches, and the extraction joins the net once that junction has one segment
passing through it, or once the paths come in another order. The extraction's ordering of the wire is the tool's; the
shapes are the same in every row, and lvs finds every pin of the net on it.

The attempts in the ECO stage cost two runs of it. Counting nets by the database's flag (2b8c198) would have sent
40,578 nets to the router and was stopped after the first measure. Counting them from the SPEF (95d4e9c) stopped the
balance session at once::

    [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance spare_buf4_9

and, with the spare cell's dont_touch lifted for the reconnection (f4583f1), the net was routed again in 9_0_skew
(24.9 minutes, against 16.8 in record-1) into the same wire and the same two parts.

Fix
---

The final stage (00e8809) runs ``flow/final_parts.tcl`` first, which extracts ``9_eco.odb`` and lists the nets in
parts. ``flow/final.tcl`` then joins the collinear end-to-end segments of one layer in each listed net, with the same
shapes, before it writes the final database, and stops the build if its own extraction still finds a net in parts.
The ECO stage is again that of record-1.

On ``9_0_skew.odb`` taken as the ECO database, both steps took 2.5 minutes::

    nets extracted in parts on 9_eco: 1
      spare_inv_19_A
    spare_inv_19_A: 4 segment pairs joined

The final SPEF then holds no net in parts, and sign-off's parasitics check on that final database passes at every
corner (``signoff run signoff/fte.toml --only parasitics``, 341 s), failing only on the pending row that it no longer
needs::

    FAIL  parasitics   3 of 4 items passed, 341 s
            fail pending/*: nothing fails under the pending row fte:parasitics: remove the row

The ECO stage of record-1 was then started again on ``8_route`` with the final stage's join in place (00e8809). Its
balance session gave record-1's DEF (``9_0_skew`` d87acd6b, 32 minutes) and its first func measure read hold
-0.010 ns, setup +0.398 ns and no routing violation. It had not ended when the work was committed.

Not run here: the rest of that ECO stage and its final stage, any sign-off check on them, the record's renewal
(``make signoff RECORD=1``) and a release run.
