R29: the release build's last round, final swaps and the top's sign-off
=======================================================================

The release folder (a clean clone of main, brought to commit 7fd2286 and kept by its stages'
keys) went on in a new session from R28's second routed repair round. ``stages.py sync`` kept
every stage, and ``make top-final`` kept rounds 1 and 2 by their dates and ran round 3 from
``5_4_round2``::

    stages: top: inputs unchanged (7cab534539a4), outputs kept
    stages: top_repair: inputs unchanged (f97b1a4147da), outputs kept
    stages: top_swap: inputs unchanged (88033e607b6d), outputs kept
    Routed repair round 1: kept, 5_4_round1.odb is newer than 5_4_round0.odb
    Routed repair round 2: kept, 5_4_round2.odb is newer than 5_4_round1.odb
    Routed repair round 3 from 5_4_round2

Round 3
-------

The round's func session resized two cells, added seven (one of them the harder driver of the
slice input that flat timing of the round's start listed) and kept 665 nets within 50 ps of func
setup away from shift's hold repair. The shift session added 20 hold buffers. The whole route
reached zero in fourteen passes (16,066, 2,480, 1,734, 271, 106, 66, 52, 6, 5, 5, 5, 1, 1, 0;
about 61 minutes at 8 threads). Its extraction, timed by the flow and by flat timing::

    func slow: setup worst slack 7.3 ps, total negative slack 0.0 ps
    func fast: hold worst slack 10.6 ps, total negative slack 0.0 ps
    shift fast: hold worst slack 8.4 ps, total negative slack 0.0 ps
    flat timing func SS: setup WNS 7.3 ps, hold WNS 22.6 ps, propagated clocks: FAIL
    flat timing func FF: setup WNS 171.2 ps, hold WNS 5.7 ps, propagated clocks: FAIL
    flat timing shift FF: setup WNS 510.5 ps, hold WNS 5.7 ps, propagated clocks: FAIL

Every flat run failed on one pin alone, the slice input ``u_slice0/slice_llr_data[38]``, whose
slew was 86.2 ps over its limit. The round's harder driver had not mended it, since the wire from
the band to the slice's pin is 206 um long.

Final swaps and the boundary wire
---------------------------------

The swap stage put three repeaters on that wire (``Boundary repeaters: u_slice0/slice_llr_data[38],
206.0 um from flat_drive34518, 3 repeaters``). The route of the four changed nets stalled: it
left 49 spacing violations on M1 and M2 after sixteen passes (143, 49, 201, 98, 98, 50, 50, 49,
... 49), one of them restarted after a pin without access point (DRT-1231 on
``context_table.entry_exponent[3][3]``, five nets' wires destroyed), in 72 minutes. The stage then
routed the whole top again from its guides, as it does where the changed nets' route stalls, and
that route reached zero in ten passes (16,233, 2,385, 1,732, 456, 280, 207, 87, 16, 16, 0; 64
minutes, peak 34.5 GB). On its extraction the Vt swaps changed one cell (a hold buffer at
``rcv_skid/first_data[16]`` from RVT to LVT, setup 4.3 to 38.7 ps), and the shift check took
nothing back. The flow's final timing::

    func slow: setup worst slack 15.0 ps, total negative slack 0.0 ps
    func fast: hold worst slack 8.4 ps, total negative slack 0.0 ps
    shift fast: hold worst slack 8.4 ps, total negative slack 0.0 ps
    shift slow: hold worst slack 16.2 ps, total negative slack 0.0 ps

The final top has 55,407 standard cells (8,186.6 um^2) and 6 macros, 4,537 of the cells SLVT
(8.19%), 7,092 HB cells in the final netlist (R26: 7,411), 65.01% utilization of the core,
0.89% in ``stream_arbiter`` and channels of 1.08 to 2.20 um (``make layout-figures``). The routed
picture in the README is this top (``make top-routed-picture``, scaled to 900 pixels).

The top's sign-off
------------------

``make signoff-top SIGNOFF_RECORD=--record`` on that top passed, and wrote the top's rows of
``runs/signoff.csv``::

    SIGNOFF PASS oce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=8186.6 wire_length_um=1.0994e+06 power_mw=201.84 period_ns=1 setup_slack_ns=0.01505 hold_slack_ns=0.008407 timed_endpoints=46792 exceptions=10 excepted_endpoints=4 max_delays_ns=1

The own scripts of A0 then ran on the two sign-off runs (R27s and this one) and the final
databases::

    flat timing func SS: setup WNS 15.0 ps, hold WNS 24.7 ps, propagated clocks: PASS
    flat timing func FF: setup WNS 173.4 ps, hold WNS 5.8 ps, propagated clocks: PASS
    flat timing shift SS: setup WNS 197.4 ps, hold WNS 16.2 ps, propagated clocks: PASS
    flat timing shift FF: setup WNS 510.7 ps, hold WNS 5.8 ps, propagated clocks: PASS
    ir sum: VDD: oce_slice 0.5603 % + oce_top 1.211 % = 1.771 %, at most 3 %: ok
    ir sum: VSS: oce_slice 0.4403 % + oce_top 1.49 % = 1.93 %, at most 3 %: ok
    clock slew oce_top func SS: 16169 pins, worst 69.5 ps at scheduler.queue_first[238]$_DFF_P_/CLK (register), limit 80.0000 ps, 0 over: PASS
    clock slew oce_top shift SS: 16171 pins, worst 69.5 ps at scheduler.queue_first[238]$_DFF_P_/CLK (register), limit 80.0000 ps, 0 over: PASS
    clock slew oce_top func FF: 16169 pins, worst 61.8 ps at clkbuf_leaf_13_clk_root/A (buffer), limit 80.0000 ps, 0 over: PASS
    [scan-sim   113.3 s] PASS: 8 chains of oce_top flushed
    layout figures oce_top: PASS

The clock slew check read TT at 61.0 ps in both modes, and shift at FF as func. The scan clock's
branch into the root multiplexer, buffered in R28's routed repair, is no longer the worst pin in
shift. The four-state run on the top's synthesized netlist (``make four-state-netlist``) failed
again as in R28 (``FOUR-STATE FAIL cycle 1026: sts_valid is x``), since synthesis did not change.

==============================  =================  =================
Top of the release run          R26 (old RTL)      R29
==============================  =================  =================
Setup WNS, func SS              +11.2 ps           +15.0 ps
Setup WNS, func FF              +179.2 ps          +173.4 ps
Hold WNS, func SS               +24.7 ps           +24.7 ps
Hold WNS, func FF               +10.4 ps           +8.4 ps
Hold WNS, shift SS              +17.0 ps           +16.2 ps
Hold WNS, shift FF              +9.8 ps            +8.4 ps
Port skew, func SS              46.0 ps            34.1 ps
Clock skew                      92.9 ps            93.0 ps
Clock-path slew, SS             not measured       69.5 ps
Static IR, VDD / VSS            1.365% / 1.304%    1.211% / 1.490%
IR sum with the slice           1.78% / 1.756%     1.771% / 1.930%
Cells (layout figures)          56,301             55,407
SLVT                            8.21%              8.19%
HB cells, final netlist         7,411              7,092
Power at TT, workload           201.7 mW           201.8 mW
Flat, top to slice hold FF      +5.1 ps            +5.8 ps
Flat, whole setup SS            +10.2 ps           +15.0 ps
==============================  =================  =================

ECO 2 on the new top
--------------------

``make b0-top-eco`` placed ECO 2 on this top's ``5_route.odb`` (B0 synthesis of this RTL, the
insertion script and its global route)::

    ECO 2: 54 cells added, 8 removed, 0 resized, 0 moved
    ECO 2: cells added or moved: 54, limit 400

The eight cells removed are ``last_recovery`` and the three gates and four repeaters of the base
that fed it alone. The script wrote them as nine [frozen] exceptions (the gates, the repeaters and
the two register groups), and that list is now the committed ``signoff/oce_top_b0_frozen.toml``.
The route of the changed nets (``make b0-top-route``) reached zero in four passes (230, 56, 55,
0; 33 minutes at 8 threads, beside the landing checks). In the B0 top's shift-hold round, the
func session changed nothing (no slice input listed by flat timing, 662 nets kept within 50 ps
of func setup) and the shift session added two hold buffers (``BUFx2``, 4 nets to route again).
The route of those nets reached zero in six passes (40, 31, 31, 1, 1, 0; 28 minutes), and the
round's extraction was written.

Not run
-------

At the time of this record the B0 top's round was being timed on its extraction. Its finish, the B0 top's
sign-off, scan shift simulation, clock slew check and flat timing, and ``signoff run --release``
on the four configurations have not run on this RTL.
