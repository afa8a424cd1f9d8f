# Parity accumulation, removal and emission

from model import datagen
from model import gf
from model import sector

P_SECTOR = "P"
Q_SECTOR = "Q"


class ParityContext:

    def __init__(self):
        self.p = sector.ZERO
        self.q = sector.ZERO

    # Add a data sector with its position weight
    def add_data(self, position, data):
        self.p = sector.xor(self.p, data)
        self.q = sector.xor(self.q, sector.scale(data, gf.weight(position)))

    # Add a parity sector into its own memory with weight 1
    def add_p_sector(self, data):
        self.p = sector.xor(self.p, data)

    def add_q_sector(self, data):
        self.q = sector.xor(self.q, data)

    def add(self, name, data):
        if name == P_SECTOR:
            self.add_p_sector(data)
        elif name == Q_SECTOR:
            self.add_q_sector(data)
        else:
            self.add_data(name, data)

    # Read both memories as a*P + b*Q, as emission and solve do
    def output(self, a, b):
        return sector.combine(a, self.p, b, self.q)

    def emit_p(self):
        return self.output(1, 0)

    def emit_q(self):
        return self.output(0, 1)


class Track:

    def __init__(self, seed, context, positions):
        self.seed = seed
        self.context = context
        self.positions = list(positions)
        self.data = {p: datagen.data_sector(seed, context, p) for p in self.positions}
        writer = ParityContext()
        for p in self.positions:
            writer.add_data(p, self.data[p])
        self.data[P_SECTOR] = writer.emit_p()
        self.data[Q_SECTOR] = writer.emit_q()

    def sectors(self):
        return self.positions + [P_SECTOR, Q_SECTOR]

    # Remove every sector that has not failed, leaving the syndromes
    def syndromes(self, failed):
        recovery = ParityContext()
        for name in self.sectors():
            if name not in failed:
                recovery.add(name, self.data[name])
        return recovery
