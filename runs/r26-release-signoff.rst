R26: the release run signs off the base, and B0 is built on it
==============================================================

The release folder (a clean clone of commit 2658e1b, brought to each commit by ``git pull`` and
kept by its stages' keys) went on in a new session from the swap stage of R25, at commit 0267023.
``stages.py sync`` kept every stage::

    stages: slice: inputs unchanged (5e183c708ae6), outputs kept
    stages: top: inputs unchanged (33d44f26bc64), outputs kept
    stages: top_repair: inputs unchanged (dafbd79b9aff), outputs kept
    stages: top_swap: inputs unchanged (906fb03de265), outputs kept
    stages: b0_slice: inputs unchanged (a4a4062f6215), outputs kept
    stages: b0_top: inputs unchanged (b18bc739b485), outputs kept

``make signoff SIGNOFF_RECORD=--record`` wrote the final top again from the swap stage's database
(``5_4_boundary.odb`` with the five boundary repeaters of R25 and the final swaps: extraction,
fill, GDS with the slice drawn in) and went on to sign-off.

The base at both levels
-----------------------

Both levels gave SIGNOFF PASS with ``--record``, and every own script of the base passed::

    signoff: signoff-build passed
    SIGNOFF PASS oce_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oce_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    flat timing func SS: setup WNS 10.2 ps, hold WNS 26.9 ps, propagated clocks: PASS
    flat timing func FF: setup WNS 178.7 ps, hold WNS 5.1 ps, propagated clocks: PASS
    flat timing shift SS: setup WNS 233.3 ps, hold WNS 19.2 ps, propagated clocks: PASS
    flat timing shift FF: setup WNS 529.9 ps, hold WNS 5.1 ps, propagated clocks: PASS
    layout figures oce_slice: PASS
    layout figures oce_top: PASS
    ir sum: PASS
    [scan-sim    46.8 s] PASS: 2 chains of oce_slice flushed
    [scan-sim   157.4 s] PASS: 8 chains of oce_top flushed

Flat timing now reads no pin over its slew limit in either mode at either corner: the three
boundary wires of R25 carry their repeaters (``boundary_repeat36531`` to ``36535``, five BUFx12f).

===========================  ================  ===========================
Release build's top          R25b              R26
===========================  ================  ===========================
Setup WNS, func SS           +11.5 ps          +11.2 ps
Setup WNS, func FF           +179.9 ps         +179.2 ps
Hold WNS, func SS            +26.7 ps          +24.7 ps
Hold WNS, func FF            +10.4 ps          +10.4 ps
Hold WNS, shift SS           +19.0 ps          +17.0 ps
Hold WNS, shift FF           +10.4 ps          +9.8 ps
Port skew, func SS           46.2 ps           46.0 ps
Static IR, VDD / VSS         1.365% / 1.304%   1.365% / 1.304%
Cells (layout figures)       56,296            56,301 (4,620 SLVT, 8.21%)
HB cells, final netlist      7,411             7,411
Flat timing                  FAIL (3 slews)    PASS
Flat, top to slice hold FF   +5.7 ps           +5.1 ps
Flat, whole setup SS         +10.4 ps          +10.2 ps
===========================  ================  ===========================

The slice's run repeated R22s (setup +107.3 ps at SS, hold +9.6 ps at FF), since the slice was
not built again. The layout figures: slice 46.19% utilization, ``eco1`` 3.88%, SLVT 20.38%; top
65.08%, ``stream_arbiter`` 0.91%, channels 1.08 to 2.20 um. The IR sum: VDD 0.4147% + 1.365% =
1.78%, VSS 0.4524% + 1.304% = 1.756%.

Release runs of the base
------------------------

``signoff run --release`` then ran on both base configurations, each with its own ``--out``,
and with the locked limits beside the folder, so that ``lock`` compared them (``signoff lock``:
``LOCK PASS``). Each record check compared the run with the rows just written::

    SIGNOFF PASS oce_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports hold ``"release": true`` and nothing in ``not_run``.

B0: ECO 2's first route, stopped by the kernel
----------------------------------------------

``make signoff`` then went on to B0. The B0 slice was kept (R22's, ECO 1 with 128 cells added,
none moved and 32 removed, ``eco1`` 3.88% to 4.33%). The B0 RTL was synthesized again and ECO 2
placed on the release top with the repeaters::

    ECO 2: 63 cells added, 4 removed, 0 resized, 0 moved
    ECO 2: cells added or moved: 63, limit 400
    ECO 2: density before: 0.9% (1.33 of 146.31 um^2)
    ECO 2: density after: 3.3% (4.87 of 146.31 um^2)
    ECO 2: scheduler.arbiter.recovery_wait\[0\]$_SDFFE_PP0P_: clock net clknet_leaf_256_clk_root (9 pins) from clkbuf_leaf_256_clk_root (BUFx24_ASAP7_75t_L), fed by clkbuf_5_5_0_clk_root on clknet_5_5_0_clk_root
    ECO 2: scheduler.arbiter.recovery_wait\[0\]$_SDFFE_PP0P_: scan chain from scan_in[1], scan input from rbd_port.out_data\[14\]$_DFF_P_, scan output to {scheduler.arbiter.recovery_wait\[1\]$_SDFFE_PP0P_}

The four new flip-flops joined the old flip-flop's clock leaf and took its place in the chain from
``scan_in[1]``, one after the other. The list of frozen exceptions that the script wrote matched
the committed one (the ``rebuilt`` check of the B0 top passed on it).

ECO 2's route was killed by the kernel two minutes into its first pass (``Killed``, make's
``Error 137``; the kernel log names ``openroad.bin`` at 30.3 GB): the base top's ``--release``
sign-off run (about 18 GB) and three netlist simulations ran beside it on the 47 GB machine. The
``make signoff`` run then went on to the B0 slice's sign-off with ``--record``, which passed
(setup +109.7 ps at SS, hold +10.2 ps at FF) and wrote the B0 slice's rows of
``runs/signoff.csv``, and to its scan shift simulation and layout figures, which passed. It was
stopped at the B0 top's sign-off, which had no database to read, before that run could write
anything.

The B0 steps that remained, and the four-state runs that ``make signoff`` now holds, ran again
from the same folder as one ``make signoff`` with those steps alone
(``SIGNOFF_STEPS="b0-build b0-top-signoff b0-top-scan b0-top-checks four-state
four-state-netlist b0-four-state b0-four-state-netlist"``), with nothing else beside the route
but the B0 slice's ``--release`` run, whose processes were put first in line for the
out-of-memory killer::

    SIGNOFF PASS oce_slice_b0: 31 passed; not applicable: antenna, levels, faults

ECO 2's second route converged in four passes (305, 23, 22 and 0 violations; 30 min 57 s at 8
threads, peak 32.7 GB), with no antenna violation left. The hold-only round that follows (func
and shift sessions on the extraction, then a route of the changed nets) found one slice input
short of hold in flat timing at FF (``u_slice0/slice_pp_data[33]``, 4.5 ps against the 6 ps
margin) and delayed it with an HB1 at the pin, and shift's hold repair put four BUFx2 on five
endpoints; the route of the changed nets converged in four passes (42, 30, 30 and 0; 32 min 10 s).
The B0 top's final timing in the flow (one corner a session): func setup +11.1 ps at SS and hold
+10.4 ps at FF, shift hold +10.0 ps at FF.

Two B0 sign-off runs stopped by a full disk
-------------------------------------------

The B0 top's sign-off with ``--record`` and its ``--release`` run were started side by side. Both
stopped about four minutes in, with the machine's disk full::

    ERROR parasitics   0 of 1 items passed, 219 s
            error run: openroad exited with 1: Error: error writing "file4": no space left on device; see build/signoff/oce_top_b0/timing/shift/SS/sta.log
    OSError: [Errno 28] No space left on device

Old scratch and continuous-integration folders outside the project were removed (59 GB freed),
and no figure or file of the release folder was lost; the ``--record`` run had written nothing to
``runs/signoff.csv``. The remaining steps ran again in one ``make signoff`` with
``SIGNOFF_STEPS="b0-top-signoff b0-top-scan b0-top-checks four-state four-state-netlist
b0-four-state b0-four-state-netlist"``. A second ``--release`` run, started beside it, was killed
by the kernel for memory (the sign-off tool's own process, 10.8 GB, first in line), since two
sign-off runs of the top do not fit beside each other in 47 GB; it ran again afterwards with no
other sign-off run beside it.

B0 at both levels
-----------------

The B0 top gave SIGNOFF PASS with ``--record``, and ``frozen`` found no change to the clock tree,
the placement, the pins, their order or the outline beyond the exceptions that ECO 2 lists::

    PASS  frozen       7 of 7 items passed, 247 s
            note: clock_tree: frozen.except allows 5 changes
            note: placement: frozen.except allows 4 changes
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS oce_top_b0: 31 passed; not applicable: antenna, faults, record

The goal ``eco_cells_changed`` read 68 (at most 400): the script's 63 cells and the hold round's
five. The B0 scan shift simulation flushed all eight chains through the new flip-flops (the chain
from ``scan_in[1]`` now 2,378 stages, three more than the base's, since ECO 2 adds four flip-flops
and removes one), and the B0 checks passed::

    layout figures: vt_mix: 4627 of 56365 cells are SLVT, 8.21 %, at most 28 %: ok
    layout figures: region stream_arbiter: 3.33 % of 146.3 um2 taken by cells, wanted below 50 %: ok
    ir sum: VDD: oce_slice_b0 0.4147 % + oce_top_b0 1.365 % = 1.78 %, at most 3 %: ok
    ir sum: VSS: oce_slice_b0 0.453 % + oce_top_b0 1.303 % = 1.756 %, at most 3 %: ok
    flat timing func SS: setup WNS 10.1 ps, hold WNS 25.6 ps, propagated clocks: PASS
    flat timing func FF: setup WNS 177.7 ps, hold WNS 5.3 ps, propagated clocks: PASS
    flat timing shift SS: setup WNS 231.4 ps, hold WNS 17.9 ps, propagated clocks: PASS
    flat timing shift FF: setup WNS 528.4 ps, hold WNS 5.3 ps, propagated clocks: PASS

===========================  ================  ================
Release run                  A0 top            B0 top
===========================  ================  ================
Verdict                      PASS              PASS
Setup WNS, func SS           +11.2 ps          +11.1 ps
Setup WNS, func FF           +179.2 ps         +178.5 ps
Hold WNS, func SS            +24.7 ps          +25.9 ps
Hold WNS, func FF            +10.4 ps          +10.4 ps
Hold WNS, shift SS           +17.0 ps          +18.2 ps
Hold WNS, shift FF           +9.8 ps           +10.0 ps
Port skew, func SS           46.0 ps           46.0 ps
Static IR, VDD / VSS         1.365% / 1.304%   1.365% / 1.303%
Cells (layout figures)       56,301            56,365
HB cells, final netlist      7,411             7,412
``stream_arbiter``           0.91%             3.33%
Flat, top to slice hold FF   +5.1 ps           +5.3 ps
===========================  ================  ================

The B0 bench (in both B0 runs): the recovery stream waited at most 8 write turns (1,091 cycles)
with the write stream saturated, and with both streams busy a write sector took 144 cycles and a
recovery sector 1,152; one stream alone still takes 128 cycles a sector, a pass 256 and the
extrinsic latency is 10 cycles.

Four-state runs in ``make signoff``
-----------------------------------

``make signoff`` had not run the four-state reset runs, which CI runs on the RTL alone. They are
now steps of it, on the RTL and on the synthesized netlists of both levels, for A0 and for B0
(``b0-four-state`` and ``b0-four-state-netlist`` read B0's design description and its patched
bench). In the release folder::

    signoff: four-state passed
    [1589] 1584 cycles checked, 0 control misses, 0 other failures
    signoff: four-state-netlist passed
    signoff: b0-four-state passed
    FOUR-STATE FAIL cycle 464: sts_valid is x
    FOUR-STATE FAIL cycle 467: fmt_par_valid is x
    FOUR-STATE FAIL cycle 6001: watchdog
    signoff: b0-four-state-netlist FAILED

The B0 netlist run had first failed in the same way on build u's B0 netlist, which is the same
netlist but for its source attributes. Runs that swapped one level each time placed the cause in
the top: the base top's netlist with the B0 slice's passed, and the B0 top's with the base slice's
failed. A dump of every net at reset and at cycle 458 showed six registers of the context table
that the base netlist resets and the B0 netlist never does (``added[0][5]``, ``[0][8]``,
``[1][3]``, ``[1][6]``, ``[2][7]`` and ``holds_count[0]``), and the trace of ``added[0][5]``'s
input at reset, with the values that the run gives each net::

    _05780_ (D) = x <- _31423_ AOI21x1: A1 = added (x), A2 = 1, B = _14854_ (x)
    _14854_     = x <- _31422_ AOI211x1: A1 = 1, A2 = 0, B = 0, C = added (x)

So D = NOT((added AND 1) OR NOT((1 AND 0) OR 0 OR added)) = NOT(added OR NOT added), which is 0
for either value of the register, as the reset requires. B0's synthesis (ABC) built the reset
term on a reconvergent fanout of the register's own output, and Icarus evaluates x OR NOT x as x,
so the register keeps its unknown start. The hardware resets. The run is kept as it is and listed
in ``signoff/pending`` (``b0_four_state_netlist``); no check on the netlist proves these resets
yet.

Release runs of B0
------------------

Each B0 configuration then ran with ``--release`` and its own ``--out``, the top's with no other
sign-off run beside it after the kill above; each record check compared the run with the rows that the ``--record`` run had
written::

    SIGNOFF PASS oce_slice_b0: 31 passed; not applicable: antenna, levels, faults
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS oce_top_b0: 32 passed; not applicable: antenna, faults

All four reports of the ``--release`` runs hold ``"release": true`` and nothing in ``not_run``.

Hand-off views
--------------

``make handoff`` in the release folder (commit ab7f2fa's scripts, the folder then at b09f708)
copied and wrote each revision's views from the databases above, 18 files each with a manifest of
their checksums, among them the constraints of both modes written on the final layouts::

    handoff a0: 18 views in .../build/handoff/a0, listed in manifest.txt
    handoff b0: 18 views in .../build/handoff/b0, listed in manifest.txt

What was not done
-----------------

- The B0 top's netlist four-state run fails on the simulator's pessimism, as above; no formal
  proof of the six registers' reset on the netlist was run.
- The release run is one ``make signoff`` carried across sessions and finished in parts (the
  memory kill and the full disk above), not a single uninterrupted run.
- The slice was not built again in this session; its figures are R22s's, which its runs here
  repeated.
