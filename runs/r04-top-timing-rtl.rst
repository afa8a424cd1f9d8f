R4: top timing in the RTL
=========================

R2a showed that the top's misses came from logic depth in the RTL, not from placement. This run
restructures the top's RTL at the cause and places it again with the flow of R2 (4 threads), in a
build folder of its own.

Changes
-------

- The track-context table computes the decisions that read wide state (the failure list's
  solvability and coefficients, the completeness rule, list searches) one cycle ahead into
  registers, so the cycle that acts on them reads a register.
- The stream skid buffers' take is built from registers, and their wide data no longer depends on
  it; the ready still follows the consumer's take.
- The beat tracker, the slice bands and the status queue are split so that no control register
  fans out across the die in one cycle.

Each step kept the bench passing (``signoff run --only lock,design,bench``: 15 of 15 runs, with
``sector_cycles`` 128, ``pass_cycles`` 256, ``ext_latency_cycles`` 10 and a shared rate of 168.22).

Result
------

The placement of the working tree of 04:29 (the second step, before the last edits that this
commit holds) gave WNS -170.5 ps and TNS -456 ps at SS with ideal clocks, against -324.1 ps and
-452,133 ps in R2a. The failing endpoints fell from 2,672 to 14::

    tracker.ext_line_error[5] -> u_band0/ext_data[51]     -170.5 ps
    tracker.ext_line_error[5] -> u_band0/ext_data[104]
    ldpc_req_valid -> req_skid.count[0]

The other misses are -95.7, -90.3, -82.3, -9.2 and -8.2 ps.

A third step, on a tree that differs from this commit only in the context table, gave WNS
-163.4 ps and TNS -1,337 ps, so the context-table work of that step moved the worst slack by 7 ps
and spread the misses.

The worst path is the error flag of an answer, which clears the 512 data bits of the extrinsic
band across the die in one cycle. A later step moves the zeroing into each band's answer register, driven by a band-local registered
copy of the flag. The RTL of this commit has not been placed as
a whole, so the figures above are of the step before it, and the top remains about 120 ps short of
the -50 ps goal.

Later steps
-----------

Further steps, not committed in this revision, moved the error zeroing into the bands, split the
LLR input into four buffers and registered the hub's readies and the status address load. On a
frozen copy of that RTL the placed top reached WNS -95.7 ps and TNS -128.6 ps with 2 endpoints
(``ldpc_llr_valid -> req_skid/in_ready`` and ``par_port -> fmt_par_data[220]``), and every
register-to-register path passed, the worst at +57.4 ps. Those edits have not yet been through
the landing checks.
