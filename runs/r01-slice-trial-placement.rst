R1: slice trial synthesis and placement
=======================================

The first run of ``oce_slice`` through synthesis and detailed placement, on the slice RTL of commit
455ac8e with ``FAILED_SLOTS`` = 4, at 4 threads (``make slice-place``). Timing is from
``make slice-timing``: placement parasitics, ideal clocks, 30 ps uncertainty and the 5% and 10%
derates of the constraints. No clock tree, routing or sign-off run was made.

Results
-------

=================================  ==========================================
Item                               Value
=================================  ==========================================
Cells after synthesis              13,862 (13,856 standard cells, 6 memories)
Flip-flops, clock gates            2,302 (all SDFHx1 after the swap), 10 ICGx1
Vt mix after synthesis             LVT 30.5%, RVT 45.6%, SLVT 23.9%
Cells after placement              14,458, SLVT 22.9%
Core                               169.02 x 141.48 um (1.195:1), 23,913 um^2
Utilization after placement        45.1%
Setup at SS                        WNS +252.0 ps, TNS 0
Hold at FF                         worst +3.7 ps, TNS 0
Density in front of stage 7        24.4% (the ECO 1 region must stay under 55%)
=================================  ==========================================

The worst paths at SS start at the slice command register::

    pass_valid -> slot 0 memory enable            +252.0 ps
    pass_valid -> slot 1 memory enable            +261.2 ps
    command_coefficient_b[3] -> Q memory write    +267.4 ps
    llr_write -> slot 3 memory                    +272.6 ps

By stage, the min-sum compare has +314.6 ps, the select +328.8 ps, the stage 7 output register
+744.7 ps (ECO 1 needs 60 ps), the solver output +369.7 ps and the slice ports +501.1 ps.

What the run changed
--------------------

- With the settings first given, SLVT came out at 28.2% of the cells, over the 28% limit, almost all
  of it in buffers that ABC placed. SLVT buffers and inverters are now on the don't-use list, which
  gave 23.9%.
- The placed-database gate (``scripts/check_placed.tcl``) found 3,142 supply pins of repair buffers
  on no net::

      FAIL  supplies             36394 supply pins, 3142 unconnected place2397/VDD place2397/VSS ...

  Placement now ends with ``global_connect`` (``flow/scripts/connect_supplies.tcl``), after which
  the gate passes: 36,394 supply pins, 0 unconnected.
- ``signoff run signoff/oce_slice.toml --early`` on the placed database: lock, placement (taps of
  14,458 cells), exceptions, constrained (19 of 19) and sdc (20 of 20) pass, SIGNOFF PARTIAL.

Not checked
-----------

A trial clock tree on an earlier build of this RTL added 2,115 hold buffers for 925 hold misses,
the worst -69 ps at the LLR memories' write data, with no setup miss. It was not repeated on this
commit, so its figures are indicative only. IR drop, routing and DRC have not been run.
