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

Three placements were then made from the same floorplan stage at 4 threads, each with one change
taken out (records of their later stages are in R15):

=======================================  ==========================  ===========  =================
Floorplan                                Snapshot, rounds            Inflation    WNS / TNS placed
=======================================  ==========================  ===========  =================
R9's grid, arbiter group and blockage    iteration 20, 31            +123.8%      -507.0 / -48,569
R9's grid, no arbiter region             iteration 90, over 21       (running)    (running)
R8's grid, arbiter group and blockage    iteration 20, 16 (stopped)  -            -
R8's grid, no arbiter region             iteration 90, 5             +15.0%       -130.8 / -12,094
=======================================  ==========================  ===========  =================

The arbiter's region brings the early snapshot, and R9's grid lengthens the routability rounds.

Not run
-------

The detailed route, the routed repair, the finish stage and sign-off did not run on build p, so
nothing here is measured on routed wires.
