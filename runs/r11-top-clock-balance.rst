R11: top clock balance at both corners
======================================

Builds j to n of ``oce_top`` repeat the clock tree stage of build i (R8) with a new balance,
scan-enable repair and hold placement, and run the top's global route. Builds j, k, m and n start
from build i's placement. Build l is placed again from build i's floorplan, with the stream
arbiter's region added. No detailed route was run. Each stage ran at 2 threads, build n's tree at 4.

=====  ====================================================================================
Build  What it ran
=====  ====================================================================================
j      first form of the two-corner balance (98th percentile targets, two passes), scan_en
       released before repair
k      final balance, scan_en released, hold delay moved from the input pins to the registers
l      as k, placed again with the stream arbiter's region and the scan output buffers
m      as k, with the repair run again after the move
n      final balance and scan_en released, no hold move: the flow as committed
=====  ====================================================================================

Every figure at global route below comes from one session per build and mode, outside the flow,
that reads the global-route database, routes it again with the flow's own reserve
(``flow/oce_top/route_reserve.tcl``), reads parasitics from that route and times both corners.
Register arrivals are read as sign-off's port-budget code reads them (``/opt/signoff/sdc.tcl``,
midway between early and late), over the 4,477 port registers that sign-off counted in R8.
These figures rest on the global route's parasitics, not on an extraction, so they are not
sign-off's. On build i the session finds no port register more than 50 ps from the mean, where
sign-off on the routed layout found 41 (R8). Compare them only with each other.

Clock balance at both corners
-----------------------------

R8 traced the ``fmt_wr_`` setup misses to a balance computed at SS alone, with its delay buffers
at the load on long wires. ``flow/oce_top/clock_balance.tcl`` now reads each sink's arrival at
both corners (the late arrival at SS and the early one at FF), and gives a shared branch no more
delay than either corner allows. A register pin gets the count that brings it nearest its target
at the worse corner. The fast target is the median of what a delay chain that brings each
register to the slow target would give it at FF, so that one count suits both corners. Each
delay buffer now stands at its driver and drives the wire, so the wire's delay is small against
the buffer's at either corner. One delay buffer of the chain takes 28 ps at SS and 14.5 ps at FF
(the mean over build i's 1,199 was 30.3 and 15.6 ps).

Build j used the 98th percentile at each corner as its target and two passes. The fast target
then sat too early, so the fast corner held the slow one back. Build k's log, on the flow's own
placement estimates::

    Clock balance after the tree, slow: 4477 port registers, 800 more than 50 ps from the mean, worst crossing.stage_north\[412\]$_DFF_P_ at +81.9 ps
    Clock balance after the tree, fast: 4477 port registers, 159 more than 50 ps from the mean, worst crossing.stage_north\[412\]$_DFF_P_ at +67.3 ps
    Clock balance target: 678.2 ps slow, 370.3 ps fast
    Clock balance after pass 3 (209 delay buffers), slow: 9791 register sinks from 638.2 to 724.1 ps, mean 681.8, 2% to 98% 649.4 to 715.0
    Clock balance after pass 3 (209 delay buffers), slow: 4477 port registers, 0 more than 50 ps from the mean, worst llr_skid/count\[0\]$_SDFF_PP0_ at +42.0 ps
    Clock balance after pass 3 (209 delay buffers), fast: 9791 register sinks from 343.0 to 390.3 ps, mean 365.4, 2% to 98% 350.5 to 382.2
    Clock balance after pass 3 (209 delay buffers), fast: 4477 port registers, 0 more than 50 ps from the mean, worst llr_skid/count\[0\]$_SDFF_PP0_ at +24.9 ps

At global route the same tree is up to about 15 ps further apart, because the balance reads
placement estimates and the routed clock wires are longer. Build k then has 43 port registers
more than 50 ps from the mean at SS, worst ``llr_skid/second_data[0]`` at +55.5 ps.

Scan enables of the local clock gates
-------------------------------------

``post_cts.tcl`` read the SDC again with ``flow_scan_enable_free`` set, but ``read_sdc`` only adds
to the placement's constraints, which still held ``scan_en`` at 0. The scan-enable nets were
therefore constants, and repair left every gate copy on its original's buffered net (70 loads on
one BUFx12f). The script now releases ``scan_en`` before the repair, which buffers those nets
again::

    final |     +0.0% |       6 |     226 |            69 |         0

scan_out[0] and scan_out[1] had no port buffer: the RTL ties the scan outputs, and the placement's
repair buffered only the long ones. ``port_buffers.tcl`` now puts a buffer at each tied scan
output before the chains are stitched, and the stitching moves the chain onto its input. In
build l's placed database all eight scan outputs are driven by a BUFx2 at the pin.

Hold buffers
------------

The repair after the tree buffers the first net of a violating path that has setup slack to
spare, midway between that net's driver and the next pin. For an input that is the stub from the
pin to its port buffer, so the delay went to the pin edge. Builds k, l and m held the stubs
during the repair and then moved the hold buffers behind each port buffer to the registers that
they feed (3,244 in build k). Hold buffers by what their chain ends on, in the tree database:

===================================  ===========  ===========
Chain ends on                        Build i      Build k
===================================  ===========  ===========
a scan input (SI)                    5,659        5,599
a register's data input              1,504        3,244
other logic (before a port buffer)   1,946        108
All hold buffers                     9,109        8,951
Within 10 um of the west edge        809          350
Within 10 um of the east edge        747          499
===================================  ===========  ===========

The total hardly falls, because about 5,600 of the hold buffers sit on scan joins, where the
chain's next flop shares the clock leaf of the one before it and the 5% derate on about 400 ps of
latency at FF outweighs the clock-to-output delay.

Moving a chain to its registers takes delay out of it, since the port buffer now drives the long
wire. The flow's check after the move read +5.9 ps, but at global route build k misses hold by
38.7 ps at SS and 31.5 ps at FF on the ``rcv_skid`` inputs. Build m ran the repair again after the
move, with the stubs still held. It found 277 endpoints inside the 15 ps margin and inserted no
buffer, and at global route it still misses by 25.8 ps at FF on the same inputs. The cause of the
loss between the flow's estimate and the global route was not traced. The move is therefore not
in the flow, and build n is the flow as committed.

Stream arbiter region
---------------------

``regions.tcl`` adds the ECO 2 region ``stream_arbiter`` with its group: the arbiter's flop,
found by name under ``scheduler.arbiter``, and the gates that feed only that flop. Synthesis
merged the arbiter's other gates into the scheduler's logic, so the group holds 4 cells. The
region is 12 x 12 um where the band crosses the spine, with a partial blockage at 45%::

    Region stream_arbiter: x 244.84 to 256.88 um, y 162.27 to 174.42 um, 4 cells, density cap 45%

Detailed improvement takes any blockage as full, and then found no site for the region's own
cells::

    [ERROR DPL-0400] Detailed improvement internal error: Unable to assign single height cell to segment.

``pre_detail_place.tcl`` therefore removes the partial blockage after global placement and
keeps the region. The placer keeps other cells out of a region, so build l's placed region holds
only its 4 cells: 0.7 of 146.3 um^2 (0.4%), with 145.7 um^2 free.

Results
-------

At global route, func mode (the session described above):

=================================  ============  ============  ============  ============  ============
Figure                             Build i (R8)  Build k       Build m       Build l       Build n
=================================  ============  ============  ============  ============  ============
Setup WNS at SS (ps)               -96.5         -110.6        -101.0        -95.2         -103.1
Setup TNS at SS (ps)               -12,461.4     -9,116.1      -9,383.4      -11,825.6     -9,422.4
Hold WNS at SS (ps)                +0.6          -38.7         -27.2         -22.4         -15.2
Hold WNS at FF (ps)                -2.3          -31.5         -25.8         -76.2         -13.0
Hold TNS at FF (ps)                -3.3          -1,500.9      -1,479.6      -4,001.8      -110.7
Port registers over 50 ps, SS      0             43            43            0             43
Port registers over 50 ps, FF      0             0             0             169           0
Worst port register, SS (ps)       -45.7         +55.5         +56.7         +42.5         +53.3
Worst port register, FF (ps)       +24.3         +38.3         +38.8         +55.9         +37.4
Gate SE pins over 320 ps           215 of 606    44 of 606     30 of 606     6 of 707      12 of 606
Worst gate SE slew (ps)            2,189.5       402.4         403.3         330.6         391.6
Hold buffers                       9,109         8,951         9,097         8,907         8,924
Balance delay buffers              1,199         1,559         1,559         1,949         1,559
Global-route overflow              0             0             0             0             not read
=================================  ============  ============  ============  ============  ============

Build j, with the first form of the balance, reached -130.0 ps of setup at SS and 169 port
registers over 50 ps at SS. Build l with the repair run again after the move (as m) gave -76.0 ps
of hold at FF and 342 port registers over 50 ps at FF, worst ``par_port.out_side[11]`` at +59.0 ps,
which the flow's balance had put at +33.6 ps. Build n was timed on its tree database, routed
again in the same session, since there was no time for its own global-route stage, so its
overflow was not read. Against build i, build n buffers the scan enables and keeps both corners
of the balance in view in the flow, but at global route it is 6.6 ps worse in setup at SS, 10.7 ps
worse in hold at FF, and has 43 port registers over 50 ps at SS where build i had none on this
basis. The balance reads placement estimates, and the global route moves the port registers'
arrivals by up to about 15 ps against them. A balance that reads the routed clock wires, after a
clock-net global route, is the next step.

Not done
--------

No detailed route, extraction or sign-off run was made, so no figure here is sign-off's. The
shift mode was timed at global route on builds i and k only: hold at FF -10.3 and -6.6 ps,
setup at SS +40.9 and +103.9 ps. Build l's hold miss at ``fmt_skid/count[0]`` (-57.0 ps in the flow) was left by the repair
after the tree, which could not fix it within the setup margin. The setup misses at SS, worst
``u_band0/ext_data[32]`` in build k and ``par_port.expected`` in build i, were not traced.
