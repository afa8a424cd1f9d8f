R28: the top's placement density at the west edge, and the B0 slice
===================================================================

The third top build of R27, of the final RTL and scripts of that record, went on in the release
folder from its tree stage and failed its global route. This record holds the diagnosis, two
attempts that failed and the one that routed, and the B0 slice's build and sign-off on the same
folder.

Global route overflow at the west region's edge
-----------------------------------------------

The third build's global route ended with 493 overflowing gcells::

    M2             1918645        478283           24.93%             3 /  0 / 218
    M3             2504496        731906           29.22%             0 /  1 / 33
    M4             2130926        422815           19.84%             3 /  0 / 143
    M5             2105155        200508            9.52%             0 /  3 / 37
    M6             1702688         92588            5.44%             2 /  0 / 62
    Total         11886732       1969237           16.57%             8 /  4 / 493
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing gcell lies between x 40 and 60 um, across the whole height of the band: the east
side of the ``ldpc_edge`` region (x 2.16 to 52.33 um), which the congestion map shows as one dark
column. Of the 352 gcells in the report, 129 had no horizontal capacity and one track of use: the
band's top and bottom gcell rows, which the slices' blockage covers in part, in the same column.
The placed cells, summed in 4 um columns over the band (tree stage database), show why:

============  ============  ==============================
Columns (um)  Cell density  Cells of the region (um^2)
============  ============  ==============================
12 to 28      23 to 31%     27 to 47 a column
32 to 52      46 to 58%     77 to 96 a column
56 to 120     6 to 10%      under 2 a column
============  ============  ==============================

The placer packs the region's cells towards the spine, to which most of their nets run, up to its
target density of 55%. That strip is where the region's 1,040 LDPC wires leave it on M2, M4 and M6,
and the cells' own wiring there took the last tracks. The second build (R27u) routed with no
overflow on the same floorplan, so the margin was small.

Attempts
--------

=====================================================  ==========================================
Attempt                                                Result
=====================================================  ==========================================
partial placement blockage at 65% over each edge       global placement stopped (GPL-0307), see
region during global placement (commit edbaf0a)        below; taken out again (c976356)
``global_placement -routability_use_grt`` (trial)      global placement crashed (signal 8 in
                                                       ``dpl::Opendp::pointOffMacro`` from the
                                                       timing-driven repair)
target density 0.45 in place of 0.55 (ca6f658)         routed globally with no overflow
=====================================================  ==========================================

With the blockages the placer counted a region's free area in a way of its own and moved the
regions' target densities to values that cannot be met::

    [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
    [INFO GPL-0023] Placement target density:       0.6700          (ldpc_edge)
    [INFO GPL-0023] Placement target density:     -13.3300          (formatter_edge)
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

The slice's own partial blockage over its ECO 1 area works because no region lies under it. The
top's cells fill about 11% of the area outside the slices at placement (6,949 of 66,243 um^2),
so the lower target density spreads the dense groups a little and costs little wire. Read on each build's tree stage database, in the
same 4 um columns, the region's cells then spread over the whole region, and the strip at its east
side held 13% less cell area, although its densest column stayed near 57%:

=================================  ===============  ===============
Tree stage, band at x 12 to 52 um  density 0.55     density 0.45
=================================  ===============  ===============
Columns 12 to 28, cell density     23 to 31%        38 to 41%
Columns 32 to 52, cell density     46 to 58%        38 to 57%
Cells in x 32 to 52                532 um^2         462 um^2
Region's cells in x 32 to 52       451 um^2         370 um^2
=================================  ===============  ===============

The global route ended with no overflow, and its repair left -13.0 ps of setup (from -85.1 ps) and +12.4 ps of
hold, the flow's figures with both corners in one session::

    Total         11886692       1911219           16.08%             0 /  0 /  0
    worst slack max -13.0
    worst slack min 12.4
    tns max -225.2

==========================  ===============  ===============
Top build                   density 0.55     density 0.45
==========================  ===============  ===============
Cells in x 32 to 52 um      532 um^2         462 um^2
Global route overflow       493 gcells       0
Setup after its repair      -                -13.0 ps
Hold after its repair       -                +12.4 ps
==========================  ===============  ===============

Detailed route
--------------

The build's first detailed route ended with no violation after ten iterations (16,218, 2,478,
1,669, 434, 213, 106, 47, 41, 41 and 0 violations), in 67 min 28 s at 8 threads with a peak of
33.2 GB, and 1,099,035 um of wire. Flat timing of its extraction, at the start of the first
routed repair round (func, with the slices' netlists and parasitics)::

    flat timing: mode func, corner SS, clocks propagated
    flat timing: whole design setup WNS 10.6 ps TNS 0.0 ps, hold WNS 19.4 ps TNS 0.0 ps
    flat timing: mode func, corner FF, clocks propagated
    flat timing: whole design setup WNS 173.2 ps TNS 0.0 ps, hold WNS -0.6 ps TNS -0.6 ps
    flat timing: top to slice hold WNS 4.2 ps TNS 0.0 ps over 1268 endpoints, 0 negative: ok

The first round's func session then found two setup endpoints and one hold endpoint to mend,
buffered the scan clock's branch (181.8 um, 3 buffers) and the root multiplexer's long inputs,
and added 139 cells in all, with 281 nets to route again.

Round 1's whole route took 17 iterations to 0 violations (16,059 at the first, 5 from the eighth
to the tenth, 1 from the fourteenth to the sixteenth), and ended about 50 min after the round
began. Flat timing at the start of round 2 read every path between and within the levels with
positive slack::

    flat timing: mode func, corner SS, clocks propagated
    flat timing: whole design setup WNS 7.7 ps TNS 0.0 ps, hold WNS 24.8 ps TNS 0.0 ps
    flat timing: mode func, corner FF, clocks propagated
    flat timing: whole design setup WNS 164.1 ps TNS 0.0 ps, hold WNS 5.0 ps TNS 0.0 ps
    flat timing: mode shift, corner FF, clocks propagated
    flat timing: whole design setup WNS 509.9 ps TNS 0.0 ps, hold WNS 3.1 ps TNS 0.0 ps

Round 2's func session mended two setup endpoints and drove two slice inputs harder whose slew
flat timing listed, and its shift session put 79 hold buffers on 105 endpoints that the top's own
timing, with its repair margin, read short of hold.

Round 2's whole route also ended with no violation, and flat timing at the start of round 3 read::

    flat timing: mode func, corner SS, clocks propagated
    flat timing: whole design setup WNS 13.4 ps TNS 0.0 ps, hold WNS 17.7 ps TNS 0.0 ps
    flat timing: mode func, corner FF, clocks propagated
    flat timing: whole design setup WNS 173.3 ps TNS 0.0 ps, hold WNS 5.7 ps TNS 0.0 ps
    flat timing: mode shift, corner FF, clocks propagated
    flat timing: whole design setup WNS 510.2 ps TNS 0.0 ps, hold WNS 5.7 ps TNS 0.0 ps

The B0 slice
------------

ECO 1 on the release folder's slice (R27s) added 128 cells, moved none and removed the 32 that
drove nothing, the same 32 names as the committed exception list. Its sign-off run with
``--record`` passed::

    SIGNOFF PASS oce_slice_b0: 30 passed; not applicable: antenna, levels, faults, record
    figures: ... power_mw=39.974 period_ns=1 setup_slack_ns=0.14353 hold_slack_ns=0.008825 ... eco_cells_added_or_moved=128

The rows of both slices in ``runs/signoff.csv`` are now R27s's and R28s's, written by the record
check of those runs. The tops' rows are still R26's.

The B0 slice's clock slew check passed in both modes, worst 73.6 ps at SS, 71.1 ps at FF and 69.5 ps at TT,
at the same buffer as the base slice. Its scan shift simulation flushed both chains, and its
layout figures read 46.23% utilization, 20.34% SLVT (3,337 of 16,408 cells) and 4.33% density in
``eco1``.

Four-state run on the top's netlist
-----------------------------------

``make four-state-netlist`` on the top's synthesized netlist of this RTL failed, where the same run
on the RTL passed::

    [730] close done
    FOUR-STATE FAIL cycle 1026: sts_valid is x
    FATAL: ./tb/oce_reset_x_tb.sv:241: watchdog

A dump of the netlist's nets traced the unknown back to four registers of
``context_table.added`` that keep their unknown start through reset. Synthesis maps
``added[0][9]`` to a ``DFFHQNx1`` whose D input is NOR2(OA211(A1, A2, B, NOT Q), OA21(A1, A2, Q)).
During reset A1 and B are 1, so D is NOR(NOT Q, Q), which is 0, but Icarus evaluates it as
unknown from an unknown Q. The register resets in hardware. This is the same pessimism as in the
B0 netlist run of R26, now also in A0's netlist, and no check proves these resets on the netlist.
It stays listed in ``signoff/pending``.

Not run
-------

At the time of this record the top's third routed repair round had started. Its end, the
final swaps, the top's sign-off, flat timing, the IR sum, the top's scan shift simulation and
clock slew check, and the B0 top have not run on this build.
