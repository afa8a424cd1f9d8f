# Becalm-OCE

Becalm-OCE is the track-level outer-code engine of an SMR hard-disk SoC, built in ASAP7 for 1.0 GHz
at SS (0.63 V, 100 C). While a track is written, it adds every sector into a bitwise parity P and a
GF(2^8) parity Q weighted by sector position, and it emits both as parity sectors when the track
closes. On a read failure it removes the good sectors again, rebuilds one or two failed sectors by
erasure solve, and works three or four failures in soft passes, returning min-sum extrinsic LLRs to
the LDPC decoder. The top level `oce_top` drives four copies of one hardened bit slice, `oce_slice`,
which hold the parity and LLR memories (26 SRAM macros in all).

![Placed top: four slices (R0, MY, MX, R180) around the spine and the band](doc/images/oce_top_placed.png)

The picture is the top after detailed placement in run R2b (the slices appear as blocks), written by
`make pictures`. The placed slice is in `doc/images/oce_slice_placed.png`.

**Status: not signed off.** The design is at its trial netlist: RTL, testbench, model, constraints
and both levels placed on their floorplans. Clock trees, routing, GDS and the full sign-off runs
have not been made yet, and the top misses placed timing (see below).

## Targets and measured results

Figures name the run that made them (records in `runs/`, index in *Runs*). Commit 455ac8e carries
the slice RTL of R1; the bench figures are from `signoff run --only lock,design,bench` on the
commit that this README lands with.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock `clk`, func | 1.0 ns | slice WNS +252.0 ps at placement | R1 |
| | | top WNS -170.5 ps at placement, ideal slice clocks (estimate) | R4 |
| Hold at FF | 0 ps, 10 ps uncertainty | slice +3.7 ps at placement, no tree | R1 |
| Sector throughput, one stream | 128 cycles a sector | 128 | bench, `+test=workload` |
| Soft pass | 256 cycles a pass | 256 | bench, `+test=workload` |
| Extrinsic latency | 10 cycles | 10 (worst over every request) | bench, `+test=workload` |
| Shared rate, stream beside a pass | stated, about 171 | 168.22 cycles a sector | bench, `+test=review` |
| SLVT share | at most 28% of cells | slice 22.9%, top 8.1% after placement | R1, R2b |
| Slice utilization | 46% | 45.1% after placement | R1 |
| Slice outline | about 1.2:1 | 169.02 x 141.48 um core (1.195:1) | R1 |
| Top outline | about 1.5:1, channels at most 10 um | 501.7 x 336.7 um die (1.49:1), 2.16 um margins | R2b |
| Cells, all levels | about 92,000 placed | 101,161 at placement (no tree yet) | R3 |
| Static IR drop | 1% slice, 2% top | not run | - |
| DRC, LVS, antenna | clean | not run | - |

## Using the repository

You need the installed tools: `signoff` (the project's sign-off command, which judges every check),
OpenROAD-flow-scripts in `$FLOW_HOME` with the asap7 platform, yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog and Python 3.

| Command | What it does |
|---|---|
| `make ci` | the landing checks: model self-tests, bench and mutants at both levels, the slice through placement with its gates, the early constraint checks of both levels |
| `make slice-place`, `make slice-abstract`, `make top-place` | the flow stages of each level, in `build/` |
| `make slice-timing`, `make slice-check`, `make top-check` | placed timing and the floorplan checks |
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

- The top misses setup at placement (R4: -170.5 ps, 14 endpoints; the worst is the answer's error
  flag clearing the 512-bit extrinsic band in one cycle), against the goal of -50 ps.
- `FAILED_SLOTS` stays at 4 until the top's own count settles; by the counts of R3, 3 would come
  nearer the planned 92,000 cells.
- No clock tree, scan stitching, routing, GDS, IR drop, DRC or LVS yet, so neither level has had a
  full sign-off run. The slice's abstract views for the top come from its placed database with
  ideal clocks, so the top's timing is an estimate.
