R24: the release build's top on the new placement, routed and repaired
========================================================================

The release folder of R21 to R23 (a clean clone, brought to each commit by ``git pull`` and kept
by its stages' keys) went on in a new session. Its top had started again from synthesis at commit
828a1ce, with the request skid placed freely (R23), and had reached the tree when the last session
stopped. Nothing here is a sign-off of the top unless a sign-off run is named.

Global and detailed route
-------------------------

``make signoff SIGNOFF_RECORD=--record`` went on from the kept tree (stages ``slice``, ``top``,
``top_repair``, ``b0_slice`` and ``b0_top`` unchanged, ``4_cts.odb`` kept) and ran the top's
global route at 8 threads. Its figures repeat the 4-thread trial of R23 exactly:

=====================================  ==================
Global route, release build (8 thr.)   After its repair
=====================================  ==================
Overflow                               0 (16.39% of the resources used)
Setup WNS, func SS (estimate)          -34.8 ps
Setup TNS                              -497.4 ps
Hold WNS, FF (estimate)                -11.9 ps (RSZ-0064; 839 endpoints listed before repair)
Wire length                            1,215,438 um
=====================================  ==================

The flow's detailed route then converged at 8 threads with no pass limit::

    0th 16,233  1st 2,585  2nd 2,036  3rd 518  4th 239  5th 175  6th 145  7th 128  8th 110
    9th 86  10th 2  11th 2  12th 1  13th 1  14th 1  15th 1  16th 0
    [INFO DRT-0267] cpu time = 04:46:26, elapsed time = 00:49:41, memory = 27485.81 (MB), peak = 32498.65 (MB)

The route's extraction, timed one corner a session (``5_4_round0_timing_*.rpt``), gave the start
of the first repair round:

=====================  ==============  ==============
Release build          First placement  This placement
=====================  ==============  ==============
Setup WNS, func SS     -106.3 ps       -43.3 ps
Setup TNS, func SS     -4,055 ps       -1,226.8 ps
Hold WNS, func FF      +3.5 ps         -5.1 ps
Hold WNS, shift FF     -1.8 ps         -5.1 ps
Setup WNS, func FF     +179.0 ps       +185.5 ps
=====================  ==============  ==============

The worst setup endpoints were the format skid's entries (``fmt_skid/first_data[38]`` -43.3 ps,
``[26]``, ``[45]``, ``[53]`` and their ``second_data`` twins), inputs from the format port; the
request skid's loop of R23 (``req_skid/in_ready``) was no longer among them. The global route's
hold misses at the ``rcv_skid`` inputs did not survive the route: hold at FF read -5.1 ps at
``scheduler.queue_second[45]/SI``, a scan join.

Two changes to the routed repair before its first round
-------------------------------------------------------

Both change only the ``top_repair`` stage's scripts (commits 342f99c and 87d3b2a), so the release
folder was brought to them while its global route ran (``stages: top_repair: inputs changed, outputs removed``; no round had
run yet) and the top's own stage was kept.

The hold trim reads hold at the loads again. It takes an HB cell out when the hold slack through
it less the cell's own delay keeps 5 ps. That is an estimate: the joined net's load and wire move
the arrivals too. On round 1's database of the first placement (``5_4_round1.odb`` of R23, func
session, no flat list, in a scratch folder) it took ``hold35063`` out by an estimate of 9.1 ps;
hold at its load ``status_queue.sts_valid`` then read 0.8 ps, and the session's hold repair put
an HB4 at the input ``sts_ready``, ahead of all 60 of its loads, whose setup the next round
missed through (R23). ``hold_trim.tcl`` now reads hold at the removed cell's loads once the cell
is out, and where it is short of the margin puts the smallest HB cell that restores it back at
those loads alone, where the cell stood. On the same database::

    Hold trim: hold35063 taken out left hold at 0.8 ps, hold_trim_back35184 (HB1xp67_ASAP7_75t_R) put back at its 1 loads, hold 13.6 ps
    [INFO RSZ-0033] No hold violations found.

and the session added no HB4 (60 cells added against 66 before).

The rounds route the whole top at once. The changed nets' route costs as much as the whole
route's first passes, since pin access and the first two passes visit the whole top whatever the
number of changed nets (11 min 29 s and 11 min 22 s at 8 threads in R23's second round), and it
had stalled in each release round so far (311, 307 and 545 violations, from the fourth pass on),
each time followed by the whole route, which converged. ``route_repair_route.tcl`` now routes the
whole top directly in the base's rounds; a round that mends shift's hold alone
(``TOP_REPAIR_HOLD_ONLY``, the B0 top's) still tries the changed nets first.

Round 1
-------

The func session took 13 balance delay buffers out of port registers' branches (the parity
port's ``expected`` bits and replay valid, two of the extrinsic port's, the parity data gate's
and one of the receive skid's gates, each 35 to 50 ps after the mean at SS). The hold trim found
79 endpoints short of setup with 121 HB cells on their paths; it took 43 out, swapped 31 for
smaller ones, and put one back on its measured figure::

    Hold trim: hold31514 taken out left hold at -24.2 ps, hold_trim_back36352 (HB1xp67_ASAP7_75t_R) put back at its 1 loads, hold 17.5 ps
    Hold trim: 43 HB cells taken out (1 of them put back at their own loads), 31 swapped for smaller ones

The launch trim found no launch to trim. After the trims the setup repair's estimate read
+0.05 ps at worst at SS, with 17 endpoints inside its 5 ps margin, and resizing 11 cells took it
to +5.5 ps with none inside; the hold repair found 7 endpoints short of its margin and added one
cell, the flat list
of the round's start (49 slice inputs) delayed 31 and drove 17 harder, and the shift session
added 26 buffers for shift's hold at FF.

Round 1's route, in a process of its own, routed the whole top at 8 threads and converged with no
pass limit::

    0th 16,487  1st 2,643  2nd 1,811  3rd 486  4th 278  ...  13th 52  14th 9  16th 2  19th to 28th 1  29th 0
    [INFO DRT-0267] cpu time = 05:30:21, elapsed time = 01:01:12, memory = 26853.05 (MB), peak = 31252.83 (MB)

Its extraction (``make top-timing``, one corner a session) read:

=====================  ==============  ==============
Release build          Round 1 start   After round 1
=====================  ==============  ==============
Setup WNS, func SS     -43.3 ps        -6.5 ps
Setup TNS, func SS     -1,226.8 ps     -23.8 ps
Hold WNS, func SS      +5.0 ps         -10.3 ps
Hold WNS, func FF      -5.1 ps         -11.5 ps
Hold WNS, shift SS     +5.0 ps         -17.9 ps
Hold WNS, shift FF     -5.1 ps         -11.5 ps
Setup WNS, func FF     +185.5 ps       +182.0 ps
=====================  ==============  ==============

Three causes were read from the paths (``final_timing.tcl`` on the round's extraction, and the
databases):

- Setup: ``rcv_skid/second_data[190]`` (-6.5 ps) and seven enables of the parity port's data
  gate (-3.4 to 0.0 ps). The repair had left +5.2 ps on its estimate, so the route moved them by
  about 12 ps. The nets that the session edits lose their extraction there (EST-0027), and the
  kit's libraries carry no wire load model, so they are timed with their pins' load alone.
- Hold at SS: ``rcv_skid/first_data[188]`` (-10.3 ps at SS in func, -17.9 ps in shift) has 249.6
  ps of setup to spare, but the input ``bm_rcv_data[188]`` reaches both skid entries through one
  BUFx12f and a 55 ps wire, and round 2's hold repair, which would have put its delay cell at the
  buffer's output ahead of that wire, left it at -12.2 ps (RSZ-0064).
- Hold at FF: ``u_band0/slice_llr_data[61]/SI``, a scan join from ``u_band2/slice_llr_data[76]``
  (-11.5 ps, +18.7 ps at the round's start). The round's ``repair_design`` had put a BUFx2
  (``wire36310``) on that register's output net for the slew of its long wire to the band's
  inverter, so its QN now drove the adjacent SI and the buffer alone, and its delay fell from 54.1
  to 35.3 ps, the SI wire's from 5.5 to 0.8 ps.

Round 2 of this run (the same scripts) mended setup on its estimate and left
``rcv_skid/first_data[188]`` at -12.2 ps; the run was stopped in its route, since the fixes below
change the rounds' scripts, and started again from the first route (commit 6ee4922).

Fixes, tried on round 1's extraction
------------------------------------

Each was run in a scratch folder on the release folder's ``5_4_round1.odb`` and its extraction.

- Hold mend (``top_hold_mend`` in ``hold_trim.tcl``, after the hold repair of each session): each
  endpoint still short of the hold margin gets the smallest HB cell that meets it at its own pin,
  judged by the cell's own delay (the least of its edges at either corner) added to the slacks
  read before any cell went in, where setup keeps 10 ps; nets that the shift session guards are
  left alone. A first version that read the slack again after the edit chose an HB4 and read 9.7
  ps of gain, since the edited net had lost its 55 ps wire in the session's timing; a second
  stopped on signal 6 in ``sta::Properties::getProperty`` when a path end was read after the
  netlist changed. The third, in round 2's func session::

      Hold mend: rcv_skid/first_data[188]$_DFF_P_/D hold -12.2 -> 6.8 ps, setup 247.7 -> 191.3 ps by the cell's delay, hold_mend36466 (HB2xp67_ASAP7_75t_R) at the pin
      Hold mend: rcv_skid/second_data[188]$_DFF_P_/D hold -10.4 -> 8.7 ps, setup 246.1 -> 189.8 ps by the cell's delay, hold_mend36467 (HB2xp67_ASAP7_75t_R) at the pin
      Hold mend: rcv_skid/first_data[0]$_DFF_P_/D hold 1.0 -> 13.7 ps, setup 220.3 -> 179.3 ps by the cell's delay, hold_mend36468 (HB1xp67_ASAP7_75t_R) at the pin

  and in the shift session on its result, one enable short of 10 ps was left alone since its net
  is guarded (``fmt_skid/second_gate.u_icg_local1/ENA``).
- The func session repairs setup 15 ps past zero in place of 5, for the route's move.
- Final Vt swaps (``top_vt_swap.tcl``, a second step of ``flat_swap.tcl`` after the last round):
  on the last extraction with both corners loaded, the cells of each path short of setup by 5 ps
  at SS are swapped one at a time to the next faster Vt, and those of each path short of hold to
  the next slower one, a swap kept where the endpoint gains and the other check through the cell
  keeps 5 ps. Twins have the same outline and pin shapes (checked), so no wire changes and the
  extraction stays exact. Clock gates and cells that drive clock nets are left alone, and the SLVT
  share is held under 27%. On round 1's extraction, through ``flat_swap.tcl`` as the flow calls it::

      Vt swap: SLVT 4560 of 56206 logic cells (8.11%) before the swaps
      Vt swap: rcv_skid/second_data[190]$_DFF_P_/D setup -8.5 -> 26.2 ps, hold35447 from HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L
      Vt swap: u_band0/slice_llr_data[61]$_DFF_P_/SI hold -11.5 -> -2.9 ps, u_band2/slice_llr_data\[76\]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R
      Vt swap: 21 endpoints within 5.0 ps of setup, 21 mended, 0 still short
      Vt swap: 6 endpoints within 5.0 ps of hold, 2 mended, 4 still short
      worst slack max 5.2
      worst slack min -12.2
      Vt swap: 10 cells swapped, SLVT 4562 of 56206 logic cells (8.12%)

  The hold misses left there need delay cells (``rcv_skid/*[188]``, which the rounds' hold mend
  now puts in) or a slower launch than RVT; the swap does not time shift.

The run again, and the final swaps as a stage of their own
----------------------------------------------------------

The run started again at commit 6ee4922 (``stages: top_repair: inputs changed, outputs removed``;
the first route kept). Its first round's func session took out the same 13 balance delay buffers
and 43 HB cells (one put back), repaired setup to +15.2 ps on its estimate by resizing 48 cells,
and left no hold endpoint for the mend; the shift session added 26 buffers and left none either.

The final Vt swaps were committed after that start (8277a39), and then made a stage of their own
(``top_swap``, commit a6f6602), so that a change of them keeps the rounds: make goes on from the
last round's database and times, swaps and finishes again. The stages case checks it, and fails on
the previous stage list (``stages case: FAIL: a round went for a change of the final swaps``).
The release folder took a6f6602 while its first round's route ran. The rounds' own scripts are
byte for byte those of 6ee4922 (``git diff --stat 6ee4922 a6f6602`` over them is empty), which
made the rounds now running; only the stage's list of inputs changed, so its key was written
again from the new list (``stages: top_repair: inputs unchanged (dafbd79b9aff), outputs kept``),
and ``top_swap`` had no key and nothing to remove.

Round 1 again, with the scripts of 6ee4922
------------------------------------------

The run's first round with the hold mend and the 15 ps margin repaired setup to +15.2 ps on its
estimate, and its route (14 passes) and extraction then read:

=====================  ==============  ==============
Release build          Round 1 start   After round 1
=====================  ==============  ==============
Setup WNS, func SS     -43.3 ps        -15.0 ps
Setup TNS, func SS     -1,226.8 ps     -28.4 ps
Hold WNS, func SS      +5.0 ps         -12.8 ps
Hold WNS, func FF      -5.1 ps         -11.5 ps
Hold WNS, shift SS     +5.0 ps         -20.5 ps
Hold WNS, shift FF     -5.1 ps         -11.5 ps
=====================  ==============  ==============

at the same endpoints as before (``rcv_skid/*_data[190]`` setup, ``rcv_skid/*_data[188]`` hold,
``u_band0/slice_llr_data[61]/SI``). The round's func session had not seen them: its hold mend
found nothing, since ``rcv_skid/*[188]`` only falls short once routed, and a session of the same
kind on the round's extraction read ``rcv_skid/second_data[190]`` at -17.4 ps on load, while
round 2's setup repair, after that session's ``repair_design`` had buffered nets for slew, started
from +4.8 ps with no endpoint of the receive skid in its list. Round 2's func session then mended
both ``[188]`` entries at the pin (HB3 and HB2). The edited nets have no estimate in the session
(EST-0027), so a slew buffer on a long input wire hides the wire's delay until the next route.
A placement estimate of every net before the extraction is read, so that the edited nets would be
estimated from their placement, stopped the session with ``[ERROR EST-0104] inconsistent
parasitics state`` at the first ``repair_design`` and was not kept. Setup misses that the last
round's route leaves in this way are what the final Vt swaps take.

Round 2's route converged in 22 passes, and its extraction read hold met in both modes (+27.9 ps
at SS, +8.8 ps at FF in func and shift) but setup at -32.6 ps at SS (TNS -448.5 ps), on
``rcv_skid/*_data[190]`` (-32.6, -31.7 ps), ``par_port.expected[1]`` (-30.4 ps),
``rcv_skid/second_data[188]`` (-26.3 ps, where the round's hold mend had put an HB2 and the
extraction of round 1 gave 250 ps of setup) and the parity data gate's enable (-22.7 ps). Why
``[188]`` lost that much setup has not been read yet. Round 3 was starting when this record was
written.

What is still open
------------------

The twin check that both swap steps share (``vt_twin.tcl``: outline and pin shapes of a cell and
its twin) has not been seen to fail on a bad input; every twin it met matched.

The rounds with these scripts had not finished when this record was written; the top has not
reached its sign-off, and the B0 top, the B0 sign-off runs and the release record wait for it. A
round's whole route still moves slacks by 10 to 30 ps, and an SI join that a round's slew buffer
speeds up is not foreseen by the round's own timing, so the last round's misses rest on the final
Vt swaps, which cannot add delay cells.
