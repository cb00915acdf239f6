# Burst and line builder tests

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import model  # noqa: E402
from model import rs  # noqa: E402


class BurstTest(unittest.TestCase):
    def test_layout(self):
        rng = random.Random(1)
        burst = model.build_burst(0x2C1, codewords=3, last_length=77, seed=0x15, ind=0x9,
                                  errors=[2, None, [(0, 1), (76, 0x40)]], rng=rng)
        self.assertEqual(burst.lengths, [248, 248, 77])
        self.assertEqual(burst.codewords[0][:4], model.make_header(0x2C1, 0x9).to_bytes(4, "big"))
        for codeword in burst.codewords:
            self.assertFalse(any(rs.syndromes(codeword)))
        self.assertEqual(len(burst.errors[0]), 2)
        self.assertEqual(burst.errors[1], [])
        self.assertEqual(burst.errors[2], [(0, 1), (76, 0x40)])
        for clean, received, pairs in zip(burst.codewords, burst.received, burst.errors):
            flipped = [(i, a ^ b) for i, (a, b) in enumerate(zip(clean, received)) if a != b]
            self.assertEqual(flipped, pairs)

    def test_bits(self):
        burst = model.build_burst(5, seed=0x3FF, rng=random.Random(2))
        bits = burst.bits()
        self.assertEqual(len(bits), 64 + 32 + 8 * 248)
        delimiter = int("".join(map(str, bits[64:96])), 2)
        self.assertEqual(delimiter, model.DEFAULT_DELIMITER)
        payload = bytes(int("".join(map(str, bits[i:i + 8])), 2) for i in range(96, len(bits), 8))
        self.assertEqual(model.scramble(payload, 0x3FF), burst.received[0])

    def test_payload_and_header_override(self):
        length = model.payload_length(2, 40)
        self.assertEqual(length, 216 + 8 - 4)
        burst = model.build_burst(1, codewords=2, last_length=40, payload=bytes(length),
                                  header=0xDEADBEEF)
        self.assertEqual(burst.data[0][:4], bytes.fromhex("DEADBEEF"))
        self.assertFalse(model.hec_ok(burst.header))
        with self.assertRaises(ValueError):
            model.build_burst(1, payload=b"\0")
        with self.assertRaises(ValueError):
            model.build_burst(1, last_length=35)


class LineTest(unittest.TestCase):
    def test_every_end_position(self):
        rng = random.Random(3)
        line = model.LineBuilder(rng=rng)
        line.add_idle(13)
        bursts = []
        for position in range(1, 33):
            burst = model.build_burst(position, last_length=40, seed=rng.getrandbits(58), rng=rng)
            bursts.append(line.add_burst(burst, end_position=position, gap=100))
        words = line.words(trailing_words=2)

        for position, placement in enumerate(bursts, 1):
            self.assertEqual(placement.end_position, position)
            self.assertEqual(placement.header_word, placement.delimiter_word + 1)

            # the delimiter ends at bit 32 - p of its word
            combined = words[placement.delimiter_word - 1] << 32 | words[placement.delimiter_word]
            self.assertEqual((combined >> (32 - position)) & 0xFFFFFFFF, model.DEFAULT_DELIMITER)

            # the header ends at the same offset one word later
            combined = words[placement.header_word - 1] << 32 | words[placement.header_word]
            scrambled = (combined >> (32 - position)) & 0xFFFFFFFF
            key = model.keystream_words(placement.burst.seed, 1)[0]
            self.assertEqual(scrambled ^ key, placement.burst.header)

    def test_idle_pattern(self):
        line = model.LineBuilder(idle=0x0F0F1234)
        line.add_idle(40)
        line.add_idle_words(2)
        self.assertEqual(line.words(), [0x0F0F1234] * 4)

    def test_start_for(self):
        line = model.LineBuilder(idle=0)
        line.add_idle_words(20)
        placement = line.add_burst(model.build_burst(3, last_length=36), end_position=32)
        self.assertEqual(placement.delimiter_word, 22)
        self.assertEqual(placement.start_for(offer_word=5, lag=1), 18)
        descriptor = placement.descriptor(offer_word=5)
        self.assertEqual((descriptor.start, descriptor.last_length, descriptor.codewords), (18, 36, 1))


if __name__ == "__main__":
    unittest.main(verbosity=2)
