# Lane model tests

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import model  # noqa: E402
from model import LaneConfig, LaneReset, OutWord, run_lane  # noqa: E402


def expected_words(codeword_data, statuses):
    """Output words written out independently of the model's packer."""
    words = []
    for index, (data, status) in enumerate(zip(codeword_data, statuses)):
        chunks = [data[i:i + 4] for i in range(0, len(data), 4)]
        for number, chunk in enumerate(chunks):
            final = number == len(chunks) - 1
            words.append(OutWord(
                sob=index == 0 and number == 0,
                eob=index == len(codeword_data) - 1 and final,
                eoc=final,
                bytes=len(chunk),
                status=status if final else 0,
                data=int.from_bytes(chunk + bytes(4 - len(chunk)), "big"),
            ))
    return words


def received_data(burst):
    return [codeword[:-32] for codeword in burst.received]


class LaneTest(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(self.id())

    def burst(self, onu_id=0x101, codewords=1, last_length=248, errors=None, **options):
        return model.build_burst(onu_id, codewords=codewords, last_length=last_length,
                                 seed=self.rng.getrandbits(58), errors=errors, rng=self.rng,
                                 **options)

    def assert_found(self, result, placements):
        found = [event for event in result.headers if not event.missed]
        self.assertEqual(len(found), len(placements))
        for event, placement in zip(found, placements):
            header = int.from_bytes(placement.burst.received[0][:4], "big")
            self.assertEqual(event.hec_ok, model.hec_ok(header))
            self.assertEqual(event.onu_match, header >> 22 == placement.burst.onu_id)
            self.assertEqual(event.data, header)
            self.assertEqual(event.word, placement.header_word)

    def test_every_end_position(self):
        line = model.LineBuilder(rng=self.rng)
        line.add_idle_words(6)
        placements = []
        for position in range(1, 33):
            count = self.rng.randint(1, 3)
            errors = [self.rng.randint(0, 16) for _ in range(count)]
            burst = self.burst(position, count, self.rng.randint(36, 248), errors)
            placements.append(line.add_burst(burst, end_position=position, gap=160 * 8))
        words = line.words(trailing_words=4)
        descriptors = [p.descriptor(offer_word=p.delimiter_word - 30) for p in placements]
        result = run_lane(LaneConfig(threshold=3, tolerance=5), words, descriptors)

        self.assert_found(result, placements)
        expected = []
        raw = []
        codewords = 0
        corrected = 0
        located = 0
        for placement in placements:
            burst = placement.burst
            statuses = [1 if pairs else 0 for pairs in burst.errors]
            expected += expected_words(burst.data, statuses)
            raw += expected_words(received_data(burst), statuses)
            codewords += len(burst.lengths)
            corrected += sum(1 for pairs in burst.errors if pairs)
            located += sum(len(pairs) for pairs in burst.errors)
        self.assertEqual(result.words, expected)
        self.assertEqual(result.raw_words, raw)
        self.assertEqual(result.counters["BURSTS_FOUND"], 32)
        self.assertEqual(result.counters["CODEWORDS"], codewords)
        self.assertEqual(result.counters["CODEWORDS_CORRECTED"], corrected)
        self.assertEqual(result.counters["BYTES_CORRECTED"], located)
        self.assertEqual(result.counters["BURSTS_MISSED"], 0)
        self.assertEqual([record.end_position for record in result.bursts], list(range(1, 33)))
        print(f"\n  32 end positions, {codewords} codewords, {len(words)} words", end=" ")

    def test_search_lowest_position(self):
        self.assertEqual(model.search(0, 0, 0, 0), 1)
        self.assertEqual(model.search(0xFFFFFFFF, 0, 0, 0), 32)
        self.assertEqual(model.search(0xFFFFFFFF, 0x0FFFFFFF, 0xF0000000, 0), 0)
        self.assertEqual(model.search(0x00000001, 0x0FFFFFFF, 0xF0000000, 0), 0)
        self.assertEqual(model.search(0x0000000F, 0, 0xF0000000, 0), 28)
        self.assertEqual(model.search(0x0000000F, 0, 0xF0000000, 1), 28)
        self.assertEqual(model.search(0x0000000F, 0, 0xF0000000, 4), 26)
        self.assertEqual(model.search(0, 0x0000FFFF, 0xFFFE0000, 15), 1)
        self.assertEqual(model.search(0, 0x0000FFFF, 0xFFFFFFFF, 15), 0)

    def threshold_case(self, flips, threshold):
        pattern = model.DEFAULT_DELIMITER
        sent = pattern
        for bit in self.rng.sample(range(32), flips):
            sent ^= 1 << bit
        line = model.LineBuilder(idle=0)
        line.add_idle_words(10)
        placement = line.add_burst(self.burst(delimiter=sent), end_position=self.rng.randint(1, 32))
        words = line.words(trailing_words=4)
        config = LaneConfig(pattern=pattern, threshold=threshold, tolerance=3)
        return run_lane(config, words, [placement.descriptor(offer_word=2)]), placement

    def test_threshold_edges(self):
        for distance in (0, 1, 4, 9):
            result, placement = self.threshold_case(distance, distance)
            self.assert_found(result, [placement])
            if distance:
                result, _ = self.threshold_case(distance, distance - 1)
                self.assertEqual(len(result.headers), 1)
                self.assertTrue(result.headers[0].missed)
                self.assertEqual(result.words, [])

    def window_case(self, shift, tolerance=4):
        """Burst placed shift words after the descriptor's target."""
        line = model.LineBuilder(idle=0)
        line.add_idle_words(40)
        placement = line.add_burst(self.burst(last_length=40), end_position=17)
        words = line.words(trailing_words=6)
        descriptor = placement.descriptor(offer_word=3)
        descriptor.start -= shift
        config = LaneConfig(tolerance=tolerance)
        return run_lane(config, words, [descriptor]), placement, descriptor

    def test_window_edges(self):
        for shift in (-4, 0, 4):
            result, placement, _ = self.window_case(shift)
            self.assert_found(result, [placement])

        # one word past either edge is missed, when the window closes
        for shift in (-5, 5):
            result, placement, descriptor = self.window_case(shift)
            self.assertEqual(len(result.headers), 1)
            event = result.headers[0]
            self.assertTrue(event.missed)
            self.assertEqual((event.data, event.hec_ok, event.onu_match), (0, False, False))
            target = descriptor.offer_word - 1 + descriptor.start
            self.assertEqual(event.word, target + 4)
            self.assertEqual(result.counters["BURSTS_MISSED"], 1)
            self.assertEqual(result.counters["BURSTS_FOUND"], 0)

    def test_silent_onu_and_late_descriptor(self):
        line = model.LineBuilder(rng=self.rng)
        line.add_idle_words(60)
        first = line.add_burst(self.burst(0x11, codewords=4, last_length=100), end_position=3)
        second = line.add_burst(self.burst(0x22, last_length=60), end_position=30, gap=160 * 8)
        words = line.words(trailing_words=10)

        # the silent ONU's window lies before the first burst, the late one inside it
        silent = model.Descriptor(offer_word=2, onu_id=0x3FF, start=20, seed=1)
        late = model.Descriptor(offer_word=5, onu_id=0x3FE, start=first.delimiter_word + 20)
        descriptors = [silent, first.descriptor(offer_word=6), late, second.descriptor(offer_word=7)]
        result = run_lane(LaneConfig(tolerance=6), words, descriptors)

        self.assertEqual([event.missed for event in result.headers], [True, False, True, False])
        self.assertEqual([event.descriptor for event in result.headers], [0, 1, 2, 3])
        self.assertEqual(result.headers[0].word, 1 + 20 + 6)
        self.assertEqual(result.headers[2].word, first.last_word + 1)
        self.assert_found(result, [first, second])
        self.assertEqual(result.counters["BURSTS_MISSED"], 2)

    def test_window_closing_as_burst_ends(self):
        line = model.LineBuilder(idle=0)
        line.add_idle_words(20)
        placement = line.add_burst(self.burst(codewords=2, last_length=60), end_position=4)
        words = line.words(trailing_words=10)
        end = placement.last_word

        # the second window ends on the burst's last word, the third two words later
        closed = model.Descriptor(offer_word=3, onu_id=1, start=end - 2 - 2)
        open_one = model.Descriptor(offer_word=3, onu_id=2, start=end + 2 - 2 - 2)
        result = run_lane(LaneConfig(tolerance=2), words,
                          [placement.descriptor(offer_word=3), closed, open_one])
        self.assertEqual([(event.missed, event.word) for event in result.headers],
                         [(False, placement.header_word), (True, end + 1), (True, end + 2)])

    def test_header_failures_still_decoded(self):
        line = model.LineBuilder(rng=self.rng)
        line.add_idle_words(20)
        bad_hec = self.burst(0x0AB, codewords=2, errors=[2, 0], header=0x12345678)
        first = line.add_burst(bad_hec, end_position=12)
        other_onu = self.burst(0x0CD, last_length=50)
        second = line.add_burst(other_onu, end_position=1, gap=2000)
        words = line.words(trailing_words=4)
        descriptors = [first.descriptor(offer_word=1),
                       second.descriptor(offer_word=first.last_word, onu_id=0x0CE)]
        result = run_lane(LaneConfig(tolerance=2), words, descriptors)

        first_event, second_event = result.headers
        self.assertFalse(first_event.hec_ok)
        self.assertFalse(first_event.onu_match)
        self.assertEqual(first_event.data, 0x12345678)
        self.assertTrue(second_event.hec_ok)
        self.assertFalse(second_event.onu_match)
        self.assertEqual(result.counters["HEC_FAILURES"], 1)
        self.assertEqual(result.counters["ONU_MISMATCHES"], 2)
        expected = expected_words(bad_hec.data, [1, 0]) + expected_words(other_onu.data, [0])
        self.assertEqual(result.words, expected)

    def test_header_error_corrected_in_stream(self):
        line = model.LineBuilder(rng=self.rng)
        line.add_idle_words(10)
        burst = self.burst(0x3C3, last_length=64, errors=[[(1, 0x10)]])
        placement = line.add_burst(burst, end_position=20)
        words = line.words(trailing_words=3)
        result = run_lane(LaneConfig(tolerance=1), words, [placement.descriptor(offer_word=2)])
        self.assertFalse(result.headers[0].hec_ok)
        self.assertEqual(result.headers[0].data, burst.header ^ 0x00100000)
        self.assertEqual(result.words[0].data, burst.header)
        self.assertEqual(result.raw_words[0].data, burst.header ^ 0x00100000)

    def test_uncorrectable(self):
        line = model.LineBuilder(rng=self.rng)
        line.add_idle_words(10)
        burst = self.burst(codewords=3, last_length=37, errors=[20, 16, 32])
        placement = line.add_burst(burst, end_position=5)
        words = line.words(trailing_words=3)
        result = run_lane(LaneConfig(tolerance=1), words, [placement.descriptor(offer_word=2)])
        delivered = [received_data(burst)[0], burst.data[1], received_data(burst)[2]]
        self.assertEqual(result.words, expected_words(delivered, [2, 1, 2]))
        self.assertEqual(result.counters["CODEWORDS_UNCORRECTABLE"], 2)
        self.assertEqual(result.counters["BYTES_CORRECTED"], 16)

    def test_wrong_seed_detected(self):
        line = model.LineBuilder(rng=self.rng)
        line.add_idle_words(10)
        burst = self.burst(last_length=80)
        placement = line.add_burst(burst, end_position=8)
        words = line.words(trailing_words=3)
        descriptor = placement.descriptor(offer_word=2, seed=burst.seed ^ 1 << 57)
        result = run_lane(LaneConfig(tolerance=1), words, [descriptor])
        self.assertFalse(result.headers[0].hec_ok)
        self.assertNotEqual(result.words, expected_words(burst.data, [0]))

    def test_bypass(self):
        line = model.LineBuilder(rng=self.rng)
        line.add_idle_words(10)
        bursts = [self.burst(0x40 + k, codewords=2, last_length=90, errors=[3, 1]) for k in range(3)]
        placements = [line.add_burst(burst, end_position=k + 10, gap=1600)
                      for k, burst in enumerate(bursts)]
        words = line.words(trailing_words=3)
        descriptors = [p.descriptor(offer_word=p.delimiter_word - 10) for p in placements]

        # bypass set during the first burst applies from the second, cleared during the second
        changes = [(placements[0].delimiter_word + 5, {"bypass": 1}),
                   (placements[1].delimiter_word + 5, {"bypass": 0})]
        result = run_lane(LaneConfig(tolerance=2), words, descriptors, changes=changes)
        expected = (expected_words(bursts[0].data, [1, 1])
                    + expected_words(received_data(bursts[1]), [4, 4])
                    + expected_words(bursts[2].data, [1, 1]))
        self.assertEqual(result.words, expected)
        self.assertEqual([record.bypass for record in result.bursts], [False, True, False])
        self.assertEqual(result.counters["CODEWORDS"], 6)
        self.assertEqual(result.counters["CODEWORDS_CORRECTED"], 4)
        self.assertEqual(result.counters["BYTES_CORRECTED"], 8)

    def test_disabled_lane(self):
        line = model.LineBuilder(rng=self.rng)
        line.add_idle_words(10)
        placements = [line.add_burst(self.burst(k, last_length=40), end_position=16, gap=2000)
                      for k in range(3)]
        words = line.words(trailing_words=3)
        descriptors = [p.descriptor(offer_word=p.delimiter_word - 10) for p in placements]

        # enable drops during the first burst, which completes, and returns before the third
        changes = [(placements[0].delimiter_word + 1, {"enable": 0}),
                   (placements[2].delimiter_word - 20, {"enable": 1})]
        result = run_lane(LaneConfig(tolerance=2), words, descriptors, changes=changes)
        self.assertEqual([event.descriptor for event in result.headers], [0, 2])
        self.assertEqual(result.retired, [1])
        self.assertEqual(result.counters["BURSTS_MISSED"], 1)
        self.assertEqual(result.counters["BURSTS_FOUND"], 2)

    def test_normalized_descriptor(self):
        line = model.LineBuilder(rng=self.rng)
        line.add_idle_words(10)
        placement = line.add_burst(self.burst(last_length=248), end_position=32)
        words = line.words(trailing_words=3)
        descriptor = placement.descriptor(offer_word=2, codewords=0, last_length=250)
        self.assertEqual(descriptor.lengths, [248])
        result = run_lane(LaneConfig(tolerance=1), words, [descriptor])
        self.assertEqual(result.words, expected_words(placement.burst.data, [0]))

    def test_lane_reset(self):
        line = model.LineBuilder(rng=self.rng)
        line.add_idle_words(10)
        cut = self.burst(0x77, codewords=4, last_length=120, errors=[1, 2, 0, 0])
        first = line.add_burst(cut, end_position=6)
        line.add_idle_words(100)
        after = self.burst(0x78, codewords=1, last_length=44, errors=[5])
        second = line.add_burst(after, end_position=25)
        words = line.words(trailing_words=5)

        # cut in the middle of codeword 2, words 62 * 2 + 30 after the header word
        reset = LaneReset(first.header_word + 62 * 2 + 30, first.header_word + 62 * 2 + 50)
        queued = model.Descriptor(offer_word=first.header_word + 5, onu_id=5, start=50)
        during = model.Descriptor(offer_word=reset.first_word + 3, onu_id=6, start=30)

        # the word count restarts at reset.end_word, so start is counted from there
        offer = reset.end_word
        fresh = second.descriptor(offer_word=offer, start=second.delimiter_word - reset.end_word)
        descriptors = [first.descriptor(offer_word=2), queued, during, fresh]
        result = run_lane(LaneConfig(tolerance=2), words, descriptors, resets=[reset])

        self.assertEqual([event.descriptor for event in result.headers], [0, 3])
        self.assertEqual(result.retired, [1, 2])
        marker = OutWord(sob=False, eob=True, eoc=True, bytes=0, status=6, data=0)
        expected = expected_words(cut.data[:2], [1, 1])
        expected[-1] = OutWord(**{**expected[-1].__dict__, "eob": False})
        expected += [marker] + expected_words(after.data, [1])
        self.assertEqual(result.words, expected)
        self.assertEqual(result.raw_words[54 * 2], marker)
        counters = result.counters
        self.assertEqual(counters["CODEWORDS"], 3)
        self.assertEqual(counters["CODEWORDS_DROPPED"], 1)
        self.assertEqual(counters["BURSTS_MISSED"], 2)
        self.assertEqual(counters["BURSTS_FOUND"], 2)
        self.assertEqual(counters["BYTES_CORRECTED"], 8)

    def test_reset_in_first_codeword(self):
        line = model.LineBuilder(rng=self.rng)
        line.add_idle_words(10)
        placement = line.add_burst(self.burst(codewords=2), end_position=9)
        words = line.words(trailing_words=5)
        reset = LaneReset(placement.header_word + 20, placement.header_word + 30)
        result = run_lane(LaneConfig(tolerance=2), words, [placement.descriptor(offer_word=2)],
                          resets=[reset])
        marker = OutWord(sob=True, eob=True, eoc=True, bytes=0, status=6, data=0)
        self.assertEqual(result.words, [marker])
        self.assertEqual(len(result.headers), 1)
        self.assertEqual(result.counters["CODEWORDS_DROPPED"], 1)
        self.assertEqual(result.counters["CODEWORDS"], 0)
        self.assertTrue(result.bursts[0].aborted)

    def test_reset_while_hunting(self):
        line = model.LineBuilder(rng=self.rng)
        line.add_idle_words(40)
        placement = line.add_burst(self.burst(), end_position=9)
        words = line.words(trailing_words=5)
        reset = LaneReset(20, 25)
        descriptor = placement.descriptor(offer_word=2)
        descriptor.start -= 25
        result = run_lane(LaneConfig(tolerance=30), words, [descriptor], resets=[reset])
        self.assertEqual(result.headers, [])
        self.assertEqual(result.retired, [0])
        self.assertEqual(result.counters["BURSTS_MISSED"], 1)


if __name__ == "__main__":
    unittest.main(verbosity=2)
