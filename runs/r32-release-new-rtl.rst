R32: the top of R31's RTL, routed and repaired, and both slices signed off again
=================================================================================

The release folder for R31's RTL is a clean clone of main with its build folder under
``/var/cache`` and the slice kept by its stage key, since the slice's RTL, constraints and scripts
did not change. It was brought to commit 43114f7, whose later commits change documents only.
``stages.py sync`` kept every stage, and ``make top-final`` went on from R32g's global route::

    stages: slice: inputs unchanged (f9b74b5337f3), outputs kept
    stages: top: inputs unchanged (2a8d87e316f7), outputs kept
    Global route: kept, 5_1_grt.odb is newer than 4_cts.odb

The B0 slice's stage key had changed with the bench (the stage reads ``tb``), so its outputs had
been removed and ECO 1 ran again.

The hold miss at global route
-----------------------------

R32g's hold repair at global route made 730 passes without moving its worst endpoint
(``RSZ-0064``). The first detailed route's extraction shows the path. It starts at the input port
``sts_ready``, whose hold budget is 0 ps after the port-budget clock, and passes three gates of the
status queue's drain logic to the output register::

    Startpoint: sts_ready (input port clocked by clk)
    Endpoint: status_queue.sts_data[60]$_DFFE_PP_
       0.0  556.0 v input external delay
       3.8  559.9 v sts_ready (in)
      29.0  588.9 v input1689/Y (BUFx2_ASAP7_75t_L)
      16.0  604.8 ^ _27546_/Y (NOR2x1_ASAP7_75t_SL)
      24.9  629.8 ^ _33233_/Y (OR2x2_ASAP7_75t_SL)
      13.6  643.4 v _33252_/Y (AOI21x1_ASAP7_75t_R)
             655.5   data required time
             -12.0   slack (VIOLATED)

The register's clock arrives 85 ps after the port-budget clock, at the end of a leaf that the tree
delayed with four balance buffers. The first routed repair round's hold repair, on the extracted
wires, met it with three hold buffers (worst hold +5.5 ps on its own estimate), so no change was
needed before the detailed route.

Detailed route and the routed repair rounds
-------------------------------------------

The detailed route reached zero in nine passes (16,591, 2,319, 1,539, 83, 33, 33, 1, 1, 0; 57
minutes at 8 threads, peak 35.5 GB). Each round then repaired func and shift, and routed the
whole top again from its guides. Flat timing of the detailed route's extraction, at the start
of round 1::

    func SS: setup WNS -46.1 ps, TNS -386.9 ps, hold WNS -12.0 ps
    func FF: hold WNS -10.7 ps; shift FF: hold WNS -15.7 ps

Round 1's func session added 120 cells (94 of them BUFx2), resized 50, took out three clock
delay buffers and five hold buffers, and drove the slice input ``u_slice3/slice_pp_op[2]``
harder, whose slew flat timing had listed over its limit. Its shift session added 12 hold
buffers. The whole route reached zero in 27 passes (16,664, 2,305, 1,373, 59, 13, 9, 9, then 1
for 19 passes, 0; 67 minutes).

Rounds 2 and 3 each repaired both modes and routed the whole top again to zero. Round 2 added 28
cells in func and 40 hold buffers in shift, and round 3 added 10 and 6. The flow's timing and flat
timing of each round's extraction::

    after round 1   func SS: setup WNS -1.8 ps, TNS -1.8 ps; func FF hold 3.4 ps; shift FF hold -0.9 ps
    after round 2   func SS: setup WNS 7.3 ps, TNS 0.0 ps; func FF hold 3.7 ps; shift FF hold 3.7 ps
    after round 3   func SS: setup WNS 2.2 ps, TNS 0.0 ps; func FF hold 10.7 ps; shift FF hold 10.7 ps
    flat timing after round 3: func SS setup 2.2 ps, func FF hold 8.4 ps, shift FF hold 8.4 ps,
                               2 pins over their slew limit: FAIL

The two pins over their slew limit are the slice scan outputs ``u_slice0/scan_out[0]`` and
``u_slice2/scan_out[0]``. The swap stage put a repeater at each pin
(``Boundary repeaters: 2 cells added, 4 nets to route again``). The route of the changed nets
stalled at 89 violations (281, 159, 154, then 89 for seven passes), and the stage then started the
whole route from the guides, as R29's did. The session ended during that route, so the final
swaps, the finish, the GDS and the top's sign-off have not run on this RTL.

The slices
----------

The A0 slice's database is R27s's (stage key unchanged). ``make signoff-slice
SIGNOFF_RECORD=--record`` gave the same figures as R27s, so ``runs/signoff.csv`` did not change::

    SIGNOFF PASS oce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.14311 hold_slack_ns=0.009217 timed_endpoints=11276

ECO 1 ran again on it (25 minutes at 4 threads, peak 11.9 GB), with the same result as R28s: 128
cells added, 0 moved, 32 removed, setup +143.5 ps at SS and hold +8.8 ps at FF. ``make
b0-slice-signoff SIGNOFF_RECORD=--record`` passed with R28s's figures::

    SIGNOFF PASS oce_slice_b0: 30 passed; not applicable: antenna, levels, faults, record

Both slice sign-off runs ran beside the top's route with a raised OOM score (13 and 15 minutes,
7.9 GB). Own scripts on the slices: ``make scan-sim-slice`` and ``b0-slice-checks`` flushed both
chains (2,302 scan flops), layout figures PASS, and the clock slew of both slices passed (worst
73.6 ps at SS, 71.1 ps at FF, 69.6 and 69.5 ps at TT, against 80 ps). ``make four-state`` and
``make b0-four-state`` passed on the RTL.

The four-state run on this RTL's synthesized top netlist (``make four-state-netlist``) fails as it
did on commit 9b143a3's: ``sts_valid`` reads unknown from cycle 748, after ``CLOSE_DONE``, and
``bm_rcv_ready`` and ``fmt_par_valid`` from cycles 763 and 764, until the watchdog. A dump of the
context table's ``added`` registers at cycle 300, after reset, shows seven of 44 still unknown
(``[0][8]``, ``[1][5]``, ``[1][8]``, ``[1][9]``, ``[1][10]``, ``[2][5]``, ``[2][8]``). The logic
in front of ``added[0][8]`` feeds its own ``QN`` into both inputs of the final NOR2, as in the
earlier netlists, but its value under reset was not worked out on this netlist.

Not run
-------

The A0 top's whole route after the boundary repeaters, the final swaps, finish and GDS; the A0
top's sign-off and its own scripts; ECO 2 and the B0 top's round; the B0 top's sign-off; the four
``--release`` runs; and the hand-off views. The release folder keeps every stage, and ``make
top-final`` goes on from the swap stage.
