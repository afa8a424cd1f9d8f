R30: the B0 top of the mended RTL signed off, and the release runs
==================================================================

The release folder (a clean clone of main, brought to commit df1eb19 and kept by its stages'
keys) went on in a new session from R29's B0 top, whose shift-hold round had been routed to zero
and extracted. ``stages.py sync`` kept every stage, and ``make b0-top`` kept the ECO 2 route and
the round by their dates and went on with the round's timing::

    stages: b0_slice: inputs unchanged (95b9b250f7a5), outputs kept
    stages: b0_top: inputs unchanged (70f6021bdb17), outputs kept

The B0 top's round and finish
-----------------------------

The flow's timing of the round's extraction, and flat timing of both levels on it::

    func slow: setup worst slack 13.7 ps, total negative slack 0.0 ps
    func fast: hold worst slack 10.4 ps, total negative slack 0.0 ps
    shift slow: hold worst slack 15.6 ps, total negative slack 0.0 ps
    shift fast: hold worst slack 9.2 ps, total negative slack 0.0 ps
    flat timing func SS: setup WNS 12.2 ps, hold WNS 22.7 ps, propagated clocks: PASS
    flat timing func FF: setup WNS 172.8 ps, hold WNS 7.3 ps, propagated clocks: PASS
    flat timing shift FF: setup WNS 508.8 ps, hold WNS 7.3 ps, propagated clocks: PASS

Flat timing listed no slice input, so the swap stage changed nothing::

    Flat swap: 0 slice inputs short of setup, 0 cells swapped to SLVT
    Vt swap: 4809 port registers, mean clock arrival 641.5 ps at SS, latest 33.6 ps after it, 0 more than 46.0 ps after
    Vt swap: 0 endpoints within 5.0 ps of setup, 0 mended, 0 still short
    Vt swap: 0 endpoints within 5.0 ps of hold, 0 mended, 0 still short

The finish wrote the B0 top's GDS and views. The whole of ``make b0-top`` in this session took
21 minutes at 8 threads. The final B0 top has 55,455 standard cells (8,191.7 um^2) and 6 macros,
4,547 of the cells SLVT (8.20%), 7,092 HB cells in the final netlist, 65.02% utilization of the
core, 3.26% in ``stream_arbiter`` and channels of 1.08 to 2.20 um (``make b0-top-checks``).

The B0 top's sign-off
---------------------

``make b0-top-signoff SIGNOFF_RECORD=--record`` passed, and wrote the B0 top's rows of
``runs/signoff.csv``::

    PASS  frozen       7 of 7 items passed, 160 s
            note: clock_tree: frozen.except allows 5 changes
            note: placement: frozen.except allows 8 changes
    SIGNOFF PASS oce_top_b0: 31 passed; not applicable: antenna, faults, record
    figures: ... cell_area_um2=8191.7 wire_length_um=1.0998e+06 power_mw=201.58 period_ns=1 setup_slack_ns=0.013698 hold_slack_ns=0.009198 timed_endpoints=46804 exceptions=10 excepted_endpoints=4 max_delays_ns=1 eco_cells_changed=56

Sign-off counts 56 cells changed by ECO 2: the 54 that its script added and the two hold
buffers of the round. The own scripts of B0 then ran on the two B0 sign-off runs (R28s and this
one) and the final databases::

    flat timing func SS: setup WNS 12.2 ps, hold WNS 22.7 ps, propagated clocks: PASS
    flat timing func FF: setup WNS 172.8 ps, hold WNS 7.3 ps, propagated clocks: PASS
    flat timing shift SS: setup WNS 193.1 ps, hold WNS 14.1 ps, propagated clocks: PASS
    flat timing shift FF: setup WNS 508.8 ps, hold WNS 7.3 ps, propagated clocks: PASS
    ir sum: VDD: oce_slice_b0 0.5596 % + oce_top_b0 1.211 % = 1.77 %, at most 3 %: ok
    ir sum: VSS: oce_slice_b0 0.4391 % + oce_top_b0 1.489 % = 1.929 %, at most 3 %: ok
    clock slew oce_top func SS: 16172 pins, worst 69.5 ps at scheduler.queue_first[238]$_DFF_P_/CLK (register), limit 80.0000 ps, 0 over: PASS
    clock slew oce_top func FF: 16172 pins, worst 61.8 ps at clkbuf_leaf_13_clk_root/A (buffer), limit 80.0000 ps, 0 over: PASS
    clock slew oce_top func TT: 16172 pins, worst 61.0 ps at clkbuf_leaf_13_clk_root/A (buffer), limit 80.0000 ps, 0 over: PASS
    clock slew oce_top shift SS: 16174 pins, worst 69.5 ps at scheduler.queue_first[238]$_DFF_P_/CLK (register), limit 80.0000 ps, 0 over: PASS
    SCAN SHIFT PASS: 8 chains
    layout figures oce_top: PASS

Flat timing's top to slice hold at FF is +7.3 ps and slice to top hold +14.1 ps. The scan shift
simulation traced 9,839 scan flops of the top in 8 chains. The clock slew check read shift at
FF and TT as func.

The four-state run on the B0 top's synthesized netlist (``make b0-four-state-netlist``) failed::

    [730] close done
    FOUR-STATE FAIL cycle 757: sts_valid is x
    four-state: 0 RTL assertions failed
    four-state: FAIL; see build/b0_four_state_netlist/run.log

A dump of the same run at cycle 300 lists five registers of the context table's ``added`` counts
still unknown after reset (``[0][4]``, ``[0][6]``, ``[1][4]``, ``[1][8]`` and ``[2][5]``). The D
input of ``added[0][4]`` is OA21(QN, 0, NAND(QN, 1)) while reset is applied, which is constant 0 in
hardware, and Icarus evaluates it as x. This is the same pessimism as in the A0 netlist (R28),
and it stands in ``signoff/pending``.

==============================  =================  =================
B0 top                          R26 (old RTL)      R30
==============================  =================  =================
Setup WNS, func SS              +11.1 ps           +13.7 ps
Setup WNS, func FF              +178.5 ps          +172.8 ps
Hold WNS, func SS               +25.9 ps           +24.2 ps
Hold WNS, func FF               +10.4 ps           +10.4 ps
Hold WNS, shift SS              +18.2 ps           +15.6 ps
Hold WNS, shift FF              +10.0 ps           +9.2 ps
Port skew, func SS              46.0 ps            33.6 ps
Clock skew                      not recorded       90.4 ps
Clock-path slew, SS             not measured       69.5 ps
Static IR, VDD / VSS            1.365% / 1.303%    1.211% / 1.489%
IR sum with the slice           1.78% / 1.756%     1.77% / 1.929%
Cells (layout figures)          56,365             55,455
SLVT                            8.21%              8.20%
Power at TT, workload           201.4 mW           201.6 mW
Flat, top to slice hold FF      +5.3 ps            +7.3 ps
Flat, whole setup SS            +10.1 ps           +12.2 ps
ECO cells changed (sign-off)    68                 56
HB cells, final netlist         7,412              7,092
``stream_arbiter``              3.33%              3.26%
==============================  =================  =================

Release runs
------------

``signoff run --release`` then ran on each of the four configurations with its own ``--out``,
with the locked limits beside the folder (``signoff lock``: ``LOCK PASS``). The two slices ran
side by side during the B0 top's build, and the two tops one after the other after the B0 top's
sign-off, since two sign-off runs of the top do not fit beside each other in memory (R26). Each
record check compared the run with the rows that the ``--record`` runs had written::

    SIGNOFF PASS oce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oce_slice_b0: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS oce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS oce_top_b0: 32 passed; not applicable: antenna, faults

All four reports hold ``"release": true`` and nothing in ``not_run``. The A0 top's run took 25
minutes and the B0 top's 25 minutes.

``make handoff`` in the release folder then wrote the views of both revisions from these
databases, 18 files each with a manifest (``handoff a0: 18 views``, ``handoff b0: 18 views``).

Not run
-------

No single ``make signoff`` ran from an empty ``build/``. The release folder's stages were kept
across sessions by their inputs' content, and the steps above ran as separate ``make`` targets
and ``signoff`` commands in that folder. The four-state run on the synthesized top netlist fails
in both revisions, as listed above and in ``signoff/pending``.
