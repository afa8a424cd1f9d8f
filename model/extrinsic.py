# Min-sum extrinsic LLRs and the slot table

from model import sector

MAGNITUDE = 0x7

# Steppings of the design, A0 first
STEPPINGS = ("A0", "B0")


def check_stepping(stepping):
    if stepping not in STEPPINGS:
        raise ValueError("unknown stepping %r" % (stepping,))


# Lower a magnitude one step, floored at zero, in the offset min-sum of B0
def offset(magnitude, stepping="A0"):
    check_stepping(stepping)
    if stepping == "B0":
        return max(magnitude - 1, 0)
    return magnitude


# Combine the syndrome with every contributing slot, bit by bit
def min_sum(syndrome, contributing, erase, stepping="A0"):
    check_stepping(stepping)
    llrs = bytearray(sector.SECTOR_BITS)
    for b in range(sector.SECTOR_BITS):
        sign = sector.bit(syndrome, b)
        magnitude = MAGNITUDE
        for slot_llrs in contributing:
            value = slot_llrs[b]
            sign ^= value >> 3
            magnitude = min(magnitude, value & MAGNITUDE)
        if erase or not contributing:
            magnitude = 0
        llrs[b] = (sign << 3) | offset(magnitude, stepping)
    return bytes(llrs)


class Slot:

    def __init__(self, name):
        self.name = name
        self.llrs = None
        self.active = True


class Recovery:

    def __init__(self, parity, slotted, slot_count=4, stepping="A0"):
        if len(slotted) > slot_count:
            raise ValueError("%d failures need slots, %d slots" % (len(slotted), slot_count))
        check_stepping(stepping)
        self.stepping = stepping
        self.parity = parity
        self.slots = [Slot(name) for name in slotted]

    def slot_of(self, name):
        for index, slot in enumerate(self.slots):
            if slot.active and slot.name == name:
                return index
        return None

    def load(self, index, llrs):
        if not self.slots[index].active:
            raise ValueError("slot %d is retired" % index)
        self.slots[index].llrs = llrs

    # Remove a sector, retiring its slot in the same step
    def remove(self, name, data):
        self.parity.add(name, data)
        index = self.slot_of(name)
        if index is not None:
            self.slots[index].active = False

    def active_slots(self):
        return [index for index, slot in enumerate(self.slots) if slot.active]

    # Select the other active slots that hold LLRs, and flag any that holds none
    def pass_inputs(self, target, running=False):
        if not self.slots[target].active and not running:
            raise ValueError("slot %d is retired" % target)
        others = [slot for index, slot in enumerate(self.slots) if slot.active and index != target]
        contributing = [slot.llrs for slot in others if slot.llrs is not None]
        erase = any(slot.llrs is None for slot in others)
        return contributing, erase

    # Let a pass that was already running finish after its own target retires
    def extrinsic(self, target, running=False):
        contributing, erase = self.pass_inputs(target, running)
        return min_sum(self.parity.p, contributing, erase, self.stepping)
