Becalm-OCE testbench
====================

The testbench ``oce_tb`` drives ``oce_top`` at its ports and checks every output against a
scoreboard of its own, written from *Becalm-OCE interface* and from the arithmetic and operation in
*Becalm-OCE plan*. The scoreboard keeps the context table, the failure lists, the slot map and the P
and Q memories of each context as the engine should hold them, and from these it predicts every
parity sector, rebuilt sector, extrinsic answer and status packet. Each output beat is compared with
its prediction as it is taken. The data and LLRs come from the test data generator of *Becalm-OCE
plan*, section *Verification*, so the bench also knows the true sectors and checks that each rebuilt
sector equals the one that was written.

The bench instantiates ``oce_top`` as ``dut`` with its default parameters (``FAILED_SLOTS`` = 4),
drives ``clk`` at the period that ``+period_ns`` gives, and holds ``scan_clk``, ``test_mode``,
``scan_en`` and ``scan_in`` at 0. It reads no signal inside ``dut`` and writes no file.

========================  ====================================================================
File                      Contents
========================  ====================================================================
``tb/oce_tb_pkg.sv``      GF(2^8), the data and LLR generators, min-sum, the job and
                          expectation classes
``tb/oce_tb.sv``          the module: ports, ``dut``, clock, run settings
``tb/*.svh``              scoreboard, port drivers and monitors, and the runs, included by
                          ``tb/oce_tb.sv``
``tb/oce_reset_x_tb.sv``  the four-state reset bench, which Icarus runs outside sign-off
========================  ====================================================================

Checks
------

Every check that fails prints a line that starts with ``BENCH FAIL``, the cycle and what differed.
The last line of a run is ``BENCH PASS`` only if no check failed and every expected output arrived.

==========================  ================================================================
Port or rule                What is checked
==========================  ================================================================
``fmt_par_``, ``bm_rbd_``   Each sector is taken whole and in order within its context: tag on
                            the first beat, data of every beat, ``last`` on beat 127 alone.
                            Emission begins only after the last sector of the count was taken.
                            A sector leaves in at most 128 cycles when ``ready`` is held high
                            and no pass runs.
``ldpc_ext_``               Answers in request order: 256 beats with ``last`` on beat 255 and
                            ``error`` low, or one beat with ``last`` and ``error`` set and zero
                            data. The first beat is valid at most 10 cycles after the first
                            cycle of ``ldpc_req_valid`` when ``ldpc_req_ready`` was high in that
                            cycle, and at most 10 cycles after the cycle in which the request
                            was taken, and a pass takes at most 256 cycles with ``ready`` held
                            high.
``sts_``                    Each packet equals a pending expectation. Statuses from commands,
                            from each sector port and from the west interface arrive in the
                            order of their events. Across these sources, a status fails if it
                            leaves ahead of one whose event was decided more than 16 cycles
                            before its own, where the interface fixes that cycle:
                            ``CLOSE_DONE`` and ``RECOVERY_DONE`` at their last beat,
                            ``SYNDROMES_COMPLETE`` by the bound of its move,
                            ``SLOT_RETIRED`` by the bound of the retirement, and
                            ``PASS_REFUSED`` 10 cycles after its request was taken.
                            ``STATE`` is compared in every field and mode, and bit 6 is 0 in
                            LISTING and RECOVER, also during the removal that completes the
                            syndromes, set with the move to SOFT or SOLVE, and kept after
                            ``RECOVERY_DONE`` and ``RELEASE`` until the next open. A sector
                            refused while its closing context emits carries reason 1 or 5 if
                            it leaves ahead of that context's ``CLOSE_DONE``, and reason 2 if
                            it leaves after it.
Events and commands         Each bound of *Becalm-OCE interface*, Where requests meet (A
                            command and an event, Events of different contexts, Return of a
                            slotted sector and a request or ``QUERY`` for its slot) and
                            Recovery. A command taken after the cycle of the Q sector's last
                            beat (``CLOSE_DONE``) or the last rebuilt beat (``RECOVERY_DONE``)
                            sees the new mode and its status leaves behind the event's, and
                            one taken in that cycle may see either. For the move out of
                            RECOVER, the move from SOFT to SOLVE and the freeing of slots in
                            RECOVER, a command taken during the removal sees the state before
                            the move, one taken within the interface's bound after its last
                            beat either, ordered by ``SYNDROMES_COMPLETE`` where it is sent,
                            and a later one the state after. A ``QUERY`` taken from the cycle
                            before a slotted return's third beat no longer shows the slot, and
                            its status leaves behind ``SLOT_RETIRED``. ``CLOSE_DONE``,
                            ``RECOVERY_DONE`` and ``SYNDROMES_COMPLETE`` of every context
                            leave in the order in which the interface has them decided, and
                            in either order where their decision cycles can meet. With ``sts_ready`` low, only the
                            order of the statuses binds, since the interface gives the other
                            bounds while it is high.
Every output                A beat is held unchanged until it is taken, and ``valid`` never
                            rises with nothing pending.
West interface              No LLR beat is taken while a pass runs. ``ldpc_req_ready`` is low
                            from the cycle after an LLR transfer's first beat is taken until its
                            last beat is taken, and from the cycle after a request is taken
                            until that answer's last beat is taken. A transfer whose first beat
                            waits for a slot lent to a running removal is not counted as open
                            until 8 cycles after that removal's last beat, so a request may be
                            taken then.
Removal meets a pass        A request for the returning slot gets a pass of its own target, in
                            which each beat uses the syndrome from before or after the removal,
                            until the interface's bound of the retirement, and reason 2 from
                            then on. A request for another slot of the context taken from
                            before the first beat to the bound of the moves after the last
                            beat is answered, beat by beat, with the value with the retiring
                            slot (its LLRs as stored when the removal began, and Sp before the
                            removal) or the value without it (Sp after), also when another
                            context's ``LIST_END`` has taken the slot meanwhile. Where the
                            removal leaves failures that fit the table, a request taken after
                            its last beat may instead get an error beat with reason 3, and
                            one taken after that bound gets reason 3. Later requests see the
                            slot out. An LLR transfer to a slot given again during the
                            removal that retired it has at most the two beats of the input's
                            skid buffer taken by the removal's last beat.
Reset                       From the third cycle after ``rst_n`` falls until it rises, every
                            ``ready`` and ``valid`` is low. Every ``ready`` is high within 8
                            cycles after ``rst_n`` rises. Where a run checks the state that
                            reset leaves, ``STATE`` of every context gives mode IDLE and no
                            slot, a request for each slot number 0 to 7 is refused with
                            reason 2, an LLR transfer gets ``LLR_REFUSED``, and no other
                            status arrives.
Crossing                    ``cross_out`` equals ``cross_in`` of two cycles earlier in every
                            cycle, reset included, with ``cross_in`` random in every cycle.
==========================  ================================================================

Each run has a watchdog, a cycle limit after which it fails. A wait also fails after 3,000 cycles
in which no port has a handshake.

Runs
----

========================  ==============================================================  ============
Run                       What it covers                                                  Review case
========================  ==============================================================  ============
``+test=workload``        18 sectors back to back into one context, close and emission,   DR-2
                          the recovery of that track with four failures, LLR transfers,
                          passes beside a write stream, a request 5 cycles into a
                          decoded sector's removal, and the solve of the last two. It
                          prints ``FIGURE sector_cycles``, ``FIGURE pass_cycles`` and
                          ``FIGURE ext_latency_cycles``, and its activity gives power.
``+test=solve``           Every row of the coefficient table, two data sectors at higher
                          positions, no failure, and data with P and Q going to slots,
                          over contexts that hold stale parity. Then eight solves in
                          context 0, one and two data sectors in turn, whose last
                          rebuilt beat is held from 0 to 7 cycles, so that each
                          rebuild ends in a different cycle of the context table's
                          round of the contexts and no second rebuild may follow.
``+test=soft``            Passes with three failures and with four including the P        DR-5
                          sector, each worked down to erasure solve, a decoded sector
                          returned before the syndromes are complete in each of the
                          four contexts, and the pair at positions 0 and 255 worked by
                          passes and finished by a solve.
``+test=review``          Refusals of each reason, requests from 6 cycles before to 60    DR-1, DR-2,
                          cycles after a slotted removal's first beat, the removal of a   DR-4, DR-7,
                          pass's own target, a close before and during the wait of the    DR-8, DR-11
                          last sector, emission alternating with a recovery stream,
                          replayed P, Q and data sectors, the write stream while passes
                          run (``FIGURE shared_sector_cycles``), LLR transfers against
                          passes, and the return of a listed failure presented from 6
                          cycles before to 10 cycles after ``LIST_END``.
``+test=stalls +seed=N``  Random ready stalls on all four outputs and gaps on every       DR-3
                          input, through emission, solve and passes, refusals between
                          stalled passes, a removal under a stalled pass in both
                          orders, and the status queue held full. With the queue full,
                          a failure listed twice waits for room for its refusal, and
                          a ``LIST_END`` waits for room for each ``SLOT_ASSIGNED``.
``+test=reset +seed=N``   Starts from random register and memory contents (Verilator      DR-6
                          seed N) with a reset of 8 cycles and checks the state it
                          leaves. Then reset of 8 cycles in mid-traffic on every
                          interface at a random cycle, an access on every input in the
                          first cycle its ``ready`` is high, reset in each cycle of a
                          write sector and of an LLR transfer with the state check
                          after the last, reset in each of the first 14 cycles of a
                          pass with a request in the first cycle ``ldpc_req_ready`` is
                          high and ``STATE`` after it, and a recovery afterwards.
``+test=commands``        Every ``CMD_REFUSED`` and ``ADD_REFUSED`` reason, ``FRAMING``   DR-8
                          and ``LLR_FRAMING``, ``LLR_REFUSED``,
                          ``NOT_RECOVERABLE`` and LOST, ``STATE`` in each mode but
                          SOLVE, ``event_enable``, and ``RELEASE`` and ``OPEN_WRITE``
                          that wait for a running turn and drop the queued sector.
                          Then the ranges and the order of the command reasons:
                          ``FAIL`` of kind 3, ``CLOSE`` and ``OPEN_RECOVER`` with
                          counts of 1,025 and 2,047 refused with no effect on the
                          writing context, a count of 1,024 taken, reason 2 ahead of
                          7 and 7 ahead of 6, data, P and Q failures returned while
                          listing and then refused with 5 ahead of 4, the full list
                          after a return (reason 3, with 4, 5, 6 and 7 ahead of it),
                          and the solve that follows. Then a duplicate and a further
                          sector sent into a full close while the Q sector's last
                          beat is held, which must give reasons 1 and 5. Last, a data
                          failure listed twice in each of the 64 status words of
                          every context, which must give reason 4 each time.
``+test=second``          Slots freed by erasure solve, reopen and ``RELEASE`` serving
                          the next track, a recovery in which only the Q sector streams
                          back and the decoded P sector later retires its slot,
                          ``CLOSE`` with a count of 0, and a replay under stalls during
                          a pass that a removal overlaps.
``+test=model_cases``     The model's GF tables and generator outputs against the         DR-1, DR-5
                          bench's own, then its tracks, solves and passes through the
                          engine. The scoreboard's predictions and the engine's outputs
                          are both compared with the files in ``tests/cases``.
``+test=ordering``        The slot map at a removal: a request for slot 0 taken in each
                          cycle from 1 cycle before the last beat of a decoded return of
                          slot 1 to 17 cycles after it (slots 0 to 2 and the Q sector
                          failed), and 1 to 4 cycles after it with four slots, with the
                          P sector's slot returned, and with a return that leaves
                          failures that fit the table. Two returns of slots 0 and 1 back
                          to back, with ``STATE`` and a request for the returning slot
                          during each and a ``LIST_END`` of another context that needs
                          two slots after 8 beats of the second. Another context's
                          ``LIST_END`` and ``RELEASE`` from 4 cycles before to 4 after a
                          request. The request port: requests in two consecutive cycles
                          (passes and refusals), and a request offered during an LLR
                          transfer that gets ``LLR_REFUSED`` and ``LLR_FRAMING`` while
                          the status queue is full for 1,400 cycles. Events and
                          commands: a ``QUERY`` every 1, 2, 3 and 4 cycles through a
                          close of two sectors, the completion of three slotted failures
                          and the return that leaves two for the solve, in which the P
                          sector's first beat and ``SYNDROMES_COMPLETE`` must come
                          within 32 cycles of the last beat that causes them and the
                          first rebuilt beat within 64. Then 24 ``QUERY`` commands
                          waiting for room in the full status queue from before the
                          count's last sector (the P sector must still begin within 32
                          cycles), and across the Q sector's last beat, the last rebuilt
                          beat and the removal that completes the syndromes, with
                          ``sts_ready`` low for 600 cycles after it. STATE bit 6: a
                          ``QUERY`` in every cycle through the last good removal, with
                          ``LIST_END`` before it or 20 cycles into it, into SOLVE and
                          into SOFT, and ``STATE`` after ``RECOVERY_DONE`` and after
                          ``RELEASE`` of a SOFT context. ``CLOSE_DONE`` of context 2
                          and then of context 0 with the status queue full, which must
                          leave in that order. A ``QUERY`` in every cycle through a
                          return that leaves failures that fit the table. A request for
                          the returning slot taken in each cycle from 1 before its first
                          beat to 8 after it. A slot given to another context by its
                          ``LIST_END`` during the return that retired it, followed by a
                          pass of the old context while the return runs with gaps (the
                          pass must read some words before the removal writes them), and
                          by an LLR transfer to the slot. Requests while ``sts_ready``
                          is held low with statuses queued, which must be answered
                          within 10 cycles of their first cycle of ``ldpc_req_valid``: a
                          pass of an active slot, and a refusal of a retired slot right
                          after a misframed transfer to an inactive slot has filled the
                          queue. A request of the old context while an LLR transfer
                          waits for a slot lent to its paused return (600 cycles after
                          16 beats), with the same bound, and a pass of the new holder
                          that uses the transfer's LLRs afterwards. With the status
                          queue full, ``CLOSE_DONE`` followed 60 cycles later by
                          ``SLOT_RETIRED`` of another context, and by ``LLR_REFUSED``,
                          which must leave in that order. ``CLOSE_DONE`` held in the
                          full queue with two refused sectors of an idle context, the
                          second taken about 120 cycles after the Q sector's last
                          beat, which must leave behind ``CLOSE_DONE``. A ``FAIL`` of a
                          listed position taken while the P sector is held at
                          ``fmt_par_`` for 600 cycles, whose ``CMD_REFUSED`` must
                          arrive within 16 cycles and ahead of a ``QUERY`` taken 2
                          cycles later, and again ahead of the ``RECOVERY_DONE`` of a
                          rebuilt sector whose held last beat is taken 20 cycles
                          after the ``FAIL``. ``CLOSE_DONE`` of one context and
                          ``RECOVERY_DONE`` of another, with a third context's count
                          held behind the emission, whose last beats are taken in one
                          cycle, with the Q sector's 1 to 4 cycles ahead, or with the
                          rebuilt sector's 1 or 2 cycles ahead. Events 1 cycle apart
                          must leave in the order of their last beats.
========================  ==============================================================  ============

The reset runs add ``+verilator+rand+reset+2 +verilator+seed+N`` to their arguments, which gives
every register, memory word and unset variable a random value at the start, drawn from seed N (2
and 5). The other runs start from zeros, and sign-off's gate-level check repeats every run from
three random starts and from all ones. The engine has one reset input and one functional clock, so
the reset runs apply ``rst_n`` alone, and no transfer crosses between clocks. The slices' resets
come from the top's distribution registers and are tested with it.

Figures from the run ``+test=workload``: ``sector_cycles`` 128, ``pass_cycles`` 256,
``ext_latency_cycles`` 10. From ``+test=review``: ``shared_sector_cycles`` 168.22, where the
interface gives about 171. The bench fails a shared rate above 176.

Running the bench
-----------------

Sign-off builds and runs every entry::

    signoff run signoff/oce_top.toml --only design,bench

To run one entry by hand, build with Verilator, giving the package first, then the RTL files that
``design.json`` lists, the two memory models and ``tb/oce_tb.sv``. Start the binary from the project
root, because the model cases are read from ``tests/cases``::

    verilator --binary --timing -Wno-fatal --top-module oce_tb -Itb -o oce_tb tb/oce_tb_pkg.sv \
        RTL_FILES fakeram_256x128.v rtl/macros/fakeram7_128x64.sv tb/oce_tb.sv
    obj_dir/oce_tb +test=review +period_ns=1.0

The run ``ordering`` takes ``+only=NAME`` to run one of its cases: ``decode_window``,
``retire_at_first_beat``, ``assign_meets_decode``, ``request_port``, ``own_slot``,
``reassigned_slot``, ``request_backlog``, ``lent_request``, ``traffic``, ``full_queue``,
``state_bit6``, ``cross_context``, ``solve_move``, ``status_order``, ``close_behind_sector``,
``fail_held_output`` or ``due_order``. Each case ends with a
reset, so that a case that fails leaves nothing to the next. ``+then=ordering`` runs it after
the run that ``+test`` names, from a reset: sign-off takes at most 12 runs from a design, and
``designs/oce_top_b0.json``, which has 12, carries it in its ``+test=arbitration`` entry.

The kit's ``fakeram_256x128`` model ORs a write into the stored word. Sign-off corrects this, and
a run by hand needs a copy whose write replaces the word. ``+trace`` prints every cycle in which an
output, a command or a request is valid.

Coverage
--------

Sign-off measures the line and branch coverage of all runs together at each level, and ``make
coverage`` runs both::

    signoff run signoff/oce_top.toml --only coverage
    signoff run signoff/oce_slice.toml --only coverage

In that check the twelve runs reach 99.8% of the top's lines (1,290 of 1,292) and 99.5% of its
branches (554 of 557), and every line and 97.9% of the branches of the slice (46 of 47), against
90% for each (``--only coverage`` on the commit that added the ordering cases for the review's
faults, with the reset runs starting from random contents). The slice's figure counts the common
modules that its design lists, the clock multiplexer among them. No exclusion is used. Three
branches are not reached:

=============================================  ===============================================
Branch                                         Why no run reaches it
=============================================  ===============================================
``oce_clock_mux``, ``scan_clk`` selected       Every run holds ``test_mode`` at 0, and
                                               ``design.json`` gives ``scan_clk`` no period
                                               because no run toggles it. The scan shift
                                               simulation clocks the chains in shift mode.
``oce_context_table``, a listed failure that   Cannot be reached. A data failure that is not
is neither P nor Q applied as a command        refused is checked against its status word and
                                               listed by that path, and kind 3 is refused
                                               with reason 7.
``oce_context_table``, the move to SOLVE with  No run returns every slotted failure of a
no failure left (``TR_SOLVE`` to IDLE)         context, which leaves nothing to rebuild after
                                               a return and ends the recovery there.
=============================================  ===============================================

Four-state reset simulation
---------------------------

Verilator gives every register a known value, zero or random, so it cannot show a register that
reset leaves unknown. ``make four-state`` runs ``tb/oce_reset_x_tb.sv`` on the top's RTL in Icarus
Verilog, in which every flip-flop, latch and memory word starts unknown. The bench holds ``rst_n``
unknown for three cycles and then low for exactly 8 cycles, the minimum of *Becalm-OCE
interface*, section *Reset*. From the third cycle of reset to the end, it checks in every cycle that no ``ready`` or
``valid`` output and no ``last`` or ``error`` of a valid beat is unknown. It then idles for 300
cycles with random data on every input whose ``valid`` is low, writes one sector at position 0,
closes the track and checks that P and Q equal that sector, recovers the sector from P and Q on
``bm_rcv_`` and compares it with the one written, sends an LLR transfer and a request to a slot
that is not active, and asks for ``STATE``. Each status is checked by its code. The RTL's own
assertions count as failures, and a watchdog stops the run at 6,000 cycles.

The script ``scripts/four_state.sh`` builds the bench with ``iverilog -g2012`` from the files that
``design.json`` lists. It takes the kit's ``fakeram_256x128`` model into the build folder with a
write that replaces the word, because the kit's OR would keep an unknown word unknown, and without
its specify block, which Icarus cannot read. Icarus 13 also refuses the hub's conditional
assignment of its pass state without a cast, so the script compiles the hub from a copy with the
cast to the state's own type, which changes no behaviour. It prints ``FOUR-STATE PASS`` and exits
with 0 only if every check passed.

``make four-state-cases`` runs the same bench with ``tests/cases/oce_skid_buffer_count_unreset.sv``
in place of the skid buffer, a copy whose occupancy count has no reset. The run must fail with an
unknown ``ready``, and the target fails if it does not.

=====================================  ===========================================================
Run                                    Result
=====================================  ===========================================================
``make four-state``                    ``FOUR-STATE PASS``, 1,584 cycles checked, no unknown
                                       control output, no assertion, 5 s
``make four-state-cases``              fails as it must: every input ``ready`` is unknown from
                                       5 cycles after reset, and the watchdog ends the run, 8 s
=====================================  ===========================================================

Releasing reset after 3 to 7 cycles instead of 8 (``+reset_cycles=N`` to the script) also passes
this bench, so it does not show that 8 cycles are needed, only that 8 leave no control output
unknown. The run covers the RTL, not the netlist.

Choices where the specification leaves room
-------------------------------------------

*Becalm-OCE interface* leaves these points open, and the bench takes the side given here.

- A sector or request on another port that depends on a command is sent 8 cycles after the command
  was taken.
- The interface gives no bound for the look-up of a removal, so a ``STATE`` taken within 32 cycles
  after a removal's first beat may show the counts and open failures from before it (the slot bits
  of a slotted return follow the interface's bound). It gives none for the completion that
  ``LIST_END`` brings when no removal runs, which the bench allows 48 cycles as for a removal.
- The interface gives no cycle count for the start of emission or of a rebuild. Under command
  traffic the bench fails a P sector that does not begin within 32 cycles after the count's last
  sector, and a first rebuilt beat that does not come within 64 cycles after a return that leaves
  failures that fit the table, 16 more than the bound of the move for the solve coefficients,
  whose inverse the GF constant unit forms as ``x^254`` with one multiplier over several cycles
  (*Becalm-OCE plan*, Units). The engine's own figures, with a command every 4 cycles: the P sector
  9 cycles after the count's last sector, ``SYNDROMES_COMPLETE`` 20 cycles after the last good
  removal, and the first rebuilt beat 54 cycles after the return.
- A command waits for room only while the status queue is full, which the ports do not show. The
  bench takes a ``STATE`` as possibly waiting, and so decided when room comes, if ``sts_ready`` was
  low in the 8 cycles up to the one in which its command was taken, or if four or more statuses
  were pending ahead of it. Such a ``STATE`` may show the state after each transition of its
  context whose status leaves ahead of it.
- A request for another slot taken after the last beat of a return that leaves failures that fit
  the table may be refused with reason 3, although the interface has the move decided at least 6
  cycles after that beat.
- To see reasons 1 and 5 in a full close, the bench holds ``fmt_par_ready`` low on the last beat
  of the Q sector, so that the context stays CLOSING, and fails if the two refusals have not
  arrived within 1,500 cycles.
- The interface gives no cycle count from a removal's last beat to its last write. A transfer that
  waits for a slot lent to that removal counts as open again 8 cycles after the last beat.
- Statuses of different sources are held to the order of their events only where the events lie
  more than 16 cycles apart, which leaves room for the sources' own pipelines.
- A queued rebuilt or Q sector that ``RELEASE`` or a reopen drops is followed by no
  ``RECOVERY_DONE`` or ``CLOSE_DONE``. The runs give the other stream work, so that its turn comes
  between the running sector and the queued one.

Known weaknesses
----------------

- The data generator is linear over GF(2), so the P sector of positions 0 to n-1 depends only on
  n mod 4. It is zero for a multiple of 4, a copy of the last data sector for a remainder of 1,
  and one sector shared by every track for a remainder of 2. The model's tracks hold 7, 15, 11
  and 263 sectors, whose P sectors equal none of their own, and ``+test=model_cases`` fails on an
  all-zero P file. Of the bench's own emitted tracks, the solve run's tracks of 3 sectors and the
  7-sector tracks of the stalls and commands runs have such a P sector, while the workload's 18
  sectors and the review run's tracks of 4 and 6 sectors do not.
- The order across sources is judged only behind the statuses listed in Checks. Statuses of
  commands, ``ADD_REFUSED``, ``FRAMING``, ``LLR_REFUSED``, ``LLR_FRAMING``, ``SLOT_ASSIGNED`` and
  ``NOT_RECOVERABLE`` are not held ahead of later events of other sources, because their decision
  cycle is not fixed at a port. Only the ordering cases ``close_behind_sector`` and
  ``fail_held_output`` judge such statuses, from a sector's first beat and a command's take.
- With four slots, a request of a third context in SOFT cannot be placed while a transfer waits
  for a lent slot. Each slotted context holds at least two slots, the old context keeps one
  besides the lent slot, and the new holder needs two. The run ``ordering`` (``lent_request``)
  therefore sends the request from the old context.
- The rule for a pass that meets a removal accepts each beat on its own, so an answer that
  switches between the two values more than once is not caught.
- A further sector of a context taken within the bound of a move that a removal brings holds the
  move until it has been written (*Becalm-OCE interface*, Recovery). The scoreboard does not
  extend the move's bounds for it, so a run that sent one could fail on a ``STATE`` or an order
  that the interface allows.
- A return of a slot that was given to its context while the removal that retired it from the
  previous context still ran is allowed the longer bound of the retirement, but no run places a
  request or ``QUERY`` for it in that time.
- ``RECOVERY_DONE`` with nothing to rebuild after a return (only P and Q left failed) is not
  ordered against commands or other events. The bench expects it from the return's first beat and
  gives it no decision cycles.
- Equal-weight pairs and the weights past ``alpha^254`` need tracks of over 255 sectors, which only
  ``+test=soft`` and ``+test=model_cases`` stream.
- The reset runs start from seeds 2 and 5. With the slice's reset-phase assertions armed whenever
  its registered reset was low, these two seeds, seed 6 and 14 of the seeds 1 to 24 in
  ``+test=workload`` stopped at the first clock edge (2 ns) on one of them (``write_during_pass``,
  ``read_without_beat``, ``write_behind_read`` or ``read_spacing``), because that register, the
  slice's ``rst_n`` and its command registers hold their start values until the reset has passed
  the synchronizer and the distribution. The checks now wait for four cycles of reset, and both
  runs pass at both levels. Only the reset runs start from random contents, and no seed beyond
  these two has been run since the change.
- Mutants of the beat tracker survive the sign-off mutant check, also with the reset runs starting
  from random contents, because no check written from *Becalm-OCE interface* can see them. The line
  that follows each extrinsic beat through the slices is seven stages long, and its first stage is
  cleared at the reset, so the 8-cycle minimum reset flushes it even where the other stages miss
  their reset. Its error flag, taken four stages early, still matches the beat, because a request is
  decoded only after the last beat of the previous answer is taken, and every beat in flight then
  belongs to one answer. A mutant of the context table's age order that holds one context's rise at
  1 where both contexts' rises are tested also survives, because it gives the same ranks as the
  branches after it.
- Six mutants of the slice survive in the same way: a pass valid bit set by reset, the slice's own
  reset never asserted, the fill flag of the accumulate stage set by reset, and the output valids
  of the min-sum and solver stages stuck high. The top clears every slice command in its band
  registers one cycle after its ports close, so the slice's pipeline drains within the 8-cycle reset
  whether or not its own reset acts. A beat that a valid bit set by reset lets out reaches only a
  band answer register, which the next answer overwrites, or zeroes for a refusal, before the port
  takes it, and the fill flag loads only the in-flight register, which every write reads after its
  own read has filled it. The top times every slice result by its own beat tracker and uses the
  slices' valid outputs only to clock its band registers, and a slice holds its output data between
  results, so a valid stuck high reloads the same word.
