R12: routed repair of the top
=============================

The routed repair stage of ``oce_top`` run for the first time, on build i of R8, with the top's
timing report and the flat timing across both levels brought in line with sign-off. The RTL,
the slice (R5) and the top's layout are those of R8. Every session ran at 4 threads unless noted.

Which database the stage takes
------------------------------

The stage sits between the route and the finish stage, so it reads the routed and filled
``5_3_fillcell.odb``, which ``5_route.odb`` copies (the two have the same MD5), and its result
replaces ``5_route.odb``, which the finish stage reads. ``6_final.odb`` has the same wires, with
the finish stage's supply connections and M8 and M9 resistance added, and repairing it would run
the finish stage over its own result. Reading ``5_3_fillcell.odb`` also lets the stage run a
second time from the route.

Timing as sign-off reads it
---------------------------

On the same extraction, the flow's report read setup at SS as -75.3 ps and sign-off as -79.5 ps.
The SDC's port budgets count from the register nearest the mean clock arrival, and that register is
chosen while the SDC is read. ``final_timing.tcl`` read the SDC before the SPEF, so the register
was chosen on unannotated wires (``u_band2/ext_data[5]``). The SPEF is now read first, each
corner is timed in a session of its own, and the sequential libraries are read without the clock
gates' ``when`` condition, as sign-off reads them. The report then names sign-off's register and
slack::

    Port budgets of clk count from context_table.parity_fresh.fresh_p[165]$_SDFFE_PP1P_/CLK
    func slow: setup worst slack -79.5 ps, total negative slack -1325.9 ps

The stage's extraction sets the kit's layer and via resistance before ``extract_parasitics``, and
its SPEF equals sign-off's R8 extraction line for line below the header.

The hold miss at FF still reads -5.4 ps in the flow against sign-off's -10.1 ps. Sign-off's top
run sets no ``SLICE_VIEWS``, so the SDC derates the slice by 10%, the derate meant for a slice
linked by a typical view alone, although sign-off links the slice's slow and fast views. The
flow's report with ``SLICE_VIEWS`` unset reads sign-off's figure at the same endpoint::

    func fast: hold worst slack -10.1 ps, total negative slack -101.2 ps
    u_band2/out_data[63]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  434.8  424.7  -10.1 (VIOLATED)

Build i before the repair, flow report (``make top-timing`` on ``5_3_fillcell.odb``):

=====  ======  ==========  ===========  =========  ===========
Mode   Corner  Setup (ps)  TNS (ps)     Hold (ps)  TNS (ps)
=====  ======  ==========  ===========  =========  ===========
func   SS      -79.5       -1,325.9     +7.0       0
func   FF      +150.6      0            -5.4       -19.8
shift  SS      +119.1      0            +1.7       0
shift  FF      +452.6      0            -6.7       -82.6
=====  ======  ==========  ===========  =========  ===========

The repair
----------

``flow/oce_top/route_repair.tcl`` reads the SPEF at both corners, then the functional SDC with the
scan enable free, and repairs setup 5 ps and hold 5 ps past zero. The port budgets' reference
register can change between sessions whose mean arrivals differ by less than 0.1 ps, and the
registers near the mean differ by up to 4 ps in late arrival, so setup keeps a margin as hold
does. A first try with buffer removal crashed in the resizer::

    Signal 11 received
     3# rsz::Resizer::stitchTrees(...)
     4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)

so buffer removal is left out, with pin swaps and cloning, which would change pins without
changing a cell. The repair with both corners in one session::

    0* |  0 |  0 | 0 | 0 | 0 | +0.0% | -81.400 | -43746.4 | -1428.1 | 89 | fmt_skid/second_data\[206\]$_DFF_P_/D
    final |  0 | 80 | 0 | 0 | 0 | +0.0% |   6.362 | -42844.8 |     0.0 |  0 | status_queue.sts_data\[4\]$_DFFE_PP_/D
    [INFO RSZ-0051] Resized 80 instances: 6 up, 0 up match, 0 down, 74 VT
         0 | 0 | 0 | 0 | +0.0% | -5.371 | -22.235 | rbd_port.out_data[38]$_DFF_P_/SI
     final | 1 | 2 | 0 | +0.0% |  4.825 |   0.000 | status_queue.count[1]$_SDFF_PP0_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    Route repair: cells added by master: HB4xp67_ASAP7_75t_R 34 BUFx2_ASAP7_75t_R 1
    Route repair: 35 cells added, 78 resized, 0 moved, 260 nets to route again

The setup misses were mended by Vt swaps alone, on the ``fmt_wr_`` paths whose input hold delay
stays in place. Legalization with every unchanged cell locked moved nothing else. These figures
are the resizer's own, with the changed nets estimated from their incremental global route.

The detailed route
------------------

The changed nets' wires were destroyed, and their new guides written by the incremental global
route. Every try of the detailed route of those nets was stopped at the 16 GB limit of this run,
during the router's first pass, which visits the whole top whatever the number of changed nets:

=================================================================  =======  ========================
Try                                                                Threads  Stopped at
=================================================================  =======  ========================
repair and route in one session, after the repair                  4        18.1 GB before the pass
route in its own session, every net's guides (537,797)             4        16.0 GB, about 20%
the same                                                           2        15.5 GB, just past 10%
only the changed nets' guides (4,334)                              4        15.7 GB, just past 10%
single-step route, first pass in incremental rip-up mode           4        15.6 GB, just past 10%
=================================================================  =======  ========================

::

    [INFO DRT-0157] Number of guides:     4334
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 98 violations.
        elapsed time = 00:01:44, memory = 9845.36 (MB).

The full route of R8 grew the same way, to 28 GB at 20% of its first pass at 12 threads, so the
first pass needs about as much memory whatever is changed. The stage keeps the plain route of the
changed nets with every other net's wires and guides in place, and it was not run to its end
here. No route violation count after the repair exists, and the repaired top was neither extracted
nor finished, so no sign-off run was made on it.

Flat timing across the levels
-----------------------------

``make flat-timing`` on R8 read setup -92.0 ps at SS over the whole design, 12.5 ps worse than the
top's sign-off on the same path. The path showed why::

    684.7 ^ u_slice0/min_sum.magnitude_stage5[99]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    450.0 1134.7 v input external delay
    ...
    -92.0   slack (VIOLATED)

The port budgets counted from a register inside a slice. Linked flat, the slices' 9,232 registers
joined the mean arrival that the SDC measures, and moved it later. Sign-off reads each slice as
a block, which the mean leaves out. ``scripts/flat_timing.tcl`` now disables the slices' clock
entry cells while the SDC is read, then enables them and propagates the clocks again::

    flat timing: port budgets of clk count from rcv_skid/first_data[102]$_DFF_P_/CLK
    flat timing func SS: setup WNS -81.6 ps, hold WNS 6.0 ps, propagated clocks: FAIL

The remaining 2.1 ps against sign-off comes from the choice of that register: the flat mean is
0.1 ps earlier, because the slices' clock inputs load the top's tree with their real wires
instead of the views' pin capacitance, and the nearest register changes. The path itself, from
``fmt_wr_data[206]`` to ``fmt_skid``, is sign-off's, and its cause is in the top's clock tree
(R8).

==========  ======  =========  ==========  ==========  ==========================
Mode        Corner  R8         This run    Hold        Slice to top hold
==========  ======  =========  ==========  ==========  ==========================
func        SS      -92.0      -81.6       +6.0        +17.5
func        FF      +145.5     +150.4      -5.4        -3.1 (4 endpoints)
shift       SS      +106.6     +117.0      +2.4        +17.5
shift       FF      +447.5     +452.3      -7.0        -3.1 (4 endpoints)
==========  ======  =========  ==========  ==========  ==========================

The first three columns of figures are setup WNS and hold WNS over the whole design, in ps. The
top-to-slice paths meet at both corners in both modes (hold +5.3 ps at FF, +2.4 ps in shift at
SS). The hold misses are the top's own:

- ``rbd_port.out_data[9]`` into ``rbd_port.out_data[38]/SI`` (func, FF, -5.4 ps) and
  ``ldpc_llr_valid`` into ``llr_share[2].skid/count[0]`` (shift, FF, -7.0 ps), both in the list
  that the routed repair mends.
- ``u_slice2/solver.out_data[63]`` into ``u_band2/out_data[63]`` and three more of ``u_band2``
  (FF, -3.1 ps). The band register's clock arrives at 430.4 ps, 53 ps after the slice's output
  register at 377.5 ps, through the balance delay buffer ``u_band2/clkdelay_81726052``. The
  balance is computed at SS only. The top's clock tree is the place to fix it, and the routed
  repair's hold buffers mend it meanwhile, with the margin that flat timing reads over the view.

Not done
--------

The repaired database was not routed, so the stage's after figures on extracted wires, the route's
violation count, the finish stage and the sign-off timing run on the repaired top are missing.
Flat timing was not run on a repaired top. The shift-mode repair was checked only through the
functional SDC with the scan enable free. The flat-timing bad input (``make flat-timing-case``,
on R8's sign-off runs) still fails with the new script, as it must::

    flat timing: top to slice hold WNS -134.7 ps TNS -95743.4 ps over 1268 endpoints, 1171 negative: FAIL
