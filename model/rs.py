# RS(248,216) encoder and decoder

from dataclasses import dataclass, field

from .gf import EXP, LOG, alpha, div, mul, poly_eval, poly_mul

PARITY = 32
T = 16
MAX_LENGTH = 248
MIN_LENGTH = PARITY + 1


def _generator():
    poly = [1]
    for root in range(PARITY):
        poly = poly_mul(poly, [alpha(root), 1])
    return poly


# lowest coefficient first, monic of degree 32
GENERATOR = _generator()


def parity(data):
    """The 32 parity bytes of a codeword whose data bytes are data."""
    if not 1 <= len(data) <= MAX_LENGTH - PARITY:
        raise ValueError(f"data length {len(data)} outside 1..{MAX_LENGTH - PARITY}")

    # divide data(x) * x^32 by the generator, highest power first
    remainder = [0] * PARITY
    taps = GENERATOR[:PARITY]
    for byte in data:
        feedback = byte ^ remainder[PARITY - 1]
        remainder = [0] + remainder[:PARITY - 1]
        if feedback:
            log_feedback = LOG[feedback]
            for i, tap in enumerate(taps):
                if tap:
                    remainder[i] ^= EXP[log_feedback + LOG[tap]]
    return bytes(reversed(remainder))


def encode(data):
    """Systematic codeword of len(data) + 32 bytes (33 to 248)."""
    data = bytes(data)
    return data + parity(data)


def syndromes(codeword):
    """S_j = c(alpha^j) for j = 0..31, c_0 being the highest power."""
    result = []
    for j in range(PARITY):
        x = alpha(j)
        log_x = LOG[x]
        value = 0
        for byte in codeword:
            value = (EXP[LOG[value] + log_x] if value else 0) ^ byte
        result.append(value)
    return result


def berlekamp_massey(syndrome_list):
    """Error locator (lowest coefficient first) and its linear complexity."""
    locator = [1]
    previous = [1]
    complexity = 0
    shift = 1
    previous_discrepancy = 1
    for r, syndrome in enumerate(syndrome_list):
        discrepancy = syndrome
        for i in range(1, min(complexity, len(locator) - 1) + 1):
            discrepancy ^= mul(locator[i], syndrome_list[r - i])
        if discrepancy == 0:
            shift += 1
            continue

        # locator -= (d / b) x^shift previous
        scale = div(discrepancy, previous_discrepancy)
        update = [0] * shift + [mul(scale, c) for c in previous]
        width = max(len(locator), len(update))
        candidate = [
            (locator[i] if i < len(locator) else 0) ^ (update[i] if i < len(update) else 0)
            for i in range(width)
        ]
        if 2 * complexity <= r:
            previous = locator
            previous_discrepancy = discrepancy
            complexity = r + 1 - complexity
            shift = 1
        else:
            shift += 1
        locator = candidate

    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, complexity


@dataclass
class Decoded:
    """Outcome of decoding one codeword.

    errors lists (position, value) pairs in ascending position, position
    counted from the codeword's first byte. corrected equals the input when
    the codeword is uncorrectable. exact is False only in the rare
    correctable case where the locator degree differs from the linear
    complexity, in which the error values depend on the Forney variant used.
    """

    correctable: bool
    errors: list = field(default_factory=list)
    corrected: bytes = b""
    degree: int = 0
    complexity: int = 0
    roots: int = 0
    syndromes: list = field(default_factory=list)
    locator: list = field(default_factory=list)

    @property
    def status(self):
        """Codeword status at the ports: 0 clean, 1 corrected, 2 uncorrectable."""
        if not self.correctable:
            return 2
        return 1 if self.errors else 0

    @property
    def exact(self):
        return not self.correctable or self.degree == self.complexity


def decode(codeword):
    """Decode one received codeword of 33 to 248 bytes."""
    received = bytes(codeword)
    length = len(received)
    if not MIN_LENGTH <= length <= MAX_LENGTH:
        raise ValueError(f"codeword length {length} outside {MIN_LENGTH}..{MAX_LENGTH}")

    syndrome_list = syndromes(received)
    if not any(syndrome_list):
        return Decoded(True, [], received, 0, 0, 0, syndrome_list, [1])

    locator, complexity = berlekamp_massey(syndrome_list)
    degree = len(locator) - 1

    # the hardware carries 17 locator coefficients, so a longer locator is never searched
    if degree > T:
        return Decoded(False, [], received, degree, complexity, 0, syndrome_list, locator)

    # form the evaluator and the derivative for Forney
    evaluator = poly_mul(syndrome_list, locator)[:PARITY]
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]

    # search the L valid positions only
    errors = []
    for position in range(length):
        exponent = length - 1 - position
        x_inverse = alpha(-exponent)
        if poly_eval(locator, x_inverse) != 0:
            continue
        denominator = poly_eval(derivative, x_inverse)
        if denominator == 0:
            value = 0
        else:
            value = mul(alpha(exponent), div(poly_eval(evaluator, x_inverse), denominator))
        errors.append((position, value))

    roots = len(errors)
    correctable = roots == degree
    if not correctable:
        return Decoded(False, errors, received, degree, complexity, roots, syndrome_list, locator)

    corrected = bytearray(received)
    for position, value in errors:
        corrected[position] ^= value
    return Decoded(True, errors, bytes(corrected), degree, complexity, roots, syndrome_list, locator)
