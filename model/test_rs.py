# Field and Reed-Solomon tests

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import gf, rs  # noqa: E402


def distance(a, b):
    return sum(x != y for x, y in zip(a, b))


class FieldTest(unittest.TestCase):
    def test_tables(self):
        self.assertEqual(gf.alpha(8), 0x1D)
        self.assertEqual(gf.alpha(255), 1)
        self.assertEqual(len(set(gf.EXP[:255])), 255)

    def test_mul_div(self):
        for a in range(256):
            for b in range(1, 256):
                self.assertEqual(gf.div(gf.mul(a, b), b), a)

    def test_mul_against_shift_and_add(self):
        def slow(a, b):
            product = 0
            while b:
                if b & 1:
                    product ^= a
                a <<= 1
                if a & 0x100:
                    a ^= 0x11D
                b >>= 1
            return product

        rng = random.Random(1)
        for _ in range(5000):
            a, b = rng.randrange(256), rng.randrange(256)
            self.assertEqual(gf.mul(a, b), slow(a, b))


class EncoderTest(unittest.TestCase):
    def test_generator_roots(self):
        self.assertEqual(len(rs.GENERATOR), 33)
        self.assertEqual(rs.GENERATOR[-1], 1)
        for j in range(32):
            self.assertEqual(gf.poly_eval(rs.GENERATOR, gf.alpha(j)), 0)
        self.assertNotEqual(gf.poly_eval(rs.GENERATOR, gf.alpha(32)), 0)

    def test_every_length(self):
        rng = random.Random(2)
        for length in range(rs.MIN_LENGTH, rs.MAX_LENGTH + 1):
            data = bytes(rng.randrange(256) for _ in range(length - 32))
            codeword = rs.encode(data)
            self.assertEqual(len(codeword), length)
            self.assertEqual(codeword[:length - 32], data)

            # evaluate with c_0 as the coefficient of x^(L-1)
            coefficients = list(reversed(codeword))
            for j in (0, 1, 17, 31):
                self.assertEqual(gf.poly_eval(coefficients, gf.alpha(j)), 0)
        print(f"\n  encoded every length {rs.MIN_LENGTH}..{rs.MAX_LENGTH}", end=" ")

    def test_bad_lengths(self):
        with self.assertRaises(ValueError):
            rs.encode(b"")
        with self.assertRaises(ValueError):
            rs.encode(bytes(217))
        with self.assertRaises(ValueError):
            rs.decode(bytes(32))


class DecoderTest(unittest.TestCase):
    def corrupt(self, codeword, pairs):
        word = bytearray(codeword)
        for position, value in pairs:
            word[position] ^= value
        return bytes(word)

    def test_clean(self):
        codeword = rs.encode(bytes(range(216)))
        result = rs.decode(codeword)
        self.assertTrue(result.correctable)
        self.assertEqual(result.status, 0)
        self.assertEqual(result.errors, [])
        self.assertEqual(result.corrected, codeword)

    def test_position_convention(self):
        # an error at byte 0 of an L-byte codeword adds value * alpha^(L-1) to S_1
        codeword = rs.encode(bytes(range(8)))
        received = self.corrupt(codeword, [(0, 0x5A)])
        self.assertEqual(rs.syndromes(received)[1], gf.mul(0x5A, gf.alpha(len(codeword) - 1)))
        self.assertEqual(rs.decode(received).errors, [(0, 0x5A)])

    def test_up_to_sixteen(self):
        rng = random.Random(3)
        trials = 1500
        for trial in range(trials):
            length = rng.choice([248, 33, 34, 35, 36, 37, 40, 247, rng.randint(33, 248)])
            codeword = rs.encode(bytes(rng.randrange(256) for _ in range(length - 32)))
            count = trial % 17
            pairs = sorted(zip(rng.sample(range(length), count),
                               (rng.randrange(1, 256) for _ in range(count))))
            result = rs.decode(self.corrupt(codeword, pairs))
            self.assertTrue(result.correctable, (trial, length, pairs))
            self.assertTrue(result.exact)
            self.assertEqual(result.errors, pairs)
            self.assertEqual(result.corrected, codeword)
            self.assertEqual(result.status, 1 if count else 0)
        print(f"\n  {trials} codewords with 0..16 errors corrected", end=" ")

    def test_edges(self):
        rng = random.Random(4)
        for length in (33, 36, 248):
            codeword = rs.encode(bytes(rng.randrange(256) for _ in range(length - 32)))
            cases = [
                [(0, 0xFF)],
                [(length - 1, 0x01)],
                [(0, 1), (length - 1, 2)],
                [(position, 0x80) for position in range(length - 16, length)],
                [(position, 0x33) for position in range(16)],
            ]
            for pairs in cases:
                result = rs.decode(self.corrupt(codeword, pairs))
                self.assertEqual(result.errors, pairs)
                self.assertEqual(result.corrected, codeword)

    def test_beyond_sixteen(self):
        rng = random.Random(5)
        trials = 600
        outcomes = {"uncorrectable": 0, "miscorrected": 0}
        for trial in range(trials):
            length = rng.choice([248, 40, rng.randint(33, 248)])
            codeword = rs.encode(bytes(rng.randrange(256) for _ in range(length - 32)))
            count = rng.randint(17, min(32, length))
            pairs = sorted(zip(rng.sample(range(length), count),
                               (rng.randrange(1, 256) for _ in range(count))))
            received = self.corrupt(codeword, pairs)
            result = rs.decode(received)
            if result.correctable:
                # a miscorrection must land on another codeword within 16 bytes
                outcomes["miscorrected"] += 1
                self.assertFalse(any(rs.syndromes(result.corrected)))
                self.assertLessEqual(distance(result.corrected, received), 16)
                self.assertEqual(distance(result.corrected, received), len(result.errors))
                self.assertEqual(result.status, 1)
            else:
                outcomes["uncorrectable"] += 1
                self.assertEqual(result.corrected, received)
                self.assertEqual(result.status, 2)
                self.assertTrue(result.degree > 16 or result.roots != result.degree)
        self.assertGreater(outcomes["uncorrectable"], trials * 9 // 10)
        print(f"\n  17..32 errors: {outcomes}", end=" ")

    def test_roots_outside_shortened_length(self):
        # give a 40-byte word the syndromes of errors at exponents 40..247,
        # which the search must not find because they lie in the shortened part
        rng = random.Random(6)
        for count in (1, 5, 16):
            exponents = rng.sample(range(40, 248), count)
            data = bytearray(216)
            for exponent in exponents:
                data[247 - exponent] = rng.randrange(1, 256)
            received = bytes(8) + rs.parity(bytes(data))
            result = rs.decode(received)
            self.assertEqual(result.degree, count)
            self.assertEqual(result.roots, 0)
            self.assertFalse(result.correctable)
            self.assertEqual(result.corrected, received)

            # the same errors inside a full-length codeword are found
            full = bytearray(248)
            full[:216] = data
            result = rs.decode(bytes(full))
            self.assertTrue(result.correctable)
            self.assertEqual(sorted(position for position, _ in result.errors),
                             sorted(247 - exponent for exponent in exponents))

if __name__ == "__main__":
    unittest.main(verbosity=2)
