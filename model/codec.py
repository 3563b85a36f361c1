# -----------------------------------------------------------------------------
# codec.py    RS(10,8) and RS(20,16) codecs and poison pattern
# -----------------------------------------------------------------------------

from typing import NamedTuple

import gf256 as gf

# -----------------------------------------------------------------------------
# Code parameters
# -----------------------------------------------------------------------------

OLD_LENGTH = 10
OLD_DATA = tuple(range(8))
OLD_CHECKS = (8, 9)

LOCKSTEP_LENGTH = 20
LOCKSTEP_DATA = tuple(range(8)) + tuple(range(10, 18))
LOCKSTEP_CHECKS = (8, 9, 18, 19)

# Poison values of the lockstep third Forney syndrome
POISON_HALF0 = gf.alpha(0)
POISON_HALF1 = gf.alpha(1)
POISON_BOTH = gf.alpha(2)


def syndromes(word, count):
    result = []
    for j in range(count):
        total = 0
        for i, symbol in enumerate(word):
            if symbol:
                total ^= gf.mul(symbol, gf.alpha(i * j))
        result.append(total)
    return result


# -----------------------------------------------------------------------------
# Systematic encoding
# -----------------------------------------------------------------------------

def _check_inverse(checks):
    """Columns that map syndromes S_0.. to check values cancelling them."""
    roots = len(checks)
    matrix = [[gf.alpha(position * j) for position in checks] for j in range(roots)]
    columns = []
    for j in range(roots):
        unit = [1 if row == j else 0 for row in range(roots)]
        columns.append(gf.solve(matrix, unit))
    return columns


_OLD_INVERSE = _check_inverse(OLD_CHECKS)
_LOCKSTEP_INVERSE = _check_inverse(LOCKSTEP_CHECKS)


def _fill_checks(word, checks, inverse):
    for position in checks:
        word[position] = 0
    partial = syndromes(word, len(checks))
    for c, position in enumerate(checks):
        value = 0
        for j, s in enumerate(partial):
            value ^= gf.mul(inverse[j][c], s)
        word[position] = value
    return word


def rs10_encode(data):
    """Eight data symbols (devices 0 to 7) to a ten-symbol codeword."""
    if len(data) != 8:
        raise ValueError("RS(10,8) takes 8 data symbols")
    return _fill_checks(list(data) + [0, 0], OLD_CHECKS, _OLD_INVERSE)


def rs20_encode(half0, half1, poison=(False, False)):
    """Eight data symbols of each half to a twenty-symbol lockstep codeword."""
    if len(half0) != 8 or len(half1) != 8:
        raise ValueError("RS(20,16) takes 8 data symbols per half")
    word = list(half0) + [0, 0] + list(half1) + [0, 0]
    _fill_checks(word, LOCKSTEP_CHECKS, _LOCKSTEP_INVERSE)
    value = poison_value(poison)
    if value:
        for position, symbol in poison_pattern(value).items():
            word[position] ^= symbol
    return word


# -----------------------------------------------------------------------------
# Poison pattern
# -----------------------------------------------------------------------------

def poison_value(poison):
    half0, half1 = poison
    if half0 and half1:
        return POISON_BOTH
    if half0:
        return POISON_HALF0
    if half1:
        return POISON_HALF1
    return 0


def poison_pattern(s):
    """P(s) on positions 8, 9, 18, 19, with syndromes (0, 0, 0, s)."""
    matrix = [[gf.alpha(position * j) for position in LOCKSTEP_CHECKS] for j in range(4)]
    values = gf.solve(matrix, [0, 0, 0, s])
    return dict(zip(LOCKSTEP_CHECKS, values))


# -----------------------------------------------------------------------------
# RS(10,8) decoding
# -----------------------------------------------------------------------------

class OldResult(NamedTuple):
    word: list
    corrected: bool
    uncorrectable: bool


def rs10_decode(received, erasure=None):
    """Single-error decode, or erasure-only decode when erasure is a device."""
    word = list(received)
    s0, s1 = syndromes(word, 2)
    if s0 == 0 and s1 == 0:
        return OldResult(word, False, False)

    if erasure is not None:
        if s1 == gf.mul(gf.alpha(erasure), s0):
            word[erasure] ^= s0
            return OldResult(word, True, False)
        return OldResult(word, False, True)

    if s0 and s1:
        position = gf.log(gf.div(s1, s0))
        if position < OLD_LENGTH:
            word[position] ^= s0
            return OldResult(word, True, False)
    return OldResult(word, False, True)


# -----------------------------------------------------------------------------
# RS(20,16) decoding
# -----------------------------------------------------------------------------

CLEAN = "clean"
ERASURE = "erasure"
ERROR = "erasure and error"
POISON = "poison"
UNCORRECTABLE = "uncorrectable"


class LockstepResult(NamedTuple):
    word: list
    kind: str
    bad: tuple
    corrected: bool


def forney(s, erasure):
    locator = gf.alpha(erasure)
    return [s[k + 1] ^ gf.mul(locator, s[k]) for k in range(3)]


def rs20_decode(received, erasure):
    """Erasure at the failed position plus one error, with poison marking."""
    word = list(received)
    s = syndromes(word, 4)
    t0, t1, t2 = forney(s, erasure)

    if t0 == 0 and t1 == 0 and t2 == 0:
        word[erasure] ^= s[0]
        kind = ERASURE if s[0] else CLEAN
        return LockstepResult(word, kind, (False, False), bool(s[0]))

    if t0 == 0 and t1 == 0:
        marks = {
            POISON_HALF0: (True, False),
            POISON_HALF1: (False, True),
            POISON_BOTH: (True, True),
        }
        if t2 in marks:
            word[erasure] ^= s[0]
            return LockstepResult(word, POISON, marks[t2], False)
        return LockstepResult(list(received), UNCORRECTABLE, (True, True), False)

    if t0 and t1:
        ratio = gf.div(t1, t0)
        position = gf.log(ratio)
        if position < LOCKSTEP_LENGTH and position != erasure and t2 == gf.mul(ratio, t1):
            value = gf.div(t0, gf.alpha(position) ^ gf.alpha(erasure))
            word[position] ^= value
            word[erasure] ^= s[0] ^ value
            return LockstepResult(word, ERROR, (False, False), True)

    return LockstepResult(list(received), UNCORRECTABLE, (True, True), False)
