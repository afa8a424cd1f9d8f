R14: top run with the closure fixes together
============================================

Build p of ``oce_top`` was the first run from synthesis with the fixes of R9 to R12 together: the
power grid of R9, the GDS merge of R10, the clock balance at both corners, the scan-enable repair,
the scan output buffers and the stream arbiter region of R11, the routed repair stage of R12, the
chain order by clock leaf of R13, and the context table's resets. It ran on the R5 slice's views at
8 threads (``make top-final TOP_CORES=8``, commit 6c5fcd4 and the fix below). It was stopped after
global route, before the detailed route, because setup after the tree missed by 263.5 ps.

Global placement diverged
-------------------------

The first attempt stopped in global placement after 8 minutes::

    [INFO GPL-0038] Routability snapshot saved at iter = 1
    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [INFO GPL-1012] Total routability artificial inflation: 3067.42 (+51.64%)
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

The stream arbiter's group holds four cells, and its region is 12 x 12 um. The placer took its
routability snapshot at the first iteration, before the design had spread, and each routability
round went back to it. ``regions.tcl`` now keeps the group apart from its region during global
placement, with only the partial blockage in place, and ``pre_detail_place.tcl`` gives the group
its region before legalization. The second attempt converged, but slowly and with twice the
inflation of build i::

    [INFO GPL-0038] Routability snapshot saved at iter = 20
    [INFO GPL-1012] Total routability artificial inflation: 7352.60 (+123.79%)
    [INFO GPL-1014] Final placement area: 13368.84 (+125.09%)
    Elapsed time: 31:47.29

Timing after placement and the tree
-----------------------------------

The placement came out much slower than build i's. The worst path ran from
``u_band2/ext_clear_held`` near the spine to the band's extrinsic registers at the west edge,
through ten wire buffers (about 900 ps). The tree's repair then started from -605.9 ps on 1,477
endpoints, the worst at a local clock gate's enable, and stopped at -263.5 ps::

    [INFO RSZ-0094] Found 1477 endpoints with setup violations.
    final |  12 |  403 |  35 |  0 |  5 | +0.0% | -263.526 | -2183.3 | -14336.6 | 486 | u_band2/ext_data\[26\]$_SDFF_PP0_/D
    [INFO RSZ-0032] Inserted 3505 hold buffers.
    final |   0 | 3505 |   0 | +0.7% |  15.001 |   0.000 | fmt_skid/first_data[177]$_DFF_P_/SI

The chains were ordered by clock leaf before that repair::

    [INFO FLW-0782] Ordered 9791 scan flops on 2108 clock leaves into 8 chains.

Global route had no overflow (M2 29.8%, M3 35.0%, M4 22.2% of their resources), with 19% more wire
than build i. The run was stopped there.

Figures
-------

=================================  ===============  ===============
Figure (flow)                      Build i (R8)     Build p (R14)
=================================  ===============  ===============
Routability inflation (placement)  +46.6%           +123.8%
Setup WNS, detailed placement      -113.7 ps        -507.0 ps
Setup TNS, detailed placement      -465.5 ps        -48,568.9 ps
Setup WNS after the tree's repair  +0.33 ps         -263.5 ps
Hold buffers after the tree        9,109            6,903
Balance delay buffers              1,199            2,699
Instances after the tree           63,329           64,955
Global-route overflow              0                0
Global-route wire length           1,172,386 um     1,396,976 um
=================================  ===============  ===============

Hold buffers are the instances named ``hold*`` in the tree's database, counted as in R8. The balance
now places about twice as many delay buffers, since it reads both corners and puts them at the
drivers.

What the placement owes to which change
---------------------------------------

Placements were then made from build p's floorplan stage at 4 threads, with the arbiter's region or
R9's grid taken out, and two of them were taken on through the tree and global route:

============  ========================  ============  ===========  ================  ==========  ========
Build         Floorplan                 Snapshot,     Inflation    WNS / TNS placed  WNS after   Overflow
                                        rounds                     (ps)              tree (ps)
============  ========================  ============  ===========  ================  ==========  ========
p (8 thr.)    R9's grid, arbiter group  20, 31        +123.8%      -507.0 / -48,569  -263.5      0
              and blockage
q             R9's grid, no arbiter     90, 21        +67.7%       -304.5 / -1,855   +0.94       0
r             R8's grid, no arbiter     90, 5         +15.0%       -130.8 / -12,094  -19.4       396
s             R8's grid, arbiter group  20, 16        stopped      -                 -           -
              and blockage
t             R8's grid, arbiter        11, 7         stopped      -                 -           -
              blockage alone
============  ========================  ============  ===========  ================  ==========  ========

Builds s and t were stopped during global placement to free the cores, once their snapshot showed
the effect. The arbiter's partial blockage alone brings the early snapshot (t), and with it the
inflation and the slow placement of p. ``regions.tcl`` therefore now only keeps the region's box,
and ``pre_detail_place.tcl`` makes the region and its group from the arbiter's cells before
legalization, with no blockage. That version has not yet been run through placement.

Build r, on R8's grid, placed the tightest and met hold with 75 buffers after the tree, but its
global route overflowed in 396 gcells (M2 152, M4 118, M6 60, M5 44, M3 22), and the stage
stopped::

    Total         11568320       2152206           18.60%             9 /  4 / 396
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Build q, on R9's grid, met setup after the tree and routed globally with no overflow::

    final |  25 |  264 |  36 |  0 |  19 | +0.0% |  0.944 | -42416.9 |  0.0 |  0 | u_band0/ext_data_gate.u_icg_local23/ENA
    final |   0 |   33 |   0 | +0.7% |  6.581 |  0.000 | fmt_skid/second_data[67]$_DFF_P_/D
    Total         11527114       2007138           17.41%             0 /  0 /  0

=================================  ===============  ===============  ===============
After the tree                     Build i (R8)     Build p          Build q
=================================  ===============  ===============  ===============
Setup WNS (flow, SS)               +0.33 ps         -263.5 ps        +0.94 ps
Hold WNS (flow, 15 ps margin)      -4.1 ps          +15.0 ps         +6.6 ps
Hold buffers                       9,109            6,903            6,865
Balance delay buffers              1,199            2,699            1,865
Instances                          63,329           64,955           61,907
=================================  ===============  ===============  ===============

Hold buffers are the instances named ``hold*`` in the tree's database, counted as in R8, and delay
buffers those named ``clkdelay*``. In build q the chains ordered 9,791 flops on 1,666 clock leaves.

Checks run again on build i
---------------------------

Some of R8's failed checks were run again alone on build i's databases with this work's
configuration and RTL, since build p has no routed database:

- ``signoff run signoff/oce_top.toml --only structure``: passes, 7 of 7 items, with the 21 constant
  outputs and 35 unread inputs listed under ``[[allow]]`` with the interface's reasons.
- ``--only gatesim`` on build i's netlists, with the slice's reset-phase checks waiting for four
  cycles of reset: passes, 22 of 22 items. A trace of the first failure showed the slice's own
  registered reset, ``llr_write`` and ``pass_valid`` starting at values that break the checks, which
  judged them at the first clock edge, before any reset had acted. The design met its reset
  sequence from those start states.
- ``make four-state-netlist`` on build p's synthesis, which carries the context table's resets:
  passes, 1,584 cycles, no control output unknown. Build i's synthesis fails at cycle 761.
- ``--only lock,design,bench,mutants`` on this RTL: passes, with three top survivors (19, 32, 106).

Detailed route of build q
-------------------------

Build q was then routed in detail at 8 threads (a first start at 10 threads was killed by the
kernel for memory while other runs shared the machine). The router's own pass limit was left in
place. It was stopped by hand after 18 passes, once the count had stayed near 80 for six passes::

    18543  4861  4351  1190  823  603  466  381  300  278  162  96  81  80  80  79  79  130

Pass 1 used 34.2 GB at its peak. The report after pass 15 (``5_route_drc.rpt-15.rpt``) holds 79
violations, 68 shorts and 11 spacings, all but one on M3, and 78 of them between a signal and VDD
or VSS. They lie at the west pins (x 0 to 10 um, 31), at the east slices' pin edge beside the spine
(x 310 to 330 um, 30) and at the east pins (x 480 to 500 um, 13). R9's grid brought the spine's
outer strap pairs to 2 um from the slices' pin edges, and their via stacks down to the rails are
the likely partners of these shorts; that has not yet been checked shape by shape. The R8 route
of build i stopped at 448 after five passes, against 823 here after five.

The routed repair, finish and sign-off were not run on build q, for time.
