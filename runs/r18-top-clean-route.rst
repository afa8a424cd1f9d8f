R18: top detailed route to zero, and repair on the routed estimate
==================================================================

Builds s and t of ``oce_top`` ran the flow of this work from the floorplan, on R13b's slice views
and with build p's synthesis (the RTL and synthesis settings have not changed since). Both ran at
8 threads, the detailed route included. Build s was the first top whose detailed route reached
zero violations. Its extracted wires then missed setup badly, and build t repaired at global route
before routing again.

Rail stacks against the pin access
----------------------------------

Build q (R14) had stalled at 79 violations, 78 of them M3 shorts or spacings between signals and
VDD or VSS. Read against the grid, each marker sat on the via stack from the M2 rails to a core M7
strap: the pairs at x 4.9 to 6.8 um by the west pins, the pairs 2 um inside the spine's edges
(x 175.6 and 324.8 um) and the pair at x 314 um above the ``bm_rcv_`` pins. pdngen had made each
stack as wide as the strap::

    VSS via VIA23_1_7_78_78  4911 150646 5407 150674
    VSS via VIA34_1_7_78_78  4905 150643 5413 150677

Its M3 pad was 0.496 um wide and repeated every 0.54 um along the strap, which closed about 14 M3
tracks under each strap wherever cells and pins crowd. The stack's M5 to M6 cut is single in any
case, so ``pdn.tcl`` now limits the stack to two columns (``-max_columns 2``). The pad is then
0.106 um wide, and the straps, their pitch and the landings stay as R9 made them::

    VSS via VIA23_1_2_78_78  5106 150646 5212 150674

Build s: clean route, slow wires
--------------------------------

Build s also gave the stream arbiter its region before legalization for the first time (four
cells, moved into the 12 x 12 um box with no cell in a wrong region). Global placement ended its
routability rounds early and kept no inflation (+0.0%, against +67.7% in build q), in 4 min 47 s
against 16 min. After the tree the flow's estimate met setup (+0.29 ps at SS) and hold (+4.3 ps),
with 5,709 hold buffers (build q 6,865). Global route had no overflow (16.7% of the resources).

The detailed route reached zero in eight passes (8 threads, 42 min 41 s, peak 33.3 GB)::

    violations by pass: 18,061  2,380  1,543  52  24  21  21  0

The routed repair stage then timed the extracted wires:

===================  ============  ============  ============  ============
Build s, extracted   func SS       func FF       shift SS      shift FF
===================  ============  ============  ============  ============
Setup WNS            -155.8 ps     +145.2 ps     +152.9 ps     +472.4 ps
Setup TNS            -17,495.1 ps  0             0             0
Hold WNS             -30.4 ps      -16.4 ps      -44.4 ps      -19.1 ps
===================  ============  ============  ============  ============

The worst setup path ran from ``fmt_skid/read_pointer`` at the east edge to
``scheduler.queue_first[134]`` in the spine, with 374.7 ps in one ``OA21x2`` driving the long net.
39% of the top's wire lies on M3, while the placement estimate uses the kit's mean signal layer.
The worst hold miss was ``bm_rcv_data[160]`` into ``rcv_skid/second_data[160]``, whose register
was clocked 95 ps after the reference register of the input budgets.

The repair then stopped on its first rebuffering::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_22337_/Y' and net '_08975_' at grid (290415, 68685): found route to 1 pins, expected 2

Net ``_08975_`` has three pins within 2 um. The same error came back after a full global route in
the same session. The routed repair now mends setup by sizing and Vt swaps only
(``-skip_buffering``). On build s that took setup from -155.8 to -12.5 ps (634 cells resized, 484
of them by Vt), and hold stayed at -29.9 ps (61 hold buffers).

Build t: repair at global route
-------------------------------

The top's global-route stage had repaired nothing, on the grounds that setup met after the tree.
It now reads the constraints, times the global route's estimate and repairs there before routing
the changed nets again, with a setup margin of 10 ps. On build s's tree::

    Global route, before repair:
    worst slack max -91.4
    worst slack min -19.1
    tns max -9975.2
    [INFO RSZ-0038] Inserted 72 buffers in 68 nets.
    [INFO RSZ-0051] Resized 298 instances: 67 up, 0 up match, 0 down, 231 VT
    [INFO RSZ-0032] Inserted 1 hold buffers.
    Global route, after repair:
    worst slack max -8.2
    worst slack min 9.3
    tns max -27.4

The incremental route had no overflow. The detailed route reached zero in seven passes
(46 min 12 s, peak 33.5 GB)::

    violations by pass: 18,881  2,446  1,587  72  2  2  0

=============================  ===============  ===============  ===============
Figure (flow)                  Build q (R14)    Build s          Build t
=============================  ===============  ===============  ===============
Placement inflation            +67.7%           +0.0%            (build s's)
Setup after the tree, SS       +0.94 ps         +0.29 ps         (build s's)
Hold buffers after the tree    6,865            5,709            (build s's)
Setup at global route, SS      not timed        -91.4 ps         -8.2 ps
Detailed route passes          18, stopped      8                7
Violations left                79               0                0
=============================  ===============  ===============  ===============

Routed repair of build t
------------------------

Build t's extracted wires, before the routed repair:

===================  ============  ============  ============  ============
Build t, extracted   func SS       func FF       shift SS      shift FF
===================  ============  ============  ============  ============
Setup WNS            -52.5 ps      +152.8 ps     +79.4 ps      +419.4 ps
Setup TNS            -2,124.3 ps   0             0             0
Hold WNS             +0.6 ps       +0.7 ps       -20.0 ps      -13.8 ps
===================  ============  ============  ============  ============

The routed repair times func alone. Its first run on build t raised the hold margin to 25 ps so
that func's repair would cover shift's input registers as well. It put HB4 cells on 5,975
endpoints, and the global route of their nets overflowed::

    Route repair: 5975 cells added, 134 resized, 0 moved, 12183 nets to route again
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The shift misses are all at input registers (``rcv_skid``, ``fmt_skid``), and the path shows
why. The scan clock reaches the root multiplexer through an ``AND2x2`` at the north pins and an
unbuffered net of 195 um::

    18.3   21.7 ^ _36161_/Y (AND2x2_ASAP7_75t_R)
   185.2  206.9 ^ _36162_/Y (AO21x1_ASAP7_75t_R)

In func, ``test_mode`` holds that net at 0, so no repair ever saw it, while ``clk`` reaches the
same multiplexer through two wire buffers in 41 to 50 ps. The input budgets count from a
register's clock, so the early and late derates on the 200 ps before the tree's first buffer are
not given back as common path, and shift lost about 20 ps that func does not. The routed repair
now buffers that branch every 60 um (three ``BUFx12f``, found from the ``scan_clk`` port), and
its hold margin is 5 ps again::

    Scan clock branch _18159_: 195.4 um, 3 buffers
    final |  0 |  137 |  0 |  0 |  0 | +0.0% |  5.456 | -40318.6 |  0.0 |  0 | rcv_skid/first_data\[32\]$_DFF_P_/D
    Route repair: 71 cells added, 134 resized, 0 moved, 415 nets to route again

The route of the 415 nets reached zero, and build t's extracted wires then read:

=====================  ============  ============  ============  ============
Build t, after repair  func SS       func FF       shift SS      shift FF
=====================  ============  ============  ============  ============
Setup WNS              -31.8 ps      +151.7 ps     +226.2 ps     +525.0 ps
Setup TNS              -377.6 ps     0             0             0
Hold WNS               +11.6 ps      +1.8 ps       +0.7 ps       -2.3 ps
Hold TNS               0             0             0             -96.4 ps
=====================  ============  ============  ============  ============

The scan clock's branch took shift hold from -20.0 to +0.7 ps at SS and from -13.8 to -2.3 ps at
FF. Setup got worse than the repair's estimate of +5.5 ps: the worst paths run from
``fmt_par_ready`` into the parity port's clock gates, through a hold buffer that this repair put
on the input (``hold32744``, 159.6 ps at SS), and the ``par_port.expected`` registers::

    450.0 1049.8 v input external delay
    159.6 1239.1 v hold32744/Y (HB4xp67_ASAP7_75t_R)
     24.9 1435.6 v par_port.data_gate.u_icg/ENA (ICGx3_ASAP7_75t_L)
    -31.8   slack (VIOLATED)

The repair judged that buffer's setup cost on the incremental global route of its net, before
the net was routed. The top holds 6,234 hold buffers on the final layout (6,153 of them HB
delay cells) in 52,902 cells without fill and taps, against 9,109 in build i.

Sign-off of build t
-------------------

``signoff run signoff/oce_top.toml --record`` on build t's final layout (after the first routed
repair round, finish and ``make top-gds``) took 26 minutes and ended::

    SIGNOFF FAIL oce_top (not signed off): 22 passed; failed: macros, grid, ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

DRC (``drc``, 3 of 3), LVS (``lvs``, 7 of 7), routing, gate-level simulation (22 of 22), bench,
equivalence, crossings, structure, placement, power and the constraints checks passed. The
misses::

    fail setup/func/SS: -0.031765 ns (at least 0), fmt_par_ready to par_port.data_gate.u_icg/ENA; 23 of 21625 endpoints miss, by 0.3776 ns in all
    fail hold/shift/FF: -0.002319 ns (at least 0), fmt_wr_tag[5] to fmt_skid/first_data[261]$_DFF_P_/D; 89 of 21624 endpoints miss, by 0.09644 ns in all
    fail slew/func/SS: 175 pins over; worst _36162_/A2 0.5052 ns (at most 0.32), u_band0/_0872_/Y 0.442 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.056132 ns (at most 0.05), par_port.out_data[102]$_DFF_P_/CLK at 0.6157, mean 0.5595; 32 of 4479 port registers over
    fail lef/oce_slice: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
    error connected/VSS: openroad exited with -9: no output
    fail oce_slice: no run of its own has judged this GDS

- The slew misses were never seen by a repair on the extracted wires. The worst pin is the root
  multiplexer's input that ``test_mode`` holds, a net that func's repair treats as a constant.
- The slice's LEF differs because build t reused build p's synthesis database (made before R13b
  at 04:41), which carries the older abstract; its obstructions end 30 nm higher. The slice's
  pins and size agree. That reuse skipped a stage whose input had changed, and a run from
  synthesis does not have the fault.
- The VSS grid run was killed by the kernel's out-of-memory handler while the B0 top's detailed
  route (30 GB) ran beside the sign-off run (see ECO 2 below). The VSS drop depends on it. VDD reads 1.43% of the
  supply at the top, within its 2% share.
- ``levels`` read ``build/signoff/oce_slice``, which then held an older slice run. R13b's own
  passing run of the same GDS was put there, and ``levels``, ``grid``, ``ir`` and ``macros`` were
  run again alone (below).
- ``--record`` wrote the run's 17 figures to ``runs/signoff.csv``, among them setup -0.031765 ns
  and hold -0.002319 ns, so later runs are compared with a failing run's figures.

The layout figures pass on build t: outline 1.4901, 52,896 cells, SLVT 9.17%, the stream
arbiter's region 0.91% dense (146.3 um^2), every channel between 1.08 and 2.20 um.

Flat timing of build t with R13b's netlist and parasitics (``make flat-timing``):

=============  ================  ===============  =====================  =====================
Mode, corner   Setup, design     Hold, design     Hold, slice to top     Hold, top to slice
=============  ================  ===============  =====================  =====================
func SS        -32.9 ps          +9.3 ps          +29.6 ps               +65.2 ps
func FF        +151.5 ps         -1.4 ps          +18.5 ps               -1.4 ps (1 endpoint)
shift SS       +225.8 ps         -0.4 ps          +59.0 ps               +81.9 ps
shift FF       +525.0 ps         -2.7 ps          +18.5 ps               -1.4 ps (1 endpoint)
=============  ================  ===============  =====================  =====================

Setup between the levels misses on one top-to-slice endpoint at SS (-6.3 ps), and the rest of the
whole-design figures are the top's own misses above.

ECO 2 on build t
----------------

``make b0-top-eco`` ran ECO 2 on build t's repaired route (the first round's)::

    ECO 2: 47 cells added, 6 removed, 0 resized, 0 moved
    ECO 2: cells added or moved: 47, limit 400
    ECO 2: density after: 3.3% (4.87 of 146.31 um^2)
    ECO 2: scheduler.arbiter.recovery_wait\[0\]$_SDFFE_PP0P_: clock net clkdelay_net_63825445 (5 pins) from clkdelay_63825446 (BUFx4_ASAP7_75t_L), fed by clkdelay_63725445 on clkdelay_net_63725444
    ECO 2: scheduler.arbiter.recovery_wait\[0\]$_SDFFE_PP0P_: scan chain from scan_in[7], scan input from rbd_port.out_data\[131\]$_DFF_P_, scan output to {scheduler.arbiter.recovery_wait\[1\]$_SDFFE_PP0P_}
    ECO 2: B0 at global route, slow: setup worst slack -80.5 ps, TNS -2171.4 ps; hold worst slack 2.9 ps, TNS 0.0 ps

Eleven of the added cells are buffers that carry signals from drivers up to 240 um away to the
arbiter. Its detailed route (30 GB) ran beside the base's sign-off run. When memory ran out, the
kernel stopped first the sign-off's VSS grid run (2.7 GB) and then this route: a watcher script
meant to keep the base's routes alive had given every other OpenROAD process the highest OOM
score, sign-off's included, and was corrected only after that::

    Killed
    make: *** [flow/eco.mk:165: b0-top-route] Error 137

The B0 top therefore has no routed database yet.

Checks run again alone
----------------------

With R13b's passing run put under ``build/signoff/oce_slice``, ``signoff run
signoff/oce_top.toml --only levels,grid,ir,macros --out build/signoff/top_recheck`` on the same
build t gave::

    PASS  grid         7 of 7 items passed, 106 s
    FAIL  macros       10 of 11 items passed, 112 s
            fail lef/oce_slice: 12 differences from the LEF that the layout was made with: ...
    PASS  ir           2 of 2 items passed, 551 s
    PASS  levels       1 of 1 items passed, 0 s

The static drop at the top is 1.43% on VDD and 1.34% on VSS, and ``scripts/ir_sum.py`` on this run
and R13b's reads::

    ir sum: VDD: oce_slice 0.4146 % + oce_top 1.425 % = 1.84 %, at most 3 %: ok
    ir sum: VSS: oce_slice 0.4687 % + oce_top 1.337 % = 1.805 %, at most 3 %: ok

``make scan-sim-top`` flushed all 8 chains through build t's and R13b's final netlists, and
``make layout-figures`` passes on both levels.

Second round of routed repair
-----------------------------

The routed repair now runs two rounds, each from the last one's route and extraction, and
repairs slews first. Build t's second round was run by hand with the same scripts, in a folder of
its own, from the first round's route and extraction. Its repair, on the estimate::

    [INFO RSZ-0034] Found 105 slew violations.
    [INFO RSZ-0038] Inserted 85 buffers in 81 nets.
    final |  0 |  7 |  0 |  0 |  0 | +0.0% |  5.406 | ... | scheduler.queue_first\[76\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 58 hold buffers.
    Route repair: 143 cells added, 32 resized, 0 moved, 334 nets to route again

The slew repair took 83 of its 85 buffers from the HB1 delay cells, which the stage frees for
hold repair before it repairs slews. Its first route was stopped by the memory limit beside the
sign-off run. The second went 2,633 to 156 violations in two passes and then stopped::

    [ERROR DRT-1231] Pin rcv_skid/second_data\[45\]$_DFF_P_/SE does not have access point
    Error: route_repair_route.tcl, 29 Route repair: detailed route failed: DRT-1231

The stage was meant to destroy that net's wire and route again, but it looked for the pin in the
error's message, which carries only the code, so the retry never ran. The routed repair and
ECO 2's route now use the ECO scripts' ``route_detail``, which reads the pin from the router's
output and destroys the wires of that cell's nets, and the third route was started with it. It
reached the same stop after the same two passes (2,633, then 156), and the retry then ran::

    [WARNING FLW-0926] Detailed route stopped at rcv_skid/second_data\[45\]$_DFF_P_/SE (DRT-1231); the wires of 5 nets (rcv_skid/second_clk_local31, rcv_skid/_0220_, net23402, net24666, rcv_skid/_0088_) are destroyed and the route starts again.

That route had not ended when this record was written, so the second round's extracted timing
and a sign-off run of it are still to come.
