R20: flat timing at the slice inputs, mended in the routed repair
=================================================================

After R19 each of the four configurations gave SIGNOFF PASS, but ``make flat-timing`` failed on
build u after five rounds (R19u5 with R13b's slice): setup -8.0 ps at SS in func on one top-to-slice
endpoint, and hold -0.9 ps at FF in both modes on two. B0 missed on the same classes (-5.3 ps,
-1.0 ps). This record finds the cause, adds a slew check to flat timing, and mends the slice inputs
from flat timing in the top's routed repair. Every run here is on build u, continued from its
fifth round, at 8 threads.

Cause
-----

The top's sign-off times each slice by its Liberty view. ``openroad`` in the sign-off run's
settings (its libraries, ``final.odb``, the SPEF of each corner and ``effective.sdc``) times the
two failing paths on the views as::

    u_band1/slice_pp_data[18] to u_slice1/slice_pp_data[18], func, FF
        162.9   54.0  264.8 ^ u_slice1/clk (oce_slice)
                       94.2  341.4   library hold time
                              26.6   slack (MET)
    scan_in[3] to u_slice1/scan_in[1], func, SS
        103.3   52.4 1291.3 v input1684/Y (BUFx2_ASAP7_75t_L)
        150.6   39.6 1330.9 v u_slice1/scan_in[1] (oce_slice)
                              32.9   slack (MET)

where flat timing reads -0.9 ps and -8.0 ps: the views are 27.5 ps and 40.9 ps too good. The
views hold every check and clock-tree delay as one scalar (``hold_rising`` of
``slice_pp_data[18]`` is 92.6 and 94.2 ps in ``oce_slice_fast.lib``), taken with ideal slews at the
ports, and the top drives the pins slowly. Measured on the same run at each corner:

============  =====================  ==============================================
Slice         ``clk`` slew, FF       data inputs' slew at SS: median, 95%, largest
============  =====================  ==============================================
u_slice0      93.8 ps                94.6, 257.8, 352.5 ps
u_slice1      162.9 ps               75.2, 192.8, 291.1 ps
u_slice2      67.7 ps                56.4, 245.9, 276.7 ps
u_slice3      43.7 ps                72.0, 196.9, 250.8 ps
============  =====================  ==============================================

``u_slice1``'s clock comes over a long wire from ``clkbuf_2_1_1_clk_root`` (54.0 ps of wire at
FF). Its first clock buffers then switch later than the view assumes: of the 23 top-to-slice
endpoints within 15 ps of missing hold at FF, 22 lay in ``u_slice1``, and the 11 below 8 ps are
all ``u_slice1``'s ``command_data`` registers but one ``llr_data`` register. The slow data edges add delay in the slice's
input buffers: ``u_slice1/scan_input1`` took 122.0 ps at SS behind 103 ps of slew.

A probe of flat timing with ``report_check_types -max_slew`` also found one pin over its limit,
which neither level's sign-off sees, since each times only its own cells on its own wires::

    u_slice0/hold3660/A                   320.00  352.60  -32.60 (VIOLATED)

(``slice_llr_data[116]``, driven from ``u_band0/_0860_``, an ``INVx2``, at SS).

What changed
------------

- ``scripts/flat_timing.tcl`` now also fails on any pin over its slew limit in the flat design,
  with the new bad input ``tests/cases/flat_timing_slew_limit.sdc`` (a 100 ps limit on every pin;
  ``make flat-timing-case`` saw it fail with 75,864 pins over). With ``FLAT_BOUNDARY_LIST`` it
  writes the slice inputs within a margin of missing setup or hold on a path from the top, the
  slice inputs whose net reaches a pin over its slew limit, and, for the pins of
  ``FLAT_BOUNDARY_PINS``, the worst setup and hold slack through each.
- Each routed repair round (``top-route-repair``) first runs flat timing on the round's start
  (``make top-flat-list``: the round's extraction and netlist of the top, which the extraction
  stage now writes, and the routed slice's netlist and parasitics; func at SS for setup and
  slews, func and shift at FF for hold, about ten minutes and 1.7 GB a run). The func session
  then mends the listed slice inputs on the top's side of the pin, after its own repairs
  (``flow/oce_top/flat_boundary.tcl``): an HB delay cell at the pin for hold within 5 ps at FF
  (``TOP_FLAT_HOLD_MARGIN``), where flat setup at SS through the pin keeps 10 ps after the
  cell's delay; a ``BUFx6f`` driver for setup within 10 ps at SS (``TOP_FLAT_SETUP_MARGIN``) or a
  slew over the limit, where flat hold at FF through the pin keeps twice the hold margin.
- After the last round, flat timing of its extraction decides Vt swaps (``flow/oce_top/flat_swap.tcl``):
  for a slice input still short of setup, each buffer or delay cell in the chain that drives the
  pin alone is swapped to its SLVT twin, whose outline and pin shapes the stage checks are the
  same, so the route stays as it is. The result is ``5_route.odb``, which the finish reads. B0's
  repair round runs both steps as well.

Sixth round of the base
-----------------------

The sixth round ran by hand from ``5_4_round5.odb`` and its extraction, with this commit's
scripts, as ``top-route-repair`` runs a round: ``make top-flat-list TOP_FLAT_START=5_4_round5``,
the func session with ``TOP_FLAT_LIST``, the shift session, the route, the extraction and the
timing. The flat list of round 5's extraction read the same figures as sign-off's flat timing
(setup -8.0 ps at SS, hold -0.9 ps at FF, the slew on ``u_slice0``) and listed nine slice inputs.
The func session::

    Flat boundary: u_slice0/slice_llr_data[116] slew over its limit, hold 191.4 ps through it: BUFx6f_ASAP7_75t_L beside u_band0/_0860_ (INVx2_ASAP7_75t_R)
    Flat boundary: u_slice1/scan_in[1] setup -8.0 ps, hold 66.4 ps through it: input1684 from BUFx2_ASAP7_75t_L to BUFx6f_ASAP7_75t_L
    Flat boundary: u_slice1/slice_pp_data[18] hold -0.9 ps, setup 726.6 ps through it: HB1xp67_ASAP7_75t_R at the pin
    ...
    Flat boundary: 9 slice inputs listed, 7 delayed, 2 driven harder, 0 not mended
    Route repair: 8 cells added, 1 resized, 0 moved, 0 clock delay buffers and 0 hold buffers taken out

Its own repairs changed nothing (no clock or hold trim, two setup endpoints left by the resizer
within its 5 ps margin, no hold miss at 5 ps). The shift session, which now times the fast
corner alone (R19), found 55 endpoints under its 10 ps margin and added 42 ``BUFx2``. The route
reached zero in six passes (331, 51, 48, 8, 8, 0; 24 min 40 s, peak 34.5 GB). The round's timing
on its extraction:

=====================  ==============  ==============
Round 6, extracted     SS              FF
=====================  ==============  ==============
Setup, func            +2.4 ps         +165.7 ps
Hold, func             +12.3 ps        +10.0 ps
Setup, shift           +214.0 ps       +515.3 ps
Hold, shift            +12.3 ps        +10.0 ps
=====================  ==============  ==============

Flat timing of the round's extraction (``make top-flat-list TOP_FLAT_START=5_4_round6``) met hold
between the levels at FF (+7.5 ps in both modes) and no pin was over its slew limit, but the
scan input still missed setup by 1.1 ps at SS: the ``BUFx6f`` sharpened its own edge (30.5 ps at
its output), but the wire's resistance kept the slow edge at the slice, whose input buffer took
129.3 ps. A probe of the same flat run with ``hold33420`` (``HB4xp67``) and ``input1684`` swapped to
their SLVT twins read +21.3 ps top to slice at SS, and hold +7.5 ps at FF in shift. The swap stage
was written from that and ran on round 6::

    Flat swap: u_slice1/scan_in[1] setup -1.1 ps, hold 68.4 ps through it: input1684 from BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL
    Flat swap: u_slice1/scan_in[1] setup -1.1 ps, hold 68.4 ps through it: hold33420 from HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_SL
    Flat swap: 1 slice inputs short of setup, 2 cells swapped to SLVT

``make top-final``'s finish, GDS merge and timing stages then ran on that ``5_route.odb`` (the
final timing reads the round's figures again: setup +2.4 ps at SS, hold +10.0 ps at FF in both
modes).

Sign-off of the base (R20u6)
----------------------------

``signoff run signoff/oce_top.toml --record`` on build u after the sixth round and the swap
(21 minutes)::

    PASS  electrical   13 of 13 items passed, 205 s
    PASS  slack        36 of 36 items passed, 209 s
    PASS  gatesim      22 of 22 items passed, 337 s
    PASS  lvs          7 of 7 items passed, 453 s
    PASS  ir           2 of 2 items passed, 711 s
    PASS  clocks       10 of 10 items passed, 1141 s
    PASS  drc          3 of 3 items passed, 1213 s
    SIGNOFF PASS oce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ==============  ==============  ==============
Top, sign-off R20u6    SS              TT              FF
=====================  ==============  ==============  ==============
Setup, func            +2.4 ps         +116.6 ps       +165.7 ps
Hold, func             +12.3 ps        +11.7 ps        +10.0 ps
Setup, shift           +214.0 ps       +408.3 ps       +515.3 ps
Hold, shift            +12.3 ps        +11.7 ps        +10.0 ps
=====================  ==============  ==============  ==============

Port skew 44.0 ps (``crossing.stage_north[478]``, none of 4,478 over 50 ps), clock skew 91.1 ps,
clock slew at most 46.7 ps at TT, IR drop 1.552% on VDD and 1.529% on VSS, power 200.66 mW,
54,699 placed cells (6,657 HB cells in the final netlist, 6,650 after the fifth round). Shift hold
at FF rose from +0.1 ps (R19u5) to +10.0 ps with the shift session's 42 buffers.

The project's checks on the same layouts and runs:

- ``make flat-timing``: PASS in each mode at each corner. Top to slice: setup +21.3 ps at SS
  (-8.0 ps in R19u5), hold +58.8 ps at SS and +7.5 ps at FF (-0.9 ps); slice to top: setup
  +461.6 ps at SS, hold +55.8 ps at SS and +23.6 ps at FF; the whole design's setup +0.8 ps at SS
  and hold +7.5 ps at FF; no pin over its slew limit at either corner (one in R19u5).
- ``make layout-figures``: PASS (top 54,699 cells, 4,726 SLVT, 8.64%; ``stream_arbiter`` 0.91%;
  outline 1.49:1; channels 1.08 to 2.20 um; the slice's figures as R13b's).
- ``make ir-sum``: PASS, 1.967% on VDD and 1.997% on VSS.
- ``make scan-sim-top``: ``PASS: 8 chains of oce_top flushed``.

B0 on the sixth round (R20b0)
-----------------------------

B0 was built again on that base with ``make b0-top-eco``, ``make b0-top-route`` and ``make
b0-top-final`` (this commit's scripts, 8 threads). ECO 2 added 69 cells and removed 8, as on the
fifth round (33 ``BUFx4`` taps and repeaters, 4 ``SDFHx1`` flops, the gates); its route reached
zero in six passes (533, 51, 43, 2, 2, 0; 23 min 28 s, peak 34.0 GB). Timed on its extraction,
it met setup (+1.2 ps at SS) and hold (+9.1 ps at FF). B0's one repair round, shift's hold alone
(``TOP_REPAIR_HOLD_ONLY``), ran the flat list on that start: top to slice setup +24.5 ps at SS and
hold +7.4 ps at FF, no slew over, so nothing was listed; but the whole design's setup in flat
timing was -0.4 ps at SS, on the top's own worst path (``llr_skid/read_pointer`` to
``u_band1/llr_data_gate.u_icg_local32/ENA``), which the top's timing reads at +1.2 ps. Its capture
clock passes ``clkbuf_3_3_0_clk_root``, on the net that also feeds ``u_slice1/clk``; the top reads
that pin as the view's lumped 14.7 fF and gives the buffer 54.7 ps, flat timing reads the slice's
wires behind it and gives 53.2 ps. The shift session added one ``BUFx2`` (one endpoint under its
10 ps), the route reached zero in six passes (37, 34, 34, 9, 9, 0; 24 min 9 s, peak 32.0 GB), and
flat timing of the round's extraction read the whole design's setup at SS as 0.0 ps (the check's
PASS: no negative slack) and listed nothing, so the swap stage swapped nothing.

``signoff run signoff/oce_top_b0.toml --record`` (21 minutes)::

    PASS  frozen       7 of 7 items passed
            note: clock_tree: frozen.except allows 5 changes
            note: placement: frozen.except allows 8 changes
    SIGNOFF PASS oce_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

=====================  ==============  ==============  ==============
B0 top, R20b0          SS              TT              FF
=====================  ==============  ==============  ==============
Setup, func            +1.6 ps         +116.5 ps       +165.1 ps
Hold, func             +12.2 ps        +11.7 ps        +10.1 ps
Setup, shift           +217.8 ps       +409.2 ps       +514.9 ps
Hold, shift            +12.2 ps        +11.7 ps        +9.1 ps
=====================  ==============  ==============  ==============

70 cells added (69 by the ECO script, one by the repair round), 8 removed, 0 moved and 0 resized
against the base (at most 400 added or moved; 106 added on the fifth round's base, R19b0); port
skew 44.7 ps; IR 1.552% on VDD and 1.528% on VSS; power 200.41 mW; the bench's recovery wait 8
write turns (1,091 cycles), 144 and 1,152 cycles a sector with both streams busy. The frozen
table's exceptions are the fifth round's names, and each still matches a change.

The project's checks on the B0 layouts and sign-off runs (R17's slice, R20b0's top):

- ``make b0-top-scan``: ``PASS: 8 chains of oce_top flushed`` through the B0 netlists.
- ``make b0-top-checks``: layout figures PASS (54,761 cells, 4,733 SLVT, 8.64%;
  ``stream_arbiter`` 3.33%); IR sum PASS (1.967% on VDD, 1.997% on VSS); flat timing PASS in each
  mode at each corner: top to slice setup +20.9 ps at SS and hold +7.4 ps at FF, slice to top
  setup +461.9 ps and hold +22.8 ps at FF, no pin over its slew limit, and the whole design's
  setup at SS printed as 0.0 ps. A probe of the same flat run with four decimals read +0.0345 ps:
  B0 meets flat setup by 0.03 ps on the path above.

What is still open
------------------

- Both revisions' setup margin at SS is thin: the top's own +2.4 ps (base) and +1.6 ps (B0), flat
  +0.8 ps and +0.03 ps on the path whose capture clock shares its net with ``u_slice1/clk``. The
  func session's setup repair aims at 5 ps and stopped at 2.4 ps (RSZ-0062) on the base; B0's
  round repairs shift's hold alone, since B0's cells are frozen.
- The views' scalar checks remain. A context-true view (characterized at the slews the top
  delivers), or a clock buffer beside each slice's ``clk`` pin so that the slices see the slew
  that the views assume, would let the top's own timing read the paths across the levels; neither
  has been tried.
- The base's sixth round ran by hand with the committed scripts; three rounds as one ``make`` have
  not run.
