#!/usr/bin/env python3
import copy
import math
import sys
from pathlib import Path

import numpy as np

from ble_model import (
    BUDGET, CARRIERS, CTRL, GROUP_SIZE, ID, INC, LONGEST, LOOP_CYCLES, MAP_BITS, MARGIN, MASK, NO_KEY,
    POWER, REQ, SEARCH_CYCLES, SEQ, SMOOTH, STATUS, STEP_LIMIT, STEPS, Engine, ModelError, beat_line,
    check_script, end_line, format_script, pack_channel, read_line, wait_line, wait_map_line,
    word_line, write_line,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
SCRIPT_LIMIT = 65536
CARRIER_SPACING = 24.414e3
FIRST_FREQUENCY = 1.8e6
FULL_SCALE = 2047


class PowerlineChannel:
    """Noise-whitened 2x2 multipath channel over the 4,096-carrier band."""

    def __init__(self, seed, paths=5, tilt_db=24.0, peak=1950):
        rng = np.random.default_rng(seed)
        self.delays = np.sort(np.concatenate([[0.0], rng.uniform(0.15e-6, 2.5e-6, paths - 1)]))
        amplitude = np.concatenate([[1.0], rng.uniform(0.2, 0.7, paths - 1)])
        phase = np.exp(1j * rng.uniform(0.0, 2.0 * np.pi, (paths, 2, 2)))
        coupling = np.where(np.eye(2, dtype=bool), 1.0, rng.uniform(0.3, 0.9, (paths, 2, 2)))
        gains = amplitude[:, None, None] * phase * coupling

        # a branch reflection against the direct path notches both streams at once
        self.delays = np.append(self.delays, rng.uniform(0.4e-6, 0.8e-6))
        self.gains = np.concatenate([gains, -0.85 * gains[:1]])
        self.tilt_db = tilt_db
        nominal = self.response(np.arange(4096))
        self.scale = peak / np.abs(np.stack([nominal.real, nominal.imag])).max()

    def response(self, index, drift=None):
        frequency = FIRST_FREQUENCY + index * CARRIER_SPACING
        gains = self.gains if drift is None else self.gains * drift
        matrix = np.zeros((len(index), 2, 2), dtype=complex)
        for gain, delay in zip(gains, self.delays):
            # longer echoes lose more at high frequency
            loss = np.exp(-6e-3 * frequency * delay)
            matrix += gain[None] * (loss * np.exp(-2j * np.pi * frequency * delay))[:, None, None]
        span = CARRIER_SPACING * 4095
        envelope = 10 ** (-self.tilt_db * (frequency - FIRST_FREQUENCY) / span / 20)
        return matrix * envelope[:, None, None]

    def estimate(self, carriers, stride=1, seed=None, drift=0.0, noise=0.0):
        """Quantized estimate, optionally with drifted path gains and estimation noise."""
        if (drift or noise) and seed is None:
            raise ModelError("a perturbed estimate needs its own seed")
        index = np.arange(carriers) * stride
        gains_drift = None
        rng = np.random.default_rng(seed)
        if drift:
            gains_drift = 1 + drift * (rng.standard_normal(self.gains.shape)
                                       + 1j * rng.standard_normal(self.gains.shape))
        matrix = self.response(index, gains_drift)
        if noise:
            level = noise * np.sqrt(np.mean(np.abs(matrix) ** 2))
            matrix = matrix + level * (rng.standard_normal(matrix.shape)
                                       + 1j * rng.standard_normal(matrix.shape)) / np.sqrt(2)
        matrix = matrix * self.scale
        fields = np.rint(np.stack([
            matrix[:, 0, 0].real, matrix[:, 0, 0].imag, matrix[:, 0, 1].real, matrix[:, 0, 1].imag,
            matrix[:, 1, 0].real, matrix[:, 1, 0].imag, matrix[:, 1, 1].real, matrix[:, 1, 1].imag,
        ], axis=1)).astype(np.int64)
        if np.abs(fields).max() > FULL_SCALE:
            raise ModelError("channel estimate overflows 12 bits")
        return fields


class StepEngine(Engine):
    """Model that also lists the group of every step that moved a bit, map by map."""

    def __init__(self):
        self.picks = []
        super().__init__()

    def winner(self, groups):
        group, key = super().winner(groups)
        if key != NO_KEY:
            self.picks.append(group)
        return group, key

    def load(self, config, summary):
        # only the last pick of the adding phase can fail its budget test
        self.picks = []
        super().load(config, summary)
        summary["step_groups"] = self.picks[:summary["steps"]]


class CaseScript:
    def __init__(self, name):
        self.name = name
        self.engine = StepEngine()
        self.lines = []

    def write(self, address, data):
        self.engine.write(address, data)
        self.lines.append(write_line(address, data))

    def read(self, address, mask=None):
        value, known = self.engine.read(address)
        mask = known if mask is None else mask
        if mask & ~known:
            raise ModelError(f"{self.name}: read of 0x{address:03x} compares open bits")
        self.lines.append(read_line(address, value, mask))

    def wait(self, cycles):
        self.engine.wait(cycles)
        self.lines.append(wait_line(cycles))

    def wait_map(self):
        self.engine.wait_map()
        self.lines.append(wait_map_line())

    def beat(self, fields, last):
        data = pack_channel(fields)
        words = self.engine.beat(data, last)
        self.lines.append(beat_line(data, last))
        self.lines += [word_line(*word) for word in words]

    def estimate(self, fields, last_at=None, extra=None):
        """Send beats, with ch_last on beat last_at (default the final one).

        With extra, the final beat goes without ch_last and the extra beats
        follow, the last of them with ch_last.
        """
        last_at = len(fields) - 1 if last_at is None else last_at
        for position, row in enumerate(fields[:last_at + 1]):
            self.beat(row, position == last_at and extra is None)
        if extra is not None:
            for position, row in enumerate(extra):
                self.beat(row, position == len(extra) - 1)

    def map_results(self):
        self.wait_map()
        self.read(STATUS, 0x3B)
        self.read(SEQ)
        self.read(STEPS)
        self.read(LOOP_CYCLES)
        self.read(LONGEST)
        self.read(POWER)
        self.read(SEARCH_CYCLES, 0)
        self.read(MAP_BITS)
        self.read(ID)

    def save(self, folder):
        self.lines.append(end_line())
        if len(self.lines) >= SCRIPT_LIMIT:
            raise ModelError(f"{self.name}: {len(self.lines)} lines exceed the bench's script size")
        problems = check_script(self.lines)
        if problems:
            raise ModelError(f"{self.name}: replay disagrees: {problems[:3]}")
        (folder / f"{self.name}.hex").write_text(format_script(self.lines))
        return self.engine.maps


def mask_word(levels):
    return sum((level & 0xFF) << (8 * position) for position, level in enumerate(levels))


def write_mask(case, levels):
    for word in range(16):
        case.write(MASK + word, mask_word(levels[4 * word:4 * word + 4]))


def workload():
    case = CaseScript("workload")
    channel = PowerlineChannel(seed=101)

    # map 1, reset configuration
    case.estimate(channel.estimate(4096))
    case.map_results()

    # map 2, drifted channel with a raised mask on the top segment
    case.write(MASK + 15, mask_word([0, 0, 0, 32]))
    case.write(STEP_LIMIT, 24)
    case.write(CTRL, 1)
    case.estimate(channel.estimate(4096, seed=102, drift=0.01, noise=0.01))
    case.map_results()

    # map 3, fewer carriers on a flatter line, with a budget that forces removal in every block
    line = PowerlineChannel(seed=106, tilt_db=12.0)
    case.write(CARRIERS, 4072)
    case.write(BUDGET, 1_100_000)
    case.write(STEP_LIMIT, 0xFFFF)
    case.write(CTRL, 1)
    case.read(CTRL)
    case.estimate(line.estimate(4072, seed=107, drift=0.01, noise=0.01))
    case.map_results()
    require_every_block(case)
    return case


def require_every_block(case):
    """Each block minimum of the loader must win a step of the last map."""
    summary = case.engine.maps[-1]
    blocks = -(-summary["carriers"] // 32)
    stepped = {group // 4 for group in summary["step_groups"]}
    missing = sorted(set(range(blocks)) - stepped)
    if missing:
        raise ModelError(f"{case.name}: blocks {missing[:8]} win no step in map {summary['sequence']}")


def groups():
    case = CaseScript("groups")
    channel = PowerlineChannel(seed=201)

    case.write(CARRIERS, 1000)
    case.write(CTRL, 1)
    case.estimate(channel.estimate(1000, stride=4))
    case.map_results()

    case.write(CARRIERS, 2048)
    case.write(GROUP_SIZE, 16)
    case.write(CTRL, 1)
    case.estimate(channel.estimate(2048, stride=2, seed=202, noise=0.01))
    case.map_results()

    case.write(GROUP_SIZE, 7)
    case.write(CTRL, 1)
    case.estimate(channel.estimate(2048, stride=2, seed=203, drift=0.01, noise=0.01))
    case.map_results()

    # clamped on load to 1,000 carriers and groups of 16
    case.write(CARRIERS, 1006)
    case.write(GROUP_SIZE, 23)
    case.write(CTRL, 1)
    case.read(CARRIERS)
    case.read(GROUP_SIZE)
    case.estimate(channel.estimate(1000, stride=4, seed=204, noise=0.01))
    case.map_results()
    return case


def budget():
    case = CaseScript("budget")
    channel = PowerlineChannel(seed=301)

    # segments 0 to 3: raised, nominal, notched, lowered
    case.write(CARRIERS, 256)
    case.write(MASK, mask_word([40, 0, -128, -24]))
    case.write(STEP_LIMIT, 0)
    case.write(CTRL, 1)
    case.estimate(channel.estimate(256, stride=16, seed=302, noise=0.01))
    case.map_results()

    case.write(STEP_LIMIT, 1)
    case.write(CTRL, 1)
    case.estimate(channel.estimate(256, stride=16, seed=303, noise=0.01))
    case.map_results()

    case.write(STEP_LIMIT, 0xFFFF)
    case.write(BUDGET, 70_000)
    case.write(CTRL, 1)
    case.estimate(channel.estimate(256, stride=16, seed=304, noise=0.01))
    case.map_results()

    # over budget from the initial pass
    case.write(BUDGET, 8_000)
    case.write(CTRL, 1)
    case.estimate(channel.estimate(256, stride=16, seed=305, noise=0.01))
    case.map_results()

    case.write(BUDGET, 0)
    case.write(CTRL, 1)
    case.estimate(channel.estimate(256, stride=16, seed=306, noise=0.01))
    case.map_results()
    return case


def commit():
    case = CaseScript("commit")
    channel = PowerlineChannel(seed=401)

    # reset values
    for address in (ID, CTRL, STATUS, CARRIERS, GROUP_SIZE, MARGIN, BUDGET, STEP_LIMIT, SMOOTH):
        case.read(address)
    for offset in range(16):
        case.read(REQ + offset)
        case.read(INC + offset)
        case.read(MASK + offset)
    for address in (SEQ, STEPS, LOOP_CYCLES, LONGEST, POWER, SEARCH_CYCLES, 0x003, 0x016, 0x050, 0x086, 0xFFF):
        case.read(address)

    # configuration Z loads with map 0
    case.write(CARRIERS, 64)
    case.write(MARGIN, 4)
    case.write(CTRL, 1)
    case.read(CTRL)
    case.estimate(channel.estimate(64, stride=64))
    case.map_results()
    case.read(CTRL)

    # A committed, then half of B clears COMMIT, so map 1 keeps Z
    case.write(CARRIERS, 128)
    case.write(GROUP_SIZE, 2)
    case.write(MARGIN, 10)
    case.write(SMOOTH, 1)
    case.write(CTRL, 1)
    case.read(CTRL)
    case.write(CARRIERS, 192)
    case.write(GROUP_SIZE, 5)
    case.read(CTRL)
    case.read(CARRIERS)
    case.estimate(channel.estimate(64, stride=64, seed=402, noise=0.01))
    case.map_results()

    # rest of B, committed for map 2
    case.write(MARGIN, 20)
    case.write(SMOOTH, 2)
    case.write(REQ + 3, 90)
    case.write(INC + 2, 80)
    case.write(CTRL, 1)
    case.read(CTRL)
    case.estimate(channel.estimate(192, stride=21, seed=403, noise=0.01))
    case.map_results()

    # B' loads at the first beat of map 3, C is written after it
    case.write(MARGIN, 12)
    case.write(CTRL, 1)
    fields = channel.estimate(192, stride=21, seed=404, noise=0.01)
    case.beat(fields[0], False)
    case.write(CARRIERS, 96)
    case.write(GROUP_SIZE, 3)
    case.write(MARGIN, 0)
    case.write(SMOOTH, 0)
    case.write(CTRL, 1)
    case.read(CTRL)
    for position, row in enumerate(fields[1:], start=1):
        case.beat(row, position == len(fields) - 1)
    case.map_results()
    case.read(CTRL)

    case.estimate(channel.estimate(96, stride=42, seed=405, noise=0.01))
    case.map_results()
    case.read(CTRL)
    return case


def framing():
    case = CaseScript("framing")
    channel = PowerlineChannel(seed=501)
    other = PowerlineChannel(seed=509)

    case.write(CARRIERS, 64)
    case.write(CTRL, 1)
    case.estimate(channel.estimate(64, stride=64))
    case.map_results()

    # early ch_last on beats 19, 0 and N - 2
    case.estimate(other.estimate(64, stride=64), last_at=19)
    case.wait(64)
    case.read(STATUS, 0x3)
    case.read(MAP_BITS)
    case.estimate(other.estimate(64, stride=64, seed=502), last_at=0)
    case.estimate(other.estimate(64, stride=64, seed=503), last_at=62)
    case.estimate(channel.estimate(64, stride=64, seed=504, noise=0.01))
    case.map_results()

    case.write(STATUS, 1)
    case.read(STATUS, 0x3)

    # missing ch_last, then 100 beats discarded through the next ch_last
    case.estimate(other.estimate(64, stride=64, seed=505),
                  extra=other.estimate(100, stride=40, seed=506))
    case.wait(64)
    case.read(STATUS, 0x3)
    case.read(MAP_BITS)
    case.write(STATUS, 1)
    case.read(STATUS, 0x3)
    case.estimate(channel.estimate(64, stride=64, seed=507, noise=0.01))
    case.map_results()

    # missing ch_last with ch_last on the very next beat
    case.estimate(other.estimate(64, stride=64, seed=510),
                  extra=other.estimate(1, seed=511))
    case.wait(64)
    case.read(STATUS, 0x3)
    case.estimate(channel.estimate(64, stride=64, seed=512, noise=0.01))
    case.map_results()

    case.estimate(channel.estimate(64, stride=64, seed=508, noise=0.01))
    case.map_results()
    return case


def short():
    case = CaseScript("short")
    channel = PowerlineChannel(seed=601)
    case.write(CARRIERS, 64)
    case.write(CTRL, 1)
    case.estimate(channel.estimate(64, stride=64))
    case.map_results()
    case.estimate(channel.estimate(64, stride=64, seed=602, drift=0.01, noise=0.01))
    case.map_results()
    return case


def one_group():
    case = CaseScript("one_group")
    first = PowerlineChannel(seed=801)
    second = PowerlineChannel(seed=802)

    # N = 8 is a single group, whose re-evaluation waits only for its own winner
    case.write(CARRIERS, 8)
    case.write(CTRL, 1)
    case.estimate(first.estimate(8, stride=512))
    case.map_results()
    case.estimate(second.estimate(8, stride=512, seed=803, noise=0.01))
    case.map_results()
    require_new_winners(case)
    return case


def require_new_winners(case):
    """Each map's winner must differ from the one before it, and the first from entry 0."""
    previous = 0
    for summary in case.engine.maps:
        winner = summary["winners"][0]
        if winner == previous:
            raise ModelError(f"{case.name}: map {summary['sequence']} keeps winner {winner}")
        previous = winner


def random_case():
    case = CaseScript("random")
    rng = np.random.default_rng(701)
    channel = PowerlineChannel(seed=702)

    gap = int(rng.integers(24, 121))
    req = [0] + [round(16 * math.log2(2 ** b - 1)) + gap for b in range(1, 16)]
    inc = [16 * b + gap for b in range(15)] + [0]
    levels = [int(level) for level in rng.integers(-40, 61, 64)]
    carriers = int(rng.integers(32, 257)) * 8
    for segment in rng.choice(-(-carriers // 64), 2, replace=False):
        levels[segment] = -128
    stride = 4096 // carriers
    settings = {
        CARRIERS: carriers + int(rng.integers(0, 8)),
        GROUP_SIZE: int(rng.integers(1, 17)),
        MARGIN: int(rng.integers(0, 49)),
        BUDGET: int(rng.integers(carriers * 2 * 64, carriers * 2 * 256)),
        STEP_LIMIT: int(rng.integers(100, 2000)),
        SMOOTH: int(rng.integers(0, 8)),
    }
    for address, value in settings.items():
        case.write(address, value)
    for b in range(1, 16):
        case.write(REQ + b, req[b])
    for b in range(15):
        case.write(INC + b, inc[b])
    write_mask(case, levels)
    case.write(CTRL, 1)

    case.estimate(channel.estimate(carriers, stride=stride))
    case.map_results()
    case.estimate(channel.estimate(carriers, stride=stride, seed=703, drift=0.02, noise=0.02))
    case.map_results()
    return case


def sizes():
    case = CaseScript("sizes")
    channel = PowerlineChannel(seed=901)

    # N not a multiple of S, S above N, S = 1, and a clamped pair (45, 29) that loads as (40, 16)
    shapes = ((8, 3), (16, 3), (104, 3), (8, 5), (24, 5), (32, 5), (16, 7), (48, 7), (8, 13), (24, 13),
              (40, 13), (200, 13), (8, 16), (8, 9), (16, 15), (32, 11), (64, 6), (48, 14), (24, 1),
              (45, 29))
    for number, (written, size) in enumerate(shapes):
        carriers = written - written % 8
        case.write(CARRIERS, written)
        case.write(GROUP_SIZE, size)
        case.write(CTRL, 1)
        case.estimate(channel.estimate(carriers, stride=1024 // carriers, seed=910 + number, noise=0.02))
        case.map_results()
        require_loaded_last_group(case)
    return case


def require_loaded_last_group(case):
    """The last group must carry bits, so that its own carrier count shows in MAP_BITS."""
    summary = case.engine.maps[-1]
    carriers, size = summary["carriers"], summary["group_size"]
    last = size * ((carriers - 1) // size)
    if not case.engine.bits.read(slice(last, carriers)).min(axis=0).any():
        raise ModelError(f"{case.name}: map {summary['sequence']} has no bits in its last group")


def full_load():
    case = CaseScript("full")
    channel = PowerlineChannel(seed=951)

    # REQ at 0 lets any stream carry 15 bits, which gives the largest MAP_BITS
    for b in range(1, 16):
        case.write(REQ + b, 0)
    case.write(BUDGET, 0xFFFFFFFF)
    case.write(GROUP_SIZE, 13)
    case.write(CTRL, 1)
    case.estimate(channel.estimate(4096, seed=952, noise=0.01))
    case.map_results()
    if case.engine.maps[-1]["map_bits"] != 4096 * 30:
        raise ModelError(f"{case.name}: MAP_BITS {case.engine.maps[-1]['map_bits']} is not 122,880")
    return case


def timing():
    case = CaseScript("timing")
    channel = PowerlineChannel(seed=971)

    # 24 maps of 8 carriers, each with a MAP_BITS that differs from the one before
    case.write(CARRIERS, 8)
    previous = 0
    seed = 972
    for number in range(24):
        size = 1 + (5 * number) % 16
        while True:
            fields = channel.estimate(8, stride=128, seed=seed, drift=0.05, noise=0.05)
            seed += 1
            trial = copy.deepcopy(case.engine)
            trial.write(GROUP_SIZE, size)
            trial.write(CTRL, 1)
            for position, row in enumerate(fields):
                trial.beat(pack_channel(row), position == 7)
            if trial.maps[-1]["map_bits"] != previous:
                break
        case.write(GROUP_SIZE, size)
        case.write(CTRL, 1)
        case.estimate(fields)
        case.map_results()
        previous = case.engine.maps[-1]["map_bits"]
    require_new_map_bits(case)
    return case


def require_new_map_bits(case):
    """Each map's MAP_BITS must differ from the one before it, and the first from 0."""
    previous = 0
    for summary in case.engine.maps:
        if summary["map_bits"] == previous:
            raise ModelError(f"{case.name}: map {summary['sequence']} keeps MAP_BITS {previous}")
        previous = summary["map_bits"]


def sticky():
    case = CaseScript("sticky")
    channel = PowerlineChannel(seed=1101)
    other = PowerlineChannel(seed=1109)

    # a raised mask on segment 0 leaves adding steps for the limit to cut
    case.write(CARRIERS, 64)
    case.write(MASK, mask_word([16, 0, 0, 0]))
    case.write(STEP_LIMIT, 2)
    case.write(CTRL, 1)
    case.read(STATUS)
    case.estimate(channel.estimate(64, stride=64))
    case.map_results()

    # bit 5 clears the flag and leaves STATUS[3]
    case.write(STATUS, 0x20)
    case.read(STATUS)

    # maps 1 and 2 back to back, both cut short
    case.estimate(channel.estimate(64, stride=64, seed=1102, noise=0.01))
    case.estimate(channel.estimate(64, stride=64, seed=1103, noise=0.01))
    case.map_results()
    case.write(STATUS, 0x20)
    case.read(STATUS)

    # Map 3 is cut short and map 4 is not. The new step limit is committed after map 3's first beat, so map 4
    # loads it and no register access falls between the two maps.
    fields = channel.estimate(64, stride=64, seed=1104, noise=0.01)
    case.beat(fields[0], False)
    case.write(STEP_LIMIT, 0xFFFF)
    case.write(CTRL, 1)
    for position, row in enumerate(fields[1:], start=1):
        case.beat(row, position == len(fields) - 1)
    case.estimate(channel.estimate(64, stride=64, seed=1105, noise=0.01))
    case.map_results()

    # cleared, and not set again by a map that ends its adding early
    case.write(STATUS, 0x20)
    case.read(STATUS)
    case.estimate(channel.estimate(64, stride=64, seed=1106, noise=0.01))
    case.map_results()

    # bits 0 and 5 clear alone
    case.write(STEP_LIMIT, 2)
    case.write(CTRL, 1)
    case.estimate(channel.estimate(64, stride=64, seed=1107, noise=0.01))
    case.map_results()
    case.estimate(other.estimate(64, stride=64), last_at=19)
    case.wait(64)
    case.read(STATUS)
    case.write(STATUS, 0x01)
    case.read(STATUS)
    case.estimate(other.estimate(64, stride=64, seed=1110), last_at=5)
    case.wait(64)
    case.write(STATUS, 0x20)
    case.read(STATUS)
    case.write(STATUS, 0xFFFFFFDE)
    case.read(STATUS)
    case.estimate(channel.estimate(64, stride=64, seed=1108, noise=0.01))
    case.map_results()
    case.write(STATUS, 0x21)
    case.read(STATUS)
    require_limits(case, (1, 1, 1, 1, 0, 0, 1, 1))
    return case


def require_limits(case, pattern):
    """The step limit must end the adding of exactly the maps that the pattern marks."""
    found = tuple(int(summary["limit_hit"]) for summary in case.engine.maps)
    if found != pattern:
        raise ModelError(f"{case.name}: step limit ends maps {found}, not {pattern}")


def describe(name, maps):
    rows = []
    for summary in maps:
        changed = summary["changed_groups"]
        rows.append(
            f"  map {summary['sequence']}: N {summary['carriers']} S {summary['group_size']} "
            f"words {summary['words']} history {int(summary['history'])} "
            f"changed {'-' if changed is None else changed}/{summary['carriers'] // 8} "
            f"removal {summary['removal_steps']} adding {summary['adding_steps']} "
            f"removed {int(summary['removed'])} limit {int(summary['limit_hit'])} "
            f"power {summary['initial_power']} -> {summary['power']} budget {summary['budget']} "
            f"blocks {len({group // 4 for group in summary['step_groups']})} "
            f"framing {int(summary['error_since_map'])} bits {summary['map_bits']} "
            f"sticky {int(summary['limit_sticky'])}")
    return f"{name}: {len(maps)} maps\n" + "\n".join(rows)


BUILDERS = (workload, groups, budget, commit, framing, short, random_case, one_group, sizes, full_load, timing,
            sticky)


def generate(folder):
    folder.mkdir(parents=True, exist_ok=True)
    return [(case.name, case.save(folder)) for case in (build() for build in BUILDERS)]


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else CASES
    for name, maps in generate(folder):
        print(describe(name, maps))
    return 0


if __name__ == "__main__":
    sys.exit(main())
