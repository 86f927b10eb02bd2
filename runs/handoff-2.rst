Handoff-2: timing models that bound the block
=============================================

Release 1.0's models, written by ``write_timing_model`` alone, read input setup up to 0.346 ns and output hold up to
0.104 ns above the block's own at the slow corner of route-6, because they carried no on-chip variation and one
clock-to-output an output. They also covered ``func`` only. Run handoff-2 worked out a method on a small design of
its own, then rehearsed ``make handoff``, ``make handoff-copy``, ``make handoff-timing`` and ``make
handoff-timing-bad`` with two threads at 45bb78b on the placed and clock-tree database (``6_cts.odb``) of a build of
04cad1e from an empty folder, with estimated parasitics in place of extraction. That build had not finished routing
within the run, so no model was built from a routed database.

How OpenSTA treats a model
--------------------------

The small design has four scan flops, one input, one output and one clock, placed and routed by a short OpenROAD
script and extracted with the kit's rules. Its model, read by a chip stand-in with the hand-off derates, showed:

- A setup or hold time is not derated. The report gave the model's ``fall_constraint`` of 0.41372 ns as the setup
  time. A clock-to-output is derated as a cell delay: 1.4457 ns in the table became 1.5180 ns late, and for the fall
  1.3504 ns became 1.2829 ns early.
- ``write_timing_model`` sets the derates, port delays and loads aside while it works, takes each setup margin from
  the latest data and the earliest clock, keeps the largest margin over the endpoints, and writes only the latest
  clock-to-output of each output (``search/MakeTimingModel.cc`` of OpenSTA). The ``min_clock_tree_path`` and
  ``max_clock_tree_path`` arcs on the clock pin are not timed.
- A second ``rising_edge`` group on the same pin is dropped without a warning, because OpenSTA keeps the last of two
  arc sets that are alike. With ``sdf_cond`` on one of them both are kept, and hold read the earlier group (1.0929 ns,
  which is 1.1504 ns derated) while setup read the later.
- After ``write_timing_model`` a session's input slews and driving cells no longer held, and output slack moved by
  14 ps. A model written after path searches came out with its clock-to-output 0.1 ns late. The model is therefore
  written in a session of its own before any other timing.

So each setup and hold time must carry the block's own variation, and each clock-to-output must stay nominal, with an
early and a late group. On the small design the fitted model gave the block's own slack at every port to 0.1 ps,
where the model of ``write_timing_model`` alone read 33 ps more input setup slack and 0.335 ns more output hold
slack.

Rehearsal on the placed database
--------------------------------

The rehearsal found four faults, which were mended at 45bb78b. A path search from each port took 112 s for the 470
ports of a mode, and the slack at each port's own vertex takes 2.8 s. ``core_rst_n`` has a setup time for its rising
edge only. Its falling edge in ``func`` ends on a delay bound without clock latency, for which ``write_timing_model``
makes no arc. A doctored arc on ``bus_out_data[0]`` passed the group comparison, because that port was not the group's
worst, so the check now compares every port.

::

    func slow bus_in_data          setup ocv      0.276 to   0.294 ns
    func slow bus_in_data          setup nets     0.005 to   0.007 ns
    func slow bus_out_data         hold  spread  -0.082 to  -0.079 ns
    PASS fast func bus_out          hold  model over the block at 0 of 145 ports by at most 0.0000 ns (allowed 0.0005)
    PASS handoff-timing: every corner passed in every modelled mode
    FAIL slow func bus_out          hold  model over the block at 1 of 145 ports by at most 0.9500 ns (allowed 0.0005): bus_out_data[0] (+0.9500)
    FAIL slow func bus_in           hold  worst: model   1.412 ns, block   0.607 ns, pessimism -0.8054 ns
    PASS handoff-timing-bad: the integrator's session failed on the doctored arc, on release 1.0's model and on TopMetal2

Every port of the nine models read the block's own slack to the 0.1 ps that the check prints, in 8,226 port
comparisons, and hold read the earliest clock-to-output in every output group. The table gives the slow corner in
``func``, worst slack of each group with the derates and budgets. Release 1.0's model was written on route-6, so on
this database it also differs by layout and serves only as the bad case.

====================  =====  ==========  ======================  ===============
Ports                 Check  Block (ns)  Release 1.0 model (ns)  New model (ns)
====================  =====  ==========  ======================  ===============
``bus_in``            setup  1.654       1.571 (-0.083)          1.654 (+0.0000)
``bus_in``            hold   0.607       1.412 (+0.805)          0.607 (+0.0000)
``bus_reset``         setup  1.702       1.115 (-0.587)          1.702 (+0.0000)
``bus_reset``         hold   1.383       2.152 (+0.769)          1.383 (+0.0000)
``bus_out``           setup  3.787       4.173 (+0.386)          3.787 (+0.0000)
``bus_out``           hold   0.125       -0.225 (-0.350)         0.125 (+0.0000)
``stream_in``         setup  1.513       1.501 (-0.012)          1.513 (+0.0000)
``stream_in``         hold   0.807       1.308 (+0.501)          0.807 (+0.0000)
``stream_in_ready``   setup  3.241       3.558 (+0.317)          3.241 (+0.0000)
``stream_in_ready``   hold   0.624       0.406 (-0.218)          0.624 (+0.0000)
``stream_out``        setup  3.522       4.008 (+0.486)          3.522 (+0.0000)
``stream_out``        hold   0.267       0.016 (-0.251)          0.267 (+0.0000)
``stream_out_ready``  setup  1.639       2.239 (+0.600)          1.639 (+0.0000)
``stream_out_ready``  hold   0.971       1.610 (+0.639)          0.971 (+0.0000)
====================  =====  ==========  ======================  ===============

The views took about 6.5 minutes for the twelve mode sessions and 10 minutes for the 27 model sessions, and the
check took 4 minutes for its 18 sessions.

What failed or was not checked
------------------------------

No model was built from a routed database, so ``handoff/`` still holds release 1.0's views and none of the new ones
is committed. ``make handoff``, ``make handoff-timing`` and ``make handoff-timing-bad`` on the routed layout, ``make
model-tables`` for the integration guide and the sign-off command's rebuilt check on the new views were not run. The
pessimism is nil by construction, because the fit uses the stand-in and the constraints that the check uses. The
check therefore shows that the committed models match their layout and that it fails on a wrong model, not that
they bound the block for another driver or load. The rehearsal's extraction was the placement estimate, so its port
nets' share (a few ps) may differ on the routed layout.
