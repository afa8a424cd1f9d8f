R25: the release build's last round, the final swaps and the top's sign-off
===========================================================================

The release folder (a clean clone, brought to each commit by ``git pull`` and kept by its stages'
keys) went on in a new session from round 2 of the restarted rounds (R24). ``make signoff
SIGNOFF_RECORD=--record`` kept the slice, the top, rounds 1 and 2 and the B0 slice, and ran round 3
from ``5_4_round2.odb``. Nothing here is a sign-off of the top unless a sign-off run is named.

Why round 2 lost setup at ``rcv_skid/second_data[188]``
-------------------------------------------------------

Round 1's extraction gave ``rcv_skid/second_data[188]`` 253.1 ps of setup at SS and -11.0 ps of
hold. Round 2's func session mended the hold at the register's pin (``hold_mend36467``, an HB2,
setup 250.7 to 193.7 ps by the cell's delay), and round 2's extraction read -26.3 ps of setup
there. The path was read on both rounds' databases and extractions in a scratch folder (OpenROAD,
slow corner alone, func constraints)::

    round 1   bm_rcv_data[188] -> wire10389 (BUFx12f) -> 51.1 ps wire -> D                     setup +253.1 ps
    round 2   bm_rcv_data[188] -> hold36479 (BUFx2) -> hold36472 (BUFx2) -> wire10389 (BUFx12f)
              -> 31.4 ps wire -> hold36473 (BUFx2, 14.2 fF, 121.5 ps slew, 82.7 ps)
              -> hold_mend36467 (HB2, 84.8 ps) -> hold36474 (BUFx2) -> D                         setup -26.3 ps

The four BUFx2 came from round 2's shift session: in shift, the receive skid's inputs missed hold
at FF by up to 25.8 ps (``RSZ-0046 Found 72 endpoints``, first line ``rcv_skid/second_data[188]
-25.751``), and the repair inserted 51 buffers. The path's nets were not on the func session's
guard list, which holds the nets of paths within 50 ps of func setup, since the func session's
estimate gave it 193.7 ps. The shift session times the nets that it edits without their wires
(EST-0027), so the BUFx2 that it put behind the long wire, driving both skid entries, cost 82.7 ps
at SS once routed where its estimate had counted the pins' load alone.

Round 3's func session took ``hold_mend36467`` and ``hold_mend36466`` out again (the hold trim,
129.0 and 131.9 ps of func hold through them), and its shift session found one endpoint short of
hold and added one buffer.

Shift hold after the final Vt swaps
-----------------------------------

The final Vt swaps (``top_vt_swap.tcl``, R24) time func alone. A cell that they swap to a faster
Vt for func setup can lie on a path that shift's hold repair lengthened, as the four BUFx2 above
do, and the swap would then take shift hold below zero again. ``top_vt_swap.tcl`` now lists its
swaps (``5_route_vt_swaps.txt``), and a third step of the swap stage, ``top_vt_shift.tcl``, loads
shift as the rounds' shift session does (the fast corner alone, the clock gates' condition
dropped, the shift constraints), reads hold through each cell swapped for setup, and takes a swap
back where that hold is within ``TOP_SWAP_HOLD_MARGIN`` (5 ps) and taking it back gains hold
(commit 73555cc). It was tried in a scratch folder on round 2's database and extraction, as if
round 2 were the last::

    Vt swap: 31 endpoints within 5.0 ps of setup, 31 mended, 0 still short
    Vt swap: 12 cells swapped, SLVT 4617 of 56293 logic cells (8.20%)
    Vt shift check: worst shift hold at FF after the swaps:
    worst slack min 8.8
    Vt shift check: 12 setup swaps checked, 0 taken back, 0 kept below the margin

With the margin set to 60 ps, to see the step act, it took three swaps back (the parity port's
``expected[2]`` and ``expected[0]`` registers and ``_27015_``, shift hold through them 56.6, 58.0
and 16.1 ps, and 61.8, 63.5 and 17.6 ps after). Only the swap stage's scripts changed, so the
release folder was brought to the commit during round 3's route (``stages: top_swap: inputs
changed, outputs removed``; no swap had run yet), and the rounds were kept.

The twin check of the swap stage (``vt_twin.tcl``) is now seen to fail on a bad input:
``make vt-twin-case`` reads the kit's LEFs, checks that ``BUFx4f_ASAP7_75t_R`` and its LVT twin
pass, then widens the twin by one site (``FLW-0940``) and, in a second run, adds a shape to its pin
``A`` (``FLW-0942``); each run must stop with that error. CI runs it in its RTL lane (19 steps
passed on commit 73555cc, 11 min 27 s).

Round 3
-------

The func session took four HB cells out of paths that missed setup, among them the hold mends of
round 2 at ``rcv_skid/first_data[188]`` and ``second_data[188]`` (129.0 and 131.9 ps of func hold
through them), took one balance delay buffer out before ``par_port.expected[2]``, whose launch
missed by 21.9 ps, and resized three cells for setup (estimate +17.3 ps at SS). The flat list
named one slice input over its slew limit, driven harder. Shift's session found one endpoint short
of hold and added one buffer::

    Route repair: 7 cells added, 3 resized, 0 moved, 1 clock delay buffers and 4 hold buffers taken out

The whole route converged at 8 threads with no pass limit::

    0th 16,102  1st 2,786  2nd 2,041  3rd 442  4th 248  5th 172  6th 150  7th 136  8th 87  9th 57
    10th 37  11th 12  12th 12  13th 1  14th 1  15th 1  16th 0
    [INFO DRT-0267] cpu time = 05:58:23, elapsed time = 01:03:32, memory = 26809.59 (MB), peak = 31202.88 (MB)

=====================  ==============  ==============
Release build          After round 2   After round 3
=====================  ==============  ==============
Setup WNS, func SS     -32.6 ps        -22.2 ps
Setup TNS, func SS     -448.5 ps       -296.8 ps
Hold WNS, func FF      +8.8 ps         +10.4 ps
Hold WNS, func SS      +27.9 ps        +25.0 ps
Hold WNS, shift FF     +8.8 ps         +9.4 ps
Setup WNS, func FF     +181.7 ps       +178.6 ps
=====================  ==============  ==============

The worst setup endpoints were ``context_table.decision_packet[25]`` and ``[26]`` (-22.2 and
-21.7 ps) and the enables of the parity port's data gate (-17.8 ps and up), all launched by the
parity port's ``expected`` registers; the receive skid's inputs had left the list.

Final swaps
-----------

Flat timing of round 3's extraction listed no slice input short of setup, so the flat swap changed
nothing. The Vt swap mended all 30 setup endpoints within 5 ps with three swaps, the launch
register ``par_port.expected[0]`` (SDFHx1 LVT to SLVT) and the two buffers behind it::

    Vt swap: context_table.decision_packet[25]$_SDFFCE_PP0P_/D setup -22.2 -> -6.8 ps, par_port.expected\[0\]$_SDFFE_PP0P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
    Vt swap: context_table.decision_packet[25]$_SDFFCE_PP0P_/D setup -6.8 -> 0.0 ps, place23006 from BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL
    Vt swap: context_table.decision_packet[25]$_SDFFCE_PP0P_/D setup 0.0 -> 11.5 ps, wire36458 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
    Vt swap: 30 endpoints within 5.0 ps of setup, 30 mended, 0 still short
    Vt shift check: 3 setup swaps checked, 0 taken back, 0 kept below the margin

The final database's own timing (``6_timing_*.rpt``, one corner a session):

=====================  ==================
Final top, flow        Release build
=====================  ==================
Setup WNS, func SS     +11.5 ps
Hold WNS, func FF      +10.4 ps
Hold WNS, func SS      +25.0 ps
Setup WNS, shift SS    +230.7 ps
Hold WNS, shift FF     +9.4 ps
Setup WNS, func FF     +178.6 ps
=====================  ==================

The top's first sign-off run
----------------------------

``make signoff`` then went on to sign-off. The slice's run repeated R22s (SIGNOFF PASS, and the
16 figures that ``--record`` wrote to ``runs/signoff.csv`` were the same). The top's run failed on
one check of 28::

    FAIL  clocks       9 of 10 items passed, 1422 s
            fail port_skew/func/SS/clk: 0.051054 ns (at most 0.05), llr_share[1].skid/second_data[3]$_DFF_P_/CLK at 0.612, mean 0.561; 14 of 4478 port registers over
    SIGNOFF FAIL oce_top (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every other check passed, among them slack (setup +11.5 ps at SS, hold +9.4 ps at FF), drc,
lvs, routing, ir and electrical. The late registers are the receive entries of
``llr_share[1].skid``, behind its two local gates: the clock reaches the gates through two balance
delay buffers (``clkdelay_76727207`` and ``clkdelay_88327323``, 39.8 and 38.4 ps at SS) and two
loaded tree buffers (49.6 and 51.4 ps), and the gates themselves (ICGx3 LVT, 47.9 ps with 16
registers). The rounds' clock trim (``clock_trim.tcl``) takes out only a balance buffer whose one
load is a local gate or a register, and both of these drive a tree buffer, so no round could take
them.

Flat timing failed on slews alone, the same three pins in both modes at both corners (setup,
hold and every boundary figure met; hold between the levels +5.7 ps at FF)::

    rcv_skid/first_data[234]$_DFF_P_/SI   320.0  511.7 -191.7 (VIOLATED)
    u_slice0/hold3460/A                   320.0  450.0 -130.0 (VIOLATED)
    rcv_skid/first_data[121]$_DFF_P_/SI   320.0  424.8 -104.8 (VIOLATED)

Each lies at the end of a long top wire across the boundary:

- The two ``SI`` pins are the first stages that the top's scan stitching joined to
  ``u_slice1``'s ``scan_out[0]`` and ``scan_out[1]``, at the receive skid in the south of the
  spine. The top's net ``scan_chain_2_u_slice1`` has 32.7 fF and 3.74 kOhm in sign-off's SS
  extraction. The top's own timing, with the slice's Liberty view as the driver, reads 226.0 and
  240.6 ps there (sign-off's electrical check passed, with its worst slew 285.4 ps elsewhere),
  while flat timing, with the slice's BUFx16f (``wire4676``) as the driver and both extractions
  read, reads 507.1 ps and a wire delay of 168.4 ps against the top's 73.8 ps. The slice's SS
  extraction explains the difference: its net ``scan_out[0]`` runs from ``wire4676`` through about
  3.2 kOhm of the slice's own wire (resistors of 1,400.7, 774.4, 429.7 and 325.1 Ohm among them) to
  the pin (``wire4676`` stands beside the chain's last register, ``min_sum.mask_stage5[1]``, at
  x 84.7, y 49.4 um, and the pin at x 171.1, y 2.6 um), and the top's wire adds 3.74 kOhm and 32.7 fF (22.8 fF of it coupling, grounded), an
  Elmore delay of about 220 ps from the buffer. The slice's Liberty view gives the pin a 36.6 ps
  slew with 45.3 fF on it, so the top's own timing, and sign-off with it, do not see the slice's
  wire. Flat timing reads the real driver, and its figure stands.
- ``u_slice0/hold3460/A`` is the slice's own hold cell at its input ``slice_llr_data[80]``. The
  top drives that input through three BUFx6f put in by the flat list of rounds 1 to 3
  (``flat_drive36369``, ``flat_drive36469``, ``flat_drive36529``), and the last one's 33.5 fF
  wire, with a wire delay of 145.6 ps, holds the slew at the pin at 440.9 ps in the top's own
  timing too. A stronger driver does not help behind that wire's resistance (as R20 found for
  ``scan_in[3]``); a repeater along it needs a new cell and a route.

The layout figures, the IR sum and both scan shift simulations passed.

Port skew: the clock gate's Vt
------------------------------

The swap stage now also swaps the clock gate or buffer that clocks a port register more than
``TOP_SWAP_SKEW_LATE`` (46 ps) after the port registers' mean at SS to the next faster Vt, and
keeps the swap where the late registers gain, none of the cell's registers comes more than
``TOP_SWAP_SKEW_EARLY`` (40 ps) before the mean, and setup into its registers and hold from them
keep the swap's margins; the shift check reads hold from those registers in shift and would take
the swap back (commit 6634da0). The flow's own figure counts the registers that an input reaches
or that reach an output through logic alone (4,813 of them, against sign-off's 4,478), with both
corners loaded. Tried on round 3's database in a scratch folder, and then in the release folder
(``stages: top_swap: inputs changed, outputs removed``; the rounds kept)::

    Vt swap: 4813 port registers, mean clock arrival 607.1 ps at SS, latest 50.1 ps after it, 32 more than 46.0 ps after
    Vt swap: clock cell llr_share\[1\].skid/second_gate.u_icg from ICGx3_ASAP7_75t_L to ICGx3_ASAP7_75t_SL, its 16 late port registers 8.4 ps earlier (latest 41.8 ps after the mean), setup into its registers 90.3 ps, hold from them 15.2 ps
    Vt swap: clock cell llr_share\[1\].skid/first_gate.u_icg from ICGx3_ASAP7_75t_L to ICGx3_ASAP7_75t_SL, its 16 late port registers 8.2 ps earlier (latest 40.6 ps after the mean), setup into its registers 88.6 ps, hold from them 15.0 ps
    Vt swap: port registers' latest clock arrival 45.0 ps after their mean at SS after the clock swaps
    Vt swap: 30 endpoints within 5.0 ps of setup, 30 mended, 0 still short
    Vt swap: 5 cells swapped, SLVT 4620 of 56296 logic cells (8.21%)
    Vt shift check: 5 setup and clock swaps checked, 0 taken back, 0 kept below the margin

The release folder's make then wrote the final database again from round 3 (the final
extraction, flat list, swaps, fill and GDS) and ran sign-off once more.

The top's second sign-off run
-----------------------------

The final database of the second run has the same routed wires as the first; the swaps change
five masters (two local gates and three setup cells) and no shape. Sign-off (``make signoff``,
``--record``) passed the top on every check, and wrote the top's rows of ``runs/signoff.csv``::

    PASS  clocks       10 of 10 items passed, 1414 s
    PASS  slack        36 of 36 items passed, 275 s
    PASS  drc          3 of 3 items passed, 1511 s
    PASS  lvs          7 of 7 items passed, 580 s
    SIGNOFF PASS oce_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=====================  ==============  ==============
Release build's top    First run       Second run
=====================  ==============  ==============
Verdict                FAIL (clocks)   PASS
Setup WNS, func SS     +11.5 ps        +11.5 ps
Setup WNS, func FF     not read        +179.9 ps
Hold WNS, func SS      not read        +26.7 ps
Hold WNS, shift SS     not read        +19.0 ps
Hold WNS, FF, worse    +9.4 ps         +10.4 ps
Port skew, func SS     51.1 ps         46.2 ps
Static IR, VDD / VSS   not read        1.365% / 1.304%
Cells (layout figures) 56,296          56,296 (4,620 SLVT, 8.21%)
HB cells, final        not read        7,411
=====================  ==============  ==============

``make ir-sum`` passed (VDD 0.4147% + 1.365% = 1.78%, VSS 0.4524% + 1.304% = 1.756%), and so did the
layout figures (top utilization 65.08%, ``stream_arbiter`` 0.91%, channels 1.08 to 2.20 um; slice
46.19%, ``eco1`` 3.88%) and both scan shift simulations. Flat timing failed again on the same three
slews (511.7, 450.0 and 424.8 ps at SS); setup, hold and every boundary figure met (whole design
setup +10.4 ps at SS, hold +5.4 ps at FF; top to slice hold +5.7 ps at FF). The top is signed off
by sign-off; the design is not, since flat timing is one of the project's own sign-off scripts.

Repeaters on the three wires, tried in a scratch folder
-------------------------------------------------------

The flat timing of round 3's extraction (``5_4_round3_flat/func_SS.log``, which the swap stage
reads) already listed the same three pins. The rounds' flat list names slice inputs alone, and
mends a slew there by a stronger driver beside the driver, which the wire's resistance defeats;
the scan joins, whose slew is at a top pin behind a slice output, are not listed at all.

A prototype (OpenROAD, not part of the flow) was run on the release folder's ``5_route.odb``, the
database after the final swaps: fill removed, a BUFx12f (LVT) at each of ``u_slice1``'s
``scan_out[0]`` and ``scan_out[1]`` pins on the top's side, driving the top's wire, and three
BUFx12f along the 229.6 um from ``flat_drive36529`` to ``u_slice0``'s ``slice_llr_data[80]``,
about 57 um apart, each placed with ``insert_buffer -location`` and legalized around the locked
others (none moved); the wires of the 8 nets touched were destroyed and routed again with
``route_repair_route.tcl`` (the changed nets first, 8 threads)::

    Route repair: route of the changed nets
    [INFO DRT-0199]   Number of violations = 215.
    [INFO DRT-0199]   Number of violations = 47.
    [INFO DRT-0199]   Number of violations = 52.
    [INFO DRT-0199]   Number of violations = 0.
    Route repair: the route of the changed nets left 0 violations

about 40 minutes in all, most of it the router's pin access and first pass over the whole top.
The flow's extraction (``route_repair_extract.tcl``) and ``scripts/flat_timing.tcl`` with the
release slice's netlist and extraction then read:

=====================  ==============  ==============
Flat timing            Release final   With repeaters
=====================  ==============  ==============
Pins over slew limit   3               0, in both modes at SS and FF
Whole design setup SS  +10.4 ps        +10.2 ps
Whole design hold FF   +5.4 ps         +5.1 ps
Top to slice hold FF   +5.7 ps         +5.1 ps
Shift hold SS          +19.4 ps        +19.2 ps
=====================  ==============  ==============

The first column is sign-off's extraction and the second the flow's, so the small differences
are not all the repeaters'. The top's own sign-off was not run on the prototype. The B0 run that
had started on the release top was stopped to give the route the memory, since ECO 2 must start
from the base that carries the repeaters.

The step is now the first of the swap stage (``boundary_repeat.tcl``, called from
``flat_swap.tcl``, commit b1512f4): it reads the max slew tables of the last round's flat timing
logs and the slice inputs of its flat list, puts a BUFx12f at each slice output's pin whose top
wire ends over the limit and one every 60 um along each listed slice input's wire, and the swap
stage routes their nets with the rounds' route (the changed nets, the whole top where they stall)
and extracts the top again before the swaps; a routed result newer than the last round's database
is kept. On round 3's database in a scratch folder it put the prototype's five cells::

    Boundary repeaters: 3 pins over their slew limit, 2 slice output nets, 1 slice inputs
    Boundary repeaters: u_slice1/scan_out[0], a repeater at its pin (328.4, 193.5)
    Boundary repeaters: u_slice1/scan_out[1], a repeater at its pin (328.4, 193.7)
    Boundary repeaters: u_slice0/slice_llr_data[80], 229.6 um from flat_drive36529, 3 repeaters
    Boundary repeaters: 5 cells added, 8 nets to route again

The release folder was brought to that commit (``stages: top_swap: inputs changed, outputs
removed``, which took the signed-off final top of R25b and the B0 outputs with it; the rounds
kept), and ``make signoff`` started again from round 3. The swap stage ran through in the
release folder: the same five repeaters, the changed nets' route to no violation in four passes
(215, 47, 52, 0; 36 min 08 s at 8 threads, peak 33.8 GB), the extraction, and the swaps on it::

    Flat swap: boundary repeaters routed and extracted, the swaps start from .../5_4_boundary.odb
    Vt swap: port registers' latest clock arrival 44.9 ps after their mean at SS after the clock swaps
    Vt swap: 31 endpoints within 5.0 ps of setup, 31 mended, 0 still short
    Vt swap: 5 cells swapped, SLVT 4620 of 56301 logic cells (8.21%)
    Vt shift check: 5 setup and clock swaps checked, 0 taken back, 0 kept below the margin

The run was in the top's GDS merge when the session ended; the final top's sign-off and flat
timing with the repeaters have not been run.

What was not done
-----------------

- The three flat slews are not mended. Each needs a repeater along a long wire, which means a new
  cell and a route: at the top, or, for the scan joins, a slice whose ``scan_out`` buffers stand
  at their pins, which rebuilds every level.
- The shift check and the clock swap were seen to act only on the release build's data: with a
  60 ps margin the shift check took three swaps back; no case in ``tests/cases`` runs them.
- The hold trim's log prints ``no check ps`` where a removed cell's loads have no hold check; the
  text is cosmetic, and the rounds' scripts were left as they ran.
- ``make signoff`` went on to B0 after these figures: the B0 RTL was synthesized and ECO 2 placed
  on the release top (its list of frozen exceptions is now ``signoff/oce_top_b0_frozen.toml``),
  and the run was stopped in ECO 2's route for the prototype above.
