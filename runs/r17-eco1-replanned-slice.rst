R17: ECO 1 on the re-planned slice
==================================

ECO 1 (offset min-sum) was run on the routed slice of R13b, which is now the base, and the B0
slice was then signed off. R13b holds the ``eco1`` region and its group, which R5 lacked when
R15 ran the same change. The B0 RTL is ``make b0-rtl``'s patched copy. The steps were ``make
b0-slice-eco``, then ``b0-slice-final`` and ``b0-slice-abstract`` with the earlier targets held
(``make -o``), all at 4 threads, so that the base's results were only read. Its ``6_final`` files
have the same checksums after the run as before. Then ``signoff run signoff/oce_slice_b0.toml``
ran three times at 3 cores, the second time with ``--record``, and ``make b0-slice-checks`` and
``make b0-eco-cases`` ran on the result. ``build/signoff/oce_slice_b0``, which the B0 top reads,
holds the ``--record`` run.

The region
----------

In R15 the script fell back to the plan's first ECO 1 box when the start database had no
region. That box no longer matches the plan, so the fallback is gone. The script now stops without
the region, puts the new cells in its group, and stops if a new cell lands outside it. The cone
copy wrote the same patch as in R15, and the legalizer placed all 128 cells along the region's
north edge, between the stage 6 and stage 7 registers::

    netlist cones: changed: min_sum.ext_data (96 endpoints)
    netlist cones: 96 changed endpoints, 96 to reconnect, 128 cells to add, 160 nets of the start database reused
    [INFO FLW-0920] ECO 1 region before the change: x 89.75 to 166.86 um, y 1.08 to 36.99 um in 1 boxes, 2769.1 um2, cells 106.9 um2, 3.9% dense.
    [INFO FLW-0924] All 128 new cells lie inside region eco1.
    [INFO FLW-0921] After placement: setup 74.6 ps at SS, hold 8.8 ps at FF, stage 7 setup 616.0 ps.
    [INFO FLW-0907] Repair added 0 cells.
    [INFO FLW-0920] ECO 1 region after the change: x 89.75 to 166.86 um, y 1.08 to 36.99 um in 1 boxes, 2769.1 um2, cells 119.3 um2, 4.3% dense.
    [INFO FLW-0920] new cells' bounding box: x 101.63 to 124.47 um, y 32.40 to 36.99 um in 1 boxes, 104.8 um2, cells 53.8 um2, 51.3% dense.

``make b0-eco-cases`` moves one new cell 2 um north of the region in a copy of the B0 database, and
the check fails on it as it must::

    [ERROR FLW-0923] 1 of 128 new cells lie outside region eco1, first eco1_cell_127.

The detailed route
------------------

The first route stopped in its third pass on a cell that the change did not touch, an XNOR2 of the
accumulate unit at (160.2, 112.3) um::

    [ERROR DRT-1231] Pin _19700_/A does not have access point

The script now catches this stop, destroys the wires of that cell's nets and routes again. The
second route got past it, but 85 markers stayed from its fourth pass to its 64th::

    [WARNING FLW-0926] Detailed route stopped at _19700_/A (DRT-1231); the wires of 3 nets (_04322_, accumulate.memory_q.write_data\[51\], _04308_) are destroyed and the route starts again.
    Viol/Layer          M1     M2     M3
    EOL                  0      1      0
    Metal Spacing       28     52      1
    eolKeepOut           0      3      0

Of these, 70 lay between VDD or VSS and one of the 28 clock nets that carry the tree's non-default
rule (``clknet_0_*`` and the gated clocks), and most of the rest between such a clock net and a
signal. They were spread over the core, mostly far from the change. In its first three passes the
router rips up and reroutes every net of each tile, and the wide-spaced clock wires that it laid
among the base's wiring did not clear. The script now takes the wires off every signal net and keeps
the guides, so the router starts as in the base's own route. It then reached zero in six passes,
as R13b's own route did:

==============  ======  ======  ======  ======  ======  ======
Pass            0       1       2       3       4       5
==============  ======  ======  ======  ======  ======  ======
R13b's route    3,746   450     232     4       4       0
B0 (R17)        3,732   514     273     4       3       0
==============  ======  ======  ======  ======  ======  ======

The route took 23 minutes at 4 threads and peaked at 11.8 GB, where R13b's own route peaked at 11.2 GB. A
trial at 2 threads reached 9 GB within 30% of its first pass, so fewer threads do not lower the
peak. The wire length went from 177,721 um to 179,299 um, and sign-off counts 6,794 of 17,459
signal nets whose wires differ from the base's. No routing layer is frozen, so this is allowed.

The change
----------

=====================================  ===========================================================
Item                                   Value
=====================================  ===========================================================
Cells added                            128 (64 ``AOI21x1``, 32 ``OAI21x1``, 32 ``OR3x1``, RVT)
Cells removed                          34 (32 ``INVx1``, 2 ``BUFx2`` placement buffers), which
                                       drove only the replaced register inputs
Cells moved or resized                 0 (every start cell locked during legalization)
Flip-flops added                       none, so no clock leaf or scan chain changed
Repair after placement                 none needed
Detailed route                         0 violations, no antenna violation
=====================================  ===========================================================

Sign-off's ``frozen`` reads the same: clock tree, placement, pins, pin order and outline kept, with
the 34 removed cells as the only exceptions (``signoff/oce_slice_b0_frozen.toml``, copied from
this run's list, which ``rebuilt`` compares), and the goal of at most 400 cells added or moved reads
128.

Results
-------

The layout figures (``make b0-slice-checks``) on the B0 ``6_final.odb``::

    layout figures: 16515 standard cells (2519.4 um2), taps 108.9 um2, 6 macros (8426.9 um2)
    layout figures: utilization: 46.23 % of the core, wanted 46 % rounded: ok
    layout figures: region eco1: 4.31 % of 2769.1 um2 taken by cells, wanted below 55 %: ok

The scan shift simulation in the same target::

    CHAIN 0 PASS: scan_in[0] to scan_out[0], 1151 stages, 257 bits checked
    CHAIN 1 PASS: scan_in[1] to scan_out[1], 1151 stages, 257 bits checked

R13b's figures are the base's, and R15's are ECO 1 on R5. The SLVT share is the layout figures'
count of SLVT cells over standard cells, run on each database.

=================================  =============  =============  =============
Item                               R13b (A0)      R17 (B0)       R15 (B0)
=================================  =============  =============  =============
Placed cells (layout figures)      16,421         16,515         18,471
Utilization (layout figures)       46.18%         46.23%         46.63%
``eco1`` density                   3.86%          4.31%          no region
SLVT share (layout figures)        20.22%         20.11%         17.98%
Stage 7 setup at SS (flow)         +676.2 ps      +588.8 ps      +626.2 ps
Cell area (sign-off)               2,506.9 um2    2,519.4 um2    2,615.7 um2
Wire length (sign-off)             177,721 um     179,299 um     178,173 um
Power (sign-off)                   39.86 mW       39.85 mW       40.00 mW
IR drop (sign-off)                 0.47%          0.47%          0.46%
Clock skew, port skew (sign-off)   66 ps, 36 ps   66 ps, 36 ps   51 ps, 34 ps
DRC (sign-off)                     0 judged       0 judged       0 judged
=================================  =============  =============  =============

Sign-off timing, in ps:

=====  ======  ==========  ========  =========  =======
Mode   Corner  Setup R13b  Setup B0  Hold R13b  Hold B0
=====  ======  ==========  ========  =========  =======
func   SS      +74.6       +69.7     +31.8      +33.2
func   FF      +439.2      +433.4    +8.8       +8.5
shift  SS      +9,074.6    +9,069.7  +31.8      +33.2
shift  FF      +9,439.2    +9,433.4  +8.8       +8.5
=====  ======  ==========  ========  =========  =======

The worst setup path is still the P memory's write data (``command_slot`` to ``wd_in[4]``), and
the worst hold at FF is a P memory input (``wd_in[6]``). Neither passes the new cells, so their
changes of 4.9 ps and 0.3 ps come from the new route. Stage 7 keeps +588.8 ps at SS, well above
the plan's 60 ps.

The first whole run failed only on ``record``, which compared it with R15's rows for the B0
slice::

    FAIL  record       22 of 24 items passed, 0 s
            fail cell_area_um2: 2519.4, recorded as 2615.7 (within 52.3)
            fail setup_slack_ns: 0.069675, recorded as 0.14635 (within 0.02)
    SIGNOFF FAIL oce_slice_b0 (not signed off): 29 passed; failed: record; not applicable: lock, antenna, levels, faults

Every other check passed, among them ``equiv``, ``frozen``, ``rebuilt``, ``routing`` (0 markers,
0 opens), ``drc`` (0 judged, 14,772 markers of stock classes), ``slack``, ``electrical``,
``clocks``, ``ir``, the bench, ``gatesim``, coverage (100% of lines, 98.0% of branches) and
mutants (96.7% and 75%, the same six survivors as A0). The run with ``--record`` then replaced
R15's rows in ``runs/signoff.csv``.

::

    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oce_slice_b0: 29 passed; not applicable: lock, antenna, levels, faults, record

Its figures equal the first run's. The runs were made from a checkout with no locked folder
beside it, so ``lock`` reads not applicable, as in R13b's record run.

A third whole run without ``--record`` (``--out build/signoff/oce_slice_b0_check``) then compared
itself with the new rows and passed::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS oce_slice_b0: 30 passed; not applicable: lock, antenna, levels, faults

The B0 views (``oce_slice.lef`` and the slow, fast and typical Liberty) were written one corner a
session into ``b0_views`` and copied beside the B0 database. The LEF differs from R13b's only in
the top edge of its obstructions on 12 layers, implants and metals alike (143.609 um against
143.507 um). The clock-to-output
at ``slice_ext_data[5]`` starts at 375 ps in the slow view, 269 ps in the typical one and 209 ps in
the fast one.

Open and unchecked
------------------

- The B0 slice's wires are a new route from the guides, not the base's with the change added. The
  DRT-1231 retry ran once, in the second route, and the final route did not need it.
- The detailed route needs about 11.8 GB whatever the thread count.
- The B0 top has not been run on these views.
