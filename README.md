# Becalm-OCE

Becalm-OCE is the track-level outer-code engine of an SMR hard-disk SoC, built in ASAP7 for 1.0 GHz
at SS (0.63 V, 100 C). While a track is written, it adds every sector into a bitwise parity P and a
GF(2^8) parity Q weighted by sector position, and it emits both as parity sectors when the track
closes. On a read failure it removes the good sectors again, rebuilds one or two failed sectors by
erasure solve, and works three or four failures in soft passes, returning min-sum extrinsic LLRs to
the LDPC decoder. The top level `oce_top` drives four copies of one hardened bit slice, `oce_slice`,
which hold the parity and LLR memories (26 SRAM macros in all).

![Routed top: four slices around the spine, the band across the middle, M7 shown](doc/images/oce_top_routed.png)

The picture is the final top of commit 9b143a3's RTL, from the release run R29, after its three
routed repair rounds, the boundary repeaters and the final swaps (`make top-routed-picture`,
scaled to 900 pixels): the four slices in their mirrored orientations, the spine between them and
the band across the middle, with the M7 straps and signal wires drawn. The routed slice is in
`doc/images/oce_slice_routed.png` (R27s, `make slice-picture-routed`) and the top's global-route
congestion map in `doc/images/oce_top_congestion.png` (R28b, drawn by
`flow/oce_top/congestion.tcl` as `make top-congestion` runs it, scaled to 900 pixels): the band's
west arm at 50 to 90%, highest along its edges beside the slices, the spine mostly below 60%, the
slices drawn full as blockages.

**Status: not signed off at this commit.** The RTL of this commit mends three more faults of the
top that tests at its ports found, and it has not been laid out yet: a transition's status waited
behind a command status in the full status queue, so a later sector's status could leave first; a
`FAIL` or `LIST_END` taken while an output turn was held waited for the whole stall; and a context
whose transition came due ranked ahead of one already due in its first due cycle. Both revisions
pass the bench on this RTL. Every layout and sign-off figure below is of the RTL of commit
9b143a3, on which every level of both revisions gave SIGNOFF PASS, with `--record` and with
`--release` (the release run R27 to R30), and every own script passed but the four-state run on the
synthesized top netlist (see Open items). That RTL mends five faults of the top that tests at its
ports found (the pass set at a slot-map change, a returned slot retired only at the return's end,
commands holding off the context table's transitions and overtaking their statuses, a request
port that took requests it could not answer within 10 cycles, and `STATE` bit 6) and three that a
review of those mends found (RR-1, RR-4 and RR-9 in *Design review*). The constraints limit
clock-path transition to 80 ps, to which both levels' trees are built. The layout of commit
9b143a3 was built anew from its RTL, so no ECO or metal change of an earlier layout is carried
over, and the only ECO scripts in the tree are those of ECO 1 and ECO 2. The next layout is built
from this commit's RTL in the same way. What is open is listed under Open items and in
`signoff/pending`.

RTL is frozen, and the outlines are fixed with it (see the plan, section RTL freeze). From here on
an RTL change needs a reason from a report, a review finding or a failing test, named in its
commit.

| Level | Die (um) | Die area | Ratio |
|---|---|---|---|
| `oce_slice` | 171.18 x 143.64 (core 169.02 x 141.48) | 24,588 um^2 | 1.19:1 (core 1.195:1) |
| `oce_top` | 501.714 x 336.690 (core 497.394 x 332.370) | 168,922 um^2 | 1.49:1 |

## Targets and measured results

Every layout and sign-off figure is of commit 9b143a3's RTL and trees, from the release folder's
runs R27s (A0 slice), R28s (B0 slice), R29 (A0 top) and R30 (B0 top), records in `runs/` (index
in *Runs*). `runs/signoff.csv` holds the figures of those four sign-off runs. The bench figures
(throughput, latency, shared rates, coverage) are this commit's. Timing is sign-off's, on
extracted wires, with the constraints' uncertainty and 5% OCV. Earlier builds and their figures
are in the run records.

| Target | Limit | A0 (base) | B0 | Run |
|---|---|---|---|---|
| Verdict, slice | SIGNOFF PASS | PASS (`--record`, `--release`) | PASS (`--record`, `--release`) | R27s, R28s, R30 |
| Verdict, top | SIGNOFF PASS | PASS (`--record`, `--release`) | PASS (`--record`, `--release`) | R29, R30 |
| Clock `clk`, setup at SS | 1.0 ns | slice +143.1 ps; top +15.0 ps | slice +143.5 ps; top +13.7 ps | R27s, R28s, R29, R30 |
| Setup at FF | 1.0 ns | slice +460.2 ps; top +173.4 ps | slice +449.2 ps; top +172.8 ps | R27s, R28s, R29, R30 |
| Hold, func | 0 ps, 10 ps uncertainty | slice +36.3 ps SS, +9.2 ps FF; top +24.7 ps SS, +8.4 ps FF | slice +35.4 ps SS, +8.8 ps FF; top +24.2 ps SS, +10.4 ps FF | R27s, R28s, R29, R30 |
| Hold, shift | 0 ps, 10 ps uncertainty | slice as in func; top +16.2 ps SS, +8.4 ps FF | slice as in func; top +15.6 ps SS, +9.2 ps FF | R27s, R28s, R29, R30 |
| Port skew | port registers within 50 ps of the mean | slice 16.4 ps; top 34.1 ps | slice 16.2 ps; top 33.6 ps | R27s, R28s, R29, R30 |
| Flat timing between the levels (DR-12) | no miss at SS or FF, no slew over 320 ps | PASS in both modes, whole design setup +15.0 ps at SS, hold +5.8 ps at FF; top to slice setup +52.8 ps at SS, hold +5.8 ps at FF; slice to top hold +14.3 ps at FF; no pin over its slew limit | PASS in both modes, whole design setup +12.2 ps at SS, hold +7.3 ps at FF; top to slice setup +49.2 ps at SS, hold +7.3 ps at FF; slice to top hold +14.1 ps at FF; no pin over its slew limit | R29, R30 |
| Sector throughput, one stream | 128 cycles a sector | 128 | 128 | bench, `+test=workload` |
| Soft pass | 256 cycles a pass | 256 | 256 | bench, `+test=workload` |
| Extrinsic latency | 10 cycles | 10 (worst over every request) | 10 | bench, `+test=workload` |
| Shared rate, stream beside a pass | stated, about 171 | 168.22 cycles a sector | 168.22 | bench, `+test=review` |
| Shared rate, both streams busy | stated | alternating by sector | write 144, recovery 1,152 cycles a sector | B0 bench, `+test=arbitration` |
| Recovery wait (B0) | recovery served after at most 8 write turns | - | 8 turns (1,091 cycles) | B0 bench |
| Coverage | 90% lines and branches | top 99.85% / 99.46%, slice 100% / 97.87% | top 99.85% / 99.46%, slice 100% / 97.96% | CI and `make b0-coverage` on this commit |
| SLVT share | at most 28% of cells | slice 20.46% (3,337 of 16,312); top 8.19% (4,537 of 55,407) | slice 20.34% (3,337 of 16,408); top 8.20% (4,547 of 55,455) | R27s, R28s, R29, R30 |
| Slice utilization | 46% | 46.17% | 46.23% | R27s, R28s |
| Die area | slice 24,590 um^2, top 168,925 um^2 at most | 24,588 um^2, 168,922 um^2 | the same (outline frozen) | R27s, R28b |
| Top outline | about 1.5:1, channels at most 10 um | 1.49:1, channels 1.08 to 2.20 um | the same | R29 |
| Cells, all levels | about 102,000 placed (corrected plan) | 4 x 14,458 + 44,038 = 101,870 at placement (R4); routed slice 16,312 (R27s); routed top 55,407 (R29) | routed slice 16,408 (R28s); routed top 55,455 | R4, R27s, R28s, R29, R30 |
| Hold buffers | as few as the clocks allow | slice 1,424 HB cells in the final netlist; top 7,092 | slice 1,424 (ECO 1 adds none); top 7,092 (ECO 2's round adds two `BUFx2`) | R27s, R28s, R29, R30 |
| ECO regions | ECO 1 below 55%, ECO 2 below 50% | `eco1` 3.88%; `stream_arbiter` 0.89% | `eco1` 4.33%; `stream_arbiter` 3.26% | R27s, R28s, R29, R30 |
| ECO size | at most 400 cells added or moved | - | ECO 1: 128 added, 0 moved, 32 removed (R28s); ECO 2: 54 added, 0 moved, 8 removed by the script, and 2 added by its hold round (sign-off's count: 56 added or moved) | R28s, R29, R30 |
| Global route | no overflow | top of commit 9b143a3's RTL: 0 overflowing gcells (16.08% of the resources used) | - (ECO route) | R28b |
| Detailed route | no violation | slice 0; top 0 (last whole route: 10 passes, 64 min at 8 threads) | slice 0; top 0 (ECO 2: 4 passes, 33 min; its round: 6 passes, 28 min) | R27s, R28s, R29, R30 |
| Static IR drop | 1% slice, 2% top, 3% together | slice 0.56% VDD, 0.44% VSS; top 1.211% VDD, 1.490% VSS; sum 1.771% VDD, 1.930% VSS | slice 0.56% VDD, 0.44% VSS; top 1.211% VDD, 1.489% VSS; sum 1.77% VDD, 1.929% VSS | R27s, R28s, R29, R30 |
| Slew, capacitance, fanout | 320 ps at most | met in the slice and the top, and across the levels in flat timing | met in the slice and the top, and across the levels in flat timing | R27s, R28s, R29, R30 |
| Clock-path slew | 80 ps at SS on every clock-tree pin (plan, section Clocks) | slice PASS, worst 73.6 ps at SS, 71.1 ps at FF, 69.6 ps at TT in both modes; top PASS, worst 69.5 ps at SS, 61.8 ps at FF, 61.0 ps at TT in both modes | slice PASS, worst 73.6 ps at SS, 71.1 ps at FF, 69.5 ps at TT; top PASS, worst 69.5 ps at SS, 61.8 ps at FF, 61.0 ps at TT in both modes | R27s, R28s, R29, R30 |
| DRC, LVS | clean | slice clean; top clean | slice clean; top clean | R27s, R28s, R29, R30 |
| Scan shift | every chain | slice 2 chains flushed; top 8 chains | slice 2 chains; top 8 chains (all 9,839 scan flops, ECO 2's among them) | R27s, R28s, R29, R30 |
| Four-state reset run | no control output unknown after reset | RTL passes; the top's synthesized netlist fails (see Open items) | RTL passes; the top's synthesized netlist fails | R29, R30 |

## Using the repository

You need the installed tools: `signoff` (the project's sign-off command, which judges every check),
OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model self-tests, bench, mutants and coverage at both levels, the four-state reset run, the slice through placement with its gates, the top's floorplan and pin check at pin placement, the early constraint checks of both levels |
| `make slice-final`, `make slice-abstract`, `make top-place`, `make top-cts`, `make top-grt`, `make top-final` | the flow stages of each level, in `build/` (the top's global route is its own stage) |
| `make slice-signoff`, `make signoff` | a whole sign-off run of the slice; every level rebuilt from a clean checkout to GDS, then sign-off and the own scripts, A0 first and then B0 (it first keeps or removes the build's stages by their inputs' content, `scripts/stages.py`: a build folder with no keys is emptied); a release run is `make signoff SIGNOFF_RECORD=--record`, which writes each sign-off run's figures to `runs/signoff.csv` |
| `make slice-timing`, `make slice-check`, `make top-check`, `make top-check-early` | placed timing and the floorplan checks (the last on the top at pin placement, as CI runs it) |
| `make top-route-repair`, `make top-flat-list`, `make top-gds` | slew, setup and hold repair on the routed top's extracted wires, in rounds of a func and a shift session and a route (three by default, `TOP_REPAIR_ROUNDS`), each func session taking balance delay back from late port registers and from the branches that launch setup misses, putting a delay cell at a register's pin where the hold repair leaves a miss, and also mending the slice inputs that flat timing of the round's start lists, each round ending with a whole route; then the Vt swaps that flat timing of the last round decides and those for the top's own last setup and hold misses in func; the flat list of one round's start; and the top's GDS with the slice's own layout drawn in; all are stages of `top-final` |
| `make b0-rtl`, `make b0-function`, `make b0-coverage` | the B0 stepping's RTL and bench (the patches in `eco/` applied to a copy in `build/b0`), its bench, mutants and coverage |
| `make b0-slice-signoff`, `make b0-slice-checks`, `make b0-eco-cases` | ECO 1 on the routed slice to the B0 slice's GDS and views, and its sign-off run; its scan shift simulation and layout figures; the cone copy failing on its bad inputs |
| `make b0-top`, `make b0-top-scan`, `make b0-top-signoff`, `make b0-top-checks` | ECO 2 on the top's routed database as the B0 variant (B0 synthesis, the ECO script, its route, one shift-hold repair round (`B0_TOP_REPAIR_ROUNDS`), extraction and finish), the scan shift simulation of B0, its sign-off run, and B0's layout figures, IR sum and flat timing from the two B0 sign-off runs. Each B0 build step is a file target, so a build that stopped goes on from its last finished step |
| `make handoff`, `make handoff-a0`, `make handoff-b0` | the hand-off views of A0 and B0 (GDS, LEF, Liberty, netlists, SPEF and SDC, with a manifest) in `build/handoff`, from the databases that the flow and ECO targets left |
| `make top-congestion` | the top's global-route congestion map |
| `make four-state`, `make four-state-netlist`, `make b0-four-state`, `make b0-four-state-netlist`, `make scan-sim-slice`, `make scan-sim-top` | the four-state reset run on the RTL and on both levels' synthesized netlists, of A0 and of B0, and the scan shift simulations |
| `make clock-slew`, `make b0-clock-slew` | the slew at every pin of each clock tree of both levels' final layouts, in both modes at SS, FF and TT, against the constraints' clock-path limit |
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

- This commit's RTL is not signed off at the top. Its top is routed and through its three routed
  repair rounds: flat timing after round 3 gives +2.2 ps of setup at SS and +8.4 ps of hold at FF,
  with two slice scan outputs over their slew limit, which the swap stage's repeaters mend. Their
  route and the final swaps, finish, the top's sign-off, ECO 2 on the new top and the B0 top's
  sign-off have not run yet (R32). On this RTL the A0 slice and the B0 slice (ECO 1 built again)
  give SIGNOFF PASS with `--record`, with the same figures as R27s and R28s (R32s).
- The release run on commit 9b143a3's RTL (R27 to R30) went on across sessions from kept stages in one
  folder. Its top needed the placer's target density lowered to 45% to route globally with no
  overflow at the west interface region's east side (R28), and three routed repair rounds, a
  boundary repeater and the final swaps to close (R29). ECO 2 then took one shift-hold round
  (R30).
- The bench takes some outcomes that the interface leaves open in ways of its own, and checks
  less than the interface states in a few places (for example the order of statuses across
  sources only where their events lie more than 16 cycles apart). *Becalm-OCE testbench* lists
  them under its choices and known weaknesses.
- The four-state run on the top's synthesized netlist fails on commit 9b143a3's netlists of both
  revisions, and on this commit's A0 netlist in the same way (R32, seven `added` registers unknown
  after reset) (`make four-state-netlist`, R28 and R29; `make b0-four-state-netlist`, R30). A few
  registers of the context table's `added` counts keep their unknown start through reset, and
  `sts_valid` reads unknown once the track's counts are used (cycle 1,026 in A0, 757 in B0).
  Synthesis maps `added[0][9]` (A0) so that its next value under reset is NOR(NOT Q, Q), and
  `added[0][4]` (B0) so that it is QN AND NOT QN. Both are 0 in the hardware but unknown in
  Icarus, so the logic resets these registers and the miss is the simulator's. No check on the
  netlist proves those resets yet. The RTL runs of both revisions pass.
- A single uninterrupted `make signoff` from an empty `build/` takes longer than one session and
  has not been made. The release runs R21 to R26 and R27 to R30 each went on across sessions from
  kept stages and ended in several `make` invocations in one folder.
- The final Vt swaps mend what the last round's route leaves without a new route, and cannot add
  a cell; a repeater on a long boundary wire is added and routed before them
  (`boundary_repeat.tcl`). The shift check after the swaps (`top_vt_shift.tcl`) has been seen
  to act only with a raised margin.
- Each routed repair round routes the whole top again, which moves slacks by 10 to 30 ps (R25).
- Two top mutants survive in each revision on this commit's RTL (19 and 110, both in the beat
  tracker), and six slice mutants, each with its reason in `signoff/pending`.
