# Becalm-OCE

Becalm-OCE is the track-level outer-code engine of an SMR hard-disk SoC, built in ASAP7 for 1.0 GHz
at SS (0.63 V, 100 C). While a track is written, it adds every sector into a bitwise parity P and a
GF(2^8) parity Q weighted by sector position, and it emits both as parity sectors when the track
closes. On a read failure it removes the good sectors again, rebuilds one or two failed sectors by
erasure solve, and works three or four failures in soft passes, returning min-sum extrinsic LLRs to
the LDPC decoder. The top level `oce_top` drives four copies of one hardened bit slice, `oce_slice`,
which hold the parity and LLR memories (26 SRAM macros in all).

![Routed top: four slices around the spine, the band across the middle, M7 shown](doc/images/oce_top_routed.png)

The picture is the routed top of build t (run R18): the four slices in their mirrored
orientations, the spine between them and the band across the middle, with the M7 straps and
signal wires drawn. The routed slice is in `doc/images/oce_slice_routed.png` (R13b) and the top's
global-route congestion map in `doc/images/oce_top_congestion.png` (build t).

**Status: not signed off.** The slice `oce_slice` gives SIGNOFF PASS (R13b, recorded in
`runs/signoff.csv`), and so does the B0 slice with ECO 1 (R17). The top `oce_top` now routes to
zero violations (builds s and t of R18), but its whole sign-off run on build t ends SIGNOFF FAIL:
setup misses by 31.8 ps at SS on 23 endpoints, hold in shift by 2.3 ps at FF, 175 pins exceed the
slew limit at SS, 32 of 4,479 port registers are more than 50 ps from the mean, and the slice's
abstract in that build is an older one. The VSS grid and drop checks, which the machine's memory
limit stopped in that run, pass when run again alone (details in R18 and `signoff/pending`). DRC and LVS of the top pass. ECO 2
has run on build t's route (47 cells added, 6 removed, 0 moved, R18), but the B0 top's detailed
route was stopped by the memory limit, so B0 has no routed top.

RTL is frozen, and the outlines are fixed with it (see the plan, section RTL freeze). From here on
an RTL change needs a reason from a report, a review finding or a failing test, named in its
commit.

| Level | Die (um) | Die area | Ratio |
|---|---|---|---|
| `oce_slice` | 171.18 x 143.64 (core 169.02 x 141.48) | 24,588 um^2 | 1.19:1 (core 1.195:1) |
| `oce_top` | 501.714 x 336.690 (core 497.394 x 332.370) | 168,922 um^2 | 1.49:1 |

## Targets and measured results

Figures name the run that made them (records in `runs/`, index in *Runs*). R13b and R17 were made
with the slice flow and RTL of this commit. Build t of R18 was made with this commit's top flow,
except that its routed repair ran one round and without the slew repair (the flow now runs two
rounds, slews first), and with build p's synthesis, whose slice abstract predates R13b's. The bench figures are from `signoff run --only lock,design,bench` on
this commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk`, func | 1.0 ns | slice WNS +74.6 ps at SS, +439.2 ps at FF, sign-off | R13b |
| | | top WNS -31.8 ps at SS (23 endpoints, `fmt_par_ready` into the parity port's clock gates), +151.7 ps at FF, sign-off | R18 (build t) |
| Hold | 0 ps, 10 ps uncertainty, SS and FF | slice +31.8 ps SS, +8.8 ps FF, sign-off; top func +11.6 ps SS, +1.8 ps FF, shift -2.3 ps FF (89 endpoints, `fmt_skid` inputs), sign-off | R13b, R18 |
| Sector throughput, one stream | 128 cycles a sector | 128 | bench, `+test=workload` |
| Soft pass | 256 cycles a pass | 256 | bench, `+test=workload` |
| Extrinsic latency | 10 cycles | 10 (worst over every request) | bench, `+test=workload` |
| Shared rate, stream beside a pass | stated, about 171 | 168.22 cycles a sector | bench, `+test=review` |
| Coverage | 90% lines and branches | top 100% / 99.61%, slice 100% / 96.88% | CI |
| SLVT share | at most 28% of cells | slice 20.22% (3,321 of 16,421), top 9.17% (4,849 of 52,896), layout figures | R13b, R18 |
| Slice utilization | 46% | 46.18% routed; B0 slice 46.23% | R13b, R17 |
| Die area | slice 24,590 um^2, top 168,925 um^2 at most | 24,588 um^2, 168,922 um^2 | R13b, R18 |
| Slice outline | about 1.2:1 | 169.02 x 141.48 um core (1.195:1) | R13b |
| Top outline | about 1.5:1, channels at most 10 um | 501.714 x 336.690 um die (1.49:1), channels 1.08 to 2.20 um | R18 |
| Cells, all levels | about 102,000 placed (corrected plan) | 4 x 14,458 + 44,038 = 101,870 at placement; routed slice 16,421, routed top 52,896 (the layout figures' count) | R4, R13b, R18 |
| Hold buffers | as few as the clocks allow | slice 1,664 (3,626 in R5); top 6,234 on the routed layout (9,109 in build i) | R13b, R18 |
| ECO regions | ECO 1 below 55%, ECO 2 below 50% | slice `eco1` 3.86%, 4.31% after ECO 1; top `stream_arbiter` 0.91% (base) | R13b, R17, R18 |
| Port skew | port registers within 50 ps of the mean | 32 of 4,479 over at SS, worst `par_port.out_data[102]` 56.1 ps, sign-off | R18 |
| Global route | no overflow | 0 overflowing gcells (build t, 16.7% of the resources used) | R18 |
| Detailed route | no violation | 0 after 7 passes (build t), and 0 after the routed repair's route | R18 |
| Static IR drop | 1% slice, 2% top, 3% together | slice 0.41% VDD, 0.47% VSS; top 1.43% VDD, 1.34% VSS; sum 1.84% VDD, 1.81% VSS (`make ir-sum`), sign-off | R13b, R18 |
| Flat timing between the levels (DR-12) | no miss at SS or FF | hold between the levels +18.5 ps or more, but -1.4 ps on one top-to-slice endpoint at FF; setup -6.3 ps on one top-to-slice endpoint at SS; whole design as the top's own misses | R18 |
| DRC, LVS | clean | slice clean; top clean, sign-off | R13b, R18 |
| Slew | 320 ps at most | slice met; top 175 pins over at SS, worst 505.2 ps at the root multiplexer's held input, sign-off | R13b, R18 |
| ECO 1 (B0 slice) | at most 400 cells added or moved; stage 7 at least 60 ps setup at SS | 128 added, 0 moved, 34 removed on R13b, all inside `eco1`; stage 7 +588.8 ps at SS (+676.2 before, flow, extracted); B0 slice SIGNOFF PASS | R17 |
| ECO 2 (B0 top) | at most 400 cells added or moved | 47 added (4 flops on the old flop's clock leaf, in its scan chain), 6 removed, 0 moved on build t, through global route only; `stream_arbiter` 3.3% after | R18 |
| B0 bench | recovery served after at most 8 write turns; 128, 256 and 10 cycles still held | worst wait 8 turns (1,091 cycles); 144 and 1,152 cycles a sector with both streams busy; 128, 256, 10 | `make b0-function` |
| Scan shift | every chain | slice chains pass; B0 slice chains pass; top 8 chains flushed through build t's and R13b's final netlists | R13b, R17, R18 |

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
| `make top-route-repair`, `make top-gds` | slew, setup and hold repair on the routed top's extracted wires in two rounds, and the top's GDS with the slice's own layout drawn in; both are stages of `top-final` |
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

- The top's sign-off on build t: setup -31.8 ps at SS on 23 endpoints, through a hold buffer that
  the first routed repair put on `fmt_par_ready`; hold -2.3 ps at FF in shift on 89 input
  registers; 175 pins over the slew limit at SS, which no repair on the extracted wires had
  looked at; port skew 56.1 ps on 32 of 4,479 port registers. The routed repair now repairs slews
  first and runs two rounds. Its second round on build t repaired 105 slews, 26 setup and 98 hold
  endpoints on its estimate, but its route had not finished when this commit was made (R18).
- Build t's synthesis database carries the slice abstract from before R13b, whose obstructions
  end 30 nm higher, so sign-off's `macros` check fails on the slice's LEF. A run from synthesis
  (`make signoff` from a clean checkout) does not have this fault.
- The VSS grid and drop checks of that sign-off run were stopped by the machine's memory limit
  while the B0 top's route ran beside them. Run again alone they pass (VSS 1.34%), and so does
  the IR sum, but the whole run's record holds them as failed.
- The top's `--record` run failed, so `runs/signoff.csv` holds rows of a failing run for
  `oce_top` (R18).
- Three top and six slice mutants survive, each with its reason in `signoff/pending`.
- B0: the functional part (specification, model, patches, bench) passes at both levels, and the
  B0 slice gives SIGNOFF PASS (R17). ECO 2 has run on build t through its incremental global
  route (R18), but its detailed route, finish and sign-off have not completed.
- Release 1.0 has not been made: no `make signoff` from a clean checkout has run to the end.
