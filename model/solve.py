# Erasure solve coefficients

from itertools import combinations

from model import gf
from model.parity import P_SECTOR, Q_SECTOR

POSITIONS = 1024


class Unsolvable(Exception):
    pass


# Return (position, a, b) for each data sector to rebuild, in the order listed
def coefficients(failed):
    failed = list(failed)
    data = [name for name in failed if name not in (P_SECTOR, Q_SECTOR)]
    parity = set(failed) - set(data)
    if len(set(failed)) != len(failed):
        raise ValueError("a failure is listed twice")

    if not data:
        return []

    if len(data) == 1:
        i = data[0]
        if not parity or parity == {Q_SECTOR}:
            return [(i, 1, 0)]
        if parity == {P_SECTOR}:
            return [(i, 0, gf.inverse(gf.weight(i)))]
        raise Unsolvable("data %d with both parity sectors" % i)

    if len(data) == 2 and not parity:
        i, j = data
        if gf.weight(i) == gf.weight(j):
            raise Unsolvable("positions %d and %d share weight alpha^%d" % (i, j, i % gf.ORDER))
        d = gf.inverse(gf.weight(i) ^ gf.weight(j))
        a_i = gf.multiply(gf.weight(j), d)
        return [(i, a_i, d), (j, 1 ^ a_i, d)]

    raise Unsolvable("%d failures" % len(failed))


def solvable(failed):
    try:
        coefficients(failed)
    except Unsolvable:
        return False
    return True


# Count failed pairs of data positions that the table cannot solve
def equal_weight_pairs(positions=POSITIONS):
    unsolvable = 0
    total = 0
    for i, j in combinations(range(positions), 2):
        total += 1
        if not solvable((i, j)):
            unsolvable += 1
    return unsolvable, total
