# Packet-level engine

import copy

from model import extrinsic
from model import solve
from model.parity import P_SECTOR, Q_SECTOR, ParityContext

CONTEXTS = 4
COUNT_LIMIT = 1024

# Opcodes
OPEN_WRITE = 0x1
CLOSE = 0x2
OPEN_RECOVER = 0x3
FAIL = 0x4
LIST_END = 0x5
RELEASE = 0x6
QUERY = 0x7
CONFIG = 0x8

# Context modes
IDLE = 0
WRITE = 1
CLOSING = 2
LISTING = 3
RECOVER = 4
SOFT = 5
SOLVE = 6
LOST = 7

# Status codes
CLOSE_DONE = 0x01
SYNDROMES_COMPLETE = 0x02
SLOT_ASSIGNED = 0x03
SLOT_RETIRED = 0x04
RECOVERY_DONE = 0x05
STATE = 0x06
ADD_REFUSED = 0x10
FRAMING = 0x11
LLR_REFUSED = 0x12
LLR_FRAMING = 0x13
PASS_REFUSED = 0x20
NOT_RECOVERABLE = 0x21
CMD_REFUSED = 0x30

# Enable bit of each informational status
ENABLE_BIT = {
    CLOSE_DONE: 0,
    SYNDROMES_COMPLETE: 1,
    SLOT_ASSIGNED: 2,
    SLOT_RETIRED: 3,
    RECOVERY_DONE: 4,
}
EVENT_ENABLE_RESET = 0x1F

# Refusal reasons
ADD_DUPLICATE = 1
ADD_NOT_OPEN = 2
ADD_BEYOND_COUNT = 3
ADD_WRONG_KIND = 4
ADD_CLOSE_FULL = 5

PASS_INCOMPLETE = 1
PASS_SLOT_INACTIVE = 2
PASS_CONTEXT_SOLVING = 3

CMD_UNKNOWN = 1
CMD_WRONG_MODE = 2
CMD_LIST_FULL = 3
CMD_LISTED = 4
CMD_REMOVED = 5
CMD_BEYOND_COUNT = 6
CMD_OUT_OF_RANGE = 7

# Refusal order, the first reason that applies wins
SECTOR_ORDER = (ADD_WRONG_KIND, ADD_NOT_OPEN, ADD_BEYOND_COUNT, ADD_DUPLICATE, ADD_CLOSE_FULL)
COMMAND_ORDER = (CMD_UNKNOWN, CMD_WRONG_MODE, CMD_OUT_OF_RANGE, CMD_BEYOND_COUNT, CMD_REMOVED,
                 CMD_LISTED, CMD_LIST_FULL)

# Modes in which each opcode is legal, None for any
LEGAL_MODES = {
    OPEN_WRITE: None,
    CLOSE: (WRITE,),
    OPEN_RECOVER: None,
    FAIL: (LISTING,),
    LIST_END: (LISTING,),
    RELEASE: None,
    QUERY: None,
    CONFIG: None,
}

# Sector kinds in tags and packets
KIND_DATA = 0
KIND_P = 1
KIND_Q = 2
KIND_RESERVED = 3

# Slot states
SLOT_FREE = "free"
SLOT_ACTIVE = "active"
SLOT_RETIRED_STATE = "retired"
SLOT_SOLVED = "freed by solve"


class Unspecified(Exception):
    pass


def make_tag(context, kind, position=0):
    return (kind << 12) | (context << 10) | position


def split_tag(tag):
    return (tag >> 10) & 3, (tag >> 12) & 3, tag & 0x3FF


def sector_name(kind, position):
    if kind == KIND_P:
        return P_SECTOR
    if kind == KIND_Q:
        return Q_SECTOR
    return position


def kind_of(name):
    if name == P_SECTOR:
        return KIND_P
    if name == Q_SECTOR:
        return KIND_Q
    return KIND_DATA


def position_of(name):
    return 0 if name in (P_SECTOR, Q_SECTOR) else name


def first_reason(order, reasons):
    for reason in order:
        if reason in reasons:
            return reason
    return None


def command_packet(opcode, context=0, kind=0, position=0, count=0, value=0):
    return ((opcode << 60) | (context << 56) | (kind << 52) | (position << 40)
            | (count & 0x7FF) | (value & 0xFF))


def status_packet(code, context=0, kind=0, position=0, slot=0, value=0):
    return (code << 56) | (context << 54) | (kind << 52) | (position << 40) | (slot << 32) | value


def split_status(packet):
    return {
        "code": (packet >> 56) & 0xFF,
        "context": (packet >> 54) & 3,
        "kind": (packet >> 52) & 3,
        "position": (packet >> 40) & 0x3FF,
        "slot": (packet >> 32) & 7,
        "value": packet & 0xFFFF,
        "state": packet & ((1 << 40) - 1),
    }


class Context:

    def __init__(self):
        self.mode = IDLE
        self.parity = ParityContext()
        self.count = 0
        self.added = set()
        self.p_added = False
        self.q_added = False
        self.failures = []
        self.entries = 0
        self.returned = set()
        self.complete = False
        self.queued = []

    def open(self, mode, count):
        self.__init__()
        self.mode = mode
        self.count = count

    def slotted_failures(self):
        return [name for name in self.failures if name != Q_SECTOR]

    # Count sectors added, leaving out failures that were returned
    def good_sectors(self):
        return len(self.added - self.returned)


class Slot:

    def __init__(self):
        self.state = SLOT_FREE
        self.context = None
        self.name = None
        self.llrs = None


class Engine:

    sector_order = SECTOR_ORDER
    command_order = COMMAND_ORDER

    def __init__(self, failed_slots=4, stepping="A0"):
        extrinsic.check_stepping(stepping)
        self.failed_slots = failed_slots
        self.stepping = stepping
        self.reset()

    def reset(self):
        self.contexts = [Context() for _ in range(CONTEXTS)]
        self.slots = [Slot() for _ in range(self.failed_slots)]
        self.event_enable = EVENT_ENABLE_RESET
        self.status = []
        self.parity_out = []
        self.rebuilt_out = []
        self.extrinsic_out = []

    # Queue a status, dropping an informational one that is disabled
    def report(self, code, **fields):
        bit = ENABLE_BIT.get(code)
        if bit is not None and not (self.event_enable >> bit) & 1:
            return
        self.status.append(status_packet(code, **fields))

    def report_sector(self, code, context, name, **fields):
        self.report(code, context=context, kind=kind_of(name), position=position_of(name), **fields)

    # Commands

    def command(self, packet):
        opcode = (packet >> 60) & 0xF
        number = (packet >> 56) & 3
        kind = (packet >> 52) & 3
        position = (packet >> 40) & 0x3FF
        count = packet & 0x7FF
        context = self.contexts[number]

        reasons = self.command_reasons(opcode, number, kind, position, count)
        reason = first_reason(self.command_order, reasons)
        if reason is not None:
            self.report(CMD_REFUSED, context=number, value=(opcode << 8) | reason)
            return

        if opcode == OPEN_WRITE:
            self.open_context(number, WRITE, 0)
        elif opcode == CLOSE:
            context.count = count
            context.mode = CLOSING
            self.check_close(number)
        elif opcode == OPEN_RECOVER:
            self.open_context(number, LISTING, count)
        elif opcode == FAIL:
            name = sector_name(kind, position)
            context.failures.append(name)
            if name != Q_SECTOR:
                context.entries += 1
        elif opcode == LIST_END:
            self.end_list(number)
        elif opcode == RELEASE:
            self.free_slots(number, SLOT_FREE)
            context.queued = []
            context.mode = IDLE
        elif opcode == QUERY:
            self.status.append(status_packet(STATE, context=number) | self.state_value(number))
        elif opcode == CONFIG:
            self.event_enable = packet & 0x1F

    # Collect every reason that refuses a command
    def command_reasons(self, opcode, number, kind, position, count):
        if opcode not in LEGAL_MODES:
            return {CMD_UNKNOWN}
        context = self.contexts[number]
        reasons = set()
        legal = LEGAL_MODES[opcode]
        if legal is not None and context.mode not in legal:
            reasons.add(CMD_WRONG_MODE)
        if opcode in (CLOSE, OPEN_RECOVER) and count > COUNT_LIMIT:
            reasons.add(CMD_OUT_OF_RANGE)
        if opcode == FAIL:
            reasons |= self.failure_reasons(context, kind, position)
        return reasons

    def failure_reasons(self, context, kind, position):
        if kind == KIND_RESERVED:
            return {CMD_OUT_OF_RANGE}
        name = sector_name(kind, position)
        reasons = set()
        if kind == KIND_DATA and position >= context.count:
            reasons.add(CMD_BEYOND_COUNT)
        if self.was_removed(context, name):
            reasons.add(CMD_REMOVED)
        if name in context.failures:
            reasons.add(CMD_LISTED)
        if name != Q_SECTOR and self.list_used(context) >= self.failed_slots:
            reasons.add(CMD_LIST_FULL)
        return reasons

    # Count the list's data and P entries, which stay used after their sectors return
    def list_used(self, context):
        return context.entries

    def open_context(self, number, mode, count):
        self.free_slots(number, SLOT_FREE)
        self.contexts[number].open(mode, count)

    def free_slots(self, number, state):
        for slot in self.slots:
            if slot.state == SLOT_ACTIVE and slot.context == number:
                slot.state = state
                slot.context = None

    def held_slots(self, number):
        return [index for index, slot in enumerate(self.slots)
                if slot.state == SLOT_ACTIVE and slot.context == number]

    def was_removed(self, context, name):
        if name == P_SECTOR:
            return context.p_added
        if name == Q_SECTOR:
            return context.q_added
        return name in context.added

    # Decide at the list's end between the table and LLR slots
    def end_list(self, number):
        context = self.contexts[number]
        context.mode = RECOVER
        if not solve.solvable(context.failures):
            slotted = context.slotted_failures()
            free = [index for index, slot in enumerate(self.slots) if slot.state != SLOT_ACTIVE]
            if len(free) < len(slotted):
                context.mode = LOST
                self.report(NOT_RECOVERABLE, context=number, value=len(slotted))
                return
            for index, name in zip(free, slotted):
                slot = self.slots[index]
                slot.state = SLOT_ACTIVE
                slot.context = number
                slot.name = name
                slot.llrs = None
                self.report_sector(SLOT_ASSIGNED, number, name, slot=index)
        self.check_complete(number)

    # Sector streams

    def write_sector(self, tag, data, framing=False):
        number, kind, position = split_tag(tag)
        context = self.contexts[number]
        reasons = set()
        if kind != KIND_DATA:
            reasons.add(ADD_WRONG_KIND)
        if context.mode not in (WRITE, CLOSING):
            reasons.add(ADD_NOT_OPEN)
        if position in context.added:
            reasons.add(ADD_DUPLICATE)
        if context.mode == CLOSING and len(context.added) >= context.count:
            reasons.add(ADD_CLOSE_FULL)
        reason = first_reason(self.sector_order, reasons)

        if reason is not None:
            self.report(ADD_REFUSED, context=number, kind=kind, position=position, value=reason)
        else:
            context.parity.add_data(position, data)
            context.added.add(position)
        if framing:
            self.report(FRAMING, context=number, kind=kind, position=position)
        if reason is None:
            self.check_close(number)

    # Queue emission once the closing context holds its count
    def check_close(self, number):
        context = self.contexts[number]
        if context.mode != CLOSING or context.queued or len(context.added) < context.count:
            return
        if len(context.added) > context.count:
            raise Unspecified("CLOSE with a count below the sectors already added")
        context.queued.append(("parity", make_tag(number, KIND_P), context.parity.emit_p()))
        context.queued.append(("parity", make_tag(number, KIND_Q), context.parity.emit_q()))

    def recovery_sector(self, tag, data, framing=False):
        number, kind, position = split_tag(tag)
        context = self.contexts[number]
        name = sector_name(kind, position)
        reasons = set()
        if kind == KIND_RESERVED:
            reasons.add(ADD_WRONG_KIND)
        if context.mode not in (LISTING, RECOVER, SOFT):
            reasons.add(ADD_NOT_OPEN)
        if kind == KIND_DATA and position >= context.count:
            reasons.add(ADD_BEYOND_COUNT)
        if kind != KIND_RESERVED and self.was_removed(context, name):
            reasons.add(ADD_DUPLICATE)
        reason = first_reason(self.sector_order, reasons)

        if reason is not None:
            self.report(ADD_REFUSED, context=number, kind=kind, position=position, value=reason)
        else:
            self.remove(number, name, data)
        if framing:
            self.report(FRAMING, context=number, kind=kind, position=position)
        if reason is None:
            self.after_removal(number)

    # Remove a sector, taking a returned failure off the list and retiring its slot
    def remove(self, number, name, data):
        context = self.contexts[number]
        if name in context.failures:
            index = self.slot_of(number, name)
            if index is not None:
                self.slots[index].state = SLOT_RETIRED_STATE
                self.slots[index].context = None
                self.report_sector(SLOT_RETIRED, number, name, slot=index)
            context.failures.remove(name)
            context.returned.add(name)
        context.parity.add(name, data)
        if name == P_SECTOR:
            context.p_added = True
        elif name == Q_SECTOR:
            context.q_added = True
        else:
            context.added.add(name)

    def slot_of(self, number, name):
        for index, slot in enumerate(self.slots):
            if slot.state == SLOT_ACTIVE and slot.context == number and slot.name == name:
                return index
        return None

    # Free the slots as soon as the failures left fit the table, complete or not
    def after_removal(self, number):
        context = self.contexts[number]
        if context.mode == RECOVER:
            if self.held_slots(number) and solve.solvable(context.failures):
                self.free_slots(number, SLOT_SOLVED)
            self.check_complete(number)
        elif context.mode == SOFT and solve.solvable(context.failures):
            self.start_solve(number)

    def check_complete(self, number):
        context = self.contexts[number]
        good = [p for p in range(context.count) if p not in context.failures]
        done = all(p in context.added for p in good)
        done = done and (context.p_added or P_SECTOR in context.failures)
        done = done and (context.q_added or Q_SECTOR in context.failures)
        if not done:
            return
        context.complete = True
        self.report(SYNDROMES_COMPLETE, context=number)
        if solve.solvable(context.failures):
            self.start_solve(number)
        else:
            context.mode = SOFT

    # Free the remaining slots and queue the rebuilt sectors
    def start_solve(self, number):
        context = self.contexts[number]
        self.free_slots(number, SLOT_SOLVED)
        context.mode = SOLVE
        rows = solve.coefficients(context.failures)
        for position, a, b in rows:
            tag = make_tag(number, KIND_DATA, position)
            context.queued.append(("rebuilt", tag, context.parity.output(a, b)))
        if not rows:
            self.report(RECOVERY_DONE, context=number, value=0)
            context.mode = IDLE

    # Send every queued parity and rebuilt sector, as if the ports took them all
    def deliver(self):
        for number, context in enumerate(self.contexts):
            if not context.queued:
                continue
            for port, tag, data in context.queued:
                if port == "parity":
                    self.parity_out.append((tag, data))
                else:
                    self.rebuilt_out.append((tag, data))
            if context.mode == CLOSING:
                self.report(CLOSE_DONE, context=number)
            else:
                self.report(RECOVERY_DONE, context=number, value=len(context.queued))
            context.queued = []
            context.mode = IDLE

    # LLR transfers and passes

    def llr_transfer(self, index, llrs, framing=False):
        if index >= self.failed_slots or self.slots[index].state != SLOT_ACTIVE:
            self.report(LLR_REFUSED, slot=index)
        else:
            self.slots[index].llrs = llrs
        if framing:
            self.report(LLR_FRAMING, slot=index)

    def request(self, index):
        reason = self.pass_refusal(index)
        if reason is not None:
            self.extrinsic_out.append(("error", index, None))
            self.report(PASS_REFUSED, slot=index, value=reason)
            return None
        llrs = self.extrinsic(index)
        self.extrinsic_out.append(("pass", index, llrs))
        return llrs

    def pass_refusal(self, index):
        if index >= self.failed_slots:
            return PASS_SLOT_INACTIVE
        slot = self.slots[index]
        if slot.state == SLOT_SOLVED:
            return PASS_CONTEXT_SOLVING
        if slot.state != SLOT_ACTIVE:
            return PASS_SLOT_INACTIVE
        if self.contexts[slot.context].mode != SOFT:
            return PASS_INCOMPLETE
        return None

    # Combine Sp with the other active slots of the target's context
    def extrinsic(self, index):
        number = self.slots[index].context
        others = [i for i in self.held_slots(number) if i != index]
        return self.combine(number, others)

    def combine(self, number, others):
        contributing = [self.slots[i].llrs for i in others if self.slots[i].llrs is not None]
        erase = any(self.slots[i].llrs is None for i in others)
        return extrinsic.min_sum(self.contexts[number].parity.p, contributing, erase, self.stepping)

    def state_value(self, number):
        context = self.contexts[number]
        held = 0
        for index in self.held_slots(number):
            held |= 1 << index
        return (context.mode
                | context.p_added << 4
                | context.q_added << 5
                | context.complete << 6
                | len(context.slotted_failures()) << 8
                | (Q_SECTOR in context.failures) << 12
                | held << 13
                | context.count << 19
                | (context.good_sectors() & 0x3FF) << 30)


# Give both values that a pass's beat may take when the pass meets a removal
def race(engine, index, tag, data):
    reason = engine.pass_refusal(index)
    if reason is not None:
        raise ValueError("a request for slot %d is refused with reason %d" % (index, reason))

    # The target's own removal changes only Sp, because its LLRs never take part
    number = engine.slots[index].context
    others = [i for i in engine.held_slots(number) if i != index]
    before = engine.combine(number, others)
    engine.recovery_sector(tag, data)
    kept = [i for i in others if engine.slots[i].state != SLOT_RETIRED_STATE]
    after = engine.combine(number, kept)
    return before, after
