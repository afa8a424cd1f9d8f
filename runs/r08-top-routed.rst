R8: top route and first sign-off run
====================================

Builds g and i of ``oce_top``, on the routed slice's views of R5 and the RTL of R4. Both start
from build f's placement of R7 (the status memories on their M4 tracks). Build g fixes the clock
root before the tree and keeps a smaller global-route reserve on M4 to M7, and it ran at 8
threads. Build i adds the kit's hold cells to the repair after the tree and ran its tree and
global route at 7 threads and its detailed route at 12. Build i was routed to GDS and given the
top's first whole sign-off run, which ends SIGNOFF FAIL.

The lost registers of build f
-----------------------------

Build f's balance found 8,965 of the top's 9,791 registers under the clock root. Tracing each
register's clock pin back through buffers and gates in f's tree database showed where the others
were::

    _36225_:AO21x1_ASAP7_75t_R 8965
    clone_1__36225_:AO21x1_ASAP7_75t_R 826

``_36225_`` is the clock multiplexer, mapped to an AO21 cell. Its clone stood at the east edge
(487.7, 167.9 um) and drove 84 local clock gates and 23 registers of ``fmt_skid`` and the parity
port directly, with no tree, and those registers saw up to 1.97 ns of clock latency. In
the placed database the multiplexer drove all 9,791, and the pre-tree script (gate splitting and
``repair_clock_inverters``) left it so. The clone is made inside ``clock_tree_synthesis``: the tree
builder clones any cell that is neither a buffer nor an inverter and drives a clock net whose
Steiner tree has a long edge, taking it for a clock gate, and it skips a driver only when that is
fixed. Build e's balance found all 9,791 registers under the root, so its tree had no clone.

``flow/oce_top/pre_cts.tcl`` now places the multiplexer at the centre of its sinks' bounding box,
legalizes it and sets it FIRM. The tree builder then sees all sinks::

    Clock root _36225_ fixed at 251100 168210
    [INFO CTS-0010]  Clock net "clk_root" has 4613 sinks.
    Clock balance after the tree: 9791 register sinks from 527.2 to 697.6 ps, mean 581.1, 2% to 98% 530.7 to 678.2
    Clock balance after pass 2 (572 delay buffers): 9793 register sinks from 689.7 to 747.2 ps, mean 727.3, 2% to 98% 699.6 to 744.3
    Clock balance after pass 2 (572 delay buffers): u_slice0 clock pin at 503.5 ps, its registers at 717.3 ps
    Clock balance after pass 2 (572 delay buffers): u_slice2 clock pin at 526.7 ps, its registers at 740.6 ps

The repair after the tree met setup and stopped 9.2 ps short on hold at a scan input of the
crossing's first stage::

    final |      15 |     104 |       32 |      0 |    10 |    +0.0% |    0.357 |   -44737.1 |        0.0 |      0 | u_band0/llr_data_gate.u_icg_local2/ENA
    final |       0 |      17 |            0 |    +1.2% |  -9.215 | -766.896 | crossing.stage_north[359]$_DFF_P_/SI

The tree database holds 17,319 hold buffers and 1,199 balance delay buffers among 71,545
instances. Hold repair started from -101.9 ps on 8,866 endpoints, the worst of them in the LDPC
input's skid buffers (``llr_skid``, ``llr_share``). The balance leaves the registers' clock
arrivals spread over 57 ps at SS.

Global route reserve
--------------------

With the kit's reserve of a quarter on every layer, global route of build g overflowed in 322
gcells (M2 120, M4 115, M6 78), all but 27 of them within 10 um of the west edge, between y = 140
and 190 um, where the 1,040 LDPC pins enter on M4 and M6. By a count of tracks, those pins alone
take about 85% of the band's M4 and M6 tracks there after the reserve, so the interface registers' own wiring spills
onto M2.

The reserve is meant for reaching cell pins, which lie on M1 to M3. The global route of build g's
tree database was therefore repeated with a smaller reserve on the upper layers only, each in its
own session at 7 threads:

=================================================  ============================
Reserve                                            Overflowing gcells
=================================================  ============================
0.25 on every layer (the kit's)                    322 (M2 120, M4 115, M6 78)
0.15 on M4 and M5, 0.10 on M6 and M7               3
0.35 on M2, 0.10 on M4 and M5, 0.05 on M6 and M7   48
0.20 on M2, 0.15 on M4 and M5, 0.10 on M6 and M7   0
0.10 on M4 to M7                                   0
=================================================  ============================

The flow now keeps the kit's reserve on M2 and M3 and gives 0.10 to M4 to M7
(``flow/oce_top/route_reserve.tcl``), in the global-route stage and in the congestion map. The
placer does not read it. The stage now stops on any overflow instead of allowing it::

    Total         11568438       1950945           16.86%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1224212 um

The congestion map in ``doc/images/oce_top_congestion.png`` is now build g's. The band's west arm
is at 60 to 80% along its length and above that only within about 20 um of the west edge.

Repeatability
-------------

``make top-grt`` was run beside build g from an empty build folder at 7 threads. Its placed, tree
and global-route databases are identical to build g's, byte for byte (same MD5), so the committed
flow rebuilds build g.

Detailed route of build g
-------------------------

Build g's detailed route (8 threads) converged too slowly to finish and was stopped after its
seventh pass::

    pass            0       1       2       3      4      5      6
    violations  23,751  10,808  10,212   6,126  5,400  5,073  4,747

Its report after the fifth pass placed 3,527 of the 5,073 violations within 8 um of the west edge,
between y = 125 and 200 um, 1,257 at x = 315 to 325 um and y = 6 to 18 um above the south pins of
``bm_rcv_``, and 234 at the east edge. They were shorts (1,930), end-of-line keep-outs (1,851)
and spacing on M2 to M4, on the LDPC data nets and on unnamed buffer nets. The tree database
showed what filled those places::

    west: other 773 input 447 hold 2246, cell area 307.3 um2 in 550 um2
    south: other 1387 input 144 hold 1300, cell area 367.5 um2 in 625 um2
    east: other 994 input 238 hold 1959, cell area 323.7 um2 in 660 um2

Two thirds of the cells within 10 um of the west pins were hold buffers. The input budgets let an
input change at the clock's mean arrival, so with the 5% derate on clock paths of about 730 ps
the input registers need hold delay at the fast corner. The platform bars every ``*xp*`` cell,
which takes the HB delay cells out as well, so the repair built that delay from chains of BUFx2.

Build i: the kit's hold cells
-----------------------------

``flow/oce_top/post_cts.tcl`` now frees the HB delay cells (``unset_dont_use``) before the repair
after the tree, and so does the routed repair. Build i repeats build g from the same placement::

    final |      17 |     100 |       34 |      0 |    10 |    +0.0% |    0.331 |   -44737.1 |        0.0 |      0 | u_band0/llr_data_gate.u_icg_local2/ENA
    final |      33 |       9 |            0 |    +0.9% |  -4.120 |  -4.120 | status_queue.count[1]$_SDFF_PP0_/D

=================================  ===========  ===========
After the tree                     Build g      Build i
=================================  ===========  ===========
Setup WNS (flow, SS)               +0.36 ps     +0.33 ps
Hold WNS (flow, 15 ps margin)      -9.2 ps      -4.1 ps
Hold buffers                       17,319       9,109
Instances                          71,545       63,329
Cells within 10 um of west pins    3,466        2,118
Global-route overflow              0            0
=================================  ===========  ===========

The cell area within 10 um of the west pins fell from 307 to 233 um^2, and at the east pins from
324 to 266 um^2. The spot above the ``bm_rcv_`` pins changed little (368 to 344 um^2), since most
of its cells are the receive skid buffer's own.

Build i's detailed route ran at 12 threads. A first try with no pass limit was stopped after its
first pass to leave time for the sign-off run, and the route was run again with
``DETAILED_ROUTE_END_ITERATION=4``, so it stopped after five passes, with 448 violations left::

    pass            0       1       2     3     4
    violations  16,807   4,098   3,544   777   448

    [INFO DRT-0199]   Number of violations = 448.
    Took 2612 seconds: detailed_route ... -droute_end_iter 4 -verbose 1 -drc_report_iter_step 5

Of those 448, 246 lie within 25 um of the west pins, 94 at the east pins and 84 above the
``bm_rcv_`` pins. They are shorts (220), end-of-line keep-outs (119) and spacing, mostly on M3 and
M2. Antenna checks found no violation. The count was still falling by half or more a pass, so
the route was stopped for time, not because it had stalled as build g's had.

Finish and the first sign-off run
---------------------------------

Build i's routed database went through the stock fill and final report without the routed repair
stage, which has not yet run on a routed database. ``make top-timing`` on the flow's own
extraction::

    func slow: setup worst slack -75.3 ps, total negative slack -1155.6 ps
    func fast: hold worst slack -5.4 ps, total negative slack -24.1 ps
    shift fast: hold worst slack -2.2 ps, total negative slack -8.0 ps

The setup misses are all on ``fmt_wr_`` inputs into ``fmt_skid``, and the path shows the cause::

    450.0 1118.0 v input external delay
    132.7 1261.4 v hold27585/Y (HB4xp67_ASAP7_75t_R)
    164.9 1426.4 v hold27511/Y (HB4xp67_ASAP7_75t_R)
     50.0 1476.4 v input1004/Y (BUFx2_ASAP7_75t_L)
    126.6 1603.0 v hold27512/Y (HB4xp67_ASAP7_75t_R)
    -75.3   slack (VIOLATED)

The same path meets hold at FF by 107.8 ps. The skid buffer's clock arrives 90 ps before the
budgets' mean arrival at SS (578.4 against 668.0 ps) and 65 ps after it at FF (429.2 against
364.3 ps). On its clock path, ``clkdelay_113626371``, a balance delay buffer that
``clock_balance.tcl`` put at its load, hangs on a 38.5 fF wire from ``clkbuf_5_28_0_clk_root``
and takes 78.8 ps at SS but still 62.0 ps at FF, because wire delay scales little between the
corners. The balance is computed at SS only, so at FF the register is late, hold repair adds
delay, and that delay costs setup at SS. Delay buffers placed at their driver, or a balance that
also reads the fast corner, are the next step.

``signoff run signoff/oce_top.toml -j 8`` (no ``--only``) on this database, with the slice's run
of R5 beside it, took 53 minutes and ends::

    SIGNOFF FAIL oce_top (not signed off): 19 passed; failed: gatesim, structure, crossings, routing, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults


==============  =======  ==============================================================
Check           Result   Figures
==============  =======  ==============================================================
slack           FAIL     setup -79.5 ps at SS (62 endpoints, formatter inputs); output
                         setup -24.4 ps at bm_rbd_data[166]; hold -10.1 ps at FF (29
                         endpoints in func, 44 in shift), u_slice2 outputs into u_band2
clocks          FAIL     port skew 66.4 ps (limit 50), 41 of 4,477 port registers
electrical      FAIL     slew 1.72 ns (limit 0.32) at local clock gates' SE pins, 445 pins
                         at SS; scan_out[0] and [1] with no port buffer
routing         FAIL     the detailed route's leftovers: cut, end-of-line and spacing
                         rules at the west, east and recovery-input pins
lvs             FAIL     oce_slice is not drawn in the GDS as in its library, so the
                         connections were not traced
drc             FAIL     the same cell mismatch; M4.W.3 (9,422 markers, M4 vertical
                         width an even multiple of the minimum), M4.S.1 (698), M4.AUX.3
                         (198), M4.S.2 (10) and a few V4, V5, M5 and M6 spacings, at the
                         west pins and the east slices' pin edges; 347 of 1,734 windows
record          ERROR    runs/signoff.csv has no row for oce_top (no --record run yet)
ir              FAIL     2.07% VDD, 3.18% VSS (limit 2%), bumps at 50 um
gatesim         FAIL     every test, at 2 ns in reset, on the slice's write_during_pass
crossings       FAIL     rst_n into reset_sync.stage_first has no [[crossing]] entry;
                         listed since, and ``--only crossings`` then passes
structure       FAIL     21 constant outputs and 35 unread inputs not under [[allow]]
lock, design,   PASS
size, equiv,
placement,
bench, grid,
coverage,
parasitics,
macros,
corners,
power,
exceptions,
constrained,
sdc, mutants,
rtl, levels,
goals
frozen,         N/A      nothing frozen, no rebuilt view, no antenna rules in the kit,
rebuilt,                 no fault listed
antenna,
faults
==============  =======  ==============================================================

The electrical check's worst pins are the scan enables of the local clock gates. ``pre_cts.tcl``
copies each gate after the placement's buffering and joins every copy to its original's enable
net. The net that reaches the worst pin has 70 loads on one BUFx12f. The gate-level failure comes
at 2 ns, while the bench still holds reset. The slice's own assertion is armed whenever its reset
input is low, and in the two-state simulation the top's reset distribution, built of scan flops
that store QN, may start deasserted. That reading is not yet confirmed by a trace.

The layout figures of the routed top pass (``make layout-figures``): 501.714 x 336.690 um (1.49:1),
65.05% utilization with no limit at this level, SLVT 4,220 of 55,846 cells (7.56%), and every
channel between a slice and its neighbour 1.08 to 2.20 um. The scan shift simulation of the top
(``make scan-sim-top``) flushed all 8 chains through the top's and the slices' final netlists::

    CHAIN 7 PASS: scan_in[7] to scan_out[7], 2374 stages, 258 bits checked
    SCAN SHIFT PASS: 8 chains

Flat timing (``make flat-timing``) read the top's and the slices' sign-off netlists and SPEF. The
paths between the levels meet setup everywhere and hold at SS, and miss hold at FF by 3.1 ps on
4 slice-to-top endpoints::

    flat timing: whole design setup WNS -92.0 ps TNS -2171.1 ps, hold WNS 6.0 ps TNS 0.0 ps
    flat timing: top to slice setup WNS 57.1 ps TNS 0.0 ps over 1268 endpoints, 0 negative: ok
    flat timing func SS: setup WNS -92.0 ps, hold WNS 6.0 ps, propagated clocks: FAIL
    flat timing: top to slice hold WNS 5.3 ps TNS 0.0 ps over 1268 endpoints, 0 negative: ok
    flat timing: slice to top hold WNS -3.1 ps TNS -5.1 ps over 913 endpoints, 4 negative: FAIL
    flat timing func FF: setup WNS 145.5 ps, hold WNS -5.4 ps, propagated clocks: FAIL
    flat timing shift SS: setup WNS 106.6 ps, hold WNS 6.0 ps, propagated clocks: PASS
    flat timing shift FF: setup WNS 447.5 ps, hold WNS -5.4 ps, propagated clocks: FAIL

The IR sum (``make ir-sum``) adds the slice's drop to the top's::

    ir sum: VDD: oce_slice 0.4147 % + oce_top 2.073 % = 2.488 %, at most 3 %: ok
    ir sum: VSS: oce_slice 0.4634 % + oce_top 3.176 % = 3.639 %, at most 3 %: FAIL

The routed layout is ``doc/images/oce_top_routed.png``.

Not done
--------

The routed repair stage has not run, so the hold and setup misses above stand as routed. The
detailed route was not run to convergence. The structure check's full lists of constant outputs
and unread inputs were not read, and no reason has been written for them. The gate-level failure's
cause is a reading of the assertion and the reset path, not a traced waveform. No ``--record`` run
of the top has been made.
