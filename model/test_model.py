"""Coswig-DSP model self-test"""

import math
import os
import sys
from fractions import Fraction

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import coswig_model as model  # noqa: E402

CASES = os.path.join(HERE, "..", "tests", "cases")
results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
        print("pass  %s" % name)
    else:
        results["failed"] += 1
        print("FAIL  %s %s" % (name, detail))


# Tables

def test_tables():
    table = model.twiddle_table()
    independent = [int(math.floor(32767 * math.cos(2 * math.pi * k / 1024) + 0.5)) for k in range(257)]
    check("twiddle table against floor(x + 0.5)", table == independent)
    check("twiddle end points", table[0] == 32767 and table[256] == 0 and table[128] == 23170,
          str((table[0], table[128], table[256])))
    angles = model.cordic_table()
    check("CORDIC angle table start", angles[:3] == [8192, 4836, 2555], str(angles[:3]))
    check("CORDIC angle table length", len(angles) == 14)
    for taps in range(2, 7):
        table = model.lagrange_table(taps)
        sums = [sum(row) for row in table]
        node_zero = model.lagrange_nodes(taps).index(0)
        exact_zero = all(table[0][i] == (16384 if i == node_zero else 0) for i in range(taps))
        check("Lagrange %d taps: p = 0 picks sample n-1" % taps, exact_zero)
        check("Lagrange %d taps: rows sum to 2^14 within rounding" % taps,
              all(abs(total - 16384) <= taps // 2 + 1 for total in sums),
              str((min(sums), max(sums))))
    row = model.lagrange_table(4)[128]
    exact = [Fraction(-1, 16), Fraction(9, 16), Fraction(9, 16), Fraction(-1, 16)]
    check("Lagrange 4 taps at the half sample", row == [int(value * 16384) for value in exact], str(row))


# Resampler

def test_resampler():
    check("crossing phase midway", model.crossing_phase(100, -100) == 128)
    check("crossing phase at r[n-1] = 0", model.crossing_phase(0, -5) == 0)
    check("crossing phase clamp", model.crossing_phase(-2048, 0) == 255)
    check("sign of zero counts as positive", not model.is_crossing(0, 7) and model.is_crossing(0, -1))
    worst = 0
    for taps in (2, 4, 6):
        nodes = model.lagrange_nodes(taps)
        for p in range(0, 256, 5):
            t = p / 256.0
            values = [int(round(400 * math.sin(0.05 * (j - t)))) for j in nodes]
            y = model.interpolate(values, p, taps)
            worst = max(worst, abs(y / 16.0 - 400 * math.sin(0.0)))
    check("interpolated slow sine near its value", worst < 3.0, "%.2f" % worst)
    ramp = [8 * j for j in model.lagrange_nodes(4)]
    check("cubic interpolation exact on a ramp",
          all(model.interpolate(ramp, p, 4) == round(8 * p / 256 * 16) for p in range(0, 256, 16)))
    check("interpolation saturates", model.interpolate([2047] * 4, 0, 4) == 32752
          and model.interpolate([-2048, 2047, 2047, -2048], 128, 4) == 32767)


# Window and transform

def test_window():
    worst = 0
    rng = np.random.default_rng(1)
    for _ in range(2000):
        y = int(rng.integers(-32768, 32768))
        w = int(rng.integers(0, 65536))
        exact = math.floor(Fraction(y * w, 65536) + Fraction(1, 2))
        worst = max(worst, abs(model.window_point(y, w) - exact))
    check("window product rounding", worst == 0)
    memory = list(range(512))
    check("window symmetry", model.window_coefficient(memory, 1023) == 0
          and model.window_coefficient(memory, 512) == 511)


def test_fft():
    rng = np.random.default_rng(2)
    for amplitude in (2000, 12000):
        real = rng.integers(-amplitude, amplitude, 1024)
        imaginary = rng.integers(-amplitude, amplitude, 1024)
        buffer_real, buffer_imaginary = model.fft(real, imaginary)
        xr, xi = model.spectrum(buffer_real, buffer_imaginary)
        reference = np.fft.fft(real + 1j * imaginary) / 1024
        difference = np.abs((xr + 1j * xi) - reference)
        worst = np.max(difference)
        spread = np.sqrt(np.mean(difference ** 2))
        check("FFT against numpy, amplitude %d (worst %.2f, rms %.2f LSB)" % (amplitude, worst, spread),
              worst < 8.0 and spread < 1.5)
    k = 77
    n = np.arange(1024)
    tone = np.rint(16000 * np.cos(2 * np.pi * k * n / 1024)).astype(np.int64)
    xr, xi = model.spectrum(*model.fft(tone, np.zeros(1024, dtype=np.int64)))
    check("FFT of a bin-centred tone", abs(xr[k] - 8000) <= 4 and abs(xr[1024 - k] - 8000) <= 4,
          str((xr[k], xr[1024 - k])))
    upper, lower = model.butterfly((32767, 32767), (-32768, -32768), 128)
    check("butterfly saturates the difference", lower == (32767, 0) and upper == (0, 0), str(lower))


# Peak and angle

def test_peak():
    n = np.arange(1024)
    hann = np.array(model_window())
    a = np.rint(1200 * 16 * np.cos(2 * np.pi * 100.25 * n / 1024 + 0.4)).astype(np.int64)
    b = np.rint(900 * 16 * np.cos(2 * np.pi * 301.6 * n / 1024 - 1.1)).astype(np.int64)
    windowed_a = [model.window_point(int(y), model.window_coefficient(hann, i)) for i, y in enumerate(a)]
    windowed_b = [model.window_point(int(y), model.window_coefficient(hann, i)) for i, y in enumerate(b)]
    buffer = model.fft(*model.fill_buffer(windowed_a, windowed_b))
    analysis = model.analyse_spectrum(*buffer, [100, 301])
    check("laser A peak bin", analysis["bin"][0] == 100, str(analysis["bin"]))
    check("laser B peak bin", analysis["bin"][1] == 302, str(analysis["bin"]))
    check("laser A delta toward 100.25", 4 <= analysis["delta"][0] <= 28, str(analysis["delta"]))
    check("laser B delta toward 301.6", -32 <= analysis["delta"][1] <= -8, str(analysis["delta"]))
    flat = [0] + [5] * 511
    check("tie goes to the lowest bin", model.peak(flat) == (1, 0, 64))
    edge = [0] * 512
    edge[511] = 9
    edge[510] = 8
    check("no delta at bin 511", model.peak(edge) == (511, 0, 511 * 64))
    shaped = [0] * 512
    shaped[199], shaped[200], shaped[201] = 100, 400, 310
    check("delta truncates toward zero", model.peak(shaped)[1] == 17)
    shaped[199], shaped[201] = 310, 100
    check("negative delta truncates toward zero", model.peak(shaped)[1] == -17)


def model_window():
    return [int(round(65535 * (0.5 - 0.5 * math.cos(2 * math.pi * (i + 0.5) / 1024)))) for i in range(512)]


def test_cordic():
    rng = np.random.default_rng(3)
    worst = 0
    overflow = []
    values = [(int(x), int(y)) for x, y in rng.integers(-65536, 65536, (3000, 2))]
    values += [(x, y) for x in (-65536, 65535, 0, 1, -1) for y in (-65536, 65535, 0, 1, -1)]
    for x, y in values:
        angle = model.cordic_angle(x, y, report=overflow)
        if x == 0 and y == 0:
            continue
        exact = math.atan2(y, x) / (2 * math.pi) * 65536
        error = (angle - exact + 32768) % 65536 - 32768
        if math.hypot(x, y) >= 4096:
            worst = max(worst, abs(error))
    check("CORDIC against atan2 (worst %.2f units)" % worst, worst <= 8)
    check("CORDIC 20-bit registers never overflow on 17-bit inputs", not overflow, str(overflow[:3]))
    narrow = []
    model.cordic_angle(-65536, -65536, width=18, report=narrow)
    check("CORDIC overflow report works at 18 bits", bool(narrow))


# Tracker, range and frame

def test_tracker():
    check("slip classes", [model.slip_class(d) for d in (288, -288, 289, 383, 384, 1024, 1025, -384, -1024)]
          == [0, 0, None, None, 1, 1, None, -1, -1])
    reference = model.LaserReference()
    reference.valid = True
    reference.bin = 100
    reference.angle = 1000
    reference.offset = 300
    change, usable, corrected, ambiguous = model.phase_change(reference, (30000, 0), 800, False, True)
    expected = model.signed16(model.cordic_angle(30000, 0) - 1000 - 6400)
    check("slip correction subtracts 64 bins", usable and corrected and change == expected, str(change))
    change, usable, _, ambiguous = model.phase_change(reference, (1000, 0), 650, False, True)
    check("ambiguous slip not usable", not usable and ambiguous and change == 0)
    change, usable, _, _ = model.phase_change(reference, (1000, 0), 300, True, True)
    check("previous sweep lost not usable", not usable and change == 0)
    check("coarse range clamp", model.coarse_range(65000, 65000, 0xFFFF) == (1 << 24) - 1)
    check("refined range floor division", model.refine_range(5000, 5000, -1, 0, 256, 100) == (4999, True, False))
    check("refined range reseeds", model.refine_range(5000, 3000, 0, 0, 256, 1999) == (5000, False, True))
    data = model.frame_bytes(3, 0x41, 300, 0x123456, 0x1234, 0x0040, -2, 5)
    checksum = 0
    for byte in data:
        checksum ^= byte
    check("frame layout and check byte", checksum == 0xFF and data[3] == 255 and data[4:7] == [0x56, 0x34, 0x12]
          and data[11:13] == [0xFE, 0xFF], str(data))


# Whole chip on a synthetic tone

def synthetic_stream(total, starts, beat_bin, seed=4):
    rng = np.random.default_rng(seed)
    n = np.arange(total, dtype=np.float64)
    rate = 0.21
    stream = {"sync": np.zeros(total, dtype=np.int64)}
    for start in starts:
        stream["sync"][start:start + 30] = 1
    cycles = rate * n
    ref_cycles = rate * (n + 0.5)
    stream["ref_a"] = np.rint(1500 * np.cos(2 * np.pi * ref_cycles + 0.3)).astype(np.int64)
    stream["ref_b"] = np.rint(1500 * np.cos(-2 * np.pi * ref_cycles + 1.3)).astype(np.int64)
    stream["beat_a"] = np.rint(1000 * np.cos(2 * np.pi * cycles * beat_bin / 512) + rng.normal(0, 2, total)).astype(np.int64)
    stream["beat_b"] = np.rint(800 * np.cos(-2 * np.pi * cycles * beat_bin / 512 + 1) + rng.normal(0, 2, total)).astype(np.int64)
    return stream


def test_chip():
    starts = [1000, 3600, 6200]
    stream = synthetic_stream(14000, starts, 150.0)
    events = [(model.EVENT_WRITE, 500, model.CTRL, 0x3)]
    chip = model.Chip(stream, events, model_window())
    chip.memory = model_window()
    frames = chip.run()
    check("chip: one frame per sweep", len(frames) == 3, str(len(frames)))
    if len(frames) != 3:
        return
    positions = [(frame.data[7] | frame.data[8] << 8, frame.data[9] | frame.data[10] << 8) for frame in frames]
    check("chip: peaks at bin 150", all(abs(a - 9600) <= 32 and abs(b - 9600) <= 32 for a, b in positions),
          str(positions))
    check("chip: sequence numbers", [frame.data[1] for frame in frames] == [0, 1, 2])
    check("chip: second and third frames refined",
          [frame.data[2] for frame in frames] == [0, model.FLAG_REFINED, model.FLAG_REFINED],
          str([frame.data[2] for frame in frames]))
    checks = [frame.data[15] == 0xFF ^ np.bitwise_xor.reduce(frame.data[:15]) for frame in frames]
    check("chip: check bytes", all(checks))
    first_cross = [n for n in range(starts[0] + 1, 14000)
                   if (stream["ref_a"][n] < 0) != (stream["ref_a"][n - 1] < 0)][1023]
    check("chip: last sample from the 1,024th crossing", frames[0].last >= first_cross + 1,
          str((frames[0].last, first_cross)))
    ringing = dict(stream)
    ringing["sync"] = stream["sync"].copy()
    ringing["sync"][starts[0] + 400:starts[0] + 404] = 1
    chip = model.Chip(ringing, events, model_window())
    chip.memory = model_window()
    check("chip: edge inside MIN_SWEEP ignored", len(chip.run()) == 3)


# Register writes

def test_register_writes():
    chip = model.Chip(synthetic_stream(16, [], 150.0), [], [0] * 512)
    chip.write_register(model.CTRL, 0xFFFF, 0)
    check("CTRL keeps its two listed bits", chip.registers[model.CTRL] == 0x3, hex(chip.registers[model.CTRL]))
    chip.write_register(model.WIN_ADDR, 0xFFFE, 0)
    check("WIN_ADDR keeps bits 8:0", chip.registers[model.WIN_ADDR] == 0x1FE, hex(chip.registers[model.WIN_ADDR]))
    for value in (0x1111, 0x2222, 0x3333, 0x4444):
        chip.write_register(model.WIN_DATA, value, 0)
    check("WIN_ADDR counts modulo 512",
          chip.memory[510:512] == [0x1111, 0x2222] and chip.memory[0:2] == [0x3333, 0x4444]
          and chip.registers[model.WIN_ADDR] == 2, str((chip.memory[510:512], chip.memory[0:2])))
    check("WIN_DATA clears window_valid", chip.registers[model.CTRL] == 0x1)


# BIST against drops

def test_bist_drops():
    """X is accepted, Y is dropped, and BIST stops X's transform and sweep Z."""
    starts = [1000, 5800, 8400, 9000, 12500]
    stream = synthetic_stream(18200, starts, 150.0)
    events = [(model.EVENT_WRITE, 400, model.MIN_SWEEP, 64),
              (model.EVENT_WRITE, 500, model.CTRL, 0x3),
              (model.EVENT_BIST, 9500, model.BIST_CMD, model.BIST_KEY)]
    chip = model.Chip(stream, events, model_window())
    chip.memory = model_window()
    frames = chip.run()
    check("BIST: frames of W and of the first sweep after BIST only", len(frames) == 2, str(len(frames)))
    if len(frames) != 2:
        return
    check("BIST: sequence numbers count the stopped sweep", [frame.data[1] for frame in frames] == [0, 4],
          str([frame.data[1] for frame in frames]))
    after = frames[1].data
    check("BIST: the stopped transform and sweep are no drops, the drop before BIST is in byte 3",
          frames[0].data[3] == 0 and after[3] == 1, str((frames[0].data[3], after[3])))
    check("BIST: the first frame after BIST has the previous-sweep-lost flag",
          after[2] & model.FLAG_PREVIOUS_LOST != 0 and after[2] & model.FLAG_WINDOW_INVALID != 0, hex(after[2]))


# Stuck result lines

def read_frames(folder):
    """Frames of a case as lists of 16 bytes, byte 0 first."""
    lines = model._data_lines(os.path.join(folder, "frames.hex"))
    return [list(bytes.fromhex(line))[::-1] for line in lines]


def xor_byte(data):
    value = 0
    for byte in data[:15]:
        value ^= byte
    return value


def stuck(data, line, level):
    """Bytes as a host receives them with one res_data line stuck."""
    mask = 1 << line
    return [(byte | mask) if level else (byte & ~mask) for byte in data]


def test_stuck_lines():
    folder = os.path.join(CASES, "workload")
    if not os.path.isdir(folder):
        check("workload case present for the stuck-line test", False, "missing; run tests/cases/gen_cases.py")
        return
    frames = read_frames(folder)
    check("workload frames close with the complement of the XOR",
          all(data[15] == xor_byte(data) ^ 0xFF for data in frames))
    rules = {
        "release 1.1": lambda data: data[15] == xor_byte(data),
        "release 1.2": lambda data: data[15] == xor_byte(data) ^ 0xFF,
    }
    passing = {}
    for release, rule in rules.items():
        sent = [data[:15] + [xor_byte(data) ^ (0xFF if release == "release 1.2" else 0)] for data in frames]
        passing[release] = []
        for line in range(8):
            for level in (0, 1):
                received = [stuck(data, line, level) for data in sent]
                accepted = sum(data[0] == model.FRAME_MARKER and rule(data) for data in received)
                changed = sum(data != original for data, original in zip(received, sent))
                passing[release].append(accepted)
                print("      %s, res_data[%d] stuck at %d: %d of %d frames changed, %d pass the marker and check byte"
                      % (release, line, level, changed, len(sent), accepted))
    old = passing["release 1.1"]
    new = passing["release 1.2"]
    print("      release 1.1: %d of 16 stuck cases pass in every frame, %d fail in every frame"
          % (old.count(len(frames)), old.count(0)))
    print("      release 1.2: %d of 16 stuck cases pass in any frame, %d of %d frames pass"
          % (sum(count > 0 for count in new), sum(new), 16 * len(frames)))
    check("release 1.1 check passes eight stuck cases in every frame and fails the others in every frame",
          old.count(len(frames)) == 8 and old.count(0) == 8, str(old))
    marker_cases = [(line, level) for line in range(8) for level in (0, 1)
                    if (model.FRAME_MARKER >> line) & 1 == level]
    check("release 1.1 passes exactly where the marker bit equals the stuck level",
          [index for index, count in enumerate(old) if count] == [2 * line + level for line, level in marker_cases])
    check("release 1.2 check fails every frame of every stuck case", sum(new) == 0, str(new))


# Generated cases

def test_cases():
    for name in ("workload", "fast", "short", "jitter", "bist", "reset", "reload"):
        folder = os.path.join(CASES, name)
        if not os.path.isdir(folder):
            check("case %s present" % name, False, "missing; run tests/cases/gen_cases.py")
            continue
        check("case %s matches the model" % name, model.compare_case(folder) == 0)


def main():
    for test in (test_tables, test_resampler, test_window, test_fft, test_peak, test_cordic,
                 test_tracker, test_chip, test_register_writes, test_bist_drops, test_stuck_lines, test_cases):
        print("running %s" % test.__name__)
        test()
    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
