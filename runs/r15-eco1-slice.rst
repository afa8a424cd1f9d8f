R15: ECO 1 on the routed slice
==============================

The first run of the ECO 1 script (offset min-sum) on a routed slice, followed by a whole sign-off
run of the B0 slice. The start database is the routed slice of R5 (``6_final.odb``, SIGNOFF
PASS), which has no ``eco1`` region yet. The B0 RTL is ``make b0-rtl``'s patched copy. The ECO ran at
4 threads, and the three sign-off runs at 3, 4 and 2.

The steps were those of ``make b0-slice-eco``, ``b0-slice-final`` and ``b0-slice-abstract``:
synthesis of the B0 RTL as the flow variant ``b0`` with the slice's own settings,
``flow/eco/eco1_slice.tcl`` on the base's final database, the flow's final report and GDS on
its result, and the three timing views, one corner a session. Then
``signoff run signoff/oce_slice_b0.toml --out build/signoff/oce_slice_b0``, the scan shift
simulation and the layout figures ran on the B0 slice.

Finding the change
------------------

The B0 synthesis differs from the base's in structure at 1,927 of 5,664 register, memory and port
inputs, because ABC maps much of the unchanged logic differently. ``flow/eco/netlist_cones.py``
therefore compares the two netlists by function. It gives every register output, memory output and
input port the same random word in both netlists, simulates 512 patterns through the cells'
Liberty functions, and takes as changed only the inputs whose words differ::

    netlist cones: 1927 of 5664 endpoints differ in structure between the netlists, 96 in function over 512 random patterns
    netlist cones: changed: min_sum.ext_data (96 endpoints)
    netlist cones: 96 changed endpoints, 96 to reconnect, 128 cells to add, 160 nets of the start database reused

The 96 changed inputs are the magnitude bits of the stage 7 output registers, and the 32 sign bits
are unchanged, as the B0 stepping says. The cones are copied from the B0 netlist, and every net
whose structure (buffers passed through, sizes and Vt ignored) the start database already carries
is reused, so only the decrement itself is added. Equivalence in sign-off then proves the ECO
netlist against the B0 synthesis.

The change
----------

=====================================  ===========================================================
Item                                   Value
=====================================  ===========================================================
Cells added                            128 (64 ``AOI21x1``, 32 ``OAI21x1``, 32 ``OR3x1``, RVT)
Cells removed                          33 (32 ``INVx1``, 1 ``BUFx2``), which drove only the
                                       replaced register inputs
Cells moved or resized                 0 (every start cell locked during legalization)
Flip-flops added                       none, so no clock leaf or scan chain changed
Repair after placement                 none needed (setup +146.9 ps at SS, hold +3.3 ps at FF,
                                       extracted wires on the start nets)
Detailed route                         0 violations after six passes (261, 79, 80, 3, 3, 0)
Nets rerouted (sign-off's frozen)      375 of 19,422, against 298 nets whose pins changed
Wire length                            176,951 um before, 178,172 um after
Antennas                               0 violations
=====================================  ===========================================================

The sign-off run's ``frozen`` check reads the same: clock tree, placement, pins, pin order and
outline kept, with the 33 removed cells as the only exceptions, and the goal of at most 400 cells
added or moved reads 128.

Stage 7 and the region
----------------------

The flow's final report, with the extracted parasitics at each corner:

======================================  ============  ============
Figure                                  R5 (A0)       B0
======================================  ============  ============
Stage 7 setup at SS (128 registers)     +735.6 ps     +626.2 ps
Setup at SS, worst                      +146.9 ps     +146.4 ps
Hold at FF, worst                       +3.3 ps       +3.5 ps
======================================  ============  ============

The start database has no ``eco1`` region, so the script measured the plan's ECO 1 box and the
box that the new cells went into. The legalizer placed the new cells between the stage 6 registers
and the output registers, which lie beside the pins (x 105.5 to 168.4 um), outside the plan's box.

======================================================  ======  ======
Box (um, die frame)                                     R5      B0
======================================================  ======  ======
Plan's ECO 1 box, x 1.08-89.80, y 1.08-55.10            9.0%    9.1%
New cells' bounding box, x 80.73-108.59, y 37.26-47.52  12.3%   16.9%
Output registers' box, x 105.46-168.43, y 32.13-46.44   31.9%   31.9%
======================================================  ======  ======

When the start database has the region, the script adds the new cells to its group, so the
legalizer keeps them inside it, and it reports the region's density by name.

Sign-off and the own checks
---------------------------

The first whole run failed only on ``record``, since ``runs/signoff.csv`` had no rows for the
B0 slice::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for oce_slice_b0: run once with --record, and commit it
    SIGNOFF FAIL oce_slice_b0 (not signed off): 29 passed; failed: record; not applicable: lock, antenna, levels, faults

Its other checks passed, among them ``equiv`` (the ECO netlist against the B0 synthesis),
``frozen`` (with the note ``placement: frozen.except allows 33 changes``), ``rebuilt`` (the
committed exception list against the one this build wrote), the bench with the offset check, and
``goals``::

    PASS  goals        2 of 2 items passed, 0 s
    figures: ... eco_cells_added_or_moved=128

==========================  =========  =========  =========  =========
Sign-off                    R5 setup   B0 setup   R5 hold    B0 hold
==========================  =========  =========  =========  =========
func, SS                    +146.9 ps  +146.4 ps  +14.4 ps   +14.5 ps
func, FF                    +456.9 ps  +456.5 ps  +8.5 ps    +8.2 ps
shift, SS                   +9,146.9   +9,146.4   +14.4 ps   +14.5 ps
shift, FF                   +9,456.9   +9,456.5   +8.5 ps    +8.2 ps
==========================  =========  =========  =========  =========

The B0 run also read 0 DRC violations (14,612 markers of stock classes, R5 14,746), 0.46% IR
drop, 40.0 mW, clock skew 50.9 ps and port skew 33.6 ps, coverage of 100% of lines and 98.0% of
branches, and 96.7% and 75% of the mutants.

The same database was then run once with ``--record``, which wrote the B0 slice's rows of
``runs/signoff.csv``::

    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oce_slice_b0: 29 passed; not applicable: lock, antenna, levels, faults, record

A whole run without ``--record`` on the same database then passed, with every figure within 2% of
the recorded ones::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS oce_slice_b0: 30 passed; not applicable: lock, antenna, levels, faults

The scan shift simulation (``scripts/scan_shift_sim.py`` on the B0 database and netlist) passed::

    CHAIN 0 PASS: scan_in[0] to scan_out[0], 1151 stages, 257 bits checked
    CHAIN 1 PASS: scan_in[1] to scan_out[1], 1151 stages, 257 bits checked

The layout figures of the B0 slice: 18,471 cells (R5 18,376), utilization 46.63% of the core
(R5 46.58%), which still rounds to 47% against the plan's 46%, SLVT 17.98%, outline 1.19.

The B0 views (``oce_slice.lef`` and the slow, fast and typical Liberty) were written from the B0
database. The LEF equals R5's, and the fast view's clock-to-output at ``slice_ext_data[5]``
starts at 242 ps against 423 ps in the slow view, so each view holds its own corner.

The whole chain was then run again from the make target (``make b0-slice-abstract`` into a
separate build folder, at 2 threads). It wrote the same patch, the same list of added and removed
cells, the same ``[frozen]`` exceptions, a final netlist and DEF equal byte for byte, and the same
stage 7 slack of +626.2 ps.

``make b0-eco-cases`` showed the cone copy failing on its two bad inputs::

    netlist cones: cannot run: the netlists do not differ
    netlist cones: cannot run: 256 endpoints of the base are gone, first ('min_sum.ext_data[0]', 'CLK')

Open and unchecked
------------------

- Sign-off counts 375 rerouted nets, 77 more than the 298 whose pins changed. The configuration
  freezes no routing layer, so these wires are not judged against the base's.
- The start database has no ``eco1`` region, so the new cells were placed by their connections
  and the region's density by name was not measured. The final run starts from a base that has it.
- The B0 top has not been run on these views.
