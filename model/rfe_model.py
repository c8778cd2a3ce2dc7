# Penstemon-RFE reference model

import math
from dataclasses import dataclass, field

import numpy as np

N = 1024
BINS = 513
STAGES = 5
INT64_MIN = -(1 << 63)
INT64_MAX = (1 << 63) - 1

# register addresses
ID = 0x0000
CONTROL = 0x0001
WINDOWS = 0x0002
MAX_LAG = 0x0003
SPAN = 0x0004
GUARD = 0x0005
PEAK_FLOOR = 0x0006
KEEP_FLOOR = 0x0007
SEED = 0x0008
LANE_ENABLE = 0x0009
WINDOW_LIMIT = 0x000A
STATUS_LIMIT = 0x000B
STATUS = 0x0010
DROP_LENGTH = 0x0011
DROP_LANE = 0x0012
DROP_STATUS = 0x0013
TAP_FAULT = 0x0014
TAP_SKIP = 0x0015
WINDOW_TIMEOUTS = 0x0016
STATUS_TIMEOUTS = 0x0017
HANDOFF_SKIPS = 0x0018
PEAK_BASE = 0x0020
PEAK_INFO = 0x0028
TAP_TABLE_BASE = 0x0040
TWIDDLE_BASE = 0x1000

RESET_VALUES = {
    CONTROL: 0,
    WINDOWS: 16,
    MAX_LAG: 256,
    SPAN: 12,
    GUARD: 3,
    PEAK_FLOOR: 0x00004000,
    KEEP_FLOOR: 16,
    SEED: 0x0000012E,
    LANE_ENABLE: 0xFF,
    WINDOW_LIMIT: 0x0400,
    STATUS_LIMIT: 0x0800,
}

# tap link
OP_FREEZE = 1
OP_MOVE = 2
OP_SEED = 3
OP_RELEASE = 4
OP_QUERY = 5
OP_NAMES = {OP_FREEZE: "FREEZE", OP_MOVE: "MOVE", OP_SEED: "SEED",
            OP_RELEASE: "RELEASE", OP_QUERY: "QUERY"}

IDLE = 0
CONVERGING = 1
CONVERGED = 2
FROZEN = 3

# lane DSP behaviour flags
FLAG_AT_LIMIT = 1 << 20
FLAG_PAST_LIMIT = 1 << 21
FLAG_IDLE_AFTER_RELEASE = 1 << 22
FLAG_LATE_FIRST_ANSWER = 1 << 23
FLAG_CONVERGE_AFTER_QUERY = 1 << 24
FLAG_REJECT_FIRST_MOVE = 1 << 25
FLAG_WEIGHT_AFTER_QUERY = 1 << 26
FLAG_HOLD_FIRST_ANSWER = 1 << 27
FLAG_HOLD_FIRST_COMMAND = 1 << 28
FLAG_STATUS_BEFORE_FREEZE = 1 << 29
FLAG_REJECT_FIRST_RELEASE = 1 << 30
FLAG_MUTE = 1 << 31
FLAGS = (FLAG_AT_LIMIT | FLAG_PAST_LIMIT | FLAG_IDLE_AFTER_RELEASE | FLAG_LATE_FIRST_ANSWER | FLAG_CONVERGE_AFTER_QUERY
         | FLAG_REJECT_FIRST_MOVE | FLAG_WEIGHT_AFTER_QUERY | FLAG_HOLD_FIRST_ANSWER | FLAG_HOLD_FIRST_COMMAND
         | FLAG_STATUS_BEFORE_FREEZE | FLAG_REJECT_FIRST_RELEASE | FLAG_MUTE)
CONVERGED_WEIGHT = 100

# status delays of the lane DSP, in core cycles
ANSWER_CYCLES = 40
HOLD_ANSWER_CYCLES = 900
LATE_ANSWER_CYCLES = 3000

GOOD = 0
SHORT = 1
LONG = 2
WAIT = 3


# arithmetic helpers
def sat64(value):
    return max(INT64_MIN, min(INT64_MAX, value))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def ones_magnitude(value, width):
    return value ^ (value >> (width - 1))


def digitsum4(index):
    total = 0
    for _ in range(STAGES):
        total += index & 3
        index >>= 2
    return total


def digitrev4(index):
    result = 0
    for _ in range(STAGES):
        result = (result << 2) | (index & 3)
        index >>= 2
    return result


DIGITREV = np.array([digitrev4(r) for r in range(N)], dtype=np.int64)


# bank maps
def first_map(position):
    return digitsum4(position) % 4, position >> 2


def last_map(bin_index):
    return bin_index >> 8, bin_index & 255


def butterflies(stage):
    span = 256 >> (2 * stage)
    for i in range(N):
        if i % (4 * span) < span:
            yield [i + q * span for q in range(4)]


def butterfly_banks(stage, positions):
    reads = [first_map(p) for p in positions]
    if stage == STAGES - 1:
        writes = [last_map(digitrev4(p)) for p in positions]
    else:
        writes = [first_map(p) for p in positions]
    return reads, writes


def loader_banks(index):
    return [first_map(4 * index + q) for q in range(4)]


def pair_banks(bin_index):
    return last_map(bin_index), last_map((N - bin_index) % N)


# twiddles
def twiddle_words():
    words = []
    for q in (1, 2, 3):
        for j in range(256):
            angle = 2 * math.pi * q * j / N
            real = math.floor(32767 * math.cos(angle) + 0.5)
            imag = math.floor(-32767 * math.sin(angle) + 0.5)
            words.append(((real & 0xFFFF) << 16) | (imag & 0xFFFF))
    return words


class Twiddles:
    def __init__(self, words=None):
        words = twiddle_words() if words is None else words
        table = np.array(words, dtype=np.int64).reshape(3, 256)
        self.real = np.where(table >> 31 & 1, (table >> 16) - 65536, table >> 16)
        imag = table & 0xFFFF
        self.imag = np.where(imag >> 15, imag - 65536, imag)


# packing
def unpack_symbols(symbols):
    symbols = np.asarray(symbols, dtype=np.int64)
    codes = symbols >> 6
    errors = symbols & 63
    errors = np.where(errors >= 32, errors - 64, errors)
    return codes, errors


def pack(symbols, max_lag):
    codes, errors = unpack_symbols(symbols)
    real = (2 * codes - 3) * 4096
    imag = errors * 256
    imag[:max_lag] = 0
    return real, imag


def block_shift(real, imag):
    combined = np.bitwise_or.reduce(ones_magnitude(real, 16))
    combined |= np.bitwise_or.reduce(ones_magnitude(imag, 16))
    return max(0, int(combined).bit_length() - 12)


def round15(product):
    return (product + 16384) >> 15


# radix-4 transform
def radix4_stage(real, imag, stage, shift, twiddles):
    span = 256 >> (2 * stage)
    groups = N // (4 * span)
    xr = (real >> shift).reshape(groups, 4, span)
    xi = (imag >> shift).reshape(groups, 4, span)
    r0, r1, r2, r3 = (xr[:, q, :] for q in range(4))
    i0, i1, i2, i3 = (xi[:, q, :] for q in range(4))

    ar = [r0 + r1 + r2 + r3, r0 + i1 - r2 - i3, r0 - r1 + r2 - r3, r0 - i1 - r2 + i3]
    ai = [i0 + i1 + i2 + i3, i0 - r1 - i2 + r3, i0 - i1 + i2 - i3, i0 + r1 - i2 - r3]

    address = np.arange(span) << (2 * stage)
    yr = np.empty_like(xr)
    yi = np.empty_like(xi)
    yr[:, 0, :] = ar[0]
    yi[:, 0, :] = ai[0]
    for q in (1, 2, 3):
        wr = twiddles.real[q - 1][address]
        wi = twiddles.imag[q - 1][address]
        yr[:, q, :] = round15(ar[q] * wr - ai[q] * wi)
        yi[:, q, :] = round15(ar[q] * wi + ai[q] * wr)

    yr = yr.reshape(N)
    yi = yi.reshape(N)
    assert yr.min() >= -32768 and yr.max() <= 32767, "stage output beyond 16 bits"
    assert yi.min() >= -32768 and yi.max() <= 32767, "stage output beyond 16 bits"
    return yr, yi


@dataclass
class Transform:
    real: np.ndarray
    imag: np.ndarray
    shifts: list
    exponent: int


def transform(real, imag, twiddles):
    shifts = []
    for stage in range(STAGES):
        shift = block_shift(real, imag)
        shifts.append(shift)
        real, imag = radix4_stage(real, imag, stage, shift, twiddles)

    # reorder digit-reversed positions into bins
    bins_real = np.empty_like(real)
    bins_imag = np.empty_like(imag)
    bins_real[DIGITREV] = real
    bins_imag[DIGITREV] = imag
    return Transform(bins_real, bins_imag, shifts, sum(shifts))


# cross-spectrum pass
def cross_spectrum(spectrum):
    k = np.arange(BINS)
    mirror = (N - k) % N
    xr = spectrum.real[k] >> 1
    xi = spectrum.imag[k] >> 1
    yr = spectrum.real[mirror] >> 1
    yi = spectrum.imag[mirror] >> 1
    p1 = xr * yi + xi * yr
    p2 = (xr - yr) * (xr + yr) + (xi - yi) * (xi + yi)
    si = [int(v) for v in 2 * p1]
    sq = [int(v) for v in -p2]
    sq[0] = 0
    sq[512] = 0
    return si, sq


# accumulator
class Accumulator:
    def __init__(self):
        self.real = [0] * BINS
        self.imag = [0] * BINS
        self.shift = None

    def add(self, si, sq, exponent, first, last):
        for k in range(BINS):
            aligned_real = sat64(si[k] << (2 * exponent))
            aligned_imag = sat64(sq[k] << (2 * exponent))
            if first:
                self.real[k] = aligned_real
                self.imag[k] = aligned_imag
            else:
                self.real[k] = sat64(self.real[k] + aligned_real)
                self.imag[k] = sat64(self.imag[k] + aligned_imag)
        if last:
            combined = 0
            for k in range(BINS):
                combined |= ones_magnitude(self.real[k], 64)
            for k in range(1, 512):
                combined |= ones_magnitude(self.imag[k], 64)
            self.shift = max(0, combined.bit_length() - 14)

    def normalized(self):
        real = [v >> self.shift for v in self.real]
        imag = [v >> self.shift for v in self.imag]
        imag[0] = 0
        imag[512] = 0
        return real, imag


def normalizing_pass(accumulator):
    real, imag = accumulator.normalized()
    z_real = np.zeros(N, dtype=np.int64)
    z_imag = np.zeros(N, dtype=np.int64)
    for k in range(BINS):
        z_real[k] = real[k]
        z_imag[k] = -imag[k]
    for k in range(1, 512):
        z_real[N - k] = real[k]
        z_imag[N - k] = imag[k]
    return z_real, z_imag


# estimate datapath
@dataclass
class Parameters:
    lane: int = 0
    windows: int = 16
    max_lag: int = 256
    span: int = 12
    guard: int = 3
    peak_floor: int = 0x00004000
    keep_floor: int = 16
    seed_gain: int = 1
    seed_shift: int = 46
    handoff: bool = False


@dataclass
class Profile:
    values: list
    exponent: int
    normalizing_shift: int
    inverse_exponent: int
    window_exponents: list


def window_spectrum(symbols, max_lag, twiddles):
    real, imag = pack(symbols, max_lag)
    return transform(real, imag, twiddles)


def estimate_profile(windows, max_lag, twiddles):
    accumulator = Accumulator()
    exponents = []
    for index, symbols in enumerate(windows):
        spectrum = window_spectrum(symbols, max_lag, twiddles)
        si, sq = cross_spectrum(spectrum)
        accumulator.add(si, sq, spectrum.exponent, index == 0, index == len(windows) - 1)
        exponents.append(spectrum.exponent)

    z_real, z_imag = normalizing_pass(accumulator)
    inverse = transform(z_real, z_imag, twiddles)
    values = [int(v) for v in inverse.real[:BINS + 1]]
    return Profile(values, accumulator.shift + inverse.exponent, accumulator.shift,
                   inverse.exponent, exponents)


# peak rule
@dataclass
class Report:
    lane: int
    exponent: int
    peaks: list
    candidates: int

    def info_word(self):
        return (len(self.peaks) & 0xF) | (self.lane & 7) << 4 | (self.exponent & 0x7F) << 8 \
            | (self.candidates & 0x1FF) << 16

    def peak_words(self):
        words = [(lag & 0x3FF) | (value & 0xFFFF) << 16 for lag, value in self.peaks]
        return words + [0] * (8 - len(words))

    def words(self):
        return [self.info_word()] + self.peak_words()


def profile_floor(peak_floor, exponent):
    if exponent <= 30:
        return min(32767, peak_floor << (30 - exponent))
    return peak_floor >> (exponent - 30)


def find_candidates(values, exponent, span, max_lag, peak_floor):
    floor = profile_floor(peak_floor, exponent)
    magnitude = [ones_magnitude(v, 16) for v in values]
    found = []
    for lag in range(span, max_lag + 1):
        u = magnitude[lag]
        if u > magnitude[lag - 1] and u >= magnitude[lag + 1] and u >= floor:
            found.append((u, lag))
    return found


def rank(candidates):
    return sorted(candidates, key=lambda item: (-item[0], item[1]))


def greedy_walk(ranking, guard):
    taken = []
    for _, lag in ranking:
        if all(abs(lag - other) > guard for other in taken):
            taken.append(lag)
            if len(taken) == 8:
                break
    return taken


def best_list(candidates, size=64):
    # hardware keeps the best 64 in ranking order as candidates stream in lag order
    kept = []
    for item in candidates:
        kept.append(item)
        kept = rank(kept)[:size]
    return kept


def pick_peaks(profile, lane, span, max_lag, guard, peak_floor, list_size=64):
    candidates = find_candidates(profile.values, profile.exponent, span, max_lag, peak_floor)
    ranking = best_list(candidates, list_size) if list_size else rank(candidates)
    lags = greedy_walk(ranking, guard)
    peaks = [(lag, profile.values[lag]) for lag in lags]
    return Report(lane, profile.exponent, peaks, len(candidates))


def seed_weight(value, seed_gain, seed_shift, exponent):
    product = value * seed_gain
    scale = exponent - seed_shift
    scaled = product << scale if scale >= 0 else product >> -scale
    return max(-128, min(127, scaled))


# tap words
def command_word(op, lane, tap, tag, argument=0):
    return (op << 29) | (lane << 26) | (tap << 24) | ((tag & 7) << 21) | (argument & 0xFFFF)


def status_word(op, lane, tap, tag, reject, state, weight, lag):
    return (op << 29) | (lane << 26) | (tap << 24) | ((tag & 7) << 21) | (int(reject) << 20) \
        | (state << 18) | ((weight & 0xFF) << 10) | (lag & 0x3FF)


def decode_status(word):
    return {
        "op": word >> 29 & 7,
        "lane": word >> 26 & 7,
        "tap": word >> 24 & 3,
        "tag": word >> 21 & 7,
        "reject": bool(word >> 20 & 1),
        "state": word >> 18 & 3,
        "weight": signed(word >> 10, 8),
        "lag": word & 0x3FF,
    }


def weight_magnitude(weight):
    return abs(weight)


# lane DSP
@dataclass
class Tap:
    state: int = IDLE
    weight: int = 0
    lag: int = 0
    flags: int = 0
    queried: bool = False
    moved: bool = False
    froze: bool = False
    released: bool = False
    answered: bool = False

    @classmethod
    def from_word(cls, word):
        return cls(state=word >> 18 & 3, weight=signed(word >> 10, 8), lag=word & 0x3FF,
                   flags=word & FLAGS)

    def to_word(self):
        return (self.state << 18) | ((self.weight & 0xFF) << 10) | (self.lag & 0x3FF) | self.flags

    def has(self, flag):
        return bool(self.flags & flag)


class LaneDsp:
    # Flag 28 only holds the link, so the model carries it without acting on it. Flags 20, 21, 23
    # and 27 set the delay of one status, which matters only against STATUS_LIMIT. Flags 20 and 21
    # follow the limit that the controller reads as the command is taken.

    def __init__(self, words=None):
        words = words if words is not None else [0] * 32
        self.taps = [Tap.from_word(w) for w in words]
        self.last_status = None
        self.delay = None
        self.limit = RESET_VALUES[STATUS_LIMIT]

    def tap(self, lane, index):
        return self.taps[4 * lane + index]

    def execute(self, word):
        op = word >> 29 & 7
        lane = word >> 26 & 7
        index = word >> 24 & 3
        tag = word >> 21 & 7
        tap = self.tap(lane, index)
        before = (tap.state, tap.weight, tap.lag)
        accepted = True

        if op == OP_QUERY:
            pass
        elif op == OP_FREEZE:
            accepted = tap.state != CONVERGING
            if accepted:
                tap.state = FROZEN
        elif op == OP_MOVE:
            accepted = tap.state == FROZEN
            if accepted and tap.has(FLAG_REJECT_FIRST_MOVE) and not tap.moved:
                accepted = False
            tap.moved = True
            if accepted:
                tap.lag = word & 0x3FF
        elif op == OP_SEED:
            accepted = tap.state == FROZEN
            if accepted:
                tap.weight = signed(word, 8)
        elif op == OP_RELEASE:
            accepted = tap.state == FROZEN
            if accepted and tap.has(FLAG_REJECT_FIRST_RELEASE) and not tap.released:
                accepted = False
            tap.released = True
            if accepted:
                tap.state = CONVERGING
        else:
            raise ValueError(f"opcode {op} is never sent")

        reported = (tap.state, tap.weight, tap.lag)
        if op == OP_FREEZE and accepted and tap.has(FLAG_STATUS_BEFORE_FREEZE) and not tap.froze:
            reported = before
        if op == OP_FREEZE and accepted:
            tap.froze = True
        status = status_word(op, lane, index, tag, not accepted, *reported)

        # let a released tap go once its status is out
        if op == OP_RELEASE and accepted and tap.has(FLAG_IDLE_AFTER_RELEASE):
            tap.state = IDLE
            tap.weight = 0

        # time the answer
        self.delay = ANSWER_CYCLES
        if op == OP_QUERY and tap.has(FLAG_HOLD_FIRST_ANSWER) and not tap.queried:
            self.delay = HOLD_ANSWER_CYCLES
        if tap.has(FLAG_LATE_FIRST_ANSWER) and not tap.answered:
            self.delay = LATE_ANSWER_CYCLES
        if tap.has(FLAG_AT_LIMIT) and not tap.answered:
            self.delay = self.limit
        if tap.has(FLAG_PAST_LIMIT) and not tap.answered:
            self.delay = self.limit + 1
        tap.answered = True
        if tap.has(FLAG_MUTE):
            self.delay = None
        else:
            self.last_status = status

        # adapt after the answer to the first query
        if op == OP_QUERY and not tap.queried and tap.state != FROZEN:
            if tap.has(FLAG_CONVERGE_AFTER_QUERY):
                tap.state = CONVERGING
            if tap.has(FLAG_WEIGHT_AFTER_QUERY):
                tap.state = CONVERGED
                tap.weight = CONVERGED_WEIGHT
        if op == OP_QUERY:
            tap.queried = True
        return None if tap.has(FLAG_MUTE) else status

    def words(self):
        return [t.to_word() for t in self.taps]


# handoff controller
class Counters:
    NAMES = ("drop_length", "drop_lane", "drop_status", "tap_fault", "tap_skip",
             "window_timeouts", "status_timeouts")

    def __init__(self):
        for name in self.NAMES:
            setattr(self, name, 0)

    def count(self, name):
        setattr(self, name, min(0xFFFF, getattr(self, name) + 1))

    def values(self):
        return [getattr(self, name) for name in self.NAMES]


class HandoffController:
    def __init__(self, dsp, counters):
        self.dsp = dsp
        self.counters = counters
        self.tag = 0
        self.table = [None] * 32
        self.commands = []
        self.outstanding = None
        self.inject = {}
        self.limit = None
        self.status_limit = RESET_VALUES[STATUS_LIMIT]

    class Cut(Exception):
        pass

    class Abandon(Exception):
        pass

    def offer_status(self, word):
        if self.outstanding is None:
            self.counters.count("drop_status")
            return None
        expected = self.outstanding
        if (word >> 21) != (expected >> 21):
            self.counters.count("drop_status")
            return None
        self.outstanding = None
        return decode_status(word)

    def send(self, op, lane, tap, argument=0):
        if self.limit is not None and len(self.commands) >= self.limit:
            raise self.Cut()
        word = command_word(op, lane, tap, self.tag, argument)
        self.tag = (self.tag + 1) % 8
        self.commands.append(word)
        self.outstanding = word

        # unexpected words offered before the real answer
        for extra in self.inject.pop(len(self.commands), []):
            self.offer_status(extra(word))

        self.dsp.limit = self.status_limit
        answer = self.dsp.execute(word)
        if answer is None or (self.status_limit and self.dsp.delay > self.status_limit):
            self.give_up(answer)
        status = self.offer_status(answer)
        assert status is not None, "lane DSP answer did not match"
        return status

    def give_up(self, answer):
        if not self.status_limit:
            raise ValueError("the handoff would wait forever for a status")
        self.outstanding = None
        self.counters.count("status_timeouts")

        # the late answer finds no command outstanding
        if answer is not None:
            self.offer_status(answer)
        raise self.Abandon()

    def run(self, report, params):
        lane = report.lane

        # query the lane's taps
        found = []
        for tap in range(4):
            status = self.send(OP_QUERY, lane, tap)
            self.table[4 * lane + tap] = status
            found.append(status)

        # plan
        kept = [s["state"] == CONVERGING or weight_magnitude(s["weight"]) >= params.keep_floor
                for s in found]
        movable = [t for t in range(4) if not kept[t]]
        targets = {}
        for lag, value in report.peaks:
            covered = any(kept[t] and lag - params.guard <= found[t]["lag"] <= lag + params.guard
                          for t in range(4))
            if covered:
                continue
            if not movable:
                break
            seed = seed_weight(value, params.seed_gain, params.seed_shift, report.exponent)
            targets[movable.pop(0)] = (lag, seed)

        # reseat taps
        for tap in sorted(targets):
            lag, seed = targets[tap]
            status = self.send(OP_FREEZE, lane, tap)
            if status["reject"]:
                self.counters.count("tap_skip")
                continue

            # A tap whose weight reached the keep floor after its query is kept after all, so it
            # is released untouched and its peak waits for the lane's next estimate.
            if weight_magnitude(status["weight"]) < params.keep_floor:
                status = self.send(OP_MOVE, lane, tap, lag)
                if not status["reject"]:
                    status = self.send(OP_SEED, lane, tap, seed)
                if status["reject"]:
                    self.counters.count("tap_fault")
            status = self.send(OP_RELEASE, lane, tap)
            if status["reject"]:
                self.counters.count("tap_fault")

        # hand back taps found frozen
        for tap in range(4):
            if found[tap]["state"] == FROZEN and tap not in targets:
                status = self.send(OP_RELEASE, lane, tap)
                if status["reject"]:
                    self.counters.count("tap_fault")


# choice of the reports that get a handoff
TAKEN = "taken"
HELD = "held"
SKIPPED = "skipped"


class HandoffTurn:
    # Release 1.0 took the report of any owed lane, and at eight lanes a lane could then go unserved
    # for ever (design review item X7). Release 1.1 serves the owed lanes in turn and holds the
    # skipped report of the lane in turn (item V12), and release 1.2 kept that rule. Both let a held
    # report start while CONTROL.ENABLE was 0 (item V22). Release 1.3 takes no report, starts no held
    # handoff and holds no report while ENABLE is 0 (item E1). The older rules are kept so that the
    # cases can show the difference.

    RELEASES = ("1.0", "1.1", "1.2", "1.3")

    def __init__(self, release="1.3", hold=True):
        if release not in self.RELEASES:
            raise ValueError(f"no handoff rule of release {release}")
        self.release = release
        self.hold = hold and release != "1.0"
        self.gated = release == "1.3"
        self.enabled = True
        self.reset()

    def reset(self):
        # ENABLE belongs to the register file, so the schedule sets it with control()
        self.owed = [False] * 8
        self.missed = [False] * 8
        self.last = 7
        self.held = None

    def paused(self):
        return self.gated and not self.enabled

    def owed_lanes(self, enable=0xFF):
        return [lane for lane in range(8) if self.owed[lane] and enable >> lane & 1]

    def lane_in_turn(self, enable=0xFF):
        if self.held is not None:
            return self.held
        for step in range(1, 9):
            lane = (self.last + step) % 8
            if self.owed[lane] and enable >> lane & 1:
                return lane
        return None

    def eligible(self, lane, enable=0xFF):
        if not self.owed_lanes(enable):
            return True
        if self.release == "1.0":
            return self.owed[lane]
        return lane == self.lane_in_turn(enable)

    def report(self, lane, idle, enable=0xFF):
        # The controller is idle only with no handoff running, no report held and, from release 1.3,
        # ENABLE at 1. A report made while ENABLE is 0 is skipped and owed, and never held.
        idle = idle and self.held is None and not self.paused()
        self.missed[lane] = False
        if idle and self.eligible(lane, enable):
            self.owed[lane] = False
            self.last = lane
            return TAKEN
        self.owed[lane] = bool(enable >> lane & 1)
        if self.hold and not idle and not self.paused() and self.lane_in_turn(enable) == lane:
            self.held = lane
            return HELD
        return SKIPPED

    def can_start(self):
        return self.held is not None and not self.paused()

    def start_held(self):
        # the held handoff starts as soon as the running one ends, and counts as taken
        lane = self.held
        self.held = None
        self.owed[lane] = False
        self.last = lane
        return lane

    def control(self, enabled):
        # A clear drops the held report under release 1.3. Its lane stays owed and the last lane
        # taken stays as it is, so the lane is served from its next report.
        self.enabled = bool(enabled)
        if self.paused():
            self.held = None

    def timeout(self, lane):
        # A lane whose estimates time out twice in a row gives up its claim, but not a held report.
        if self.release == "1.0":
            return
        if self.missed[lane]:
            self.owed[lane] = False
        self.missed[lane] = True

    def mask(self, enable):
        for lane in range(8):
            if not enable >> lane & 1:
                self.owed[lane] = False


# block
def clamp_write(address, data):
    if address == CONTROL:
        return data & 3
    if address == WINDOWS:
        return min(1024, max(4, data & 0x7FF))
    if address == MAX_LAG:
        return min(512, max(16, data & 0x3FF))
    if address == SPAN:
        return max(1, data & 0x3FF)
    if address == GUARD:
        return data & 7
    if address == PEAK_FLOOR:
        return data & 0xFFFFFFFF
    if address == KEEP_FLOOR:
        return data & 0x7F
    if address == SEED:
        return data & 0xFF3F
    if address == LANE_ENABLE:
        return data & 0xFF
    if address in (WINDOW_LIMIT, STATUS_LIMIT):
        return data & 0xFFFF
    return None


@dataclass
class Estimate:
    params: Parameters
    windows: list = field(default_factory=list)
    report: Report = None
    profile: Profile = None
    handoff: list = field(default_factory=list)


# a window in a capture bank, kept while its lane stays enabled
@dataclass
class Captured:
    lane: int
    symbols: object
    kept: bool = True


class Block:
    def __init__(self, dsp=None, twiddle=None):
        self.dsp = dsp if dsp is not None else LaneDsp()
        self.twiddles = Twiddles(twiddle)
        self.twiddle_words = list(twiddle) if twiddle is not None else twiddle_words()
        self.reset()

    def reset(self):
        self.registers = dict(RESET_VALUES)
        self.counters = Counters()
        self.controller = HandoffController(self.dsp, self.counters)
        self._request_lane = 0
        self.requests = [0]
        self.deferred = False
        self.collected = 0
        self.lane_windows = [None] * 8
        self.captured = []
        self.estimate_lane = 0
        self.current = None
        self.abandoned = None
        self.lane_disabled = False
        self.reports = []
        self.estimates = []
        self.events = []
        self.controls = []

    # snap_req_lane, with every value it takes in turn
    @property
    def request_lane(self):
        return self._request_lane

    @request_lane.setter
    def request_lane(self, lane):
        if lane != self._request_lane:
            self.requests.append(lane)
        self._request_lane = lane
        self.follow()

    # An estimate that has loaded no window waits on the lane of the collection.
    def follow(self):
        if self.current is None:
            self.estimate_lane = self._request_lane

    # register ring
    def write(self, address, data):
        if TWIDDLE_BASE <= address < TWIDDLE_BASE + 768:
            self.twiddle_words[address - TWIDDLE_BASE] = data & 0xFFFFFFFF
            self.twiddles = Twiddles(self.twiddle_words)
            return
        value = clamp_write(address, data)
        if value is None:
            return

        # note each change of ENABLE with the number of reports and time-outs before it
        if address == CONTROL and (value ^ self.registers[CONTROL]) & 1:
            self.controls.append((len(self.events), value & 1))
        self.registers[address] = value
        if address == STATUS_LIMIT:
            self.controller.status_limit = value

        # A disabled lane's captured windows are never loaded, and its estimate is given up without a
        # count, before its first window at once and after it at its next request. Its collection ends at
        # once, and with no lane enabled the collection holds its lane.
        if address == LANE_ENABLE:
            self.lapse_windows()
        if address == LANE_ENABLE and not self.enabled(self.estimate_lane):
            if self.current is None:
                self.abandon(counted=False)
            else:
                self.lane_disabled = True
                if not self.deferred:
                    self.load()
        if address == LANE_ENABLE and not self.enabled(self.request_lane):
            self.request_lane = self.next_lane(self.request_lane)
            self.begin_collection()

    def read(self, address):
        if address in self.registers:
            return self.registers[address]
        if address == ID:
            return 0x52464531
        if TWIDDLE_BASE <= address < TWIDDLE_BASE + 768:
            return self.twiddle_words[address - TWIDDLE_BASE]
        if address == HANDOFF_SKIPS:
            return 0
        if address == STATUS:
            if self.current is not None:
                running, lane = 1, self.current.params.lane
            elif self.abandoned is not None:
                running, lane = 1, self.abandoned
            else:
                running, lane = 0, self.reports[-1].lane if self.reports else 0
            return running | lane << 1 | (len(self.reports) & 0xFFFF) << 16
        if TAP_TABLE_BASE <= address < TAP_TABLE_BASE + 32:
            status = self.controller.table[address - TAP_TABLE_BASE]
            if status is None:
                return 0
            return 1 << 31 | status["state"] << 18 | (status["weight"] & 0xFF) << 10 | status["lag"]
        counters = dict(zip(range(DROP_LENGTH, STATUS_TIMEOUTS + 1), self.counters.values()))
        if address in counters:
            return counters[address]
        if PEAK_BASE <= address <= PEAK_INFO:
            words = self.reports[-1].words() if self.reports else [0] * 9
            return words[0] if address == PEAK_INFO else words[1 + address - PEAK_BASE]
        raise KeyError(address)

    def begin_collection(self):
        self.collected = 0

    # lane order
    def enabled(self, lane):
        return bool(self.registers[LANE_ENABLE] >> lane & 1)

    def next_lane(self, lane):
        for step in range(1, 9):
            if self.enabled((lane + step) % 8):
                return (lane + step) % 8
        return lane

    # STATUS shows the abandoned lane as running until the next estimate loads its first window.
    def abandon(self, counted):
        lane = self.estimate_lane
        self.current = None
        self.abandoned = lane
        self.lane_disabled = False
        if counted:
            self.counters.count("window_timeouts")
            self.events.append(("timeout", lane))

        # A time-out moves a collection still on its lane to the next enabled lane. A disable has ended the
        # lane's collection already, so an abandonment for it leaves the collection alone.
        if counted and self.request_lane == lane:
            self.request_lane = self.next_lane(lane)
            self.begin_collection()
        self.follow()

        # With no lane enabled the next estimate waits on the held lane, itself disabled, and is given up too.
        if not self.registers[LANE_ENABLE]:
            self.abandoned = self.estimate_lane

    def wait_for(self, lane):
        # Every lane that the lane DSP leaves without windows is given up after WINDOW_LIMIT,
        # until snap_req_lane names the lane of the held window.
        steps = 0
        while self.request_lane != lane:
            if not self.registers[CONTROL] & 1 or not self.registers[WINDOW_LIMIT] or steps == 8:
                raise ValueError(f"snap_req_lane never reaches lane {lane}")
            self.abandon(counted=True)
            steps += 1

    # snapshot link
    def send_window(self, kind, lane, symbols):
        if kind == WAIT:
            self.wait_for(lane)
            kind = GOOD
        if kind != GOOD:
            self.counters.count("drop_length")
            return
        self.captured.append(Captured(lane, symbols, self.enabled(lane)))
        if lane == self.request_lane and self.enabled(lane):
            # the collection takes W with its first good window
            if self.collected == 0:
                self.lane_windows[lane] = self.registers[WINDOWS]
            self.collected += 1
            if self.collected == self.lane_windows[lane]:
                self.request_lane = self.next_lane(self.request_lane)
                self.begin_collection()
        if not self.deferred:
            self.load()

    # loader and engine
    def defer_loads(self):
        # The engine works on a window or the loader is busy elsewhere, so no window is asked for and
        # captured windows wait in their banks.
        self.deferred = True

    def resume_loads(self):
        self.deferred = False
        self.load()

    # A captured window whose lane is disabled is never loaded, even if the lane is enabled again.
    def lapse_windows(self):
        for window in self.captured:
            if not self.enabled(window.lane):
                window.kept = False

    def loadable(self, window):
        return window.kept and window.lane == self.estimate_lane

    # An estimate whose lane was disabled at any time while it ran is given up at its next request,
    # whatever waits in the banks.
    def gives_up(self):
        return self.lane_disabled

    def load(self):
        while True:
            if self.current is not None and self.gives_up():
                self.abandon(counted=False)
            if not self.captured:
                break
            window = self.captured.pop(0)
            lane, symbols = window.lane, window.symbols
            if not self.loadable(window):
                self.counters.count("drop_lane")
                continue
            if self.current is None:
                self.current = Estimate(self.parameters(lane))
                self.abandoned = None
            self.current.windows.append(symbols)
            if len(self.current.windows) == self.current.params.windows:
                self.finish_estimate()

    def parameters(self, lane):
        r = self.registers
        windows = self.lane_windows[lane] or r[WINDOWS]
        return Parameters(lane=lane, windows=windows, max_lag=r[MAX_LAG],
                          span=r[SPAN], guard=r[GUARD], peak_floor=r[PEAK_FLOOR],
                          keep_floor=r[KEEP_FLOOR], seed_gain=r[SEED] >> 8 & 0xFF,
                          seed_shift=r[SEED] & 0x3F, handoff=bool(r[CONTROL] & 2))

    def finish_estimate(self):
        estimate = self.current
        params = estimate.params
        estimate.profile = estimate_profile(estimate.windows, params.max_lag, self.twiddles)
        estimate.report = pick_peaks(estimate.profile, params.lane, params.span, params.max_lag,
                                     params.guard, params.peak_floor)
        self.reports.append(estimate.report)
        self.estimates.append(estimate)
        self.events.append(("report", params.lane))
        self.current = None
        self.lane_disabled = False
        self.follow()
        first = len(self.commands)
        if params.handoff:
            try:
                self.controller.run(estimate.report, params)
            except (HandoffController.Cut, HandoffController.Abandon):
                pass
        estimate.handoff = self.commands[first:]

    # tap link
    def offer_status(self, word):
        self.controller.offer_status(word)

    @property
    def commands(self):
        return self.controller.commands
