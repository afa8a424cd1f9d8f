Becalm-OCE integration guide
============================

Becalm-OCE is delivered as one hard macro, ``oce_top``, 501.714 x 336.690 um in ASAP7, built for
1.0 GHz at SS, 0.63 V and 100 C. It holds four copies of the hardened bit slice ``oce_slice``
(171.18 x 143.64 um) around a vertical spine, together with its own logic and two status memories.
What the ports do is specified in *Becalm-OCE interface*, and the design in *Becalm-OCE plan*.

Two revisions are delivered. A0 is the base. B0 adds ECO 1 in the slice and ECO 2 at the top, and
both databases are handed over.

Status
------

The current RTL mends three faults of the top's status ordering and ``FAIL`` handling that tests
at the ports found, and it has not been laid out yet, so it is not signed off. The layouts and
figures in this guide are of commit 9b143a3's RTL, on which every level of both revisions gave
SIGNOFF PASS, with ``--record`` and with ``--release``. That design was not signed off as a whole,
since the four-state run on the top's synthesized netlist fails in both revisions, which is the
simulator's pessimism on a few registers of the context table (see ``signoff/pending``). Its RTL
mends five faults of the top's RTL that tests at the ports found, and its constraints limit
clock-path transition to 80 ps, to which both levels' trees are built. Both revisions pass flat timing across the levels, the layout figures,
the IR sum, the clock slew check and the scan shift simulations. The ports, budgets and landings
that this guide states did not change. Each figure names the run that made it. The run records are
in ``runs/``, listed in *Runs*, and every open item stands in ``signoff/pending``.

========  =============  ===================================================================  ======
Revision  Level          State                                                                Run
========  =============  ===================================================================  ======
A0        ``oce_slice``  routed, SIGNOFF PASS (setup +143.1 ps at SS, hold +9.2 ps at FF),    R27s
                         clock slew at most 73.6 ps
A0        ``oce_top``    three routed repair rounds, a boundary repeater and final swaps,     R29
                         SIGNOFF PASS (setup +15.0 ps at SS, hold +8.4 ps at FF), clock
                         slew at most 69.5 ps
B0        ``oce_slice``  ECO 1 on the A0 slice, SIGNOFF PASS (setup +143.5 ps at SS, hold     R28s
                         +8.8 ps at FF), clock slew at most 73.6 ps
B0        ``oce_top``    ECO 2 on the A0 top, one shift-hold round, SIGNOFF PASS (setup       R30
                         +13.7 ps at SS, hold +9.2 ps at FF), clock slew at most 69.5 ps
========  =============  ===================================================================  ======

Ports and budgets
-----------------

Every output of ``oce_top`` comes straight from a register (*Becalm-OCE interface, section
Conventions*). Each budget below is the time that the constraints leave outside the macro, for
inputs and outputs alike, counted from the mean clock arrival at the top's registers (see `Clock
and insertion delay`_). Every minimum delay is 0, each input is driven by a ``BUFx2_ASAP7_75t_R``,
and each output drives 5 fF.

==================  =======================  =========================================  ============
Interface           Edge, pin layers         Ports                                      Budget
==================  =======================  =========================================  ============
LDPC decoder        west, M4 and M6          ``ldpc_llr_*``, ``ldpc_req_*``,            400 ps
                                             ``ldpc_ext_*``
formatter           east, M4 and M6          ``fmt_wr_*``, ``fmt_par_*``                450 ps
buffer manager      south, M5 and M7         ``bm_rcv_*``, ``bm_rbd_*``                 500 ps
command, status     south, M5 and M7         ``cmd_*``, ``sts_*``                       550 ps
crossing            north and south, M5      ``cross_in``, ``cross_out``                450 ps
                    and M7
scan                north, M5 and M7         ``scan_in``, ``scan_out``                  500 ps in
                                                                                        ``func``,
                                                                                        2,000 ps in
                                                                                        ``shift``
==================  =======================  =========================================  ============

The crossing has exactly two register stages from ``cross_in`` to ``cross_out``, with no handshake,
reset or enable. Its first stage is placed near the north edge and its second near the south edge.

``clk``, ``scan_clk``, ``rst_n``, ``test_mode`` and ``scan_en`` enter at the north end of the
spine. ``test_mode`` and ``scan_en`` are held by case analysis in each mode and are not timed.
``rst_n`` is asynchronous to ``clk`` and reaches only the first stage of the reset synchronizer. Its
wire is bounded to one period (1,000 ps, clock latency ignored) and has no hold check. You must
hold ``rst_n`` low for at least 8 cycles of ``clk``, and the ports open within 8 cycles after it
rises (*Becalm-OCE interface, section Reset*).

Slice ports
~~~~~~~~~~~

You see the slice only inside the top's views. If you read the slice's own views, for flat timing
or checks of your own, its 515 signal pins are on M4 along its east edge in its own frame, which
faces the spine in every orientation, and its power pins are its M6 straps. The slice's budgets
follow from the top floorplan (*Becalm-OCE plan, section Slice ports*), with the same clock
reference, driver and load as the top's.

=========  ==========  ==========
Direction  Max delay   Min delay
=========  ==========  ==========
inputs     200 ps      14 ps
outputs    200 ps      -4 ps
=========  ==========  ==========

Clock and insertion delay
-------------------------

==============  =======  ===========  ==============  ============
Clock           Period   Mode         ``test_mode``   ``scan_en``
==============  =======  ===========  ==============  ============
``clk``         1.0 ns   ``func``     0               0
``scan_clk``    10 ns    ``shift``    1               1
==============  =======  ===========  ==============  ============

Setup uncertainty is 30 ps and hold uncertainty 10 ps in both modes. Timing carries 5% of on-chip
variation on cells and nets, and 10% on the memories, whose only view is typical. Hold is checked
at FF as well as at SS.

A clock multiplexer at the root of the top's tree selects ``scan_clk`` when ``test_mode`` is 1.
Each slice receives the selected clock on its ``clk`` pin. The top's tree is balanced to the slices'
insertion delay. Each slice's ``clk`` pin is clocked earlier than the top's registers by that delay,
so that the slices' registers and the top's are clocked together. The top reads the delay from the
slice's timing views, as the mean of the shortest and the longest clock path inside the slice
(rising edge). R13b's views give:

=========  ===============  ==============  =========
Corner     Shortest path    Longest path    Mean
=========  ===============  ==============  =========
slow       181.1 ps         255.3 ps        218.2 ps
typical    140.1 ps         199.6 ps        169.8 ps
fast       116.6 ps         168.4 ps        142.5 ps
=========  ===============  ==============  =========

In its own sign-off run (R13b), with a ``BUFx2`` driving its ``clk`` pin, the slice's registers see
the clock at a mean of 271.0 ps at SS and 160.1 ps at FF, with 66 ps of skew.

At the top, the release run's sign-off (R29) read the mean clock arrival at the top's port
registers in ``func`` as 594.6 ps at SS, 449.4 ps at TT and 366.7 ps at FF from the ``clk`` pin,
with 93.0 ps of clock skew and every port register within 34.1 ps of the mean, and in ``shift`` as
652.1 ps at SS from ``scan_clk``. These figures are estimates, since the slices enter by their
views and the status memories have only a typical view (see Timing views for what the slices'
views miss). Flat timing of the same build with the slice's netlist and parasitics (``make
flat-timing``) gives hold between the levels of +33.6 ps (slice to top) and +67.9 ps (top to
slice) at SS, and +14.3 ps and +5.8 ps at FF, and setup of +128.6 ps (slice to top) and +52.8 ps
(top to slice) at SS, in both modes, with no pin over its slew limit. B0's top (R30) reads a mean
arrival of 596.6 ps at SS, 451.0 ps at TT and 368.0 ps at FF in ``func`` and 654.1 ps at SS in
``shift``, with 90.4 ps of clock skew and every port register within 33.6 ps of the mean.

Power
-----

The slice has M1 and M2 rails and M5 and M6 straps, and its power pins are its M6 straps. M6 and M8
both run east to west, so the top reaches each slice only through M7 straps that land on the
slice's M6. The landing straps are 0.544 um wide and symmetric about the slice's centre, so every
orientation lands alike. In the slice's own frame (R0), with its centre line at x 85.59 um:

======  =========================================================================================
Net     M7 landing straps over each slice
======  =========================================================================================
VDD     nine, at x = 5.59 + 20k um (k = 0 to 8), one of them on the centre line
VSS     eight, at x = 15.59 + 20k um (k = 0 to 7), halfway between the VDD straps, and two more
        1.344 um either side of the centre line
======  =========================================================================================

Above the slices, the top has M8 and M9 straps 1.6 um wide and 7.2 um apart for each net. It is fed
by bumps on M9, VDD and VSS each on a 50 um grid, the two grids offset by 25 um both ways, and each
bump is a 20 x 20 um pad. ``make top-bumps`` prints the bumps' positions from the routed database.

The static drop limit of 3% of the supply is shared between the levels, since their drops add. The
slice gets 1% and the top 2%. Sign-off reads the drop at the typical corner (0.70 V), with 3.0
mW for each ``fakeram_256x128`` and 1.2 mW for each ``fakeram7_128x64``. The slice's own sign-off
feeds it at the landing points, so the drop along its M6 between landings counts in its share. At
the top, sign-off draws each slice's current at its M6 pins, so the top's figures are estimates.

=========  ======  =================================  ===================================
Level      Share   Static drop                        Run
=========  ======  =================================  ===================================
slice      1%      0.560% on VDD, 0.440% on VSS       R27s
top        2%      1.211% on VDD, 1.490% on VSS       R29 (B0: 1.211% and 1.489%, R30)
together   3%      1.771% on VDD, 1.930% on VSS       R29 (B0: 1.770% and 1.929%, R30)
=========  ======  =================================  ===================================

The slice draws 40.0 mW at the typical corner in its sign-off run (R27s). The top's run (R29)
gives 201.8 mW in all, each slice counted at 39.98 mW by its own run, so the top's own cells and
status memories draw about 41.9 mW.

Views
-----

``make handoff`` writes each revision's views to ``build/handoff/a0`` and ``build/handoff/b0``, with
a manifest. None of them is kept in the repository.

==============================  ===============================================  ======================
File                            Contents                                         Made by
==============================  ===============================================  ======================
``oce_slice.odb``,              the final databases                              the flow's final
``oce_top.odb``                                                                  report
``oce_top.gds``                 the top's layout, with the slice's own layout    the flow's stream,
                                drawn into each slice cell                       then ``make top-gds``
``oce_slice.gds``               the slice's layout                               the flow's stream
``oce_slice.lef``               the slice's abstract: outline, 515 signal pins   the flow's abstract
                                on M4, VDD and VSS on M6, obstructions           step
``oce_slice_CORNER.lib``        timing models at SS (0.63 V, 100 C), FF (0.77    the flow's abstract
                                V, 0 C) and TT (0.70 V, 25 C), for ``slow``,     step, one session a
                                ``fast`` and ``typical``                         corner
``oce_slice.v``, ``oce_top.v``  final netlists without physical-only cells, the  the flow's final
                                top's with four ``oce_slice`` instances          report
``LEVEL_CORNER.spef``           extracted parasitics of each level, for          the flow's final
                                ``slow`` and ``fast``                            report (OpenRCX)
``LEVEL_MODE.sdc``              each level's constraints in ``func`` and         ``make handoff``
                                ``shift``, with every port delay resolved
``manifest.txt``                the commit, the results folders, and each        ``make handoff``
                                file's sha256 and size in bytes
==============================  ===============================================  ======================

``LEVEL`` is ``oce_slice`` or ``oce_top``.

To check a copy against its manifest, run this in the revision's folder::

    grep -v '^#' manifest.txt | awk '{ print $1 "  " $3 }' | sha256sum -c

Layout
~~~~~~

The memories are empty cells in both streams, ``fakeram_256x128`` in the slice and
``fakeram7_128x64`` at the top, because the kit's memories have no layout. Your memory layouts go
into those cells. The flow's stream of the top leaves each slice cell empty as well, and ``make
top-gds`` draws the slice's own GDS into it. A cell that both levels generate under one name with
different shapes is renamed at the top (``VIA_VIA45_1_2_58_58``, R10), so the slice cell in the
top's GDS is drawn exactly as in ``oce_slice.gds``. ``make handoff`` refuses a top GDS that ``make
top-gds`` has not written.

Timing views
~~~~~~~~~~~~

Each corner's Liberty view of the slice is written from the routed slice and its parasitics in a
session of its own. With several corners loaded, the fast view got the slow corner's
clock-to-output, which hides hold misses at the top. The views are written from a copy of the
slice's constraints without ``set_driving_cell``, because the model otherwise counts the clock
pin's driving cell into every arc, and the top would then read hold about 25 ps too good. In B0's
views (R15) the clock-to-output at ``slice_ext_data[5]`` starts at 242 ps in the fast view and 423
ps in the slow view, so each view holds its own corner. The views carry timing only, with no power
data.

Each check and each clock-tree delay in the views is a single value, with no table on the slew at
the pin, taken with ideal slews at the slice's ports. Where the top drives a pin slowly, the view
therefore misjudges the paths behind it. Build u's top delivers the clock to the slices' ``clk``
pins with 44 to 94 ps of slew at FF, and 163 ps to ``u_slice1``, and a twentieth of the slices'
data inputs with more than 150 ps at SS (up to 352 ps). On build u after five rounds (R19), the
top's own timing on the views read the hold of ``u_slice1/slice_pp_data[18]`` at FF as +26.6 ps
where flat timing reads -0.9 ps, and the setup of ``scan_in[3]`` into ``u_slice1/scan_in[1]`` at
SS as +32.9 ps where flat timing reads -8.0 ps. Every slice input within 5 ps of missing hold at
FF was on ``u_slice1``. Each routed repair round of the top therefore runs flat timing on its own
starting database and mends, on the top's side of the pin, the slice inputs within 5 ps of
missing hold at FF, within 10 ps of missing setup at SS, or over a slew limit inside a slice
(``flow/oce_top/flat_boundary.tcl``). Flat timing, not the top's sign-off on the views, decides
the paths between the levels. A top built around the slice elsewhere needs the same: flat timing
with the slice's netlist and parasitics, or a clock and inputs delivered with little slew.

The memories have only a typical timing view, which is derated by 10% at every corner. Every path
into or out of a memory rests on that model, so such figures are estimates. The slice's worst
setup path in R13b, into the P memory's write data, is one of them. At the top, the slices enter
by their views and the status memories by their typical view, so every timing figure of the top is
an estimate.

Parasitics
~~~~~~~~~~

The flow extracts each level once, with OpenRCX and the kit's rules. The kit has one set of rules,
so one extraction serves both corners, and the slow and fast files of a level are equal. Sign-off
extracts each corner afresh with the same rules and via resistances. On R13b's slice and on R8's
top, its extraction equals the flow's file line for line, apart from the date.

Constraints
~~~~~~~~~~~

The committed constraints in ``constraints/`` count the port budgets from the mean clock arrival
through a procedure of the sign-off tool, so they can be read only where that tool is installed.
``make handoff`` reads each mode's constraints on the final layout, with the tree built and both
corners' parasitics, as sign-off reads them, and writes them out again
(``flow/handoff/mode_sdc.tcl``). Each port delay then names a reference register with
``-reference_pin``, the one nearest the mean arrival at both corners. Sign-off picks that register
at each corner alone. On R13b it picked another register at FF, and the worst port slacks with the
two registers differ by at most 0.2 ps. Times are in ps and capacitances in fF, the units of the
kit's Liberty, so set your tool's units to match.

Both modes of both levels limit the transition on clock paths to 80 ps
(``set_max_transition -clock_path``). ``make clock-slew`` reads the slew at every pin of each clock
tree of the final layouts at SS, FF and TT and fails where one is over. The slice's ``clk`` pin
loads one tree buffer, and the top drives it from a tree buffer a few microns away, so drive it the
same way if you place the slice elsewhere.

The top's constraints leave out the 10% derate that stands in for a typical-only view of the slice,
so link the slice by its slow and fast views when you time the top.

Note that the kit's sequential Liberty gives the clock gate ``ICGx1`` a condition on its enable and
test enable. OpenSTA passes no clock through the gate once case analysis decides that condition, as
``scan_en`` = 1 does in ``shift``, and every register behind a gate then goes untimed. Sign-off
reads copies of those libraries without the condition, and so does ``make handoff``. Do the same.
Timed in OpenSTA from R13b's hand-off files alone, one corner a session, they gave these hold
slacks, against sign-off's on the same database:

==============================  =============  =============
Libraries and mode              Hold at SS     Hold at FF
==============================  =============  =============
kit's, ``func``                 +31.8 ps       +8.8 ps
kit's, ``shift``                +40.7 ps       +14.4 ps
without the condition, shift    +31.8 ps       +8.8 ps
sign-off (R13b), both modes     +31.8 ps       +8.8 ps
==============================  =============  =============

Setup read +74.6 ps at SS and +439.2 ps at FF in ``func``, as in sign-off.

Rebuilding a revision
---------------------

Both revisions build from a checkout of this repository and the installed tools. A0 comes first,
because each ECO starts from A0's routed database.

==========================  ====================================  ====================================
Step                        A0                                    B0
==========================  ====================================  ====================================
slice to GDS and its views  ``make slice-final``, then ``make     ``make b0-slice-abstract`` (ECO 1 on
                            slice-abstract``                      A0's routed slice)
top to GDS                  ``make top-final`` (routed repair,    ``make b0-top`` (ECO 2 on A0's
                            finish, ``top-gds`` and timing)       routed top)
views                       ``make handoff-a0``                   ``make handoff-b0``
sign-off                    ``make signoff-slice``, ``make        ``make b0-slice-signoff``, ``make
                            signoff-top``                         b0-top-signoff``
==========================  ====================================  ====================================

``make handoff`` builds the views of both revisions. It copies what the other targets left and
writes only the constraints, which took about two and a half minutes for A0 at 2 threads (R13b's
slice and R8's top). When a
view is missing, it names every missing file and the target that makes it, and it fails. It never
skips a view. To take the views from other build folders, give ``SLICE_BUILD`` and ``TOP_BUILD`` on
make's command line. ``make signoff`` rebuilds every level of both revisions from a clean checkout
and runs sign-off and the project's own checks. The top's detailed route took 34 GB at 8 threads in
R14.

ECOs
----

Both ECOs belong to B0, and A0 tapes out without them. A0's RTL and scripts stay frozen, so that
``make`` still rebuilds A0. Each ECO is a script on A0's routed database, and its RTL and bench
change is a patch in ``eco/`` that ``make b0-rtl`` applies to a copy. The clock tree and the
placement are frozen, at most 400 cells may be added or moved per ECO, and new flip-flops join
existing clock leaves and scan chains.

========  =============  ===========================================  =====================  ======
ECO       Level          Change at the ports                          Cells                  Run
========  =============  ===========================================  =====================  ======
ECO 1     ``oce_slice``  each extrinsic magnitude on ``ldpc_ext_``    128 added, 32          R28s
                         is one step lower, floored at 0, with its    removed, 0 moved, no
                         sign unchanged                               flip-flop
ECO 2     ``oce_top``    the write stream goes first, and recovery    56 added, 8 removed,   R30
                         is served once it has waited eight write     0 moved
                         turns
========  =============  ===========================================  =====================  ======

ECO 1 (offset min-sum) puts a saturating decrement on each of the slice's 32 extrinsic magnitudes in
stage 7, ahead of the output register. It adds no cycle, so the first extrinsic beat still leaves
10 cycles after the request and a pass still takes 256 cycles. Its cells are 64 ``AOI21x1``, 32
``OAI21x1`` and 32 ``OR3x1``, all inside the slice's ECO 1 region, whose density goes from 3.88%
to 4.33% on the release slice. Stage 7 kept +588.8 ps of setup at SS when ECO 1 was made on an
earlier build of the slice (R17, the flow's figure on extracted wires, against at least 60 ps).
The B0 slice of the release run reads 46.23% utilization, and it gives SIGNOFF PASS with
setup +143.5 ps at SS and hold +8.8 ps at FF (R28s). ECO 1 awaits the read-channel team's approval after
media qualification.

ECO 2 replaces the stream arbiter's policy and adds a 4-bit counter. On the A0 top of the release
run (R29) the ECO script added 54 cells (4 flip-flops, the gates of the new policy, and the buffers
and repeaters that carry the signals it reads from their drivers to the arbiter), removed 8 (the
old flip-flop, the gates that fed it alone and their repeaters) and moved none, and the stream
arbiter's region went from 0.89% to 3.26% dense. The new flip-flops joined the clock leaf of the
flip-flop that they replace (``clknet_leaf_269_clk_root``), and its place in the scan chain from
``scan_in[5]``. The script also gives the four slices the B0 slice's LEF. One shift-hold repair
round then added two ``BUFx2``, so sign-off counts 56 cells added and none moved (R30). With both
streams busy, a write sector takes 144 cycles and a recovery sector 1,152, and the recovery
stream waited at most eight write turns (1,091 cycles) in B0's bench (``make b0-function``, and
the B0 top's sign-off run). The B0 top gives SIGNOFF PASS with setup +13.7 ps at SS and hold
+9.2 ps at FF (R30), and flat timing of B0 passes. ECO 2 awaits
firmware's write-stall budget.
