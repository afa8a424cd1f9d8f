R10: the top's GDS merge and the M4 markers at the pin edges
============================================================

Build i of ``oce_top`` (R8) was streamed again with the slice's layout merged by the new stage
``make top-gds``, and the new GDS was given sign-off's lvs and drc checks. No stage before the
stream was run again, so the routed database, its 448 route violations and its timing are R8's.

The slice cell in the top's GDS
-------------------------------

R8's GDS was written by the flow's stock merge. It reads the top's DEF and then adds the kit's
cell libraries and every file of ``ADDITIONAL_GDS`` (the slice's ``6_final.gds``) by cell name,
so that a cell which is already present gets the new file's shapes on top of its own. The slice's
GDS holds its own copies of the kit's cells and the vias generated for its own DEF, and both
levels generate a via named ``VIA45_1_2_58_58`` with different M4 enclosures::

    oce_top    - VIA45_1_2_58_58 + RECT M4 ( -60 -48 ) ( 60 48 ) + RECT M5 ( -60 -23 ) ( 60 23 ) ...
    oce_slice  - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) ...

In R8's GDS that cell therefore holds both enclosures. Each of the slice's 14,531 uses of the
via, where its power grid joins M4 to M5, gained a 0.120 x 0.096 um M4 pad, and every kit cell was
drawn twice. Sign-off compared the slice cell with the slice's own GDS and stopped there::

    gds/cells  fail   1 cells differ between the GDS and the database: oce_slice is not drawn as in its library
    run        error  the connections were not traced, since the cells differ

The stock stream now leaves the slice as an empty cell, and ``make top-gds``
(``flow/oce_top/gds_merge.py``) draws the slice's own GDS into it. A cell below the slice that
the top already holds is shared only where it is drawn alike, and a top cell with the same name
but other shapes is renamed. The step ends by comparing every cell of the slice with the slice's
GDS, and it stops if the slice cell already has shapes. On build i::

    Cell VIA_VIA45_1_2_58_58 of oce_top differs from oce_slice's, renamed VIA_VIA45_1_2_58_58_oce_top
    Merged oce_slice from build/oce_slice/results/asap7/oce_slice/base/6_final.gds: 14 cells added, 119 shared with the top, 1 of the top's renamed, 133 cells as in the library

Note that ``GDS_ALLOW_EMPTY`` is a regular expression matched against each cell name. The
configuration's ``fakeram.* oce_slice`` never matches ``oce_slice``, so the stock stream needs
``fakeram.*|oce_slice``. The stream was made with that value and an empty ``ADDITIONAL_GDS`` on
make's command line, since the configuration still names the slice's GDS::

    [INFO] GDS_ALLOW_EMPTY=fakeram.*|oce_slice
    [WARNING] LEF Cell 'oce_slice' ignored. Matches GDS_ALLOW_EMPTY.
    [INFO] No orphan cells in the final layout

``signoff run signoff/oce_top.toml --only lvs -j 2`` on the new GDS took 336 s::

    FAIL  lvs          6 of 7 items passed, 336 s
            fail shorts: 33 shorts: VDD to VSS to _03126_ to _03129_, bm_rcv_data[69] to net25070 to net266 to rcv_skid/_0026_, bm_rcv_data[220] to net30422, fmt_head[212] to fmt_par_data[194], fmt_par_data[201] to net25143 to net27873 and 28 more
            note: traced to their pins, and not checked inside: oce_slice

================  ==================================  ==================================
lvs item          R8                                  R10
================  ==================================  ==================================
gds/wires         pass                                pass
gds/cells         fail, oce_slice differs             pass, 0 cells differ
wells             not run                             pass
devices           not run                             pass
ports             not run                             pass, 0 of 3,390 without label
opens             not run                             pass, 0 of 58,151 nets open
shorts            not run                             fail, 33
================  ==================================  ==================================

The nets of the named shorts are those of the detailed route's leftover shorts in sign-off's
routing check of R8 (``Short/M2: _03126_ and fmt_skid/_0032_ at 491.535 151.551 um``,
``Short/M3: VDD and bm_rbd_data[230] at 318.501 10.530 um`` and the rest), near the east pins and
above the ``bm_rcv_`` pins. They remain until the detailed route is finished.

The M4 markers
--------------

R8's drc check failed on 10,336 markers in eight rules. Each marker's place was read against the
shapes of R8's GDS. The slices' M4 in that GDS, less the slices' M4 in the slice's own GDS, is
58,124 pads of 523 um^2 in all, the top's via enclosure where the slice's was smaller. A marker
is counted as the pad's when it lies within 26 nm of one, which is wider than the 24 nm spacing
rule, so that both edges of a spacing marker count:

===========  ==========  ===============  ===================================================
Rule         R8          At the pads      Elsewhere
===========  ==========  ===============  ===================================================
M4.W.3       9,422       9,422            none
M4.AUX.3     198         198              none
M4.S.1       698         696              2 at (4.42, 183.58), by the west pins
M4.S.2       10          0                10 at x 4.55 to 4.99, y 181.1 to 183.0
V4.S.1-2-3   3           0                2 at (4.52, 181.94), 1 at (490.44, 150.91)
M5.S.2       2           0                2 at (4.51, 181.96)
M6.S.2       2           0                2 at (4.98, 181.44)
V5.S.1-2-3   1           0                1 at (4.97, 181.44)
===========  ==========  ===============  ===================================================

Every M4.W.3 marker lies inside a slice, 8,542 of them more than 6 um from the slice's pin
edge, so they are not at the pins. The slice gives no such marker in its own sign-off (R5). With the merge
fixed, the pads are gone: the slice cell in the new GDS equals the slice's own GDS cell for cell.

The 20 markers elsewhere lie at two places where sign-off's routing check of R8 also lists the
detailed route's leftovers (``Short/M2: ldpc_ext_data[147] and net27945 at 4.653 181.935 um``,
``Short/M2: _03693_ and fmt_skid/net22936 at 490.959 151.281 um``). The shapes there are the
route's own. By the west pins, 2.3 to 2.8 um inside the core's edge among the wires that leave
the pins on every M4 and M6 track, they are V4 and V5 cuts on neighbouring tracks 24 nm apart
(the deck needs 33 nm), with M4 pieces of 3, 9 and 33 nm and M5 pieces of 3 to 11 nm between
them. At (490.44, 150.91) two V4 cuts stand 24 nm apart. No M4 to M7 shape
there runs the wrong way, and none of them is a pin.

The pins were measured in the DEF of build i and the slice's LEF against the deck's rules:

=====================  =========================  ==================  ===========================
Pins                   Shape (um)                 Pitch (um)          Rules met
=====================  =========================  ==================  ===========================
top, west and east     M4 0.084 x 0.024 (977)     0.048, every track  W.1, W.3 (one width), W.5,
                                                                      S.1 (0.024 apart), AUX.1
top, west and east     M6 0.069 x 0.032 (608)     0.064, every track  W.1, W.3, W.5, S.1, AUX.1
top, north and south   M5 0.024 x 0.084 (1,095)   0.048 and up        W.1, W.3, W.5, S.1, AUX.1
top, north and south   M7 0.032 x 0.069 (707)     0.064 and up        W.1, W.3, W.5, S.1, AUX.1
slice, east edge       M4 0.084 x 0.024 (515)     0.240               W.1, W.3, W.5, S.1, AUX.1
=====================  =========================  ==================  ===========================

Every pin is centred on a routing track. Neither pin script was changed, since no marker of R8
comes from a pin shape.

The drc check of the new GDS
----------------------------

``signoff run signoff/oce_top.toml --only drc -j 2`` on the new GDS took 4,872 s on the same 347
of 1,734 windows as R8::

    FAIL  drc          3 of 9 items passed, 4872 s
            fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (4.42, 183.59) in oce_top, (4.42, 183.58) in oce_top; stock blocks have none
            fail rule/M4.S.2: 10 of 'Min. horizontal spacing between M4 : 40nm' at (4.82, 182.99) in oce_top, (4.84, 182.99) in oce_top, (4.55, 181.93) in oce_top and 7 more; stock blocks have none
            fail rule/V4.S.1-2-3: 3 of 'Min. spacing between V4 : 33nm' at (4.52, 181.96) in oce_top, (4.55, 181.93) in oce_top, (490.45, 150.92) in oce_top; stock blocks have none
            note: 297896 markers lie in 17 rules that stock blocks break too, and are not judged

==================  ==========  ==========
drc item            R8          R10
==================  ==========  ==========
gds/wires           pass        pass
gds/cells           fail        pass
M4.W.3              9,422       0
M4.AUX.3            198         0
M4.S.1              698         2
M4.S.2              10          10
V4.S.1-2-3          3           3
M5.S.2              2           2
M6.S.2              2           2
V5.S.1-2-3          1           1
drc_violations      10,336      20
==================  ==========  ==========

The 20 left are the markers that the table above placed at the detailed route's leftovers.

Not done
--------

Whether the markers by the pins clear can only be seen after a detailed route run to the end,
which was not run here. No pin script was changed. The other 1,387 windows were not checked.
