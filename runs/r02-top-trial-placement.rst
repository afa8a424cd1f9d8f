R2: top trial placement
=======================

The first placements of ``oce_top`` with the four slices as hardened macros (``make top-place``,
4 threads). The slice's views are the abstract of R1's placed database, written one corner a
session. Because the placed slice has no clock tree, its views carry a clock-pin arc of 888 to
2,620 ps, which made the top's timing meaningless (WNS -693 ps). For the figures below those arcs
were taken out of a scratch copy of the views, so the top sees slices with ideal internal clocks.
Every figure here is therefore an estimate.

First placement
---------------

On the top RTL of commit 8881f68, the top missed setup at SS by up to 324 ps, with 2,672 failing
endpoints. Most lay inside the track-context table, where one cycle evaluated the failure list, the
solve coefficients and the completeness rule from wide state::

    context_table.entry_is_p[3][3] -> context_table.syndromes_sent[0]      -324.1 ps
    context_table.entry_is_p[3][3] -> parity_fresh.fresh_p[13]             -303.4 ps
    context_table.entry_is_p[3][3] -> context_table.solve_with_p           -302.0 ps

    failing endpoints by unit: context_table 964, command skid buffer into the scheduler and the
    stream skid buffers 729, context_table -> status_queue 225, emission -> scheduler 130

Flat synthesis had also merged the four slice bands into one set of registers that drove all four
slices across the die, and the placer left port buffers up to 377 um from their pins. The flow now
keeps each band as its own block (``flow/oce_top/synth_keep.tcl``) and moves each port buffer onto
its pin after global placement (``flow/oce_top/port_buffers.tcl``).

Second placement
----------------

On the working tree of about 03:40, with the first of the context table's timing changes (not
committed as such), the same flow gave:

=================================  ==========================================
Item                               Value
=================================  ==========================================
Top's own cells after synthesis    33,121 (9,725 flops, 32 ICGx1, 8,370 buffers
                                   and inverters)
Vt mix after synthesis             LVT 31.4%, RVT 54.0%, SLVT 14.7%
Cells after placement              43,329, SLVT 8.1%
Die, core                          501.714 x 336.690 um (1.49:1), core
                                   497.394 x 332.370 um
Setup at SS, ideal clocks          WNS -169.4 ps, TNS -1,470 ps, 35 endpoints
Global route, no clock tree        0 overflow; M2 27%, M3 29%, M4 18% used
=================================  ==========================================

::

    llr_skid.out_data[512] -> llr_skid.out_data[116]       -169 ps
    tracker.ext_line_error[6] -> ext_port.out_data[30]     -98 ps
    ext_port register -> ldpc_ext_data[81]                 -70 ps
    par_port register -> fmt_par_data[66]                  -57 ps

26 of the 35 failures are in the LLR skid buffer, whose select fans out to 516 multiplexers across
about 250 um. One pass of setup repair on a copy took the worst slack to +2.2 ps, which shows the
misses are within reach of repair, but the RTL is being changed at the cause (see R4).

The floorplan check (``make top-check``) passed 24 checks, and ``signoff run --early`` on the
placed top passed lock, placement, exceptions, constrained and sdc.
