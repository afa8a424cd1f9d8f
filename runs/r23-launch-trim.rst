R23: balance delay taken back from the branches that launch setup misses
========================================================================

The release folder of R21 and R22 went on in a new session. Nothing here is a sign-off of the
design: the run did not reach the top's sign-off.

Where the first round stood
---------------------------

The experiment of R22 had routed the whole top again from round 1's placed database, in a session
of its own, to 0 violations. Its extraction and timing (``route_repair_extract.tcl`` and
``final_timing.tcl``, one corner a session, in a scratch folder) gave the result that round 1 of
the release build would have reached:

=====================  =============  =====================
Release build          Round 1 start  Round 1, whole route
=====================  =============  =====================
Setup WNS, func SS     -106.3 ps      -86.7 ps
Setup TNS, func SS     -4,055 ps      -2,761 ps
Hold WNS, func FF      +3.5 ps        +6.1 ps
Hold WNS, shift FF     -1.8 ps        +3.5 ps
=====================  =============  =====================

Round 1's own setup repair had stopped on the same figure, by sizing and Vt swaps, which are the
only moves that the routed repair allows (buffering and rebuffering crash there, see R18)::

       0* | ... | -106.180 |   -40343.1 |    -3933.9 |     87 | u_band3/llr_data_gate.u_icg_local11/ENA
    final | ... |  -86.227 |   -40263.4 |    -2721.8 |     60 | u_band3/llr_data_gate.u_icg/ENA
    [WARNING RSZ-0062] Unable to repair all setup violations.

So further rounds of the same kind would not have closed it. Of the 60 endpoints that missed,
52 were the enables of the LLR data gates in ``u_band1`` and ``u_band3``, all launched by
``llr_skid/read_pointer``. That register sits at the west edge (x 28.7 um, y 170.4 um), the
path's logic in the spine's south (x 216 um, y 80 um) and the gates at x 288 to 316 um. Its clock
came through three balance delay buffers that drove it alone (``clkdelay_130327227``,
``clkdelay_63126555``, ``clkdelay_63226556``, 83 ps at SS), and the gate was clocked 150 ps before
it, since a local gate is clocked ahead of the registers that it gates::

    547.9 ^ clkbuf_leaf_33_clk_root/Y (BUFx24_ASAP7_75t_L)
    577.5 ^ clkdelay_130327227/Y (BUFx4_ASAP7_75t_L)
    603.7 ^ clkdelay_63126555/Y (BUFx4_ASAP7_75t_L)
    630.8 ^ clkdelay_63226556/Y (BUFx4_ASAP7_75t_L)
    ...
   1517.4 ^ u_band3/llr_data_gate.u_icg/ENA (ICGx3_ASAP7_75t_L)
   1480.9 ^ clkbuf_leaf_209_clk_root/Y (BUFx24_ASAP7_75t_L)    (capture clock)
    -86.7   slack (VIOLATED)

Hold from the register at FF was +64.3 ps at worst (its scan path into
``llr_share[1].skid/read_pointer``), and setup into it +90.3 ps at SS. The other eight misses came
from ``sts_ready`` (-42.0 ps, through an HB4 that the hold trim takes out),
``req_skid/read_pointer`` (-11.8 ps), ``bm_rcv_data[11]`` and two ``rbd_port`` outputs (-7.0 to
-5.1 ps).

Fix
---

The func session of each round now takes balance delay back from the branches that launch setup
misses (``top_launch_trim`` in ``clock_trim.tcl``, after the port registers' clock trim): for
each register that launches a miss, the chain of ``clkdelay`` buffers that clocks its branch
alone (the register, or the local gate that clocks it) loses as many buffers, from the branch
back, as the worst miss needs plus 5 ps, and no more than hold from the branch's registers at
FF, setup into them and into the gate's enable at SS, and the 30 ps limit on port registers
before the mean allow. Hold may fall below its 5 ps margin where the hold repair that follows can
put the delay back at each short check's endpoint, that is where the endpoint keeps setup for
twice the deficit plus 10 ps. The misses are found again after each pass that took a buffer out,
up to six passes. The removed buffers count with the clock trim's in the stage's check of
removed cells, and the nets that the branches join are routed again.

Two faults of the first version showed in the trials and were fixed before the commit: a
register whose name holds brackets was not found (the database escapes them, the timer does
not), and the session crashed with signal 11 in ``sta::Properties::getProperty(PathEnd*)`` when
a setup slack was asked for while the hold paths of the same search were still being read, since
the setup search frees them. The paths are now read first.

The trial, on the func session of the experiment's database and extraction (no flat list)::

    Launch trim: 3 of 3 delay buffers taken out before llr_skid/read_pointer$_SDFF_PP0_ (1 registers), whose worst launch missed by 86.7 ps (82.4 ps SS, 42.9 ps FF; hold from them was 64.288605 ps, setup into them 90.255585 ps)
    Launch trim: req_skid/read_pointer$_SDFF_PP0_ kept, 2 delay buffers of its own, 1 registers, hold 22.707281 ps from them, setup 29.601099 ps into them
    Launch trim: 1 of 1 delay buffers taken out before llr_skid/second_gate.u_icg_local10 (8 registers), whose worst launch missed by 31.0 ps (32.7 ps SS, 16.8 ps FF; hold from them was 15.100004 ps, setup into them 142.154510 ps)
    Launch trim: 1 of 1 delay buffers taken out before llr_skid/first_gate.u_icg_local8 (9 registers), whose worst launch missed by 6.9 ps (32.6 ps SS, 16.7 ps FF; hold from them was 14.835161 ps, setup into them 115.997879 ps)
    Launch trim: 5 delay buffers taken out
       0* | ... |  -11.556 |   -40447.1 |      -52.8 |     20 | req_skid/in_ready$_SDFF_PP0_/D

The estimate before sizing went from -86.7 ps (TNS -2,761 ps, 60 endpoints) to -11.6 ps (TNS
-52.8 ps, 20 endpoints), and the hold repair after it found one endpoint to mend. The trial's
database was not routed.

B0 as two stages
----------------

``scripts/stages.py`` had one B0 stage built on the slice, the top and its repair, so a change of
a repair script would have removed the B0 slice, which depends on the slice alone. B0 is now two
stages, ``b0_slice`` (after the slice) and ``b0_top`` (after the slice, the top, its repair and
the B0 slice); the stages case in CI checks that a change of the top or of its repair keeps the
B0 slice. The B0 slice of the release folder had been built a third time in this session from the
same inputs (ECO 1: 128 cells added, 0 moved, 32 removed, the same 32 names as the committed
list), and its key for ``b0_slice`` was written by hand for the split; its inputs and the
slice's key were those it was built from.

The run again
-------------

The release folder was brought to commit 3ce0bce and ``make signoff SIGNOFF_RECORD=--record``
started again::

    stages: top: inputs unchanged (51406f34f605), outputs kept
    stages: top_repair: inputs changed, outputs removed
    stages: b0_slice: inputs unchanged (a4a4062f6215), outputs kept
    stages: b0_top: no key kept, outputs removed

Round 1 started from the same extraction (-106.3 ps). Its clock trim took out 21 delay buffers of
the parity port's branches, and the launch trim four::

    Launch trim: 2 of 3 delay buffers taken out before llr_skid/read_pointer$_SDFF_PP0_ (1 registers), whose worst launch missed by 106.2 ps (53.2 ps SS, 27.6 ps FF; hold from them was 63.831272 ps, setup into them 62.168602 ps)
    Launch trim: 1 of 2 delay buffers taken out before fmt_skid/read_pointer$_SDFF_PP0_ (1 registers), whose worst launch missed by 8.0 ps (26.9 ps SS, 14.0 ps FF; hold from them was 55.931953 ps, setup into them 125.704338 ps)
    Launch trim: 1 of 1 delay buffers taken out before llr_skid/read_pointer$_SDFF_PP0_ (1 registers), whose worst launch missed by 51.3 ps (27.9 ps SS, 14.7 ps FF; hold from them was 35.529469 ps, setup into them 62.344795 ps)

The first pass held back the third buffer of ``llr_skid/read_pointer`` for setup into the
register, which it judged as if only the capture moved; its worst setup path into the register
starts at the register itself, so the second pass, on the new arrivals, took it out. The setup
repair then went from -35.1 ps (TNS -452 ps) to -15.4 ps (TNS -214 ps) on its estimate, at
``req_skid/in_ready``, whose launch ``req_skid/read_pointer`` keeps its two buffers for setup
into it (26.2 ps). The session added 317 cells, as round 1 of R22 did (249 of them slew buffers
of ``repair_design`` on the extracted wires), resized 44 and took out 25 delay buffers and one HB
cell; the shift session added 8.

The changed nets' route stopped once on DRT-1231 at ``scheduler.queue_second[255]/D``, as in
R22, started again and stayed at 307 violations from its fifth pass to its sixteenth (28 min 43 s).
The route driver then routed the whole top again from its guides, in a process of its own, the
first time that a round's whole route ran inside the flow::

    Route repair: the route of the changed nets left 307 violations
    0th 13,941   1st 2,220   2nd 1,236   3rd 81   4th 25   5th 25   6th 0
    [INFO DRT-0267] cpu time = 05:14:04, elapsed time = 00:44:46, memory = 28471.15 (MB), peak = 34160.44 (MB)
    Route repair: the route of the whole nets left 0 violations

The round's extracted wires (``make top-timing``, one corner a session) then read:

=====================  =============  =============
Release build          Round 1 start  After round 1
=====================  =============  =============
Setup WNS, func SS     -106.3 ps      -41.2 ps
Setup TNS, func SS     -4,055 ps      -296.7 ps
Hold WNS, func FF      +3.5 ps        +6.1 ps
Hold WNS, shift FF     -1.8 ps        +4.4 ps
Setup WNS, func FF     +179.0 ps      +176.2 ps
=====================  =============  =============

The worst endpoints were ``status_queue.count[2]`` and ``[1]`` (-41.2 and -37.2 ps, from
``sts_ready`` through an HB4 that the round's own hold repair had put on the input, which the
next round's hold trim takes out), ``req_skid/in_ready`` and ``req_skid/count[0]`` (-33.2 and
-30.7 ps), four enables of ``u_band3``'s LLR data gates (-11.8 to -9.6 ps) and
``rcv_skid/second_data[11]`` (-10.1 ps).

The second round and the request skid's loop
--------------------------------------------

Round 2 (the same scripts) took the HB4 out of ``sts_ready`` and one delay buffer before
``llr_skid/second_gate.u_icg_local10``, and its setup repair then stopped at -33.2 ps on
``req_skid/in_ready`` (TNS -80 ps, three endpoints). That path runs from the request skid at the
west edge to the hub's request logic in the spine's south and back within the cycle (946 ps of
data path), and both its ends sit in the skid::

    616.5 ^ req_skid/read_pointer$_SDFF_PP0_/CLK   (behind clkdelay_70026624, clkdelay_70126625)
     96.9  867.7 v place18778/Y (BUFx12f_ASAP7_75t_SL)
     ...
     91.9 1491.2 ^ req_skid/_68_/Y (OA21x2_ASAP7_75t_SL)
   1562.1 v req_skid/in_ready$_SDFF_PP0_/D          -11.8 ps on the experiment's route

The launch trim kept ``req_skid/read_pointer``'s two buffers for setup into it from the skid's
own entries (``second_data[0]``, 26.2 ps on the experiment's database, 7.9 ps on round 1's). A
second version (commit be2f859, not yet run in a round) follows such a launch: the register that
holds the branch back is trimmed in the next pass by what the branch's first buffer needs. It
also finds balance buffers whose names carry a module's prefix
(``req_skid/clkdelay_112527049``), which the first version's pattern missed, runs after the hold
trim, and names the check that keeps a branch. On round 1's extracted database (func session, no
flat list, in a scratch folder) it took out ``req_skid/second_gate.u_icg``'s buffer, and then
stopped at ``req_skid/first_gate.u_icg``, kept for setup into it from the ``ldpc_req_`` port
(40.0 ps), so the setup repair still started from -33.2 ps. A trial that added delay before the
capture register ``req_skid/in_ready`` instead found it a port register already 16.3 ps after the
mean at SS, with 30 ps allowed; it was not committed.

So the loop's length, not its clocks, limits it. ``regions.tcl`` keeps the request skid in the
``ldpc_edge`` region with the LLR skids and the extrinsic port, at the west pins, while the hub's
request logic stands in the spine.

Round 2's changed nets' route stalled at 545 violations, and its whole route converged::

    0th 14,022   1st 1,980   2nd 1,172   3rd 76   4th 19   5th 18   6th 18   7th 0

After round 2 the extracted wires read -50.2 ps at SS (TNS -228.4 ps) and -0.6 ps of hold at FF in
both modes: the round's hold trim had taken the HB4 out of ``sts_ready``, and its func session's
hold repair had put another one there (``hold35184``, 138 ps at SS), so ``status_queue.count[2]``
missed as before, and ``req_skid/in_ready`` missed by 25.6 ps. The run was stopped at the start of
round 3, since the placement experiment below changes the top's own stage, which every round
builds on.

Placement experiment: the request skid out of the edge region
--------------------------------------------------------------

A scratch clone with ``req_skid/`` taken out of the ``ldpc_edge`` pattern in ``regions.tcl`` ran
the top from synthesis to global route (``make top-grt TOP_CORES=4``, the slice's views of the
release folder; the release build runs at 8 threads, so its placement will not be this one). The
request skid moved from x 34 to 42 um, y 158 to 167 um to x 201 to 204 um, y 114 to 117 um,
beside the hub. Timing on the placement's estimate after the tree (the same script on both
databases, func at SS):

=====================================  ====================  =====================
After the tree, placement estimate     Release build         Request skid free
=====================================  ====================  =====================
Setup WNS                              -108.3 ps             -31.2 ps
Setup TNS                              -5,453.5 ps           -161.0 ps
``req_skid/in_ready``                  -60.0 ps              +28.6 ps
``req_skid/count[0]``                  -44.6 ps              +198.3 ps
Worst endpoint                         ``u_band1`` LLR gate  ``fmt_skid/first_data[29]``
=====================================  ====================  =====================

The LLR gate enables left the list as well: the hub's request logic, which they share with the
request loop, now stands nearer the bands. At global route the estimate before repair read
-40.5 ps (the release build's -208.6 ps), and the stage's setup repair took it to +10.1 ps (the
release build's stopped at -113.1 ps). Hold read -49.9 ps before repair (the release build's
-10.8 ps), on ``rcv_skid`` inputs, with 839 endpoints to mend.
After the repair, with the hold buffers in, the stage read:

=====================================  ====================  =====================
After global route and its repair      Release build         Request skid free
=====================================  ====================  =====================
Setup WNS                              -112.7 ps             -34.8 ps
Setup TNS                              -4,474.7 ps           -497.4 ps
Hold WNS                               +2.5 ps               -11.9 ps
=====================================  ====================  =====================

The hold repair stopped short of its margin (``RSZ-0064``), and its hold buffers cost setup
(+10.1 ps before it). The change is committed as the next attempt at the request loop, and the
release build's top starts again from synthesis with it. Its hold at global route, the cause of
the 839 input endpoints, and the route and rounds that follow have not been seen.

The release folder was brought to commit 828a1ce, and ``stages.py sync`` kept the slice and the
B0 slice and removed the top, its repair and the B0 top. Its top, placed at 8 threads, put the
request skid where the trial did (x 201.4 um, y 116.9 um for ``req_skid/in_ready``) and read
the trial's figures after the tree exactly (-31.2 ps, TNS -161.0 ps, with 6,885 HB cells). The
session ended during its global route.

Not run or unchecked
--------------------

- Round 3 of the release build with the first launch trim, the second launch trim in a routed
  round, and the top's sign-off, flat timing and every check after them: not reached.
- The trial's placement ran at 4 threads and the release build's at 8; their figures after the
  tree agree, and only the trial has reached global route.
- The B0 slice's key was written by hand for the stage split, as the top's was in R22.
