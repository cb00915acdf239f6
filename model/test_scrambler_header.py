# Scrambler and header tests

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import header, scrambler  # noqa: E402


def shift_register(seed, count):
    """Fibonacci register of x^58 + x^39 + 1, stage 0 holding k_i."""
    stages = [(seed >> (57 - i)) & 1 for i in range(58)]
    bits = []
    for _ in range(count):
        bits.append(stages[0])
        stages = stages[1:] + [stages[0] ^ stages[19]]
    return bits


class ScramblerTest(unittest.TestCase):
    def test_seed_bits_first(self):
        seed = 0x2A5F00C3D1E4B97
        bits = scrambler.keystream(seed, 58)
        self.assertEqual(int("".join(map(str, bits)), 2), seed)

    def test_recurrence(self):
        rng = random.Random(1)
        for _ in range(20):
            seed = rng.getrandbits(58)
            self.assertEqual(scrambler.keystream(seed, 2000), shift_register(seed, 2000))

    def test_zero_seed(self):
        data = bytes(range(256))
        self.assertEqual(scrambler.scramble(data, 0), data)

    def test_words_and_bytes_agree(self):
        seed = 0x123456789ABCDEF & scrambler.SEED_MASK
        words = scrambler.keystream_words(seed, 10)
        stream = scrambler.scramble(bytes(40), seed)
        self.assertEqual(b"".join(word.to_bytes(4, "big") for word in words), stream)

    def test_involution(self):
        rng = random.Random(2)
        data = bytes(rng.randrange(256) for _ in range(1000))
        seed = rng.getrandbits(58)
        once = scrambler.scramble(data, seed)
        self.assertNotEqual(once, data)
        self.assertEqual(scrambler.scramble(once, seed), data)


class HeaderTest(unittest.TestCase):
    def test_codeword_divisible(self):
        # bits 31..1 form a multiple of x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1
        generator = sum(1 << exponent for exponent in (12, 10, 8, 5, 4, 3, 0))
        rng = random.Random(3)
        for _ in range(500):
            word = header.make_header(rng.getrandbits(10), rng.getrandbits(9))
            value = word >> 1
            for bit in range(30, 11, -1):
                if value >> bit & 1:
                    value ^= generator << (bit - 12)
            self.assertEqual(value, 0)
            self.assertEqual(bin(word).count("1") % 2, 0)
            self.assertTrue(header.hec_ok(word))

    def test_fields(self):
        word = header.make_header(0x3A5, 0x1C3)
        onu_id, ind, hec = header.split_header(word)
        self.assertEqual((onu_id, ind), (0x3A5, 0x1C3))
        self.assertEqual(hec >> 1, header.bch_remainder(0x3A5, 0x1C3))

    def test_zero_header(self):
        self.assertEqual(header.make_header(0, 0), 0)

    def test_bit_flips_detected(self):
        rng = random.Random(4)
        for _ in range(20):
            word = header.make_header(rng.getrandbits(10), rng.getrandbits(9))
            for first in range(32):
                self.assertFalse(header.hec_ok(word ^ (1 << first)))
                for second in range(first + 1, 32):
                    self.assertFalse(header.hec_ok(word ^ (1 << first) ^ (1 << second)))


if __name__ == "__main__":
    unittest.main(verbosity=2)
