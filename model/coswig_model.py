"""Coswig-DSP reference model"""

import heapq
import math
import os
import sys
from fractions import Fraction

import numpy as np

# Sizes
POINTS = 1024
BINS = 512
TAPS = 2
OFFSET_LIMIT = 0xFFFF
RANGE_LIMIT = (1 << 24) - 1

# Start tags closer than this to the last start are ignored, by TAPS
SHORTEST_SWEEP = {2: 3, 3: 3, 4: 4, 5: 4, 6: 5}

# Timeline in sample sets
CLK_NS = 8.695
ADC_NS = 20.0
TRANSFORM_CYCLES = 5220
FRAME_CYCLES = 6300
TRANSFORM_SETS = TRANSFORM_CYCLES * CLK_NS / ADC_NS
FRAME_SETS = FRAME_CYCLES * CLK_NS / ADC_NS
BIST_SETS = 2700
WINDOW_LOAD_SETS = 20800
MARGIN_SETS = 300
TRANSFORM_END_MARGIN_SETS = 150

# Register addresses
ID = 0x00
CTRL = 0x01
STATUS = 0x02
IRQ_FLAGS = 0x03
IRQ_ENABLE = 0x04
MIN_SWEEP = 0x05
RANGE_SCALE = 0x06
PHASE_SCALE = 0x07
TRACK_WINDOW = 0x08
DROPPED = 0x09
BIST_CMD = 0x0A
WIN_ADDR = 0x10
WIN_DATA = 0x11

REGISTER_RESET = {
    ID: 0xC05B,
    CTRL: 0x0000,
    IRQ_ENABLE: 0x0000,
    MIN_SWEEP: 0x0800,
    RANGE_SCALE: 0x0100,
    PHASE_SCALE: 0x0100,
    TRACK_WINDOW: 0x0400,
    WIN_ADDR: 0x0000,
}

BIST_KEY = 0xB157

# Event types of a test case
EVENT_WRITE = 1
EVENT_WINDOW_LOAD = 2
EVENT_BIST = 3
EVENT_RESET = 4
EVENT_END = 5

# Frame flag bits
FLAG_REFINED = 0x01
FLAG_SHORT_A = 0x02
FLAG_SHORT_B = 0x04
FLAG_WINDOW_INVALID = 0x08
FLAG_PREVIOUS_LOST = 0x10
FLAG_RESEEDED = 0x20
FLAG_SLIP_CORRECTED = 0x40
FLAG_SLIP_AMBIGUOUS = 0x80

FRAME_MARKER = 0xA5
HEADER_ONLY = 1 << 31


# Integer helpers

def round_half_away(value):
    """Round a Fraction, int or float to the nearest integer, ties away from zero."""
    if isinstance(value, float):
        magnitude = math.floor(abs(value) + 0.5)
    else:
        magnitude = math.floor(abs(Fraction(value)) + Fraction(1, 2))
    return magnitude if value >= 0 else -magnitude


def saturate(value, bits):
    """Clamp value to a signed two's complement range of the given width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def wrap(value, bits):
    """Reduce value to a signed two's complement number of the given width."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def truncate_divide(numerator, denominator):
    """Integer division rounded toward zero."""
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator >= 0) else -quotient


def bit_reverse(value, bits=10):
    """Reverse the low bits of value."""
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# Tables

def twiddle_table():
    """Quarter-wave table C[0..256] = round(32767 cos(2 pi k / 1024)), half away from zero."""
    return [round_half_away(32767 * math.cos(2 * math.pi * k / 1024)) for k in range(257)]


def twiddle(m, table=None):
    """Twiddle W_m as (real, imaginary) for exponent m in 0..511."""
    table = table or TWIDDLE
    if m <= 256:
        return table[m], -table[256 - m]
    return -table[512 - m], -table[m - 256]


def cordic_table(steps=14):
    """CORDIC angles A[i] = round(65536 atan(2^-i) / (2 pi)), half away from zero."""
    return [round_half_away(65536 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(steps)]


def lagrange_nodes(taps):
    """Node numbers j of a Lagrange interpolator; node 0 is sample n-1."""
    first = -((taps - 1) // 2)
    return list(range(first, first + taps))


def lagrange_table(taps=TAPS):
    """Coefficients c[p][index of node] for p in 0..255, scaled by 2^14, exact then rounded."""
    if not 2 <= taps <= 6:
        raise ValueError("TAPS must be 2 to 6")
    nodes = lagrange_nodes(taps)
    table = []
    for p in range(256):
        t = Fraction(p, 256)
        row = []
        for j in nodes:
            product = Fraction(1)
            for m in nodes:
                if m != j:
                    product *= (t - m) / (j - m)
            row.append(round_half_away(product * (1 << 14)))
        table.append(row)
    return table


TWIDDLE = twiddle_table()
CORDIC_ANGLES = cordic_table()
_LAGRANGE_CACHE = {}


def lagrange(taps):
    """Cached Lagrange table for the given tap count."""
    if taps not in _LAGRANGE_CACHE:
        _LAGRANGE_CACHE[taps] = lagrange_table(taps)
    return _LAGRANGE_CACHE[taps]


# Resampler

def crossing_phase(previous, current):
    """Crossing phase p of a sign change between reference values r[n-1] and r[n]."""
    a = abs(previous)
    b = abs(current)
    return min(255, (256 * a) // (a + b))


def is_crossing(previous, current):
    """True when the sign bits of two reference values differ."""
    return (previous < 0) != (current < 0)


def interpolate(values, p, taps=TAPS):
    """Point value from beat values x[n-1+j] (in node order) at phase p.

    values: the TAPS beat samples of the laser, node -floor((TAPS-1)/2) first.
    Returns the 16-bit point with four fractional bits.
    """
    row = lagrange(taps)[p]
    total = sum(c * x for c, x in zip(row, values))
    return saturate((total + (1 << 9)) >> 10, 16)


def resample(beat, reference, start, crossings, taps=TAPS, first_valid=0):
    """Points of one laser for a sweep.

    beat, reference: the laser's 12-bit values indexed by stream set number.
    start: set number of the sweep's sample 0.
    crossings: set numbers n (absolute) at which the laser's crossings were
    found, at most 1,024 of them, in order.
    first_valid: first set after the last reset; earlier samples read as 0.
    Returns (points, offset): the point values and the crossing offset of
    crossing 0 (0 when the laser has no crossing).
    """
    nodes = lagrange_nodes(taps)
    points = []
    offset = 0
    for index, n in enumerate(crossings):
        p = crossing_phase(int(reference[n - 1]), int(reference[n]))
        if index == 0:
            offset = min(OFFSET_LIMIT, 256 * (n - 1 - start) + p)
        values = []
        for j in nodes:
            sample = n - 1 + j
            values.append(int(beat[sample]) if sample >= first_valid else 0)
        points.append(interpolate(values, p, taps))
    return points, offset


def tap_reach(taps=TAPS):
    """Sets after a crossing's sample n-1 that its interpolation reads."""
    return lagrange_nodes(taps)[-1]


# Window

def window_coefficient(memory, index):
    """Window coefficient w[i] of point index i from the 512-word memory."""
    return memory[index if index < 512 else 1023 - index]


def window_point(value, coefficient):
    """Windowed point z = floor((y w + 2^15) / 2^16)."""
    return (value * coefficient + (1 << 15)) >> 16


def window(points, memory):
    """Windowed values of one laser's points (list of 16-bit values)."""
    return [window_point(y, window_coefficient(memory, i)) for i, y in enumerate(points)]


def fill_buffer(windowed_a, windowed_b):
    """Fill-buffer contents as read by stage 0: 1,024 (real, imaginary) words.

    Half-words at or above a laser's point count read as zero.
    """
    real = np.zeros(POINTS, dtype=np.int64)
    imaginary = np.zeros(POINTS, dtype=np.int64)
    real[:len(windowed_a)] = windowed_a
    imaginary[:len(windowed_b)] = windowed_b
    return real, imaginary


# Transform

def _twiddle_arrays():
    real = np.zeros(512, dtype=np.int64)
    imaginary = np.zeros(512, dtype=np.int64)
    for m in range(512):
        real[m], imaginary[m] = twiddle(m)
    return real, imaginary


_TWIDDLE_REAL, _TWIDDLE_IMAGINARY = _twiddle_arrays()


def butterfly(a, b, m):
    """One butterfly: a, b as (real, imaginary) 16-bit pairs, twiddle exponent m.

    Returns (upper, lower) as (real, imaginary) pairs.
    """
    wr, wi = twiddle(m)
    upper = ((a[0] + b[0] + 1) >> 1, (a[1] + b[1] + 1) >> 1)
    dr = a[0] - b[0]
    di = a[1] - b[1]
    pr = dr * wr - di * wi
    pi = dr * wi + di * wr
    lower = (saturate((pr + (1 << 15)) >> 16, 16), saturate((pi + (1 << 15)) >> 16, 16))
    return upper, lower


def fft_stage(real, imaginary, stage):
    """One DIF stage on word arrays (numpy int64, length 1,024); returns new arrays."""
    span = 512 >> stage
    index = np.arange(POINTS)
    upper = index[(index & span) == 0]
    lower = upper + span
    m = (upper % span) << stage
    ar = real[upper]
    ai = imaginary[upper]
    br = real[lower]
    bi = imaginary[lower]
    wr = _TWIDDLE_REAL[m]
    wi = _TWIDDLE_IMAGINARY[m]
    out_real = np.empty_like(real)
    out_imaginary = np.empty_like(imaginary)
    out_real[upper] = (ar + br + 1) >> 1
    out_imaginary[upper] = (ai + bi + 1) >> 1
    dr = ar - br
    di = ai - bi
    out_real[lower] = np.clip((dr * wr - di * wi + (1 << 15)) >> 16, -32768, 32767)
    out_imaginary[lower] = np.clip((dr * wi + di * wr + (1 << 15)) >> 16, -32768, 32767)
    return out_real, out_imaginary


def fft(real, imaginary):
    """Ten DIF stages; returns the buffer words (bin k in word bitrev10(k))."""
    real = np.asarray(real, dtype=np.int64)
    imaginary = np.asarray(imaginary, dtype=np.int64)
    for stage in range(10):
        real, imaginary = fft_stage(real, imaginary, stage)
    return real, imaginary


BIT_REVERSED = np.array([bit_reverse(k) for k in range(POINTS)])


def spectrum(buffer_real, buffer_imaginary):
    """Bins X[0..1023] in natural order from the buffer words after stage 9."""
    return buffer_real[BIT_REVERSED], buffer_imaginary[BIT_REVERSED]


# Peak search

def separate(xr, xi):
    """Separated spectra for bins 0..511 (index 0 unused) from X in natural order.

    Returns (a_real, a_imaginary, b_real, b_imaginary), each 2A or 2B, 17 bits.
    """
    k = np.arange(BINS)
    mirror = (POINTS - k) % POINTS
    a_real = xr[k] + xr[mirror]
    a_imaginary = xi[k] - xi[mirror]
    b_real = xi[k] + xi[mirror]
    b_imaginary = xr[mirror] - xr[k]
    return a_real, a_imaginary, b_real, b_imaginary


def magnitudes(real, imaginary):
    """Squared magnitudes re^2 + im^2 as Python ints (index = bin)."""
    return [int(r) * int(r) + int(i) * int(i) for r, i in zip(real, imaginary)]


def peak(magnitude):
    """Peak of squared magnitudes m[1..511]: returns (bin, delta, position).

    The largest m wins, the lowest bin on a tie; delta is in 1/64 bin.
    """
    best = 1
    for k in range(2, BINS):
        if magnitude[k] > magnitude[best]:
            best = k
    delta = 0
    if 1 < best < BINS - 1:
        left = magnitude[best - 1]
        centre = magnitude[best]
        right = magnitude[best + 1]
        denominator = 2 * (2 * centre - left - right)
        if denominator != 0:
            delta = max(-32, min(32, truncate_divide(64 * (right - left), denominator)))
    return best, delta, 64 * best + delta


# Angles

def cordic_angle(x, y, width=20, report=None):
    """Angle of a 17-bit complex value (x, y), 65,536 units to a turn.

    Registers are width bits and wrap; when report is a list, any step whose
    exact value would not fit is appended to it.
    """
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 32768
    for i, step in enumerate(CORDIC_ANGLES):
        d = 1 if y >= 0 else -1
        new_x = x + d * (y >> i)
        new_y = y - d * (x >> i)
        if report is not None and (wrap(new_x, width) != new_x or wrap(new_y, width) != new_y):
            report.append((i, new_x, new_y))
        x = wrap(new_x, width)
        y = wrap(new_y, width)
        z = z + d * step
    return z % 65536


def signed16(value):
    """Read a value modulo 65,536 as signed 16 bits."""
    return wrap(value, 16)


# Phase tracker and range

class LaserReference:
    """Per-laser phase reference kept by the tracker."""

    def __init__(self):
        self.bin = 0
        self.angle = 0
        self.offset = 0
        self.valid = False


def slip_class(difference):
    """Classify an offset difference: 0 no slip, +1 one crossing later, -1 earlier, None ambiguous."""
    if abs(difference) <= 288:
        return 0
    if 384 <= difference <= 1024:
        return 1
    if -1024 <= difference <= -384:
        return -1
    return None


def phase_change(reference, value_at_previous, offset, previous_lost, complete):
    """Phase change of one laser against its reference.

    reference: LaserReference before this sweep.
    value_at_previous: separated (re, im) at the reference's bin in this sweep.
    offset: this sweep's crossing offset; previous_lost: the buffer's flag;
    complete: this sweep has 1,024 points on the laser and a valid window.
    Returns (change, usable, corrected, ambiguous); change is 0 when not usable.
    """
    if not reference.valid:
        return 0, False, False, False
    change = signed16(cordic_angle(*value_at_previous) - reference.angle)
    slip = slip_class(offset - reference.offset)
    corrected = slip in (1, -1)
    ambiguous = slip is None
    if slip == 1:
        change = signed16(change - 64 * reference.bin)
    elif slip == -1:
        change = signed16(change + 64 * reference.bin)
    usable = not ambiguous and not previous_lost and complete
    return (change if usable else 0), usable, corrected, ambiguous


def coarse_range(position_a, position_b, range_scale):
    """Coarse range R_c from both peak positions."""
    return min(RANGE_LIMIT, (range_scale * (position_a + position_b)) >> 8)


def refine_range(coarse, previous_range, change_a, change_b, phase_scale, track_window):
    """Refined range step with both phase changes usable.

    Returns (range, refined, reseeded).
    """
    displacement = (phase_scale * (change_a + change_b)) >> 16
    refined = max(0, min(RANGE_LIMIT, previous_range + displacement))
    if abs(refined - coarse) > track_window:
        return coarse, False, True
    return refined, True, False


def frame_bytes(sequence, flags, dropped, range_value, position_a, position_b, change_a, change_b):
    """The 16 frame bytes, closed by the complement of the XOR of bytes 0 to 14."""
    data = [FRAME_MARKER, sequence & 0xFF, flags & 0xFF, min(255, dropped)]
    data += [(range_value >> shift) & 0xFF for shift in (0, 8, 16)]
    for value in (position_a, position_b, change_a, change_b):
        data += [value & 0xFF, (value >> 8) & 0xFF]
    return data + [check_byte(data)]


def check_byte(data):
    """Byte 15 of a frame from bytes 0 to 14."""
    checksum = 0
    for byte in data[:15]:
        checksum ^= byte
    return checksum ^ 0xFF


class Tracker:
    """Phase tracker and range combiner state."""

    def __init__(self):
        self.references = [LaserReference(), LaserReference()]
        self.previous_range = 0

    def copy(self):
        other = Tracker()
        other.previous_range = self.previous_range
        for source, reference in zip(self.references, other.references):
            reference.bin, reference.angle = source.bin, source.angle
            reference.offset, reference.valid = source.offset, source.valid
        return other

    def clear_references(self):
        for reference in self.references:
            reference.valid = False

    def step(self, record, analysis, registers):
        """Range step for one sweep; returns the frame bytes and updates the state.

        record: SweepRecord; analysis: result of analyse_spectrum with this
        tracker's previous bins; registers: register values at the range step.
        """
        flags = 0
        changes = []
        usable = []
        for laser in range(2):
            change, ok, corrected, ambiguous = phase_change(
                self.references[laser], analysis["previous_value"][laser],
                record.offsets[laser], record.previous_lost,
                record.counts[laser] == POINTS and record.window_valid)
            changes.append(change)
            usable.append(ok)
            if corrected:
                flags |= FLAG_SLIP_CORRECTED
            if ambiguous:
                flags |= FLAG_SLIP_AMBIGUOUS
        positions = analysis["position"]
        coarse = coarse_range(positions[0], positions[1], registers[RANGE_SCALE])
        range_value = coarse
        if usable[0] and usable[1]:
            range_value, refined, reseeded = refine_range(
                coarse, self.previous_range, changes[0], changes[1],
                wrap(registers[PHASE_SCALE], 16), registers[TRACK_WINDOW])
            if refined:
                flags |= FLAG_REFINED
            if reseeded:
                flags |= FLAG_RESEEDED
        if record.counts[0] < POINTS:
            flags |= FLAG_SHORT_A
        if record.counts[1] < POINTS:
            flags |= FLAG_SHORT_B
        if not record.window_valid:
            flags |= FLAG_WINDOW_INVALID
        if record.previous_lost:
            flags |= FLAG_PREVIOUS_LOST
        self.previous_range = range_value
        for laser in range(2):
            reference = self.references[laser]
            reference.bin = analysis["bin"][laser]
            reference.angle = cordic_angle(*analysis["peak_value"][laser])
            reference.offset = record.offsets[laser]
            reference.valid = record.counts[laser] == POINTS and record.window_valid
        return frame_bytes(record.sequence, flags, record.dropped, range_value,
                           positions[0], positions[1], changes[0], changes[1])


def analyse_spectrum(buffer_real, buffer_imaginary, previous_bins):
    """Peak unit on a transformed buffer.

    previous_bins: the tracker's bin per laser. Returns a dict with bin,
    delta, position, peak_value and previous_value per laser (lists of two).
    """
    xr, xi = spectrum(buffer_real, buffer_imaginary)
    a_real, a_imaginary, b_real, b_imaginary = separate(xr, xi)
    result = {"bin": [], "delta": [], "position": [], "peak_value": [], "previous_value": []}
    for laser, (real, imaginary) in enumerate(((a_real, a_imaginary), (b_real, b_imaginary))):
        k, delta, position = peak([0] + magnitudes(real[1:], imaginary[1:]))
        previous = previous_bins[laser]
        result["bin"].append(k)
        result["delta"].append(delta)
        result["position"].append(position)
        result["peak_value"].append((int(real[k]), int(imaginary[k])))
        result["previous_value"].append((int(real[previous]), int(imaginary[previous])))
    return result


def transform_sweep(points_a, points_b, memory):
    """Window and transform one sweep; returns the buffer words after stage 9."""
    real, imaginary = fill_buffer(window(points_a, memory), window(points_b, memory))
    return fft(real, imaginary)


# Chip timeline

class SweepRecord:
    """What a sweep's buffer carries into the frame."""

    def __init__(self, start, sequence, previous_lost):
        self.start = start
        self.sequence = sequence
        self.previous_lost = previous_lost
        self.crossings = [[], []]
        self.window_valid = True
        self.window_written = False
        self.memory_start = None
        self.last = None
        self.counts = [0, 0]
        self.offsets = [0, 0]
        self.points = [[], []]
        self.dropped = 0
        self.memories = []


class Frame:
    """An expected frame: bytes, last sample set and whether only the header is comparable."""

    def __init__(self, data, last, header_only, time):
        self.data = data
        self.last = last
        self.header_only = header_only
        self.time = time

    def hex(self):
        return "".join("%02x" % byte for byte in reversed(self.data))


class Chip:
    """Sample-set-level model of coswig.

    stream: dict of numpy arrays sync, beat_a, beat_b, ref_a, ref_b.
    events: list of (type, set, address, data) in set order.
    window: the 512 coefficients that a window-load event writes.
    taps: TAPS parameter.
    """

    def __init__(self, stream, events, window, taps=TAPS):
        self.stream = stream
        self.events = sorted(events, key=lambda event: event[1])
        self.window = list(window)
        self.taps = taps
        self.memory = [0] * 512
        self.frames = []
        self.log = []
        self.loads = [(event[1] - WINDOW_LOAD_SETS, event[1]) for event in self.events
                      if event[0] == EVENT_WINDOW_LOAD]
        self.reset_state(0)

    def reset_state(self, first_valid):
        self.registers = dict(REGISTER_RESET)
        self.sequence = 0
        self.dropped = 0
        self.pending_lost = False
        self.tracker = Tracker()
        self.sync_history = 1
        self.first_valid = first_valid
        self.started = False
        self.last_start = None
        self.active = None
        self.busy_until = -math.inf
        self.scheduled = []
        self.bist_until = -1

    # Events

    def write_register(self, address, data, time):
        if address == CTRL:
            self.registers[CTRL] = data & 0x3
            if not data & 0x1:
                self.started = False
            if not data & 0x2 and self.active:
                self.active.window_valid = False
        elif address in (MIN_SWEEP, RANGE_SCALE, PHASE_SCALE, TRACK_WINDOW, IRQ_ENABLE):
            self.registers[address] = data & 0xFFFF
        elif address == WIN_ADDR:
            self.registers[WIN_ADDR] = data & 0x1FF
        elif address == WIN_DATA:
            address = self.registers[WIN_ADDR]
            self.memory[address] = data & 0xFFFF
            self.registers[WIN_ADDR] = (address + 1) & 0x1FF
            self.registers[CTRL] &= ~0x2
            if self.active:
                self.active.window_valid = False
        elif address == BIST_CMD and data == BIST_KEY:
            self.start_bist(time)

    def start_bist(self, time):
        self.log.append((time, "bist", None, None))
        # Work that BIST stops is no drop. A sweep that BIST stops never
        # ends, so the drop flag goes on to the first sweep after BIST.
        if self.active:
            self.pending_lost = self.active.previous_lost
        self.active = None
        self.scheduled = []
        self.busy_until = -math.inf
        self.memory = [0] * 512
        self.registers[CTRL] &= ~0x2
        self.tracker.clear_references()
        self.started = False
        self.bist_until = time + BIST_SETS

    def apply_event(self, event):
        kind, time, address, data = event
        if kind == EVENT_WRITE:
            self.write_register(address, data, time)
        elif kind == EVENT_WINDOW_LOAD:
            self.memory = list(self.window)
            self.registers[WIN_ADDR] = 0
            self.registers[CTRL] = data & 0x3
        elif kind == EVENT_BIST:
            self.start_bist(time)
        elif kind == EVENT_RESET:
            self.log.append((time, "reset", None, None))
            self.reset_state(time)

    # Sweeps

    def accept(self, n):
        if not self.registers[CTRL] & 0x1 or n < self.bist_until:
            return False
        if not self.started:
            return True
        if n - self.last_start < SHORTEST_SWEEP[self.taps]:
            return False
        return n - self.last_start >= self.registers[MIN_SWEEP]

    def start_sweep(self, n):
        if self.active:
            self.end_sweep(n - 1)
        record = SweepRecord(n, self.sequence, self.pending_lost)
        record.window_valid = bool(self.registers[CTRL] & 0x2)
        record.memory_start = list(self.memory)
        self.pending_lost = False
        self.sequence = (self.sequence + 1) & 0xFF
        self.started = True
        self.last_start = n
        self.active = record
        self.log.append((n, "start", record.sequence, None))

    def end_sweep(self, floor_set):
        record = self.active
        self.active = None
        reach = tap_reach(self.taps)
        last = floor_set
        for laser in range(2):
            if record.crossings[laser]:
                last = max(last, record.crossings[laser][-1] - 1 + reach)
        record.last = last
        final = self.memory
        for start, end in self.loads:
            if start <= last and end >= record.start:
                record.window_valid = False
                if end > last:
                    final = self.window
        if final != record.memory_start:
            record.window_written = True
            record.memories = [record.memory_start, list(final)]
        if last < self.busy_until:
            self.dropped += 1
            self.pending_lost = True
            self.log.append((last, "drop", record.sequence, self.busy_until))
            return
        self.log.append((last, "end", record.sequence, self.busy_until))
        self.busy_until = last + TRANSFORM_SETS
        for laser in range(2):
            points, offset = resample(self.laser_beat(laser), self.laser_reference(laser),
                                      record.start, record.crossings[laser], self.taps,
                                      self.first_valid)
            record.points[laser] = points
            record.counts[laser] = len(points)
            record.offsets[laser] = offset
        record.buffer = transform_sweep(record.points[0], record.points[1], final)
        heapq.heappush(self.scheduled, (last + FRAME_SETS, record.sequence, record))

    def laser_beat(self, laser):
        return self.stream["beat_b" if laser else "beat_a"]

    def laser_reference(self, laser):
        return self.stream["ref_b" if laser else "ref_a"]

    def send_frame(self, time, record):
        record.dropped = self.dropped
        self.dropped = 0
        previous_bins = [reference.bin for reference in self.tracker.references]
        analysis = analyse_spectrum(*record.buffer, previous_bins)
        data = self.tracker.step(record, analysis, self.registers)
        if record.window_written:
            self.check_header(record, previous_bins, data)
        self.frames.append(Frame(data, record.last, record.window_written, time))
        self.log.append((time, "frame", record.sequence, None))

    def check_header(self, record, previous_bins, data):
        """Make sure a sweep windowed during a rewrite has a predictable header."""
        old, new = record.memories
        variants = [old, new]
        for split in (64, 128, 256, 384, 448):
            variants.append(new[:split] + old[split:])
        for memory in variants:
            tracker = self.tracker_before.copy()
            buffer = transform_sweep(record.points[0], record.points[1], memory)
            other = tracker.step(record, analyse_spectrum(*buffer, previous_bins), self.registers)
            if other[:4] != data[:4]:
                raise ValueError("frame %d header depends on the window rewrite" % record.sequence)

    def run(self):
        """Run the whole stream; returns the list of Frame."""
        stream = self.stream
        sync = stream["sync"]
        references = (stream["ref_a"], stream["ref_b"])
        signs = [reference < 0 for reference in references]
        total = len(sync)
        event_index = 0
        reach = tap_reach(self.taps)
        for n in range(total + int(FRAME_SETS) + 2):
            while self.scheduled and self.scheduled[0][0] < n:
                time, _, record = heapq.heappop(self.scheduled)
                self.tracker_before = self.tracker.copy()
                self.send_frame(time, record)
            while event_index < len(self.events) and self.events[event_index][1] <= n:
                event = self.events[event_index]
                event_index += 1
                if event[0] == EVENT_END:
                    continue
                self.apply_event(event)
            if n >= total:
                continue
            level = int(sync[n])
            tag = level == 1 and self.sync_history == 0
            self.sync_history = level
            if tag and self.accept(n):
                self.start_sweep(n)
            record = self.active
            if record is None or n == record.start:
                continue
            for laser in range(2):
                crossings = record.crossings[laser]
                if len(crossings) < POINTS and signs[laser][n] != signs[laser][n - 1]:
                    crossings.append(n)
            if len(record.crossings[0]) == POINTS and len(record.crossings[1]) == POINTS:
                self.end_sweep(n - 1 + reach)
        return self.frames


# Case files

def _data_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle
                if line.strip() and not line.strip().startswith("//")]


def _signed12(value):
    return value - 4096 if value & 0x800 else value


def read_stream(path):
    """Read stream.hex into a dict of numpy arrays."""
    words = [int(line, 16) for line in _data_lines(path)]
    fields = {"sync": [], "beat_a": [], "beat_b": [], "ref_a": [], "ref_b": []}
    for word in words:
        fields["sync"].append((word >> 48) & 0xF)
        fields["beat_a"].append(_signed12((word >> 24) & 0xFFF))
        fields["beat_b"].append(_signed12((word >> 36) & 0xFFF))
        fields["ref_a"].append(_signed12(word & 0xFFF))
        fields["ref_b"].append(_signed12((word >> 12) & 0xFFF))
    return {name: np.array(values, dtype=np.int64) for name, values in fields.items()}


def stream_lines(stream):
    """Format a stream dict as stream.hex data lines."""
    lines = []
    for level, ba, bb, ra, rb in zip(stream["sync"], stream["beat_a"], stream["beat_b"],
                                     stream["ref_a"], stream["ref_b"]):
        word = (int(level) << 48) | ((int(bb) & 0xFFF) << 36) | ((int(ba) & 0xFFF) << 24)
        word |= ((int(rb) & 0xFFF) << 12) | (int(ra) & 0xFFF)
        lines.append("%013x" % word)
    return lines


def read_events(path):
    """Read events.hex into a list of (type, set, address, data)."""
    events = []
    for line in _data_lines(path):
        word = int(line, 16)
        events.append(((word >> 60) & 0xF, (word >> 32) & 0xFFFFFFF, (word >> 24) & 0x7F,
                       word & 0xFFFF))
    return events


def event_line(event):
    """Format one event as an events.hex data line."""
    kind, time, address, data = event
    return "%016x" % ((kind << 60) | (time << 32) | (address << 24) | data)


def read_window(path):
    """Read window.hex into a list of 512 coefficients."""
    return [int(line, 16) for line in _data_lines(path)]


def run_case(folder, taps=TAPS):
    """Run the model on a case folder; returns the list of Frame."""
    stream = read_stream(os.path.join(folder, "stream.hex"))
    events = read_events(os.path.join(folder, "events.hex"))
    window_values = read_window(os.path.join(folder, "window.hex"))
    return Chip(stream, events, window_values, taps).run()


def compare_case(folder, taps=TAPS):
    """Compare the model with a case's frames.hex and sweeps.hex; returns mismatch count."""
    frames = run_case(folder, taps)
    expected = _data_lines(os.path.join(folder, "frames.hex"))
    sweeps = _data_lines(os.path.join(folder, "sweeps.hex"))
    mismatches = 0
    if len(expected) != len(frames) or len(sweeps) != len(frames):
        print("%s: %d frames from the model, %d in frames.hex" % (folder, len(frames), len(expected)))
        mismatches += 1
    for index, (frame, line, sweep) in enumerate(zip(frames, expected, sweeps)):
        word = (frame.last | (HEADER_ONLY if frame.header_only else 0))
        if frame.hex() != line.lower() or "%08x" % word != sweep.lower():
            print("%s: frame %d differs: model %s %08x, file %s %s"
                  % (folder, index, frame.hex(), word, line, sweep))
            mismatches += 1
    print("%s: %d frames, %d mismatches" % (folder, len(frames), mismatches))
    return mismatches


def main(arguments):
    taps = TAPS
    if arguments[:1] == ["--taps"]:
        taps = int(arguments[1])
        arguments = arguments[2:]
    failures = 0
    for case in arguments:
        failures += compare_case(case, taps)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
