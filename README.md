# Becalm-OCE

Becalm-OCE is the track-level outer-code engine of an SMR hard-disk SoC, built in ASAP7 for 1.0 GHz
at SS (0.63 V, 100 C). While a track is written, it adds every sector into a bitwise parity P and a
GF(2^8) parity Q weighted by sector position, and it emits both as parity sectors when the track
closes. On a read failure it removes the good sectors again, rebuilds one or two failed sectors by
erasure solve, and works three or four failures in soft passes, returning min-sum extrinsic LLRs to
the LDPC decoder. The top level `oce_top` drives four copies of one hardened bit slice, `oce_slice`,
which hold the parity and LLR memories (26 SRAM macros in all).

![Routed top: four slices around the spine, the band across the middle, M7 shown](doc/images/oce_top_routed.png)

The picture is the final top of build u after its sixth round (run R20u6, `make top-routed-picture`): the four slices in their mirrored
orientations, the spine between them and the band across the middle, with the M7 straps and
signal wires drawn. The routed slice is in `doc/images/oce_slice_routed.png` (R13b) and the top's
global-route congestion map of build u in `doc/images/oce_top_congestion.png` (R19, `make top-congestion`): the band at 60 to 100%, the spine mostly below 60%, the slices drawn full as blockages.

**Status: not signed off as a whole.** Each of the four configurations gives SIGNOFF PASS, and the
project's own checks pass on each: the slice `oce_slice` (R13b); the top `oce_top`, built again
from synthesis as build u and closed by six routed repair rounds and a Vt swap that flat timing
decided (R20u6: setup +2.4 ps at SS, hold +10.0 ps at FF in both modes, port skew 44.0 ps, IR
1.55% VDD and 1.53% VSS, DRC and LVS clean); the B0 slice with ECO 1 (R17); and the B0 top with
ECO 2 on that top (R20b0: 70 cells added, 8 removed, 0 moved; setup +1.6 ps at SS, hold +9.1 ps
at FF). Flat timing across the levels (DR-12) passes on both revisions, in both modes at SS and
FF. All four sign-off runs were recorded in `runs/signoff.csv`, whose slice rows now hold the release build's slice (R22, SIGNOFF PASS). Still open: release 1.0, since no
`make signoff` from a clean checkout has run to its end (it takes longer than one session; the
build keeps its stages by content, and the release run has gone on from them across four
sessions, R21 to R24); and the release build's top. Its second placement, with the request skid
placed freely beside the hub, routed with no global-route overflow and to zero violations, and
read -43.3 ps of setup at SS after the route and -6.5 ps after one repair round, with hold
misses of -10.3 ps at SS and -11.5 ps at FF (R24). The rounds' scripts were changed for those
misses (a delay cell at the register's pin for hold that the hold repair leaves, a 15 ps setup
margin, and Vt swaps on the last round's extraction, R24), so the top's routed repair runs again
from its first route; it has not reached sign-off.

RTL is frozen, and the outlines are fixed with it (see the plan, section RTL freeze). From here on
an RTL change needs a reason from a report, a review finding or a failing test, named in its
commit.

| Level | Die (um) | Die area | Ratio |
|---|---|---|---|
| `oce_slice` | 171.18 x 143.64 (core 169.02 x 141.48) | 24,588 um^2 | 1.19:1 (core 1.195:1) |
| `oce_top` | 501.714 x 336.690 (core 497.394 x 332.370) | 168,922 um^2 | 1.49:1 |

## Targets and measured results

Figures name the run that made them (records in `runs/`, index in *Runs*). `runs/signoff.csv` holds
the release build's slice (R22: SIGNOFF PASS, setup +107.3 ps at SS, hold +9.6 ps, 39.93 mW), so a
sign-off run of R13b's slice now fails its record check; the slice figures below are R13b's. R13b and R17 were made
with the slice flow and RTL of this commit. Build u of R19 was made from synthesis with this
commit's top flow up to the routed repair; its first two repair rounds ran without the hold trim,
the root multiplexer's buffers and the guard of func's setup-critical nets from the shift
session, and its later rounds ran by hand with the scripts of their time, as R19 and R20 give
them; the sixth round, the swap and B0 (R20) ran with the scripts of commit 2658e1b, before the round's route became a driver of its own processes with a whole route where the changed nets' route stalls (R22) (the
fifth round's shift session timed both corners with the clock gates' condition in place; this
commit's session times the fast corner alone without it). The bench figures are from
`signoff run --only lock,design,bench` on this commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk`, func | 1.0 ns | slice WNS +74.6 ps at SS, +439.2 ps at FF, sign-off; release build's slice +107.3 ps at SS, hold +9.6 ps, sign-off with `--record` | R13b, R22s |
| | | top WNS +2.4 ps at SS, +116.6 ps at TT, +165.7 ps at FF after six rounds, sign-off (+2.5 ps after five, -7.7 ps after four, -90.1 ps after three, -95.3 ps after two) | R20u6 (build u) |
| Hold | 0 ps, 10 ps uncertainty, SS and FF | slice +31.8 ps SS, +8.8 ps FF, sign-off; top after six rounds +12.3 ps SS, +10.0 ps FF in both modes, sign-off (shift +0.1 ps FF after five) | R13b, R20u6 |
| Sector throughput, one stream | 128 cycles a sector | 128 | bench, `+test=workload` |
| Soft pass | 256 cycles a pass | 256 | bench, `+test=workload` |
| Extrinsic latency | 10 cycles | 10 (worst over every request) | bench, `+test=workload` |
| Shared rate, stream beside a pass | stated, about 171 | 168.22 cycles a sector | bench, `+test=review` |
| Coverage | 90% lines and branches | top 100% / 99.61%, slice 100% / 96.88% | CI |
| SLVT share | at most 28% of cells | slice 20.22% (3,321 of 16,421), top 8.64% (4,726 of 54,699), layout figures | R13b, R20u6 |
| Slice utilization | 46% | 46.18% routed; B0 slice 46.23% | R13b, R17 |
| Die area | slice 24,590 um^2, top 168,925 um^2 at most | 24,588 um^2, 168,922 um^2 | R13b, R20u6 |
| Slice outline | about 1.2:1 | 169.02 x 141.48 um core (1.195:1) | R13b |
| Top outline | about 1.5:1, channels at most 10 um | 501.714 x 336.690 um die (1.49:1), channels 1.08 to 2.20 um | R20u6 |
| Cells, all levels | about 102,000 placed (corrected plan) | 4 x 14,458 + 44,038 = 101,870 at placement; routed slice 16,421, routed top 54,699 (the layout figures' count) | R4, R13b, R20u6 |
| Hold buffers | as few as the clocks allow | slice 1,664 (3,626 in R5); top 6,657 HB cells in the final netlist after six rounds (6,650 after five; 9,109 in build i; build t's 6,234 was counted on its routed layout) | R13b, R20u6 |
| ECO regions | ECO 1 below 55%, ECO 2 below 50% | slice `eco1` 3.86%, 4.31% after ECO 1; top `stream_arbiter` 0.91% (base), 3.3% after ECO 2 at placement | R13b, R17, R20u6 |
| Port skew | port registers within 50 ps of the mean | 44.0 ps, none over, sign-off after six rounds (43.7 ps after five, 56.1 ps in R18) | R20u6 |
| Global route | no overflow | 0 overflowing gcells (build u, 16.76% of the resources used) | R19 |
| Detailed route | no violation | 0 after 10 passes (build u), and 0 after each routed repair round's route once routed in a session of its own (round 6: six passes) | R19, R20 |
| Static IR drop | 1% slice, 2% top, 3% together | slice 0.41% VDD, 0.47% VSS; top 1.55% VDD, 1.53% VSS, sign-off; `make ir-sum` 1.967% VDD, 1.997% VSS | R13b, R20u6 |
| Flat timing between the levels (DR-12) | no miss at SS or FF | PASS in both modes at SS and FF: top to slice setup +21.3 ps at SS, hold +7.5 ps at FF; slice to top setup +461.6 ps, hold +23.6 ps at FF; whole design setup +0.8 ps at SS; no pin over its slew limit (`make flat-timing`; -8.0 ps and -0.9 ps after five rounds). B0 PASS: top to slice +20.9 ps and +7.4 ps, whole design setup +0.03 ps at SS (`make b0-top-checks`, which prints 0.0) | R20u6, R20b0 |
| DRC, LVS | clean | slice clean; top clean, sign-off | R13b, R20u6 |
| Slew | 320 ps at most | slice met; top none over, sign-off (2 after two rounds, 175 in R18); across the levels none over, `make flat-timing` (one at 352.6 ps after five rounds) | R13b, R20u6 |
| ECO 1 (B0 slice) | at most 400 cells added or moved; stage 7 at least 60 ps setup at SS | 128 added, 0 moved, 34 removed on R13b, all inside `eco1`; stage 7 +588.8 ps at SS (+676.2 before, flow, extracted); B0 slice SIGNOFF PASS | R17 |
| ECO 2 (B0 top) | at most 400 cells added or moved | 70 added (69 by the ECO script: 4 flops on the old flop's clock leaf, in its scan chain, the new gates, 10 taps and 22 repeaters; 1 by the shift-hold round), 8 removed, 0 moved, sign-off's count against the sixth round's base; `stream_arbiter` 3.33% after; B0 top SIGNOFF PASS, setup +1.6 ps at SS, hold +9.1 ps at FF | R20b0 |
| B0 bench | recovery served after at most 8 write turns; 128, 256 and 10 cycles still held | worst wait 8 turns (1,091 cycles); 144 and 1,152 cycles a sector with both streams busy; 128, 256, 10 | `make b0-function`, R20b0 |
| Scan shift | every chain | slice chains pass; B0 slice chains pass; top 8 chains flushed through build u's and R13b's final netlists, B0 top 8 chains through the B0 netlists | R13b, R17, R20u6, R20b0 |

## Using the repository

You need the installed tools: `signoff` (the project's sign-off command, which judges every check),
OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model self-tests, bench, mutants and coverage at both levels, the four-state reset run, the slice through placement with its gates, the top's floorplan and pin check at pin placement, the early constraint checks of both levels |
| `make slice-final`, `make slice-abstract`, `make top-place`, `make top-cts`, `make top-grt`, `make top-final` | the flow stages of each level, in `build/` (the top's global route is its own stage) |
| `make slice-signoff`, `make signoff` | a whole sign-off run of the slice; every level rebuilt from a clean checkout to GDS, then sign-off and the own scripts (it first keeps or removes the build's stages by their inputs' content, `scripts/stages.py`: a build folder with no keys is emptied); a release run is `make signoff SIGNOFF_RECORD=--record`, which writes each sign-off run's figures to `runs/signoff.csv` |
| `make slice-timing`, `make slice-check`, `make top-check`, `make top-check-early` | placed timing and the floorplan checks (the last on the top at pin placement, as CI runs it) |
| `make top-route-repair`, `make top-flat-list`, `make top-gds` | slew, setup and hold repair on the routed top's extracted wires, in rounds of a func and a shift session and a route (three by default, `TOP_REPAIR_ROUNDS`), each func session taking balance delay back from late port registers and from the branches that launch setup misses, putting a delay cell at a register's pin where the hold repair leaves a miss, and also mending the slice inputs that flat timing of the round's start lists, each round ending with a whole route; then the Vt swaps that flat timing of the last round decides and those for the top's own last setup and hold misses in func; the flat list of one round's start; and the top's GDS with the slice's own layout drawn in; all are stages of `top-final` |
| `make b0-rtl`, `make b0-function`, `make b0-coverage` | the B0 stepping's RTL and bench (the patches in `eco/` applied to a copy in `build/b0`), its bench, mutants and coverage |
| `make b0-slice-signoff`, `make b0-slice-checks`, `make b0-eco-cases` | ECO 1 on the routed slice to the B0 slice's GDS and views, and its sign-off run; its scan shift simulation and layout figures; the cone copy failing on its bad inputs |
| `make b0-top`, `make b0-top-scan`, `make b0-top-signoff`, `make b0-top-checks` | ECO 2 on the top's routed database as the B0 variant (B0 synthesis, the ECO script, its route, one shift-hold repair round (`B0_TOP_REPAIR_ROUNDS`), extraction and finish), the scan shift simulation of B0, its sign-off run, and B0's layout figures, IR sum and flat timing from the two B0 sign-off runs. Each B0 build step is a file target, so a build that stopped goes on from its last finished step |
| `make handoff`, `make handoff-a0`, `make handoff-b0` | the hand-off views of A0 and B0 (GDS, LEF, Liberty, netlists, SPEF and SDC, with a manifest) in `build/handoff`, from the databases that the flow and ECO targets left |
| `make top-congestion` | the top's global-route congestion map |
| `make four-state`, `make four-state-netlist`, `make scan-sim-slice`, `make scan-sim-top` | the four-state reset run on the RTL and on both netlists, the scan shift simulations |
| `make four-state-cases`, `make four-state-netlist-cases`, `make scan-sim-cases`, `make signoff-check-cases` | each own check failing on its bad input (listed in `tests/cases/README.rst`) |
| `signoff run signoff/oce_top.toml --only lock,design,bench` | the testbench on the RTL |
| `python3 tests/test_model.py` | the reference model's self-tests |

The test command is `make ci`, which `.ci/run` calls.

## Documents

The documents are in `doc/`:

- *Becalm-OCE plan*: the specification, with the floorplans, clocking and power.
- *Becalm-OCE interface*: ports, packets and the outcome wherever requests meet.
- *Becalm-OCE testbench*: the bench's checks and runs.
- *Design review*: the faults found in the plan, their fixes and the tests that cover them.
- *Becalm-OCE integration guide*: the ports and budgets, the clock, the power landings, the
  hand-off views and how each revision is rebuilt, and what each ECO changes.

## Open items

Every miss stands in `signoff/pending`. The main ones:

- Release 1.0 has not been made: no `make signoff` from a clean checkout has run to its end. It
  takes longer than one session, so `make signoff` keeps the build's stages by the content of
  their inputs (`scripts/stages.py`) and goes on from them in a new checkout. The release run
  started from a clean clone of commit 2658e1b (R21) and has gone on across four sessions from
  its kept stages (R22 to R24): the slice (SIGNOFF PASS with `--record`, setup +107.3 ps at SS,
  hold +9.6 ps, which `runs/signoff.csv` holds), the B0 slice (a sign-off run without `--record`
  on it passed every check but the record, whose row is R17's: setup +109.7 ps against +69.7 ps),
  and the top from synthesis through its first detailed route (R24).
- The release build's top has not closed. After its first route it missed setup by 43.3 ps at SS
  on the format skid's inputs (TNS -1,226.8 ps) and hold by 5.1 ps at FF; after one repair round
  with the scripts of commit 87d3b2a, by 6.5 ps (TNS -23.8 ps), with hold at -10.3 ps at SS on
  `rcv_skid/first_data[188]` (left by the hold repair, RSZ-0064) and -11.5 ps at FF on a scan join
  that a slew buffer sped up (R24). The same round with the hold mend and the 15 ps margin read
  -15.0 ps of setup and the same hold misses, which the round's own timing had not seen: the nets
  that a session edits have no estimate there (EST-0027), so a slew buffer on a long input wire
  hides its delay until the next route (R24). After round 2, hold met in both modes at both corners
  (+8.8 ps at FF) and setup missed by 32.6 ps (TNS -448.5 ps) on the receive skid's inputs and the
  parity port (R24). The repair's setup margin, a hold mend at the register's pin
  and the final Vt swaps were tried on that round's extraction and committed; the rounds run again
  with them. Each round routes the whole top again, which moves slacks by 10 to 30 ps, and only
  the final Vt swaps mend what the last route leaves without a new route.
- The rounds no longer try the changed nets' route first: it stalled in each of the release build's
  four rounds where it ran (311, 307 and 545 violations from the fourth pass on) and cost the whole
  route's first two passes each time; the whole route in a process of its own converged each time,
  in about an hour at 8 threads (R22 to R24). The B0 top's hold-only round still tries it first.
- The `sts_ready` HB4 of the first placement's rounds: the hold trim now reads hold at the loads
  once a cell is out, and puts the smallest cell that restores the margin back at those loads
  alone; on that placement's round 1 database it put an HB1 back where the HB4 had been put at the
  input before (R24). The second placement's rounds have not shown the loop.
- Three top and six slice mutants survive, each with its reason in `signoff/pending`.
