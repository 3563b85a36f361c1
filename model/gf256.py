# -----------------------------------------------------------------------------
# gf256.py    GF(2^8) arithmetic, polynomial 0x11D
# -----------------------------------------------------------------------------

POLY = 0x11D
ORDER = 255

# -----------------------------------------------------------------------------
# Log and antilog tables
# -----------------------------------------------------------------------------

EXP = [0] * (2 * ORDER)
LOG = [0] * 256

_value = 1
for _n in range(ORDER):
    EXP[_n] = _value
    EXP[_n + ORDER] = _value
    LOG[_value] = _n
    _value <<= 1
    if _value & 0x100:
        _value ^= POLY


def xtime(a):
    a <<= 1
    return a ^ POLY if a & 0x100 else a


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def inv(a):
    return div(1, a)


def alpha(n):
    return EXP[n % ORDER]


def log(a):
    if a == 0:
        raise ValueError("log of zero in GF(2^8)")
    return LOG[a]


# -----------------------------------------------------------------------------
# Linear algebra
# -----------------------------------------------------------------------------

def solve(matrix, rhs):
    """Solve matrix * x = rhs by Gauss-Jordan elimination."""
    size = len(rhs)
    rows = [list(matrix[i]) + [rhs[i]] for i in range(size)]
    for col in range(size):
        pivot = next((r for r in range(col, size) if rows[r][col]), None)
        if pivot is None:
            raise ValueError("singular matrix")
        rows[col], rows[pivot] = rows[pivot], rows[col]
        scale = inv(rows[col][col])
        rows[col] = [mul(scale, v) for v in rows[col]]
        for r in range(size):
            if r != col and rows[r][col]:
                factor = rows[r][col]
                rows[r] = [v ^ mul(factor, p) for v, p in zip(rows[r], rows[col])]
    return [rows[i][size] for i in range(size)]


def determinant(matrix):
    size = len(matrix)
    rows = [list(r) for r in matrix]
    det = 1
    for col in range(size):
        pivot = next((r for r in range(col, size) if rows[r][col]), None)
        if pivot is None:
            return 0
        rows[col], rows[pivot] = rows[pivot], rows[col]
        det = mul(det, rows[col][col])
        scale = inv(rows[col][col])
        for r in range(col + 1, size):
            if rows[r][col]:
                factor = mul(rows[r][col], scale)
                rows[r] = [v ^ mul(factor, p) for v, p in zip(rows[r], rows[col])]
    return det
