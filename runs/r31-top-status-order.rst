R31: the top's status order and FAIL window, in the RTL
=======================================================

Three ordering cases at the top's ports, written from *Becalm-OCE interface* (Where requests
meet) and *Becalm-OCE plan* (Sector front end), failed on commit 9b143a3's RTL in both revisions.
This record covers the RTL mends and their bench runs. No layout was built from this RTL.

Faults and mends
----------------

A transition's status shared its holding register with the command statuses. With the status
queue full, a ``CLOSE_DONE`` waited behind a ``STATE``. When the register drained, the controller
was held by a sector look-up that had started after the close's event, and that sector's
``ADD_REFUSED`` took its place first. Transitions now have a holding register of their own in the
status queue, and no sector look-up starts while the status of a due transition waits for its
place.

The ``FAIL`` window of an output turn closed 100 cycles into the turn, and a held output keeps its
turn, so a ``FAIL`` or ``LIST_END`` taken while ``fmt_par_`` or ``bm_rbd_`` was held waited for
the whole stall, and transitions that came due meanwhile went ahead of it. The window now stays
open while the turn's port is held (a register of ``valid`` and not ``ready``). The turn cannot
end until the beats dropped behind the held one are read again, which takes about nine cycles
(*Becalm-OCE plan*, Back-pressure), so a decision in the last held cycle ends its use of the
status memory before a stream's next look-up.

A context whose transition came due was ranked behind the others only from the next cycle, so in
its first due cycle it counted as older than every context that had become due while it had
nothing due. The rank is now applied in the cycle in which the transition comes due.

Tests
-----

Three cases of ``+test=ordering`` (``close_behind_sector``, ``fail_held_output`` and
``due_order``) failed on commit 9b143a3's RTL::

    BENCH FAIL cycle 1799: ADD_REFUSED of context 2 position 2 (event in cycle 671) left in cycle 1680, ahead of CLOSE_DONE of context 1 (event in cycle 551), which left in cycle 1681
    BENCH FAIL cycle 1170: CMD_REFUSED of the FAIL taken in cycle 401 left in cycle 1035, 634 cycles later, over the bound of 16
    BENCH FAIL cycle 3174: RECOVERY_DONE of context 2 left in cycle 2417, ahead of the CMD_REFUSED of the FAIL taken in cycle 2389
    BENCH FAIL cycle 9340: RECOVERY_DONE of context 1 (event in cycle 9069) left in cycle 9075, ahead of CLOSE_DONE of context 0 (event in cycle 9067), which left in cycle 9078

On this commit's RTL all three pass, the ``FAIL``'s ``CMD_REFUSED`` 7 cycles after its take. The
B0 bench runs the cases through ``+then=ordering`` and failed on commit 9b143a3's RTL in the same
way.

Sign-off's bench, mutant and coverage checks on this RTL (``signoff run signoff/oce_top.toml
--only lock,design,bench,mutants,coverage`` and ``make b0-function b0-coverage``)::

    PASS  bench        16 of 16 items passed, 251 s
    PASS  coverage     3 of 3 items passed, 259 s
    PASS  mutants      2 of 2 items passed, 720 s
            note: survivor 19 (all): rtl/top/oce_beat_tracker.sv:68: bit 2 of a constant inverted in 'ext_line_error[DEPTH-1]', ...
            note: survivor 110 (control): rtl/top/oce_beat_tracker.sv:44: reset stuck at 0 in 'ext_line_valid[k] <= ext_line_valid[k-1]', ...

The landing checks' four-state run first stopped because Icarus could not compile the age
order's whole-array copy (``error: the type of the variable 'older_now' doesn't match the context
type``). The copy is now made row by row, and ``make four-state``, ``make four-state-cases`` and
``make b0-four-state`` pass.

B0's top check passed its 15 bench items and its mutants with the same two survivors, and B0's
slice check as before, with the six slice survivors listed in ``signoff/pending``.

========================================  ===================  ===================
Figure                                    9b143a3's RTL        this RTL
========================================  ===================  ===================
``close_behind_sector``                   FAIL                 PASS
``fail_held_output``, ``FAIL`` answered   634 cycles           7 cycles
``due_order``                             FAIL at a gap of 2   PASS
``sector_cycles``, ``pass_cycles``        128, 256             128, 256
``ext_latency_cycles``                    10                   10
Top line and branch coverage, A0          99.85%, 99.46%       99.85%, 99.46%
Top line and branch coverage, B0          99.85%, 99.46%       99.85%, 99.46%
Top mutant survivors, A0                  19, 110              19, 110
========================================  ===================  ===================

On 9b143a3's RTL the A0 survivor 110 was a mutant of the context table's age order, and on this
RTL it is the reset of the beat tracker's valid line; the numbers are those of each draw.

Not run
-------

No layout, gate-level run, equivalence check, four-state netlist run or sign-off was run on this
RTL. The next release run builds both levels of A0 and B0 from it.
