Becalm-OCE design review
========================

Before any design work, the plan was reviewed by reviewers who had no part in it and worked
concrete cases through it: ordinary operation, limits and mode changes, and budgets. Each fault
below was shown with its failing case, and the plan was fixed. DR-1 to DR-12 come from that review.
SR-1 to SR-4 come from the second review, of the plan as changed by the first, and their outcomes
are in *Becalm-OCE interface* and *Becalm-OCE plan*. RR-1 to RR-9 come from a review of the rules
that the repairs at the top brought in (a slot retired at its return's first beats and lent to its
old context, transitions ahead of commands in the order they became due, the request port's
closure, and the clock chains of R27). RR-1, RR-4 and RR-9 were fixed in the RTL, the others in
the documents.

A run of the testbench is named by the argument that selects it (``+test=NAME``), as in
*Becalm-OCE testbench*, section *Runs*. A case that only a layout run can cover names the run
record that covers it so far, or says that the run has not been made.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Context 2 holds failures 10, 20 and 30 in slots 0 to 2. Sector 30 decodes and is removed,
       and 15 cycles later the firmware frees slot 2. A request for slot 0 in between combines an
       Sp without sector 30 with slot 2's LLRs, so about half the signs are wrong. Freeing first
       gives the mirror error.
     - high
     - The removal of a slotted position retires its slot in the hub. There is no free command.
     - ``+test=review``: requests from 6 cycles before to 60 cycles after a slotted removal's
       first beat, every cycle from 1 to 10 among them, so that passes read word 0 both before and
       after the removal writes it. ``+test=model_cases``: requests racing removals, against the
       model's values with and without the retiring slot.
   * - DR-2
     - A request five cycles into the removal of a decoded sector was held until the removal
       ended, 139 cycles after the decoder asked, while latency counted from acceptance still
       read 10.
     - high
     - Latency counts from the first cycle of ``ldpc_req_valid``. No pass waits for a removal,
       and the slot set follows the per-beat rule (SR-3).
     - ``FIGURE ext_latency_cycles`` of ``+test=workload``, the worst over every request and a
       request 5 cycles into a decoded sector's removal among them, held to 10 by the limits.
       Every run checks the same bound on each request, the removal sweep of ``+test=review``
       included.
   * - DR-3
     - ``ldpc_ext_ready`` low for one cycle reaches a slice two cycles late through the registered
       boundary, and the 4,096 bits in flight have nowhere to go. The same holds on ``fmt_par_``
       and ``bm_rbd_``. A credit queue would cost about 5,000 flops at the west edge.
     - medium
     - The port register holds its beat, the beats in flight are dropped, and the hub replays
       from the first beat not taken. Each input has a two-entry skid buffer.
     - ``+test=stalls +seed=N``: random ready stalls on all four outputs and gaps on every input,
       through emission, solve and passes, with no beat lost or repeated.
   * - DR-4
     - A recovery stream keeps both parity memories busy every cycle, so a close never starts. A
       close decoded while the track's last sector waits at ``fmt_wr_`` emits parity without it.
     - medium
     - Emission is a write-stream turn that starts once the close's count of sectors has been
       added. Each rebuilt sector is a recovery-stream turn.
     - ``+test=review``: a close issued before the last sector of the count and one issued while
       that sector waits at ``fmt_wr_``, and emission during a recovery stream.
   * - DR-5
     - Positions 3 and 258 fail, both of weight alpha^3. The table refuses the pair, and slots
       were given only for three or more failures, so recovery stops.
     - medium
     - Slots are given whenever the table cannot solve the remaining failures. The plan states
       the limit of the code, 1,546 of 523,776 pairs.
     - ``+test=soft``: failures 0 and 255 worked by passes and finished by a solve.
       ``+test=model_cases``: the model's pass and solve cases for positions 2 and 257.
   * - DR-6
     - No ASAP7 scan flip-flop has a reset pin, so reset acts only at clock edges. A beat taken at
       the edge where the input register resets is lost, and a register behind a clock gate that
       the reset closes stays unknown.
     - high
     - Synchronous reset through a two-stage synchronizer. Ports close one cycle before the logic
       behind them is reset, clock gates are held open during reset, and the plan gives the
       minimum length of 8 cycles.
     - ``+test=reset +seed=N``: reset of 8 cycles in mid-traffic on every interface, an access
       on every input in the first cycle its ready is high, and reset in each cycle of a sector,
       of an LLR transfer and of the start of a pass. ``make four-state``: the RTL in four
       states from an unknown start, reset of 8 cycles, no ready, valid, last or error unknown
       in 1,584 cycles of idle and traffic. The reset runs start from random register and memory
       contents (seeds 2 and 5). ``make four-state-netlist`` on the top's synthesis with the
       context table's resets passes the same 1,584 cycles, and sign-off's gate-level runs pass on
       the final top of build u from every start (22 of 22, R19u5 and R20u6). The release run
       (R26) passes the RTL and netlist runs of the base and sign-off's gate-level runs at both
       levels. ``make four-state-netlist`` on the A0 top's synthesis of the current RTL (R28)
       and ``make b0-four-state-netlist`` on the B0 top's netlist (R30) fail, where the simulator
       cannot resolve a reconvergent reset term of ``context_table.added`` (listed open). The
       RTL runs of both revisions pass.
   * - DR-7
     - The decoder asks before the syndromes are complete, or for a slot that a removal has just
       retired. Holding ready low blocks every other context, and accepting without an answer
       hangs the decoder.
     - medium
     - Every accepted request gets exactly one answer, the pass or a single beat with last and
       error set, with the reason on ``sts_``.
     - ``+test=review``: both refusals, and a request for a slot freed by the move to erasure
       solve, also after its context is reopened. ``+test=commands``: ``LLR_REFUSED``.
       ``+test=stalls +seed=N``: refusals between stalled passes.
   * - DR-8
     - A replayed Q sector cancels the first, the removal count completes one sector early, and
       the solve rebuilds wrong data without an error.
     - medium
     - P and Q added flags for each context, a second add refused, and only accepted adds
       counted.
     - ``+test=review``: replayed P, Q and data sectors, expecting refusals and a correct
       rebuild. ``+test=commands``: every ``ADD_REFUSED`` reason, and a duplicate into a full
       close.
   * - DR-9
     - With slice pins facing a 36 um band, about 1,370 wires cross the band just west of the
       spine against about 924 usable tracks on M4 and M6 (148%).
     - high
     - Slice pins face the spine, and the band is a logic region sized from its wiring
       (45.09 um), which gives a die of about 500 x 330 um.
     - Run record *R18: top detailed route to zero, and repair on the routed estimate*: build
       t's global route has no overflow (16.7% of the resources), its congestion map shows the
       band at 60 to 100% and the spine below 60%, and its detailed route reaches zero violations
       in seven passes, with the rail stacks two cuts wide. CI runs the floorplan checks of both
       levels, the top's on its database after pin placement (``make top-check-early``). Covered.
   * - DR-10
     - M6 and M8 both run east to west, so no via stack joins them. With M7 landings 50 um apart,
       the slice's M6 between landings drops about 1% of the supply, which neither level's run
       sees.
     - high
     - M7 landing straps 20 um apart or less, symmetric about each slice's centre, with the
       slice's sign-off fed at the landings. Bumps 50 um apart or less, given as pad areas.
     - ``signoff ir``: the slice drops 0.41% on VDD and 0.47% on VSS fed at the landings
       (R13b), and the top 1.55% on VDD and 1.53% on VSS on build u's final layout (R19u5, R20u6).
       ``make ir-sum`` adds them to 1.967% and 1.997% (at most 3%), each level within its
       share. The release run (R26): slice 0.41% and 0.45%, top 1.365% and 1.304%, sums 1.78%
       and 1.756%. The release run on the current RTL (R27s, R29): slice 0.560% and 0.440%,
       top 1.211% and 1.490%, sums 1.771% and 1.930%. B0 (R28s, R30): top 1.211% and 1.489%,
       sums 1.770% and 1.929%. Covered.
   * - DR-11
     - A stream needs one parity access a cycle and a pass one in four, 1.25 in all, so a sector
       takes about 171 cycles while a pass runs.
     - medium
     - None to the design. A single-port memory gives one access a cycle, and no small change
       frees a cycle. Each throughput target applies on its own, the plan states the shared
       rates, and ``sector_cycles`` is measured with no pass running.
     - ``FIGURE sector_cycles`` and ``FIGURE pass_cycles`` of ``+test=workload``, and
       ``FIGURE shared_sector_cycles`` of ``+test=review``, the write stream while passes run.
   * - DR-12
     - The slices' flip-flops are clocked about 85 ps after the top's, so a band register a few
       microns from a slice input misses hold by about 56 ps at FF, which would cost 2,000 to
       3,600 buffers.
     - medium
     - The top's tree is balanced to the slices' insertion delay, and the slice keeps 6 ps of
       hold margin at its input registers. The top's routed repair mends the slice inputs that
       flat timing finds within its margins.
     - ``make flat-timing`` on build u's and R13b's sign-off runs after the sixth routed repair
       round and the Vt swap (R20u6): PASS in both modes at SS and FF, hold between the levels at
       SS +55.8 ps slice to top and +58.8 ps top to slice, at FF +23.6 ps and +7.5 ps; setup top
       to slice +21.3 ps at SS; no pin over its slew limit. B0 (R20b0, ``make b0-top-checks``):
       PASS, top to slice +20.9 ps setup at SS and +7.4 ps hold at FF. After five rounds (R19u5)
       top-to-slice hold had missed by 0.9 ps at FF and setup by 8.0 ps at SS, which the top's
       timing on the slice's views did not show; the routed repair now mends the slice inputs
       that flat timing lists (R20). On the release build (R25b) three pins at the ends of long
       wires across the boundary were over the slew limit, and the swap stage now puts repeaters
       on such wires (R25). ``make flat-timing`` on the release run's sign-off runs (R26): PASS in
       both modes at SS and FF, top to slice setup +19.2 ps at SS and hold +5.1 ps at FF, slice to
       top hold +22.0 ps at FF, whole design setup +10.2 ps at SS, no pin over its slew limit.
       On the current RTL (R29, one slice input mended by three repeaters on its 206 um wire):
       PASS in both modes, top to slice setup +52.8 ps at SS and hold +5.8 ps at FF, slice to
       top hold +14.3 ps at FF, whole design setup +15.0 ps at SS. B0 (R30): PASS in both modes,
       top to slice setup +49.2 ps at SS and hold +7.3 ps at FF, slice to top hold +14.1 ps at
       FF, whole design setup +12.2 ps at SS. Covered.
   * - SR-1
     - A pass stalled on ``ldpc_ext_ready`` replays from the first beat not taken. Meanwhile a
       removal of a slotted sector that trails the pass has rewritten the syndrome words that the
       replay reads again. The replayed beats combine an Sp without the sector with that sector's
       LLRs, so signs are wrong. Replay had been taken as safe because no source word changes
       during a pass, which is not so for passes.
     - high
     - Each beat is computed from the syndrome word as read for it, with the retiring slot in if
       that read came before the removal's write of the word and out if after. A replay reads the
       word again and follows the same rule. No pass waits, and the latency stays at 10 cycles.
     - ``+test=stalls +seed=N``: a removal under a stalled pass in both orders.
       ``+test=second``: replay under stalls during a pass that a removal overlaps. Every beat,
       replayed beats included, must equal one of the two values.
   * - SR-2
     - Slots were freed only by removals. A context that moved to erasure solve, or was
       abandoned or reopened, kept its slots, so after a few tracks every slot belonged to a dead
       context and each later soft recovery failed.
     - high
     - Each slot is tagged with its context and freed when the context enters erasure solve, is
       reopened, or is released by the ``RELEASE`` command. ``LIST_END`` reports
       ``NOT_RECOVERABLE`` and takes no slot when too few are free.
     - ``+test=second``: slots freed by erasure solve, reopen and ``RELEASE`` serving the next
       track. ``+test=commands``: ``NOT_RECOVERABLE`` when too few slots are free, and
       ``RELEASE`` freeing the slots.
   * - SR-3
     - A removal's read of parity word 0 comes before a pass, which then counts as trailing and
       leaves the retiring slot out. The pass reads word 0 before the removal writes it back, so
       it sees an Sp that still holds the sector, and beats 0 to 3 have wrong signs. Holding the
       pass until the write would break the 10-cycle latency.
     - high
     - The same per-beat rule as SR-1, keyed on the removal's write of each word rather than on
       which side reaches word 0 first. No pass waits, and the latency stays at 10 cycles.
     - ``+test=review``: the removal sweep of DR-1, every cycle from 1 to 10 after the removal's
       first beat, which places passes that read word 0 between the removal's read and write of
       that word.
   * - SR-4
     - The fresh bit went only with accumulate reads. Emission of a word that no sector had
       written since the open, as after a close with a count of 0, returned the previous track's
       parity, and a solve or a pass could read old data in the same way.
     - medium
     - The fresh bit goes with every parity read and emission, and solve and passes read a fresh
       word as zero.
     - ``+test=second``: a close with a count of 0 after an earlier track in the same context,
       expecting two zero sectors. ``+test=solve``: solves over contexts that hold stale parity.
   * - RR-1
     - The status reader holds ``sts_ready`` low while two statuses are queued. The request port
       then stays closed, so a request for an active slot, which reports nothing, waits as long as
       the reader does, although the decoder's retry loop needs its answer within 10 cycles.
     - high
     - ``PASS_REFUSED``, ``LLR_REFUSED`` and ``LLR_FRAMING`` each have a holding place of their own
       ahead of the status queue. The request port closes only while a ``PASS_REFUSED`` waits in its
       place, so a refusal is decoded at once behind any backlog. A transfer's first beat waits
       until the places for its statuses are free, so its last beat, and the decode of a request
       taken after it, never wait for room. A transfer that follows a reporting one while
       ``sts_ready`` is held low is held open at its first beat and keeps the request port closed,
       as the interface states.
     - ``+test=ordering`` (``request_backlog``): a request for an active slot with ``sts_ready``
       held low and statuses queued, and a misframed transfer to a slot that is not active behind a
       full queue followed by a request for a retired slot, each answered 10 cycles after its first
       cycle of ``ldpc_req_valid``. ``request_port`` of the same run sends a transfer refused twice
       behind a full queue, then a request.
   * - RR-2
     - ``LIST_END`` of a context with four failures brings four ``SLOT_ASSIGNED`` and a
       ``SYNDROMES_COMPLETE``, more than the four-entry status queue holds. If the command took
       effect at once, it could never find room for all of them.
     - medium
     - The interface states that ``LIST_END`` gives its slots one at a time as each status goes in,
       and that nothing else is decided until its last.
     - No run holds the status queue full across a ``LIST_END``.
   * - RR-3
     - With the queue full, a ``RELEASE`` (which reports nothing) is taken after a removal's last
       beat, while the move that the removal brings waits for room. One row let the release go
       first and cancel the completion, another put any command taken 48 cycles later behind the
       move.
     - medium
     - The interface states that a due transition holds every command behind it, reporting or not.
     - ``+test=ordering`` (``full_queue``) with commands that report. No run sends ``RELEASE``
       there.
   * - RR-4
     - A return's first beats retire its slot, and its stream then pauses. Another context's
       ``LIST_END`` takes the slot, and its LLR transfer's first beat waits for the old removal's
       last write. The transfer is open, so the request port stays closed for every context until
       the paused stream resumes.
     - medium
     - A transfer whose first beat waits for a lent slot does not count as open. The request port
       opens while it waits, a request taken then is decoded ahead of it, and the first beat is
       held for one cycle after the wait ends, so that a request taken in the last cycle of the
       wait still goes first. Counting a slot whose removal still runs as taken at ``LIST_END``
       was not chosen, because ``LIST_END`` refuses a list only if fewer slots are free than
       needed, and a slot retired 8 beats into a return is given (``retire_at_first_beat``).
     - ``+test=ordering`` (``lent_request``): a request of context 0 while the transfer to lent
       slot 1 waits for a return paused for 600 cycles, answered within 10 cycles, and the
       transfer stored once the return ends. ``reassigned_slot`` covers the wait itself.
   * - RR-5
     - A retired slot is given to another context, whose request for it gets a pass, while the row
       on returns said that every later request for the slot is refused with reason 2.
     - low
     - Reason 2 holds until the slot is assigned again.
     - ``+test=ordering`` (``own_slot``, ``reassigned_slot``).
   * - RR-6
     - The plan's slot map held one context and one stored flag a slot. Once a lent slot is given
       to another context, a pass of the old context would read the new holder's flag and return
       every magnitude as 0.
     - low
     - The plan describes the retiring context and its stored flag, which the hub keeps while the
       removal runs.
     - ``+test=ordering`` (``reassigned_slot``): the old context's pass uses the slot's old LLRs.
   * - RR-7
     - The interface put a removal's move at least 5 cycles after its last beat, so a request taken
       at the last beat must get a pass, while the bench also accepts reason 3 there.
     - low
     - The bound is 6 cycles, as measured. The bench's wider acceptance is listed among its choices
       in *Becalm-OCE testbench*.
     - ``+test=ordering`` (``solve_move``).
   * - RR-8
     - 80 ps at SS does not bound 60 ps at the typical corner where a wire sets the slew: the trial
       slice's leaf-buffer inputs read 73.6 and 69.6 ps.
     - low
     - Sign-off holds register clock pins to 60 ps at the typical corner itself. The plan gives the
       measured figures (register clock pins 44.5 and 39.8 ps).
     - Sign-off's clock check passes on the final layouts of this RTL at both levels of both
       revisions (R27s, R28s, R29, R30).
   * - RR-9
     - With the queue full, ``CLOSE_DONE`` of one context waits in the command holding register and
       a later ``SLOT_RETIRED`` of another context enters the sector holding register. The queue
       takes the sector's first, against the order of events.
     - medium
     - The holding places of the status queue go into it in the order in which they were loaded, and
       places loaded in the same cycle in a fixed order. The refusal needs no precedence, because it
       has a place of its own (RR-1).
     - ``+test=ordering`` (``status_order``): ``CLOSE_DONE`` of one context held behind a full
       queue, then ``SLOT_RETIRED`` of another context 60 cycles later, and the same with
       ``LLR_REFUSED``, each held to the order of the events.
