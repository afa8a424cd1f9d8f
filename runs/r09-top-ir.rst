R9: top power grid and IR drop
==============================

R8's sign-off run of ``oce_top`` read a static drop of 2.07% on VDD and 3.18% on VSS against the
top's 2% share, and the IR sum gave 3.64% on VSS against 3%. R9 rebuilds the top's grid in a copy
of R8 build i's routed database (``6_final.odb``, its VDD and VSS wiring and pins removed and
``flow/oce_top/pdn.tcl`` run again) and runs ``signoff run --only ir`` on it with the slice's R5
report in place, so the slices count with their 40.02 mW as in R8. The signal wiring is R8's, so
the new straps overlap some of it. The figures below are therefore the grid's on R8's routing and
power, and the next full run of the top gives the figure that counts.

The VSS landing
---------------

R8 reported the worst VSS drop at a slice itself::

    fail drop/VDD: 2.0731 % (at most 2), 14.5 mV at clkload299 (326.106, 330.75)
    fail drop/VSS: 3.1759 % (at most 2), 22.2 mV at u_slice3 (413.964, 74.007)

The slices' nodes read 5.9 to 10.7 mV on VDD and 18.8 to 22.2 mV on VSS. Each strap of either net
crosses the same M6 pins with the same vias, so the difference lay in where the current entered.
R8's current reports (``ir/VDD.current.csv`` and ``ir/VSS.current.csv``) show each slice's current
leaving its M6 pins on the slice's centre line (x 413.964 for slice 3), straight up the centre VDD
strap, while on VSS it ran along M6 to the straps 10 um either side::

    M6,413.9640,84.4230,M7,413.9640,84.1400,4.330e-03
    M6,403.9640,144.2070,M6,413.9640,144.2070,1.264e-03
    M6,413.9640,144.2070,M6,423.9640,144.2070,1.259e-03

Sign-off treats a hardened slice as the current of each M6 pin drawn at the pin's middle, which
is the slice's centre line. The landing had VDD there and VSS halfway between, so about 1 mA ran
through 10 um of M6 each way on every VSS pin. Two VSS straps now stand 1.344 um either side of
the centre VDD strap, and the slices' VSS nodes read 5.7 to 12.7 mV.

The spine's rail ends
---------------------

VDD's worst point was a clock buffer among the crossing's north stage, 2.3 um from slice 1's pin
edge. The last M7 pair stood 9.4 um from that edge and the first 3.4 um from the west
slices' edge, so the rails of those rows were fed from one side only, and they dropped from
6.5 mV at the strap to 14.5 mV at the edge. The pairs are now centred in the spine, 2 um from each
pin edge. An even count of pairs (``ir_b``) left the status memories' pin channel with no strap of
either net, and the rows above memory 1 then failed::

    fail drop/VSS: 3.1209 % (at most 2), 21.8 mV at clkbuf_leaf_202_clk_root (259.686, 85.32)

An odd count puts the middle pair in the channel. That gives 15 pairs about 10.65 um apart where
10.8 um gave 14.

M8 and M9
---------

The worst points were then the slices whose centre line lies 25 um from the nearest bump column
of a net (slice 0 on VDD, slice 3 on VSS), since the slices' centre lines are six and a half bump
pitches apart. The current spreads from there through M8 and M9. The pairs now stand 7.2 um apart
for 10.8, the closest that their 2 um spacing allows, with the same 1.6 um straps. The bumps are
unchanged, and ``flow/oce_top/bumps.tcl`` gives 900 feed points a net for 600 from the new straps.
The same points come from the grid built on the floorplan database (2_3_floorplan_tapcell.odb),
so the table in ``signoff/oce_top.toml`` holds for the next run. The last run ended::

    PASS  ir           2 of 2 items passed, 892 s
            note: static, with ideal supplies: VDD at the 900 points of power.sources; VSS at the 900 points of power.sources
    Worstcase IR drop: 7.89e-03 V
    Percentage drop  : 1.13 %
    Worstcase IR drop: 9.57e-03 V
    Percentage drop  : 1.37 %

and the IR sum with the slice's R5 report::

    ir sum: VDD: oce_slice 0.4147 % + ir_e 1.128 % = 1.543 %, at most 3 %: ok
    ir sum: VSS: oce_slice 0.4634 % + ir_e 1.368 % = 1.831 %, at most 3 %: ok
    ir sum: PASS

The IR sum now also holds each level to its share (1% and 2%), which R8's VDD failed at 2.07%
with a sum of 2.49%.

==========================================  ======  ======  =======  =======  ================
Grid on R8 build i's routing                VDD     VSS     VDD sum  VSS sum  worst point
==========================================  ======  ======  =======  =======  ================
R8 as built                                 2.07%   3.18%   2.49%    3.64%    slice 3 (VSS)
VSS flanks, 15 pairs at 0.97 um (``ir_a``)  1.53%   1.81%   1.94%    2.27%    slice 3 (VSS)
VSS flanks, 14 pairs at 6.4 um (``ir_b``)   1.53%   3.12%   1.94%    3.58%    above memory 1
VSS flanks, 15 pairs at 2 um (``ir_d``)     1.53%   1.81%   1.94%    2.27%    slice 3 (VSS)
M8 and M9 at 7.2 um as well (``ir_e``)      1.13%   1.37%   1.54%    1.83%    above memory 1
==========================================  ======  ======  =======  =======  ================

Track cost
----------

An M7 strap of 0.544 um takes about 10 of the 64 nm tracks. The two VSS flanks take about 20 of a
slice's 2,674 M7 tracks, near its centre line and 85 um from its pin edge. The spine holds one pair
more than before, about 20 more of its 2,422 tracks, and its outer stacks now stand 2 um from the
pin edges where R8's stood 3.4 um (west) and 9.4 um (east), so the clear width beside the pins
shrinks by 1.4 um at the west slices and 7.4 um at the east ones. M8 and M9 carry no signals.

Sign-off's grid and macros checks pass on the rebuilt database (``--only grid,macros``)::

    PASS  grid         7 of 7 items passed, 125 s
    PASS  macros       11 of 11 items passed, 131 s

Not done
--------

The grid was not routed around: DRC, LVS and the routing check were not run on the rebuilt
database, whose M7 straps overlap R8's signal wires. The new straps use the via arrays and cut
pitches that R8's sign-off DRC passed on 347 of 1,734 windows, and no V6, V7 or V8 rule failed
there. The effect of the stacks nearer the east pin edges on the detailed route is not measured.
The rows just above status memory 1 remain the top's worst VSS point (9.57 mV) and were not
looked at further. The slice's own analysis still feeds VSS only at its halfway straps.
