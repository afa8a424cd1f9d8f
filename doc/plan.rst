Becalm-OCE plan
===============

Becalm-OCE is the track-level outer-code engine of an SMR hard-disk SoC. While a track is being
written, it adds every sector into two running parities held in SRAM, a bitwise parity P and a
Reed-Solomon-style parity Q over GF(2^8) weighted by sector position, and it emits both as parity
sectors when the track is closed. When sectors fail on read, the good sectors and the two parity
sectors are streamed back and removed, which leaves the syndromes of the failed sectors. Up to two
failures are rebuilt directly by erasure solve. More failures, or a pair that the code cannot
separate, are worked in soft passes in which the engine returns min-sum extrinsic LLRs to the LDPC
decoder for the sector that it retries next.

The engine is built in ASAP7 for 1.0 GHz at SS, 0.63 V and 100 C. The top level ``oce_top`` holds
the packet decoder, the track-context table, the stream arbiter, the LLR hub and the 552-bit
crossing, and drives four copies of one hardened bit slice, ``oce_slice``, in lockstep. Each slice
holds a quarter of every beat together with its parity and LLR memories.

What you can see at the ports of ``oce_top``, including the packets, the context modes and the
outcome wherever two requests meet, is specified in *Becalm-OCE interface*. This document gives
you the arithmetic, the split into slices, the units and their pipelines, the floorplans, the
clocking and power, the ECO provisions and the verification plan.

Function and arithmetic
-----------------------

A sector is 4,096 bytes, carried as 128 data beats of 256 bits or as 256 LLR beats of 128 LLRs.
Four track contexts can be open at a time, each with up to 1,024 sector positions.

GF(2^8) uses the primitive polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D), and alpha = 0x02. Sector
``p`` of a context has the weight ``w(p) = alpha^(p mod 255)``. The bitwise parity P is the XOR of
all data sectors. The weighted parity Q is the XOR over all data sectors of ``w(p)`` times sector
``p``, byte by byte. A removal adds a sector again in the same way, so after every good sector has
been removed, P and Q hold the syndromes Sp and Sq of the failed sectors. The P sector is added
into P alone and the Q sector into Q alone, with weight 1.

Equal-weight limit
~~~~~~~~~~~~~~~~~~

GF(2^8) has only 255 nonzero elements, so positions 255 apart share a weight, and two failed data
sectors of equal weight cannot be separated by erasure solve. This is a limit of the code. If you
list such a pair, the engine works it by soft passes until one failure remains, which the table
below then solves. Of the
1,024 positions, the residues 0 to 3 modulo 255 occur five times each and the other 251 residues
four times each. The pairs of equal weight therefore number 4 x 10 + 251 x 6 = 1,546 of the
1,024 x 1,023 / 2 = 523,776 pairs in a full context (0.3%).

Coefficient table
~~~~~~~~~~~~~~~~~

Each rebuilt sector is ``e = a*Sp + b*Sq``, byte by byte. The top computes ``a`` and ``b`` once for
each rebuilt sector, with ``d = (w(i) + w(j))^-1`` for a pair.

======================================  ============================================
Failures                                Coefficients
======================================  ============================================
one data sector                         a = 1, b = 0
data sector i and the P sector          a = 0, b = w(i)^-1
data sector i and the Q sector          a = 1, b = 0
data sectors i and j, w(i) != w(j)      for i, a = w(j)*d and b = d
                                        for j, a = 1 + w(j)*d and b = d
only the P sector, the Q sector, both   nothing to rebuild
======================================  ============================================

Any other set of failures, three or more or an equal-weight pair, is worked by soft passes. A
failed Q sector leaves Sq unusable, so a soft recovery with a failed Q sector uses Sp alone.

Extrinsic LLRs
~~~~~~~~~~~~~~

LLRs are 4-bit sign-magnitude values. For the target slot and each sector bit, the extrinsic sign
is the bit of Sp XOR the signs of the other slots that take part, and the magnitude is the least of
their magnitudes. The magnitude is 0 when no other slot takes part, or when one of them holds no
LLRs yet. *Becalm-OCE interface, section Soft passes* says which slots take part.

Slices and memory maps
----------------------

Sector bit ``b`` belongs to slice ``s = (b >> 5) & 3``. With this split a bit's parity and its LLR
live in the same slice, and every byte stays whole inside one slice.

=================  ===============================================================================
Bus                Share of slice ``s``
=================  ===============================================================================
256-bit data beat  bits ``32s+31..32s`` (lower lane) and ``32s+159..32s+128`` (upper lane), 64 bits
                   with the upper lane in bits 63..32 of the share
512-bit LLR beat   LLRs ``32s..32s+31``, bus bits ``128s+127..128s``
=================  ===============================================================================

Inside a slice, bit ``b`` has the local index ``l = ((b >> 7) << 5) | (b & 31)``, from 0 to 8,191.
Data beat ``k`` of a sector fills half ``k & 1`` of parity word ``k >> 1``. LLR beat ``m`` is word
``m`` of an LLR memory and quarter ``m & 3`` of parity word ``m >> 2``.

Parity memories
~~~~~~~~~~~~~~~

Each slice has two single-port ``fakeram_256x128``, one for P and one for Q, behind the wrapper
``oce_sram_256x128``.

=======================  ========================================================================
Field                    Layout
=======================  ========================================================================
address                  ``{context[1:0], word[5:0]}``, 64 words a context
bits 63..0               the slice's share of data beat ``2*word``
bits 127..64             the slice's share of data beat ``2*word + 1``
bits ``32q+31..32q``     the syndrome bits of LLR beat ``4*word + q``, LLR ``i`` in bit ``32q + i``
=======================  ========================================================================

LLR memories
~~~~~~~~~~~~

Each slice has ``FAILED_SLOTS`` further ``fakeram_256x128``, one for each LLR slot. Word ``m`` holds
the 32 LLRs of the slice's share of LLR beat ``m``, LLR ``i`` in bits ``4i+3..4i``. A soft pass
reads every slot memory at the same word, and an LLR transfer writes one.

Status memories
~~~~~~~~~~~~~~~

The top holds two ``fakeram7_128x64`` behind ``oce_sram_128x64``, with a 4-bit entry for each
sector position of each context. Memory ``context[1]`` holds its two contexts at the address
``{context[0], position[9:4]}``, and entry ``e = position[3:0]`` is bits ``4e+3..4e`` of the word.
The P and Q sectors have no entry, and their added flags are held in the context table.

=====  ==================================================================
Bit    Meaning
=====  ==================================================================
0      the position was added (write) or removed (recovery)
1      the position is listed as failed
3..2   written as zero and not read
=====  ==================================================================

Fresh bits
~~~~~~~~~~

A context is opened without clearing its memories. Instead the top keeps a fresh bit for every word
that the open would otherwise have to clear, and a read of a fresh word returns zero. Both
``OPEN_WRITE`` and ``OPEN_RECOVER`` set every fresh bit of the context.

==========================  =====  ==========================  ===================================
Fresh bits                  Count  Cleared by                  Read with
==========================  =====  ==========================  ===================================
parity, per word, context   512    an accumulate write to      every accumulate read, pass read
and memory (P, Q)                  that memory                 and output read (``slice_pp_fresh``)
status, per word and        256    the first write-back to     every status look-up
context                            the word
==========================  =====  ==========================  ===================================

Because the fresh bit goes with every parity read, emission, erasure solve and soft passes all read
a never-written word as zero.

Units
-----

The top drives the slices over registered buses, one set for each slice, and every slice port is
registered inside the slice. The slices hold no protocol state. They read and write memory words
and compute on them as the top tells them, at fixed latencies.

=====================  ============================================================================
Unit of ``oce_top``    Function
=====================  ============================================================================
port stage             a two-entry skid buffer behind a registered ready on each input, and a port
                       register that holds its beat on each output
packet decoder         decodes command packets, writes ``event_enable``, and sends status packets
                       through a four-entry status queue
track-context table    mode, counts, P and Q added flags and failure list of the four contexts, the
                       two status memories with their fresh bits, and the arbiter of look-ups
stream arbiter         chooses the next sector turn of the write or recovery stream
parity-port scheduler  issues one parity operation a cycle to the slices, keeps the parity fresh
                       bits, and gives a soft pass's syndrome reads priority
LLR hub                slot map, LLR transfer control, request decode and refusal, pass sequencing,
                       the per-beat slot set, and replay after back-pressure
GF constant unit       position weights and solve coefficients
crossing               the two register stages of the 552-bit path
clock and reset        the clock multiplexer at the root, the reset synchronizer and distribution
=====================  ============================================================================

======================  ===========================================================================
Unit of ``oce_slice``   Function
======================  ===========================================================================
command register        registers every input of the slice
accumulate-and-remove   in-flight registers for P and Q, a GF(2^8) multiplier per byte for the Q
                        weight, and the XOR into the words written back
erasure solver          two multipliers per byte for ``a*Sp + b*Sq``, and the output halves
LLR store               the ``FAILED_SLOTS`` LLR memories and their write path
min-sum extrinsic       the syndrome register, and compare, select and output stages for 32 LLRs
                        a cycle
output stage            the extrinsic and the emission or rebuilt output registers
======================  ===========================================================================

The GF constant unit forms ``alpha^p`` as the product of two table entries, ``alpha^(p & 15)`` and
``alpha^(16 * (p >> 4))`` (16 and 64 entries). Because alpha^255 is 1, this needs no reduction
modulo 255. It computes an inverse as ``x^254`` by squaring and multiplying with one multiplier
over several cycles, which is enough since coefficients are needed once per rebuilt sector.

The hub's slot map holds, for each slot, its state (free, active, retired by a removal, or freed by
the move to erasure solve), its context, the failed sector's kind and position, and whether LLRs
have been stored since it was assigned. While the removal that retired a slot runs, the map also
keeps the slot's retiring context and that context's stored flag, and the scheduler records how far
the removal has written, so that a pass of the old context still finds the slot after the map has
given it to another context.

Pipelines
---------

Extrinsic latency
~~~~~~~~~~~~~~~~~

Cycle 0 is the first cycle of ``ldpc_req_valid``. Each row below is a register loaded at the end
of the cycle named, so the first extrinsic beat is valid at ``ldpc_ext_`` in cycle 10, within the
10 cycles that the LDPC retry loop allows. The count holds for every request, one that meets a
removal included, because no pass waits (see `Removal and pass`_). A refused request is answered
in cycle 10 as well, by an error beat that a delay line in the top carries alongside.

=====  ============================  ===========================================================
Cycle  Register                      Work in the cycle
=====  ============================  ===========================================================
0      port input register           the request is taken at the west edge
1      hub decode register           slot check, refusal, slot set and erase flag, first
                                     syndrome read reserved
2      band register to the slices   the scheduler places beat 0 and its pass read
3      slice command register        the command reaches the slice
4      memory output                 LLR memories and P memory read at beat 0's word
5      min-sum compare register      signs XORed, pairwise minima of the magnitudes
6      min-sum select register       final minimum, zero for erase or an empty set
7      slice output register         no logic in A0, the offset of ECO 1 in B0
8      band register from slices     the four 128-bit shares join
9      port register                 ``ldpc_ext_valid`` is high in cycle 10
=====  ============================  ===========================================================

Slice operations
~~~~~~~~~~~~~~~~

The top presents at most one parity operation a cycle on ``slice_pp_op``, and never an LLR write
in the same cycle as a pass beat. Cycle ``c`` is the cycle in which the operation is at the slice's
ports.

============  ====================================================================================
Operation     Fixed latencies
============  ====================================================================================
ACC_READ      P and Q sampled at the end of ``c+1``. At the end of ``c+2`` both words (zero where
              fresh) are in in-flight register ``slice_pp_slot``.
ACC_WRITE     At the end of ``c+1``, P gets in-flight P XOR data and Q gets in-flight Q XOR
              ``coef_b * data``, each where its ``slice_pp_wen`` bit is set. It comes at least two
              cycles after the read of the same in-flight register, and after that register's
              previous write.
PASS_READ     P sampled at the end of ``c+1``. The word (zero if fresh) is the syndrome of the pass
              beat presented in ``c`` and is held for the next three beats, which use quarter
              ``m & 3`` of it.
pass beat     LLR memories sampled at the end of ``c+1``, compare at ``c+2``, select at ``c+3``,
              output register at ``c+4``, ``slice_ext_valid`` high in ``c+5``.
OUT_READ      P and Q sampled at the end of ``c+1``, registered at ``c+2``, ``a*Sp + b*Sq`` formed
              in ``c+3``, ``slice_out_valid`` high in ``c+4`` (bits 63..0) and ``c+5`` (bits
              127..64). Two output reads are at least two cycles apart.
LLR write     slot memory ``slice_llr_slot`` written at word ``slice_llr_addr`` at the end of
              ``c+1``.
============  ====================================================================================

Emission of P is an output read with a = 1 and b = 0, emission of Q one with a = 0 and b = 1, and a
rebuilt sector uses its solve coefficients.

Sector front end
~~~~~~~~~~~~~~~~

Each stream takes a sector's tag with its first beat and looks up the position's status entry by a
read-modify-write of the status memory, which holds that memory for three cycles. Look-ups of the
write stream, the recovery stream and ``FAIL`` commands are served in turn, so a look-up waits at
most six cycles while the status queue has room. The look-up and the weight from the GF constant unit are ready before the sector's
first parity write is due, so a stream alone loses no cycle to them. A refused sector is taken
whole during its turn at one beat a cycle, with no parity access.

Parity-port schedule
--------------------

The P and Q memories of a slice are single-port, so each cycle gives one access, a read or a
write, to the pair. Every accumulation is therefore a read-modify-write, in which the read and the
write of word ``w`` alternate with other words' accesses. Reads run two words ahead of writes, so
two words are in flight, in the in-flight registers selected by ``word & 1``.

==============  ==================================================================
Cycles          Operations of one sector's accumulation
==============  ==================================================================
0, 1            read word 0, read word 1
2, 3, 4, 5      write 0, read 2, write 1, read 3
2w, 2w+1        write ``w - 1``, read ``w + 1``, and so on to write 62, write 63
==============  ==================================================================

The pattern runs on across sectors and turns without a gap, so one stream alone takes 128 cycles a
sector, one beat a cycle. Each write comes at least two cycles after its read, as the slice
requires. The scheduler issues a stream's operations in order, so a cycle taken from the stream
only moves its later operations and never breaks that rule.

A soft pass needs one ``PASS_READ`` every fourth cycle, with the beats ``m`` for which ``m & 3`` is
0 and with the first beat after any restart. These reads take priority, and the stream's operation
due in that cycle moves to the next free one. Emission and erasure solve read both memories with an
``OUT_READ`` every second cycle. Their reads fit between a pass's reads, so they lose at most one
cycle each time a pass starts or restarts.

Stream turns
~~~~~~~~~~~~

The write stream and the recovery stream share the parity memories one sector at a time. In A0
the arbiter alternates the turns whenever both streams have work, and a stream alone gets every
turn. B0 serves the write stream first (see `B0 stepping`_). An emitted P or Q sector is a write-stream turn, and it goes ahead of the next
``fmt_wr_`` sector once its closing context holds its count. A rebuilt sector is a recovery-stream
turn, and queued rebuilt sectors go ahead of the next ``bm_rcv_`` sector in the same way.

======================================  ===========================================================
Activity                                Cycles
======================================  ===========================================================
accumulation, one stream alone          128 a sector
emission or solve                       128 a sector
soft pass                               256 from the first beat to the last, the first beat 10
                                        cycles after the request
accumulation while a pass runs          128 / (3/4) = 170.7, about 171 a sector
emission or solve while a pass runs     128 a sector, plus at most one cycle for each pass that
                                        starts, restarts or is running when the sector starts
both streams busy                       each stream gets every second turn (write-first in B0, see
                                        `B0 stepping`_)
======================================  ===========================================================

The requirements set the throughput of a stream (256 bits a cycle) and of a pass (128 LLRs a cycle)
each on its own. Together they would need 1.25 accesses a cycle from a single-port memory, so the
figure of 128 cycles a sector is held with no pass running.

Removal and pass
~~~~~~~~~~~~~~~~

A removal of a slotted sector retires the slot when its first beat is accepted. It then rewrites
the context's P and Q words in order, while passes of the same context may be reading them. No pass
waits for a removal. Instead each beat is computed from the syndrome word as it was read for that
beat, with the slot set that matches it.

- When the hub issues the ``PASS_READ`` of word ``w``, it notes whether the running removal's write
  of word ``w`` has already been issued.
- If it has not, the retiring slot stays in the set for the four beats that use the word. If it
  has, the slot is out. The erase flag is formed over the same set.
- A replay after back-pressure reads the word again and applies the same rule, so a replayed beat
  can differ from the beat that was dropped.

The slice applies operations in the order in which the top issues them, so the memory sees a pass
read and a removal's write in the order that the hub noted. Every beat is then either the value with
the retiring slot or the value without it, and both are valid extrinsic LLRs. A pass latches its
context's slot set and erase flag when its request is decoded, and only this rule changes them
afterwards. A slot whose removal is still running stays in the set of a pass of its old context,
decoded before the retire or after it, and the rule leaves it out word by word. Slots that another
removal retires, or that the move to erasure solve frees, keep their LLRs for the running pass,
because no LLR transfer is accepted while a pass runs.

A retired slot can be assigned to another context before its removal ends. Its LLRs then stay with
the old context until the removal has written its last word. An LLR transfer to the slot waits at
its first beat until then, and so does the verdict of a removal that would retire the slot again, so
that each slot follows one removal at a time. *Becalm-OCE interface, section Where requests meet*
gives the outcomes at the ports.

Back-pressure
-------------

Each input (``ldpc_llr_``, ``ldpc_req_``, ``fmt_wr_``, ``bm_rcv_`` and ``cmd_``) has a two-entry
skid buffer behind its registered ready. The slices have no stall. On ``ldpc_ext_``, ``fmt_par_``
and ``bm_rbd_`` the port register holds its beat while ready is low, the beats behind it are
dropped, and once the held beat is taken the hub restarts from the first beat not taken. A restarted
pass begins with a ``PASS_READ``. A restarted emission or solve reads the word that holds the first
beat not taken and drops the half before it. The first restarted beat reaches the port about nine
cycles after the held beat is taken.

Replay is safe for emission and solve because their source words cannot change. A closing context
takes no more sectors once it holds its count, and a context in erasure solve takes no removal. A
pass's source words can change, and the per-beat rule of `Removal and pass`_ covers its replay.
Status packets leave ``sts_`` from the head of the status queue, which holds each until it is taken.

Slice ports
-----------

Every slice port faces the top's spine. ``FAILED_SLOTS`` (default 4, legal 3 to 6) is a parameter of
both ``oce_slice`` and ``oce_top``.

====================  ===  ============  ===================================================
Port                  Dir  Width         Function
====================  ===  ============  ===================================================
``clk``               in   1             the top's selected clock
``rst_n``             in   1             synchronous reset, active low, synchronized by the top and
                                         registered once more inside the slice before use
``scan_en``           in   1             scan enable, also the clock gates' test enable
``scan_in``           in   2             scan chain inputs, stitched in the flow
``scan_out``          out  2             scan chain outputs, tied low in the RTL
``slice_pp_op``       in   3             0 idle, 1 ACC_READ, 2 ACC_WRITE, 3 PASS_READ, 4 OUT_READ,
                                         others idle
``slice_pp_addr``     in   8             parity word address ``{context, word}``
``slice_pp_slot``     in   1             in-flight register of an accumulate read or write (the top
                                         uses ``word & 1``)
``slice_pp_fresh``    in   2             bit 0 P, bit 1 Q: the word is fresh and every read of it
                                         returns zero
``slice_pp_wen``      in   2             ACC_WRITE: bit 0 writes P, bit 1 writes Q (a memory
                                         with 0 is not accessed)
``slice_pp_coef_a``   in   8             OUT_READ: coefficient a
``slice_pp_coef_b``   in   8             OUT_READ: coefficient b. ACC_WRITE: the Q weight
``slice_pp_data``     in   128           ACC_WRITE: the slice's share of two data beats
``slice_llr_valid``   in   1             write one LLR word
``slice_llr_slot``    in   3             slot memory to write
``slice_llr_addr``    in   8             LLR word ``m``
``slice_llr_data``    in   128           32 LLRs
``slice_pass_valid``  in   1             one extrinsic beat of a soft pass
``slice_pass_addr``   in   8             LLR word ``m`` of the beat, read from every slot memory
``slice_pass_mask``   in   FAILED_SLOTS  slots whose LLRs take part in the beat (the per-beat set,
                                         without the target)
``slice_pass_erase``  in   1             a slot of the beat's set holds no LLRs yet, so every
                                         magnitude is 0
``slice_ext_valid``   out  1             extrinsic beat valid
``slice_ext_data``    out  128           32 extrinsic LLRs
``slice_out_valid``   out  1             emitted or rebuilt half-word valid
``slice_out_data``    out  64            one beat's share of the emitted or rebuilt sector
====================  ===  ============  ===================================================

For each of the 32 lanes the extrinsic sign is the syndrome bit XOR the signs of the masked slots.
The magnitude is 0 if ``slice_pass_erase`` is set or the mask is empty, and otherwise the least
magnitude of the masked slots.

The slice registers ``rst_n`` once before use. While that registered reset is active, the command
register drops every command. Both output valids are low from the cycle after the first cycle in
which the registered reset is active. In that first cycle an output that is already in its register
can still show valid. The data registers need no reset.

The slice's port budgets follow from the top floorplan, where a band register in the spine a few
tens of microns from the pins launches or captures each slice port on the same balanced tree. An
input arrives about 135 ps after the clock at SS (50 ps from the register, 35 ps of repeater, 20 ps
of wire and 30 ps of skew), and an output needs about 116 ps. Both get a budget of 200 ps. At FF the
fastest band register's output changes 20 ps after the clock, and the slice keeps 6 ps of hold
margin at its input registers, because flat timing reads hold a few picoseconds worse than the
block alone. An input is therefore credited 14 ps of minimum delay, and an output must stay stable
for 4 ps.

Clocks, reset and test
----------------------

==============  ======  =========  ===================================================
Clock           Period  Mode       Use
==============  ======  =========  ===================================================
``clk``         1.0 ns  ``func``   every register, memory and slice
``scan_clk``    10 ns   ``shift``  scan shift only
==============  ======  =========  ===================================================

Setup uncertainty is 30 ps and hold uncertainty 10 ps, and hold is met at FF as well as SS. Timing
carries 5% of on-chip variation, and 10% on the memories, whose only view is typical.

A clock multiplexer at the root of the top's tree, behind the wrapper ``oce_clock_mux``, selects
``scan_clk`` when ``test_mode`` is 1. Each slice receives the selected clock on its ``clk`` port,
and in the slice's own constraints the shift mode names that clock ``scan_clk``. The top's tree is
balanced to the slices' insertion delay, as their timing views give it, so that the top's registers
and the slices' registers are clocked together. The memories' clock pins hang on the register tree
of their level.

The balance is judged on estimated wires, and the routed tree does not keep it evenly: on build
t's extracted wires the tree's mean arrival came about 78 ps earlier than on the global route's
estimate, but branches whose lateness is mostly delay buffers came only about 47 ps earlier, and
four gate copies of the parity port then clocked their registers up to 56 ps after the mean (R18).
The routed repair therefore reads the extracted arrivals and takes out the delay buffer that
drives a branch alone where that branch holds a port register more than 35 ps after the mean at
SS, and where none of its registers then comes more than 30 ps before the mean at SS or FF. The
setup and hold repair that follow in the same stage see the new arrivals.

The balance also gives an early branch delay buffers of its own where its launch is what limits
setup. A local clock gate is clocked ahead of the registers that it gates, so a path into its
enable has less than a period, and balance delay on the launching register takes more. On the
release build's first routed round, 52 of the 60 setup misses at SS ran from
``llr_skid/read_pointer``, behind three delay buffers of its own, into the enables of the bands'
LLR data gates (R23). The routed repair therefore also takes delay buffers out of the chain that
clocks a launching branch alone (a register, or the local gate that clocks it), as far as the
worst miss needs and no further than hold from the branch at FF, setup into it at SS and the 30 ps
limit on port registers allow. Hold may fall short where the hold repair that follows can put the
delay back at the check's endpoint with setup to spare.

The constraints limit the transition on clock paths to 80 ps in both levels and modes. In this kit
a transition at SS is about 1.45 times that at the typical corner where the cell sets it (a BUFx12f
driving 46 fF gives 53.6 ps against 36.8 ps in the kit's Liberty), so the registers' clock pins of a
tree built to meet 80 ps at SS stay well under sign-off's 60 ps at the typical corner. Where a
wire's resistance sets the slew, the two corners differ less: on the routed trial slice of R27 the
worst pins, leaf-buffer inputs of the min-sum unit, read 73.6 ps at SS and 69.6 ps at the typical
corner, and its register clock pins 44.5 ps and 39.8 ps.

No clock wire is left long enough to break that limit. In the slice, the ``clk`` port drives a
single tree buffer beside the pin, so that the driver outside sees one buffer input. Each memory
pair of the slice, and at the top each slice and status memory, is fed from its tree node through
a chain of tree buffers, one every 60 um, whose last buffer sits beside the clock pin. At the top,
every net of the built tree whose loads lie more than 60 um from its driver gets a tree buffer in
front of the far loads, and every net with a pin over 90% of the limit one in front of its farther
half. All of this is done before the top's balance, which puts its delay in front of each chain,
so the slices keep their place against the top's registers. Where no tree node can clock a slice
early enough through its chain, the balance moves its target later to match.

==========  =============  ===========  ========================================
Mode        ``test_mode``  ``scan_en``  Use
==========  =============  ===========  ========================================
``func``    0              0            normal operation on ``clk``
``shift``   1              1            scan shift on ``scan_clk``
==========  =============  ===========  ========================================

The constraints hold ``test_mode`` and ``scan_en`` by case analysis in each mode. The only other
timing exception is the path from ``rst_n`` into the synchronizer's first stage. Because ``rst_n``
is asynchronous to ``clk``, that path is bounded by a maximum delay of one period and not checked
for hold. There is no multicycle path.

The flow's repair before the route reads func with ``scan_en`` left free, so that the scan paths
are timed and repaired as well, but on ``clk``. In shift the clock reaches the root through the
scan clock's own branch, and the derates' spread on that longer common part costs the input
registers a few picoseconds of hold that func does not (2.3 ps short at FF in R18). The routed
repair therefore mends hold once more in a session of its own with the shift constraints, as
sign-off reads them: at the fast corner alone, with the clock gates' condition taken out of the
sequential libraries, and with a 10 ps margin. That session sees shift's 10 ns period alone, so
it may not buffer the nets of any path within 50 ps of missing func setup at SS (input and output
port nets included), and it uses plain buffers, not the HB delay cells (R19). Before its setup
repair, the routed repair's func session takes out each HB cell on a path that misses setup where
every hold check through the cell keeps 5 ps at FF without it, and swaps the others for the
smallest HB cell that keeps those 5 ps.

Reset
~~~~~

ASAP7 scan flip-flops have no asynchronous reset, so reset is synchronous everywhere. ``rst_n``
passes a two-stage synchronizer of scan flip-flops (``oce_reset_sync``). The second stage closes the
ports through their ready and valid registers. Distribution registers, loaded from the second stage
at the same edge, drive the top's logic and each slice's ``rst_n``, and each slice registers its
``rst_n`` once more. Every clock gate is held open while its level's reset is active, so that gated
registers see the reset at the same edge as the others. The memories keep their contents, which the
next open of a context makes fresh. The crossing is not reset. Every register of the context table
that a command, a transition or a ``QUERY`` can read before an open writes it is reset, which
includes the counts, the P and Q flags and the failure list, so that a context reads as empty after
reset.

The sequence counts clock edges from edge 0, the first at which the synchronizer's first stage
takes ``rst_n`` low. If ``rst_n`` falls too close to an edge, that edge can miss it, and the whole
sequence moves one edge later.

======  ========================================================================================
Edge    Event
======  ========================================================================================
0       first synchronizer stage low
1       second stage low
2       every port's ready and valid registers load 0, so the ports are closed from cycle 3 when
        ``rst_n`` fell in the cycle before edge 0, and the distribution registers go low
3       the top's logic is reset, one cycle after its ports closed, and the slices' input stages
        go low
4       the slices' logic is reset
4 to 7  a beat that a slice's command register took at edge 3, before the reset reached it, would
        pass the slice's stages 4 to 7 (memory read, compare, select, output) by edge 7
======  ========================================================================================

The minimum length makes the reset complete before it is released. ``rst_n`` must still be low when
every beat that was in flight as it fell would have left the slices. That is 2 edges for the
synchronizer, 1 for the distribution, 1 for the slice's input stage and 4 for the slice's stages 4
to 7, so you must hold ``rst_n`` low for at least **8 cycles of** ``clk``. The rule holds whether a
stage clears its valid flag at the reset or lets it drain. A shorter reset is outside this
specification.

The release takes the same path. If edge R is the first at which the first stage takes ``rst_n``
high, the top's logic runs from edge R+3 and the slices' from edge R+4. The ready registers load 1
at edge R+4, so the ports open in the fifth cycle after ``rst_n`` rises (the sixth if edge R missed
it), within the 8 cycles of *Becalm-OCE interface, section Reset*. No port takes a transfer before
the slices have left reset.

At power-up every register, the synchronizer and the distribution included, holds an arbitrary
value until the reset reaches it, and the sequence above holds from any such start. Until edge 4 a
slice acts on whatever its command register holds, so it can read and write its parity and LLR
memories and show valid on its outputs. None of this reaches a port, because the top takes a
slice's outputs only at fixed latencies after its own commands, and its own logic is reset from
edge 3. What such a command writes into a memory is harmless as well: the next open makes the
parity words and status entries fresh, and every slot is free after reset, with its LLRs counted
only once they are stored after the slot is assigned. Start values alone can hold a level's
registered reset active for at most three cycles in a row before the real reset arrives, so the
design's own checks of the command rules are judged only after four such cycles.

Scan
~~~~

All flip-flops are scan flip-flops, and every clock gate is an integrated gate (``ICGx1``) behind
the wrapper ``oce_clock_gate``, with ``scan_en`` as its test enable. ASAP7's ``SDFHx1`` has only an
inverted output, so the chains invert at each such flip-flop. The flow swaps the flip-flops for scan
flip-flops after floorplan and stitches the chains by location after global placement.

Once the clock tree is built, the flow orders every chain again by clock leaf, before timing
repair. Two flip-flops on different leaves see the leaves' skew on the scan path, which has no
logic, so each such join needs hold delay. The leaves are taken in a serpentine of their centres,
the flip-flops of each leaf in a nearest-first walk, and a chain changes leaf only where a leaf is
used up or where one chain ends and the next begins. Each chain keeps its ports, its hardened block
and its length. Hold repair then uses the kit's delay cells (``HB1xp67`` to ``HB4xp67`` in LVT
and RVT, which the platform's list of barred cells otherwise excludes) where at least 200 ps of
setup remain, as on the scan joins, and ``BUFx2`` elsewhere. A delay cell on a path with little
setup to spare costs too much of it at SS (R13).

Each slice has two chains. The top has eight, and top chain ``k`` runs through a share of the top's
own flip-flops and through chain ``k & 1`` of slice ``k >> 1``. The synchronizer's two stages sit
next to each other in one chain, and no chain ends on the first stage. The scan shift simulation
and the ECO scripts read the chain order and inversions from the database, so a flip-flop that an
ECO adds can join an existing chain and clock leaf.

Floorplan
---------

Slice
~~~~~

The slice is 170.10 x 141.48 um (1.2:1, wide), with its core inset by 1.08 um (four rows) on every
side, so the core is 167.94 x 139.32 um = 23,397 um^2. Utilization is standard-cell area plus
memory area over core area, and the size follows from the target of 46%.

- Six memories of 16.72 x 84 um take 6 x 1,404.5 = 8,427 um^2.
- 20,000 cells at about 0.117 um^2 each (a scan flip-flop is 0.36 um^2, a two-input gate 0.06
  um^2) take about 2,340 um^2.
- (8,427 + 2,340) / 0.46 = 23,400 um^2, which at 1.2:1 is 167.6 x 139.7 um, snapped to the rows
  and sites.

The measured cell area of the first synthesis replaces the estimate of 0.117 um^2 a cell.

The six memories stand in one row along the north edge of the core. Their bottoms lie on a 2.16 um
grid, which puts every memory pin on an M4 track, as close to the core's edge as the grid allows
(0.24 um below it). They form facing
pairs (MY on the west, R0 on the east) that share a pin channel of 10.8 um, and the pairs' backs
abut. The parity pair (P then Q) is at the east end, nearest the pins, and the LLR pairs lie to the
west in slot order. The row is 6 x 16.72 + 3 x 10.8 = 132.7 um long. On the core as built
(169.02 x 141.48 um) it leaves a port column of 36.1 um to the east and a logic band of 57.5 um
under the row.

The regions follow the min-sum unit's data flow. Its LLRs leave the two LLR pairs' pin channels
at the top of the band, its syndrome leaves the parity pair's channel, and its extrinsic output
goes to the pins at the south end of the east edge (y 5.8 to 36.2 um). The compare and select
stages therefore sit under the LLR pairs, and the output stage, stage 6 and stage 7, on the way
from there to the extrinsic pins. That way is the ECO 1 region. It runs from the parity pair's
west edge to 3.24 um short of the core's east edge, which stays free for the port buffers at the
pins, and from the core's bottom edge to one row above the extrinsic pins. Stage 6 is placed at
its west end beside the select logic, stage 7 at its east end beside the pins, and the offset
decrement of ECO 1 goes between them on free sites.

The coordinates below are in the slice's own frame (R0), in um from the die's lower-left corner.

=============  ====================  ==============================================================
Region (R0)    Extent (um)           Contents
=============  ====================  ==============================================================
memory row     x 1.3-134.0,          three pairs, each with its pin channel (x 18.0-28.8,
               y 58.6-142.6          62.3-73.1 and 106.5-117.3)
logic band     x 1.1-134.0,          min-sum compare and select logic under the LLR pairs
               y 1.1-58.6            (x 1.1-89.8), accumulate and solver logic under the parity
                                     pair
port column    x 134.0-170.1,        command, LLR write and output registers beside their pins
               y 37.0-142.6
ECO 1 region   x 89.8-166.9,         the min-sum unit's stage 6 and 7 registers, their clock
               y 1.1-37.0            gates and the gates that feed only stage 7, density below 55%
=============  ====================  ==============================================================

The flow builds the ECO 1 region as a region named ``eco1`` with a group of the same name. Global
placement first places the region's area like any other, under a partial blockage that fills at
most 50% of its sites. The flow then takes the group's members from the register names under
``min_sum`` and from the gates that feed only stage 7, pulls any member that lies outside into the
region at the nearest point, and moves every other cell found inside to the region's nearest edge.
From then on the detailed placer keeps every cell outside the group out of the region, so the
region's density changes only when a cell joins the group, and an ECO adds its cells to ``eco1``.
The group is left out while global routing repairs timing, because the detailed placer could not
move a repair buffer that landed in the region back out (R13), and it is built again afterwards
from every cell in the region. The final layout of R13b holds the region at 3.9%.
The region is not a placement group during global placement, because the placer counts the pin
channels' soft blockages against each group's own area and then finds no room in a region of this
size. The other rows of the table are not regions in the database: the placer puts each unit there
from its connections (R5 and R13).

The pin channel is sized for the memories' hold buffers and pin access. The kit's memory pins are
all on one edge, on M4, and need about 50 ps of hold at every corner, which is about five buffers
on each input. A pair has 2 x 138 inputs, so 1,380 ``HB1xp67`` buffers of 0.058 um^2 take 80 um^2,
a tenth of the channel's 907 um^2. The channel offers 525 vertical tracks on M3 and M5 for the
pair's 532 signal pins, and what it cannot take goes over the memories on M5, which they leave free
because their obstructions end at M4. Soft blockages keep the placer out of the channels and still
let timing repair put hold buffers there. Only the 32 syndrome bits a cycle of a pass cross from
the accumulate logic under the parity pair to the min-sum logic under the LLR pairs.

The signal pins are on the east edge in the slice's own frame, on M4, grouped in the order of the
data flow from north to south. The parity port and the solver output come first, beside the parity
memories, then ``clk``, ``rst_n`` and ``scan_en``, then the LLR writes, the pass beats and the
extrinsic output, and the scan ports at the south end. The power pins are the slice's M6 straps.

If you set ``FAILED_SLOTS`` to 3, the row loses one LLR memory, and the last one stands alone at the
west end with its own channel. At 5 or 6 it gains one or two. The core is then resized to 46% and
1.2:1, and the row still fits (see `Sizing`_).

Top
~~~

The top is 501.714 x 336.690 um (1.49:1, wide), with M1 to M7 for signals and M8 and M9 for power. Its
core is inset by 2.16 um (eight rows), and the four slices sit in the core's corners around a
vertical spine and a horizontal band.

=====  ===========  ===========
Slice  Orientation  Placement
=====  ===========  ===========
0      R0           north-west
1      MY           north-east
2      MX           south-west
3      R180         south-east
=====  ===========  ===========

Every slice's pin edge then faces the spine, and its logic band faces the band across the middle of
the die. Over a slice the top routes only on M7, which runs north to south.

The band is a logic region, sized from its wiring. Its west arm carries about 1,040 LDPC wires
(518 for ``ldpc_llr_``, 5 for ``ldpc_req_``, 516 for ``ldpc_ext_``) from the west edge to the spine,
and its east arm about 540 formatter wires. After the rails, the band's own cells and the via stacks
under the M7 straps, M2, M4 and M6 give about 13, 17 and 12 tracks a micron, about 40 together.
Filled to 60%, 1,040 wires need 1,040 / (0.6 x 40) = 43 um, so the band is 45.09 um (167 rows). The
east arm needs half of that.

The slice's abstract measures 171.18 x 143.64 um. The height is 2 x 143.64 + 45.09 + 2 x 2.16 =
336.69 um. A 1.5:1 outline would then be 505.0 um wide, but the spine needs no more than the
155.03 um (2,871 sites) that an earlier slice estimate gave, so the width is 2 x 171.18 + 155.03 +
2 x 2.16 = 501.71 um and the ratio 1.49:1. The spine's busiest north-south
cut, just south of the band, carries the crossing's 552 wires, the 678 wires of the buffer-manager,
command and status ports and the feeds of the south slices, about 1,700 in all. On M3, M5 and M7 at
60% of about 45 tracks a micron, they need about 64 um of the 155 um.

The only plain channels are the 2.16 um margins between the slices and the die's edges, within the
10 um allowed. The outline was fixed at RTL freeze (see `RTL freeze`_).

=====  =========  =========================================================================
Edge   Span       Ports
=====  =========  =========================================================================
west   the band   ``ldpc_*``
east   the band   ``fmt_*``
south  the spine  ``bm_*``, ``cmd_*``, ``sts_*``, ``cross_out``
north  the spine  ``cross_in``, ``clk``, ``scan_clk``, ``rst_n``, ``test_mode``, ``scan_en``,
                  ``scan_in``, ``scan_out``
=====  =========  =========================================================================

The pins use M4 and M6 on the west and east edges and M5 and M7 on the north and south edges, at
least one track apart. The 1,040 west pins take about two thirds of the 1,640 M4 and M6 tracks
across the band's 45 um.

The spine holds the hub, the context table and its status memories, the arbiter, the scheduler and
the crossing. The hub and the scheduler sit where the band crosses the spine, beside the pins of
all four slices. The status memories face each other across a pin channel of 222 sites (12 um),
centred in the spine and halfway up the south slices. The channel carries about 200 nets on the
vertical layers, the shared inputs and both memories' outputs, with room for hold buffers.

Each edge's interface logic, the output port register and the input skid buffers, is held at its
pins at the band's end by a region (``ldpc_edge`` at the west, ``formatter_edge`` at the east),
so that a port's ready input reaches its data register's clock gates within the cycle. The
request skid of ``ldpc_req_`` is left out of ``ldpc_edge``. Its registered ready depends on the
hub's decision within the same cycle, so the loop runs from the skid to the hub's request logic
and back, and held at the west pins it missed setup by 60 ps at SS after the tree. Placed freely,
it sits beside the hub, and its few nets reach the pins with the input and output budgets to
spare (R23).

Each edge region is sized so that its cells fill 32% of it. The placer packs a region's cells
towards the spine up to its target density, and the strip where the 1,040 LDPC wires leave the
west region then has the fewest free tracks of the band. The top is therefore placed at a target
density of 45%. At 55% the region's east 20 um held 46 to 58% and the global route overflowed
there in 493 gcells (R28). The top's cells fill about 11% of the area outside the slices at placement.

The crossing's first stage is placed in a region along the spine's north edge, next to
``cross_in``, and its second stage in a region along the south edge, next to ``cross_out``. Each
region is deep enough that its 552 registers fill 40% of it (about 3.5 um), and repeaters carry the
325 um between the stages within the cycle.

Power grid and IR drop
----------------------

The static drop limit of 3% of the supply is shared between the levels, because their drops add.
The slice gets 1% and the top 2%. Sign-off reads the drop at the typical corner, 0.70 V, with
3.0 mW for each ``fakeram_256x128`` and 1.2 mW for each ``fakeram7_128x64``.

=========  ===================================================================================
Level      Grid
=========  ===================================================================================
slice      M1 and M2 rails on the row boundaries, M5 straps 0.12 um wide and M6 straps 0.288 um
           wide, both 5.4 um apart for each net, and M6 pins. M5 crosses the memories and joins
           their M4 supply bars.
top        M1 and M2 rails in the spine and band, tied up to pairs of M7 straps 0.544 um wide,
           15 pairs across the spine about 10.65 um apart, the outer ones 2 um from the slices'
           pin edges and the middle one in the status memories' pin channel. M8 and M9 straps
           1.6 um wide and 7.2 um apart for each net. M5 and M6 straps over the status memories
           lift their M4 bars to M7.
landing    over each slice, M7 straps 0.544 um wide and 20 um apart for each net, symmetric about
           the slice's centre, nine VDD straps with one on the centre line and eight VSS straps
           halfway between them, and two more VSS straps 1.344 um either side of the centre line
bumps      on M9, VDD and VSS each on a 50 um grid, the two grids offset by 25 um both ways, each
           bump given to sign-off as its 20 x 20 um pad area
=========  ===================================================================================

M6 and M8 both run east to west, so the top reaches the slices only through M7. The landing straps
are symmetric about each slice's centre, so that every orientation lands alike, and the slice's own
sign-off feeds it at the VDD straps and the halfway VSS straps. The drop along its M6 between
landings is therefore counted in its share. It leaves out the two VSS straps beside the centre
line, so it reads the slice's VSS drop a little high. Every stack that ends on M7, and the M8 to M9
connections, are given a cut pitch, since the kit's default via arrays there break its spacing
rules. The kit gives M8 and M9 no resistance, so the flow sets the extraction rules' values (8.4e-3
and 8.9e-3 kOhm/um at minimum width) before its own analysis.

At the top, sign-off treats a slice as the current of each of its M6 pins, drawn at the pin's
middle. All of them lie on the slice's centre line, so the centre line is where both nets must
land. The grid is sized from the power of run R8 (199.8 mW at the typical corner on the workload,
285 mA on 0.169 mm^2): each slice draws 40.0 mW, 57 mA at 0.70 V, or 2.0 mA on each of the 28 M6
pins of a net, and the top's own cells 39.7 mW.

- Centre landing. With the nearest VSS landing 10 um from the centre line, 1.0 mA ran each way
  through 10 um of M6 (1.32 ohm/um at 0.38 ohm a square), about 13 mV. The straps 1.344 um either
  side leave about 1.8 mV.
- Bumps. The slices' centre lines are 326.2 um apart, six and a half bump pitches, so each line
  runs over a column of one net's bumps and 25 um from the other net's. From there the current
  spreads through M8 and M9 at 0.40 ohm a square. One net's straps 1.6 um wide form a mesh of
  2.7 ohm a square at 10.8 um apart and 1.8 ohm a square at 7.2 um, the closest that their 2 um
  spacing allows. Neither layer carries signals.
- Rails. The M1 and M2 rails together are about 28 ohm/um, fed by a stack under each M7 strap. In
  the rows of the crossing's stages, a rail end that ran 9.4 um to a slice's pin edge dropped 8 mV
  more than the rest of its row. The outer pairs therefore stand 2 um from the pin edges. Each
  stack is two cuts wide, so its M3 pad closes about 3 M3 tracks under the strap. As wide as the
  strap, the pads closed about 14, and the detailed route stalled on shorts against them wherever
  the pin access was dense (R14, R18). The stack's single M5 to M6 cut sets its resistance in
  either case.

The landing adds two straps over each slice, about 20 of its 2,674 M7 tracks, near its centre and
away from its pin edge. The spine holds 15 pairs where a 10.8 um pitch gave 14, about 20 more of
its 2,422 M7 tracks. The table gives sign-off's figures on run R8's routed database, first with
its own grid and then with this grid rebuilt in it (run R9), with the bumps unchanged.

======================================  ===========  ===========  ==================================
Grid                                    VDD          VSS          worst point
======================================  ===========  ===========  ==================================
R8, VSS landings 10 um off centre       2.07%        3.18%        VSS at slice 3, VDD at a rail end
R9, VSS beside the centre, spine pairs  1.53%        1.81%        slice 0 (VDD), slice 3 (VSS)
centred, M8 and M9 at 10.8 um
R9, M8 and M9 at 7.2 um                 1.13%        1.37%        slice 0 (VDD), rows above a status
                                                                  memory (VSS)
======================================  ===========  ===========  ==================================

With the slice's 0.41% on VDD and 0.46% on VSS (R5), the sum is 1.54% on VDD and 1.83% on VSS.
These figures are on R8's routing and power. The next full run of the top gives the figure that
counts.

The IR sum script checks each level against its share and their sum against 3%.

ECO provisions
--------------

Both ECOs belong to the B0 stepping, and A0 tapes out without them. The clock tree and the existing
placement are frozen, at most 400 cells may be added or moved per ECO, and new flip-flops join
existing clock leaves and scan chains.

ECO 1, in the slice, is offset min-sum. Each of the 32 extrinsic magnitudes of a slice drops one
step, floored at zero, before it leaves, which is a saturating decrement of about 140 cells in
stage 7, ahead of the output register. Stage 7 carries no logic in this stepping and keeps at least
60 ps of setup slack at SS. The ECO 1 region ``eco1`` holds the stage 6 and 7 registers, global
placement fills it to at most 50% under a partial blockage, and its group keeps every other cell
out afterwards, so the new cells fit without moving others. The ECO script adds them to the group
``eco1``, or the detailed placer would move them out of the region, and it stops if the start
database has no such region or a new cell lands outside it.

ECO 2, at the top, changes the stream arbitration from alternating by sector to write first, with
recovery served once it has waited eight sectors. It is about 60 gates and a 4-bit counter. The
stream arbiter is placed as one group in a 12 x 12 um region ``stream_arbiter`` beside the
scheduler, kept below 50% density, so that about 70 um^2 of sites stay free beside it. The region
and its group are made only before legalization. With a region this small, or a partial blockage
over it, in place during global placement, the placer took its routability snapshot at once and
diverged, or placed with twice the inflation and 500 ps less setup slack (R14). The spine is
sparse where the band crosses it, so the region needs no blockage to stay under its cap: on build
t's final layout it is 0.91% dense, and ECO 2's cells take it to 3.3% (R18). The layout figures
check it on the final layout.

The layout figures find both regions by name, ``eco1`` in the slice and ``stream_arbiter`` at the
top, and measure their density on the final layout. A region that is missing fails. Because the scan
stitching and the scan shift simulation read the chain order from the database, you can add the
new flip-flops of an ECO to a chain and a clock leaf without stitching again.

B0 stepping
~~~~~~~~~~~

In B0 the min-sum unit lowers each extrinsic magnitude by one step in stage 7, after the least
magnitude and the erase rule of A0 have been applied, and never below zero. The sign bit passes
unchanged, also where the magnitude becomes 0. A magnitude of 0 carries no information whatever its
sign, and A0 already sends 0 with either sign in an erased answer.

=========================================================  ==============  ==============
Magnitude from the min-sum                                 A0 at the port  B0 at the port
=========================================================  ==============  ==============
0 (erase flag, no other slot, or a least magnitude of 0)   0               0
1                                                          1               0
m from 2 to 6                                              m               m - 1
7                                                          7               6
=========================================================  ==============  ==============

The stage adds no cycle, so the first extrinsic beat still leaves in cycle 10 and a pass still
takes 256 cycles.

In B0 the stream arbiter serves the write stream first. A turn is one sector on the parity
memories: an accumulated or removed sector (a refused one too), an emitted P or Q sector, which is
a write-stream turn, or a rebuilt sector, which is a recovery-stream turn. The recovery stream has
work while the first beat of a ``bm_rcv_`` sector waits at its skid buffer or a rebuilt sector is
queued, and the write stream while an ``fmt_wr_`` sector waits or an emission is queued. The
arbiter counts the write turns that it grants while the recovery stream has work, in a 4-bit
counter.

- When a turn ends and only one stream has work, that stream gets the turn.
- When both have work, the write stream gets the turn while the count is below 8, and the recovery
  stream gets it when the count is 8.
- A recovery turn clears the count. Nothing else clears it but reset, so the count stays at most 8.

A recovery sector therefore waits for the turn in progress when it arrives, which is not counted,
and for eight more write turns. With turns of 128 cycles that is less than 9 x 128 = 1,152 cycles,
and up to about 9 x 171 = 1,540 cycles while a pass slows accumulation. A write sector waits for
one recovery turn at most, the one in progress or the one that the count grants. Queued emission
still goes ahead of the next ``fmt_wr_`` sector and queued rebuilt sectors ahead of the next
``bm_rcv_`` sector. The P and Q sectors of a close count towards the recovery stream's eight like
any write turn, and the Q sector follows the P sector directly unless the count reaches 8 at the
end of the P sector's turn. A rebuilt sector waits as any recovery sector does, and its turn clears
the count.

======================================  ==================  ==================================
Both streams busy                       A0                  B0
======================================  ==================  ==================================
share of the turns                      one in two each     eight in nine to the write stream
cycles a write sector                   256                 9 x 128 / 8 = 144
cycles a recovery sector                256                 9 x 128 = 1,152
======================================  ==================  ==================================

Together the streams still get one sector every 128 cycles. The testbench's ``arbitration`` run on
B0 keeps the write stream busy over 67 write turns, including a close's emission, and measures the
recovery stream served after exactly eight write turns every time (after the turn in progress and
eight more for the first removal and the rebuilt sector), never two recovery turns in a row while
writes wait, 144 and 1,152 cycles a sector with both busy, and a worst wait of 1,091 cycles beyond
a removal's own 128 from its first beat offered to its last beat taken. In the same run a reopen
during a P sector that is the eighth write turn is followed by the due recovery turn, and the
reopen drops the queued Q sector.

Building B0
~~~~~~~~~~~

The RTL, bench and scripts of A0 stay frozen, so that ``make`` still rebuilds A0. Each ECO's RTL and
bench changes are a patch in ``eco/`` against the frozen files: ``b0_slice_offset.patch`` for ECO 1
and ``b0_top_write_first.patch`` for ECO 2. ``make b0-rtl`` copies ``rtl/`` and ``tb/`` to
``build/b0`` and applies both patches with ``patch -p1 --fuzz=0``, and it stops if a hunk does not
apply exactly. ``designs/oce_top_b0.json`` and ``designs/oce_slice_b0.json`` describe that copy, and
their bench runs are A0's with the ``arbitration`` run added. The offset check at every magnitude
is part of the ``soft`` run, and the ``model_cases`` run reads the B0 pass answers from
``tests/cases/b0``, which ``make b0-cases`` writes from the reference model with the stepping
argument B0.

``signoff/oce_top_b0.toml`` and ``signoff/oce_slice_b0.toml`` include the same locked limits as A0,
and the top's adds the target of at most eight write turns before a recovery turn. Each holds its
B0 level's layout part and a ``[frozen]`` table against the base's routed database, with the cells
that the ECO 1 script removed in ``signoff/oce_slice_b0_frozen.toml``, a copy of the list that the
script writes, and a goal of at most 400 cells added or moved. ``make
b0-function`` runs the bench and mutants on B0 at both levels, and ``make b0-coverage`` the
coverage.

Verification
------------

The specification and the reference model come before the RTL. The self-checking top-level
testbench is written from this specification and *Becalm-OCE interface* by someone other than the
RTL's author, and each slice is checked where it stands, inside the top.

Reference model
~~~~~~~~~~~~~~~

The reference model in ``model/`` is written in Python at the level of packets and sectors. It
covers the arithmetic, the coefficient table and the equal-weight count, accumulation and removal,
the commands, context modes, statuses and slot lifetimes, erasure solve and the extrinsic LLRs. For
a pass that meets a removal it gives both values that a beat may take. Where the specification
leaves an outcome open, the model stops with an error rather than guess. Its case generator checks
the equal-weight count (1,546 of 523,776), checks every solve against the written data, and writes
the expected P and Q sectors, rebuilt sectors and extrinsic LLRs of fixed tracks to
``tests/cases/``, each file naming the generator that made it.

Test data generator
~~~~~~~~~~~~~~~~~~~

The model and the testbench draw their data from one generator, defined here so that both follow it
bit for bit. All arithmetic is on 64 bits with logical shifts. One step of xorshift64 is
``x ^= x << 13``, then ``x ^= x >> 7``, then ``x ^= x << 17``, and the output of a step is the new
``x``.

A data sector of (seed, context, kind, position) starts from

    ``x = 0x0123456789ABCDEF ^ (seed << 32) ^ (kind << 20) ^ (context << 16) ^ position``

and uses 1 if that is zero. Beat ``k`` = 0, 1, ... 127 is ``{x4, x3, x2, x1}``, the next four step
outputs in order, with ``x1`` in bits 63..0. Kind is 0 for a data sector, and 1 or 2 where a test
needs a P or Q sector that is not the track's own. A track's own P and Q sectors are computed from
its data sectors.

The LLRs of a sector for (seed, context, position, version) start from

    ``y = 0xFEDCBA9876543210 ^ (seed << 32) ^ (version << 24) ^ (context << 16) ^ position``

and use 1 if that is zero. For LLR beat ``m`` = 0, 1, ... 255, the next eight step outputs ``y1`` to
``y8`` form a 512-bit word with ``y1`` in bits 63..0, and lane ``n`` takes the nibble ``r`` in bits
``4n+3..4n``. The LLR of sector bit ``b = 128m + n`` has the magnitude ``r[2:0]`` and the sign
``d ^ (r[3] & (r[2:0] < 2))``, where ``d`` is bit ``b`` of the true sector. A weak LLR (magnitude 0
or 1) is therefore wrong about half the time, and a strong one never. The LLRs of a P sector use
position 0, its tag's position. Version 0 is the decoder's first transfer for a sector, and each
retry that returns new LLRs uses the next version.

Testbench runs
~~~~~~~~~~~~~~

You find the runs' names in the bench's own plan. Between them they cover the following, each
checked against the model's outcomes, with every output compared beat by beat.

=======================  ==========================================================================
Run                      What it shows
=======================  ==========================================================================
sustained workload       Both streams, closes, solves and soft passes at full rate, and the
                         activity for power. It prints ``FIGURE sector_cycles`` (mean cycles a
                         sector over consecutive sectors of one stream alone, no pass running),
                         ``FIGURE pass_cycles`` (mean cycles from a pass's first beat valid to its
                         last beat taken, ready held high) and ``FIGURE ext_latency_cycles`` (the
                         worst over every request of the run, from the first cycle of
                         ``ldpc_req_valid``). The limits hold them to 128, 256 and 10.
shared rate              a stream while passes run, reporting its cycles a sector (about 171)
back-pressure            random ready stalls on every output and gaps on every input, with no beat
                         lost or repeated
removal and pass         requests in the first cycle after a removal's first parity write, between
                         its read and write of word 0, and during the removal with stalls and
                         replay, every beat equal to one of the model's two values
refusals and duplicates  requests before the syndromes are complete, for a retired slot and for a
                         slot freed by the move to erasure solve, an LLR transfer to an inactive
                         slot, and replayed data, P and Q sectors followed by a correct rebuild
code limit               failures ``p`` and ``p + 255`` worked by passes and finished by a solve
close ordering           a close while the track's last sector is held off, emission during a
                         recovery stream, and a close with a count of 0 after an earlier track in
                         the same context (two zero sectors)
slot lifetime            slots freed by erasure solve, reopen and ``RELEASE``, and
                         ``NOT_RECOVERABLE`` when too few are free
reset                    reset in mid-traffic on every interface, an access in the first cycle
                         after reset, reset of 8 cycles from a random start state, and reset in
                         each cycle of a sector and of an LLR transfer
model cases              the fixed tracks, solves and passes of the model's case files
B0 offset                in the ``soft`` run on B0, crafted LLRs that make every magnitude from 0
                         to 7 the least one, and an erased answer, each lane checked against the
                         lowered magnitude and the unchanged sign
B0 arbitration           a busy write stream with a close beside a recovery with a rebuilt sector,
                         checking that recovery is served after exactly eight write turns and that
                         no two recovery turns meet while writes wait, and a reopen during a P
                         sector that makes recovery due, which drops the Q sector
=======================  ==========================================================================

There is one functional clock, so no transfer between clocks exists, and the reset run covers each
cycle of the transfers on the ports instead.

Own scripts
~~~~~~~~~~~

The sign-off tool checks, for each level, the bench on RTL and netlists, coverage and mutants,
equivalence, timing in both modes at both corners, the layout, the power grid, static IR drop, DRC
and LVS. The project's own scripts cover the rest, and each is seen to fail once on a bad input.

================  ===================================================  ===========================
Script            What it checks                                       Limit
================  ===================================================  ===========================
scan shift        a pattern shifted through every chain of each        every chain intact, at
                  level on the final netlist, with the order and       its length
                  inversions read from the database
four-state reset  Icarus on the netlist from an unknown start, with    no ready, valid, last or
                  8 cycles of reset                                    error output unknown
flat timing       both levels' final netlists with each copy's         no negative setup or hold
                  parasitics, SS and FF, both modes, and the slew      slack between the levels,
                  limits of every pin                                  no pin over its slew limit
utilization       the slice's cell and memory area over its core       46% (rounded), ECO 1
                  area, and the density of the ECO regions             below 55%, ECO 2 below 50%
Vt mix            share of SLVT cells in each level's final netlist    at most 28%
outline           width over height of the slice and the top           1.2 and 1.5 (one decimal)
channel widths    every plain channel of the top                       at most 10 um
clock slew        the slew at every pin of each clock tree (buffers,   the constraints' limit on
                  gates, the root multiplexer, register, memory and    clock-path transition
                  slice clock pins) on each level's final layout, in
                  both modes at SS, FF and TT
IR sum            each level's static drop as sign-off reads it, and   1% slice, 2% top, 3% sum
                  their sum
================  ===================================================  ===========================

Sign-off runs per level with the modes ``func`` and ``shift``. When you run ``make signoff``, it
rebuilds both levels and both ECOs from a clean checkout and runs sign-off and these scripts. The
design is signed off when one such run passes at every level.

Sizing
------

The largest lever on size is ``FAILED_SLOTS``, the number of failed sectors held for soft recovery.
Each slot adds a ``fakeram_256x128`` to every slice, and soft recovery covers that many failures a
track. It is planned at 4 and may be set from 3 to 6. It is to be set to the value whose total comes
nearest the planned 92,000 placed cells, which are about 20,000 in each slice and about 12,000 of
the top's own (4 x 20,000 + 12,000). The outline is then fixed at RTL freeze.

The planned slice cores below keep 46% and 1.2:1 with the planned 2,340 um^2 of cells. The measured
columns give placed cells from the run record *R3: cell counts at the first synthesis*, which takes
the slice from *R1: slice trial synthesis and placement* and the top from the second placement of
*R2: top trial placement*. Only 4 slots have been through the flow.

=====  ========  ========  ================  =======  ======================  ================  ==========
Slots  Memories  Memories  Planned slice     Row      Planned cells (slice,   Measured cells    Measured
       a slice   in all    core (um)         (um)     top own, all)           (slice, top own)  cells, all
=====  ========  ========  ================  =======  ======================  ================  ==========
3      5         22        156.3 x 130.2     116.0                            not run           not run
4      6         26        167.6 x 139.7     132.7    20,000, 12,000, 92,000  14,458, 43,329    101,161
5      7         30        178.2 x 148.5     160.2                            not run           not run
6      8         34        188.2 x 156.8     177.0                            not run           not run
=====  ========  ========  ================  =======  ======================  ================  ==========

At 4 slots the slice has 13,862 cells after synthesis and 14,458 after placement, about 28% under
its plan. The top has 33,121 of its own after synthesis and 43,329 after placement, 3.6 times its
plan. Most of the top's excess is registers that this plan calls for (the crossing, the input skid
buffers, the registered bands to the slices, the output ports and the fresh bits), and the rest is
port and repair buffers. No count includes the clock tree or hold buffers yet.

A yosys mapping of the slice alone gave 11,701 cells at 3 slots, 12,543 at 4 and 14,846 at 6, so
one slot costs about 1,050 cells in each slice, or about 4,200 in all. From that cost the totals
after placement are estimated at about 97,000 at 3 slots, 105,000 at 5 and 109,000 at 6.

``FAILED_SLOTS`` is set to 4. After the top's timing restructuring (*R4: top timing in the RTL*)
the top has 44,038 cells of its own after placement, so the placed total is about 101,900 at 4 slots
and about 97,700 at 3. Three slots would come about 4,200 cells nearer the planned total, but they
would take soft recovery down to three failures a track, so a track with four failures, which the
testbench must work in soft passes down to erasure solve, would be reported as not recoverable.
The distance from the plan does not come from the slices, which are under their estimate at any
slot count, but from the top's registers. The slot count therefore stays at the planned 4, with 26
memories in all, and the planned sizes are corrected to the measured ones.

=================================  ===========  ==========================================
Level                              Planned      Measured at 4 slots, after placement
=================================  ===========  ==========================================
slice                              15,000       14,458 (R1)
top's own                          44,000       44,038 (R4)
all levels                         102,000      4 x 14,458 + 44,038 = 101,870
=================================  ===========  ==========================================

These counts hold no clock tree or hold buffers yet.

RTL freeze
----------

The RTL is frozen as of the first full pass (*R5: slice first full pass* and *R7: top first full
pass*). From then on, an RTL change needs a reason from a report, a review finding or a failing
test, and its commit names that reason. The outlines are fixed with it.

=====  ==========================  ==========================  =============  =======
Level  Die (um)                    Core (um)                   Die area       Ratio
=====  ==========================  ==========================  =============  =======
slice  171.18 x 143.64             169.02 x 141.48             24,588 um^2    1.19:1
top    501.714 x 336.690           497.394 x 332.370           168,922 um^2   1.49:1
=====  ==========================  ==========================  =============  =======

The slice core was sized for 46% utilization and holds its six memories and 18,376 cells at 46.6%
(R5), the difference being hold buffers added by the scan joins. The top's die is the sum of
two slice outlines, the 155.03 um spine and the 45.09 um band, with the 2.16 um margins, so its
size follows from the slice and the band's wiring (see `Top`_) and not from a utilization target.
The slice's ratio, 1.195:1 at the core, rounds to the planned 1.2:1, and the top's to 1.5:1.
