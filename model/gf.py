# GF(2^8) arithmetic

POLY = 0x11D

EXP = [0] * 512
LOG = [0] * 256

# build log and antilog tables
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= POLY
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def mul(a, b):
    """Product of two field elements."""
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    """Quotient a / b, b nonzero."""
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def inv(a):
    """Multiplicative inverse of a nonzero element."""
    return div(1, a)


def power(a, exponent):
    """a raised to an integer exponent (negative allowed for a nonzero)."""
    if a == 0:
        return 1 if exponent == 0 else 0
    return EXP[(LOG[a] * exponent) % 255]


def alpha(exponent):
    """alpha^exponent for any integer exponent."""
    return EXP[exponent % 255]


def poly_eval(coefficients, x):
    """Value at x of the polynomial whose coefficient i is coefficients[i]."""
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


def poly_mul(a, b):
    """Product of two polynomials, lowest coefficient first."""
    result = [0] * (len(a) + len(b) - 1)
    for i, ai in enumerate(a):
        if ai == 0:
            continue
        for j, bj in enumerate(b):
            result[i + j] ^= mul(ai, bj)
    return result
