R19: top from synthesis, with the routed repair in both modes
=============================================================

Build u of ``oce_top`` ran the committed top flow from synthesis, on R13b's slice views, to fix
R18's stale slice abstract and to try the fixes for R18's other sign-off misses. The flow ran with
``make top-final`` at 8 threads (``TOP_CORES``, now the default) and the detailed routes at 8
(``TOP_ROUTE_CORES``).

What changed against build t
----------------------------

Each change answers one class of R18's sign-off misses on build t.

- **Stale slice abstract** (``macros``, ``lef/oce_slice``). Build t had reused build p's
  synthesis database. Build u starts from synthesis, so every stage reads R13b's LEF and Liberty
  views.
- **Slew** (175 pins over at SS). Repair after placement, after the tree, at global route and
  after the route now aims 20% inside the Liberty limits (``SLEW_MARGIN`` and ``CAP_MARGIN``,
  as the slice has had since R13). The worst pins of build t were data inputs 155 um from their
  input buffer (``rcv_skid/second_data[18]``: one ``BUFx12f`` at y 10 um driving 35 fF up to
  y 165 um), which the repair had met on the estimate. The HB delay cells are now freed only
  after the slew repair: freed before it, they made 83 of the 85 buffers of build t's second
  routed round (``HB1xp67``), and the same order held after the tree and at global route.
- **Port skew** (32 of 4,479 port registers over 50 ps, worst 56.1 ps). Reading build t's
  arrivals at SS showed the cause. On the global route's estimate the parity port's registers were
  at most 28.2 ps after the mean of all 9,791 registers; on the extracted wires, at most 59.5 ps.
  The mean came 78 ps earlier on the extracted wires, but the parity port's gate copies
  ``u_icg_local12``, ``13``, ``14`` and ``19`` are each clocked through one delay buffer that
  the balance after the tree added, whose cell delay the wires do not change, so they came only
  about 47 ps earlier. The balance cannot see this, since it reads the estimate. The routed
  repair now reads the extracted arrivals and takes out the delay buffer that drives such a
  branch alone (``flow/oce_top/clock_trim.tcl``): where the branch holds a port register more
  than 35 ps after the mean at SS, and none of its registers then comes more than 30 ps before
  the mean at SS or FF.
- **Shift hold** (-2.3 ps at FF on 89 ``fmt_skid`` input registers). The routed repair read func
  alone. In shift the clock reaches the root through the scan clock's branch (about 110 ps at
  FF), and the early and late derates on that common part are not given back on a path from an
  input, whose budget counts from a register's clock. Each round of the routed repair now runs a
  second session in shift, with the constraints as sign-off reads them, which repairs hold only.
- **Setup** (-31.8 ps at SS through a hold buffer on ``fmt_par_ready``). The routed repair now
  runs two rounds; build t's second round, on its estimate, had repaired it (+5.4 ps).

Both new pieces were tried first on build t's first-round database and extraction (from R18's
second round), in a folder of their own. The clock trim took 24 delay buffers out, among them
those of ``par_port.data_gate.u_icg_local2``, ``7``, ``12``, ``13``, ``14`` and ``19``, whose
latest port registers stood 39.2 to 59.5 ps after the mean. With the 20% margin the slew repair
found 469 pins (105 at the limit itself) and put in 562 buffers, and the shift session found 62
hold endpoints below its 5 ps margin and put in 30 hold buffers.

Placement, tree and global route
--------------------------------

=================================  ========================  ========================
Figure (flow)                      Build t (R18)             Build u
=================================  ========================  ========================
Slews after placement              247 pins, 1,385 buffers   621 pins, 2,206 buffers
                                   in 234 nets               in 554 nets (20% margin)
Design area after placement        105,970 um^2 (64%)        106,012 um^2 (64%)
Balance delay buffers (passes)     898, 332, 97              865, 426, 140
Port registers over 50 ps after    0 at SS and FF            0 at SS and FF
the balance, on the estimate       (worst -30.9 ps SS)       (worst +30.3 ps SS)
Global route overflow              0 (16.7%)                 0 (16.76%)
Setup at global route, before      -91.4 ps                  -85.2 ps
and after its repair, SS           -8.2 ps                   -11.5 ps
Hold at global route after repair  +9.3 ps                   -2.3 ps
Detailed route                     0 after 7 passes,         0 after 10 passes,
                                   46 min 12 s               44 min 27 s, peak 34.6 GB
=================================  ========================  ========================

The detailed route went 18,523, 2,625, 1,681, 100, 63, 26, 3, 2, 2 and 0 violations by pass.

Routed repair, round by round
-----------------------------

Each column is the flow's own timing on the extracted wires at the start of a round (``make
top-timing``, one corner a session), the last one after the second round's route:

=====================  ==============  ==============  ==============
Build u, extracted     Before round 1  After round 1   After round 2
=====================  ==============  ==============  ==============
Setup WNS, func SS     -52.2 ps        -152.7 ps       -95.3 ps
Setup TNS, func SS     -479.8 ps       -4,154.5 ps     -3,726.7 ps
Hold WNS, func FF      -11.3 ps        -2.9 ps         +3.5 ps
Hold WNS, shift FF     -11.3 ps        -2.9 ps         -0.7 ps
Hold WNS, func SS      +7.1 ps         +12.3 ps        +12.3 ps
Setup WNS, func FF     +165.1 ps       +141.9 ps       +141.2 ps
=====================  ==============  ==============  ==============

Round 1 (func, then shift)::

    Scan clock branch _18159_: 196.2 um, 3 buffers
    Clock trim: 9791 registers, mean arrival 609.6 ps at SS and 331.4 ps at FF
    Clock trim: clkdelay_130126932 taken out before par_port.data_gate.u_icg_local10, whose latest port register was 58.3 ps after the mean at SS (34.1 ps SS, 17.3 ps FF)
    Clock trim: 9 delay buffers taken out
    [INFO RSZ-0034] Found 221 slew violations.
    [INFO RSZ-0038] Inserted 204 buffers in 190 nets.
    [INFO RSZ-0094] Found 80 endpoints with setup violations.
    [INFO RSZ-0046] Found 29 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 25 hold buffers.
    Route repair: 232 cells added, 74 resized, 0 moved, 9 clock delay buffers taken out
    Route repair: mode shift
    [INFO RSZ-0046] Found 1 endpoints with hold violations.

The clock trim took out the delay buffers of the parity port's gate copies 7, 10, 11, 12 and 14
(latest port registers 52.2 to 58.3 ps after the mean), of two ``fmt_skid`` gate copies and of
two ``fmt_skid`` control registers; it kept none for the early bound. The setup repair ended at
+5.1 ps on its estimate.

Round 1's route stopped on DRT-1231 after two passes (6,127, then 225 violations), at
``u_band3/slice_pp_data[32]/D``. The retry destroyed that cell's five nets and started again,
and the router then stood at 198 violations from its sixth pass to the sixteenth, each pass
taking no time. The stage went on to round 2 as if routed. Half of the 198 were spacings and
shorts against the rails, and 32 were M1 spacings between wires and cell pins near new cells,
among them at the root multiplexer ``_36162_``. The routed repair now destroys the wires of every
signal net and cell that a leftover violation names, routes them again at most twice, and fails
if any violation is left (``route_repair_route.tcl``).

Round 1's extracted setup came out 157.8 ps worse than its estimate. On the worst path,
``bm_rcv_data[150]`` into ``rcv_skid/first_data[150]``, two HB4 hold buffers from the repair after
the tree (154 and 158 ps) were followed by a ``BUFx2`` that this round's slew repair put on the
long net (69.6 ps) and a second ``BUFx2`` (89.8 ps). The slew repair chooses its buffers without
regard to setup, and the setup repair that follows judges each new net with no wire, since the
stage keeps the extraction for the unchanged nets and has no estimate for the changed ones
(``EST-0027``).

Round 2::

    Clock trim: 9791 registers, mean arrival 609.8 ps at SS and 331.7 ps at FF
    Clock trim: 0 delay buffers taken out
    [INFO RSZ-0034] Found 36 slew violations.
    [INFO RSZ-0094] Found 106 endpoints with setup violations.
    0* |  0 |  0 | ... | -155.691 | ... | rcv_skid/first_data\[150\]$_DFF_P_/D
    final |  0 | 20 | ... |  4.029 | ... | u_band1/llr_data_gate.u_icg_local32/ENA
    [INFO RSZ-0046] Found 3 endpoints with hold violations.
    Route repair: 18 cells added, 20 resized, 0 moved, 0 clock delay buffers taken out

Its route was started by the stage with the script from before the leftover-violation retry,
stopped, and run again by hand with the committed script on the same repaired database. That
route reached zero in six passes (692, 73, 54, 10, 10, 0; 24 min 36 s, peak 34.9 GB), so the
retry did not run. The rest of the stage (extraction, timing, finish, ``make top-gds``, ``make
top-timing``) was then run by hand as ``top.mk`` gives it.

Round 2's sizing took setup from -155.7 to +4.0 ps on its estimate, and the extracted wires read
-95.3 ps. The worst path now runs from ``sts_ready`` into ``status_queue.sts_data[56]`` through
two HB4 hold buffers (105.1 and 106.9 ps), one at the input and one at the register.

Sign-off after the second round
-------------------------------

``signoff run signoff/oce_top.toml --record`` on build u's final layout after the second round
took about 23 minutes and ended::

    SIGNOFF FAIL oce_top (not signed off): 25 passed; failed: macros, clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``macros`` and ``clocks`` failed only because their ``signoff/pending`` rows no longer named a
miss (``nothing fails under the pending row ... remove the row``): the slice's LEF now agrees, and
port skew passes. DRC (3 of 3), LVS (7 of 7), routing, gate-level simulation (22 of 22), bench,
equivalence, grid, IR, levels and mutants passed. The figures against build t's run (R18):

=====================================  ===========================  ===========================
Sign-off figure                        Build t (R18)                Build u, two rounds
=====================================  ===========================  ===========================
Setup WNS func SS                      -31.8 ps (23 endpoints)      -95.3 ps (70 endpoints)
Setup WNS func TT, FF                  not recorded, +151.7 ps      +61.5 ps, +141.2 ps
Hold WNS func SS, FF                   +11.6 ps, +1.8 ps            +12.3 ps, +3.5 ps
Hold WNS shift SS, FF                  +0.7 ps, -2.3 ps (89)        +12.3 ps, -0.7 ps (1)
Slew, pins over 320 ps at SS           175, worst 505.2 ps          2, worst 527.9 ps
Port skew at SS (limit 50 ps)          56.1 ps, 32 registers over   45.2 ps, none over
Port skew at FF                        passed                       42.7 ps
Static IR drop VDD, VSS                1.43%, 1.34% (run alone)     1.55%, 1.53%
``lef/oce_slice``                      12 differences               agrees
=====================================  ===========================  ===========================

- The two slew pins are the root multiplexer's select: the ``INVx1`` at the ``test_mode`` pin
  (``_36160_/Y``, 435.1 ps) drives the multiplexer's ``A2`` 199 um away (527.9 ps). ``test_mode``
  is constant in both modes, so no repair sees the net.
- All 70 setup misses end at input registers (60 from ``sts_ready`` into the status queue, 10 from
  ``bm_rcv_data`` into ``rcv_skid``), and every one of their paths holds an HB cell (74 in all).
- The one shift hold miss is ``fmt_wr_data[114]`` into ``fmt_skid/second_data[114]`` (-0.7 ps at
  FF), which the second round's shift session had repaired to its 5 ps margin on the estimate.
- The record wrote the run's 17 figures to ``runs/signoff.csv``.

Third round
-----------

The routed repair then gained the hold trim (``flow/oce_top/hold_trim.tcl``): it takes out each
HB cell on a path that misses setup at SS where every hold check through it keeps 5 ps at FF
without it, and the hold repair after it keeps 10 ps of setup. The root multiplexer's inputs are
buffered every 60 um like the scan clock's branch. A third round, with these scripts, ran by hand
from the second round's route and extraction, as ``top.mk`` runs a round::

    Root multiplexer input A1: 81.8 um from wire25627, 1 buffers
    Root multiplexer input A2: 199.2 um from _36160_, 3 buffers
    Hold trim: 70 endpoints miss setup, with 9 HB cells on their paths
    Hold trim: hold34617 taken out, hold 45.4 ps through it less its 34.6 ps
    Hold trim: hold34326 kept, hold 38.6 ps through it, 35.6 ps of it its own
    Hold trim: 7 HB cells taken out
    [INFO RSZ-0094] Found 3 endpoints with setup violations.
    Route repair: 6 cells added, 1 resized, 0 moved, 0 clock delay buffers and 7 hold buffers taken out
    Route repair: mode shift
    Route repair: 1 cells added, 0 resized, 0 moved, 0 clock delay buffers and 0 hold buffers taken out

Its route reached zero in seven passes (99, 31, 27, 5, 4, 4, 0; 23 min 40 s, peak 32.5 GB). The
extracted wires then read setup -90.1 ps at SS (TNS -3,446.1 ps), hold +5.4 ps at FF in func and
+1.1 ps in shift. Sign-off's timing checks alone on that final layout (``signoff run
signoff/oce_top.toml --only electrical,slack,clocks``, stopped during ``clocks``) passed
``electrical`` (no pin over the slew limit) and all of ``slack`` but setup at SS::

    fail setup/func/SS: -0.090052 ns (at least 0), sts_ready to status_queue.count[1]$_SDFF_PP0_/D; 59 of 21624 endpoints miss, by 3.446 ns in all

The worst path again ran through an HB4 at the ``sts_ready`` input, ``hold34624``, which was not
there after the func session. Reading the databases of each step showed where both came from::

    5_4_round2_func.odb ['hold34598']
    5_4_round2.odb ['hold34617', 'hold34598']
    5_4_round3_func.odb ['hold34598']
    5_4_round3.odb ['hold34624', 'hold34598']

The shift session added each of them. It times shift alone, whose 10 ns period leaves every path
setup to spare, so it put 105 ps on an input that func needs for setup, to mend a shift hold miss
of a few picoseconds. The func session now lists the nets of every path within 50 ps of missing
func setup at SS (``5_4_func_setup_guard.txt``), the shift session may not buffer them
(``set_dont_touch``), and it keeps the HB cells barred, so that a shift hold miss takes a plain
buffer.

Fourth round
------------

A fourth round with the guard ran by hand from the third round's route and extraction, first in
a folder of its own (its databases and logs were then copied into build u's folders and its
route run there)::

    Hold trim: 59 endpoints miss setup, with 2 HB cells on their paths
    Hold trim: hold34624 taken out, hold 44.1 ps through it less its 34.6 ps
    Hold trim: hold34326 kept, hold 37.2 ps through it, 35.6 ps of it its own
    final |  0 |  0 |  0 |  0 |  0 | +0.0% |  1.417 | ... | u_band1/llr_data_gate.u_icg_local32/ENA
    [WARNING FLW-0927] 10 setup paths within 50 ps could not be read, and their nets are not guarded from shift's hold repair.
    Route repair: 2702 nets within 50 ps of missing func setup at SS, kept from shift's hold repair
    Route repair: mode shift
    Route repair: 2702 nets kept from shift's hold repair
    [INFO RSZ-0046] Found 3 endpoints with hold violations.
    Route repair: cells added by master: BUFx2_ASAP7_75t_R 1

Ten of the paths could not be read to their end (``get_property`` met a null point), so their
nets may be only partly guarded; the warning now says so. The guard's first version stopped on
the same null point, and the session was run again. (The fifth round found the cause: a port's
pin gives a NULL net.)

The fourth round's route reached zero in six passes (36, 36, 36, 11, 11, 0; 24 min 31 s, peak
32.3 GB), and the extracted wires read:

=====================  ==============  ==============  ==============
Build u, extracted     After round 2   After round 3   After round 4
=====================  ==============  ==============  ==============
Setup WNS, func SS     -95.3 ps        -90.1 ps        -7.7 ps
Setup TNS, func SS     -3,726.7 ps     -3,446.1 ps     -8.1 ps
Hold WNS, func FF      +3.5 ps         +5.4 ps         +5.0 ps
Hold WNS, shift FF     -0.7 ps         +1.1 ps         -0.5 ps
Setup WNS, func FF     +141.2 ps       +141.5 ps       +163.9 ps
=====================  ==============  ==============  ==============

Two endpoints still miss setup, ``status_queue.count[1]`` (-7.7 ps) and
``status_queue.sts_data[24]`` (-0.4 ps), both from ``sts_ready``::

    550.0 1172.8 v input external delay
     29.7 1207.2 v hold34625/Y (BUFx2_ASAP7_75t_R)
    106.2 1427.1 v hold34326/Y (HB4xp67_ASAP7_75t_R)
     -7.7   slack (VIOLATED)

``hold34326`` is the HB4 that the hold trim kept, since hold through it would keep only 1.6 ps
without it. ``hold34625`` is the plain buffer that the fourth round's shift session put on the
``sts_ready`` port net: the guard listed the nets that a cell drives on each path, and so missed
the input port's own net. It now lists every net of the path. Shift hold misses by 0.5 ps at FF on
``fmt_skid/second_data[114]`` from ``fmt_wr_data[114]``.

Sign-off after the fourth round
-------------------------------

``signoff run signoff/oce_top.toml --record`` on build u's final layout after the fourth round
took about 25 minutes and ended::

    SIGNOFF OPEN oce_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record
    fail setup/func/SS: -0.007688 ns (at least 0), sts_ready to status_queue.count[1]$_SDFF_PP0_/D; 2 of 21624 endpoints miss, by 0.008097 ns in all
    fail hold/shift/FF: -0.00046 ns (at least 0), fmt_wr_data[114] to fmt_skid/second_data[114]$_DFF_P_/D; 1 of 21623 endpoints miss, by 0.00046 ns in all

Every other check passed, among them DRC, LVS, routing, gate-level simulation, equivalence,
electrical, clocks (port skew 44.5 ps), grid, IR (1.55% VDD, 1.53% VSS), macros and levels.
Setup is +118.3 ps at TT and +163.9 ps at FF, hold in func +5.0 ps at FF. The run wrote its
figures to ``runs/signoff.csv``. The guard of the port net and a fresh round have not been run
since.

Fifth round
-----------

A fifth round ran by hand from the fourth round's route and extraction, with the guard listing
every net of each path (commit 159fd8e), in a folder of its own; its databases and logs were
copied into build u's folders and its route, extraction, timing, finish and GDS ran there at 8
threads (``round5.sh``-style, as the fourth round). Its first two tries stopped and showed three
more faults of the routed repair, each now fixed in ``flow/oce_top``:

- The hold trim could not edit a cell on a net that the fourth round's shift session had marked
  ``set_dont_touch``: the flag stays in the database (``[ERROR ODB-0372] Attempt to disconnect
  iterm _26494_/C of dont_touch net net34325``). The shift session now clears the flags before
  it writes, and the func session clears the last round's list first.
- With that fixed, the guard read 910 of the paths within 50 ps as unreadable
  (``[WARNING FLW-0927] 910 setup paths within 50 ps could not be read to their end``) and
  listed 666 nets. A probe on the same database found the cause: the pin of a port, where every
  input path starts, gives a NULL net, and its name then failed. The guard now takes the port's
  net from the port, and an unread path stops the stage (``FLW-0927`` is an error). On the same
  database it then listed 3,216 nets with none unread.
- The hold trim now swaps a cell that it cannot take out for the smallest HB cell that keeps
  its 5 ps margin. The fifth round did not need it (``hold34326`` now kept 14.0 ps without
  itself and was taken out); a probe with the margin raised to 20 ps swapped it::

      Hold trim: hold34326 swapped from HB4xp67_ASAP7_75t_R to HB1xp67_ASAP7_75t_R, hold 25.1 ps through it, was 49.6 ps

The shift session's margin was raised to 10 ps (``TOP_ROUTED_SHIFT_HOLD_MARGIN``). The round
that ran::

    Route repair: 2702 nets of the last round's guard list made free again
    Hold trim: 3 endpoints miss setup, with 1 HB cells on their paths
    Hold trim: hold34326 taken out, hold 49.6 ps through it less its 35.6 ps
    Route repair: 3216 nets within 50 ps of missing func setup at SS, kept from shift's hold repair
    Route repair: 0 cells added, 2 resized, 0 moved, 0 clock delay buffers and 1 hold buffers taken out
    Route repair: mode shift
    Route repair: 3216 nets kept from shift's hold repair
    [INFO RSZ-0046] Found 8 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |   3.594 |   0.000 | status_queue.count[1]$_SDFF_PP0_/D
    Route repair: 8 cells added, 0 resized, 0 moved, 0 clock delay buffers and 0 hold buffers taken out

Its route reached zero in six passes (50, 21, 21, 2, 2, 0; 23 min 35 s, peak 31.6 GB). The
extracted wires (``make top-timing``, one corner a session) read:

=====================  ==============  ==============
Build u, extracted     After round 4   After round 5
=====================  ==============  ==============
Setup WNS, func SS     -7.7 ps         +2.5 ps
Setup TNS, func SS     -8.1 ps         0
Hold WNS, func FF      +5.0 ps         +5.6 ps
Hold WNS, func SS      +12.3 ps        +12.3 ps
Hold WNS, shift FF     -0.5 ps         +0.1 ps
Setup WNS, func FF     +163.9 ps       +164.5 ps
=====================  ==============  ==============

The worst setup endpoint is now ``u_band1/llr_data_gate.u_icg_local32/ENA`` (+2.5 ps at SS).
Shift hold at FF kept the fourth round's order (``fmt_skid/second_data[114]`` +0.1 ps, then
+2.3 ps and +2.5 ps on other ``fmt_skid`` inputs): the shift session had not seen them. It had
loaded both corners, so the port budgets counted from the SS reference register, and it had read
the sequential libraries with the clock gates' condition, which with ``scan_en`` held high is
decided by case analysis, so OpenSTA passed no clock through the local gates and the registers
behind them were not timed. Sign-off and ``final_timing.tcl`` time one corner a session with the
condition stripped. The shift session now does the same (fast corner alone,
``drop_gate_condition``). Run on the fifth round's route (func and shift sessions only, not
routed), it saw what final timing sees::

    [INFO RSZ-0046] Found 55 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |   0.105 |   0.000 | fmt_skid/second_data[114]$_DFF_P_/D
        final |       0 |      20 |            0 |    +0.0% |  10.046 |   0.000 | fmt_skid/second_data[233]$_DFF_P_/D
    Route repair: 36 cells added, 0 resized, 0 moved, 0 clock delay buffers and 0 hold buffers taken out

That session's result was not routed; build u's final layout is the fifth round's.

Sign-off after the fifth round
------------------------------

``signoff run signoff/oce_top.toml --record`` on build u's final layout after the fifth round.
Its first try failed on the pending row of the fourth round's misses alone (``fail pending/*:
nothing fails under the pending row oce_top:slack: remove the row``, every timing check passed);
the row was removed, that run stopped, and the run made again ended (about 28 minutes)::

    PASS  slack        36 of 36 items passed, 194 s
    PASS  ir           2 of 2 items passed, 700 s
    PASS  clocks       10 of 10 items passed, 1082 s
    PASS  drc          3 of 3 items passed, 1164 s
    SIGNOFF PASS oce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ==============  ==============  ==============
Sign-off, build u      SS              TT              FF
=====================  ==============  ==============  ==============
Setup, func            +2.5 ps         +115.9 ps       +164.5 ps
Hold, func             +12.3 ps        +11.7 ps        +5.6 ps
Setup, shift           +216.6 ps       +407.6 ps       +514.1 ps
Hold, shift            +12.3 ps        +11.7 ps        +0.1 ps
=====================  ==============  ==============  ==============

The worst setup path is ``llr_skid/read_pointer`` to ``u_band1/llr_data_gate.u_icg_local32/ENA``
at SS, the worst hold ``fmt_wr_data[114]`` to ``fmt_skid/second_data[114]`` at FF in shift.
Port skew is 43.7 ps (at most 50), clock skew 91.1 ps, IR drop 1.552% on VDD (10.9 mV at
``clkbuf_5_18_0_clk_root``) and 1.529% on VSS, power 200.66 mW. The record wrote the run's 17
figures to ``runs/signoff.csv``. The margins are thin (0.1 ps of shift hold at FF): the fifth
round's shift session had not timed the registers behind local gates, which the session now
does; a round with that session has not been routed.

The project's own checks on the same final layout and sign-off runs:

- ``make layout-figures``: PASS; 54,649 standard cells, 4,724 SLVT (8.64%), ``stream_arbiter``
  0.91% taken, outline 501.714 x 336.690 um (1.49:1), channels 1.19 to 2.16 um.
- ``make ir-sum``: PASS; VDD 0.4146% + 1.552% = 1.967%, VSS 0.4687% + 1.529% = 1.997% (at most 3%).
- ``make scan-sim-top``: ``PASS: 8 chains of oce_top flushed`` through the final netlist, each
  slice through R13b's.
- ``make flat-timing`` (R13b's and this run's netlists and parasitics): fails on two classes::

      flat timing: top to slice setup WNS -8.0 ps TNS -8.0 ps over 1268 endpoints, 1 negative: FAIL
      flat timing: top to slice hold WNS -0.9 ps TNS -0.9 ps over 1268 endpoints, 2 negative: FAIL

  The setup miss is func at SS from ``scan_in[3]`` to ``u_slice1/min_sum.magnitude_stage5[56]``'s
  scan input: an HB4 at the input (108.9 ps), the port's ``BUFx2`` driving 20.4 fF to the slice
  pin (103 ps of slew), then the slice's own ``BUFx2`` input buffer at that slew (122.0 ps) and
  two repeaters. The top's sign-off times the same path to the slice pin on the slice's Liberty
  view and passes it. The hold miss is at FF in both modes, from ``u_band1/slice_pp_data[18]``
  to ``u_slice1/command_data[18]`` (-0.9 ps; the slice's 6 ps margin at its input registers did
  not cover it). Slice to top holds +23.6 ps at FF and +56.0 ps at SS, and setup everywhere else
  has at least +165 ps. Not fixed in this build.
- HB delay cells on the final layout: 6,650 of 54,655 cells (a count of the masters named
  ``HB*`` on ``6_final.odb``, fill and taps left out).

ECO 2 on build u (B0 top)
-------------------------

``make b0-top-synth`` and ``make b0-top-eco`` ran ECO 2 on build u's fifth-round route (its
``5_route.odb``, the database that the finish stage read), with R17's B0 slice views::

    ECO 2: registers removed: {scheduler.arbiter.last_recovery$_SDFFE_PP0P_}
    ECO 2: removed 8 cells: {scheduler.arbiter.last_recovery$_SDFFE_PP0P_} _38349_ wire27270 _38347_ _38348_ wire27182 wire27188 wire27183
    ECO 2: density after: 3.3% (4.87 of 146.31 um^2)
    ECO 2: 47 cells added, 8 removed, 0 resized, 0 moved
    ECO 2: cells added or moved: 47, limit 400
    ECO 2: scheduler.arbiter.recovery_wait\[0\]$_SDFFE_PP0P_: clock net clkdelay_net_52726157 (5 pins) from clkdelay_52726158 (BUFx4_ASAP7_75t_L), fed by clkdelay_52626157 on clkdelay_net_52626156
    ECO 2: scheduler.arbiter.recovery_wait\[0\]$_SDFFE_PP0P_: scan chain from scan_in[7], scan input from rbd_port.out_data\[131\]$_DFF_P_, scan output to {scheduler.arbiter.recovery_wait\[1\]$_SDFFE_PP0P_}
    ECO 2: 71 nets to route again

The four new flip-flops joined the old flip-flop's clock net and took its place in chain 7. The
global route's estimate reads -14.6 ps of setup at SS on the base and on B0 alike (the base's
extracted wires meet it). ``make b0-top-route``'s detailed route of the changed nets reached
zero in six passes (550, 59, 54, 8, 8, 0; 24 min 41 s, peak 33.4 GB, 8 threads). Its extracted
wires, timed before any repair round, read setup +2.2 ps at SS and +166.6 ps at FF, hold +12.2 ps
at SS and +6.2 ps at FF in func and +1.0 ps at FF in shift. The first repair round had started
(its func session) when this was read; it was stopped, and the B0 top now runs no repair round
unless ``B0_TOP_REPAIR_ROUNDS`` asks for one, since a round reworks the frozen top. The repair
stage with no round (extraction and timing) and ``make b0-top-final`` then wrote the final
database, netlist, parasitics and GDS; its final timing reads the same figures.

``signoff run signoff/oce_top_b0.toml --record`` on that B0 top (20 minutes) ended::

    PASS  frozen       7 of 7 items passed, 150 s
    FAIL  macros       10 of 11 items passed, 161 s
            fail lef/oce_slice: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, the obstructions on SLVTN and 7 more
    FAIL  electrical   7 of 13 items passed, 165 s
            fail slew/func/SS: 1 pins over; worst eco2_58/A 0.3657 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 166 s
    PASS  gatesim      24 of 24 items passed, 385 s
    PASS  drc          3 of 3 items passed, 1189 s
    SIGNOFF FAIL oce_top_b0 (not signed off): 28 passed; failed: macros, electrical; not applicable: antenna, rebuilt, faults, record

Both misses came from the ECO script, and both are fixed there:

- The B0 top's database carried the base slice's LEF, since the ECO starts from the base's
  database; the B0 slice's abstract has every obstruction 0.102 um taller (to y 143.609 um
  against 143.507 um in the slice's frame). Reading the B0 LEF as a second library and swapping
  the four slices to it was not enough (the check still found the base's master by name); with
  the base's master and library deleted after the swap, ``signoff run ... -D b0_stage=swaptest
  --only macros`` on a database changed that way passed (``PASS  macros  11 of 11``). The ECO
  script now does this before anything else, so the ECO route sees the B0 obstructions.
- ``eco2_58/A`` is fed by ``eco2_tap_76``, a ``BUFx4`` beside its driver at x 472 um, over
  221 um to the arbiter (366 ps of slew at SS). Each tap now gets a repeater every 60 um on the
  line to the arbiter: 22 repeaters on 10 taps, 69 cells added in all, 8 removed, 0 moved.

The ECO ran again with both changes on the same base database::

    ECO 2: the 4 slices now take their LEF from /work/main/build/oce_slice/results/asap7/oce_slice/b0/oce_slice.lef
    ECO 2: buffer eco2_tap_88 on net22693, 225.0 um from the arbiter, for 1 loads, 3 repeaters
    ECO 2: 69 cells added, 8 removed, 0 resized, 0 moved
    ECO 2: cells added or moved: 69, limit 400
    ECO 2: 93 nets to route again

Its route (``make b0-top-route``) reached zero in six passes (544, 61, 53, 8, 8, 0; 24 min 51 s,
peak 33.9 GB). Timed before any repair round, its extracted wires met setup (+2.3 ps at SS) and
func hold (+5.2 ps at FF), but shift hold at FF missed by 0.1 ps on
``fmt_skid/second_data[114]``, the endpoint that the base holds by 0.1 ps. The B0 finish that had
started on it was stopped. A full repair round would rework the frozen top (its func session
trims clock and hold buffers, repairs slews and resizes), so the routed repair gained
``TOP_REPAIR_HOLD_ONLY``: the func session then only writes the guard list of func's
setup-critical nets, and the round mends shift's hold alone. The B0 top now runs one such round
(``B0_TOP_REPAIR_ROUNDS`` 1)::

    Route repair: 3351 nets within 50 ps of missing func setup at SS, kept from shift's hold repair
    Route repair: 0 cells added, 0 resized, 0 moved, 0 clock delay buffers and 0 hold buffers taken out
    Route repair: mode shift
    [INFO RSZ-0046] Found 56 endpoints with hold violations.
    Route repair: 37 cells added, 0 resized, 0 moved, 0 clock delay buffers and 0 hold buffers taken out

Its route reached zero in six passes (169, 31, 30, 2, 2, 0; 23 min 41 s, peak 33.1 GB). After
``make b0-top-final`` the B0 top's final timing (one corner a session) reads:

=====================  ==============  ==============
B0 top, final          SS              FF
=====================  ==============  ==============
Setup, func            +1.2 ps         +165.6 ps
Hold, func             +12.2 ps        +7.2 ps
Setup, shift           +217.5 ps       +514.8 ps
Hold, shift            +12.2 ps        +7.2 ps
=====================  ==============  ==============

``signoff run signoff/oce_top_b0.toml --record`` on that B0 top (about 22 minutes) ended::

    PASS  macros       11 of 11 items passed, 163 s
    PASS  frozen       7 of 7 items passed, 174 s
            note: clock_tree: frozen.except allows 5 changes
            note: placement: frozen.except allows 8 changes
    PASS  electrical   13 of 13 items passed, 186 s
    PASS  slack        36 of 36 items passed, 188 s
    PASS  gatesim      24 of 24 items passed, 416 s
    SIGNOFF PASS oce_top_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures: 106 cells added, 8 removed, 0 moved and 0 resized against build u (at most 400
added or moved); setup +1.2 ps at SS (``llr_skid/read_pointer`` to
``u_band1/llr_data_gate.u_icg_local32/ENA``, as the base), +116.7 ps at TT and +165.6 ps at FF;
hold +12.2 ps at SS and +7.2 ps at FF in both modes; port skew 45.0 ps; IR 1.552% VDD and 1.528%
VSS; power 200.41 mW; the bench's recovery wait 8 write turns (1,091 cycles). The record wrote
its 23 figures to ``runs/signoff.csv``. On the same B0 layouts and sign-off runs:

- ``make b0-top-scan``: ``PASS: 8 chains of oce_top flushed``, through the B0 netlist, each
  slice through the B0 slice's.
- ``make b0-top-checks``: layout figures PASS (54,747 cells, 4,731 SLVT, 8.64%;
  ``stream_arbiter`` 3.33% taken); IR sum PASS (1.967% VDD, 1.997% VSS); flat timing fails as
  the base's does, on the same two classes: top to slice setup -5.3 ps at SS in func on one
  endpoint (whole design TNS -5.8 ps), and hold -1.0 ps at FF on two top-to-slice endpoints.
