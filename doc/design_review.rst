Becalm-OCE design review
========================

Before any design work, the plan was reviewed by reviewers who had no part in it and worked
concrete cases through it: ordinary operation, limits and mode changes, and budgets. Each fault
below was shown with its failing case, and the plan was fixed. DR-1 to DR-12 come from that review.
SR-1 to SR-4 come from the second review, of the plan as changed by the first, and their outcomes
are in *Becalm-OCE interface* and *Becalm-OCE plan*.

Where a case is covered by a testbench run that the bench plan has not yet named, the table says
*bench run to be named*.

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
     - Bench run to be named: a request in the first cycle after such a removal's first parity
       write, and one during the removal, both against the model.
   * - DR-2
     - A request five cycles into the removal of a decoded sector was held until the removal
       ended, 139 cycles after the decoder asked, while latency counted from acceptance still
       read 10.
     - high
     - Latency counts from the first cycle of ``ldpc_req_valid``. No pass waits for a removal,
       and the slot set follows the per-beat rule (SR-3).
     - ``FIGURE ext_latency_cycles`` of the workload (bench run to be named), the worst over
       every request, held to 10 by the limits.
   * - DR-3
     - ``ldpc_ext_ready`` low for one cycle reaches a slice two cycles late through the registered
       boundary, and the 4,096 bits in flight have nowhere to go. The same holds on ``fmt_par_``
       and ``bm_rbd_``. A credit queue would cost about 5,000 flops at the west edge.
     - medium
     - The port register holds its beat, the beats in flight are dropped, and the hub replays
       from the first beat not taken. Each input has a two-entry skid buffer.
     - Bench run to be named: random ready stalls on every output, with no beat lost or
       repeated.
   * - DR-4
     - A recovery stream keeps both parity memories busy every cycle, so a close never starts. A
       close decoded while the track's last sector waits at ``fmt_wr_`` emits parity without it.
     - medium
     - Emission is a write-stream turn that starts once the close's count of sectors has been
       added. Each rebuilt sector is a recovery-stream turn.
     - Bench run to be named: a close while the last sector is held off, and emission during a
       recovery stream.
   * - DR-5
     - Positions 3 and 258 fail, both of weight alpha^3. The table refuses the pair, and slots
       were given only for three or more failures, so recovery stops.
     - medium
     - Slots are given whenever the table cannot solve the remaining failures. The plan states
       the limit of the code, 1,546 of 523,776 pairs.
     - Bench run to be named: failures ``p`` and ``p + 255`` worked by passes and finished by a
       solve. The model's pass and solve cases for positions 2 and 257.
   * - DR-6
     - No ASAP7 scan flip-flop has a reset pin, so reset acts only at clock edges. A beat taken at
       the edge where the input register resets is lost, and a register behind a clock gate that
       the reset closes stays unknown.
     - high
     - Synchronous reset through a two-stage synchronizer. Ports close one cycle before the logic
       behind them is reset, clock gates are held open during reset, and the plan gives the
       minimum length of 8 cycles.
     - Bench run to be named: reset in mid-traffic on every interface, an access in the first
       cycle after reset, and reset at the minimum length. The four-state reset simulation.
   * - DR-7
     - The decoder asks before the syndromes are complete, or for a slot that a removal has just
       retired. Holding ready low blocks every other context, and accepting without an answer
       hangs the decoder.
     - medium
     - Every accepted request gets exactly one answer, the pass or a single beat with last and
       error set, with the reason on ``sts_``.
     - Bench run to be named: both refusals, and a request for a slot freed by the move to
       erasure solve.
   * - DR-8
     - A replayed Q sector cancels the first, the removal count completes one sector early, and
       the solve rebuilds wrong data without an error.
     - medium
     - P and Q added flags for each context, a second add refused, and only accepted adds
       counted.
     - Bench run to be named: replayed P and Q sectors, expecting refusals and a correct rebuild.
   * - DR-9
     - With slice pins facing a 36 um band, about 1,370 wires cross the band just west of the
       spine against about 924 usable tracks on M4 and M6 (148%).
     - high
     - Slice pins face the spine, and the band is a logic region sized from its wiring
       (45.09 um), which gives a die of about 500 x 330 um.
     - The top's global route without overflow and its congestion map in the run record. The
       floorplan check in CI.
   * - DR-10
     - M6 and M8 both run east to west, so no via stack joins them. With M7 landings 50 um apart,
       the slice's M6 between landings drops about 1% of the supply, which neither level's run
       sees.
     - high
     - M7 landing straps 20 um apart or less, symmetric about each slice's centre, with the
       slice's sign-off fed at the landings. Bumps 50 um apart or less, given as pad areas.
     - Sign-off's IR drop at both levels, and the IR sum script (at most 1%, 2% and 3%).
   * - DR-11
     - A stream needs one parity access a cycle and a pass one in four, 1.25 in all, so a sector
       takes about 171 cycles while a pass runs.
     - medium
     - None to the design. A single-port memory gives one access a cycle, and no small change
       frees a cycle. Each throughput target applies on its own, the plan states the shared
       rates, and ``sector_cycles`` is measured with no pass running.
     - ``FIGURE sector_cycles`` and ``FIGURE pass_cycles`` of the workload, and a bench run that
       reports the shared rate (bench run to be named).
   * - DR-12
     - The slices' flip-flops are clocked about 85 ps after the top's, so a band register a few
       microns from a slice input misses hold by about 56 ps at FF, which would cost 2,000 to
       3,600 buffers.
     - medium
     - The top's tree is balanced to the slices' insertion delay, and the slice keeps 6 ps of
       hold margin at its input registers.
     - The flat-timing script at FF on every path between the levels.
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
     - Bench run to be named: stalls and replay during a removal, every beat equal to one of the
       model's two values.
   * - SR-2
     - Slots were freed only by removals. A context that moved to erasure solve, or was
       abandoned or reopened, kept its slots, so after a few tracks every slot belonged to a dead
       context and each later soft recovery failed.
     - high
     - Each slot is tagged with its context and freed when the context enters erasure solve, is
       reopened, or is released by the ``RELEASE`` command. ``LIST_END`` reports
       ``NOT_RECOVERABLE`` and takes no slot when too few are free.
     - Bench run to be named: slots freed by solve, reopen and ``RELEASE``, and
       ``NOT_RECOVERABLE`` when too few are free.
   * - SR-3
     - A removal's read of parity word 0 comes before a pass, which then counts as trailing and
       leaves the retiring slot out. The pass reads word 0 before the removal writes it back, so
       it sees an Sp that still holds the sector, and beats 0 to 3 have wrong signs. Holding the
       pass until the write would break the 10-cycle latency.
     - high
     - The same per-beat rule as SR-1, keyed on the removal's write of each word rather than on
       which side reaches word 0 first. No pass waits, and the latency stays at 10 cycles.
     - Bench run to be named: a request timed between the removal's read and write of word 0.
   * - SR-4
     - The fresh bit went only with accumulate reads. Emission of a word that no sector had
       written since the open, as after a close with a count of 0, returned the previous track's
       parity, and a solve or a pass could read old data in the same way.
     - medium
     - The fresh bit goes with every parity read and emission, and solve and passes read a fresh
       word as zero.
     - Bench run to be named: a close with a count of 0 after an earlier track in the same
       context, expecting two zero sectors.
