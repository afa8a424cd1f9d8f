# GF(2^8) arithmetic

POLYNOMIAL = 0x11D
ALPHA = 0x02
ORDER = 255


# Build exponent and logarithm tables
def build_tables():
    exponent_table = [0] * (2 * ORDER)
    logarithm_table = [0] * 256
    value = 1
    for power in range(ORDER):
        exponent_table[power] = value
        exponent_table[power + ORDER] = value
        logarithm_table[value] = power
        value <<= 1
        if value & 0x100:
            value ^= POLYNOMIAL
    return exponent_table, logarithm_table


EXP, LOG = build_tables()


def multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(2^8)")
    return EXP[(ORDER - LOG[a]) % ORDER]


def alpha_power(exponent):
    return EXP[exponent % ORDER]


def weight(position):
    return alpha_power(position)


# Multiply by shift and reduce, without the tables
def multiply_slow(a, b):
    product = 0
    for bit in range(8):
        if (b >> bit) & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= POLYNOMIAL
    return product


def scale_table(coefficient):
    return bytes(multiply(coefficient, byte) for byte in range(256))
