rescue-1: rescue cycles a track and the worst frame on the RTL
==============================================================

The plan gave the rescue unit's time outside its K comparisons only as an estimate of 8 cycles a track, and no bench run
measured it. This run measures it on the RTL of 231297a with the top-level testbench, built by Verilator as
``tb/bist_fault.sh`` builds it but with the kit's SRAM models unchanged, at two threads. A probe module (not committed)
instantiates ``fte_tb`` and prints the core cycle of every FRAME_START and FRAME_END taken, every LK result, every track
that the rescue unit takes (``u_rescue.accept``) and every report (``u_rescue.done_valid_o``), and every result and
trailer on ``m_axis``. Two cases were built into the build folder with the stream builder and the reference model of
``model/gen_cases.py`` and are not committed. Each was played with ``+test=config +cases=...``, so the bench checked
every result beat against the model, with ``m_axis_tready`` always high and no gaps in the input:

- four frames of K = 512 on the reset settings, whose tracks have no WINDOW and so all go to rescue at FRAME_END:
  N = 20, 1, 20 and 256. Every keypoint lies within the search radius of every track (seed 0x5EED00A1);
- the worst frame of the plan: N = 256 and K = 512, every track lost by LK on its residual after five iterations on
  every level, and every keypoint a candidate (radius 255, seed 0x5EED00A2).

The runs, from the repository root::

    verilator --binary --timing -j 2 --timescale 1ns/1ps ... --Mdir build/rescue/obj --top-module rescue_probe \
        build/rescue/srams.v build/rescue/cells.v <the files of design.json> tb/fte_tb.sv build/rescue/probe.sv
    build/rescue/obj/sim +test=config +cases=build/rescue/cases
    build/rescue/obj/sim +test=config +cases=build/rescue/worst

The bench's own lines::

    case config: 11733 input beats, 4 frames, 301 result beats, 4 trailers
    [1467567.4 ns] config: 301 results checked
    BENCH PASS
    case config: 34819 input beats, 1 frames, 257 result beats, 1 trailers
    [1330118.4 ns] config: 257 results checked
    FIGURE cycles 152957
    BENCH PASS

and the probe's at the end of the worst frame::

    probe 151605 lk_done track 255 lost 1
    probe 152320 rescue_done track 254
    probe 152327 rescue_start track 255
    probe 152847 rescue_done track 255
    probe 152854  result track 255 tracks 278
    probe 152856 trailer track 192 tracks 256

Figures
-------

=============================================  ===============  ========  ===============  ==============
Figure                                         N = 20 (two      N = 1     N = 256, all to  Worst frame
                                               frames), all to            rescue
                                               rescue
=============================================  ===============  ========  ===============  ==============
Rescue unit, start to report (cycles)          521              521       521              521
Report to the next start, next track waiting   7 or 8           none      7 or 8           7 to 9
Start to the next start, next track waiting    527 or 528       none      527 or 528       527 to 529
FRAME_END to trailer (cycles)                  10,610, 10,608   535       135,173
FRAME_END to trailer, a track                  K + 18.5, 18.4   K + 23    K + 16.0
LK's lost result to its rescue start (cycles)                                              68 to 725
Tracks that waited for the scan, their wait                                                33, 260 to 358
FRAME_START to LK's last result (cycles)                                                   151,594
LK's last result to trailer (cycles)                                                       1,251
FRAME_START to trailer (cycles)                                                            152,845
=============================================  ===============  ========  ===============  ==============

The rescue unit is busy K + 9 cycles a track, as its sequence gives: the cycle that takes the track, K comparisons, five
cycles to drain the pipeline, and the cycles that read the best keypoint's position, fetch it and report. The merger
then needs 7 to 9 cycles to hand it a lost track that is already waiting: the result's table write, the rescue scan's
check that steps off the finished track, the check that grants the next one and the two-cycle table read, with a cycle
or two more when an LK result takes the table port first or the output pointer takes the check. So rescue takes at most
K + 17 cycles a track, 529 at K = 512. A frame whose tracks all go to rescue adds about 6 cycles from FRAME_END to the
first start and 9 to 52 from the last report to the trailer, 52 when the scan began in the middle of the frame, so that
the results of the tracks rescued first leave after the last one. That is the K + 18.5 a track of the 20-track frame.

In the worst frame the LK unit finishes its tracks in pairs, 160 cycles apart, every 1,152 cycles, and its last result
comes 297 cycles after 3,841 + 256 x 576. A rescue takes longer than 160 cycles, so the second track of a pair waits for
the first one's rescue and starts 7 to 9 cycles after its report, and so does every track while rescue runs behind. Once
rescue has caught up, the next lost track comes only after the rescue scan has passed it while LK still owned it, and it
waits until the scan, which checks the tracks in turn, comes round again. Of the 256 tracks, 33 waited so, for 260 to
358 cycles (about 1.4 cycles a track of the frame), under the three cycles a track that the merger's rotation of its
walkers allows, and the other 223 started 7 to 9 cycles after the report before them. Rescue keeps pace with LK, one
start every 576.2 cycles on average. Track 254, the first of the last pair, waited 355 cycles for the scan and track 255
waited behind it, so the frame ends 1,251 cycles after LK's last result, where the plan's estimate had assumed 520.

The plan now states K + 17 cycles a track and the scan's wait of up to three cycles a track. It puts the worst frame at
3,841 + 256 x 576 + 300 + 1,666, about 153,300 cycles, where 1,666 = 768 + 2 x 529 - 160 is the longest end after LK's
last result, against the 152,845 measured here, 64% of the frame budget.

Not checked: back-pressure on ``m_axis``, gaps in the input and a worst frame at three or four lanes. The probe reads
internal signals, so its build is not the sign-off command's bench build, and its cases are not in ``tests/cases``.
