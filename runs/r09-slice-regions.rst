R9: slice regions and scan order by clock leaf
==============================================

A run of ``oce_slice`` from synthesis to GDS with the ECO 1 region built as the plan now gives it
(section Floorplan, slice) and the scan chains ordered by clock leaf after the tree, followed by
``make slice-abstract``, the scan shift simulation, the layout figures and a whole sign-off run
(``signoff run signoff/oce_slice.toml``). The flow ran at 4 threads. The slice RTL is that of R5.

What was wrong in R5
--------------------

R5's placer packed the min-sum unit's output stage against the east pins and left the south-west
quarter of the core empty. The 128 stage 7 registers sat at x 103.5 to 170.1 um, outside the ECO 1
region of the plan (x 1.1 to 89.8 um), which held 9.0% of cells and no region in the database.

The chains were stitched by location before the tree existed. Of R5's 2,300 scan joins between
two flops, 1,099 joined flops on different clock leaves, and those joins carried most of the 3,626
hold buffers (``BUFx2``), for these reasons:

======================================  =======
Hold buffers in R5, by what they feed   Buffers
======================================  =======
scan inputs only                        1,569
scan inputs and logic                   385
data inputs                             488
logic                                   1,124
memory inputs                           60
======================================  =======

What changed
------------

The ECO 1 region now lies on the way from the min-sum unit to the extrinsic pins, from the parity
pair's west edge to 3.24 um short of the east edge, below the top of the extrinsic pins. Global
placement fills it to at most 50% under a partial blockage. The flow then builds the region
``eco1`` and its group from the stage 6 and 7 registers, their clock gates and the gates that feed
only stage 7, and moves other cells out::

    [INFO FLW-0762] ECO 1 region x 89.75 to 166.86 um, y 1.08 to 36.99 um, placed to at most 50%.
    [INFO FLW-0765] ECO 1 region: 394 registers and gates (134 gates), 313 of them pulled in by up to 12.4 um, 190 other cells moved out, 106.5 um2 with taps, 3.8% dense.

The first build stopped at global routing. Its repair put a buffer inside the fenced region, and
the detailed placer could not move it out::

    [INFO DPL-0035]  wire4803
    [ERROR DPL-0036] Detailed placement failed.

The group is now left out while global routing repairs, and built again afterwards from every cell
in the region. The build went on from global routing with that change::

    [INFO FLW-0786] ECO 1 region: 598 cells in its group, 260 of the output stage, 0 across its edge, 106.9 um2, 3.9% dense.

After the tree, each chain is ordered again by clock leaf, and hold repair may use the kit's delay
cells::

    [INFO FLW-0781] Scan chain 1: 1151 flops on 71 leaf changes, wire estimate 2972 um.
    [INFO FLW-0781] Scan chain 0: 1151 flops on 94 leaf changes, wire estimate 2970 um.
    [INFO FLW-0782] Ordered 2302 scan flops on 166 clock leaves into 2 chains.
    [INFO RSZ-0046] Found 1455 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1598 hold buffers.

R5's tree stage found 1,824 endpoints and inserted 3,473 buffers. Global routing then added 128
(R5: 153).

Results
-------

The flow's final report, with the SPEF read for each corner::

    slow setup worst slack     21.9 ps, total negative slack        0.0 ps
    fast hold  worst slack     13.2 ps, total negative slack        0.0 ps
    stage 7 setup at SS, 128 output registers: worst slack 692.5 ps at min_sum.ext_data[32]$_DFF_P_/D

The layout figures (``scripts/layout_figures.tcl``) on ``6_final.odb``::

    layout figures: 16483 standard cells (2512.9 um2), taps 108.9 um2, 6 macros (8426.9 um2)
    layout figures: utilization: 46.20 % of the core, wanted 46 % rounded: ok
    layout figures: region eco1: 3.86 % of 2769.1 um2 taken by cells, wanted below 55 %: ok

The scan shift simulation (``make scan-sim-slice``) on the final netlist and database::

    CHAIN 0 PASS: scan_in[0] to scan_out[0], 1151 stages, 257 bits checked
    CHAIN 1 PASS: scan_in[1] to scan_out[1], 1151 stages, 257 bits checked

=================================  ======================  ======================
Item                               R5                      R9
=================================  ======================  ======================
Placed cells (no taps or fill)     18,376                  16,483
Hold buffers                       3,626 ``BUFx2``         1,726 (1,598
                                                           ``HB4xp67``, 128
                                                           ``BUFx2``)
Scan joins across clock leaves     1,099                   165
Cell area (sign-off)               2,603.2 um^2            2,512.9 um^2
Utilization (layout figures)       46.58%                  46.20%
ECO 1 region density               none in the database    3.86% (``eco1``)
Stage 7 setup at SS (flow)         +735.6 ps               +692.5 ps
Detailed route                     0 violations            0 violations
DRC (sign-off)                     0 judged                0 judged, 14,366
                                                           stock markers
IR drop (sign-off)                 0.46%                   0.47% (3.28 mV)
Clock (sign-off)                   skew 51 ps, port        skew 64 ps, port
                                   skew 34 ps              skew 36 ps
=================================  ======================  ======================

Sign-off figures, in ps:

=====  ======  ==============  ==============  =========  =========
Mode   Corner  Setup R5        Setup R9        Hold R5    Hold R9
=====  ======  ==============  ==============  =========  =========
func   SS      +146.9          +21.9           +14.4      +33.3
func   FF      +456.9          +425.2          +8.5       +13.2
shift  SS      +9,146.9        +9,021.9        +14.4      +33.3
shift  FF      +9,456.9        +9,425.2        +8.5       +13.2
=====  ======  ==============  ==============  =========  =========

No endpoint has negative slack, so the total negative slack is 0 in every mode and corner. The
verdict::

    FAIL  record       16 of 18 items passed, 0 s
            fail cell_area_um2: 2512.9, recorded as 2603.2 (within 52.1)
            fail setup_slack_ns: 0.021933, recorded as 0.1469 (within 0.02)
    SIGNOFF FAIL oce_slice (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed. ``record`` compares the run with R5's rows in ``runs/signoff.csv``, and
this run was not recorded.

Open and unchecked
------------------

- Setup at SS fell from +146.9 to +21.9 ps. The worst path, from ``command_slot`` to the P
  memory's ``wd_in[13]``, passes one ``HB4xp67`` that the tree stage's hold repair put ahead of the
  last gate, 156.8 ps of its delay at SS in the final report. R5 repaired hold with ``BUFx2`` only.
  A remedy not yet tried is to keep the delay cells for the scan inputs, whose shift paths have
  10 ns, and to leave functional hold to ``BUFx2``.
- 936 scan joins inside one leaf still take one delay cell each. The join has no logic, and the
  scan flop's clock to output at FF does not cover the 10 ps of uncertainty and the 15 ps margin.
- The south-west quarter of the core still holds no cells. No unit's connections lead there, and
  the core is sized for 46% with the memories.
- Global routing onwards was run a second time after the fix above. Synthesis to the clock tree
  ran once, from scratch, with the scripts of this commit.
- The top's stream-arbiter region is not yet in the top's database, so the layout figures fail on
  the top (``no region named stream_arbiter``). The top was not run.
- The ECO 1 density case (``tests/cases/layout_figures_dense_region.tcl``) was run on this build's
  placed database and failed as it must; the rest of ``make signoff-check-cases`` needs the top's
  build and was not run.
