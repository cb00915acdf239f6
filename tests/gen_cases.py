#!/usr/bin/env python3
# Bettong-FEC testbench case generator

import argparse
import copy
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

import model  # noqa: E402
from model.lane import COUNTERS, LaneConfig, LaneReset  # noqa: E402

GENERATOR = "tests/gen_cases.py"
LANES = 4
FULL = 248
GUARD_BITS = 160 * 8 - 64 - 32
START_WORD = 96
FIRST_TAKEN_EDGE = 4
MASKS = {0x00: 0x3, 0x01: 0xFFFFFFFF, 0x02: 0xF, 0x03: 0xFF}
OTHER_DELIMITER = 0x2D7A1E93

RUNS = ("workload", "short_codewords", "uncorrectable", "windows", "delimiters",
        "bypass", "lane_reset", "core_reset", "overload", "config", "solver_queue", "drop_markers")


def command(opcode, lane, address, junk=0):
    return (opcode << 30) | (lane << 28) | ((junk & 0xFFFFF) << 8) | (address & 0xFF)


def control_value(config):
    return int(bool(config.enable)) | int(bool(config.bypass)) << 1


class LanePlan:
    """One lane's line, descriptors, register changes and resets."""

    def __init__(self, case, lane, config, idle="random"):
        self.case = case
        self.lane = lane
        self.config = config
        self.line = model.LineBuilder(idle=idle, rng=case.rng)
        self.line.add_idle_words(START_WORD + 12 * lane)
        self.descriptors = []
        self.changes = []
        self.resets = []
        self.retire_words = []
        self.stops = []

    @property
    def word(self):
        return self.line.word_count

    # Lane words against the common time base, which a stopped clock shifts
    def global_word(self, word):
        return word + sum(length for first, length in self.stops if word > first)

    def local_word(self, word):
        for first, length in self.stops:
            if word > first + length:
                word -= length
            elif word > first:
                word = first + 1
        return word

    def reserve(self, wanted, earliest, latest, width, timed=False):
        # A timed offer waits from the word before its trigger, so that word is reserved too
        if timed:
            return self.reserve(wanted - 1, earliest - 1, latest - 1, width + 1) + 1
        found = self.case.reserve(self.global_word(wanted), self.global_word(earliest),
                                  self.global_word(latest), width)
        return self.local_word(found)

    def idle_words(self, count):
        self.line.add_idle_words(count)

    def burst(self, onu_id=None, codewords=1, last_length=FULL, errors=None, gap=GUARD_BITS,
              end_position=None, header=None, delimiter=None, seed=None, ind=None):
        rng = self.case.rng
        onu_id = rng.randrange(1024) if onu_id is None else onu_id
        seed = rng.getrandbits(58) if seed is None else seed
        ind = rng.randrange(512) if ind is None else ind
        delimiter = self.config.pattern if delimiter is None else delimiter
        burst = model.build_burst(onu_id, codewords, last_length, seed=seed, ind=ind, header=header,
                                  errors=errors, delimiter=delimiter, rng=rng)
        placement = self.line.add_burst(burst, end_position=end_position, gap=gap)
        return placement

    def offer(self, placement, lead=None, lo=None, tolerance=None, target_shift=0, copies=1, timed=False,
              **overrides):
        """Descriptor for placement, offered lead words before its delimiter.

        A timed descriptor is offered where the lane's word count is known exactly, so that its window
        can be placed to the word. The delimiter then lies target_shift words after the target.
        """
        rng = self.case.rng
        tolerance = self.config.tolerance if tolerance is None else tolerance
        delimiter_word = placement.delimiter_word
        lead = rng.randrange(24, 160) if lead is None else lead
        earliest = max(START_WORD - 16, self.queue_room())
        if lo is not None:
            earliest = max(earliest, lo)
        latest = delimiter_word - target_shift - tolerance - 6
        wanted = min(max(delimiter_word - lead, earliest), latest)
        offer_word = self.reserve(wanted, earliest, latest, self.case.link_width, timed)
        start = delimiter_word - target_shift - offer_word + 1
        descriptor = model.Descriptor(offer_word, overrides.get("onu_id", placement.burst.onu_id), start,
                                      overrides.get("codewords", len(placement.burst.lengths)),
                                      overrides.get("last_length", placement.burst.lengths[-1]),
                                      overrides.get("seed", placement.burst.seed))
        self.add_descriptor(descriptor, offer_word, copies, delimiter_word, timed=timed)
        return descriptor

    def offer_silent(self, target_word, lead=40, tolerance=None, lo=None, timed=False):
        """Descriptor whose window holds no burst."""
        tolerance = self.config.tolerance if tolerance is None else tolerance
        earliest = max(START_WORD - 16, self.queue_room())
        if lo is not None:
            earliest = max(earliest, lo)
        latest = target_word - tolerance - 6
        offer_word = self.reserve(target_word - lead, earliest, latest, 2, timed)
        onu_id = self.case.rng.randrange(1024)
        descriptor = model.Descriptor(offer_word, onu_id, target_word - offer_word + 1, 1, 40,
                                      self.case.rng.getrandbits(58))
        self.add_descriptor(descriptor, offer_word, 1, target_word + tolerance, timed=timed)
        return descriptor

    def add_descriptor(self, descriptor, trigger, copies, retire_word, at_once=False, timed=False):
        if self.descriptors and descriptor.offer_word < self.descriptors[-1]["descriptor"].offer_word:
            raise RuntimeError(f"{self.case.name} lane {self.lane}: descriptors offered out of queue order")
        self.descriptors.append(dict(descriptor=descriptor, trigger=trigger, copies=copies, at_once=at_once,
                                     timed=timed))
        self.retire_words.append(retire_word)

    def queue_room(self):
        """First word at which the lane queue has room for one more descriptor, after the lane's last offer."""
        last_offer = max((item["descriptor"].offer_word + 1 for item in self.descriptors), default=0)
        if len(self.retire_words) < 4:
            return last_offer
        return max(last_offer, self.retire_words[-4] + 4)

    def change(self, word, **fields):
        self.changes.append((word, fields))


class Case:
    """One run: four lanes, the descriptor link, configuration and resets."""

    def __init__(self, name, seed, configs, idle="random"):
        self.name = name
        self.rng = random.Random(seed)
        self.link = set()
        self.lanes = [LanePlan(self, n, configs[n], idle) for n in range(LANES)]
        self.cfg = []
        self.responses = []
        self.resets = []
        self.counter_modes = {}
        self.overload = False
        self.figures = False
        self.drain = 0
        self.inner_wanted = 0
        self.merged_wanted = 0
        self.core_resets = []
        self.registers = {}
        self.link_width = 3

    # Descriptor link schedule
    def reserve(self, wanted, earliest, latest, width):
        for distance in range(0, 4000):
            for word in (wanted + distance, wanted - distance):
                if earliest <= word <= latest and not any(w in self.link for w in range(word, word + width)):
                    self.link.update(range(word, word + width))
                    return word
        raise RuntimeError(f"{self.name}: no free descriptor slot near word {wanted}")

    def block_link(self, first, last):
        self.link.update(range(first, last + 1))

    # Configuration records
    def send(self, first, last, data, lane=0, trigger=0):
        self.cfg.append((0, lane, trigger, first, last, data))

    def hold_ready(self, cycles, lane=0, trigger=0):
        self.cfg.append((1, lane, trigger, 0, 0, cycles))

    def barrier(self, lane=0, trigger=0):
        self.cfg.append((2, lane, trigger, 0, 0, len(self.responses)))

    def pause(self, cycles, lane=0, trigger=0):
        self.cfg.append((3, lane, trigger, 0, 0, cycles))

    def write(self, lane, address, value, trigger_lane=0, trigger=0, readback=None, junk=0):
        cmd = command(1, lane, address, junk)
        self.send(1, 0, cmd, trigger_lane, trigger)
        self.send(0, 1, value & 0xFFFFFFFF, trigger_lane, trigger)
        if readback is None:
            readback = value & MASKS.get(address, 0)
        if address in MASKS:
            self.registers[(lane, address)] = readback
        self.responses.append((0, 1, 0, cmd))
        self.responses.append((0 if readback is not False else 1, 0, 1, readback or 0))

    def read(self, lane, address, value="current", trigger_lane=0, trigger=0, junk=0):
        if value == "current":
            value = self.registers.get((lane, address), 0)
        cmd = command(2, lane, address, junk)
        self.send(1, 1, cmd, trigger_lane, trigger)
        self.responses.append((0, 1, 0, cmd))
        self.responses.append((0 if value is not None else 1, 0, 1, value or 0))

    def configure(self, lane, config, trigger_lane=0, trigger=0):
        self.write(lane, 0x01, config.pattern, trigger_lane, trigger)
        self.write(lane, 0x02, config.threshold, trigger_lane, trigger)
        self.write(lane, 0x03, config.tolerance, trigger_lane, trigger)
        self.write(lane, 0x00, control_value(config), trigger_lane, trigger)

    def startup(self):
        for plan in self.lanes:
            self.configure(plan.lane, plan.config)
        self.barrier()


def model_lane(plan, words, descriptors, config, changes, resets, base, pending=False):
    """Run the lane model on words[base:], with word indices shifted back to the file."""
    shifted = [model.Descriptor(d.offer_word - base, d.onu_id, d.start, d.codewords, d.last_length, d.seed)
               for d in descriptors]
    result = model.run_lane(config, words[base:], shifted,
                            [LaneReset(r.first_word - base, r.end_word - base) for r in resets],
                            [(w - base, f) for w, f in changes])
    if result.pending and not pending:
        raise RuntimeError(f"lane {plan.lane}: descriptors {result.pending} still pending at the end")
    for burst in result.bursts:
        for decoded in burst.decoded:
            if decoded is not None and not decoded.exact:
                raise RuntimeError(f"lane {plan.lane}: a codeword decodes inexactly, change the seed")
    return result


def output_records(result, phase):
    """exp_out records: phase, framing, status, corrected bytes, data, raw data."""
    fixes = []
    for burst in result.bursts:
        for decoded in burst.decoded:
            fixes.append(len(decoded.errors) if decoded is not None and decoded.status == 1 else 0)
    records = []
    index = 0
    for word, raw in zip(result.words, result.raw_words):
        fixed = 0
        if word.eoc and word.bytes > 0:
            fixed = fixes[index]
            index += 1
        records.append(f"{phase:x}_{int(word.sob)}_{int(word.eob)}_{int(word.eoc)}_{word.bytes:x}_"
                       f"{word.status:x}_{fixed:02x}_{word.data:08x}_{raw.data:08x}")
    return records


def header_records(result, phase, base):
    records = []
    for event in result.headers:
        word = 0 if event.missed else event.word + base
        records.append(f"{phase:x}_{int(event.hec_ok)}_{int(event.onu_match)}_{int(event.missed)}_"
                       f"{word:05x}_{event.data:08x}")
    return records


def check_search(plan, words, result, base):
    """Every burst that the model finds is found where it was placed."""
    placed = {p.delimiter_word - base: p for p in plan.line.placements}
    for burst in result.bursts:
        if burst.delimiter_word not in placed:
            raise RuntimeError(f"{plan.case.name} lane {plan.lane}: delimiter found at word "
                               f"{burst.delimiter_word + base} where no burst starts")
        if placed[burst.delimiter_word].end_position != burst.end_position:
            raise RuntimeError(f"{plan.case.name} lane {plan.lane}: burst at word {burst.delimiter_word + base} "
                               f"found at end position {burst.end_position}")


def settings_near(plan, word, margin=6):
    """Every (pattern, threshold) that can be in force within margin words of word, because a register
    write lands a few words away from where the model applies it."""
    config = plan.config
    pattern, threshold = config.pattern, config.threshold
    found = set()
    for change_word, fields in sorted(plan.changes, key=lambda c: c[0]):
        if change_word > word + margin:
            break
        if change_word >= word - margin:
            found.add((pattern, threshold))
        pattern = fields.get("pattern", pattern)
        threshold = fields.get("threshold", threshold)
    found.add((pattern, threshold))
    return found


def check_windows(plan, words, result, base, end):
    """No delimiter match near a window except the intended one, so a stamp that is off by a word or two
    cannot change the outcome."""
    config = plan.config
    found = {burst.delimiter_word + base for burst in result.bursts}
    inside = set()
    for p in plan.line.placements:
        if p.delimiter_word in found:
            inside.update(range(p.delimiter_word + 1, p.last_word + 1))
    delimiters = {p.delimiter_word for p in plan.line.placements}
    for item in plan.descriptors:
        d = item["descriptor"]
        if not base <= d.offer_word < end:
            continue
        target = max(d.offer_word, base) - 1 + d.start
        for word in range(target - config.tolerance - 3, target + config.tolerance + 4):
            if word <= base or word >= min(end, len(words)) or word in inside or word in delimiters:
                continue
            for pattern, threshold in settings_near(plan, word):
                if model.search(words[word - 1], words[word], pattern, threshold):
                    raise RuntimeError(f"{plan.case.name} lane {plan.lane}: stray delimiter match at word {word}")


def write_file(directory, name, lines, fields):
    text = [f"// generated by {GENERATOR}", f"// {fields}"] + lines
    (directory / name).write_text("\n".join(text) + "\n")


def emit(case, out_dir):
    directory = out_dir / case.name
    directory.mkdir(parents=True, exist_ok=True)
    for old in directory.glob("*.hex"):
        old.unlink()

    rx_lengths = []
    out_lengths = []
    hdr_lengths = []
    counters = []
    total_codewords = 0

    for plan in case.lanes:
        words = plan.line.words(trailing_words=32)
        rx_lengths.append(len(words))
        write_file(directory, f"rx{plan.lane}.hex", [f"{w:08x}" for w in words], "SerDes word")
        descriptors = [item["descriptor"] for item in plan.descriptors]

        out_lines = []
        hdr_lines = []
        if not case.core_resets:
            result = model_lane(plan, words, descriptors, plan.config, plan.changes, plan.resets, 0)
            check_search(plan, words, result, 0)
            check_windows(plan, words, result, 0, len(words))
            out_lines += output_records(result, 0)
            hdr_lines += header_records(result, 0, 0)
            final = result
        else:
            # Judge every phase but the last as a prefix, and start each later one from reset values
            starts = [(0, plan.config, plan.changes)]
            starts += [(release, config, changes[plan.lane]) for _, release, config, changes in case.core_resets]
            cuts = [cut for cut, _, _, _ in case.core_resets] + [len(words)]
            if len(cuts) > 16:
                raise RuntimeError(f"{case.name}: {len(cuts)} core-reset phases, the bench tells 16 apart")
            for phase, ((base, config, changes), cut) in enumerate(zip(starts, cuts)):
                last = phase == len(cuts) - 1
                offered = 0 if phase == 0 else cuts[phase - 1]
                chosen = [model.Descriptor(max(d.offer_word, base), d.onu_id, d.start, d.codewords, d.last_length,
                                           d.seed) for d in descriptors if offered <= d.offer_word < cut]
                result = model_lane(plan, words if last else words[:cut], chosen, config,
                                    [c for c in changes if c[0] < cut], [], base, pending=not last)
                check_search(plan, words, result, base)
                check_windows(plan, words, result, base, cut)
                out_lines += output_records(result, phase)
                hdr_lines += header_records(result, phase, base)
            final = result

        # The bench counts one discarded partial codeword for every abort marker
        aborts = sum(1 for line in out_lines if line.split("_")[5] == "6")
        if aborts != final.counters["CODEWORDS_DROPPED"] and not case.core_resets:
            raise RuntimeError(f"{case.name} lane {plan.lane}: {aborts} abort markers but "
                               f"{final.counters['CODEWORDS_DROPPED']} partial codewords")
        total_codewords += final.counters["CODEWORDS"]
        out_lengths.append(len(out_lines))
        hdr_lengths.append(len(hdr_lines))
        write_file(directory, f"exp_out{plan.lane}.hex", out_lines,
                   "phase sob eob eoc bytes status corrected_bytes data raw_data")
        write_file(directory, f"exp_hdr{plan.lane}.hex", hdr_lines,
                   "phase hec_ok onu_match missed header_word data")
        for index, name in enumerate(COUNTERS):
            address = 0x10 + index
            mode = case.counter_modes.get((plan.lane, address), 0)
            counters.append(f"{plan.lane:x}_{address:02x}_{mode:x}_{final.counters[name]:08x}")

    # Descriptor link in offer order
    records = []
    for plan in case.lanes:
        for item in plan.descriptors:
            if item["trigger"] is not None:
                trigger_plan = case.lanes[item.get("trigger_lane", plan.lane)]
                flags = int(item.get("at_once", False)) | int(item.get("timed", False)) << 1
                records.append((trigger_plan.global_word(item["trigger"]), item["trigger"], trigger_plan.lane,
                                plan.lane, flags, item["copies"], item["descriptor"]))
    records.sort(key=lambda r: (r[0], r[3]))
    records = [r[1:] for r in records]
    desc_lines = [f"{t:05x}_{trigger_lane:x}_{lane:x}_{flags:x}_{copies:02x}_{d.onu_id & 0x3FF:03x}_"
                  f"{d.start & 0xFFFF:04x}_{d.codewords & 0x3FF:03x}_{d.last_length & 0xFF:02x}_{d.seed:015x}"
                  for t, trigger_lane, lane, flags, copies, d in records]
    write_file(directory, "desc.hex", desc_lines,
               "trigger_word trigger_lane lane flags copies onu_id start codewords last_length seed")

    cfg_lines = [f"{k:x}_{lane:x}_{t:05x}_{f:x}_{l:x}_{d:08x}" for k, lane, t, f, l, d in case.cfg]
    write_file(directory, "cfg_in.hex", cfg_lines, "kind trigger_lane trigger_word first last data")
    resp_lines = [f"{m:x}_{f:x}_{l:x}_{d:08x}" for m, f, l, d in case.responses]
    write_file(directory, "cfg_resp.hex", resp_lines, "mode first last data")
    write_file(directory, "exp_cnt.hex", counters, "lane address mode value")
    reset_lines = [f"{k:x}_{lane:x}_{t:05x}_{h:04x}_{int(s):x}" for k, lane, t, h, s in case.resets]
    write_file(directory, "resets.hex", reset_lines, "kind lane trigger_word hold_words stop_clock")

    flags = int(case.overload) | int(case.figures) << 1
    plan_values = [flags] + rx_lengths + [len(desc_lines), len(cfg_lines), len(resp_lines)]
    plan_values += out_lengths + hdr_lengths + [len(counters), len(reset_lines), case.drain]
    plan_values += [case.inner_wanted, case.merged_wanted]
    write_file(directory, "plan.hex", [f"{v:08x}" for v in plan_values],
               "flags rx_words[4] descriptors cfg_records responses out_words[4] header_events[4] counters resets "
               "drain inner_drop_markers merged_abort_markers")

    print(f"{case.name}: {max(rx_lengths)} words per lane, {len(desc_lines)} descriptors, "
          f"{total_codewords} codewords, {sum(out_lengths)} output words, {sum(hdr_lengths)} header events")


# Runs

def lane_configs(threshold=2, tolerance=6, **extra):
    return [LaneConfig(enable=True, bypass=False, pattern=model.DEFAULT_DELIMITER,
                       threshold=threshold, tolerance=tolerance, **extra) for _ in range(LANES)]


def random_error_count(rng, high=20):
    if rng.random() < 0.15:
        return rng.randint(17, high)
    return rng.randint(0, 16)


def run_workload(seed, words):
    case = Case("workload", seed, lane_configs())
    case.figures = True
    case.startup()
    rng = case.rng
    for plan in case.lanes:
        plan.line.add_idle(plan.lane * 9)
        while True:
            count = rng.randint(4, 8)
            if plan.word + count * 62 + 48 > words:
                break
            errors = [random_error_count(rng) for _ in range(count)]
            placement = plan.burst(codewords=count, errors=errors)
            plan.offer(placement, lead=rng.randrange(30, 300))
    return case


def run_short_codewords(seed):
    case = Case("short_codewords", seed, lane_configs())
    case.startup()
    rng = case.rng
    lasts = [33, 34, 35, 36, 37, 247, 33, 34, 35, 36, 37, 247]
    lasts += [rng.randint(33, 247) for _ in range(12)]
    rng.shuffle(lasts)
    for plan in case.lanes:
        for index in range(6):
            last = lasts[plan.lane * 6 + index]
            count = rng.randint(2, 3)
            errors = [rng.randint(0, 16) for _ in range(count - 1)] + [rng.randint(0, min(16, last // 3))]
            placement = plan.burst(codewords=count, last_length=last, errors=errors)
            plan.offer(placement)
            if index % 2 == 1:
                placement = plan.burst(codewords=1, last_length=40, errors=[rng.randint(0, 6)])
                plan.offer(placement)
            if plan.lane == 0 and index == 2:
                placement = plan.burst(codewords=1, last_length=36, errors=[rng.randint(0, 2)])
                plan.offer(placement)
                placement = plan.burst(codewords=1, last_length=37, errors=[3])
                plan.offer(placement)
    return case


def run_uncorrectable(seed):
    case = Case("uncorrectable", seed, lane_configs())
    case.startup()
    rng = case.rng

    def parity_only(length, count):
        return [(p, rng.randrange(1, 256)) for p in sorted(rng.sample(range(length - 32, length), count))]

    def header_bytes(count):
        return [(p, rng.randrange(1, 256)) for p in sorted(rng.sample(range(4), count))]

    for plan in case.lanes:
        for index in range(4):
            shape = (plan.lane + index) % 4
            if shape == 0:
                errors = [rng.randint(17, 32) for _ in range(3)]
                placement = plan.burst(codewords=3, errors=errors)
            elif shape == 1:
                errors = [parity_only(FULL, 16), parity_only(FULL, rng.randint(1, 15)), parity_only(60, 17)]
                placement = plan.burst(codewords=3, last_length=60, errors=errors)
            elif shape == 2:
                errors = [header_bytes(rng.randint(1, 4)) + [(100, 0x5A)], rng.randint(17, 32)]
                placement = plan.burst(codewords=2, errors=errors)
            else:
                errors = [[(0, rng.randrange(1, 256)), (FULL - 1, rng.randrange(1, 256))],
                          [(0, rng.randrange(1, 256)), (47, rng.randrange(1, 256))],
                          32]
                placement = plan.burst(codewords=3, last_length=48, errors=errors)
            plan.offer(placement)
    return case


def run_windows(seed):
    configs = lane_configs(tolerance=6)
    configs[3].tolerance = 12
    case = Case("windows", seed, configs)
    case.startup()
    rng = case.rng
    lane0, lane1, lane2, lane3 = case.lanes

    # Silent ONUs between real bursts, and normalized descriptor fields
    for index in range(3):
        placement = lane0.burst(codewords=2, errors=[3, 5])
        lane0.offer(placement)
        lane0.idle_words(30)
        lane0.offer_silent(lane0.word + 20)
        lane0.idle_words(50)
    placement = lane0.burst(codewords=1, last_length=FULL, errors=[2])
    lane0.offer(placement, codewords=0)
    placement = lane0.burst(codewords=1, last_length=FULL, errors=[1])
    lane0.offer(placement, last_length=250)
    placement = lane0.burst(codewords=1, last_length=FULL, errors=[0])
    lane0.offer(placement, last_length=20)

    # Late descriptor: its window closes while a long burst is still arriving
    lane1.idle_words(40)
    long_burst = lane1.burst(codewords=8, errors=[rng.randint(0, 8) for _ in range(8)])
    lane1.offer(long_burst)
    late = model.Descriptor(0, 77, 0, 1, 40, 1)
    offer_word = case.reserve(long_burst.delimiter_word + 60, long_burst.delimiter_word + 40,
                              long_burst.delimiter_word + 200, 2)
    late.offer_word = offer_word
    late.start = 100
    lane1.add_descriptor(late, offer_word, 1, long_burst.last_word)
    placement = lane1.burst(codewords=2, errors=[4, 4])
    lane1.offer(placement, lo=offer_word + 4)
    placement = lane1.burst(codewords=1, last_length=80, errors=[2])
    lane1.offer(placement)

    # Stalled descriptor: four silent windows fill the queue, the fifth waits with its stamp
    lane2.idle_words(300)
    first_offer = case.reserve(lane2.word, lane2.word, lane2.word + 100, 6)
    for index in range(4):
        offer_word = first_offer + index
        target = first_offer + 30 + 20 * index
        d = model.Descriptor(offer_word, rng.randrange(1024), target - offer_word + 1, 1, 40, rng.getrandbits(58))
        lane2.add_descriptor(d, offer_word, 1, target + lane2.config.tolerance)
    lane2.line.add_idle_words(first_offer + 110 - lane2.word)
    placement = lane2.burst(codewords=2, errors=[6, 6])
    offer_word = first_offer + 4
    fifth = model.Descriptor(offer_word, placement.burst.onu_id, placement.delimiter_word - offer_word + 1,
                             2, FULL, placement.burst.seed)
    lane2.add_descriptor(fifth, offer_word, 1, placement.delimiter_word)
    case.block_link(first_offer, first_offer + 30 + lane2.config.tolerance + 6)
    placement = lane2.burst(codewords=1, last_length=120, errors=[5])
    lane2.offer(placement)

    # Tolerance edges, three words inside the window
    for shift in (9, -9, 0, 9, -9):
        placement = lane3.burst(codewords=2, errors=[rng.randint(0, 10), rng.randint(0, 10)])
        lane3.offer(placement, target_shift=shift)
        lane3.idle_words(20)

    # Exact edges and windows that follow a miss, then the same at TOLERANCE 0 on lane 2
    for plan in case.lanes:
        window_edges(plan, plan.config.tolerance)
        after_window_close(plan, plan.config.tolerance)
        after_passed_window(plan, plan.config.tolerance)
    lane2.idle_words(40)
    switch = lane2.word - 20
    case.write(2, 0x03, 0, trigger_lane=2, trigger=switch)
    lane2.change(switch + 2, tolerance=0)
    window_edges(lane2, 0)
    after_window_close(lane2, 0)
    after_passed_window(lane2, 0)
    return case


def edge_position(plan, index):
    """End positions 1 and 32 in turn on lanes 0 and 1, any on lanes 2 and 3."""
    if plan.lane < 2:
        return (1, 32)[(plan.lane + index) % 2]
    return plan.case.rng.randint(1, 32)


def window_edges(plan, tolerance):
    """Delimiters exactly at either tolerance edge (found) and one word beyond it (missed)."""
    rng = plan.case.rng
    shifts = [-tolerance, tolerance, -tolerance - 1, tolerance + 1]
    if tolerance == 0:
        shifts = [0, -1, 1]
    rng.shuffle(shifts)
    plan.idle_words(40)
    for index, shift in enumerate(shifts):
        placement = plan.burst(codewords=1, last_length=rng.randint(40, 80), errors=[rng.randint(0, 4)],
                               end_position=edge_position(plan, index))
        plan.offer(placement, tolerance=tolerance, target_shift=shift, timed=True)
        plan.idle_words(30)


def follower_shift(plan, tolerance):
    """Where the word after a miss lies in the next window: its first word, middle, last word or any."""
    return (-tolerance, 0, tolerance, plan.case.rng.randint(-tolerance, tolerance))[plan.lane]


def after_window_close(plan, tolerance):
    """A silent window, then a delimiter in the word just after its last word."""
    rng = plan.case.rng
    plan.idle_words(60)
    placement = plan.burst(codewords=1, last_length=rng.randint(40, 80), errors=[rng.randint(0, 4)],
                           end_position=edge_position(plan, 1))
    plan.offer_silent(placement.delimiter_word - 1 - tolerance, tolerance=tolerance, timed=True)
    plan.offer(placement, tolerance=tolerance, target_shift=follower_shift(plan, tolerance), timed=True)
    plan.idle_words(30)


def after_passed_window(plan, tolerance):
    """A window that passes during a long burst, then a delimiter in the word just after that burst."""
    rng = plan.case.rng
    plan.idle_words(40)
    long_burst = plan.burst(codewords=3, last_length=rng.randint(40, FULL),
                            errors=[rng.randint(0, 8) for _ in range(3)])
    plan.offer(long_burst, tolerance=tolerance, timed=True)

    # The lane takes the burst up to its last aligned data word, which can be the word after its last bit
    end = long_burst.delimiter_word + (sum(long_burst.burst.lengths) + 3) // 4
    close = end if plan.lane % 2 == 0 else end - rng.randint(20, 100)
    plan.offer_silent(close - tolerance, tolerance=tolerance, timed=True)

    # Put the next delimiter alone in the word after the burst
    plan.line.add_idle_words(end - long_burst.last_word)
    follower = model.build_burst(rng.randrange(1024), 1, rng.randint(40, 80), seed=rng.getrandbits(58),
                                 ind=rng.randrange(512), errors=[rng.randint(0, 4)], delimiter=plan.config.pattern,
                                 preamble=[], rng=rng)
    placement = plan.line.add_burst(follower, end_position=32)
    if placement.delimiter_word != end + 1:
        raise RuntimeError(f"{plan.case.name} lane {plan.lane}: follower delimiter at word {placement.delimiter_word}, "
                           f"not {end + 1}")
    plan.offer(placement, tolerance=tolerance, target_shift=follower_shift(plan, tolerance), timed=True)
    plan.idle_words(30)


def pick_mismatches(rng, weight, score, forbidden=(), tries=300):
    """Best of a few random sets of weight window bits (bit 0 last on the line) under score."""
    allowed = [bit for bit in range(32) if bit not in forbidden]
    best, best_score = None, None
    for attempt in range(tries):
        bits = frozenset(rng.sample(allowed, weight))
        value = score(bits)
        if best is None or value > best_score:
            best, best_score = bits, value
    return best


def mask_of(bits):
    return sum(1 << bit for bit in bits)


def adder_taps(bits):
    """Partial sums of a window one mismatch over the threshold that a stuck-at-0 on bit 1 turns into a
    match. Tap i is the sum after window bit i, and it is hit when 1 or 2 mod 4 mismatches lie above it."""
    return {i for i in range(31) if sum(1 for bit in bits if bit > i) % 4 in (1, 2)}


class DelimiterSweep:
    """Threshold sweep for one lane: mismatch choice and what the cases cover."""

    def __init__(self, plan, rng):
        self.plan = plan
        self.rng = rng
        self.found_bits = set()
        self.missed_bits = set()
        self.taps = {j: set() for j in range(1, 17)}
        self.positions = {"found": set(), "missed": set()}
        self.cases = {"found": 0, "decoy": 0, "silent": 0}
        self.queues = {"found": [], "missed": []}

    def next_position(self, kind):
        queue = self.queues[kind]
        if not queue:
            queue.extend(self.rng.sample(range(1, 33), 32))
        return queue.pop()

    def found(self, weight, forbidden=()):
        bits = pick_mismatches(self.rng, weight, lambda b: (len(b - self.found_bits), self.rng.random()), forbidden)
        self.found_bits |= bits
        return bits

    def missed(self, weight, position):
        taps = self.taps[(position - 1) % 16 + 1]
        bits = pick_mismatches(self.rng, weight, lambda b: (len(adder_taps(b) - taps),
                                                            len(b - self.missed_bits), self.rng.random()))
        taps |= adder_taps(bits)
        self.missed_bits |= bits
        self.positions["missed"].add(position)
        return bits

    def report(self):
        taps = sum(len(t) for t in self.taps.values())
        print(f"delimiters lane {self.plan.lane}: {self.cases['found']} found at the threshold, "
              f"{self.cases['decoy']} decoys and {self.cases['silent']} silent windows one over, "
              f"{len(self.positions['found'])} and {len(self.positions['missed'])} end positions, "
              f"bits {len(self.found_bits)} and {len(self.missed_bits)} of 32, adder taps {taps} of 496")


def run_delimiters(seed):
    thresholds = [0, 2, 5, 8]
    configs = lane_configs()
    for n in range(LANES):
        configs[n].threshold = thresholds[n]
        configs[n].tolerance = 5
    configs[1].pattern = OTHER_DELIMITER
    case = Case("delimiters", seed, configs, idle=0xAAAAAAAA)
    case.startup()
    rng = case.rng
    sweeps = [DelimiterSweep(plan, rng) for plan in case.lanes]
    for plan, sweep in zip(case.lanes, sweeps):
        threshold = plan.config.threshold
        positions = list(range(plan.lane * 8 + 1, plan.lane * 8 + 9))
        rng.shuffle(positions)
        for position in positions:
            placement = plan.burst(codewords=1, last_length=rng.randint(36, 60), errors=[rng.randint(0, 4)],
                                   end_position=position, gap=rng.randint(600, 900))
            plan.offer(placement)

        # Distance equal to the threshold matches, one more does not
        for index, flips in enumerate((threshold, threshold + 1, threshold)):
            pattern = plan.config.pattern
            bits = rng.sample(range(32), flips)
            if index == 0 and flips and 0 not in bits:
                bits[0] = 0
            for bit in bits:
                pattern ^= 1 << bit
            for attempt in range(200):
                seed = rng.getrandbits(58)
                position = rng.randint(1, 32)
                gap = rng.randint(600, 900)
                burst = model.build_burst(rng.randrange(1024), 1, 48, seed=seed, ind=rng.randrange(512),
                                          errors=[1], delimiter=pattern, rng=rng)
                trial = copy.deepcopy(plan.line)
                placement = trial.add_burst(burst, position, gap)
                words = trial.words(trailing_words=8)
                near = range(placement.delimiter_word + 1, placement.delimiter_word + 8)
                if not any(model.search(words[w - 1], words[w], plan.config.pattern, threshold) for w in near):
                    break
            placement = plan.line.add_burst(burst, position, gap)
            plan.offer(placement)
            if flips == threshold:
                sweep.found_bits |= {bit for bit in range(32) if (pattern ^ plan.config.pattern) >> bit & 1}

        # Wrong HEC, then a foreign ONU-ID
        placement = plan.burst(codewords=2, last_length=64, errors=[2, 2], onu_id=0x155, ind=0x0A5,
                               header=model.make_header(0x155, 0x0A5) ^ (1 << (plan.lane + 3)))
        plan.offer(placement)
        placement = plan.burst(codewords=1, last_length=64, errors=[0])
        plan.offer(placement, onu_id=placement.burst.onu_id ^ 0x201)

    # Sweep THRESHOLD from 0 to 15 on every lane, with a constant delimiter
    # (0 on lanes 0 and 2, all ones on 1 and 3) on a line of its complement.
    # Then every shifted window is at least as far from the pattern as the
    # window itself, so a decoy one bit over the threshold can be placed just
    # before the delimiter. A mismatch in bit 0 of a delimiter that must be
    # found is avoided, because the window one bit earlier would then match.
    for step in range(16):
        start = max(plan.word for plan in case.lanes) + 12
        for plan in case.lanes:
            pattern = 0 if plan.lane % 2 == 0 else 0xFFFFFFFF
            threshold = (step * 5 + plan.lane * 3) % 16
            if step == 0:
                case.write(plan.lane, 0x01, pattern, trigger=start)
            case.write(plan.lane, 0x02, threshold, trigger=start)
            plan.change(start + 2, pattern=pattern, threshold=threshold)
            plan.line.add_idle_words(max(0, start + 16 - plan.word))
            plan.line.idle = pattern ^ 0xFFFFFFFF
        for plan, sweep in zip(case.lanes, sweeps):
            sweep_step(plan, sweep, step)
    for sweep in sweeps:
        sweep.report()
    return case


def sweep_step(plan, sweep, step):
    """Two delimiters at the threshold behind decoys one over it, one plain, and two silent windows one over."""
    rng = sweep.rng
    pattern = plan.line.idle ^ 0xFFFFFFFF
    quiet = plan.line.idle & 1
    threshold = plan.changes[-1][1]["threshold"]

    def window_bits(mismatches):
        value = pattern ^ mask_of(mismatches)
        return [(value >> (31 - bit)) & 1 for bit in range(32)]

    for kind in ("decoy", "decoy", "found", "silent", "silent"):
        position = sweep.next_position("missed" if kind == "silent" else "found")
        if kind == "silent":
            bits = sweep.missed(threshold + 1, position)
            plan.line.add_idle(((position - 1) - 31 - plan.line.bit_count) % 32)
            plan.line.bits.extend(window_bits(bits))
            target = (plan.line.bit_count - 1) // 32
            plan.offer_silent(target)
            plan.line.add_idle_words(12)
            sweep.cases["silent"] += 1
            continue

        delimiter = pattern ^ mask_of(sweep.found(threshold, forbidden=(0,)))
        preamble = [quiet] * rng.randint(8, 40)
        if kind == "decoy":
            decoy_position = sweep.next_position("missed")
            bits = sweep.missed(threshold + 1, decoy_position)
            spacing = 31 + (position - decoy_position - 31) % 32
            preamble += window_bits(bits) + [quiet] * spacing
            sweep.cases["decoy"] += 1
        burst = model.build_burst(rng.randrange(1024), 1, rng.randint(36, 48), seed=rng.getrandbits(58),
                                  ind=rng.randrange(512), errors=[rng.randint(0, 4)], delimiter=delimiter,
                                  preamble=preamble, rng=rng)
        placement = plan.line.add_burst(burst, end_position=position, gap=32 * 4)

        # Refuse a window before the delimiter that the model would take
        words = copy.deepcopy(plan.line).words(trailing_words=1)
        for word in range(placement.delimiter_word - 6, placement.delimiter_word + 1):
            found = model.search(words[word - 1], words[word], pattern, threshold)
            wanted = position if word == placement.delimiter_word else 0
            if found != wanted:
                raise RuntimeError(f"delimiters lane {plan.lane}: word {word} matches at {found}, not {wanted}")
        plan.offer(placement)
        sweep.positions["found"].add(position)
        sweep.cases["found"] += 1
        plan.line.add_idle_words(12)


def run_bypass(seed):
    configs = lane_configs()
    configs[0].bypass = True
    configs[1].bypass = True
    case = Case("bypass", seed, configs)
    case.startup()
    rng = case.rng
    for plan in case.lanes[:3]:
        for index in range(5):
            count = rng.randint(1, 3)
            placement = plan.burst(codewords=count, last_length=rng.randint(40, FULL),
                                   errors=[rng.randint(0, 20) for _ in range(count)])
            plan.offer(placement)

    # Lane 3 switches bypass in the middle of bursts, taking effect at the next burst
    plan = case.lanes[3]
    value = False
    for index in range(6):
        placement = plan.burst(codewords=3, errors=[rng.randint(0, 16) for _ in range(3)])
        plan.offer(placement)
        if index in (1, 3):
            value = not value
            switch_word = placement.delimiter_word + 80
            case.write(3, 0x00, 1 | int(value) << 1, trigger_lane=3, trigger=switch_word)
            plan.change(switch_word + 2, bypass=value)
    return case


def run_lane_reset(seed):
    configs = lane_configs(tolerance=10)
    case = Case("lane_reset", seed, configs)
    case.startup()
    rng = case.rng
    second = 700 + 300 * LANES
    end = second + 300 * LANES + 300

    def traffic(plan, until):
        while plan.word < until:
            placement = plan.burst(codewords=2, errors=[rng.randint(0, 16), rng.randint(0, 16)])
            plan.offer(placement)

    def cut(plan, hold, stop):
        lane = plan.lane

        # Cut a burst in its third codeword
        cut_burst = plan.burst(codewords=5, errors=[rng.randint(0, 16) for _ in range(5)])
        plan.offer(cut_burst)
        trigger = cut_burst.delimiter_word + 1 + 2 * 62 + rng.randint(15, 45)
        case.resets.append((1, lane, trigger, hold, stop))
        plan.resets.append(LaneReset(trigger + 1, trigger + hold + 1))

        # A descriptor queued before the reset and one offered during it, both retired
        plan.offer_silent(trigger + 120, lead=150)
        if stop == 1:
            plan.stops.append((trigger + 6, 60))
        if stop == 2:
            plan.stops.append((trigger, 60))

            # Six more while the clock is stopped, timed by another lane
            other = case.lanes[1 if lane == 0 else 0]
            moment = plan.global_word(trigger) + 30
            offer_global = case.reserve(moment, moment - 4, moment + 10, 4)
            offer_word = plan.local_word(offer_global)
            stalled = model.Descriptor(offer_word, rng.randrange(1024), 30, 1, 40, rng.getrandbits(58))
            for copy in range(6):
                plan.descriptors.append(dict(descriptor=stalled, copies=6, at_once=True,
                                             trigger=other.local_word(offer_global) if copy == 0 else None,
                                             trigger_lane=other.lane))
                plan.retire_words.append(offer_word)
        if hold < 12:
            offer_word = plan.reserve(trigger + 2, trigger + 2, trigger + 3, 2)
        else:
            offer_word = plan.reserve(trigger + 12, trigger + 10, trigger + 14, 2)
        during = model.Descriptor(offer_word, rng.randrange(1024), 30, 1, 40, 5)
        plan.add_descriptor(during, offer_word, 1, offer_word)

        # Probe copies from the release, then the burst they are for
        release = trigger + hold + 1
        plan.line.add_idle_words(release + 40 - plan.word)
        case.block_link(plan.global_word(release - 3), plan.global_word(release + 24))
        after = plan.burst(codewords=3, errors=[rng.randint(0, 16) for _ in range(3)])
        start = after.delimiter_word - release
        for copy in range(4):
            d = model.Descriptor(release, after.burst.onu_id, start, 3, FULL, after.burst.seed)
            plan.descriptors.append(dict(descriptor=d, trigger=release if copy == 0 else None, copies=48))
        plan.retire_words += [after.delimiter_word] * 4
        case.counter_modes[(lane, 0x11)] = 1

    # Each lane alone, lane 3 with its clock stopped during the reset
    for plan in case.lanes:
        traffic(plan, 400 + 300 * plan.lane)
        cut(plan, 24, 1 if plan.lane == 3 else 0)

    # Again, lanes 0 and 2 with the shortest pulse, lanes 1 and 3 with the clock stopped first
    for plan in case.lanes:
        traffic(plan, second + 300 * plan.lane)
        if plan.lane % 2 == 0:
            cut(plan, 5, 0)
        else:
            cut(plan, 24, 2)

    # Traffic on every lane until the last reset is over
    for plan in case.lanes:
        traffic(plan, end)

    # One lane after the other, a reset with a full queue and a release on a falling rx edge
    start = max(plan.word for plan in case.lanes) + 60
    for plan in case.lanes:
        plan.line.add_idle_words(start + 160 * plan.lane - plan.word)
        exact_reset(case, plan)
    return case


def exact_reset(case, plan):
    """Lane reset asserted with a full queue and released on a falling rx edge.

    The waiting fifth descriptor must transfer at the third rising core_clk
    edge, and with TOLERANCE 0 the probe copies find only a delimiter that
    fills the word captured at rising rx edge FIRST_TAKEN_EDGE.
    """
    rng = case.rng
    lane = plan.lane
    switch = plan.word - 10
    case.write(lane, 0x03, 0, trigger_lane=lane, trigger=switch)
    plan.change(switch + 2, tolerance=0)

    # Fill the queue, then offer a fifth descriptor that waits for the reset
    trigger = plan.word + 30
    first = plan.reserve(trigger - 14, trigger - 16, trigger - 12, 6)
    case.block_link(plan.global_word(first), plan.global_word(trigger + 1))
    for index in range(5):
        offer_word = first + index
        target = trigger + 200 + 20 * index
        d = model.Descriptor(offer_word, rng.randrange(1024), target - offer_word + 1, 1, 40, rng.getrandbits(58))
        plan.add_descriptor(d, offer_word, 1, target)

    # Reset, and release it on a falling rx edge after word trigger + hold
    hold = 8
    case.resets.append((1, lane, trigger, hold, 4))
    first_taken = trigger + hold + FIRST_TAKEN_EDGE
    plan.resets.append(LaneReset(trigger + 1, first_taken))

    # Probe copies from the release, for a delimiter that fills the first word taken
    release = trigger + hold + 1
    plan.line.add_idle_words(release - plan.word + 1)
    placement = plan.burst(codewords=1, last_length=rng.randint(40, 80), errors=[rng.randint(0, 4)],
                           end_position=32, gap=0)
    if placement.delimiter_word != first_taken:
        raise RuntimeError(f"lane_reset lane {lane}: probe delimiter at word {placement.delimiter_word}, "
                           f"not {first_taken}")
    case.block_link(plan.global_word(release - 3), plan.global_word(release + 24))
    for copy in range(4):
        d = model.Descriptor(first_taken, placement.burst.onu_id, 0, 1, placement.burst.lengths[-1],
                             placement.burst.seed)
        plan.descriptors.append(dict(descriptor=d, trigger=release if copy == 0 else None, copies=48))
    plan.retire_words += [first_taken] * 4
    plan.line.add_idle_words(60)


def run_core_reset(seed):
    configs = lane_configs()
    case = Case("core_reset", seed, configs)
    case.startup()
    rng = case.rng
    cut = 1000
    hold = 30

    # Traffic before the reset, a six-codeword burst cut on every lane
    for plan in case.lanes:
        while plan.word < cut - 450:
            placement = plan.burst(codewords=3, errors=[rng.randint(0, 20) for _ in range(3)])
            plan.offer(placement)
        plan.line.add_idle_words(cut - 200 - plan.word)
        placement = plan.burst(codewords=6, errors=[rng.randint(0, 16) for _ in range(6)])
        plan.offer(placement)

    # A packet cut by the reset
    case.barrier()
    case.send(1, 0, command(1, 0, 0x01), trigger=cut - 40)
    case.resets.append((0, 0, cut - 1, hold, False))
    release = cut + hold

    # Held across the release: a stray data word, a descriptor for the still disabled lane 3
    case.send(0, 1, command(2, 0, 0x01), trigger=cut + 10)
    first = model.Descriptor(release, 99, 50, 1, 40, 3)
    case.lanes[3].add_descriptor(first, cut + 10, 1, cut + 10)
    case.block_link(cut - 4, release + 30)

    # Reconfigure lanes 0 to 3, lane 3 last
    reconfigure(case, cut, release, 60)

    # Clean traffic after the reset
    for plan in case.lanes:
        plan.line.add_idle_words(max(0, release + 70 - plan.word))
        while plan.word < release + 1200:
            placement = plan.burst(codewords=3, errors=[rng.randint(0, 20) for _ in range(3)])
            plan.offer(placement, lo=release + 66)
    return case


def run_overload(seed, words, storms=14, storm_words=160, cut_after=29, spacing=480):
    configs = lane_configs(tolerance=4)
    case = Case("overload", seed, configs)
    case.overload = True
    case.link_width = 1
    case.startup()
    rng = case.rng

    # Cut storms of header-only bursts with core resets
    # A storm leaves unchecked codewords queued behind decoded ones. They
    # leave in batches, one every three cycles, whenever the solver frees the
    # decoded codeword ahead of them, and one batch leaves about cut_after
    # words after the storm ends. The trigger lane turns with every reset, so
    # each reset falls about 0.8 core cycles later in its storm than the one
    # before, and some of them cut a batch.
    earliest = 0
    first = max(plan.word for plan in case.lanes) + 24
    for index in range(storms):
        start = first + index * spacing
        for plan in case.lanes:
            plan.line.add_idle_words(start - plan.word)
            while plan.word < start + storm_words:
                placement = plan.burst(codewords=1, last_length=36, errors=[0], gap=0)
                plan.offer(placement, lead=20, lo=earliest)
        trigger = start + storm_words + cut_after + index // LANES
        release = cut_and_read_back(case, index % LANES, trigger)
        earliest = release + 140

    # Overload from reset values
    start = earliest + 60
    for plan in case.lanes:
        plan.line.add_idle_words(start - plan.word)
        plan.line.add_idle(plan.lane * 7)
        while plan.word < start + words + words // 2:
            count = 1 if plan.word < start + words else rng.choice([1, 1, 2, 3])
            length = rng.choice([36, 36, 40, 40, 44, 64])
            placement = plan.burst(codewords=count, last_length=length,
                                   errors=[rng.randint(0, 16) for _ in range(count)], gap=rng.randint(0, 8))
            plan.offer(placement, lead=rng.randrange(12, 60), lo=earliest)
        for address in range(0x15, 0x1A):
            case.counter_modes[(plan.lane, address)] = 1
    return case


def cut_and_read_back(case, trigger_lane, trigger, hold=8):
    """Core reset after the trigger word, every counter read back as 0, then the lanes set up again."""
    cut = trigger + 1
    release = cut + hold
    case.resets.append((0, trigger_lane, trigger, hold, False))
    case.block_link(cut - 4, release + 30)
    for plan in case.lanes:
        plan.line.add_idle_words(max(0, release + 4 - plan.word))

    # Read the counters before the lanes are enabled
    for lane in range(LANES):
        for address in range(0x10, 0x1A):
            case.read(lane, address, 0, trigger_lane=trigger_lane, trigger=release + 2)

    # Restore the settings, which land within 130 words
    reconfigure(case, cut, release, 130)
    return release


def reconfigure(case, cut, release, settle):
    """Every lane's settings written again after a core reset, and taken by the model settle words after the
    release."""
    changes = {}
    for plan in case.lanes:
        case.configure(plan.lane, plan.config)
        changes[plan.lane] = [(release + settle, dict(enable=True, pattern=plan.config.pattern,
                                                      threshold=plan.config.threshold,
                                                      tolerance=plan.config.tolerance))]
    case.barrier()
    after_config = LaneConfig(enable=False, bypass=False, pattern=0, threshold=0, tolerance=0)
    case.core_resets.append((cut, release, after_config, changes))


def run_drop_markers(seed, rounds, storm=400):
    configs = lane_configs(tolerance=4)
    case = Case("drop_markers", seed, configs)
    case.overload = True
    case.merged_wanted = 1
    case.link_width = 1
    case.startup()
    rng = case.rng
    earliest = [0] * LANES

    # Short bursts with no guard fill the slots, so the first codeword of the
    # long burst after them is often dropped. One lane a round is then reset
    # early in the second codeword, and a drop marker still waiting behind
    # older codewords must merge into the abort marker.
    for index in range(rounds):
        cut_lane = index % LANES
        for plan in case.lanes:
            storm_end = plan.word + storm
            while plan.word < storm_end:
                placement = plan.burst(codewords=1, last_length=rng.choice([36, 36, 40]),
                                       errors=[rng.randint(0, 16)], gap=rng.randint(0, 8))
                plan.offer(placement, lead=rng.randrange(12, 60), lo=earliest[plan.lane])
            long_burst = plan.burst(codewords=5, last_length=40, errors=[rng.randint(0, 16) for _ in range(5)],
                                    gap=rng.randint(0, 8))
            plan.offer(long_burst, lead=rng.randrange(12, 60))
            if plan.lane == cut_lane:
                hold = 24
                trigger = long_burst.delimiter_word + 1 + 62 + rng.randint(4, 20)
                case.resets.append((1, plan.lane, trigger, hold, 0))
                plan.resets.append(LaneReset(trigger + 1, trigger + hold + 1))
                plan.line.add_idle_words(trigger + hold + 40 - plan.word)
                earliest[plan.lane] = trigger + hold + 12
            else:
                plan.idle_words(rng.randint(20, 60))
    for plan in case.lanes:
        for address in range(0x15, 0x1A):
            case.counter_modes[(plan.lane, address)] = 1
    return case


def run_solver_queue(seed, rounds, skews=(2, 3, 4)):
    case = Case("solver_queue", seed, lane_configs())
    case.startup()
    rng = case.rng
    start = max(plan.word for plan in case.lanes) + 20

    # Two lanes end a full codeword together, so the solver runs one and
    # holds the other. A third lane ends its own full codeword a few words
    # later and waits about one solve, so its short last codeword reaches the
    # syndrome queue close to the cycle in which the solver takes the head.
    for index in range(rounds):
        subject = index % LANES
        others = [n for n in range(LANES) if n != subject]
        idle_lane = others[(index // LANES) % 3]
        codewords = 3 if index % 7 == 6 else 2
        for plan in case.lanes:
            if plan.lane == idle_lane:
                continue
            shift = rng.choice(skews) if plan.lane == subject else 0
            plan.line.add_idle_words(max(0, start + shift - plan.word))
            last = rng.randint(33, 40)
            errors = [rng.randint(0, 16) for _ in range(codewords - 1)] + [rng.randint(0, 8)]
            placement = plan.burst(codewords=codewords, last_length=last, errors=errors, gap=rng.randint(0, 31))
            plan.offer(placement, lead=rng.randrange(24, 80))
        start = max(plan.word for plan in case.lanes) + GUARD_BITS // 32 + 2
    return case


def run_config(seed):
    configs = lane_configs()
    case = Case("config", seed, configs)
    rng = case.rng

    # Every register written and read back, with stray bits set
    for lane in range(LANES):
        for address in (0x00, 0x01, 0x02, 0x03):
            for value in (0xFFFFFFFF, 0x55555555 << (lane & 1), rng.getrandbits(32)):
                case.write(lane, address, value)
                case.read(lane, address, value & MASKS[address])
        for address in range(0x10, 0x1A):
            case.write(lane, address, rng.getrandbits(32), readback=0)
        for address in (0x04, 0x0F, 0x1A, 0x80, 0xFF):
            case.write(lane, address, rng.getrandbits(32), readback=0)
            case.read(lane, address, 0)
    case.read(2, 0x01, None, junk=0xABCDE)
    case.barrier()

    # Malformed packets, each followed by a good read
    bad = [
        [(1, 1, command(1, 0, 0x01))],
        [(1, 0, command(1, 0, 0x01)), (0, 0, 0x11111111), (0, 1, 0x22222222)],
        [(1, 0, command(2, 1, 0x02)), (0, 1, 0x33333333)],
        [(1, 1, command(0, 1, 0x02))],
        [(1, 0, command(3, 2, 0x01)), (0, 1, 0x44444444)],
        [(0, 1, command(2, 3, 0x01))],
        [(0, 0, 0x55555555), (0, 1, 0x66666666)],
    ]
    for packet in bad:
        for first, last, data in packet:
            case.send(first, last, data)
        case.read((packet[0][2] >> 28) & 3, packet[0][2] & 0xFF)
    # A write cut by a new first word: only the read answers
    case.send(1, 0, command(1, 1, 0x03))
    case.read(1, 0x03)
    case.pause(5)
    case.send(0, 1, 0x77777777)
    case.read(1, 0x03)
    case.barrier()

    # Lane configuration for traffic
    for plan in case.lanes:
        case.configure(plan.lane, plan.config)
    case.barrier()

    # Response backpressure
    case.hold_ready(40)
    for lane in range(LANES):
        case.read(lane, 0x02)
    case.barrier()
    case.hold_ready(7)
    case.read(0, 0x01)
    case.hold_ready(3)
    case.write(1, 0x03, 6)
    case.barrier()

    # Traffic once the register tests are over
    for plan in case.lanes:
        plan.idle_words(700)
        for index in range(2):
            placement = plan.burst(codewords=2, errors=[rng.randint(0, 20), rng.randint(0, 20)])
            plan.offer(placement)

    # Writes during traffic: lane 1 changes its delimiter, lane 2 is disabled mid-burst
    lane1, lane2, lane3 = case.lanes[1], case.lanes[2], case.lanes[3]
    lane1.idle_words(60)
    switch = lane1.word - 30
    case.write(1, 0x01, OTHER_DELIMITER, trigger_lane=1, trigger=switch)
    lane1.change(switch + 2, pattern=OTHER_DELIMITER)
    for index in range(2):
        placement = lane1.burst(codewords=2, errors=[rng.randint(0, 16), rng.randint(0, 16)],
                                delimiter=OTHER_DELIMITER)
        lane1.offer(placement, lo=switch + 6)

    placement = lane2.burst(codewords=4, errors=[rng.randint(0, 16) for _ in range(4)])
    lane2.offer(placement)
    disable = placement.delimiter_word + 60
    case.write(2, 0x00, 0, trigger_lane=2, trigger=disable)
    lane2.change(disable + 2, enable=False)
    silent = model.Descriptor(0, 12, 40, 1, 40, 7)
    silent.offer_word = case.reserve(disable + 20, disable + 12, disable + 60, 2)
    lane2.add_descriptor(silent, silent.offer_word, 1, silent.offer_word)
    enable = disable + 200
    case.write(2, 0x00, 1, trigger_lane=2, trigger=enable)
    lane2.change(enable + 2, enable=True)
    lane2.line.add_idle_words(max(0, enable + 40 - lane2.word))
    placement = lane2.burst(codewords=2, errors=[3, 3])
    lane2.offer(placement, lo=enable + 8)

    # Counter reads during traffic
    case.read(3, 0x14, None, trigger_lane=3, trigger=lane3.word - 10)
    for index in range(2):
        placement = lane3.burst(codewords=2, errors=[rng.randint(0, 16), rng.randint(0, 16)])
        lane3.offer(placement)
    case.read(3, 0x10, None, trigger_lane=3, trigger=lane3.word - 100)

    # Disable every lane, offer eight descriptors to each, then enable again
    quiet = max(plan.word for plan in case.lanes) + 40
    for plan in case.lanes:
        case.write(plan.lane, 0x00, 0, trigger=quiet)
        plan.change(quiet + 20, enable=False)
    for plan in case.lanes:
        plan.line.add_idle_words(max(0, quiet + 160 - plan.word))
        offer_word = plan.reserve(quiet + 40 + 8 * plan.lane, quiet + 30, quiet + 90, 4)
        d = model.Descriptor(offer_word, rng.randrange(1024), 30, 1, 40, rng.getrandbits(58))
        for copy in range(8):
            plan.descriptors.append(dict(descriptor=d, trigger=offer_word if copy == 0 else None, copies=8,
                                         at_once=True))
            plan.retire_words.append(offer_word)
    for plan in case.lanes:
        case.write(plan.lane, 0x00, 1, trigger=quiet + 100)
        plan.change(quiet + 120, enable=True)
    for plan in case.lanes:
        placement = plan.burst(codewords=2, last_length=rng.randint(40, FULL), errors=[rng.randint(0, 16), 5],
                               delimiter=case.registers.get((plan.lane, 0x01), plan.config.pattern))
        plan.offer(placement, lo=quiet + 130)
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--workload-words", type=int, default=5000)
    parser.add_argument("--overload-words", type=int, default=1500)
    parser.add_argument("--solver-rounds", type=int, default=100)
    args = parser.parse_args()

    builders = {
        "workload": lambda: run_workload(101, args.workload_words),
        "short_codewords": lambda: run_short_codewords(102),
        "uncorrectable": lambda: run_uncorrectable(103),
        "windows": lambda: run_windows(104),
        "delimiters": lambda: run_delimiters(105),
        "bypass": lambda: run_bypass(106),
        "lane_reset": lambda: run_lane_reset(107),
        "core_reset": lambda: run_core_reset(108),
        "overload": lambda: run_overload(109, args.overload_words),
        "config": lambda: run_config(110),
        "solver_queue": lambda: run_solver_queue(111, args.solver_rounds),
        "drop_markers": lambda: run_drop_markers(116, 12),
    }
    out_dir = pathlib.Path(args.out)
    for name in args.runs:
        print(f"generating {name}")
        emit(builders[name](), out_dir)


if __name__ == "__main__":
    main()
