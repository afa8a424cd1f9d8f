Becalm-OCE interface
====================

This document gives everything that you can see at the ports of ``oce_top``: the signals, the
sector and LLR formats, the command and status packets, the one configuration register and the
context state, and the outcome wherever two requests can meet on one address or resource. It is
complete enough to verify the engine from. The arithmetic (GF(2^8), weights, the coefficient table)
and the pipeline are in the plan.

Conventions
-----------

Every interface except the crossing is valid/ready. A beat is transferred in a cycle in which both
``valid`` and ``ready`` are high. Once an output raises ``valid``, it holds the beat, data and side
signals unchanged, until the beat is taken. An input may drop ``valid`` between beats. Every output
comes straight from a register, and every ``ready`` is registered.

A sector is 128 beats of 256 bits. Sector bit ``b`` is bit ``b & 255`` of beat ``b >> 8``. Bytes are
bits ``8i+7..8i`` of a beat, and bit ``t`` of a byte is the coefficient of ``x^t``. An LLR sector is
256 beats of 512 bits, and the LLR of sector bit ``b`` is bits ``4n+3..4n`` of beat ``b >> 7`` with
``n = b & 127``. An LLR is sign-magnitude: bit 3 set means that the bit is more likely 1, and bits 2..0
are the magnitude.

Ports
-----

======================  =====  =====  ======================================================
Port                    Dir    Width  Function
======================  =====  =====  ======================================================
``clk``                 in     1      functional clock, 1.0 GHz
``scan_clk``            in     1      scan shift clock, 100 MHz, used when ``test_mode`` is 1
``rst_n``               in     1      reset, active low, asynchronous to ``clk``
``test_mode``           in     1      0 in functional mode, 1 in scan shift
``scan_en``             in     1      scan enable, 0 in functional mode
``scan_in``             in     8      scan chain inputs
``scan_out``            out    8      scan chain outputs
``ldpc_llr_valid``      in     1      LLR beat valid
``ldpc_llr_ready``      out    1      LLR beat taken
``ldpc_llr_data``       in     512    128 LLRs
``ldpc_llr_slot``       in     3      slot that the transfer fills
``ldpc_llr_last``       in     1      last beat of the transfer (beat 255)
``ldpc_req_valid``      in     1      extrinsic request valid
``ldpc_req_ready``      out    1      request taken
``ldpc_req_slot``       in     3      slot of the sector that the decoder retries next
``ldpc_ext_valid``      out    1      extrinsic beat valid
``ldpc_ext_ready``      in     1      extrinsic beat taken
``ldpc_ext_data``       out    512    128 extrinsic LLRs
``ldpc_ext_last``       out    1      last beat of the answer
``ldpc_ext_error``      out    1      the request was refused (single beat, with last)
``fmt_wr_valid``        in     1      write-path data beat valid
``fmt_wr_ready``        out    1      beat taken
``fmt_wr_data``         in     256    sector data
``fmt_wr_tag``          in     14     sector tag
``fmt_wr_last``         in     1      beat 127 of the sector
``fmt_par_valid``       out    1      parity sector beat valid
``fmt_par_ready``       in     1      beat taken
``fmt_par_data``        out    256    parity sector data
``fmt_par_tag``         out    14     parity sector tag
``fmt_par_last``        out    1      beat 127 of the sector
``bm_rcv_valid``        in     1      recovery data beat valid
``bm_rcv_ready``        out    1      beat taken
``bm_rcv_data``         in     256    sector data
``bm_rcv_tag``          in     14     sector tag
``bm_rcv_last``         in     1      beat 127 of the sector
``bm_rbd_valid``        out    1      rebuilt data beat valid
``bm_rbd_ready``        in     1      beat taken
``bm_rbd_data``         out    256    rebuilt sector data
``bm_rbd_tag``          out    14     rebuilt sector tag
``bm_rbd_last``         out    1      beat 127 of the sector
``cmd_valid``           in     1      command packet valid
``cmd_ready``           out    1      packet taken
``cmd_data``            in     64     command packet
``sts_valid``           out    1      status packet valid
``sts_ready``           in     1      packet taken
``sts_data``            out    64     status packet
``cross_in``            in     552    buffer-manager path to the host interface, entry
``cross_out``           out    552    the same path, exit
======================  =====  =====  ======================================================

The crossing has no handshake, no reset and no enable: ``cross_out`` in cycle ``t`` equals
``cross_in`` in cycle ``t - 2``, in every cycle, reset included.

Sector tags
-----------

The same 14-bit tag is used on ``fmt_wr_``, ``fmt_par_``, ``bm_rcv_`` and ``bm_rbd_``. It is sampled
with the first beat of a sector and ignored on the other beats.

=======  ========  ============================================================
Bits     Field     Values
=======  ========  ============================================================
9..0     position  sector position in the track, 0 to 1,023 (0 for P and Q)
11..10   context   track context, 0 to 3
13..12   kind      0 data sector, 1 P sector, 2 Q sector, 3 reserved
=======  ========  ============================================================

Two output ports hold part of the tag fixed:

=============  ======  ========  =====================================================
Port           Bits    Field     Value
=============  ======  ========  =====================================================
``fmt_par_``   9..0    position  always 0, since only P and Q sectors are emitted
``bm_rbd_``    13..12  kind      always 0, since only data sectors are rebuilt
=============  ======  ========  =====================================================

The engine counts beats itself and takes every sector as exactly 128 beats. A sector whose ``last``
is not set on beat 127 alone is still taken as 128 beats, and a ``FRAMING`` status reports it. An LLR
transfer is taken as exactly 256 beats in the same way.

Command packets
---------------

=======  ========  ===================================================
Bits     Field     Use
=======  ========  ===================================================
63..60   opcode    see below
59..58   reserved  ignored
57..56   context   every opcode except ``CONFIG``
55..54   reserved  ignored
53..52   kind      ``FAIL``: 0 data, 1 P, 2 Q
51..50   reserved  ignored
49..40   position  ``FAIL`` of a data sector
39..11   reserved  ignored
10..0    count     ``OPEN_RECOVER`` and ``CLOSE``: 0 to 1,024 sectors
7..0     value     ``CONFIG``: new value of ``event_enable``
=======  ========  ===================================================

A field that an opcode does not use is ignored as well.

======  ================  ==========  =================================================
Code    Opcode            Legal in    Effect
======  ================  ==========  =================================================
0x1     ``OPEN_WRITE``    any mode    opens the context for write accumulation
0x2     ``CLOSE``         WRITE       queues emission of the P and Q sectors
0x3     ``OPEN_RECOVER``  any mode    opens the context for recovery of ``count`` data sectors
0x4     ``FAIL``          LISTING     lists one failed sector (data, P or Q)
0x5     ``LIST_END``      LISTING     ends the failure list and decides how to recover
0x6     ``RELEASE``       any mode    abandons the context, frees its slots, mode IDLE
0x7     ``QUERY``         any mode    answers with a ``STATE`` status (fields keep their last
                                        values after a release or completion)
0x8     ``CONFIG``        any         writes ``event_enable``
======  ================  ==========  =================================================

An opcode outside the table, or a command in a mode where it is not legal, is refused with a
``CMD_REFUSED`` status and has no other effect. Both opens make every parity word and every status
entry of the context fresh, so that the memories need no clearing, and free the context's slots.

Context modes
-------------

=====  ==========  ============================================================================
Code   Mode        Meaning
=====  ==========  ============================================================================
0      IDLE        closed; every sector for it is refused
1      WRITE       ``fmt_wr_`` sectors are added into P and Q
2      CLOSING     sectors are added until ``count`` are in, then P and Q are emitted
3      LISTING     recovery is open: failures are listed, ``bm_rcv_`` sectors are removed
4      RECOVER     the list has ended: removals continue until the syndromes are complete
5      SOFT        syndromes complete, failures held in LLR slots, soft passes run
6      SOLVE       rebuilt sectors are queued or streaming on ``bm_rbd_``
7      LOST        more failures than free slots: not recoverable until reopened or released,
                   and every sector for it is refused (reason 2)
=====  ==========  ============================================================================

Status packets
--------------

=======  ========  ==============================================================
Bits     Field     Use
=======  ========  ==============================================================
63..56   code      see below (no code sets bit 63, 62 or 59)
55..54   context
53..52   kind
51..50   reserved  always 0
49..40   position
34..32   slot
15..0    value     reason code or count, in which bits 7 and 3 are always 0
=======  ========  ==============================================================

Fields that a code does not use are zero.

=====  ======================  ======================================================  ==========
Code   Name                    Sent when, and fields                                   Enable bit
=====  ======================  ======================================================  ==========
0x01   ``CLOSE_DONE``          the Q sector's last beat was taken on ``fmt_par_``      0
                               (context)
0x02   ``SYNDROMES_COMPLETE``  the context's syndromes are complete (context), ahead   1
                               of any rebuilt sector or ``RECOVERY_DONE``
0x03   ``SLOT_ASSIGNED``       ``LIST_END`` gave a slot (context, kind, position,      2
                               slot)
0x04   ``SLOT_RETIRED``        a removal retired a slot (context, kind, position,      3
                               slot)
0x05   ``RECOVERY_DONE``       the last rebuilt sector was taken, or nothing needed    4
                               rebuilding (context, value = sectors rebuilt)
0x06   ``STATE``               answer to ``QUERY`` (context, value: see below)         always
0x10   ``ADD_REFUSED``         a sector was refused (context, kind, position, value =  always
                               reason)
0x11   ``FRAMING``             a sector's ``last`` was misplaced (context, kind,       always
                               position)
0x12   ``LLR_REFUSED``         an LLR transfer's slot is not active (slot)             always
0x13   ``LLR_FRAMING``         an LLR transfer's ``last`` was misplaced (slot)         always
0x20   ``PASS_REFUSED``        a request was answered with an error beat (slot,        always
                               value = reason)
0x21   ``NOT_RECOVERABLE``     ``LIST_END`` found too few free slots (context,          always
                               value = slots needed)
0x30   ``CMD_REFUSED``         a command was refused (context, value = opcode in       always
                               bits 11..8 and reason in bits 3..0)
=====  ======================  ======================================================  ==========

Reasons for ``ADD_REFUSED``: 1 the position (or the P or Q sector) was already added or removed;
2 the context is not open for this stream; 3 a data position at or beyond the recovery count;
4 a kind that the port does not take (``fmt_wr_`` takes data sectors only, kind 3 nowhere);
5 the closing context already holds ``count`` sectors.

Reasons for ``PASS_REFUSED``: 1 the syndromes are not complete; 2 the slot is not active; 3 the
slot's context has moved to erasure solve.

Reasons for ``CMD_REFUSED``: 1 unknown opcode; 2 not legal in the context's mode; 3 the failure list
is full (it holds ``FAILED_SLOTS`` data and P entries for each open, and an entry stays used after its
sector is returned); 4 the failure is listed already; 5 the failed
sector has already been removed; 6 a data position at or beyond the recovery count; 7 a field out of
range (kind 3, or a count above 1,024).

When several reasons apply, the first of this order wins. For sectors: 4, 2, 3, 1, 5. For
commands: 1, 2, 7, 6, 5, 4, 3.

The ``STATE`` value is wider than 16 bits and fills bits 39..0:

=======  ================================================================
Bits     Field
=======  ================================================================
3..0     mode, 0 to 7 (bit 3 is always 0)
4        P sector added (or removed)
5        Q sector added (or removed)
6        syndromes complete
7        reserved, always 0
11..8    failures still open (data and P, not Q)
12       Q sector listed as failed and not yet returned
18..13   slots held by the context, bit 13 + ``n`` for slot ``n`` (0 once the slots are
         freed, also after a release; the bits of slots at ``FAILED_SLOTS`` and above are
         always 0)
29..19   sector count of ``OPEN_RECOVER`` or ``CLOSE`` (0 after ``OPEN_WRITE``)
39..30   sectors added (write) or data sectors removed (recovery), returned failures
         included, low 10 bits
=======  ================================================================

Configuration register
----------------------

==================  =====  =====  ====================================================
Register            Reset  Bits   Function
==================  =====  =====  ====================================================
``event_enable``    0x1F   4..0   bit ``n`` enables the informational status with
                                  enable bit ``n`` (see the status table); bits 7..5
                                  are read as zero
==================  =====  =====  ====================================================

Error and ``STATE`` statuses are always sent.

Normal operation
----------------

Write accumulation
~~~~~~~~~~~~~~~~~~

You open a context with ``OPEN_WRITE`` and stream its data sectors on ``fmt_wr_`` in any order of
positions. Each sector is added into P unweighted and into Q weighted by ``alpha^(position mod 255)``.
A second sector with a position that the context already holds is refused (reason 1), because
adding it again would cancel the first. A sector whose first beat is taken is taken whole, refused or
not.

``CLOSE`` with a count moves the context to CLOSING. Sectors keep being added while the context holds
fewer than ``count``, so a sector still waiting at ``fmt_wr_`` when you close is not left out. A sector
that would go beyond ``count`` is refused (reason 5). As soon as the context holds ``count`` sectors
(at once if it already holds that many or more, in which case the parity covers every sector held),
the P sector and then the Q sector stream out on ``fmt_par_``, tagged
with kind 1 and 2, the context and position 0. A parity word that no sector has written since the
context was opened reads as zero, so ``CLOSE`` with a count of 0 emits two zero sectors.
``CLOSE_DONE`` follows the last beat, and the context returns to IDLE.

Recovery
~~~~~~~~

You open a context with ``OPEN_RECOVER`` and the track's count of data sectors, list each failed
sector with ``FAIL`` (data positions below the count, or the P or Q sector), and end the list with
``LIST_END``. Sectors may be streamed back on ``bm_rcv_`` from the open onwards, but a failure must be
listed before that position is streamed back. Each data sector returned is removed (added with its
weight), the P sector into P alone, and the Q sector into Q alone with weight 1. A second return of a
position, or of P or Q, is refused (reason 1).

At ``LIST_END`` the engine decides with the failures listed:

- If the failures fit the coefficient table (one data sector, data and P, data and Q, two data
  sectors of distinct weights, or only P and Q), no slot is used.
- Otherwise each failed data sector and a failed P sector take an LLR slot, the lowest free slot
  numbers in the order in which the failures were listed, and a ``SLOT_ASSIGNED`` status names each.
  A failed Q sector takes no slot. If fewer slots are free than needed, ``NOT_RECOVERABLE`` is sent,
  no slot is taken, and the context moves to LOST.

The syndromes are complete once the list has ended, every listed-good data position below the count
has been removed, and the P and Q sectors have each been removed or listed as failed. Then, with
failures that fit the table, the context sends ``SYNDROMES_COMPLETE`` and moves to SOLVE. With slots
held it sends ``SYNDROMES_COMPLETE`` and moves to SOFT.

The move out of RECOVER, with its ``SYNDROMES_COMPLETE``, is decided at least 6 and at most 48
cycles after the last beat of the removal that completes the syndromes is taken at ``bm_rcv_``, with
emission, rebuild, passes and back-pressure on the outputs, while ``sts_ready`` is high. A further
sector of the context taken at ``bm_rcv_`` within that time holds the move until that sector has
been written, and the bound then counts from its last beat. The other moves that a removal brings,
below, follow the same bound.

Returning a listed failure on ``bm_rcv_``, in LISTING, RECOVER or SOFT, removes it like any other
sector and takes it off the failure list. If it holds a slot, the slot retires. It does not count
towards the good sectors of the completeness rule. A failed Q sector returned in SOFT can leave
failures that fit the table, and the context then moves to SOLVE as below.

In RECOVER, a return that leaves failures that fit the table frees the context's slots once it has
been written, as the move to erasure solve does (reason 3), within the bound above from the
return's last beat.

Erasure solve
~~~~~~~~~~~~~

In SOLVE each failed data sector is rebuilt as ``a*Sp + b*Sq`` with the plan's coefficients and sent
on ``bm_rbd_`` with kind 0, the context and its position, in the order in which the failures were
listed. ``RECOVERY_DONE`` follows the last one, with the number of sectors rebuilt, and the context
returns to IDLE. If nothing needs rebuilding (only P or Q failed, or none), ``RECOVERY_DONE`` with 0
is sent when the syndromes complete.

Soft passes
~~~~~~~~~~~

You send each slotted sector's LLRs on ``ldpc_llr_`` (256 beats, the slot on every beat), then ask
for the extrinsic LLRs of the slot that you retry next on ``ldpc_req_``. The answer is 256 beats on
``ldpc_ext_`` with ``last`` on beat 255. For each bit, the sign is the syndrome bit of Sp XOR the signs
of the other active slots of the context, and the magnitude is the least of their magnitudes. A slot
whose LLRs have not been stored since it was assigned counts as an LLR of zero, so every magnitude
of the answer is then 0. When the retry returns new LLRs, send them to the same slot, which
overwrites it.

In the B0 stepping every magnitude of the answer is then lowered by one step, and a magnitude of 0
stays 0. The sign is not changed, also where the magnitude becomes 0. *Becalm-OCE plan, section B0
stepping* gives the rule at each magnitude.

When a retry decodes, you stream the decoded sector back on ``bm_rcv_`` as a removal. The engine
matches its position with the slot map, retires the slot (``SLOT_RETIRED``) and removes the sector
from Sp and Sq. There is no separate free command. When a return leaves failures that fit the
table, the context's remaining slots are freed and it moves to SOLVE once that return has been
written, within the bound of the move out of RECOVER from the return's last beat. Until then it
reads SOFT.

Latency
~~~~~~~

The first extrinsic beat is valid at ``ldpc_ext_`` at most 10 cycles after the first cycle of
``ldpc_req_valid``, provided that ``ldpc_req_ready`` is high in that cycle. A refused request is
answered in the same time by a single beat with ``last`` and ``error`` set and zero data, and
``PASS_REFUSED`` gives the reason.

Throughput
~~~~~~~~~~

With one stream alone, a sector is taken in 128 cycles and an emitted or rebuilt sector leaves in
128 cycles, given ``ready`` and ``valid`` held high. A soft pass delivers its 256 beats in 256 cycles.
While a pass runs it takes one parity-memory cycle in four. Accumulating streams then get three
quarters of their own rate together, about 171 cycles a sector, while emission and solve, which
read one word every second cycle, keep 128 cycles a sector, plus at most one cycle for each pass
that starts, restarts or is running when the sector starts.

With both streams busy, A0 gives each stream every second turn, 256 cycles a sector each. B0 gives
the write stream eight turns in nine, 144 cycles a write sector and 1,152 cycles a recovery sector.

Where requests meet
-------------------

Each case below gives the outcome, or says that the order is free.

=====================================  =========================================================
Case                                   Outcome
=====================================  =========================================================
Write and recovery streams on the      The streams take turns of one sector on the parity
parity memories                        memories, alternating whenever both have work. An
                                       emitted P or Q sector is a write-stream turn and a
                                       rebuilt sector a recovery-stream turn. A stream alone
                                       gets every turn. Which stream goes first is free.
Write and recovery streams, B0         The write stream gets every turn while fewer than eight
                                       write turns have started with recovery work waiting
                                       since the last recovery turn. The next turn then goes
                                       to the recovery stream. A recovery sector waits for the
                                       turn in progress and eight more at most, and a write
                                       sector for one recovery turn at most. After reset the
                                       write stream goes first.
Emission and ``fmt_wr_`` sectors       Once a closing context holds ``count`` sectors, its
                                       emission goes ahead of the next ``fmt_wr_`` sector. A
                                       sector for a context that holds its close's count is
                                       refused with reason 5 if its status leaves before
                                       ``CLOSE_DONE``, and with reason 2 after it.
Close and sectors in flight            A sector is added only while the context holds fewer
                                       than ``count``, so none waiting at ``fmt_wr_`` is lost.
Duplicate add or removal               Refused with reason 1, including a second P or Q
                                       sector. Only accepted sectors are counted.
Removal of a slotted sector and a      Each extrinsic beat is computed from the syndrome word
pass on the same context               as it was read for that beat, with the retiring slot
                                       in if the read came before the removal's write of that
                                       word and out if after. Every beat is therefore either
                                       the value with the retiring slot or the value without
                                       it, which one is free, and no pass waits for the
                                       removal. A replay after back-pressure follows the same
                                       rule. The rule also holds for a pass decoded while the
                                       removal runs, after its slot has retired, and after the
                                       slot has been given to another context.
Removal of the pass's own target       The pass runs to its end. A target's own LLRs never
                                       take part, but the removal changes Sp, so each beat is
                                       the value computed from the syndrome before the
                                       removal's write of its word or after it, which one is
                                       free. The decoder has no use for either, since the
                                       sector has decoded.
Return of a slotted sector and a       While ``sts_ready`` is high, the slot has retired at most
request or ``QUERY`` for its slot      5 cycles after the return's third beat is taken at
                                       ``bm_rcv_``. ``SLOT_RETIRED`` is then queued, a request
                                       for the slot taken from then on is refused with reason 2
                                       until the slot is assigned again, and a ``QUERY`` taken
                                       in the cycle before that third beat or later no longer
                                       shows the slot. A request for the slot taken no later
                                       than 3 cycles after the return's first beat gets a pass,
                                       as in the row above, and one taken in between gets either
                                       outcome. If the slot was given to the context while the
                                       removal that retired it from its previous context still
                                       runs, the retirement waits for that removal's last write,
                                       at most 8 cycles after the third beat.
LLR transfer and pass                  ``ldpc_llr_ready`` is low while a pass runs. It can still
                                       be high in the cycle after a request is taken, and a beat
                                       taken then waits for the pass. ``ldpc_req_ready`` is low
                                       from the cycle after a request or a transfer's first beat
                                       is taken, while a transfer is open and until the previous
                                       answer's last beat is taken. It is also low while a
                                       ``PASS_REFUSED`` waits to go into the status queue, which
                                       happens only while ``sts_ready`` is held low. A refusal
                                       therefore never waits for room, and a backlog of other
                                       statuses does not close the request port. A transfer's
                                       first beat waits until an earlier ``LLR_FRAMING`` has
                                       gone into the queue, and a first beat to a slot that is
                                       not active also until an earlier ``LLR_REFUSED`` has, so
                                       the last beat never waits for room. While ``sts_ready``
                                       is held low after a transfer that reported, the next
                                       transfer is held open at its first beat, and
                                       ``ldpc_req_ready`` stays low with it. A transfer's slot
                                       is judged when its first beat goes in, after any pass
                                       that runs. A transfer whose first beat waits for a lent
                                       slot, as below, does not count as open, so
                                       ``ldpc_req_ready`` can be high from the second cycle
                                       after that beat is taken until the wait ends, and a
                                       request taken in that time is decoded ahead of the
                                       transfer.
LLR transfer to a slot that is not     The beats are taken and dropped, with
active                                 ``LLR_REFUSED``.
LLR transfer to a slot that was given  The first beat waits (``ldpc_llr_ready`` falls once the
again while the removal that retired   input's skid buffer is full) until the removal has
it runs                                written its last word, because passes of the old context
                                       still read the slot's LLRs until then. Requests of every
                                       context are taken while it waits, also while ``bm_rcv_``
                                       pauses in that removal, and each pass runs to its end
                                       before the first beat goes in. A pass of the old context
                                       reads the slot's old LLRs.
``LIST_END`` and the return of a       The order is free: the return is taken either before
listed failure                         the list ends (the failure is off the list when slots
                                       are given) or after it (its slot is given and then
                                       retired). Each status follows the order taken.
Request before the syndromes are       Error beat, reason 1.
complete
Request for a free or retired slot     Error beat, reason 2.
Request for a slot freed by the move   Error beat, reason 3, until the slot is assigned again,
to erasure solve                       also across a reopen or release of the context.
Reopen or release of a context with    The command waits (``cmd_ready`` low) until no sector
work in progress                       turn of that context is running. It then drops queued
                                       emission or rebuilt sectors of the context and frees its
                                       slots. A pass already running finishes. A sector whose
                                       turn begins after the reopen belongs to the new instance,
                                       so stop a context's streams before you reopen it. A
                                       reopen or release and a completion of the syndromes that
                                       meet take effect in either order. If the reopen or
                                       release comes first, the completion and its statuses do
                                       not happen.
Reopen or release during a P sector,   The Q sector's turn follows the P sector's directly
B0                                     unless eight write turns have started with recovery
                                       work waiting, so the command waits for the Q sector
                                       too. The Q sector leaves and ``CLOSE_DONE`` is sent,
                                       and the reopen then takes effect. After eight such
                                       write turns, a recovery turn comes between and the Q
                                       sector is dropped as in A0.
Parity word never written since the    Reads as zero for emission, solve and passes.
open
A command (an open, ``CLOSE`` or       The order is free.
``FAIL``) and a sector of its context
taken in the same cycle
A command and an event                 ``CLOSE_DONE``, and ``RECOVERY_DONE`` after a rebuild,
                                       are exact. A command taken at ``cmd_`` in the cycle in
                                       which the Q sector's last beat is taken on ``fmt_par_``
                                       (the last rebuilt beat on ``bm_rbd_``) may be decided
                                       before the event. A command taken in any later cycle is
                                       decided after it, so its status leaves behind the
                                       event's and its ``STATE`` shows the new mode. For the
                                       moves that a removal brings (the move out of RECOVER,
                                       the move out of SOFT and the freeing of slots), a
                                       command taken up to 48 cycles after the removal's last
                                       beat may be decided before or after the move, and one
                                       taken later is decided after it.
Events of different contexts           Statuses of events of different contexts leave in the
                                       order of the events, because transitions are decided in
                                       the order in which they become due. ``CLOSE_DONE`` and
                                       ``RECOVERY_DONE`` after a rebuild count from the cycle of
                                       their last beat. A move that a removal brings is decided
                                       6 to 48 cycles after the removal's last beat, so its
                                       order against an event of another context in that time
                                       is free. Events in the same cycle leave in either order.
``CONFIG`` and the event of an         The status follows the enable from before or after the
informational status                   ``CONFIG``, which one is free.
Status queue full                      Statuses are never dropped. Each source (sector statuses,
                                       command statuses, transition statuses, ``PASS_REFUSED``,
                                       ``LLR_REFUSED`` and ``LLR_FRAMING``) holds one status
                                       ahead of the queue, and held statuses go into the queue
                                       in the order in which they were placed, so statuses leave
                                       in the order of their events. Statuses placed in the same
                                       cycle go in a fixed order. No sector starts while the
                                       status of a due transition waits for its place. Commands
                                       and sector starts that would report wait until their
                                       place is free, and LLR transfers and requests do as given
                                       in the row on LLR transfer and pass. A sector that waits
                                       for room keeps its turn, so the other stream and the
                                       commands wait with it. A command whose status waits for
                                       room is decided again in every cycle until the status
                                       goes in, so it takes effect only then and its ``STATE``
                                       shows every event whose status leaves ahead of it. A
                                       transition that waits for room holds every command behind
                                       it, also one that reports nothing, so a command never
                                       overtakes a move that is due. ``LIST_END`` gives its
                                       slots one at a time, each as its ``SLOT_ASSIGNED`` goes
                                       into the queue, and no other command or transition is
                                       decided until its last.
Reset in mid-transfer                  Every transfer in progress is dropped. A sector whose
                                       beats were partly taken leaves a partial sum in the
                                       parity memories, which the next open of its context
                                       makes fresh. An output beat not yet taken is lost.
=====================================  =========================================================

Reset
-----

``rst_n`` is synchronized inside the engine. It must stay low for at least 8 cycles of ``clk``. In
the third cycle after the first rising edge of ``clk`` that samples ``rst_n`` low, every ``ready``
and every ``valid`` output is low, and they stay low while the engine is in reset. After ``rst_n`` rises, the ports open (``ready`` high)
within 8 cycles, and a beat offered in the first cycle in which ``ready`` is high is taken normally.
After reset every context is IDLE, every slot is free, ``event_enable`` is 0x1F and no status is
queued. A ``QUERY`` of a context that has not been opened since reset answers with a ``STATE``
value of zero. The memories keep their contents, which the next open of a context makes fresh. The
crossing is not reset.

Until the reset has reached them, the engine's registers hold whatever value they started with.
From power-up to the third cycle after the first rising edge of ``clk`` that samples ``rst_n`` low,
``ready`` and ``valid`` outputs can therefore be high, and a beat offered then may be taken and
lost. In that time the slices can also act on the arbitrary commands that their input registers
hold and write any memory word. Nothing of it is left once the reset has ended: no status is queued,
no beat is sent, every parity word and status entry becomes fresh at the next open, and no LLR
counts until it is stored in an assigned slot. Judge no port and no internal check of the engine
before the reset has acted.
