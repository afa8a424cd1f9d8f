# Becalm-OCE

Becalm-OCE is the track-level outer-code engine of an SMR hard-disk SoC, built in ASAP7 for 1.0 GHz
at SS (0.63 V, 100 C). While a track is written, it adds every sector into a bitwise parity P and a
GF(2^8) parity Q weighted by sector position, and it emits both as parity sectors when the track
closes. On a read failure it removes the good sectors again, rebuilds one or two failed sectors by
erasure solve, and works three or four failures in soft passes, returning min-sum extrinsic LLRs to
the LDPC decoder. The top level `oce_top` drives four copies of one hardened bit slice, `oce_slice`,
which hold the parity and LLR memories (26 SRAM macros in all).

![Routed slice: six memories along the north edge, logic below, pins on the east edge](doc/images/oce_slice_routed.png)

The picture is the routed slice of run R5, which passes sign-off. The top after placement is in
`doc/images/oce_top_placed.png` (R2b) and its global-route congestion map in
`doc/images/oce_top_congestion.png` (R7).

**Status: not signed off.** The slice `oce_slice` has been routed to GDS and gives SIGNOFF PASS
(R5). The top `oce_top`, on the routed slice's views, has reached global route (R7): setup meets
after its clock tree, hold is 12 ps short at the crossing's inputs, and 190 gcells overflow at the
west pin edge. Its detailed route stopped at the status memories' pins, which lay off the M4
tracks. The build with the memories on their tracks lost 826 registers from its clock tree for a
reason not yet found, and was stopped. The top has no GDS or sign-off run yet.

RTL is frozen, and the outlines are fixed with it (see the plan, section RTL freeze). From here on
an RTL change needs a reason from a report, a review finding or a failing test, named in its
commit.

| Level | Die (um) | Die area | Ratio |
|---|---|---|---|
| `oce_slice` | 171.18 x 143.64 (core 169.02 x 141.48) | 24,588 um^2 | 1.19:1 (core 1.195:1) |
| `oce_top` | 501.714 x 336.690 (core 497.394 x 332.370) | 168,922 um^2 | 1.49:1 |

## Targets and measured results

Figures name the run that made them (records in `runs/`, index in *Runs*). R5 and R7 were made on
this commit's RTL. R7's top figures are the flow's own after the clock tree, not sign-off's. The
bench figures are from `signoff run --only lock,design,bench` on this commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk`, func | 1.0 ns | slice WNS +146.9 ps at SS, +456.9 ps at FF, routed, sign-off | R5 |
| | | top WNS +0.35 ps after the clock tree (flow), no routed figure yet | R7 |
| Hold | 0 ps, 10 ps uncertainty, SS and FF | slice +14.4 ps SS, +8.5 ps FF, sign-off; top -12.0 ps after the clock tree (flow) | R5, R7 |
| Sector throughput, one stream | 128 cycles a sector | 128 | bench, `+test=workload` |
| Soft pass | 256 cycles a pass | 256 | bench, `+test=workload` |
| Extrinsic latency | 10 cycles | 10 (worst over every request) | bench, `+test=workload` |
| Shared rate, stream beside a pass | stated, about 171 | 168.22 cycles a sector | bench, `+test=review` |
| Coverage | 90% lines and branches | top 100% / 99.61%, slice 100% / 96.88% | CI |
| SLVT share | at most 28% of cells | slice 18.1% routed, top 8.1% after placement | R5, R2b |
| Slice utilization | 46% | 46.6% routed (rounds to 47%) | R5 |
| Slice outline | about 1.2:1 | 169.02 x 141.48 um core (1.195:1) | R5 |
| Top outline | about 1.5:1, channels at most 10 um | 501.714 x 336.690 um die (1.49:1), 2.16 um margins | R7 |
| Cells, all levels | about 102,000 placed (corrected plan) | 4 x 14,458 + 44,038 = 101,870 at placement; routed slice 18,376 | R4, R5 |
| Clock balance to the slices (DR-12) | slices' registers with the top's | slices' registers at 727 to 731 ps against the top's mean 723.5 ps, SS, slice views | R7 |
| Static IR drop | 1% slice, 2% top | slice 0.46%; top not run | R5 |
| DRC, LVS | clean | slice clean; top not run | R5 |

## Using the repository

You need the installed tools: `signoff` (the project's sign-off command, which judges every check),
OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model self-tests, bench, mutants and coverage at both levels, the four-state reset run, the slice through placement with its gates, the early constraint checks of both levels |
| `make slice-final`, `make slice-abstract`, `make top-place`, `make top-cts`, `make top-grt`, `make top-final` | the flow stages of each level, in `build/` (the top's global route is its own stage) |
| `make slice-signoff`, `make signoff` | a whole sign-off run of the slice; every level rebuilt from a clean checkout to GDS, then sign-off and the own scripts |
| `make slice-timing`, `make slice-check`, `make top-check` | placed timing and the floorplan checks |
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

## Open items

Every miss stands in `signoff/pending`. The main ones:

- The top has no detailed route, GDS or sign-off run. Detailed routing stopped in R7 at the status
  memories' pins, which lay off the M4 tracks. The build with the memories on their tracks (R7,
  build f) lost 826 registers from its clock tree for a reason not yet found.
- 190 gcells overflow at global route at the west pin edge, where the 1,040 LDPC pins meet the
  interface registers. The band's west arm runs at 80% or more of its capacity along its length, so
  the band's sizing in the plan (60% fill) is not met there.
- Hold at the top is 12 ps short after the clock tree at the crossing's first stage, and the top's
  global route repairs nothing, so the last hold and setup repair is still to be made on the routed
  database.
- Flat timing across both levels, the top's scan shift simulation, its IR drop and the IR sum need a
  routed top.
- The four-state run passes on the RTL but fails on the netlists at cycle 761, on a register with no
  reset that the cell models keep unknown (`four_state_netlist`).
- Four top and six slice mutants survive, each with its reason in `signoff/pending`.
