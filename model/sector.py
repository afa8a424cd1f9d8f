# Sectors and beats

from model import gf

SECTOR_BYTES = 4096
SECTOR_BITS = 8 * SECTOR_BYTES
DATA_BEAT_BITS = 256
DATA_BEATS = SECTOR_BITS // DATA_BEAT_BITS
LLR_BEAT_LANES = 128
LLR_BEATS = SECTOR_BITS // LLR_BEAT_LANES

ZERO = bytes(SECTOR_BYTES)


def xor(first, second):
    total = int.from_bytes(first, "little") ^ int.from_bytes(second, "little")
    return total.to_bytes(SECTOR_BYTES, "little")


def xor_all(sectors):
    total = 0
    for sector in sectors:
        total ^= int.from_bytes(sector, "little")
    return total.to_bytes(SECTOR_BYTES, "little")


def scale(sector, coefficient):
    return sector.translate(gf.scale_table(coefficient))


# Combine two sectors byte by byte as a*first + b*second
def combine(a, first, b, second):
    return xor(scale(first, a), scale(second, b))


def bit(sector, index):
    return (sector[index >> 3] >> (index & 7)) & 1


def to_beats(sector):
    step = DATA_BEAT_BITS // 8
    return [int.from_bytes(sector[k * step:(k + 1) * step], "little") for k in range(DATA_BEATS)]


def from_beats(beats):
    step = DATA_BEAT_BITS // 8
    return b"".join(beat.to_bytes(step, "little") for beat in beats)


# Pack one 4-bit LLR per sector bit into 512-bit beats
def llr_to_beats(llrs):
    beats = []
    for m in range(LLR_BEATS):
        lanes = llrs[m * LLR_BEAT_LANES:(m + 1) * LLR_BEAT_LANES]
        packed = bytes(lanes[2 * i] | (lanes[2 * i + 1] << 4) for i in range(LLR_BEAT_LANES // 2))
        beats.append(int.from_bytes(packed, "little"))
    return beats


def llr_from_beats(beats):
    llrs = bytearray(SECTOR_BITS)
    for m, beat in enumerate(beats):
        for n in range(LLR_BEAT_LANES):
            llrs[m * LLR_BEAT_LANES + n] = (beat >> (4 * n)) & 0xF
    return bytes(llrs)
