# Lane transaction model

from collections import deque
from dataclasses import dataclass, field, replace

from . import rs
from .burst import DEFAULT_DELIMITER
from .header import hec_ok
from .scrambler import keystream_words

MASK32 = 0xFFFFFFFF

COUNTERS = (
    "BURSTS_FOUND",
    "BURSTS_MISSED",
    "HEC_FAILURES",
    "ONU_MISMATCHES",
    "CODEWORDS",
    "CODEWORDS_CORRECTED",
    "BYTES_CORRECTED",
    "CODEWORDS_UNCORRECTABLE",
    "CODEWORDS_UNCHECKED",
    "CODEWORDS_DROPPED",
)

COUNTER_ADDRESSES = {name: 0x10 + index for index, name in enumerate(COUNTERS)}

STATUS_CLEAN = 0
STATUS_CORRECTED = 1
STATUS_UNCORRECTABLE = 2
STATUS_UNCHECKED = 3
STATUS_BYPASS = 4
STATUS_DROPPED = 5
STATUS_ABORTED = 6


@dataclass
class LaneConfig:
    """Lane registers: CONTROL bits, DELIMITER, THRESHOLD, TOLERANCE."""

    enable: bool = True
    bypass: bool = False
    pattern: int = DEFAULT_DELIMITER
    threshold: int = 0
    tolerance: int = 0

    def normalized(self):
        return LaneConfig(bool(self.enable), bool(self.bypass), self.pattern & MASK32,
                          self.threshold & 0xF, self.tolerance & 0xFF)


@dataclass
class Descriptor:
    """A descriptor as offered on the link, offer_word being a SerDes word index."""

    offer_word: int
    onu_id: int
    start: int
    codewords: int = 1
    last_length: int = 248
    seed: int = 0

    @property
    def lengths(self):
        """Codeword lengths after the port's normalization (0 codewords is 1)."""
        count = (self.codewords & 0x3FF) or 1
        last = self.last_length & 0xFF
        if not rs.MIN_LENGTH <= last <= rs.MAX_LENGTH:
            last = rs.MAX_LENGTH
        return [rs.MAX_LENGTH] * (count - 1) + [last]


@dataclass
class LaneReset:
    """Lane reset: SerDes words first_word to end_word - 1 are ignored and
    the word count is 0 at end_word."""

    first_word: int
    end_word: int


@dataclass
class HeaderEvent:
    """One hdr<n> event; data, hec_ok and onu_match are 0 when missed."""

    descriptor: int
    missed: bool
    hec_ok: bool
    onu_match: bool
    data: int
    word: int


@dataclass(frozen=True)
class OutWord:
    """One out<n> word."""

    sob: bool
    eob: bool
    eoc: bool
    bytes: int
    status: int
    data: int


@dataclass
class BurstRecord:
    """A found burst, for debugging and coverage."""

    descriptor: int
    delimiter_word: int
    end_position: int
    bypass: bool
    lengths: list
    header: int = None
    decoded: list = field(default_factory=list)
    aborted: bool = False


@dataclass
class LaneResult:
    """Everything one lane shows at its ports, in transaction order.

    words assumes that no queue or slot fills. raw_words has the same
    framing and status with the data as received. retired lists the
    descriptors retired as missed without a header event, and pending those
    still waiting when the words ran out.
    """

    headers: list
    words: list
    raw_words: list
    counters: dict
    bursts: list
    retired: list
    pending: list


def search(previous, word, pattern, threshold):
    """Lowest end position p (1 to 32) that matches, or 0."""
    combined = (previous << 32) | word
    for position in range(1, 33):
        window = (combined >> (32 - position)) & MASK32
        if bin(window ^ pattern).count("1") <= threshold:
            return position
    return 0


def pack_words(data, status, first, last):
    """Output words for one codeword's data bytes."""
    words = []
    for offset in range(0, len(data), 4):
        chunk = data[offset:offset + 4]
        final = offset + 4 >= len(data)
        words.append(OutWord(
            sob=first and offset == 0,
            eob=last and final,
            eoc=final,
            bytes=len(chunk),
            status=status if final else 0,
            data=int.from_bytes(chunk.ljust(4, b"\0"), "big"),
        ))
    return words


class _Burst:
    def __init__(self, index, descriptor, word, position, bypass):
        self.index = index
        self.descriptor = descriptor
        self.position = position
        self.lengths = descriptor.lengths
        total = sum(self.lengths)
        self.data_words = (total + 3) // 4
        self.keys = keystream_words(descriptor.seed, self.data_words)
        self.received = 0
        self.buffer = bytearray()
        self.codeword = 0
        self.emitted = False
        self.record = BurstRecord(index, word, position, bypass, self.lengths)


class LaneModel:
    """Word-by-word model of one lane; see run_lane."""

    def __init__(self, config, descriptors, resets=(), changes=(), lag=1):
        self.config = config.normalized()
        self.descriptors = list(descriptors)
        self.resets = sorted(resets, key=lambda reset: reset.first_word)
        self.changes = sorted(changes, key=lambda change: change[0])
        self.lag = lag
        self.headers = []
        self.words = []
        self.raw_words = []
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.bursts = []
        self.retired = []
        self.pending = deque(range(len(self.descriptors)))
        self.base = 0
        self.previous = 0
        self.burst = None

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & MASK32

    def emit(self, corrected, raw):
        self.words.extend(corrected)
        self.raw_words.extend(raw)

    def run(self, words):
        change_index = 0
        for word_index, word in enumerate(words):
            # apply register writes
            while change_index < len(self.changes) and self.changes[change_index][0] <= word_index:
                fields = {key: value for key, value in self.changes[change_index][1].items()}
                self.config = replace(self.config, **fields).normalized()
                change_index += 1

            reset = self.reset_at(word_index)
            if reset is not None:
                self.hold(word_index, reset)
                continue

            if self.burst is not None:
                self.receive(word_index, word)
            else:
                self.serve(word_index, word)
            self.previous = word

        return LaneResult(self.headers, self.words, self.raw_words, dict(self.counters),
                          self.bursts, self.retired, list(self.pending))

    def reset_at(self, word_index):
        for reset in self.resets:
            if reset.first_word <= word_index < reset.end_word:
                return reset
        return None

    def hold(self, word_index, reset):
        """Handle one SerDes word that arrives while the lane is in reset."""
        if self.burst is not None:
            self.abort()
        self.base = reset.end_word
        self.previous = 0

        # retire every descriptor offered so far, without header events
        while self.pending and self.descriptors[self.pending[0]].offer_word <= word_index:
            self.retired.append(self.pending.popleft())
            self.count("BURSTS_MISSED")

    def abort(self):
        burst = self.burst
        self.burst = None
        burst.record.aborted = True

        # a burst cut before its header word never reached the back end
        if burst.received == 0:
            return
        if burst.buffer:
            self.count("CODEWORDS_DROPPED")
        marker = OutWord(sob=not burst.emitted, eob=True, eoc=True, bytes=0,
                         status=STATUS_ABORTED, data=0)
        self.emit([marker], [marker])

    def serve(self, word_index, word):
        """Hunt for the head descriptor's delimiter in one word."""
        count = word_index - self.base
        config = self.config
        while self.pending:
            index = self.pending[0]
            descriptor = self.descriptors[index]
            if descriptor.offer_word - self.lag > word_index:
                return
            if not config.enable:
                self.pending.popleft()
                self.retired.append(index)
                self.count("BURSTS_MISSED")
                continue

            stamp = max(0, descriptor.offer_word - self.base - self.lag)
            target = stamp + (descriptor.start & 0xFFFF)
            if count > target + config.tolerance:
                self.miss(index, word_index)
                continue
            if count < target - config.tolerance:
                return

            position = search(self.previous, word, config.pattern, config.threshold)
            if position:
                self.pending.popleft()
                self.count("BURSTS_FOUND")
                self.burst = _Burst(index, descriptor, word_index, position, config.bypass)
                self.bursts.append(self.burst.record)
            elif count == target + config.tolerance:
                self.miss(index, word_index)
            return

    def miss(self, index, word_index):
        self.pending.popleft()
        self.count("BURSTS_MISSED")
        self.headers.append(HeaderEvent(index, True, False, False, 0, word_index))

    def receive(self, word_index, word):
        """Take one aligned data word of the burst in progress."""
        burst = self.burst
        combined = (self.previous << 32) | word
        aligned = (combined >> (32 - burst.position)) & MASK32
        data = aligned ^ burst.keys[burst.received]

        # check the header on the first data word
        if burst.received == 0:
            onu_match = (data >> 22) == (burst.descriptor.onu_id & 0x3FF)
            good = hec_ok(data)
            if not good:
                self.count("HEC_FAILURES")
            if not onu_match:
                self.count("ONU_MISMATCHES")
            burst.record.header = data
            self.headers.append(HeaderEvent(burst.index, False, good, onu_match, data, word_index))

        burst.received += 1
        burst.buffer.extend(data.to_bytes(4, "big"))

        # close the codeword once complete
        length = burst.lengths[burst.codeword]
        if len(burst.buffer) >= length:
            self.finish_codeword(bytes(burst.buffer[:length]))
            burst.buffer = bytearray()
            burst.codeword += 1

        if burst.received == burst.data_words:
            self.burst = None

    def finish_codeword(self, received):
        burst = self.burst
        first = burst.codeword == 0
        last = burst.codeword == len(burst.lengths) - 1
        data_length = len(received) - rs.PARITY
        self.count("CODEWORDS")

        if burst.record.bypass:
            status = STATUS_BYPASS
            delivered = received
            burst.record.decoded.append(None)
        else:
            result = rs.decode(received)
            burst.record.decoded.append(result)
            status = result.status
            delivered = result.corrected
            if status == STATUS_CORRECTED:
                self.count("CODEWORDS_CORRECTED")
                self.count("BYTES_CORRECTED", len(result.errors))
            elif status == STATUS_UNCORRECTABLE:
                self.count("CODEWORDS_UNCORRECTABLE")

        self.emit(pack_words(delivered[:data_length], status, first, last),
                  pack_words(received[:data_length], status, first, last))
        burst.emitted = True


def run_lane(config, words, descriptors, resets=(), changes=(), lag=1):
    """Model one lane over a list of SerDes words.

    config is the LaneConfig at word 0. changes lists (word_index, {field:
    value}) register writes, each in effect from that SerDes word on.
    resets lists LaneReset events. lag is the word count's delay behind the
    SerDes, in words, used when a descriptor is stamped.
    """
    return LaneModel(config, descriptors, resets, changes, lag).run(words)
