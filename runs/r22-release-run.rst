R22: the release run goes on, and the first repair round's route stalls
=======================================================================

The release folder of R21 (a clean clone, ``make signoff SIGNOFF_RECORD=--record``) went on in a
new session, at commit c15c5e7 and then at the commits of this record. Nothing here is a sign-off
of the design: the run did not reach the top's sign-off.

Stages kept
-----------

``stages.py sync`` kept every stage that R21's second try had finished, by the content of its
inputs::

    stages: slice: inputs unchanged (5e183c708ae6), outputs kept
    stages: top: inputs unchanged (ad6f7f032a73), outputs kept

ORFS found nothing to do for the slice, and the top's detailed route started over from the kept
global route (the session's stop had ended the one before). It converged in nine passes and 40
minutes 51 seconds at 8 threads (18,159, 2,593, 1,511, 102, 7, 6, 6, 0 violations; peak 33.8 GB).
This is the first time that the stage keeping carried a build across sessions.

B0's steps were phony targets, so a run that went on would have built the whole of B0 again. They
are now file targets (commit 2267421). The B0 slice was then built beside the top's route, at 4
threads with its own processes first in line for the kernel's out-of-memory killer: ECO 1 added
128 cells, moved none and removed 32 (R13b's base lost 34, since the clean slice's stage 7
netlist differs), and ``eco1`` went from 3.9% to 4.3%. A second build from the same inputs wrote
the same 32 names, which ``signoff/oce_slice_b0_frozen.toml`` now holds. ECO 2's script now
writes its own ``[frozen]`` exceptions (commit c39ea14), since the B0 top's configuration named
build u's cells.

A sign-off run of that B0 slice with ``--release`` (``--out build/signoff/probe_b0_slice``, not
recorded) passed every check but the record check, which compares with R17's recorded figures::

    FAIL  record       23 of 24 items passed, 0 s
            fail setup_slack_ns: 0.10966, recorded as 0.069675 (within 0.02)

(setup +109.7 ps at SS, hold +10.2 ps, 128 cells added or moved, IR and DRC passed).

The first routed repair round
-----------------------------

Round 1 started from the route's extraction at -106.3 ps of setup at SS in func (TNS -4,055 ps),
hold +3.5 ps at FF, and shift hold -1.8 ps at FF. Flat timing listed 160 slice inputs. Its func
session added 317 cells (249 slew buffers from ``repair_design``, 55 at the slice inputs from the
flat list, 8 hold buffers), resized 49 and took out 21 clock delay buffers and one HB cell; the
shift session added 8. The detailed route of the 694 changed nets then went::

    0th 7,291   1st 332   [ERROR DRT-1231] Pin scheduler.queue_second\[255\]$_DFF_P_/D does not have access point
    again:  0th 7,616   1st 637   2nd 540   3rd 314   4th to 16th 311
    wires of the 215 nets at the violations destroyed:  0th 2,924   1st 473   2nd 380   3rd 312   4th to 16th 311

The second retry would have repeated the first, and the run was stopped. Of the 311 violations,
104 were spacing or shorts against VDD and VSS, 71 signal shorts and 54 cut spacing; 86 lay in
x 0 to 50 um, y 125 to 200 um at the west pin edge (7,030 cells in 3,000 um^2 there, 47 of them
new, 45 of these slew buffers) and 43 at the south edge near x 300 um. 209 nets were named, 61
of them new; 148 were old, and only 33 of these joined a new cell. The router kept the
unchanged wires around the stall in place each time, so the destroyed nets went back where they
had been.

Fix
---

An experiment destroyed every signal wire of the round's placed database (56,137 nets), kept the
guides, and routed the whole top again at 8 threads, in a session of its own::

    0th 18,497   1st 2,498   2nd 1,467   3rd 66   4th 6   5th 6   6th 0
    [INFO DRT-0267] cpu time = 04:48:31, elapsed time = 00:41:32, memory = 28776.77 (MB), peak = 33269.27 (MB)

It converged as the first route had (18,159, 2,593, 1,511, 102, 7, 6, 6, 0), with an empty
violation report. Its timing was not read: the flow's round times its own route.

``route_repair_route.tcl`` was changed to route the whole top again from its guides, once, when
the changed nets' route leaves violations, in place of the two retries on the nets at the
violations, and to fail if any remain (commit adab4d7). ``scripts/stages.py`` makes the routed repair a stage of its
own (``top_repair``: the repair, route, hold trim, clock trim, flat boundary and swap scripts,
flat timing and the ECO steps that hold the route procedure), whose outputs are the rounds' and
the final views' files, so that a change of a repair script reruns the rounds and not the top's
first hour. The release folder's key for the top was written by hand for this split, whose
inputs other than the repair scripts were unchanged since the top was built (the full key
``ad6f7f032a73`` had matched at each sync).

The run again, with the fix
---------------------------

The release folder was brought to commit adab4d7, its key for the top written by hand as above,
and ``make signoff SIGNOFF_RECORD=--record`` started again. ``stages.py sync`` kept the slice and
the top and removed the repair's files and B0::

    stages: top: inputs unchanged (51406f34f605), outputs kept
    stages: top_repair: no key kept, outputs removed
    stages: b0: inputs changed, outputs removed

Round 1 ran from the kept route and repeated the first try exactly (the same 317 and 8 cells, the
same DRT-1231 and the same 311 violations from the fourth pass on), and the stage then routed the
whole top again::

    Route repair: detailed route left 311 violations
    Route repair: 311 violations left, the wires of all 56860 signal nets destroyed, the top routed again from its guides

The B0 slice was built once more beside it (the B0 stage's key had changed) and wrote the same
32 exceptions as the committed list.

That whole route, in the same session as the two routes before it, did not converge::

    0th 18,808   1st 2,809   2nd 1,778   3rd 377   4th 314   5th to 64th 312
    Route repair: the whole route left 312 violations
    Error: route_repair_route.tcl, 61 Route repair: the detailed route left 312 violations

Its first pass already differed from the experiment's (18,808 against 18,497 violations), so the
session's earlier routes had left state behind that the experiment, which read the placed
database in a fresh session, did not have. The round failed, and with it the top's build.

Second fix (not yet run)
------------------------

``route_repair_route.tcl`` is now a driver that loads no design and runs each route in an
``openroad`` process of its own: first the changed nets' route from ``5_4_repair_placed.odb``,
and, where that leaves violations, the whole route from the same placed database with every
signal wire destroyed, as the experiment did. Each process writes its own log
(``5_4_repair_route_changed.log``, ``5_4_repair_route_whole.log``). The driver has run twice:
with no placed database, where its child stopped on ORD-0007 and the driver failed with it, and
in the release folder at the end of the session, where it started the changed nets' route in a
child process (the driver 83 MB, the child 16.5 GB a minute in) before the session's stop ended
it. No round has finished with it, and its whole route has not run inside a round. It changes only the ``top_repair`` stage's key, so the
release folder goes on from the top's first route.

The slice's sign-off in the release build
-----------------------------------------

``make signoff`` went on to its next step, the slice's whole sign-off run with ``--record``::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oce_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(setup +107.3 ps at SS, hold +9.6 ps, 39.93 mW, 12,895 cells against the size check). The target
``signoff-slice`` still reported a failure: it took only a last line of exactly ``SIGNOFF PASS``,
and the tool's line carries the design's name and counts. The four sign-off targets now take a
last line that begins ``SIGNOFF PASS``. The run was stopped there, before B0's top would have
started from the unrepaired base's ``5_route.odb``. ``runs/signoff.csv`` holds these slice figures.

Not run or unchecked
--------------------

- The top's routed repair rounds 1 to 3, its final views, sign-off and every check after it, and
  B0's top: not reached.
- The ``top_repair`` stage's removal of the rounds' files ran once, in the release folder, as
  listed above; the top's key was written by hand once for the split.
