# Test data generator

from model import sector

MASK64 = (1 << 64) - 1
DATA_START = 0x0123456789ABCDEF
LLR_START = 0xFEDCBA9876543210

KIND_DATA = 0
KIND_P = 1
KIND_Q = 2


def xorshift(x):
    x ^= (x << 13) & MASK64
    x ^= x >> 7
    x ^= (x << 17) & MASK64
    return x


def data_start(seed, context, kind, position):
    x = (DATA_START ^ (seed << 32) ^ (kind << 20) ^ (context << 16) ^ position) & MASK64
    return x or 1


def llr_start(seed, context, position, version):
    y = (LLR_START ^ (seed << 32) ^ (version << 24) ^ (context << 16) ^ position) & MASK64
    return y or 1


# Draw four words a beat, the first in bits 63:0
def data_sector(seed, context, position, kind=KIND_DATA):
    x = data_start(seed, context, kind, position)
    words = []
    for _ in range(4 * sector.DATA_BEATS):
        x = xorshift(x)
        words.append(x.to_bytes(8, "little"))
    return b"".join(words)


# Draw eight words a beat, one 4-bit raw value a lane
def llr_sector(seed, context, position, version, truth):
    y = llr_start(seed, context, position, version)
    llrs = bytearray(sector.SECTOR_BITS)
    for m in range(sector.LLR_BEATS):
        raw = 0
        for word in range(8):
            y = xorshift(y)
            raw |= y << (64 * word)
        for n in range(sector.LLR_BEAT_LANES):
            b = m * sector.LLR_BEAT_LANES + n
            nibble = (raw >> (4 * n)) & 0xF
            magnitude = nibble & 7
            flip = (nibble >> 3) & (magnitude < 2)
            llrs[b] = ((sector.bit(truth, b) ^ flip) << 3) | magnitude
    return bytes(llrs)
