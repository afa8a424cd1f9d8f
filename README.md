# Becalm-OCE

Becalm-OCE is the track-level outer-code engine of an SMR hard-disk SoC, built in ASAP7 for 1.0 GHz
at SS (0.63 V, 100 C). While a track is written, it adds every sector into a bitwise parity P and a
GF(2^8) parity Q weighted by sector position, and it emits both as parity sectors when the track
closes. On a read failure it removes the good sectors again, rebuilds one or two failed sectors by
erasure solve, and works three or four failures in soft passes, returning min-sum extrinsic LLRs to
the LDPC decoder. The top level `oce_top` drives four copies of one hardened bit slice, `oce_slice`,
which hold the parity and LLR memories (26 SRAM macros in all).

![Routed top: four slices around the spine, the band across the middle, M7 shown](doc/images/oce_top_routed.png)

The picture is the final top of the release build after its third routed repair round and the
final swaps (run R25b, `make top-routed-picture`): the four slices in their mirrored orientations,
the spine between them and the band across the middle, with the M7 straps and signal wires drawn.
The routed slice is in `doc/images/oce_slice_routed.png` (R13b) and the release top's global-route
congestion map in `doc/images/oce_top_congestion.png` (R25, `make top-congestion`): the band's west
arm at 60 to 100%, the spine mostly below 60%, the slices drawn full as blockages.

**Status: not signed off as a whole.** The release build, a clean clone of commit 2658e1b that
`make signoff SIGNOFF_RECORD=--record` has carried forward across sessions from its kept stages
(R21 to R25), gives SIGNOFF PASS for the slice (R22s: setup +107.3 ps at SS, hold +9.6 ps) and
for the top after three routed repair rounds and the final Vt swaps (R25b: setup +11.5 ps at SS,
hold +10.4 ps at FF in both modes, port skew 46.2 ps, IR 1.365% VDD and 1.304% VSS, DRC and LVS
clean), both recorded in `runs/signoff.csv`. The layout figures, the IR sum (1.78% VDD, 1.756%
VSS) and the scan shift simulations pass on it. Flat timing across the levels (DR-12) fails on
three pins over the slew limit at the ends of long top wires across the boundary (up to 511.7 ps
against 320 ps); its setup, hold and boundary figures meet. B0 has not yet been built on the
release top: the B0 slice with ECO 1 is built (R17's design, sign-off passes but for the record),
and the B0 top with ECO 2 was last signed off on build u (R20b0). Build u, built before the
release build with the scripts of its time, gave SIGNOFF PASS for all four configurations and
passed flat timing (R20u6, R20b0). Release 1.0 has therefore not been made. Each open item stands
in `signoff/pending`.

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
commit's session times the fast corner alone without it). The release build's figures (R22s, R24, R25) come from the release folder, a clean clone of
commit 2658e1b brought forward by `git pull` to the commit that each record names; R25b's top was
made with the scripts of commit 6634da0. The bench figures are from
`signoff run --only lock,design,bench` on this commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk`, func | 1.0 ns | slice WNS +74.6 ps at SS, +439.2 ps at FF, sign-off; release build's slice +107.3 ps at SS, hold +9.6 ps, sign-off with `--record` | R13b, R22s |
| | | release build's top +11.5 ps at SS, +179.9 ps at FF after three rounds and the final swaps, sign-off with `--record` (-22.2 ps after round 3's route, -32.6 ps after round 2's) | R25b |
| | | top WNS +2.4 ps at SS, +116.6 ps at TT, +165.7 ps at FF after six rounds, sign-off (+2.5 ps after five, -7.7 ps after four, -90.1 ps after three, -95.3 ps after two) | R20u6 (build u) |
| Hold | 0 ps, 10 ps uncertainty, SS and FF | slice +31.8 ps SS, +8.8 ps FF, sign-off; top after six rounds +12.3 ps SS, +10.0 ps FF in both modes, sign-off (shift +0.1 ps FF after five); release build's top +26.7 ps SS in func, +19.0 ps in shift, +10.4 ps FF in both modes, sign-off | R13b, R20u6, R25b |
| Sector throughput, one stream | 128 cycles a sector | 128 | bench, `+test=workload` |
| Soft pass | 256 cycles a pass | 256 | bench, `+test=workload` |
| Extrinsic latency | 10 cycles | 10 (worst over every request) | bench, `+test=workload` |
| Shared rate, stream beside a pass | stated, about 171 | 168.22 cycles a sector | bench, `+test=review` |
| Coverage | 90% lines and branches | top 100% / 99.61%, slice 100% / 96.88% | CI |
| SLVT share | at most 28% of cells | slice 20.22% (3,321 of 16,421), top 8.64% (4,726 of 54,699), layout figures; release build's slice 20.38% (3,337 of 16,376), top 8.21% (4,620 of 56,296) | R13b, R20u6, R25b |
| Slice utilization | 46% | 46.18% routed; B0 slice 46.23%; release build's slice 46.19% | R13b, R17, R25b |
| Die area | slice 24,590 um^2, top 168,925 um^2 at most | 24,588 um^2, 168,922 um^2 | R13b, R20u6 |
| Slice outline | about 1.2:1 | 169.02 x 141.48 um core (1.195:1) | R13b |
| Top outline | about 1.5:1, channels at most 10 um | 501.714 x 336.690 um die (1.49:1), channels 1.08 to 2.20 um | R20u6 |
| Cells, all levels | about 102,000 placed (corrected plan) | 4 x 14,458 + 44,038 = 101,870 at placement; routed slice 16,421, routed top 54,699 (the layout figures' count); release build's slice 16,376, top 56,296 | R4, R13b, R20u6, R25b |
| Hold buffers | as few as the clocks allow | slice 1,664 (3,626 in R5); top 6,657 HB cells in the final netlist after six rounds (6,650 after five; 9,109 in build i; build t's 6,234 was counted on its routed layout); release build's slice 1,473, top 7,411 HB cells in the final netlists | R13b, R20u6, R25b |
| ECO regions | ECO 1 below 55%, ECO 2 below 50% | slice `eco1` 3.86%, 4.31% after ECO 1; top `stream_arbiter` 0.91% (base), 3.3% after ECO 2 at placement; release build `eco1` 3.88%, `stream_arbiter` 0.91% | R13b, R17, R20u6, R25b |
| Port skew | port registers within 50 ps of the mean | 44.0 ps, none over, sign-off after six rounds (43.7 ps after five, 56.1 ps in R18); release build 46.2 ps after the final swaps took two local gates to SLVT (51.1 ps, 14 over, before) | R20u6, R25a, R25b |
| Global route | no overflow | 0 overflowing gcells (build u, 16.76% of the resources used; release build 16.39%) | R19, R24 |
| Detailed route | no violation | 0 after 10 passes (build u), and 0 after each routed repair round's route once routed in a session of its own (round 6: six passes); release build 0 after its first route and after each round's whole route (round 3: 17 passes, 1 h 04 min at 8 threads) | R19, R20, R24, R25 |
| Static IR drop | 1% slice, 2% top, 3% together | slice 0.41% VDD, 0.47% VSS; top 1.55% VDD, 1.53% VSS, sign-off; `make ir-sum` 1.967% VDD, 1.997% VSS; release build slice 0.41% VDD, 0.45% VSS, top 1.365% VDD, 1.304% VSS, sum 1.78% and 1.756% | R13b, R20u6, R25b |
| Flat timing between the levels (DR-12) | no miss at SS or FF | PASS in both modes at SS and FF: top to slice setup +21.3 ps at SS, hold +7.5 ps at FF; slice to top setup +461.6 ps, hold +23.6 ps at FF; whole design setup +0.8 ps at SS; no pin over its slew limit (`make flat-timing`; -8.0 ps and -0.9 ps after five rounds). B0 PASS: top to slice +20.9 ps and +7.4 ps, whole design setup +0.03 ps at SS (`make b0-top-checks`, which prints 0.0). Release build FAIL: three pins over the slew limit (511.7, 450.0 and 424.8 ps at SS), with setup +10.4 ps at SS, hold +5.4 ps at FF, top to slice hold +5.7 ps | R20u6, R20b0, R25b |
| DRC, LVS | clean | slice clean; top clean, sign-off; release build's slice and top clean | R13b, R20u6, R22s, R25b |
| Slew | 320 ps at most | slice met; top none over, sign-off (2 after two rounds, 175 in R18); across the levels none over, `make flat-timing` (one at 352.6 ps after five rounds); release build: top none over in sign-off, three over across the levels | R13b, R20u6, R25b |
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
  started from a clean clone of commit 2658e1b (R21) and has gone on across five sessions from its
  kept stages (R22 to R25): the slice and the top give SIGNOFF PASS with `--record` (R22s, R25b),
  the B0 slice is built (a sign-off run without `--record` on it passed every check but the
  record, whose row is R17's: setup +109.7 ps against +69.7 ps), and ECO 2 was placed on the
  release top but stopped in its route, so the B0 top and the B0 sign-off runs have not run on it.
- Flat timing fails on the release build on three slews across the boundary (R25): the scan joins
  from `u_slice1`'s `scan_out[0]` and `scan_out[1]` to the receive skid at the south of the spine
  (511.7 and 424.8 ps at SS). Inside the slice, `scan_out[0]` runs from its BUFx16f through about
  3.2 kOhm of the slice's own wire to the pin, which the slice's Liberty view hides (36.6 ps at the
  pin), so the top's own timing reads 226.0 and 240.6 ps on the same wires and sign-off passes. The
  third is the slice input `slice_llr_data[80]` of `u_slice0` (450.0 ps flat, 440.9 ps in the top's own timing)
  behind a 33.5 fF wire that three BUFx6f beside its driver, one from each round, could not
  speed up. Each needs a repeater along the wire, so a new cell and a route. A prototype in a
  scratch folder (five BUFx12f, the changed nets routed to no violation) read no pin over the limit
  in both modes at SS and FF (R25). The step is now the first of the swap stage
  (`boundary_repeat.tcl`), and the release build's run with it has not finished: the figures
  above are those of the final top without it (R25b).
- The final Vt swaps mend what the last round's route leaves without a new route: on the release
  build, 30 setup endpoints from -22.2 ps with three swaps, and the port skew from 51.1 to 46.2 ps
  by taking the receive skid's two local gates to SLVT (R25). They cannot add a cell. A shift
  session after them (`top_vt_shift.tcl`) takes back a swap that shift hold cannot afford; it took
  none back on the release build, and has been seen to act only with a raised margin.
- Each round routes the whole top again, which moves slacks by 10 to 30 ps: round 2's shift
  session put four BUFx2 on a long input wire for a shift hold miss, and func setup there went
  from +253 to -26.3 ps once routed, since the nets that a session edits have no wire estimate
  (EST-0027, R25).
- Three top and six slice mutants survive, each with its reason in `signoff/pending`.
