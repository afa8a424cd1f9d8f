# Becalm-OCE

Becalm-OCE is the track-level outer-code engine of an SMR hard-disk SoC, built in ASAP7 for 1.0 GHz
at SS (0.63 V, 100 C). While a track is written, it adds every sector into a bitwise parity P and a
GF(2^8) parity Q weighted by sector position, and it emits both as parity sectors when the track
closes. On a read failure it removes the good sectors again, rebuilds one or two failed sectors by
erasure solve, and works three or four failures in soft passes, returning min-sum extrinsic LLRs to
the LDPC decoder. The top level `oce_top` drives four copies of one hardened bit slice, `oce_slice`,
which hold the parity and LLR memories (26 SRAM macros in all).

![Routed slice: six memories along the north edge, logic below, pins on the east edge](doc/images/oce_slice_routed.png)

The picture is the routed slice of run R13b, which passes sign-off. The routed top of run R8 is in
`doc/images/oce_top_routed.png` and its global-route congestion map in
`doc/images/oce_top_congestion.png` (R8, build g, the same placement).

**Status: not signed off.** The slice `oce_slice` gives SIGNOFF PASS with its ECO 1 region and its
scan chains ordered by clock leaf (R13b, recorded in `runs/signoff.csv`). The top `oce_top` has one
whole sign-off run, R8 on build i, which ends SIGNOFF FAIL. Since then its power grid, its GDS
merge, its clock balance, the scan enables of its local clock gates, the context table's resets and
the slice's reset-phase checks have been fixed and each measured alone on build i (R9 to R12, R14),
and its structure, gate-level and four-state netlist checks pass there. The first top run with all
of them together (R14) placed badly because of the stream arbiter's partial blockage, and a rerun
without that region met setup after the tree and routed globally with no overflow (build q). Its
detailed route fell from 18,543 to 79 violations in 18 passes and then stalled, with the rest on
M3 between signals and the power grid at the pin edges, and it was stopped there. No top with these
fixes has been finished or signed off.

RTL is frozen, and the outlines are fixed with it (see the plan, section RTL freeze). From here on
an RTL change needs a reason from a report, a review finding or a failing test, named in its
commit.

| Level | Die (um) | Die area | Ratio |
|---|---|---|---|
| `oce_slice` | 171.18 x 143.64 (core 169.02 x 141.48) | 24,588 um^2 | 1.19:1 (core 1.195:1) |
| `oce_top` | 501.714 x 336.690 (core 497.394 x 332.370) | 168,922 um^2 | 1.49:1 |

## Targets and measured results

Figures name the run that made them (records in `runs/`, index in *Runs*). R13b was made with the
slice flow and RTL of this commit (the slice's reset-phase checks aside, which are simulation
code). R8's top figures come from build i, made with the flow of commit 778efc8 and the RTL before
the context table's resets. Build q of R14 ran this commit's top flow without the stream arbiter's
region, which is now made only before legalization. The bench figures are from `signoff run --only lock,design,bench` on
this commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk`, func | 1.0 ns | slice WNS +74.6 ps at SS, +439.2 ps at FF, routed, sign-off | R13b |
| | | top WNS -79.5 ps at SS (62 endpoints, formatter inputs), routed with 448 route violations, sign-off | R8 |
| | | top build q after the tree +0.94 ps at SS (flow's estimate) | R14 |
| Hold | 0 ps, 10 ps uncertainty, SS and FF | slice +31.8 ps SS, +8.8 ps FF, sign-off; top -10.1 ps FF (29 endpoints), sign-off | R13b, R8 |
| Sector throughput, one stream | 128 cycles a sector | 128 | bench, `+test=workload` |
| Soft pass | 256 cycles a pass | 256 | bench, `+test=workload` |
| Extrinsic latency | 10 cycles | 10 (worst over every request) | bench, `+test=workload` |
| Shared rate, stream beside a pass | stated, about 171 | 168.22 cycles a sector | bench, `+test=review` |
| Coverage | 90% lines and branches | top 100% / 99.61%, slice 100% / 96.88% | CI |
| SLVT share | at most 28% of cells | slice 16.8% (3,309 of 19,719), top 7.6% (4,220 of 55,846), routed | R13b, R8 |
| Slice utilization | 46% | 46.18% routed | R13b |
| Die area | slice 24,590 um^2, top 168,925 um^2 at most | 24,588 um^2, 168,922 um^2 | R13b, R8 |
| Slice outline | about 1.2:1 | 169.02 x 141.48 um core (1.195:1) | R13b |
| Top outline | about 1.5:1, channels at most 10 um | 501.714 x 336.690 um die (1.49:1), channels 1.08 to 2.20 um | R8 |
| Cells, all levels | about 102,000 placed (corrected plan) | 4 x 14,458 + 44,038 = 101,870 at placement; routed slice 16,421, routed top 55,846 (the layout figures' count) | R4, R13b, R8 |
| Hold buffers | as few as the clocks allow | slice 1,664 (3,626 in R5); top 6,865 after the tree in build q (9,109 in build i) | R13b, R14 |
| ECO regions | ECO 1 below 55%, ECO 2 below 50% | slice `eco1` 3.86%, 4.31% after ECO 1; top `stream_arbiter` not yet on a finished layout | R13b, R17 |
| Clock balance to the slices (DR-12) | slices' registers with the top's | slices' registers at 717 to 741 ps against the top's mean 727.3 ps, SS, flow's estimate | R8 |
| Global route | no overflow | 0 overflowing gcells (build q) | R14 |
| Detailed route | no violation | top build q: 79 after 18 passes, stopped (78 against the power grid at the pin edges) | R14 |
| Static IR drop | 1% slice, 2% top, 3% together | slice 0.47%, sign-off; top 1.13% VDD, 1.37% VSS, sign-off on R8's route with the new grid rebuilt in it; sum 1.54% VDD, 1.83% VSS | R13b, R9 |
| Flat timing between the levels (DR-12) | no miss at SS or FF | setup met; hold -3.1 ps on 4 slice-to-top paths at FF | R8, R12 |
| DRC, LVS | clean | slice clean; top 20 DRC markers and 33 LVS shorts, all at the detailed route's leftovers, with the slice drawn into the top's GDS as in its library | R13b, R10 |
| ECO 1 (B0 slice) | at most 400 cells added or moved; stage 7 at least 60 ps setup at SS | 128 added, 0 moved, 34 removed on R13b, all inside `eco1`; stage 7 +588.8 ps at SS (+676.2 before, flow, extracted); B0 slice utilization 46.23%; B0 slice SIGNOFF PASS | R17 |
| ECO 2 (B0 top) | at most 400 cells added or moved | 36 added, 4 removed, 0 moved on build i, through global route only | R16 |
| B0 bench | recovery served after at most 8 write turns; 128, 256 and 10 cycles still held | worst wait 8 turns (1,091 cycles); 144 and 1,152 cycles a sector with both streams busy; 128, 256, 10 | `make b0-function` |
| Scan shift | every chain | slice chains pass; top 8 chains flushed through both levels' final netlists | R13b, R8 |

## Using the repository

You need the installed tools: `signoff` (the project's sign-off command, which judges every check),
OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model self-tests, bench, mutants and coverage at both levels, the four-state reset run, the slice through placement with its gates, the top's floorplan and pin check at pin placement, the early constraint checks of both levels |
| `make slice-final`, `make slice-abstract`, `make top-place`, `make top-cts`, `make top-grt`, `make top-final` | the flow stages of each level, in `build/` (the top's global route is its own stage) |
| `make slice-signoff`, `make signoff` | a whole sign-off run of the slice; every level rebuilt from a clean checkout to GDS, then sign-off and the own scripts |
| `make slice-timing`, `make slice-check`, `make top-check`, `make top-check-early` | placed timing and the floorplan checks (the last on the top at pin placement, as CI runs it) |
| `make top-route-repair`, `make top-gds` | setup and hold repair on the routed top's extracted wires, and the top's GDS with the slice's own layout drawn in; both are stages of `top-final` (the repair's detailed route has not yet completed, R12) |
| `make b0-rtl`, `make b0-function`, `make b0-coverage` | the B0 stepping's RTL and bench (the patches in `eco/` applied to a copy in `build/b0`), its bench, mutants and coverage |
| `make b0-slice-signoff`, `make b0-slice-checks`, `make b0-eco-cases` | ECO 1 on the routed slice to the B0 slice's GDS and views, and its sign-off run; its scan shift simulation and layout figures; the cone copy failing on its bad inputs |
| `make b0-top`, `make b0-top-scan`, `make b0-top-signoff` | ECO 2 on the top's routed database as the B0 variant (B0 synthesis, the ECO script, its route and finish), the scan shift simulation of B0 and its sign-off run |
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

- The top with this work's fixes has not been finished or signed off: build q's detailed route
  stalled at 79 violations against the power grid at the pin edges (R14). R8's sign-off misses
  (setup -79.5 ps at SS, hold -10.1 ps at FF, port skew, scan-enable slew, DRC, LVS, IR drop and
  the record) stand until that run.
- The stream arbiter's region, made now only before legalization, has not yet been run through
  placement, so the top's layout figures fail on it.
- The routed repair stage is part of `top-final`, but its detailed route has not yet completed on
  a routed top (R12).
- Flat timing misses hold at FF on build i (R12), and the IR sum has been measured only with the
  new grid rebuilt in R8's route (R9).
- Three top and six slice mutants survive, each with its reason in `signoff/pending`.
- B0: the functional part (specification, model, patches, bench) passes at both levels. ECO 2 has
  been placed and globally routed on the top's build i (R16). ECO 1 on the R13b slice gives the
  B0 slice SIGNOFF PASS (R17), and the B0 top has no routed database yet.
