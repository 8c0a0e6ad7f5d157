import math
import sys
import tempfile
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ble_model as bm  # noqa: E402
import gen_cases  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = ("workload", "groups", "budget", "commit", "framing", "short", "random", "sizes", "full", "timing",
              "sticky")


def round_away(x):
    return int(math.copysign(math.floor(abs(x) + 0.5), x))


def log_table_errors(table):
    return [m for m in range(64) if table[m] != round_away(64 * math.log2(1 + (2 * m + 1) / 128))]


def exp_table_errors(table):
    return [f for f in range(16) if table[f] != round_away(256 * 2 ** (f / 16))]


def codebook_errors(book):
    errors = []
    for entry, coefficients in enumerate(book):
        q = (entry >> 2) * math.pi / 8
        f = (entry & 3) * math.pi / 4
        if q == 0:
            f = 0
        want = (round_away(1024 * math.cos(q) ** 2), round_away(1024 * math.sin(q) ** 2),
                round_away(1024 * math.sin(2 * q) * math.cos(f)),
                round_away(1024 * math.sin(2 * q) * math.sin(f)))
        if tuple(coefficients) != want:
            errors.append(entry)
    return errors


def run_lines(engine, rows, last_at=None):
    last_at = len(rows) - 1 if last_at is None else last_at
    words = []
    for position, row in enumerate(rows[:last_at + 1]):
        words += engine.beat(bm.pack_channel(row), position == last_at)
    return words


def flat_channel(carriers, gain=256):
    rows = np.zeros((carriers, 8), dtype=np.int64)
    rows[:, 0] = gain
    rows[:, 6] = gain
    return rows


# tables

def test_log_table():
    assert log_table_errors(bm.TLOG) == []
    wrong = list(bm.TLOG)
    wrong[37] += 1
    assert log_table_errors(wrong) == [37]


def test_exp_table():
    assert exp_table_errors(bm.EXP) == []
    wrong = list(bm.EXP)
    wrong[9] = 377
    assert exp_table_errors(wrong) == [9]


def test_codebook():
    assert codebook_errors(bm.CODEBOOK) == []
    wrong = [list(entry) for entry in bm.CODEBOOK]
    wrong[7][2] = 512
    assert codebook_errors(wrong) == [7]


def test_reset_tables():
    assert bm.REQ_RESET[1:] == tuple(round_away(16 * math.log2(2 ** b - 1)) + 56 for b in range(1, 16))
    assert bm.INC_RESET[:15] == tuple(16 * b + 56 for b in range(15))
    assert bm.ID_VALUE == 0x424CE022


# arithmetic

def test_log_values():
    assert bm.log2_fixed(0) == 0
    assert bm.log2_fixed(1) == 1
    assert bm.log2_fixed(2 ** 20) == 64 * 20 + 1
    assert bm.log2_fixed(3) == 64 + bm.TLOG[32]
    assert bm.log2_fixed(2 ** 38 - 1) <= 2560
    rng = np.random.default_rng(1)
    values = np.concatenate([np.arange(0, 5000), rng.integers(1, 2 ** 38, 20000)])
    assert bm.log2_fixed_array(values).tolist() == [bm.log2_fixed(int(x)) for x in values]
    for x in rng.integers(1, 2 ** 38, 200):
        assert abs(bm.log2_fixed(int(x)) - 64 * math.log2(int(x))) <= 1.5


def test_power_values():
    assert bm.power_term(0) == 256
    assert bm.power_term(16) == 512
    assert bm.power_term(-16) == 128
    assert bm.power_term(-19) == 450 >> 2
    assert bm.power_term(127) == 490 << 7
    assert bm.power_term(1000) == 490 << 7
    assert bm.power_term(-512) == 0
    assert bm.power_term(-600) == 0


def test_identity_channel():
    engine = bm.Engine()
    rows = flat_channel(8)
    winner, snr = engine.search(rows)
    # g11 = g22 = 65536 is an SNR of 64 on each stream: 16 log2(65) = 96.4
    assert winner.tolist() == [0]
    assert snr.tolist() == [[96, 96]] * 8


def test_lane_against_float():
    rng = np.random.default_rng(2)
    rows = rng.integers(-2048, 2048, (64, 8))
    engine = bm.Engine()
    winner, snr = engine.search(rows)
    for row, entry, pair in zip(rows, np.repeat(winner, 8), snr):
        h = np.array([[row[0] + 1j * row[1], row[2] + 1j * row[3]],
                      [row[4] + 1j * row[5], row[6] + 1j * row[7]]])
        gram = h.conj().T @ h / 1024
        t, p = divmod(int(entry), 4)
        q, f = t * math.pi / 8, p * math.pi / 4
        v = np.array([[math.cos(q), -math.sin(q) * np.exp(-1j * f)],
                      [math.sin(q) * np.exp(1j * f), math.cos(q)]])
        rotated = v.conj().T @ gram @ v
        det = np.linalg.det(np.eye(2) + gram).real
        sinr = [det / (1 + rotated[1, 1].real) - 1, det / (1 + rotated[0, 0].real) - 1]
        for stream in range(2):
            exact = 16 * math.log2(1 + sinr[stream])
            if 2 < exact < 250:
                assert abs(pair[stream] - exact) <= 2.5, (pair, exact)


# history

def test_smoothing_rules():
    channel = gen_cases.PowerlineChannel(seed=9)
    first = channel.estimate(64, stride=64)
    second = channel.estimate(64, stride=64, seed=10, drift=0.05, noise=0.05)
    engine = bm.Engine()
    engine.write(bm.CARRIERS, 64)
    engine.write(bm.CTRL, 1)
    run_lines(engine, first)
    old = engine.snr.data[:64].copy()
    old_winner = engine.precoder.data[:8].copy()
    run_lines(engine, second)
    winner, snr = bm.Engine().search(second)
    same = np.repeat(winner == old_winner, 8)
    assert 0 < same.sum() < 64
    want = np.where(same[:, None], old + ((snr - old) >> 3), snr)
    assert (engine.snr.data[:64] == want).all()
    assert engine.maps[1]["history"]


def test_history_clears():
    engine = bm.Engine()
    engine.write(bm.CARRIERS, 64)
    engine.write(bm.CTRL, 1)
    run_lines(engine, flat_channel(64))
    assert engine.read(bm.STATUS)[0] & 2
    engine.write(bm.CARRIERS, 71)
    engine.write(bm.CTRL, 1)
    run_lines(engine, flat_channel(64))
    assert engine.maps[-1]["history"]
    engine.write(bm.CARRIERS, 72)
    engine.write(bm.CTRL, 1)
    run_lines(engine, flat_channel(72))
    assert not engine.maps[-1]["history"]
    run_lines(engine, flat_channel(72), last_at=10)
    assert engine.read(bm.STATUS)[0] & 3 == 1
    run_lines(engine, flat_channel(72))
    assert not engine.maps[-1]["history"]


def test_unwritten_memory_refused():
    engine = bm.Engine()
    engine.history_valid = True
    try:
        run_lines(engine, flat_channel(4096))
    except bm.ModelError:
        return
    raise AssertionError("smoothing against an unwritten memory went through")


# registers and framing

def test_register_rules():
    engine = bm.Engine()
    assert engine.read(bm.ID)[0] == 0x424CE022
    engine.write(bm.CTRL, 1)
    assert engine.read(bm.CTRL)[0] == 1
    engine.write(bm.MARGIN, 0x1FF)
    assert engine.read(bm.CTRL)[0] == 0
    assert engine.read(bm.MARGIN)[0] == 0xFF
    engine.write(bm.CTRL, 1)
    engine.write(bm.REQ, 77)
    engine.write(bm.INC + 15, 77)
    assert engine.read(bm.REQ)[0] == 0 and engine.read(bm.INC + 15)[0] == 0
    assert engine.read(bm.CTRL)[0] == 1
    engine.write(bm.REQ + 1, 60)
    assert engine.read(bm.CTRL)[0] == 0
    engine.write(bm.ID, 0)
    engine.write(bm.POWER, 5)
    engine.write(0x123, 5)
    engine.write(bm.MAP_BITS, 5)
    assert engine.read(bm.ID)[0] == 0x424CE022
    assert engine.read(bm.POWER)[0] == 0
    assert engine.read(bm.MAP_BITS) == (0, 0xFFFFFFFF)
    assert engine.read(0x123)[0] == 0
    engine.write(bm.CTRL, 0)
    assert engine.read(bm.CTRL)[0] == 0
    for written, loaded in ((4097, 4096), (8191, 4096), (4095, 4088), (13, 8), (0, 8), (1000, 1000)):
        engine.pending[bm.CARRIERS] = written
        assert bm.Config(engine.pending).carriers == loaded
    for written, loaded in ((0, 1), (7, 7), (16, 16), (31, 16)):
        engine.pending[bm.GROUP_SIZE] = written
        assert bm.Config(engine.pending).group_size == loaded


def test_framing():
    engine = bm.Engine()
    engine.write(bm.CARRIERS, 16)
    engine.write(bm.CTRL, 1)
    assert run_lines(engine, flat_channel(16), last_at=14) == []
    assert run_lines(engine, flat_channel(16), last_at=0) == []
    assert len(run_lines(engine, flat_channel(16))) == 1 + 1 + 2
    header = engine.maps[-1]
    assert header["error_since_map"] and not header["history"]

    rows = flat_channel(40)
    words = []
    for position, row in enumerate(rows):
        words += engine.beat(bm.pack_channel(row), position == 39)
    assert words == [] and not engine.discarding
    assert len(run_lines(engine, flat_channel(16))) == 4
    assert engine.maps[-1]["sequence"] == 1


# loading

def small_engine(levels=None, budget=None, step_limit=None):
    engine = bm.Engine()
    engine.write(bm.CARRIERS, 16)
    if levels is not None:
        engine.write(bm.MASK, gen_cases.mask_word(levels))
    if budget is not None:
        engine.write(bm.BUDGET, budget)
    if step_limit is not None:
        engine.write(bm.STEP_LIMIT, step_limit)
    engine.write(bm.CTRL, 1)
    engine.start_estimate()
    return engine


def load_snr(engine, snr):
    engine.snr.write(slice(0, 16), np.array(snr, dtype=np.int64))
    summary = {}
    engine.load(engine.active, summary)
    return summary, engine.bits.data[:16].tolist()


def test_removal_order():
    # v = 100 loads 2 bits (REQ[2] = 81), E(81 - 100) = 112 a stream
    engine = small_engine(budget=32 * 112 - 1)
    summary, loads = load_snr(engine, [[100, 100]] * 16)
    assert summary["initial_power"] == 32 * 112
    assert summary["removal_steps"] == 1 and summary["adding_steps"] == 0
    assert summary["power"] == 32 * 112 - bm.power_term(72 - 100)
    assert loads[0] == [1, 2] and loads[1:] == [[2, 2]] * 15


def test_removal_prefers_largest_saving():
    # v = 95 also loads 2 bits but saves more: E(-14) = 139 in, E(-23) = 94 out
    snr = [[100, 100]] * 16
    snr[11] = [100, 95]
    engine = small_engine(budget=31 * 112 + 139 - 1)
    summary, loads = load_snr(engine, snr)
    assert summary["removal_steps"] == 1
    assert loads[11] == [2, 1]


def test_adding_and_limits():
    engine = small_engine(levels=[16], step_limit=3)
    summary, loads = load_snr(engine, [[100, 100]] * 8 + [[118, 100]] + [[100, 100]] * 7)
    assert summary["adding_steps"] == 3 and summary["limit_hit"]
    assert loads[8] == [4, 2]
    assert loads[0] == [3, 3] and loads[1] == [2, 2]

    engine = small_engine(levels=[16], step_limit=0)
    summary, loads = load_snr(engine, [[100, 100]] * 16)
    assert summary["steps"] == 0 and summary["limit_hit"]

    engine = small_engine(levels=[0])
    summary, loads = load_snr(engine, [[100, 100]] * 16)
    assert summary["steps"] == 0 and not summary["limit_hit"]
    assert engine.read(bm.LONGEST)[0] == 0 and engine.read(bm.LOOP_CYCLES)[0] == 0

    engine = small_engine(levels=[-128])
    summary, loads = load_snr(engine, [[200, 200]] * 16)
    assert loads == [[0, 0]] * 16 and summary["power"] == 0


def test_adding_stops_at_budget():
    engine = small_engine(levels=[127], budget=32 * 112 + 200)
    summary, loads = load_snr(engine, [[100, 100]] * 16)
    # the first add costs E(88 - 100) = 152, the next ones 152 or E(4) = 304
    assert summary["adding_steps"] == 1 and not summary["limit_hit"]
    assert summary["power"] == 32 * 112 + 152
    assert loads[0] == [3, 2]


def test_limit_sticky():
    engine = small_engine(levels=[16], step_limit=1)
    load_snr(engine, [[100, 100]] * 16)
    assert engine.read(bm.STATUS)[0] & 0x38 == 0x28
    engine.write(bm.STEP_LIMIT, 0xFFFF)
    engine.write(bm.CTRL, 1)
    engine.start_estimate()
    summary, _ = load_snr(engine, [[100, 100]] * 16)
    assert summary["adding_steps"] > 1 and not summary["limit_hit"]
    assert engine.read(bm.STATUS)[0] & 0x38 == 0x20

    # bits 0 and 5 clear alone, and the other bits of a write do nothing
    engine.abort()
    engine.write(bm.STATUS, 0xFFFFFFDE)
    assert engine.read(bm.STATUS)[0] & 0x21 == 0x21
    engine.write(bm.STATUS, 0x01)
    assert engine.read(bm.STATUS)[0] & 0x21 == 0x20
    engine.abort()
    engine.write(bm.STATUS, 0x20)
    assert engine.read(bm.STATUS)[0] & 0x21 == 0x01
    engine.write(bm.STATUS, 0x21)
    assert engine.read(bm.STATUS)[0] & 0x21 == 0

    # open while a map is in flight, and cleared by a core reset
    engine.in_flight = True
    assert not engine.read(bm.STATUS)[1] & 0x20
    engine.write(bm.STEP_LIMIT, 0)
    engine.write(bm.CTRL, 1)
    engine.start_estimate()
    summary, _ = load_snr(engine, [[100, 100]] * 16)
    assert summary["steps"] == 0 and engine.limit_sticky
    engine.reset_core()
    assert engine.read(bm.STATUS) == (0, 0xFFFFFFFB)


# bits per symbol

def packed_bits(carriers, size, loads):
    engine = bm.Engine()
    engine.write(bm.CARRIERS, carriers)
    engine.write(bm.GROUP_SIZE, size)
    engine.write(bm.CTRL, 1)
    engine.start_estimate()
    engine.precoder.write(slice(0, carriers // 8), 0)
    engine.bits.write(slice(0, carriers), np.array(loads, dtype=np.int64))
    summary = {}
    engine.pack(engine.active, summary)
    return summary["map_bits"], engine


def test_map_bits_groups():
    # groups of 5, 5, 5, 5 and 4 carriers; the weakest stream of each group counts
    loads = [[3, 2]] * 24
    loads[7] = [1, 2]
    loads[22] = [3, 0]
    assert packed_bits(24, 5, loads)[0] == 5 * 5 + 3 * 5 + 5 * 5 + 5 * 5 + 3 * 4
    # S above N is one group of N carriers
    assert packed_bits(8, 16, [[4, 5]] * 8)[0] == 9 * 8
    loads = [[b % 16, (3 * b) % 16] for b in range(16)]
    assert packed_bits(16, 1, loads)[0] == sum(a + b for a, b in loads)
    # N = 16 at S = 15 leaves a last group of one carrier
    loads = [[2, 2]] * 15 + [[15, 15]]
    assert packed_bits(16, 15, loads)[0] == 4 * 15 + 30
    assert packed_bits(4096, 13, [[15, 15]] * 4096)[0] == 122880


def test_map_bits_rules():
    engine = bm.Engine()
    engine.write(bm.CARRIERS, 16)
    engine.write(bm.GROUP_SIZE, 3)
    engine.write(bm.CTRL, 1)
    run_lines(engine, flat_channel(16))
    assert engine.read(bm.MAP_BITS)[1] == 0
    engine.wait_map()
    bits = engine.maps[-1]["map_bits"]
    assert bits > 0 and engine.read(bm.MAP_BITS) == (bits, 0xFFFFFFFF)
    # a framing error sends no map and keeps the value
    assert run_lines(engine, flat_channel(16), last_at=9) == []
    assert engine.read(bm.MAP_BITS)[0] == bits
    engine.write(bm.MAP_BITS, 0)
    assert engine.read(bm.MAP_BITS)[0] == bits
    engine.reset_core()
    assert engine.read(bm.MAP_BITS) == (0, 0xFFFFFFFF)


# cases

def read_case(name):
    return bm.parse_script((CASES / f"{name}.hex").read_text())


def test_cases_replay():
    for name in CASE_NAMES:
        text = (CASES / f"{name}.hex").read_text()
        assert text.startswith(bm.SCRIPT_TITLE + "\n")
        lines = bm.parse_script(text)
        assert len(lines) < gen_cases.SCRIPT_LIMIT
        assert bm.check_script(lines) == [], name


def test_replay_catches_errors():
    lines = read_case("short")
    words = [n for n, line in enumerate(lines) if line >> 124 == bm.OP_WORD]
    reads = [n for n, line in enumerate(lines) if line >> 124 == bm.OP_READ and (line >> 64) & 0xFFFFFFFF]
    wrong = list(lines)
    wrong[words[5]] ^= 1 << 12
    assert len(bm.check_script(wrong)) == 1
    wrong = list(lines)
    wrong[reads[2]] ^= 1
    assert len(bm.check_script(wrong)) == 1
    wrong = list(lines)
    del wrong[words[-1]]
    assert bm.check_script(wrong)
    map_bits = [n for n, line in enumerate(lines)
                if line >> 124 == bm.OP_READ and (line >> 32) & 0xFFF == bm.MAP_BITS]
    wrong = list(lines)
    wrong[map_bits[-1]] ^= 1 << 4
    assert len(bm.check_script(wrong)) == 1
    lines = read_case("sticky")
    status = [n for n, line in enumerate(lines)
              if line >> 124 == bm.OP_READ and (line >> 32) & 0xFFF == bm.STATUS]
    for position in (3, 5):
        wrong = list(lines)
        wrong[status[position]] ^= 1 << 5
        assert len(bm.check_script(wrong)) == 1


def test_cases_regenerate():
    with tempfile.TemporaryDirectory() as folder:
        gen_cases.generate(Path(folder))
        for name in CASE_NAMES:
            fresh = (Path(folder) / f"{name}.hex").read_bytes()
            assert fresh == (CASES / f"{name}.hex").read_bytes(), name


def test_workload_stale_candidates():
    class Recording(bm.Engine):
        stale = None
        picked = []

        def finish_map(self):
            if len(self.maps) == 2:
                self.stale = self.candidate_key.data[509:512].copy()
            return super().finish_map()

        def winner(self, groups):
            group, key = super().winner(groups)
            if len(self.maps) == 2:
                self.picked.append(key)
            return group, key

    engine = Recording()
    assert bm.check_script(read_case("workload"), engine) == []
    assert engine.maps[2]["carriers"] == 4072 and engine.maps[2]["removed"]
    # a loader that looked at groups 509 to 511 would take one of them
    assert engine.stale.min() < max(engine.picked[:-1])


def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"pass {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
