R21: first make signoff from a clean checkout (stopped)
=======================================================

``make signoff`` ran for the first time from a clean clone of commit 2658e1b, with ``build/``
empty, as a release run would, to find what a build from committed files alone does. It did not
reach its end: it stopped at the top's detailed placement, and the session's end stops a second
try. Nothing here is a sign-off of the design.

First try (commit 2658e1b)
--------------------------

``scripts/stages.py sync`` found no keys and removed nothing (``build/`` was empty), then the
slice ran from synthesis to GDS at 4 threads in 32 minutes (its detailed route 22 minutes), and its
views were written. The top's synthesis, floorplan and global placement ran, and its detailed
placement stopped::

    [INFO DPL-0035]  wire23877
    [ERROR DPL-0036] Detailed placement failed.

``wire23877`` is a ``BUFx16f_ASAP7_75t_R`` that repair put at (353.0, 117.6) um, 24.6 um inside
``u_slice3``'s west edge and 28.2 um below its north edge. The legalizer looks about 27 um around a
cell (500 sites, 100 rows), and the spine west of the slice was full there. Build u (R19) placed
with the same flow and had not met this: its placement differed, since its slice views were
R13b's.

``make signoff`` then went on to its other steps. The slice's sign-off run failed one check::

    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 0.1073, recorded as 0.074568 (within 0.02)
    SIGNOFF FAIL oce_slice (not signed off): 27 passed; failed: record; ...

Every other check of the slice passed (the clean build's slice: setup +107.3 ps at SS, hold
+9.6 ps, 16,376 placed cells, 46.19% utilization, IR 0.45%, 39.92 mW). R13b, whose figures
``runs/signoff.csv`` holds, went on from R13a's placement after a fix (R13), so a build from scratch
does not repeat it. The top's and B0's steps failed for want of the top's database.

Changes
-------

- The top's placement hook (``flow/oce_top/pre_detail_place.tcl``) moves each cell whose centre
  lies over a macro to just outside the nearest edge that faces the core before legalization. On
  the first try's ``3_4_place_resized.odb``, in a session of its own with the hook and
  ``detailed_placement``: 330 cells moved, and legalization placed every cell (at most 126.1 um
  of displacement, HPWL +1%).
- The sign-off targets take ``SIGNOFF_RECORD``; a release run is ``make signoff
  SIGNOFF_RECORD=--record``, which writes each whole run's figures to ``runs/signoff.csv`` in place
  of the recorded ones.
- The top's global route and the slice's views are kept while they are newer than the stage
  before them (commit 3e7969f), since either written again would send the top back to its route or
  its synthesis in a build that goes on.

Second try (commit 274750c)
---------------------------

The same folder was brought to commit 274750c and ``make signoff SIGNOFF_RECORD=--record`` started
again. ``stages.py sync`` kept the slice and removed the top and B0, whose inputs had changed::

    stages: slice: inputs unchanged (5e183c708ae6), outputs kept
    stages: top: inputs changed, outputs removed
    stages: b0: inputs changed, outputs removed

and ORFS found nothing to do for the slice (``Nothing to be done for 'synth'`` up to ``route``;
``Slice views: kept, oce_slice_typical.lib is newer than 6_final.odb``), so the top started from
synthesis on the kept slice. (Before the second try the folder's keys were written again by hand
for commit 3e7969f, whose changes keep steps but build nothing differently.)

The top's detailed placement then passed with the new hook::

    Region stream_arbiter: 4 cells
    Cells over macros moved beside them: 330
    Total Placement Failures:          0

(at most 10.9 um of displacement in legalization), and the run went on into the top's clock tree.
It has not reached its end; ``build/`` keeps each stage it finishes for a later run to go on
from, and no release figure is in this record.
