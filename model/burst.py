# Burst and line builders

import random
from dataclasses import dataclass, field

from . import rs
from .header import make_header
from .scrambler import scramble

# Picked so that every window shifted by 1 to 63 bits across the default
# preamble and the delimiter is at least 14 bits away from the delimiter.
DEFAULT_DELIMITER = 0xBDE5C099
DEFAULT_PREAMBLE = [1, 0] * 32

FULL_LENGTH = rs.MAX_LENGTH
DATA_PER_FULL = FULL_LENGTH - rs.PARITY


def int_to_bits(value, width):
    """Bits of value, most significant first."""
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def bytes_to_bits(data):
    """Bits of a byte string, bit 7 of the first byte first."""
    bits = []
    for byte in data:
        bits.extend((byte >> (7 - i)) & 1 for i in range(8))
    return bits


def _preamble_bits(preamble):
    if isinstance(preamble, str):
        return [int(c) for c in preamble if c in "01"]
    return [int(bit) & 1 for bit in preamble]


def codeword_lengths(codewords, last_length):
    """Lengths of a burst's codewords, the last one last_length bytes."""
    if codewords < 1:
        raise ValueError("a burst has at least one codeword")
    if not rs.MIN_LENGTH <= last_length <= rs.MAX_LENGTH:
        raise ValueError(f"last length {last_length} outside {rs.MIN_LENGTH}..{rs.MAX_LENGTH}")
    return [FULL_LENGTH] * (codewords - 1) + [last_length]


def payload_length(codewords, last_length):
    """Data bytes of a burst after its 4-byte header."""
    return sum(length - rs.PARITY for length in codeword_lengths(codewords, last_length)) - 4


def random_errors(length, count, rng):
    """count distinct (position, value) pairs, values nonzero, in position order."""
    positions = sorted(rng.sample(range(length), count))
    return [(position, rng.randrange(1, 256)) for position in positions]


@dataclass
class Burst:
    """One burst as sent: clean codewords, received codewords and line bits.

    received holds the codewords with the injected errors, before
    scrambling, which is exactly what the descrambler recovers. errors[k]
    lists the (position, value) pairs injected into codeword k.
    """

    onu_id: int
    ind: int
    header: int
    seed: int
    lengths: list
    codewords: list
    received: list
    errors: list
    delimiter: int = DEFAULT_DELIMITER
    preamble: list = field(default_factory=lambda: list(DEFAULT_PREAMBLE))

    @property
    def data(self):
        """Clean data bytes of each codeword, parity removed."""
        return [codeword[:-rs.PARITY] for codeword in self.codewords]

    @property
    def scrambled(self):
        """The codewords as sent on the line after the delimiter."""
        return scramble(b"".join(self.received), self.seed)

    def bits(self):
        """Line bits: preamble, delimiter, scrambled codewords."""
        return self.preamble + int_to_bits(self.delimiter, 32) + bytes_to_bits(self.scrambled)

    @property
    def delimiter_end(self):
        """Index in bits() of the delimiter's last bit."""
        return len(self.preamble) + 31


def build_burst(onu_id, codewords=1, last_length=248, seed=0, ind=0, header=None,
                payload=None, errors=None, delimiter=DEFAULT_DELIMITER,
                preamble=DEFAULT_PREAMBLE, rng=None):
    """Build a burst.

    payload is the data after the header (random when None) and must be
    payload_length(codewords, last_length) bytes long. header overrides the
    computed header word (to send a bad HEC, for example). errors gives one
    entry per codeword: None or 0 for none, an int for that many random
    errors, or a list of (position, value) pairs.
    """
    rng = rng or random.Random()
    lengths = codeword_lengths(codewords, last_length)
    if header is None:
        header = make_header(onu_id, ind)
    header &= 0xFFFFFFFF

    # split header and payload into codeword data
    needed = payload_length(codewords, last_length)
    if lengths[0] - rs.PARITY < 4:
        raise ValueError("the first codeword must carry the 4 header bytes (length 36 or more)")
    if payload is None:
        payload = bytes(rng.randrange(256) for _ in range(needed))
    payload = bytes(payload)
    if len(payload) != needed:
        raise ValueError(f"payload is {len(payload)} bytes, the burst needs {needed}")
    stream = header.to_bytes(4, "big") + payload

    # encode every codeword
    clean = []
    offset = 0
    for length in lengths:
        data_length = length - rs.PARITY
        clean.append(rs.encode(stream[offset:offset + data_length]))
        offset += data_length

    # inject errors
    if errors is None:
        errors = [None] * len(lengths)
    if len(errors) != len(lengths):
        raise ValueError("errors needs one entry per codeword")
    received = []
    injected = []
    for codeword, spec in zip(clean, errors):
        if not spec:
            pairs = []
        elif isinstance(spec, int):
            pairs = random_errors(len(codeword), spec, rng)
        else:
            pairs = sorted((int(p), int(v)) for p, v in (spec.items() if isinstance(spec, dict) else spec))
        word = bytearray(codeword)
        for position, value in pairs:
            word[position] ^= value
        received.append(bytes(word))
        injected.append([(p, v) for p, v in pairs if v])

    return Burst(onu_id & 0x3FF, ind & 0x1FF, header, seed, lengths, clean, received,
                 injected, delimiter & 0xFFFFFFFF, _preamble_bits(preamble))


@dataclass
class Placement:
    """Where a burst landed in a lane's word stream.

    delimiter_word holds the delimiter's last bit at end position
    end_position (1 to 32), header_word holds the header's last bit and
    last_word the burst's last bit. Word indices count from the first word
    of the line.
    """

    burst: Burst
    first_bit: int
    delimiter_word: int
    end_position: int
    header_word: int
    last_word: int

    def start_for(self, offer_word, lag=1):
        """desc_start that puts the target on delimiter_word when offered at offer_word."""
        return self.delimiter_word - offer_word + lag

    def descriptor(self, offer_word, lag=1, **overrides):
        """Descriptor for this burst, offered at offer_word."""
        from .lane import Descriptor

        fields = dict(offer_word=offer_word, onu_id=self.burst.onu_id,
                      start=self.start_for(offer_word, lag), codewords=len(self.burst.lengths),
                      last_length=self.burst.lengths[-1], seed=self.burst.seed)
        fields.update(overrides)
        return Descriptor(**fields)


class LineBuilder:
    """Lane word stream with bursts placed at chosen bit positions.

    idle is "random" for random idle bits or a 32-bit pattern repeated on
    the word grid.
    """

    def __init__(self, idle="random", rng=None):
        self.idle = idle
        self.rng = rng or random.Random()
        self.bits = []
        self.placements = []

    @property
    def bit_count(self):
        return len(self.bits)

    @property
    def word_count(self):
        """Words begun so far."""
        return (len(self.bits) + 31) // 32

    def add_idle(self, count):
        """Append count idle bits."""
        for _ in range(count):
            if self.idle == "random":
                self.bits.append(self.rng.getrandbits(1))
            else:
                position = len(self.bits) % 32
                self.bits.append((self.idle >> (31 - position)) & 1)

    def add_idle_words(self, count):
        """Fill the current word with idle bits, then append count idle words."""
        self.add_idle((-len(self.bits)) % 32 + 32 * count)

    def add_burst(self, burst, end_position=None, gap=0):
        """Append at least gap idle bits, then the burst.

        With end_position given, more idle bits are added so that the
        delimiter's last bit falls at that end position (1 to 32).
        """
        self.add_idle(gap)
        if end_position is not None:
            if not 1 <= end_position <= 32:
                raise ValueError("end position must be 1 to 32")
            delimiter_bit = len(self.bits) + burst.delimiter_end
            self.add_idle((end_position - 1 - delimiter_bit) % 32)

        first_bit = len(self.bits)
        self.bits.extend(burst.bits())
        delimiter_bit = first_bit + burst.delimiter_end
        placement = Placement(burst, first_bit, delimiter_bit // 32, delimiter_bit % 32 + 1,
                              (delimiter_bit + 32) // 32, (len(self.bits) - 1) // 32)
        self.placements.append(placement)
        return placement

    def words(self, trailing_words=0):
        """The line as 32-bit words, bit 31 first, after idle padding."""
        self.add_idle_words(trailing_words)
        result = []
        for index in range(0, len(self.bits), 32):
            word = 0
            for bit in self.bits[index:index + 32]:
                word = (word << 1) | bit
            result.append(word)
        return result
