R27: the top's repairs and the clock-path limit, first builds
==============================================================

Tests at the ports of ``oce_top``, written from *Becalm-OCE interface* and *Becalm-OCE plan*, found
five faults of the top's RTL, which A0 and B0 share: a pass decoded in the cycle of a slot-map
change used the wrong slot set, a decoded return kept its slot until its end, back-to-back commands
held off the context table's own transitions and overtook their statuses, the request port took
requests that it could not answer within 10 cycles, and ``STATE`` bit 6 was formed from the live
counts. The plan's clock-path transition limit of 80 ps was also missing from every SDC. The
commits of this record mend the RTL, add cases to the bench run ``+test=ordering``, set the limit, build
both trees to it and add the clock slew check. The build folder of the release run (R21 to R26)
was lost with the machine, so a new release folder was started from a clean clone, and this record
holds its first stages and the trial builds of the trees.

RTL and bench
-------------

Each new check was seen to fail on the RTL before its mend (the bench's own lines)::

    pass of slot 0 context 3: 256 of its beats were wrong                      (request 2 cycles after a return)
    unexpected status 2140000000000002                                         (NOT_RECOVERABLE, slot still held)
    timed out after 3001 cycles waiting for CLOSE_DONE of context 1            (a QUERY every cycle)
    request for slot 1: first extrinsic beat 274 cycles after the request
    unexpected status 06000000c0200174                                         (RECOVER with bit 6 set)
    status CLOSE_DONE of context 0 (event in cycle 842) left ahead of CLOSE_DONE of context 2 (event in cycle 440)

On the mended RTL the bench passes 16 of 16 items on A0 and on B0. The mutants that survive are the
beat tracker's two (19 and 109), which these changes do not touch.

=====================================  ============================================================
Fault                                  Mend
=====================================  ============================================================
pass set at a slot-map change          the hub keeps a retired slot lent to its old context's
                                       passes until the removal has written its last word, and
                                       loads the pass's retired set in the decode cycle
slot kept until the return ends        the slot retires at the verdict of the return's first
                                       beats; an LLR transfer to a slot given again waits for the
                                       old removal's last write
commands ahead of transitions          transitions of every context are decided ahead of the
                                       head command, oldest first by an age order
request port                           the skid closes in the cycle after a take and while the
                                       status queue lacks room for a refusal
``STATE`` bit 6                        set by the move out of RECOVER, kept until the next open
status order across sources            the status queue's holding places go in by age (RR-9)
request port on a status backlog       refusals and the LLR port's statuses have places of their
                                       own, so the port no longer closes on a backlog (RR-1)
request port beside a lent slot        a transfer held at its first beat for a lent slot leaves
                                       the request port open (RR-4)
=====================================  ============================================================

Clock trees
-----------

The slice's tree did not meet 80 ps. After its tree stage (placement parasitics, SS, func), the
memory pairs' buffers were fed over up to 190 um (170.5 ps at ``clkbuf_memory_0/A``) and the
tree's root 75 um from the ``clk`` pin (143.4 ps). At the top, each slice's ``clk`` pin hung on the
nearest early enough tree net over a long wire: 255.5 ps at ``u_slice1/clk`` at SS after the tree,
24 pins over. The slice now drives its port's loads from one tree buffer beside the pin, and each
memory pair, slice and status memory is fed through a chain of tree buffers one every 60 um; at the
top, long and crowded tree nets are split before the balance.

======================================  ======  ======  ======  =====================================
Trial database                          SS      FF      TT      Worst pin
======================================  ======  ======  ======  =====================================
slice, tree stage, before               170.5   -       -       ``clkbuf_memory_0/A``
slice, routed, sign-off's parasitics    73.6    71.1    69.6    ``clkbuf_leaf_9_min_sum.compare_clk/A``
top, tree stage, before (func)          255.5   233.1   -       ``u_slice1/clk``
top, tree stage, after (func)           66.6    44.9    46.8    ``ext_port.out_data[501]`` clock pin
top, global route, after (func)         69.9    -       -       ``u_band3/ext_data[126]`` clock pin
top, global route, after (shift)        320.5   -       -       ``_36162_/B``, the scan clock's branch
======================================  ======  ======  ======  =====================================

The top's trials ran on the RTL before these mends, with slice views from a trial slice's tree
stage. In shift, the scan clock's branch from its pin into the root multiplexer stays over the
limit until the routed repair buffers it, which no trial has reached. The routed slice of the table
is the same database as the release folder's (equal checksums of ``6_final.odb``).

Release folder
--------------

The slice was built from empty to GDS and its views (4 threads), and its sign-off run on this
record's final RTL, with ``--record``, passed::

    SIGNOFF PASS oce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=39.984 period_ns=1 setup_slack_ns=0.14311 hold_slack_ns=0.009217 ...

The clock slew check on it (``make clock-slew-slice``) passed in both modes at each corner::

    clock slew oce_slice func SS: 3053 pins, worst 73.6 ps at clkbuf_leaf_9_min_sum.compare_clk/A (buffer), limit 80.0000 ps, 0 over: PASS
    clock slew oce_slice func FF: 3053 pins, worst 71.1 ps at clkbuf_leaf_9_min_sum.compare_clk/A (buffer), limit 80.0000 ps, 0 over: PASS
    clock slew oce_slice func TT: 3053 pins, worst 69.6 ps at clkbuf_leaf_9_min_sum.compare_clk/A (buffer), limit 80.0000 ps, 0 over: PASS

Shift reads the same. The record check wrote the slice's figures to the release folder's
``runs/signoff.csv``, which is not committed, because the top's row there is still R26's. The first top build on the mended RTL (before the
age order) went through placement (-58.6 ps, TNS -679.7 ps, before the tree) and the tree, and its
global route failed::

    Total         11886884       1873817           15.76%             3 /  0 / 59
    [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing gcell lies in one column, x 41.0 to 42.8 um, from y 145 to 191 um: the east
edge of the ``ldpc_edge`` region (x 2.16 to 42.28 um, 3,391 cells in 723 um^2, sized for 40% fill),
where its packed cells meet the band. The demand there is one horizontal track over the capacity in
each gcell, on M2, M4 and M6. The region is now sized for 32% fill, which moves its edge to about
50 um and thins the cells along it.

The second top build, with the region at 32% and the age order, stopped in its tree stage::

    Clock wires: 2000 tree buffers in front of loads beyond 60 um, 18 in front of loads over 72.0 ps
    Error: cts.tcl, 90 too many nested evaluations (infinite loop?)

``clock_wires.tcl`` put a buffer at the centre of a net's far loads, which for loads on both
sides of the driver lay near the driver, so the new net had the same far loads again, 2,000 times,
and the balance's walk down the chain then overflowed Tcl's nesting. The far loads are now halved
across their longer side until each group fits the 60 um limit, and the step stops the flow if any
net is left. On the same placement the tree stage then added 14 and 14 buffers (the first build:
20 and 13), and the global route ended with no overflow::

    Total         11886550       2123654           17.87%             0 /  0 /  0
    worst slack max -4.7
    worst slack min 15.0

That build's placement read -205.3 ps of setup with ideal clocks, against -58.6 ps for the first
build, its worst paths from ``u_band2``'s extrinsic clear to the band's data registers. The region
was set back to 40% on that figure alone, and then to 32% again once the global route's repair,
with the tree and its balance, read -4.7 ps. The two builds also differ in the context table's age
order and the status queue, so the comparison is not of the region alone.

=================================  ==================  ==================
Top build (release folder)         first (40%)         second (32%)
=================================  ==================  ==================
Setup at placement, ideal clocks   -58.6 ps            -205.3 ps
Tree stage                         33 wire buffers     failed, then 28
Global route overflow              59 gcells           0
Setup / hold after global route    -                   -4.7 / +15.0 ps
=================================  ==================  ==================

A third build, of the RTL and scripts at the end of this record, was started in the release folder.
It placed with -187.1 ps of setup at SS with ideal clocks, and was in its tree stage when this
record was written. Its stages stay in the release folder for the next run to go on from.

Not run
-------

No top of the mended RTL has been routed, so the top has not been signed off on it, and flat
timing, the IR sum, the scan shift simulations, the clock slew check on the top and the B0 builds
have not run on it.
