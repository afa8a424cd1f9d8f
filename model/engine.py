# Packet-level engine

import copy

from model import extrinsic
from model import solve
from model.parity import P_SECTOR, Q_SECTOR, ParityContext

CONTEXTS = 4
RECOVERY_COUNT_LIMIT = 1024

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

# Sector kinds in tags and packets
KIND_DATA = 0
KIND_P = 1
KIND_Q = 2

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
        self.retired = []
        self.complete = False
        self.queued = []

    def open(self, mode, count):
        self.__init__()
        self.mode = mode
        self.count = count

    def open_failures(self):
        return [name for name in self.failures if name not in self.retired]

    def good_removed(self):
        return len([p for p in self.added if p not in self.failures])


class Slot:

    def __init__(self):
        self.state = SLOT_FREE
        self.context = None
        self.name = None
        self.llrs = None


class Engine:

    def __init__(self, failed_slots=4):
        self.failed_slots = failed_slots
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

        if opcode == OPEN_WRITE:
            self.open_context(number, WRITE, 0)
        elif opcode == CLOSE:
            if context.mode != WRITE:
                return self.refuse_command(number, opcode, CMD_WRONG_MODE)
            if count > RECOVERY_COUNT_LIMIT:
                raise Unspecified("CLOSE with a count above 1,024")
            context.count = count
            context.mode = CLOSING
            self.check_close(number)
        elif opcode == OPEN_RECOVER:
            if count > RECOVERY_COUNT_LIMIT:
                raise Unspecified("OPEN_RECOVER with a count above 1,024")
            self.open_context(number, LISTING, count)
        elif opcode == FAIL:
            if context.mode != LISTING:
                return self.refuse_command(number, opcode, CMD_WRONG_MODE)
            self.list_failure(number, kind, position)
        elif opcode == LIST_END:
            if context.mode != LISTING:
                return self.refuse_command(number, opcode, CMD_WRONG_MODE)
            self.end_list(number)
        elif opcode == RELEASE:
            self.free_slots(number, SLOT_FREE)
            context.queued = []
            context.mode = IDLE
        elif opcode == QUERY:
            self.status.append(status_packet(STATE, context=number) | self.state_value(number))
        elif opcode == CONFIG:
            self.event_enable = packet & 0x1F
        else:
            self.refuse_command(number, opcode, CMD_UNKNOWN)

    def refuse_command(self, number, opcode, reason):
        self.report(CMD_REFUSED, context=number, value=(opcode << 8) | reason)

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

    def list_failure(self, number, kind, position):
        context = self.contexts[number]
        if kind == 3:
            raise Unspecified("FAIL with kind 3")
        name = sector_name(kind, position)
        if kind == KIND_DATA and position >= context.count:
            raise Unspecified("FAIL of a data position at or beyond the recovery count")
        if name in context.failures:
            return self.refuse_command(number, FAIL, CMD_LISTED)
        slotted = [n for n in context.failures if n != Q_SECTOR]
        if name != Q_SECTOR and len(slotted) >= self.failed_slots:
            return self.refuse_command(number, FAIL, CMD_LIST_FULL)
        if self.was_removed(context, name):
            raise Unspecified("FAIL of a sector that was already removed")
        context.failures.append(name)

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
            slotted = [name for name in context.failures if name != Q_SECTOR]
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
        reason = None
        if kind != KIND_DATA:
            reason = ADD_WRONG_KIND
        elif context.mode not in (WRITE, CLOSING):
            reason = ADD_NOT_OPEN
        elif position in context.added:
            reason = ADD_DUPLICATE
        elif context.mode == CLOSING and len(context.added) >= context.count:
            reason = ADD_CLOSE_FULL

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
        reason = None
        if kind == 3:
            reason = ADD_WRONG_KIND
        elif context.mode not in (LISTING, RECOVER, SOFT):
            reason = ADD_NOT_OPEN
        elif kind == KIND_DATA and position >= context.count:
            reason = ADD_BEYOND_COUNT
        elif self.was_removed(context, name):
            reason = ADD_DUPLICATE

        if reason is not None:
            self.report(ADD_REFUSED, context=number, kind=kind, position=position, value=reason)
        else:
            self.remove(number, name, data)
        if framing:
            self.report(FRAMING, context=number, kind=kind, position=position)
        if reason is None:
            self.after_removal(number)

    # Remove a sector and retire its slot in the same step
    def remove(self, number, name, data):
        context = self.contexts[number]
        if name in context.failures:
            index = self.slot_of(number, name)
            if index is None:
                raise Unspecified("removal of a listed failure that holds no slot")
            self.slots[index].state = SLOT_RETIRED_STATE
            self.slots[index].context = None
            context.retired.append(name)
            self.report_sector(SLOT_RETIRED, number, name, slot=index)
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

    def after_removal(self, number):
        context = self.contexts[number]
        if context.retired and solve.solvable(context.open_failures()):
            self.free_slots(number, SLOT_SOLVED)
        if context.mode == RECOVER:
            self.check_complete(number)
        elif context.mode == SOFT and not self.held_slots(number):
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
        if self.held_slots(number):
            context.mode = SOFT
            self.report(SYNDROMES_COMPLETE, context=number)
        else:
            self.start_solve(number)

    def start_solve(self, number):
        context = self.contexts[number]
        context.mode = SOLVE
        rows = solve.coefficients(context.open_failures())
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
        return extrinsic.min_sum(self.contexts[number].parity.p, contributing, erase)

    def state_value(self, number):
        context = self.contexts[number]
        held = 0
        for index in self.held_slots(number):
            held |= 1 << index
        opened = [n for n in context.open_failures() if n != Q_SECTOR]
        return (context.mode
                | context.p_added << 4
                | context.q_added << 5
                | context.complete << 6
                | len(opened) << 8
                | (Q_SECTOR in context.failures) << 12
                | held << 13
                | context.count << 19
                | (self.sectors_counted(number) & 0x3FF) << 30)

    def sectors_counted(self, number):
        context = self.contexts[number]
        if context.mode in (WRITE, CLOSING):
            return len(context.added)
        return context.good_removed()


# Give both values that a pass's beat may take when the pass meets a removal
def race(engine, index, tag, data):
    number = engine.slots[index].context
    others = [i for i in engine.held_slots(number) if i != index]
    before = engine.combine(number, others)
    engine.recovery_sector(tag, data)
    kept = [i for i in others if engine.slots[i].state != SLOT_RETIRED_STATE]
    after = engine.combine(number, kept)
    return before, after
