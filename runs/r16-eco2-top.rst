R16: ECO 2 on the top's routed database
=======================================

ECO 2 (write-first stream arbitration, the B0 stepping's change at the top) was run as a script,
``flow/eco/eco2_insert.tcl`` (``make b0-top-eco``), on build i of R8, up to and including its
incremental global route. The detailed route, antenna repair, fill, the routed repair, the finish
stage and the GDS are written (``flow/eco/eco2_route.tcl``, ``make b0-top-route`` and ``make
b0-top-final``) but were not run, so B0 has no routed database, GDS, extraction or sign-off run
yet. The session ran at 4 threads and took a few minutes.

Build i predates the stream arbiter's region, so the new cells were placed beside the arbiter's
flop, and the B0 slice of ECO 1 was not built yet, so the A0 slice of R5 stood in for it
wherever a slice view was read. The ports of the two slices are the same.

How the patch is made
---------------------

``make b0-top-synth`` synthesizes the B0 RTL of ``make b0-rtl`` with the top's own settings as
the ORFS variant ``b0``. The script compares the registers of that netlist with those of the
routed base by name, without the suffix of the inferred cell type. Under ``scheduler.arbiter``
the patch adds ``recovery_wait[0]`` to ``recovery_wait[3]`` and removes ``last_recovery``.
Elsewhere 70 registers of the B0 netlist are missing from the base (the ``cmd_skid`` data bits of
the reserved command fields, which the base's floorplan stage removed as dead logic), and 11
registers have generated names that are numbered differently in the two netlists. The ECO leaves those alone.

In B0 the grants read ``recovery_due`` where A0 read the inverse of ``last_recovery``, so the
old flop's 11 functional loads are moved to ``recovery_due`` and the A0 grant logic, which drives
the 256-bit head multiplexer and the queue's clock gates, stays as it is. ``recovery_due`` is
found in the B0 netlist by evaluating every gate that reads the counter alone over the 16
counts::

    ECO 2: recovery_due is B0 net _08497_
    ECO 2: 45 gates in the cones, 16 boundary nets
    ECO 2: 2 cone gates found in the base, 12 buffers dropped, 31 to copy

The fan-in cones of the four new registers and of ``recovery_due`` end at registers and ports
that the base holds by name. A cone gate whose Liberty function and input nets equal those of a
base gate is not copied, and the cone's buffers are dropped. The new flops are the scan twins of
their B0 flops (``SDFHx1_ASAP7_75t_L``).

Cause and fix of the first slack loss
-------------------------------------

The first form copied all 45 gates and hung them on the registers' own outputs. At global route
the top then read -342.9 ps at SS, against the base's -96.2 ps in the same session. The worst
paths started at ``fmt_skid/count[0]``, whose QN, an ``SDFHx1``, drove the new wire of about
240 um to the arbiter (45.8 fF, 255 ps with placement parasitics) ahead of the formatter's
existing paths to the scheduler's queue. A buffer beside each far driver (over 20 um) carried
the new wire alone and took SS to -106.4 ps with ``BUFx6f`` and -100.8 ps with ``BUFx4`` (0.53
fF of input). The remaining 5.6 ps on ``scheduler.queue_first[151]`` came from that input and
its wire on the QN of ``fmt_skid/count[0]`` (2.9 to 3.7 fF, 74.2 to 78.7 ps).

The script now reads the base's own signals. The counts of both skid buffers are read through
the base's ``fmt_skid/_2058_`` and ``rcv_skid/_2058_``, which compute the same function from the
same nets, and each base signal is read where its buffer tree comes nearest the arbiter. The tree
is searched from its root and down through buffers alone. A hold delay cell's output comes late,
so it is never read. In one try, which matched cone buffers to base buffers and hold delay cells
and searched only below the matched net, the reset was read at a repair buffer 327 um away and
SS fell to -166.2 ps on the path into ``recovery_wait[0]``. Only ``rcv_head_valid`` is read from
farther than 20 um, and it got one buffer::

    ECO 2: _05457_ read on its buffered copy net22791, 14.0 um from the arbiter
    ECO 2: fmt_head_valid read on its buffered copy net21903, 1.8 um from the arbiter
    ECO 2: buffer eco2_tap_66 on rcv_head_valid, 31.6 um from the arbiter, for 1 loads

Changes to the layout
---------------------

Every existing cell was locked for legalization and given its own status back afterwards::

    ECO 2: removed 4 cells: {scheduler.arbiter.last_recovery$_SDFFE_PP0P_} _36470_ _36468_ _36469_
    ECO 2: 36 cells added, 4 removed, 0 resized, 0 moved
    ECO 2: cells added or moved: 36, limit 400
    ECO 2: density window x 298.99 to 310.99 um, y 84.99 to 96.99 um
    ECO 2: density before: 27.6% (39.80 of 144.00 um^2)
    ECO 2: density after: 30.0% (43.26 of 144.00 um^2)

The 36 cells are the 4 flops, 31 copied gates and one buffer. 7 of them are SLVT. The window is
the plan's 12 x 12 um square around the old flop, with fill left out. The four flops joined the
clock net of ``last_recovery``, driven by the balance delay buffer ``clkdelay_11025345``
(``BUFx4``, on leaf ``clknet_leaf_229_clk_root``), which had driven that flop alone, so no
clock cell is added, removed or left without a load. They took the old flop's place in chain 6,
between ``u_band3/slice_llr_data[126]`` and ``u_band3/slice_llr_data[121]``::

    ECO 2: scheduler.arbiter.recovery_wait\[0\]$_SDFFE_PP0P_: clock net clkdelay_net_11025344 (5 pins)
      from clkdelay_11025345 (BUFx4_ASAP7_75t_L), fed by clkbuf_leaf_229_clk_root on clknet_leaf_229_clk_root
    ECO 2: scheduler.arbiter.recovery_wait\[0\]$_SDFFE_PP0P_: scan chain from scan_in[6], scan input
      from u_band3/slice_llr_data\[126\]$_DFF_P_, scan output to {scheduler.arbiter.recovery_wait\[1\]$_SDFFE_PP0P_}

The wires of the 62 nets whose pins changed were destroyed, and the incremental global route gave
each of them new guides.

Results
-------

Timing is the flow's estimate in one session with both corners, from the global route that the
base's database holds and the incremental route of the changed nets, in ``func`` mode. It is not
sign-off's, and ``shift`` was not timed.

=================================  =========  ============  ========  =========  ==========
Database                           SS setup   SS TNS (ps)   SS hold   FF setup   FF hold
=================================  =========  ============  ========  =========  ==========
build i (base)                     -96.2      -13,489.8     +3.4      +114.4     -4.7
B0, cones copied as synthesized    -342.9     -202,854.2    +3.4      +114.4     -4.7
B0, far inputs buffered (BUFx4)    -100.8     -14,915.1     +3.4      +114.4     -4.7
B0, base signals reused            -96.2      -13,398.8     +3.4      +114.4     -4.7
=================================  =========  ============  ========  =========  ==========

The paths from the old flop, now from ``recovery_wait[3]`` through ``recovery_due``, lost 47.5 ps
(+93.7 to +46.2 ps at SS). The counter's own worst setup slack is +368.4 ps, and its scan hold
between neighbouring new flops +19.4 ps at FF.

``signoff run signoff/oce_top_b0.toml --only frozen -D b0_stage=5_1_grt -D slice=base`` checked
the placed database against build i's ``6_final.odb``. Its first run failed only because the
exception for fill matched no change, and without it::

    PASS  frozen       7 of 7 items passed, 84 s
            note: clock_tree: frozen.except allows 5 changes
            note: placement: frozen.except allows 4 changes

Its figures agree with the script's: ``cells_added`` 36, ``cells_removed`` 4, ``cells_resized``
0, ``cells_moved`` 0 (and ``nets_rerouted`` 30). With ``goals`` added, the B0 goal of at most 400
cells added or moved passed (``eco_cells_changed=36``), while the other goals failed for want of
the bench's and layout's figures, which that run did not make.

``make b0-top-scan B0_SCAN_STAGE=5_1_grt`` flushed every chain through the netlist that the ECO
step writes from the placed database (``5_1_grt.v``), since no final netlist exists::

    CHAIN 6 PASS: scan_in[6] to scan_out[6], 2378 stages, 257 bits checked
    SCAN SHIFT PASS: 8 chains

Chain 6 grew from 2,375 to 2,378 stages and no longer inverts.

``signoff run ... --only equiv`` with the same variables compared the placed database with the B0
netlist. It fails, as it must on build i (see below), but every point that it does not prove lies
in ``context_table`` (with its status store and memory enables), ``hub``, ``status_queue`` and
``cmd_skid``. None is in the scheduler or the arbiter: the four counter flops and the scheduler's
registers, which read the grants, were proved::

    FAIL  equiv        4 of 6 items passed, 66 s
            fail registers: 928 of 9739 registers' next states differ from the synthesised netlist:
              context_table.added[0][0], context_table.added[0][10], ... and 923 more
            fail macros: 4 of 1432 macro inputs differ from the synthesised netlist:
              context_table.status_store.memory[1].sram.memory/ce_in, ...

Why the registers outside the context table differ was not traced.

What was not run or is open
---------------------------

- The detailed route, antenna repair, fill, routed repair, finish stage and GDS of B0 were not
  run: the top's route needs about 30 GB, and a full route was running on this machine. No
  B0 timing on extracted wires, DRC, LVS, IR drop or sign-off run exists.
- Equivalence cannot pass on build i, which predates the context table's reset change (commit
  0a5fa08) that the B0 netlist carries. The ECO must run on a base built from the frozen RTL.
- The ``[frozen]`` exceptions name the gates ``_36468_``, ``_36469_`` and ``_36470_`` of build
  i's netlist, which the next base will name differently. The ECO step prints the names to use.
- Build i has no ``stream_arbiter`` region. To try the script's region branch, a copy of build i's
  database was given a 12 x 12 um region of that name on whole rows and sites around the old
  flop, with the flop and its three feeding gates as its group (the form of ``regions.tcl``, but
  with build i's other cells still inside). The script placed its 35 gates and flops in the
  group, all inside the region, and read 28.2% before and 30.6% after, with the same 36 cells
  added, none moved and SS setup at -96.2 ps. The real region holds only its group's cells, so
  its density after the ECO remains to be measured on the next base.
