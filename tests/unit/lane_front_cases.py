#!/usr/bin/env python3
"""Lane front-end cases

Writes one folder per case with the SerDes line, the descriptor heads and
the header events and payload words that the lane model predicts.
"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

import model  # noqa: E402
from model import rs  # noqa: E402

MASK32 = 0xFFFFFFFF
GAP_BITS = 160 * 8


class RecordingLane(model.LaneModel):
    """Lane model that also keeps every descrambled data word."""

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.payload = []

    def receive(self, word_index, word):
        burst = self.burst
        combined = (self.previous << 32) | word
        aligned = (combined >> (32 - burst.position)) & MASK32
        self.payload.append((burst, burst.received, aligned ^ burst.keys[burst.received]))
        super().receive(word_index, word)


def flip_bits(value, count, rng):
    for bit in rng.sample(range(32), count):
        value ^= 1 << bit
    return value


def frame(lengths):
    """(first, last, bytes, length, burst_first, burst_last) for every word."""
    words = []
    for index, length in enumerate(lengths):
        count = (length + 3) // 4
        for k in range(count):
            final = k == count - 1
            words.append((k == 0, final, length - 4 * k if final else 4, length,
                          index == 0, index == len(lengths) - 1))
    return words


class Case:
    def __init__(self, name, rng, tolerance=2, threshold=0, enable=True, bypass=False,
                 pattern=model.DEFAULT_DELIMITER, idle="random"):
        self.name = name
        self.rng = rng
        self.config = model.LaneConfig(enable=enable, bypass=bypass, pattern=pattern,
                                       threshold=threshold, tolerance=tolerance)
        self.line = model.LineBuilder(idle=idle, rng=rng)
        self.line.add_idle_words(8)
        self.descriptors = []
        self.placements = {}

    def burst(self, end_position=None, shift=0, describe=True, gap=GAP_BITS, **fields):
        """Place a burst; its descriptor's target is the delimiter word plus shift."""
        fields.setdefault("onu_id", self.rng.randrange(1024))
        fields.setdefault("seed", self.rng.getrandbits(58))
        fields.setdefault("rng", self.rng)
        expected_onu = fields.pop("expected_onu", fields["onu_id"])
        burst = model.build_burst(**fields)
        placement = self.line.add_burst(burst, end_position=end_position, gap=gap)
        if describe:
            self.describe(placement.delimiter_word + shift, expected_onu,
                          len(burst.lengths), burst.lengths[-1], burst.seed)
            self.placements[len(self.descriptors) - 1] = placement
        return placement

    def describe(self, target, onu_id, codewords=1, last_length=248, seed=0):
        self.descriptors.append(model.Descriptor(offer_word=0, onu_id=onu_id, start=target,
                                                 codewords=codewords, last_length=last_length,
                                                 seed=seed))

    def write(self, folder):
        words = self.line.words(trailing_words=40)
        lane = RecordingLane(self.config, self.descriptors, lag=0)
        result = lane.run(words)

        # Check the model's data against the bursts as built
        for burst, index, data in lane.payload:
            placement = self.placements.get(burst.index)
            if placement is not None and burst.position == placement.end_position \
                    and burst.record.delimiter_word == placement.delimiter_word:
                sent = b"".join(placement.burst.received)
                built = int.from_bytes(sent[4 * index:4 * index + 4].ljust(4, b"\0"), "big")
                mask = MASK32 ^ ((1 << (8 * max(0, 4 * index + 4 - len(sent)))) - 1)
                assert (data & mask) == built, f"{self.name}: model data differs from the built burst"

        # Frame the payload
        payload = []
        framing = {}
        for burst, index, data in lane.payload:
            if burst.index not in framing:
                framing[burst.index] = frame(burst.lengths)
            first, last, count, length, burst_first, burst_last = framing[burst.index][index]
            payload.append((first, last, count, length, burst_first, burst_last,
                            burst.record.bypass, data))

        folder.mkdir(parents=True, exist_ok=True)
        config = self.config
        (folder / "config.hex").write_text(
            f"{int(config.enable):x}\n{int(config.bypass):x}\n{config.pattern:08x}\n"
            f"{config.threshold:x}\n{config.tolerance:x}\n"
            f"{len(words):x}\n{len(self.descriptors):x}\n{len(result.headers):x}\n{len(payload):x}\n")
        (folder / "line.hex").write_text("".join(f"{word:08x}\n" for word in words))
        (folder / "descriptors.hex").write_text("".join(
            f"{(d.start & 0xFFFFF) << 96 | (d.onu_id & 0x3FF) << 76 | d.lengths.__len__() << 66 | d.lengths[-1] << 58 | d.seed:032x}\n"
            for d in self.descriptors))
        (folder / "headers.hex").write_text("".join(
            f"{int(h.missed) << 54 | int(h.hec_ok) << 53 | int(h.onu_match) << 52 | h.data << 20 | h.word:014x}\n"
            for h in result.headers))
        (folder / "payload.hex").write_text("".join(
            f"{int(p[0]) << 48 | int(p[1]) << 47 | p[2] << 44 | p[3] << 36 | int(p[4]) << 35 | int(p[5]) << 34 | int(p[6]) << 33 | p[7]:013x}\n"
            for p in payload))
        found = result.counters["BURSTS_FOUND"]
        missed = result.counters["BURSTS_MISSED"]
        print(f"case {self.name}: {len(words)} words, {len(self.descriptors)} descriptors, "
              f"{found} found, {missed} missed, {len(payload)} payload words")


def positions(rng):
    case = Case("positions", rng, tolerance=2)
    order = list(range(1, 33))
    rng.shuffle(order)
    for end_position in order:
        case.burst(end_position, last_length=rng.randrange(36, 249))
    return case


def thresholds(rng, threshold):
    case = Case(f"threshold{threshold}", rng, tolerance=1, threshold=threshold)
    for index in range(24):
        errors = threshold + (index % 2)
        if errors > 32:
            continue
        delimiter = flip_bits(model.DEFAULT_DELIMITER, errors, rng)
        case.burst(rng.randrange(1, 33), last_length=rng.randrange(36, 249), delimiter=delimiter)
    return case


def windows(rng):
    tolerance = 3
    case = Case("windows", rng, tolerance=tolerance)
    shifts = [0, tolerance, -tolerance, tolerance + 1, -tolerance - 1, 1, -1]
    for round_index in range(4):
        for shift in shifts:
            case.burst(rng.randrange(1, 33), shift=shift, last_length=rng.randrange(36, 249))

        # Silent ONU: a descriptor with no burst
        silent_target = case.line.word_count + 30
        case.describe(silent_target, rng.randrange(1024))
        case.line.add_idle_words(30 + 2 * tolerance + 8)

        # Windows that pass while a long burst is decoded
        long_burst = case.burst(rng.randrange(1, 33), codewords=3, last_length=100)
        case.describe(long_burst.delimiter_word + 40, rng.randrange(1024))
        case.describe(long_burst.delimiter_word + 90, rng.randrange(1024))
    return case


def framing(rng):
    case = Case("framing", rng, tolerance=2, bypass=True)
    for codewords, last_length in [(1, 36), (1, 37), (1, 38), (1, 39), (2, 33), (2, 34),
                                   (2, 35), (2, 248), (3, 247), (4, 120), (1, 248), (2, 200)]:
        case.burst(rng.randrange(1, 33), codewords=codewords, last_length=last_length)

    # Header faults: bad HEC, wrong ONU-ID, both, parity bit alone
    for kind in range(8):
        onu_id = rng.randrange(1024)
        header = model.make_header(onu_id, rng.randrange(512))
        fields = dict(onu_id=onu_id, last_length=rng.randrange(36, 249))
        if kind in (0, 2, 3, 5):
            fields["header"] = header ^ (1 << rng.randrange(32))
        if kind in (6, 7):
            fields["header"] = header ^ 1
        if kind in (1, 2, 4, 5):
            fields["expected_onu"] = onu_id ^ (1 << rng.randrange(10))
        case.burst(rng.randrange(1, 33), **fields)
    return case


def noise(rng):
    case = Case("noise", rng, tolerance=8, threshold=7)
    for _ in range(20):
        case.burst(rng.randrange(1, 33), last_length=rng.randrange(36, 249),
                   gap=GAP_BITS + rng.randrange(2000))
    return case


def disabled(rng):
    case = Case("disabled", rng, tolerance=2, enable=False)
    for _ in range(4):
        case.burst(rng.randrange(1, 33), last_length=rng.randrange(36, 249))
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    cases = [positions(rng), thresholds(rng, 0), thresholds(rng, 4), thresholds(rng, 15),
             windows(rng), framing(rng), noise(rng), disabled(rng)]
    for case in cases:
        case.write(args.folder / case.name)


if __name__ == "__main__":
    main()
