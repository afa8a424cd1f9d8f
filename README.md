# Becalm-OCE

Becalm-OCE is the track-level outer-code engine of an SMR hard-disk SoC, built in ASAP7 for 1.0 GHz
at SS (0.63 V, 100 C). While a track is written, it adds every sector into a bitwise parity P and a
GF(2^8) parity Q weighted by sector position, and it emits both as parity sectors when the track
closes. On a read failure it removes the good sectors again, rebuilds one or two failed sectors by
erasure solve, and works three or four failures in soft passes, returning min-sum extrinsic LLRs to
the LDPC decoder. The top level `oce_top` drives four copies of one hardened bit slice, `oce_slice`,
which hold the parity and LLR memories (26 SRAM macros in all).

![Routed slice: six memories along the north edge, logic below, pins on the east edge](doc/images/oce_slice_routed.png)

The picture is the routed slice of run R5, which passes sign-off. The routed top of run R8 is in
`doc/images/oce_top_routed.png` and its global-route congestion map in
`doc/images/oce_top_congestion.png` (R8, build g, the same placement).

**Status: not signed off.** The slice `oce_slice` has been routed to GDS and gives SIGNOFF PASS
(R5). The top `oce_top`, on the routed slice's views, has been routed to GDS once (R8, build i) and
its first whole sign-off run ends SIGNOFF FAIL. Its detailed route was stopped after five passes
with 448 violations, setup misses by 79.5 ps at SS on inputs whose hold repair put too much delay,
hold misses by 10.1 ps at FF, and the run's checks of structure, DRC, LVS, slew, port skew,
gate-level simulation and IR drop fail as listed in `signoff/pending`. Its crossings check failed
on the reset input, which is now listed and passes that check alone. Global route now has
no overflow.

RTL is frozen, and the outlines are fixed with it (see the plan, section RTL freeze). From here on
an RTL change needs a reason from a report, a review finding or a failing test, named in its
commit.

| Level | Die (um) | Die area | Ratio |
|---|---|---|---|
| `oce_slice` | 171.18 x 143.64 (core 169.02 x 141.48) | 24,588 um^2 | 1.19:1 (core 1.195:1) |
| `oce_top` | 501.714 x 336.690 (core 497.394 x 332.370) | 168,922 um^2 | 1.49:1 |

## Targets and measured results

Figures name the run that made them (records in `runs/`, index in *Runs*). R5 and R8 were made on
this commit's RTL. R8's top figures come from build i, made with the flow of commit 778efc8, its
detailed route limited by hand to five passes. The bench figures are from `signoff run --only lock,design,bench` on this commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk`, func | 1.0 ns | slice WNS +146.9 ps at SS, +456.9 ps at FF, routed, sign-off | R5 |
| | | top WNS -79.5 ps at SS (62 endpoints, fmt_wr_ inputs), routed with 448 route violations, sign-off | R8 |
| Hold | 0 ps, 10 ps uncertainty, SS and FF | slice +14.4 ps SS, +8.5 ps FF, sign-off; top -10.1 ps FF (29 endpoints), sign-off | R5, R8 |
| Sector throughput, one stream | 128 cycles a sector | 128 | bench, `+test=workload` |
| Soft pass | 256 cycles a pass | 256 | bench, `+test=workload` |
| Extrinsic latency | 10 cycles | 10 (worst over every request) | bench, `+test=workload` |
| Shared rate, stream beside a pass | stated, about 171 | 168.22 cycles a sector | bench, `+test=review` |
| Coverage | 90% lines and branches | top 100% / 99.61%, slice 100% / 96.88% | CI |
| SLVT share | at most 28% of cells | slice 18.1%, top 7.6% (4,220 of 55,846), routed | R5, R8 |
| Slice utilization | 46% | 46.6% routed (rounds to 47%) | R5 |
| Slice outline | about 1.2:1 | 169.02 x 141.48 um core (1.195:1) | R5 |
| Top outline | about 1.5:1, channels at most 10 um | 501.714 x 336.690 um die (1.49:1), channels 1.08 to 2.20 um | R8 |
| Cells, all levels | about 102,000 placed (corrected plan) | 4 x 14,458 + 44,038 = 101,870 at placement; routed slice 18,376, routed top 55,846 (the layout figures' count) | R4, R5, R8 |
| Clock balance to the slices (DR-12) | slices' registers with the top's | slices' registers at 717 to 741 ps against the top's mean 727.3 ps, SS, flow's estimate | R8 |
| Global route | no overflow | 0 overflowing gcells | R8 |
| Static IR drop | 1% slice, 2% top, 3% together | slice 0.46%; top 2.07% VDD, 3.18% VSS, sign-off; sum 2.49% VDD, 3.64% VSS | R5, R8 |
| Flat timing between the levels (DR-12) | no miss at SS or FF | setup met; hold -3.1 ps on 4 slice-to-top paths at FF | R8 |
| DRC, LVS | clean | slice clean; top fails both (merged slice cell differs, M4 width and spacing at the pin edges, 448 route violations) | R5, R8 |
| Scan shift | every chain | slice chains pass; top 8 chains flushed through both levels' final netlists | R5, R8 |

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
| `make top-route-repair` | setup and hold repair on the routed top's extracted wires (not yet run on a routed top, so not part of `top-final`) |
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

- The top's detailed route was stopped after five passes with 448 violations at the pin edges,
  so the top's GDS is not clean. The count was still halving each pass.
- Setup at the top misses by 79.5 ps on inputs from the formatter, whose hold repair added too much
  delay: their skid buffer's clock is early at SS and late at FF, through a balance delay buffer at
  the end of a long wire. Hold misses by 10.1 ps at FF between slice 2 and its band registers.
  The routed repair stage (`make top-route-repair`) has not yet run on a routed database.
- The top's sign-off run also fails on slew at the local clock gates' scan enables, port skew at
  41 port registers, IR drop (2.07% VDD, 3.18% VSS against 2%), LVS of the merged slice,
  gate-level simulation (a slice assertion in the reset phase) and structure. The reset crossing
  it found unlisted, and the constant outputs and unread inputs of structure, are now listed, and
  those checks pass alone.
- Flat timing misses hold by 3.1 ps on 4 slice-to-top paths at FF, and the IR sum over both
  levels is 3.64% on VSS against 3%.
- The four-state run passes on the RTL but fails on the netlists at cycle 761, on a register with no
  reset that the cell models keep unknown (`four_state_netlist`).
- Four top and six slice mutants survive, each with its reason in `signoff/pending`.
