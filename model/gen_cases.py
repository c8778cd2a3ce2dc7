#!/usr/bin/env python3
# Penstemon-RFE test case generator

import argparse
import copy
import dataclasses
import itertools
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rfe_model as rm  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
HISTORY = 600
END = 0xFFFFFFFFFFFF
STEPS_END = 0xFFFFFFFFFFFFFFFF

# testbench steps
HOLD = 0x01
GO = 0x02
TAKEN = 0x03
WRITE = 0x04
RUNNING = 0x05
REPORTS = 0x06
POLL = 0x07
LANE = 0x08
STAY = 0x09
UNTIL = 0x0A
MOVE = 0x0B
READY = 0x0C
COMMANDS = 0x0D
CYCLES = 0x0E
MARK = 0x0F
WITHHOLD = 0x10
ANSWER = 0x11
DELAY = 0x12
EDGE = 0x13
READ = 0x14


def log(text):
    print(text, flush=True)


# symbol streams
@dataclass
class Channel:
    reflections: list = field(default_factory=list)
    isi: list = field(default_factory=lambda: [(1, 0.9), (2, -0.4), (3, 0.2)])
    noise: float = 1.5


def symbol_stream(rng, length, channel):
    codes = rng.integers(0, 4, length)
    return codes, stream_errors(rng, codes, channel)


def stream_errors(rng, codes, channel):
    levels = 2 * codes - 3
    if channel.noise:
        error = rng.normal(0.0, channel.noise, len(codes))
    else:
        error = np.zeros(len(codes))
    for lag, gain in list(channel.reflections) + list(channel.isi):
        error[lag:] += gain * levels[:-lag]
    return np.clip(np.round(error), -32, 31).astype(np.int64)


def cut_windows(rng, codes, errors, count):
    windows = []
    start = HISTORY
    for _ in range(count):
        symbols = (codes[start:start + rm.N] << 6) | (errors[start:start + rm.N] & 63)
        windows.append(symbols.astype(np.int64))
        start += rm.N + int(rng.integers(64, 512))
    return windows


def lane_windows(rng, channel, count):
    length = HISTORY + count * (rm.N + 512)
    codes, errors = symbol_stream(rng, length, channel)
    return cut_windows(rng, codes, errors, count)


def clock_windows(rng, count):
    # +3 and -3 in turn, with no slicer error
    length = HISTORY + count * (rm.N + 512)
    codes = np.where(np.arange(length) % 2 == 0, 3, 0).astype(np.int64)
    return cut_windows(rng, codes, np.zeros(length, dtype=np.int64), count)


# run description
@dataclass
class Timing:
    # When the testbench writes ENABLE, gives a withheld status and releases the held source, for the
    # handoff schedule. A time is ("report", n, cycles), that many cycles after STATUS counts report
    # n. An edge write, ("edge", n, 0), clears ENABLE as the handoff of report n ends, in the cycle in
    # which the held handoff would start. Answers and releases are keyed by report number.
    controls: list = field(default_factory=list)
    answers: dict = field(default_factory=dict)
    releases: dict = field(default_factory=dict)


@dataclass
class Phase:
    setup: list
    windows: list = field(default_factory=list)
    live: list = None
    live_after: int = 2
    model_windows: int = None
    command_limit: int = None
    stale_status: list = field(default_factory=list)
    inject: dict = field(default_factory=dict)
    actions: dict = field(default_factory=dict)
    steps: list = None
    reads: list = field(default_factory=list)
    trace: bool = False
    handoffs: list = None
    block: object = None
    timing: Timing = field(default_factory=Timing)


class Script:
    # Windows, the model's view of what happens between them, and the testbench steps that make it
    # happen. Model actions and steps are placed before the next window.

    def __init__(self):
        self.windows = []
        self.actions = {}
        self.steps = []
        self.timing = Timing()
        self.marked = None
        self.when = None

    def add(self, windows):
        self.windows += windows

    def model(self, *action):
        self.actions.setdefault(len(self.windows), []).append(action)

    def step(self, op, lane=0, address=0, value=0):
        self.steps.append(op << 56 | (lane & 0xFF) << 48 | (address & 0xFFFF) << 32 | (value & 0xFFFFFFFF))

    def hold(self, window=None):
        self.step(HOLD, value=len(self.windows) if window is None else window)

    def taken(self):
        self.step(TAKEN, value=len(self.windows))

    def write(self, address, data):
        self.model("write", address, data)
        self.step(WRITE, address=address, value=data)

    def move(self, source, target, earliest, latest):
        self.step(MOVE, lane=source << 4 | target, address=earliest, value=latest)

    # read a register once, expecting what the model reads at this point
    def read(self, address):
        self.model("read", address, len(self.steps))
        self.step(READ, address=address)

    # Time the next steps from a report, after the given number of windows is taken.
    def after(self, report, cycles, taken=None):
        if self.marked != report:
            self.step(REPORTS, value=report)
            self.marked = report
        if taken is not None:
            self.step(TAKEN, value=taken)
        self.step(UNTIL, value=cycles)
        self.when = ("report", report, cycles)

    def control(self, data):
        self.write(rm.CONTROL, data)
        self.timing.controls.append(self.when)

    # the estimate of the report starts as the held source is released
    def release(self, report):
        self.step(GO)
        self.timing.releases[report] = self.when

    # withhold the status of a tap command, counted in the phase, until answer()
    def withhold(self, command):
        self.step(WITHHOLD, value=command)

    def answer(self, report):
        self.step(ANSWER)
        self.timing.answers[report] = self.when

    # Clear ENABLE in the cycle in which the held handoff would start after the handoff of the report.
    # The testbench gives the withheld status of that handoff at the moment that places it there.
    def edge(self, report):
        self.step(EDGE)
        self.model("write", rm.CONTROL, 2)
        self.timing.controls.append(("edge", report, 0))

    def phase(self, setup):
        return Phase(setup, self.windows, actions=self.actions, steps=self.steps, trace=True, timing=self.timing)


def setup_writes(windows=4, max_lag=256, span=12, guard=3, peak_floor=0x00004000,
                 keep_floor=16, seed_gain=171, seed_shift=46, lane_enable=None,
                 window_limit=None, status_limit=None, control=3):
    writes = [(rm.WINDOWS, windows), (rm.MAX_LAG, max_lag), (rm.SPAN, span), (rm.GUARD, guard),
              (rm.PEAK_FLOOR, peak_floor), (rm.KEEP_FLOOR, keep_floor),
              (rm.SEED, seed_gain << 8 | seed_shift)]

    # limits and lanes only where a run leaves the reset value
    for address, value in ((rm.LANE_ENABLE, lane_enable), (rm.WINDOW_LIMIT, window_limit),
                           (rm.STATUS_LIMIT, status_limit)):
        if value is not None:
            writes.append((address, value))
    return writes + [(rm.CONTROL, control)]


def tap_word(state=rm.IDLE, weight=0, lag=0, flags=0):
    return (state << 18) | ((weight & 0xFF) << 10) | (lag & 0x3FF) | flags


def good(lane, windows):
    return [(rm.GOOD, lane, w) for w in windows]


def held(lane, windows):
    return [(rm.WAIT, lane, windows[0])] + good(lane, windows[1:])


# simulation
def simulate(phase, dsp, rules=None):
    block = (rules or rm.Block)(dsp)
    phase.reads = []
    for address, data in phase.setup:
        block.write(address, data)
    block.controls.clear()
    for word in phase.stale_status:
        block.offer_status(word)
    block.controller.inject = {k: list(v) for k, v in phase.inject.items()}
    block.controller.limit = phase.command_limit

    count = len(phase.windows) if phase.model_windows is None else phase.model_windows
    for index, (kind, lane, symbols) in enumerate(phase.windows[:count]):
        if phase.live is not None and index == phase.live_after:
            for address, data in phase.live:
                block.write(address, data)
        act(block, phase.actions.get(index, []), phase)
        block.send_window(kind, lane, symbols)
    act(block, phase.actions.get(count, []), phase)
    phase.block = block
    return block


def act(block, actions, phase):
    for action in actions:
        if action[0] == "write":
            block.write(action[1], action[2])
        elif action[0] == "read":
            value = block.read(action[1])
            phase.reads.append(value)
            phase.steps[action[2]] = phase.steps[action[2]] & ~0xFFFFFFFF | value
        elif action[0] == "timeout":
            block.abandon(counted=True)
        elif action[0] == "defer":
            block.defer_loads()
        elif action[0] == "resume":
            block.resume_loads()
        else:
            raise CaseError(f"unknown model action {action}")


# file writers
def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def window_lines(symbols):
    lines = []
    for beat in range(32):
        value = 0
        for i in range(32):
            value |= int(symbols[32 * beat + i]) << (8 * i)
        lines.append(f"{value:064x}")
    return lines


def write_phase(folder, phase, suffix, taps=None):
    block = phase.block
    write_lines(folder / f"setup{suffix}.hex", [f"{a:04x}{d & 0xFFFFFFFF:08x}" for a, d in phase.setup]
                + [f"{END:012x}"])

    beats = []
    kinds = []
    for kind, lane, symbols in phase.windows:
        beats += window_lines(symbols)
        kinds.append(f"{kind << 4 | lane:02x}")
    write_lines(folder / f"windows{suffix}.hex", beats)
    write_lines(folder / f"lanes{suffix}.hex", kinds)

    if taps is not None:
        write_lines(folder / "taps.hex", [f"{w:08x}" for w in taps])

    expect = []
    for report in block.reports:
        expect += [f"{w:08x}" for w in report.words()]
    write_lines(folder / f"expect{suffix}.hex", expect)

    commands = [f"{w & ~(7 << 21):08x}" for w in block.commands]
    write_lines(folder / f"commands{suffix}.hex", commands or ["00000000"])
    counters = block.counters.values() + [len(block.commands)]
    write_lines(folder / f"counters{suffix}.hex", [f"{v:08x}" for v in counters])

    if phase.live is not None:
        write_lines(folder / "live.hex", [f"{a:04x}{d & 0xFFFFFFFF:08x}" for a, d in phase.live]
                    + [f"{END:012x}"])
    if phase.steps is not None:
        write_lines(folder / f"steps{suffix}.hex", [f"{w:016x}" for w in phase.steps] + [f"{STEPS_END:016x}"])
    if phase.trace:
        write_lines(folder / f"requests{suffix}.hex", [f"{lane:02x}" for lane in block.requests])
    if phase.handoffs is not None:
        write_lines(folder / f"handoffs{suffix}.hex", [f"{int(taken):02x}" for taken in phase.handoffs])


def describe(name, phase):
    block = phase.block
    for estimate in block.estimates:
        report = estimate.report
        peaks = " ".join(f"{lag}:{value}" for lag, value in report.peaks)
        log(f"  {name} lane {report.lane} X {report.exponent} candidates {report.candidates} "
            f"peaks {peaks}")
    log(f"  {name} commands {len(block.commands)} counters {block.counters.values()}")


class CaseError(Exception):
    pass


def require(condition, text):
    if not condition:
        raise CaseError(text)


# command patterns
def lane_ops(block, lane):
    return [(rm.OP_NAMES[w >> 29], w >> 24 & 3) for w in block.commands if w >> 26 & 7 == lane]


def lane_seeds(block, lane):
    # pair each MOVE lag with the SEED weight that follows it
    pairs = []
    lag = None
    for word in block.commands:
        if word >> 26 & 7 != lane:
            continue
        if word >> 29 == rm.OP_MOVE:
            lag = word & 0x3FF
        elif word >> 29 == rm.OP_SEED:
            pairs.append((lag, rm.signed(word, 8)))
    return pairs


def queries():
    return [("QUERY", tap) for tap in range(4)]


# runs
def run_workload(rng):
    channels = [
        Channel([(40, 2.5), (97, -1.6), (180, 1.1)]),
        Channel([(25, -2.0), (61, 1.8), (133, 1.2), (222, -0.9)]),
        Channel([(18, 1.5), (75, 2.2), (150, -1.4), (240, 1.0)]),
        Channel([(55, 1.7), (120, -1.2)]),
    ]
    windows = []
    for lane, channel in enumerate(channels):
        windows += good(lane, lane_windows(rng, channel, 4))
    phase = Phase(setup_writes(seed_gain=213, seed_shift=47), windows, model_windows=12)
    return [phase], [0] * 32


def run_backpressure(rng):
    windows = good(0, lane_windows(rng, Channel([(33, 2.0), (88, 1.6), (140, -1.5), (190, -1.8)]), 4))
    windows += good(1, lane_windows(rng, Channel([(35, -1.5), (70, -2.2), (120, 1.7), (201, 1.3)]), 4))
    phase = Phase(setup_writes(seed_gain=1, seed_shift=0), windows)
    block = simulate(copy.deepcopy(phase), rm.LaneDsp())
    weights = [seed for lane in (0, 1) for _, seed in lane_seeds(block, lane)]
    require(len(weights) == 8 and all(seed in (-128, 127) for seed in weights),
            f"backpressure: every seed must saturate, got {weights}")
    return [phase], [0] * 32


def run_malformed(rng):
    symbols = lane_windows(rng, Channel([(48, 2.0), (160, -1.3)]), 7)
    kinds = [rm.SHORT, rm.GOOD, rm.LONG, rm.GOOD, rm.GOOD, rm.SHORT, rm.GOOD]
    windows = [(kind, 0, w) for kind, w in zip(kinds, symbols)]
    phase = Phase(setup_writes(), windows)
    block = simulate(copy.deepcopy(phase), rm.LaneDsp())
    require(block.counters.drop_length == 3, "malformed must drop three windows")
    return [phase], [0] * 32


def run_lanechange(rng):
    windows = good(0, lane_windows(rng, Channel([(36, 2.1), (110, -1.4)]), 6))
    windows += good(1, lane_windows(rng, Channel([(58, -1.9), (190, 1.5)]), 4))
    phase = Phase(setup_writes(), windows)
    return [phase], [0] * 32


def run_live_writes(rng):
    first = good(0, lane_windows(rng, Channel([(44, 2.0), (47, 1.6), (130, -1.2)]), 4))
    second = good(1, lane_windows(rng, Channel([(52, 2.4), (56, 2.0), (140, 1.3)]), 4))
    live = [(rm.GUARD, 5), (rm.PEAK_FLOOR, 0x00006000)]
    phase = Phase(setup_writes(), first + second, live=live, live_after=2)
    block = simulate(copy.deepcopy(phase), rm.LaneDsp())

    # rerun without the writes
    stale = copy.deepcopy(phase)
    stale.live = None
    old = simulate(stale, rm.LaneDsp())
    new_report, old_report = block.reports[1], old.reports[1]
    require(block.reports[0].words() == old.reports[0].words(), "first estimate must keep old values")
    require(new_report.candidates < old_report.candidates, "live_writes: the new floor must drop a candidate")
    require(new_report.peaks != old_report.peaks, "live_writes: the new values must change the peaks")
    log(f"  live_writes second estimate X {new_report.exponent} candidates {old_report.candidates} -> "
        f"{new_report.candidates}, peaks {[lag for lag, _ in old_report.peaks]} -> "
        f"{[lag for lag, _ in new_report.peaks]}")
    return [phase], [0] * 32


def run_reset_core(rng):
    taps = [0] * 32
    taps[0] = tap_word(rm.IDLE, 10, 0)
    channel = Channel([(42, 2.2), (90, -1.5), (160, 1.5)])
    lane0 = lane_windows(rng, channel, 5)
    lane1 = lane_windows(rng, Channel([(64, 1.8)]), 4)
    first = [(rm.SHORT, 0, lane0[0])] + good(0, lane0[1:]) + good(1, lane1)

    # Stop the first handoff right after its first FREEZE. The withheld status must not expire
    # before the reset, so phase one turns STATUS_LIMIT off.
    probe = Phase(setup_writes(status_limit=0), first, model_windows=5)
    trial = simulate(copy.deepcopy(probe), rm.LaneDsp(taps))
    ops = [w >> 29 for w in trial.commands]
    require(rm.OP_FREEZE in ops, "reset_core needs a FREEZE in phase one")
    limit = ops.index(rm.OP_FREEZE) + 1
    phase_one = Phase(setup_writes(status_limit=0), first, model_windows=5, command_limit=limit)

    # stale FREEZE answer offered after the resets
    dsp = rm.LaneDsp(taps)
    simulate(copy.deepcopy(phase_one), dsp)
    freeze = trial.commands[limit - 1]
    require(dsp.tap(0, freeze >> 24 & 3).state == rm.FROZEN, "phase one must leave a tap frozen")

    second = good(0, lane_windows(rng, channel, 4))
    phase_two = Phase(setup_writes(keep_floor=8), second, stale_status=[dsp.last_status])
    block = simulate(copy.deepcopy(phase_two), dsp)
    released = [w for w in block.commands
                if w >> 29 == rm.OP_RELEASE and w >> 24 & 3 == freeze >> 24 & 3]
    require(len(released) == 1, "phase two must release the frozen tap once")
    require(block.counters.drop_status == 1, "stale status must be counted")
    require(len(block.commands) == 17, "phase two must reseat taps 1 to 3")

    # a lane 2 window for the reset to cut
    phase_one.windows += good(2, lane_windows(rng, Channel([(70, 1.5)]), 1))
    return [phase_one, phase_two], taps


def wrong_tag(command):
    return (command & 0xFF000000) | (((command >> 21) + 4) & 7) << 21


def run_reset_ring(rng):
    windows = good(0, lane_windows(rng, Channel([(29, -2.3), (115, 1.7), (230, 1.0)]), 4))
    return [Phase(setup_writes(), windows)], [0] * 32


def run_converged(rng):
    taps = [0] * 32
    taps[0] = tap_word(rm.CONVERGED, 60, 34)

    # leave a residual where tap 0 has cancelled the reflection at 34
    channel = Channel([(29, 2.0), (34, 0.1), (38, -1.7)])
    phase = Phase(setup_writes(), good(0, lane_windows(rng, channel, 4)))
    block = simulate(copy.deepcopy(phase), rm.LaneDsp(taps))
    estimate = block.estimates[0]
    params = estimate.params
    profile = estimate.profile
    unfloored = rm.find_candidates(profile.values, profile.exponent, params.span, params.max_lag, 0)
    require(len(unfloored) >= 8 and 0 < estimate.report.candidates < 8,
            "converged: the floor must bring the candidates below 8")
    require([lag for lag, _ in estimate.report.peaks] == [29, 38], "converged: peaks must be 29 and 38")
    require(all(w >> 24 & 3 != 0 for w in block.commands if w >> 29 != rm.OP_QUERY),
            "kept tap must get no command")
    log(f"  converged X {profile.exponent} floor {rm.profile_floor(params.peak_floor, profile.exponent)} "
        f"candidates {len(unfloored)} -> {estimate.report.candidates}, |p(34)| {abs(profile.values[34])}")
    return [phase], taps


def outer_levels(codes):
    return np.count_nonzero((codes == 0) | (codes == 3))


def balance_levels(rng, codes, start, low, high):
    # Flip decisions between inner and outer levels in the high range, keeping their sign,
    # until both ranges of the window hold the same number of outer levels.
    first = codes[start + low[0]:start + low[1]]
    second = codes[start + high[0]:start + high[1]]
    while outer_levels(first) != outer_levels(second):
        index = int(rng.integers(0, len(second)))
        value = second[index]
        if outer_levels(first) > outer_levels(second) and value in (1, 2):
            second[index] = 3 if value == 2 else 0
        elif outer_levels(first) < outer_levels(second) and value in (0, 3):
            second[index] = 2 if value == 3 else 1


def run_peaks(rng):
    gains = (2.0, 1.8, 1.6)
    for attempt in range(50):
        lane0 = lane_windows(rng, Channel(list(zip((100, 103, 106), gains))), 4)

        # equal reflections at 20 and 250 without noise or ISI
        equal = Channel([(20, 2.0), (250, 2.0)], isi=[], noise=0.0)
        length = HISTORY + 4 * (rm.N + 512)
        codes = rng.integers(0, 4, length)
        starts = []
        start = HISTORY
        for _ in range(4):
            starts.append(start)
            start += rm.N + int(rng.integers(64, 512))
        for start in starts:
            # lags 20 and 250 see symbols 236..1003 and 6..773 of the window
            balance_levels(rng, codes, start, (6, 236), (774, 1004))
        errors = stream_errors(rng, codes, equal)
        lane1 = [((codes[s:s + rm.N] << 6) | (errors[s:s + rm.N] & 63)).astype(np.int64)
                 for s in starts]

        phase = Phase(setup_writes(), good(0, lane0) + good(1, lane1))
        block = simulate(copy.deepcopy(phase), rm.LaneDsp())
        first, second = block.reports
        lags = [lag for lag, _ in first.peaks]
        values = dict(second.peaks)
        if lags == [100, 106] and sorted(values) == [20, 250]:
            break
    else:
        raise CaseError("peaks found no data with lags 100 and 106")
    profile = block.estimates[0].profile.values
    require(abs(profile[100]) > abs(profile[103]) > abs(profile[106]), "peaks must rank 100, 103, 106")
    require(abs(abs(values[20]) - abs(values[250])) <= 4, "equal reflections must match within rounding")
    log(f"  peaks attempt {attempt} lane 0 p(100, 103, 106) {profile[100]} {profile[103]} "
        f"{profile[106]} candidates {first.candidates}, lane 1 p(20) {values[20]} p(250) {values[250]}")

    # an error-free clock pattern on lane 2 leaves every accumulator word at zero
    phase = Phase(setup_writes(), good(0, lane0) + good(1, lane1) + good(2, clock_windows(rng, 4)))
    block = simulate(copy.deepcopy(phase), rm.LaneDsp())
    quiet = block.estimates[2].profile
    require(block.reports[2].words()[0] == 2 << 4 and quiet.normalizing_shift == 0 and not any(quiet.values),
            "peaks: lane 2 must give a zero profile with exponent 0")
    return [phase], [0] * 32


def run_wincount(rng):
    # mark both ends of the scan with reflections at SPAN - 1 and M
    channel = Channel([(11, 2.0), (51, 2.0), (175, -1.6), (256, 1.6)])
    windows = good(0, lane_windows(rng, channel, 4))
    phase = Phase(setup_writes(windows=2), windows)
    block = simulate(copy.deepcopy(phase), rm.LaneDsp())
    require(block.read(rm.WINDOWS) == 4, "WINDOWS must read back 4")
    require(len(block.reports) == 1, "wincount must end one estimate")
    require(sorted(lag for lag, _ in block.reports[0].peaks) == [51, 175, 256],
            "wincount: the scan must take lag 256 and leave lag 11")
    return [phase], [0] * 32


def run_handoff(rng):
    channels = [
        Channel([(45, 2.4), (88, -2.0), (137, 1.7), (199, -1.3)]),
        Channel([(31, -2.2), (77, 1.9), (150, 1.5), (260, -1.1)]),
        Channel([(64, 2.0), (170, -1.6)]),
        Channel([(90, -2.2)]),
        Channel([]),
        Channel([(120, 2.0)]),
    ]
    windows = []
    for lane, channel in enumerate(channels):
        windows += good(lane, lane_windows(rng, channel, 4))

    taps = [0] * 32
    taps[0:4] = [tap_word(rm.IDLE, 0, 0, rm.FLAG_CONVERGE_AFTER_QUERY | rm.FLAG_HOLD_FIRST_ANSWER
                          | rm.FLAG_HOLD_FIRST_COMMAND),
                 tap_word(rm.IDLE, 0, 0, rm.FLAG_REJECT_FIRST_MOVE),
                 tap_word(rm.FROZEN, 40, 137),
                 tap_word(rm.CONVERGED, 5, 300)]
    taps[4:8] = [tap_word(rm.CONVERGING, 3, 78),
                 tap_word(rm.CONVERGED, -128, 400),
                 tap_word(rm.CONVERGED, -16, 410),
                 tap_word(rm.FROZEN, -15, 300)]
    taps[8:12] = [tap_word(rm.CONVERGING, 0, 20),
                  tap_word(rm.IDLE, 3, 20, rm.FLAG_WEIGHT_AFTER_QUERY),
                  tap_word(rm.CONVERGED, 70, 480),
                  tap_word(rm.CONVERGED, -60, 490)]
    taps[12:16] = [tap_word(rm.CONVERGING, 0, 211),
                   tap_word(rm.CONVERGED, -90, 88),
                   tap_word(rm.IDLE, 0, 0),
                   tap_word(rm.IDLE, 0, 0)]
    taps[16:20] = [tap_word(rm.IDLE, 0, 0),
                   tap_word(rm.FROZEN, 6, 33, rm.FLAG_REJECT_FIRST_RELEASE),
                   tap_word(rm.CONVERGED, 20, 40),
                   tap_word(rm.FROZEN, -50, 77)]
    taps[20:24] = [tap_word(rm.CONVERGED, 4, 250, rm.FLAG_STATUS_BEFORE_FREEZE),
                   tap_word(rm.IDLE, 2, 250),
                   tap_word(rm.CONVERGING, 0, 400),
                   tap_word(rm.CONVERGED, 127, 500)]

    # stale answer before any command, and a wrong tag during the handoff
    stale = rm.status_word(rm.OP_QUERY, 0, 0, 0, False, rm.IDLE, 0, 0)
    phase = Phase(setup_writes(), windows, stale_status=[stale], inject={8: [wrong_tag]})
    block = simulate(copy.deepcopy(phase), rm.LaneDsp(taps))

    # check the command pattern that each lane is built for
    reseat = [("FREEZE", 3), ("MOVE", 3), ("SEED", 3), ("RELEASE", 3)]
    expected = [
        queries() + [("FREEZE", 0), ("FREEZE", 1), ("MOVE", 1), ("RELEASE", 1)] + reseat + [("RELEASE", 2)],
        queries() + reseat,
        queries() + [("FREEZE", 1), ("RELEASE", 1)],
        queries(),
        queries() + [("RELEASE", 1), ("RELEASE", 3)],
        queries() + [("FREEZE", 0), ("MOVE", 0), ("SEED", 0), ("RELEASE", 0)],
    ]
    for lane, ops in enumerate(expected):
        require(lane_ops(block, lane) == ops, f"handoff lane {lane} commands {lane_ops(block, lane)}")
    require(not block.reports[4].peaks, "handoff lane 4 must report no peaks")
    require(block.commands[7] >> 29 == rm.OP_RELEASE, "handoff: the eighth command must be a RELEASE")
    counters = block.counters
    require(counters.tap_skip == 1 and counters.tap_fault == 2 and counters.drop_status == 2,
            "handoff counters")
    return [phase], taps


def run_handoff_reset(rng):
    taps = [0] * 32
    taps[0:4] = [tap_word(rm.CONVERGING, 0, 150),
                 tap_word(rm.IDLE, 2, 60),
                 tap_word(rm.CONVERGED, 80, 460),
                 tap_word(rm.CONVERGED, -70, 470)]
    channel = Channel([(60, 2.0)])
    first = good(0, lane_windows(rng, channel, 4)) + good(1, lane_windows(rng, Channel([(40, 1.8)]), 4))

    # cut the handoff after the FREEZE of tap 1, with no status time-out before the reset
    phase_one = Phase(setup_writes(status_limit=0), first, model_windows=4, command_limit=5)
    dsp = rm.LaneDsp(taps)
    block = simulate(copy.deepcopy(phase_one), dsp)
    require(lane_ops(block, 0) == queries() + [("FREEZE", 1)], "handoff_reset phase one commands")
    require(dsp.tap(0, 1).state == rm.FROZEN, "phase one must leave tap 1 frozen")

    # empty the report with SPAN beyond M + 1
    second = good(0, lane_windows(rng, channel, 4))
    phase_two = Phase(setup_writes(span=600), second, stale_status=[dsp.last_status])
    block = simulate(copy.deepcopy(phase_two), dsp)
    report = block.reports[0]
    require(not report.peaks and report.candidates == 0, "handoff_reset phase two must report nothing")
    require(lane_ops(block, 0) == queries() + [("RELEASE", 1)], "handoff_reset phase two commands")
    require(block.counters.drop_status == 1, "stale status must be counted")

    # a lane 2 window for the reset to cut
    phase_one.windows += good(2, lane_windows(rng, Channel([(70, 1.5)]), 1))
    return [phase_one, phase_two], taps


def run_scale(rng):
    strong = (60, 8.0)
    weak = (150, 0.9)
    channels = [Channel([strong]), Channel([]), Channel([weak]), Channel([strong, weak])]
    windows = []
    for lane, channel in enumerate(channels):
        windows += good(lane, lane_windows(rng, channel, 4))

    # lower the floor below the weak reflection, and scale the seeds for the strong one
    phase = Phase(setup_writes(peak_floor=0x00002800, seed_gain=171, seed_shift=48), windows)
    block = simulate(copy.deepcopy(phase), rm.LaneDsp())
    lags = [[lag for lag, _ in report.peaks] for report in block.reports]
    require(lags == [[60], [], [150], [60, 150]], f"scale: peaks {lags}")
    require(block.reports[1].candidates == 0, "scale: lane 1 must have no candidate")

    seeds = {lane: dict(lane_seeds(block, lane)) for lane in range(4)}
    strong_seeds = [seeds[0][60], seeds[3][60]]
    weak_seeds = [seeds[2][150], seeds[3][150]]
    require(all(seed not in (-128, 127) for seed in strong_seeds + weak_seeds),
            "scale: no seed may saturate")
    require(all(s / 15 <= w <= s / 5 for s in strong_seeds for w in weak_seeds),
            f"scale: weak seeds {weak_seeds} must lie between a fifth and a fifteenth of {strong_seeds}")
    for lane, report in enumerate(block.reports):
        values = " ".join(f"p({lag}) {value} seed {seeds[lane][lag]}" for lag, value in report.peaks)
        log(f"  scale lane {lane} X {report.exponent} {values}")
    return [phase], [0] * 32


def run_guard_chain(rng):
    channel = Channel([(100, 2.0), (104, 2.4), (108, 2.8)])
    phase = Phase(setup_writes(guard=4), good(0, lane_windows(rng, channel, 4)))
    block = simulate(copy.deepcopy(phase), rm.LaneDsp())
    estimate = block.estimates[0]
    params = estimate.params
    profile = estimate.profile
    found = rm.find_candidates(profile.values, profile.exponent, params.span, params.max_lag,
                               params.peak_floor)
    candidates = [lag for _, lag in found]
    values = [profile.values[lag] for lag in (108, 104, 100)]
    require(all(lag in candidates for lag in (100, 104, 108)), "guard_chain: 100, 104 and 108 must be candidates")
    require(values[0] > values[1] > values[2] > 0, "guard_chain: the profile must rank 108, 104, 100")
    require([lag for lag, _ in estimate.report.peaks] == [108, 100], "guard_chain: the report must be 108, 100")
    log(f"  guard_chain p(108, 104, 100) {values} candidates {candidates}")
    return [phase], [0] * 32


def run_lane_stall(rng):
    lane0 = lane_windows(rng, Channel([(47, 2.2), (130, -1.5)]), 8)
    lane1 = lane_windows(rng, Channel([(33, -1.9), (180, 1.4)]), 2)
    lane2 = lane_windows(rng, Channel([(66, 2.0)]), 1)
    lane3 = lane_windows(rng, Channel([(82, -2.1), (205, 1.6)]), 4)

    # lane 1 stops after two windows, and lane 2 is disabled but sends one window
    windows = good(0, lane0[:4]) + good(1, lane1)
    windows += held(3, lane3[:2]) + good(2, lane2) + good(3, lane3[2:])
    windows += held(0, lane0[4:])
    phase = Phase(setup_writes(lane_enable=0x0B, window_limit=32), windows)
    block = simulate(copy.deepcopy(phase), rm.LaneDsp())

    lanes = [report.lane for report in block.reports]
    handoffs = [lane for lane, _ in itertools.groupby(w >> 26 & 7 for w in block.commands)]
    require(lanes == [0, 3, 0], f"lane_stall: reports of lanes {lanes}")
    require(handoffs == [0, 3, 0], f"lane_stall: handoffs on lanes {handoffs}")
    require(lane_ops(block, 0)[-4:] == queries(), "lane_stall: the second lane 0 handoff must end the run")
    require(block.counters.window_timeouts == 1 and block.counters.drop_lane == 1,
            "lane_stall: one window time-out and one window dropped at load")
    return [phase], [0] * 32


def run_status_stall(rng):
    channels = [
        Channel([(52, 2.0), (140, -1.6)]),
        Channel([(38, -2.1), (95, 1.7)]),
        Channel([(70, 2.3), (160, -1.8), (230, 1.2)]),
    ]
    windows = []
    for lane, channel in enumerate(channels):
        windows += good(lane, lane_windows(rng, channel, 4))

    taps = [0] * 32
    taps[2] = tap_word(flags=rm.FLAG_MUTE)
    taps[5] = tap_word(flags=rm.FLAG_LATE_FIRST_ANSWER)
    phase = Phase(setup_writes(status_limit=500), windows)
    block = simulate(copy.deepcopy(phase), rm.LaneDsp(taps))

    # each stalled handoff ends at its unanswered QUERY
    reseat = [(op, tap) for tap in range(3) for op in ("FREEZE", "MOVE", "SEED", "RELEASE")]
    require(lane_ops(block, 0) == queries()[:3], f"status_stall lane 0 commands {lane_ops(block, 0)}")
    require(lane_ops(block, 1) == queries()[:2], f"status_stall lane 1 commands {lane_ops(block, 1)}")
    require(lane_ops(block, 2) == queries() + reseat, f"status_stall lane 2 commands {lane_ops(block, 2)}")
    counters = block.counters
    require(counters.status_timeouts == 2 and counters.drop_status == 1, "status_stall counters")
    return [phase], taps


def report_lanes(block):
    return [report.lane for report in block.reports]


def run_lane_disable(rng):
    lane0 = lane_windows(rng, Channel([(41, 2.1), (150, -1.6)]), 8)
    lane1 = lane_windows(rng, Channel([(63, -2.0)]), 2)
    lane2 = lane_windows(rng, Channel([(27, 1.9), (96, -1.7), (201, 1.3)]), 4)
    lane3 = lane_windows(rng, Channel([(110, 2.2)]), 1)

    # Disable lane 1 while its collection holds a window that the loader has not reached.
    script = Script()
    script.add(good(0, lane0[:4]))
    script.model("defer")
    script.add(good(1, lane1[:1]))
    script.hold()
    script.taken()
    script.write(rm.LANE_ENABLE, 0x0D)
    script.step(LANE, lane=2, value=32)
    script.model("resume")
    script.step(GO)
    script.add([(rm.WAIT, 2, lane2[0]), (rm.GOOD, 2, lane2[1]), (rm.GOOD, 1, lane1[1]),
                (rm.GOOD, 2, lane2[2]), (rm.GOOD, 2, lane2[3])])

    # Disable lane 3 once its estimate has loaded its only window.
    script.add(good(3, lane3))
    script.hold()
    script.taken()
    script.step(RUNNING, lane=3)
    script.write(rm.LANE_ENABLE, 0x05)
    script.step(LANE, lane=0, value=32)
    script.step(GO)
    script.add(held(0, lane0[4:]))

    phase = script.phase(setup_writes(lane_enable=0x0F, window_limit=64))
    block = simulate(copy.deepcopy(phase), rm.LaneDsp())
    require(report_lanes(block) == [0, 2, 0], f"lane_disable: reports of lanes {report_lanes(block)}")
    require(block.requests == [0, 1, 2, 3, 0, 2], f"lane_disable: snap_req_lane {block.requests}")
    require(block.counters.drop_lane == 2 and block.counters.window_timeouts == 0, "lane_disable counters")
    return [phase], [0] * 32


def run_lanes_none(rng):
    lane1 = lane_windows(rng, Channel([(58, 2.0)]), 3)
    lane2 = lane_windows(rng, Channel([(35, -2.2), (122, 1.6)]), 5)
    lane3 = lane_windows(rng, Channel([(74, 1.8), (190, -2.0)]), 5)

    # Clear the whole mask while lane 1's estimate waits for its second window.
    script = Script()
    script.add(good(0, lane_windows(rng, Channel([(49, 2.3), (133, -1.4)]), 4)))
    script.add(good(1, lane1[:1]))
    script.hold()
    script.taken()
    script.step(RUNNING, lane=1)
    script.write(rm.LANE_ENABLE, 0x00)
    script.step(STAY, lane=1, value=18000)
    script.add(good(1, lane1[1:]) + good(2, lane2[:1]))
    script.hold()
    script.taken()
    script.step(POLL, address=rm.DROP_LANE, value=3)
    script.step(STAY, lane=1, value=1000)
    script.write(rm.LANE_ENABLE, 0xFC)
    script.step(LANE, lane=2, value=32)
    script.step(GO)
    script.add([(rm.WAIT, 2, lane2[1])] + good(2, lane2[2:]))

    # Clear it again with the collection on lane 3, and send lane 3 a window meanwhile.
    script.hold()
    script.step(REPORTS, value=2)
    script.write(rm.LANE_ENABLE, 0x00)
    script.step(STAY, lane=3, value=1000)
    script.add(good(3, lane3[:1]))
    script.hold()
    script.taken()
    script.step(POLL, address=rm.DROP_LANE, value=4)
    script.write(rm.LANE_ENABLE, 0xFF)
    script.step(STAY, lane=3, value=200)
    script.step(GO)
    script.add(good(3, lane3[1:]))

    phase = script.phase(setup_writes(window_limit=64))
    block = simulate(copy.deepcopy(phase), rm.LaneDsp())
    require(report_lanes(block) == [0, 2, 3], f"lanes_none: reports of lanes {report_lanes(block)}")
    require(block.requests == [0, 1, 2, 3, 4], f"lanes_none: snap_req_lane {block.requests}")
    require(block.counters.drop_lane == 4 and block.counters.window_timeouts == 0, "lanes_none counters")
    return [phase], [0] * 32


def run_limit_live(rng):
    lane0 = lane_windows(rng, Channel([(53, -2.1), (171, 1.7)]), 8)
    late = lane_windows(rng, Channel([(90, 1.5)]), 1)

    # Raise the limit while lane 1 waits, and lower it while lane 2 waits.
    script = Script()
    script.add(good(0, lane0[:4]))
    script.hold()
    script.step(REPORTS, value=1)
    script.step(UNTIL, value=1000)
    script.write(rm.WINDOW_LIMIT, 64)
    script.move(1, 2, 12000, 17500)
    script.model("timeout")
    script.add(good(1, late))
    script.hold()
    script.step(UNTIL, value=2000)
    script.write(rm.WINDOW_LIMIT, 16)
    script.move(2, 3, 3300, 5000)
    script.model("timeout")

    # Clear ENABLE for 10,000 cycles while lane 3 waits; the wait resumes with its count.
    script.step(UNTIL, value=2000)
    script.write(rm.CONTROL, 2)
    script.step(CYCLES, value=16)
    script.step(READY, lane=0, value=10000)
    script.write(rm.CONTROL, 3)
    script.step(MARK)
    script.move(3, 0, 1200, 3200)
    script.model("timeout")

    # Turn the limit off while lane 0 waits.
    script.write(rm.WINDOW_LIMIT, 0)
    script.step(STAY, lane=0, value=20000)
    script.step(GO)
    script.add(held(0, lane0[4:]))

    phase = script.phase(setup_writes(lane_enable=0x0F, window_limit=16))
    block = simulate(copy.deepcopy(phase), rm.LaneDsp())
    require(report_lanes(block) == [0, 0], f"limit_live: reports of lanes {report_lanes(block)}")
    require(block.requests == [0, 1, 2, 3, 0, 1], f"limit_live: snap_req_lane {block.requests}")
    require(block.counters.window_timeouts == 3 and block.counters.drop_lane == 1, "limit_live counters")
    return [phase], [0] * 32


def run_single_lane(rng):
    lane2 = lane_windows(rng, Channel([(44, 2.0), (117, -1.8), (230, 1.2)]), 6)

    # The estimate times out after two windows, and a late window starts the next one.
    script = Script()
    script.add(good(2, lane2[:2]))
    script.hold()
    script.taken()
    script.step(POLL, address=rm.WINDOW_TIMEOUTS, value=1)
    script.model("timeout")
    script.step(GO)
    script.add(good(2, lane2[2:]))

    phase = script.phase(setup_writes(lane_enable=0x04, window_limit=32))
    block = simulate(copy.deepcopy(phase), rm.LaneDsp())
    require(report_lanes(block) == [2], f"single_lane: reports of lanes {report_lanes(block)}")
    require(block.requests == [0, 2], f"single_lane: snap_req_lane {block.requests}")
    require(block.counters.window_timeouts == 1 and block.counters.drop_lane == 0, "single_lane counters")

    # the report must come from the four windows after the time-out
    alone = rm.pick_peaks(rm.estimate_profile(lane2[2:], 256, rm.Twiddles()), 2, 12, 256, 3, 0x00004000)
    require(block.reports[0].words() == alone.words(), "single_lane: the report must use the late windows only")
    return [phase], [0] * 32


def run_disable_edge(rng):
    sweeps = 13
    lane1 = lane_windows(rng, Channel([(66, -2.0), (158, 1.7)]), sweeps + 4)

    # The testbench sweeps a lane 1 capture across the write that disables lane 1, then a lane
    # time-out across it. The model sees the sweep windows dropped and no time-out.
    script = Script()
    script.add(good(0, lane_windows(rng, Channel([(38, 2.0), (144, -1.5)]), 4)))
    script.model("write", rm.LANE_ENABLE, 0x01)
    script.model("write", rm.LANE_ENABLE, 0x02)
    for symbols in lane1[:sweeps]:
        script.model("write", rm.LANE_ENABLE, 0x01)
        script.add(good(1, [symbols]))
        script.model("write", rm.LANE_ENABLE, 0x02)
    for address, data in ((rm.LANE_ENABLE, 0x07), (rm.WINDOW_LIMIT, 1), (rm.WINDOW_LIMIT, 0),
                          (rm.LANE_ENABLE, 0x02)):
        script.model("write", address, data)
    script.add(good(1, lane1[sweeps:]))

    phase = Phase(setup_writes(lane_enable=0x03, window_limit=0), script.windows, actions=script.actions)
    block = simulate(copy.deepcopy(phase), rm.LaneDsp())
    require(report_lanes(block) == [0, 1], f"disable_edge: reports of lanes {report_lanes(block)}")
    require(block.counters.drop_lane == sweeps, "disable_edge: every sweep window is dropped in the model")
    return [phase], [0] * 32


def run_enable_edge(rng):
    lane0 = lane_windows(rng, Channel([(57, 2.2), (99, -1.9)]), 8)

    # The testbench sweeps the clearing of ENABLE across a lane time-out between the estimates.
    script = Script()
    script.add(good(0, lane0[:4]))
    for address, data in ((rm.WINDOW_LIMIT, 1), (rm.WINDOW_LIMIT, 0), (rm.LANE_ENABLE, 0x01)):
        script.model("write", address, data)
    script.add(good(0, lane0[4:]))

    phase = Phase(setup_writes(lane_enable=0x03, window_limit=0), script.windows, actions=script.actions)
    block = simulate(copy.deepcopy(phase), rm.LaneDsp())
    require(report_lanes(block) == [0, 0], f"enable_edge: reports of lanes {report_lanes(block)}")
    return [phase], [0] * 32


def run_status_edge(rng):
    channels = [
        Channel([(46, 2.1), (139, -1.6)]),
        Channel([(71, -2.0), (180, 1.5)]),
        Channel([(33, 1.8), (102, -2.2), (215, 1.4)]),
    ]
    windows = []
    for lane, channel in enumerate(channels):
        windows += good(lane, lane_windows(rng, channel, 4))

    # Lane 0 tap 0 answers at the limit, lane 1 tap 1 one edge after it. Lane 2 tap 2 answers at
    # the limit read as its QUERY was taken, although the limit is lowered while it waits.
    taps = [0] * 32
    taps[0] = tap_word(flags=rm.FLAG_AT_LIMIT)
    taps[5] = tap_word(flags=rm.FLAG_PAST_LIMIT)
    taps[10] = tap_word(flags=rm.FLAG_AT_LIMIT)
    probe = simulate(Phase(setup_writes(status_limit=600), windows), rm.LaneDsp(taps))
    query = [i for i, w in enumerate(probe.commands) if w >> 29 == rm.OP_QUERY and w >> 24 & 0x1F == 10]
    require(len(query) == 1, "status_edge: lane 2 tap 2 must be queried once")

    script = Script()
    script.add(windows)
    script.step(COMMANDS, value=query[0] + 1)
    script.write(rm.STATUS_LIMIT, 100)
    phase = script.phase(setup_writes(status_limit=600))
    block = simulate(copy.deepcopy(phase), rm.LaneDsp(taps))

    reseat = [(op, tap) for tap in range(4) for op in ("FREEZE", "MOVE", "SEED", "RELEASE")]
    require(lane_ops(block, 0) == queries() + reseat[:8], f"status_edge lane 0 commands {lane_ops(block, 0)}")
    require(lane_ops(block, 1) == queries()[:2], f"status_edge lane 1 commands {lane_ops(block, 1)}")
    require(lane_ops(block, 2) == queries() + reseat[:12], f"status_edge lane 2 commands {lane_ops(block, 2)}")
    counters = block.counters
    require(counters.status_timeouts == 1 and counters.drop_status == 1, "status_edge counters")
    return [phase], taps


# handoff schedule
ESTIMATE_CYCLES = 9870
PLAN_CYCLES = 140
WINDOW_CYCLES = 1874
TIMEOUT_LEAD = 300
CLEAR_CYCLES = 1000

# An estimate released from a held source starts with an empty capture bank, and its report comes about
# 300 cycles later than in the steady state.
RELEASE_CYCLES = 300


def handoff_cycles(commands, delay):
    # Every command waits for its status and three edges more. The plan after the queries adds
    # about 140 cycles when further commands follow.
    return commands * (delay + 3) + (PLAN_CYCLES if commands > 4 else 0)


def timeout_cycles(window_limit):
    # A lane that times out sends one window and stops. The estimate loads it about 300 cycles
    # before the report of the estimate before it, asks for the next one a window later, and the
    # next estimate starts when the wait expires.
    return 256 * window_limit + WINDOW_CYCLES - TIMEOUT_LEAD


HELD_START_CYCLES = 3
ANSWER_CYCLES = 3


@dataclass
class Slot:
    lane: int
    outcome: str
    margin: int
    mark: str = "."
    start: float = None
    cycles: int = 0
    paused: bool = False

    @property
    def taken(self):
        return self.mark != "."


class Schedule:
    # Reports in time order with the handoff that runs. The margin runs from the end of the last
    # handoff started to the report and is negative while that handoff runs. A held handoff starts
    # as the running one ends, ahead of a report in the same cycle. A handoff whose last status the
    # testbench withholds ends when it gives that status, and until the report that the answer is
    # timed from has been made, its end lies beyond every event.

    def __init__(self, delay, turn, window_limit, enable, windows, timing=None, moved=None, edge=0):
        self.delay = delay
        self.estimate = ESTIMATE_CYCLES + WINDOW_CYCLES * (windows - 4)
        self.turn = turn
        self.window_limit = window_limit
        self.enable = enable
        self.timing = timing or Timing()
        self.moved = moved
        self.edge = edge
        self.time = 0
        self.written = 0
        self.running = None
        self.held = None
        self.slots = []
        self.reports = []

    def timeout(self, lane):
        self.time += timeout_cycles(self.window_limit)
        self.turn.timeout(lane)

    def time_of(self, when, key):
        # None until the report that the time counts from is made
        base, number, cycles = when
        if base == "edge":
            return self.end_of(number - 1) + self.edge
        if number > len(self.reports):
            return None
        time = self.reports[number - 1] + cycles
        if self.moved is not None and self.moved[:2] == key:
            time += self.moved[2]
        return time

    def end_of(self, index):
        slot = self.slots[index]
        end = slot.start + slot.cycles
        if index + 1 in self.timing.answers:
            answer = self.time_of(self.timing.answers[index + 1], ("answer", index + 1))
            end = float("inf") if answer is None else max(end, answer + ANSWER_CYCLES)
        return end

    @property
    def free(self):
        return None if self.running is None else self.end_of(self.running)

    def settle(self, time):
        while self.held is not None and self.turn.can_start():
            start = self.free
            if time - start < 2:
                break
            slot = self.slots[self.held]
            self.turn.start_held()
            slot.mark = "h"
            slot.start = start + HELD_START_CYCLES
            slot.paused = not self.turn.enabled
            self.running = self.held
            self.held = None

    def control(self, enabled, time):
        self.settle(time)
        self.turn.control(enabled)
        if self.turn.held is None:
            self.held = None
        self.written = time

    def report(self, lane, commands, time):
        self.settle(time)
        free = self.free
        idle = free is None or time - free >= 2
        margin = None if free is None else time - free
        outcome = self.turn.report(lane, idle, self.enable)
        slot = Slot(lane, outcome, margin, cycles=handoff_cycles(commands, self.delay))
        if outcome == rm.TAKEN:
            slot.mark = "H"
            slot.start = time
            slot.paused = not self.turn.enabled
            self.running = len(self.slots)
        elif outcome == rm.HELD:
            self.held = len(self.slots)
        self.slots.append(slot)
        self.reports.append(time)

    def state(self):
        turn = self.turn
        return (turn.owed, turn.last, turn.held, self.held, self.running,
                [slot.mark for slot in self.slots], self.slots[-1].outcome)


def handoff_schedule(block, delay, release="1.3", hold=True, window_limit=0, enable=0xFF, windows=4,
                     turn=None, clear=None, timing=None, moved=None, edge=0):
    # With clear, every report, and every step timed from a report, must come out the same when it
    # comes that many cycles earlier or later, so that the outcome does not hang on the timing model's
    # error. Moved shifts one step, ("control", index), ("answer", report) or ("release", report), by
    # a number of cycles. Edge gives the cycles from the end of a handoff to an edge write, 0 for a
    # write that comes first and 2 for one that comes after the held handoff has started.
    timing = timing or Timing()
    require(len(block.controls) == len(timing.controls),
            f"{len(block.controls)} changes of ENABLE, but {len(timing.controls)} timed writes")
    fresh = copy.deepcopy(turn)
    schedule = Schedule(delay, turn or rm.HandoffTurn(release, hold), window_limit, enable, windows,
                        timing, moved, edge)
    estimates = iter(block.estimates)
    controls = list(enumerate(block.controls))
    for position, event in enumerate(block.events + [None]):
        # apply the writes of ENABLE made before the event
        while controls and controls[0][1][0] == position:
            index, (_, value) = controls.pop(0)
            time = schedule.time_of(timing.controls[index], ("control", index))
            require(time is not None and time >= schedule.time,
                    f"write {index + 1} of ENABLE comes before report {len(schedule.slots)}")
            schedule.control(value, time)
        if event is None:
            break

        kind, lane = event
        if kind == "timeout":
            schedule.timeout(lane)
            continue

        # An estimate whose windows the testbench holds back starts at their release.
        commands = len(next(estimates).handoff)
        number = len(schedule.slots) + 1
        start = schedule.time
        if number in timing.releases:
            released = schedule.time_of(timing.releases[number], ("release", number))
            require(released is not None, f"the source is released for report {number} before the report it waits for")
            start = max(start, released + RELEASE_CYCLES)
        schedule.time = start + schedule.estimate
        require(schedule.time > schedule.written, f"report {number} comes before the write of ENABLE ahead of it")
        if clear is not None:
            outcomes = []
            for shift in (-clear, 0, clear):
                trial = copy.deepcopy(schedule)
                trial.report(lane, commands, schedule.time + shift)
                outcomes.append(trial.state())
            require(outcomes[0] == outcomes[1] == outcomes[2],
                    f"report {number} of lane {lane} comes within {clear} cycles of the end of a handoff")
        schedule.report(lane, commands, schedule.time)
    schedule.settle(float("inf"))

    # move each step timed from a report both ways, and compare the handoffs
    if clear is not None and moved is None:
        steps = [("control", index) for index, when in enumerate(timing.controls) if when[0] == "report"]
        steps += [("answer", number) for number in timing.answers]
        steps += [("release", number) for number in timing.releases]
        for key in steps:
            for shift in (-clear, clear):
                try:
                    other = pattern(handoff_schedule(block, delay, release, hold, window_limit, enable, windows,
                                                     copy.deepcopy(fresh), None, timing, key + (shift,), edge))
                except CaseError:
                    other = None
                require(other == pattern(schedule.slots),
                        f"{key[0]} {key[1] + (key[0] == 'control')} comes within {clear} cycles of a report or of the end of a handoff")
    return schedule.slots


def pattern(slots):
    return "".join(slot.mark for slot in slots)


def outcomes(name, block, delay, **options):
    # the handoffs under the rule of release 1.3, checked clear of every edge, and under the older rules
    try:
        slots = handoff_schedule(block, delay, clear=CLEAR_CYCLES, **options)
    except CaseError as error:
        raise CaseError(f"{name}: {error}") from None
    turn = handoff_schedule(block, delay, hold=False, **options)
    old = handoff_schedule(block, delay, release="1.0", **options)
    log(f"  {name} handoffs {pattern(slots)}, without holding {pattern(turn)}, release 1.0 {pattern(old)}, "
        f"clear of the edges by {clearance(block, delay, **options)} cycles")
    return slots, turn, old


def clearance(block, delay, **options):
    # the largest shift of a report, to 10 cycles, that changes no outcome
    low, high = CLEAR_CYCLES, 20000
    while high - low > 10:
        middle = (low + high) // 2
        try:
            handoff_schedule(block, delay, clear=middle, **options)
            low = middle
        except CaseError:
            high = middle
    return low


def handoff_lines(slots):
    return [{".": 0, "H": 1, "h": 2}[slot.mark] for slot in slots]


def inferred_events(lanes, enable=0xFF):
    # The testbench sees only the lanes of the reports, and takes every enabled lane passed over
    # between two of them as a time-out.
    events = []
    previous = 7
    for lane in lanes:
        step = (previous + 1) % 8
        while step != lane:
            if enable >> step & 1:
                events.append(("timeout", step))
            step = (step + 1) % 8
        events.append(("report", lane))
        previous = lane
    return events


def rotation_windows(rng, channels, *reports):
    # Each lane's windows come from one stream, four for every report of the lane. Every phase
    # starts its rotation at lane 0 and goes on with the streams where the last one stopped.
    turns = [sum(len(range(lane, count, 8)) for count in reports) for lane in range(8)]
    streams = [iter(lane_windows(rng, channel, 4 * turns[lane])) for lane, channel in enumerate(channels)]
    phases = []
    for count in reports:
        windows = []
        for index in range(count):
            lane = index % 8
            windows += good(lane, [next(streams[lane]) for _ in range(4)])
        phases.append(windows)
    return phases


RESEAT = [(op, tap) for tap in range(4) for op in ("FREEZE", "MOVE", "SEED", "RELEASE")]


def require_reseats(name, block, taps=4):
    # Every handoff reseats the same number of taps, so its length does not depend on the earlier
    # handoffs. A handoff cut short by the phase may end early.
    for index, estimate in enumerate(block.estimates):
        words = estimate.handoff
        ops = [(rm.OP_NAMES[w >> 29], w >> 24 & 3) for w in words]
        expected = queries() + RESEAT[:4 * taps]
        lane = estimate.report.lane
        if index < len(block.estimates) - 1 or len(words) == len(expected):
            require(ops == expected and {w >> 26 & 7 for w in words} == {lane},
                    f"{name}: report {index + 1} of lane {lane} sends {ops}")


def replay_handoff(estimate, taps, guard, status_limit):
    # run one report's handoff on fresh taps, with the tags cleared
    controller = rm.HandoffController(rm.LaneDsp(taps), rm.Counters())
    controller.status_limit = status_limit
    controller.run(estimate.report, dataclasses.replace(estimate.params, guard=guard))
    return [w & ~(7 << 21) for w in controller.commands]


def require_guard_bit(name, block, slots, taps):
    # The held copy keeps the report's GUARD. At least one held report must send other commands when
    # that copy loses bit 0, so that the testbench sees a held handoff planned with the wrong guard.
    changed = []
    status_limit = block.controller.status_limit
    for index, slot in enumerate(slots):
        if slot.mark != "h":
            continue
        estimate = block.estimates[index]
        guard = estimate.params.guard
        same = replay_handoff(estimate, taps, guard, status_limit)
        require(same == [w & ~(7 << 21) for w in estimate.handoff],
                f"{name}: report {index + 1} hands off otherwise on fresh taps")
        if guard & 1 and replay_handoff(estimate, taps, guard & ~1, status_limit) != same:
            changed.append(index)
    require(changed, f"{name}: no held report sends other commands with bit 0 of GUARD cleared")
    return changed


SLOW_ROTATIONS = 4


def run_slow_status(rng):
    # Three reflections a lane give handoffs of 16 commands, about 16,200 cycles at the 1,000-cycle
    # limit. With four the handoff would end within 500 cycles of the third report.
    channels = [
        Channel([(40, 2.5), (97, -1.6), (180, 1.4)]),
        Channel([(25, -2.0), (61, 1.8), (133, 1.2)]),
        Channel([(18, 1.5), (75, 2.2), (150, -1.4)]),
        Channel([(55, 1.7), (120, -1.2), (168, 1.6)]),
        Channel([(30, -1.9), (88, 1.5), (143, -1.3)]),
        Channel([(22, 2.0), (69, -1.7), (160, 1.5)]),
        Channel([(36, 1.8), (104, -1.6), (177, 1.4)]),
        Channel([(47, -2.1), (91, 1.7), (155, -1.3)]),
    ]
    reports = 8 * SLOW_ROTATIONS
    windows, = rotation_windows(rng, channels, reports)

    # Released taps go idle, so every report's handoff is the same whichever of them were skipped.
    taps = [tap_word(flags=rm.FLAG_IDLE_AFTER_RELEASE)] * 32
    phase = Phase(setup_writes(seed_gain=213, seed_shift=47), windows)
    block = simulate(copy.deepcopy(phase), rm.LaneDsp(taps))
    require(len(block.reports) == reports, f"slow_status makes {len(block.reports)} reports")
    require_reseats("slow_status", block, taps=3)

    # Two held handoffs follow each direct one. The report after them comes while the second is
    # held, so its lane is owed and the controller waits for it to come round again.
    slots, turn, old = outcomes("slow_status", block, 1000)
    expected = ("Hhh" + "." * 8) * 3
    require(pattern(slots) == expected[:reports], f"slow_status: handoffs {pattern(slots)}")
    require(pattern(turn) != pattern(slots) and pattern(old) != pattern(slots),
            "slow_status: the older rules must give other handoffs")
    phase.handoffs = handoff_lines(slots)
    return [phase], taps


class TimingAlone(rm.HandoffTurn):
    # no owed rule and no held report, so every report that finds the controller idle is taken
    def __init__(self):
        super().__init__(hold=False)

    def eligible(self, lane, enable=0xFF):
        return True


OWED_REPORTS = (2, 10)
OWED_LANE = 1


def run_owed_rotation(rng):
    channels = [
        Channel([(34, 2.2), (86, -1.7), (141, 1.5), (219, -1.4)]),
        Channel([(27, -2.1), (73, 1.6), (158, 1.4), (236, -1.5)]),
        Channel([(42, 1.9), (95, -2.0), (172, 1.3), (247, 1.5)]),
        Channel([(19, 2.3), (64, -1.5), (129, 1.6), (205, -1.3)]),
        Channel([(51, -1.8), (108, 1.7), (183, -1.4), (229, 1.4)]),
        Channel([(38, 2.0), (81, -1.9), (146, 1.5), (214, -1.6)]),
        Channel([(24, -2.2), (99, 1.5), (165, -1.6), (241, 1.3)]),
        Channel([(45, 1.7), (117, -1.8), (190, 1.5), (252, -1.4)]),
    ]
    first, second = OWED_REPORTS
    one, two = rotation_windows(rng, channels, first + 1, second)
    taps = [tap_word(flags=rm.FLAG_IDLE_AFTER_RELEASE)] * 32
    cut = first - 1

    # The held handoff of the last report of phase one starts long after the report, so the next
    # estimate gets a single window and cannot report before the core reset.
    one = one[:4 * first + 1]

    # Stop the last handoff after the MOVE that follows its first FREEZE. The withheld status must not
    # expire before the reset, so phase one turns STATUS_LIMIT off.
    setup = setup_writes(seed_gain=213, seed_shift=47, status_limit=0)
    probe = Phase(setup, one[:4 * first])
    trial = simulate(copy.deepcopy(probe), rm.LaneDsp(taps))
    require_reseats("owed_rotation", trial)
    freeze, move = trial.commands[20 * cut + 4:20 * cut + 6]
    require(freeze >> 29 == rm.OP_FREEZE and move >> 29 == rm.OP_MOVE and freeze >> 24 & 0x1F == 4 * OWED_LANE,
            f"owed_rotation: the cut handoff must freeze and move lane {OWED_LANE} tap 0")

    # Only the held report hands off lane 1, which timing alone never serves.
    slots, turn, old = outcomes("owed_rotation", trial, 700)
    require(cut % 8 == OWED_LANE and pattern(slots) == "Hh", f"owed_rotation: report {cut + 1} must be held")
    require(not turn[cut].taken and not old[cut].taken, f"owed_rotation: report {cut + 1} needs the held report")
    alone = handoff_schedule(rotation_block(3 * 8), 700, turn=TimingAlone())
    require(not any(slot.taken for slot in alone if slot.lane == OWED_LANE),
            f"owed_rotation: timing alone must starve lane {OWED_LANE}")

    phase_one = Phase(setup, one, model_windows=4 * first, command_limit=20 * cut + 6)
    phase_one.handoffs = handoff_lines(slots)
    dsp = rm.LaneDsp(taps)
    simulate(copy.deepcopy(phase_one), dsp)
    require(dsp.tap(OWED_LANE, 0).state == rm.FROZEN, f"owed_rotation: phase one must leave lane {OWED_LANE} tap 0 frozen")

    # the next handoff of the lane releases the tap in its reseat
    phase_two = Phase(setup_writes(seed_gain=213, seed_shift=47), two, stale_status=[dsp.last_status])
    block = simulate(copy.deepcopy(phase_two), dsp)
    require_reseats("owed_rotation phase two", block)
    require(block.counters.drop_status == 1, "owed_rotation: the stale status must be counted")
    require(dsp.tap(OWED_LANE, 0).state == rm.IDLE, f"owed_rotation: phase two must release lane {OWED_LANE} tap 0")
    after, _, _ = outcomes("owed_rotation phase two", block, 700)
    require([r for r in range(OWED_LANE, second, 8) if after[r].taken][:1] == [OWED_LANE],
            f"owed_rotation: lane {OWED_LANE} must be handed off at its first report in phase two")
    phase_two.handoffs = handoff_lines(after)
    return [phase_one, phase_two], taps


def rotation_block(reports, lanes=8, commands=20):
    # a stand-in for the model's run: reports in lane order, with handoffs of the same length or of
    # a length for each lane
    block = rm.Block()
    for index in range(reports):
        estimate = rm.Estimate(rm.Parameters(lane=index % lanes))
        estimate.handoff = [0] * (commands[index % lanes] if isinstance(commands, list) else commands)
        block.estimates.append(estimate)
        block.events.append(("report", index % lanes))
    return block


LONG_REPORTS = 25
LONG_PEAKS = (3, 1, 4, 1, 3, 1, 4, 2)
COVERED_LANE = 1
COVERED_LAG = 120


def lane_commands(block):
    # commands of each lane's handoffs, the same for every report of the lane
    counts = {}
    for estimate in block.estimates:
        counts.setdefault(estimate.report.lane, set()).add(len(estimate.handoff))
    return counts


def run_x7_long_handoffs(rng):
    # At 1,000 cycles a status the handoffs last about 0.83 estimates on lanes 1, 3 and 5 (one
    # tap reseated), 1.23 on lane 7 (two), 1.64 on lanes 0 and 4 (three) and 2.05 on lanes 2 and 6
    # (four). X7's own schedule needs a handoff that outlasts two estimates by far more than the
    # 460 cycles that the status limit allows at W = 4, so this one is used instead.
    first = [(70, 2.4), (150, -1.9), (215, 1.6)]
    channels = [
        Channel(first),
        Channel([(33, -2.2), (COVERED_LAG, 1.9)]),
        Channel([(36, 1.8), (104, -1.6), (177, 1.4), (245, -1.5)]),
        Channel([(58, 2.1)]),
        Channel([(26, -2.0), (92, 1.7), (171, -1.5)]),
        Channel([(81, 2.2)]),
        Channel([(44, -2.1), (117, 1.8), (189, -1.5), (238, 1.4)]),
        Channel([(47, -2.1), (155, 1.9)]),
    ]
    moved = Channel([(130, -2.4)] + first[1:])
    turns = [len(range(lane, LONG_REPORTS, 8)) for lane in range(8)]
    streams = [iter(lane_windows(rng, channel, 4 * turns[lane])) for lane, channel in enumerate(channels)]
    later = iter(lane_windows(rng, moved, 4 * (turns[0] - 1)))

    # Lane 0's first reflection moves to lag 130 after its first estimate, so only a later handoff
    # of lane 0 moves a tap there.
    windows = []
    for index in range(LONG_REPORTS):
        lane = index % 8
        source = later if lane == 0 and index > 0 else streams[lane]
        windows += good(lane, [next(source) for _ in range(4)])

    # Lane 1 tap 3 starts converging exactly GUARD lags above the second reflection and covers it, so
    # lane 1 reseats one tap. With a guard of 2 the peak would take tap 1 as well.
    taps = [tap_word(flags=rm.FLAG_IDLE_AFTER_RELEASE)] * 32
    taps[4 * COVERED_LANE + 3] = tap_word(rm.CONVERGING, 0, COVERED_LAG + 3, rm.FLAG_IDLE_AFTER_RELEASE)
    phase = Phase(setup_writes(), windows)
    block = simulate(copy.deepcopy(phase), rm.LaneDsp(taps))
    require(report_lanes(block) == [index % 8 for index in range(LONG_REPORTS)], "x7_long_handoffs: reports out of order")
    for estimate in block.estimates[COVERED_LANE::8]:
        moves = [w & 0x3FF for w in estimate.handoff if w >> 29 == rm.OP_MOVE]
        require(COVERED_LAG in [lag for lag, _ in estimate.report.peaks] and COVERED_LAG not in moves,
                f"x7_long_handoffs: lane {COVERED_LANE} must report lag {COVERED_LAG} and leave it to tap 3")
    counts = lane_commands(block)
    require(counts == {lane: {4 + 4 * peaks} for lane, peaks in enumerate(LONG_PEAKS)},
            f"x7_long_handoffs: commands a handoff {counts}")
    lags = [sorted(w & 0x3FF for w in estimate.handoff if w >> 29 == rm.OP_MOVE) for estimate in block.estimates[::8]]
    require(lags == [[70, 150, 215]] + [[130, 150, 215]] * (turns[0] - 1), f"x7_long_handoffs: lane 0 moves {lags}")

    # Lane 0 is served again under release 1.1 only. Release 1.0 never serves it again, however
    # long the run.
    slots, turn, old = outcomes("x7_long_handoffs", block, 1000)
    lane0 = list(range(8, LONG_REPORTS, 8))
    require(slots[-1].lane == 0 and slots[-1].mark == "H", "x7_long_handoffs: release 1.1 must serve lane 0 at the last report")
    require(not any(turn[index].taken or old[index].taken for index in lane0),
            "x7_long_handoffs: the older rules must not serve lane 0 again")
    endless = handoff_schedule(rotation_block(10 * 8 + 1, commands=[4 + 4 * peaks for peaks in LONG_PEAKS]), 1000,
                               release="1.0")
    require(not any(slot.taken for slot in endless[8::8]), "x7_long_handoffs: release 1.0 must starve lane 0 for good")
    require(inferred_events(report_lanes(block)) == block.events, "x7_long_handoffs: the testbench would see other events")

    # Lane 1's only handoff is held, and a held guard of 2 gives it the covered peak too.
    changed = [slots[index].lane for index in require_guard_bit("x7_long_handoffs", block, slots, taps)]
    require(changed == [COVERED_LANE], f"x7_long_handoffs: GUARD bit 0 changes held reports of lanes {changed}")
    phase.handoffs = handoff_lines(slots)
    return [phase], taps


ALTERNATE_LIMIT = 96
ALTERNATE_ESTIMATES = "T0 R1 R0 R1 T0 R1 R0 R1 T0 R1 R0 R1 T0 R1 T0 R1"


def run_x7_alternate_timeouts(rng):
    # Lanes 0 and 1, with handoffs of about 1.4 estimates at 700 cycles a status. Every other lane 0
    # estimate times out, and at the end two in a row do.
    channels = [
        Channel([(34, 2.2), (86, -1.7), (141, 1.5), (219, -1.4)]),
        Channel([(27, -2.1), (73, 1.6), (158, 1.4), (236, -1.5)]),
    ]
    plan = [(word[0], int(word[1])) for word in ALTERNATE_ESTIMATES.split()]
    counts = [sum(4 if kind == "R" else 1 for kind, lane in plan if lane == index) for index in range(2)]
    streams = [iter(lane_windows(rng, channel, counts[lane])) for lane, channel in enumerate(channels)]

    # A lane 0 estimate times out when its lane DSP sends one window and stops. The next lane's first
    # window waits until snap_req_lane names that lane. Holding it right after a window of its own
    # lane would not work, because snap_req_lane moves on a few cycles after the window is taken.
    windows = []
    waiting = False
    for kind, lane in plan:
        if kind == "T":
            windows += good(lane, [next(streams[lane])])
            waiting = True
            continue
        batch = [next(streams[lane]) for _ in range(4)]
        windows += held(lane, batch) if waiting else good(lane, batch)
        waiting = False

    # The limit is far above the run's back-to-back windows and above the last handoff, so the
    # counters are read before the wait after the last report expires.
    taps = [tap_word(flags=rm.FLAG_IDLE_AFTER_RELEASE)] * 32
    phase = Phase(setup_writes(lane_enable=0x03, window_limit=ALTERNATE_LIMIT), windows, trace=True)
    block = simulate(copy.deepcopy(phase), rm.LaneDsp(taps))
    expected = [("timeout" if kind == "T" else "report", lane) for kind, lane in plan]
    require(block.events == expected, f"x7_alternate_timeouts: estimates {block.events}")
    require(block.counters.window_timeouts == 5, "x7_alternate_timeouts: five window time-outs")
    require_reseats("x7_alternate_timeouts", block)
    require(inferred_events(report_lanes(block), 0x03) == block.events,
            "x7_alternate_timeouts: the testbench would see other events")

    # lane 0 served under release 1.1 only, every time by its held report
    slots, turn, old = outcomes("x7_alternate_timeouts", block, 700, window_limit=ALTERNATE_LIMIT, enable=0x03)
    require(all(slot.mark == "h" for slot in slots if slot.lane == 0),
            "x7_alternate_timeouts: release 1.1 must hold and serve every lane 0 report")
    require(not any(slot.taken for slot in old if slot.lane == 0), "x7_alternate_timeouts: release 1.0 must never serve lane 0")
    phase.handoffs = handoff_lines(slots)
    return [phase], taps


STOPPED_LANE = 2
STOPPED_ENABLE = 0x07
STOPPED_LIMIT = 200
STOPPED_DELAY = 1200
STOPPED_ESTIMATES = "R0 R1 R2 R0 R1 T2 R0 R1 T2 R0 R1"
STOPPED_PATTERN = "Hh.....Hh"


class WatchedTurn(rm.HandoffTurn):
    # the claim of the lane and the lane in turn at each time-out
    def __init__(self, *args, **options):
        super().__init__(*args, **options)
        self.found = []

    def timeout(self, lane):
        self.found.append((lane, self.owed[lane], self.lane_in_turn(STOPPED_ENABLE), self.held))
        super().timeout(lane)


class LaneZeroTurn(rm.HandoffTurn):
    # every time-out taken as lane 0's
    def timeout(self, lane):
        super().timeout(0)


class KeptClaimTurn(rm.HandoffTurn):
    # missed bits without the give-up
    def timeout(self, lane):
        self.missed[lane] = True


def run_stopped_lane(rng):
    # Lanes 0 to 2 with handoffs of about 2.45 estimates at 1,200 cycles a status. Lane 2's report
    # comes while lane 1's report is held, so it is skipped and lane 2 is owed and in turn. Its lane
    # DSP then stops sending lane 2, and two estimates in a row time out.
    channels = [
        Channel([(31, 2.2), (88, -1.8), (146, 1.6), (213, -1.5)]),
        Channel([(24, -2.1), (79, 1.7), (162, 1.5), (240, -1.6)]),
        Channel([(39, 2.0), (97, -1.9), (151, 1.6), (228, 1.5)]),
    ]
    plan = [(word[0], int(word[1])) for word in STOPPED_ESTIMATES.split()]
    counts = [sum(4 if kind == "R" else 1 for kind, lane in plan if lane == index) for index in range(3)]
    streams = [iter(lane_windows(rng, channel, counts[lane])) for lane, channel in enumerate(channels)]

    # Build each time-out as one window of the lane, with the next lane's first window waiting for
    # snap_req_lane, as in x7_alternate_timeouts.
    windows = []
    waiting = False
    for kind, lane in plan:
        if kind == "T":
            windows += good(lane, [next(streams[lane])])
            waiting = True
            continue
        batch = [next(streams[lane]) for _ in range(4)]
        windows += held(lane, batch) if waiting else good(lane, batch)
        waiting = False

    # The limit outlasts the last two handoffs, so the counters are read before lane 2 times out a
    # third time.
    taps = [tap_word(flags=rm.FLAG_IDLE_AFTER_RELEASE)] * 32
    phase = Phase(setup_writes(lane_enable=STOPPED_ENABLE, window_limit=STOPPED_LIMIT), windows, trace=True)
    block = simulate(copy.deepcopy(phase), rm.LaneDsp(taps))
    expected = [("timeout" if kind == "T" else "report", lane) for kind, lane in plan]
    require(block.events == expected, f"stopped_lane: estimates {block.events}")
    require(block.counters.window_timeouts == 2, "stopped_lane: two window time-outs")
    require_reseats("stopped_lane", block)
    require(inferred_events(report_lanes(block), STOPPED_ENABLE) == block.events,
            "stopped_lane: the testbench would see other events")

    # lane 2 owed and in turn at both time-outs, then handoffs again
    options = {"window_limit": STOPPED_LIMIT, "enable": STOPPED_ENABLE}
    slots, turn, old = outcomes("stopped_lane", block, STOPPED_DELAY, **options)
    require(pattern(slots) == STOPPED_PATTERN, f"stopped_lane: handoffs {pattern(slots)}, {STOPPED_PATTERN} expected")
    watched = WatchedTurn()
    handoff_schedule(block, STOPPED_DELAY, turn=watched, **options)
    require(watched.found == [(STOPPED_LANE, True, STOPPED_LANE, None)] * 2,
            f"stopped_lane: lane {STOPPED_LANE} must be owed and in turn at both time-outs, found {watched.found}")

    # Without the give-up, or with the time-outs taken as lane 0's, no report after the stop is handed off.
    first = report_lanes(block).index(STOPPED_LANE) + 1
    resumed = [slot for slot in slots[first:] if slot.taken]
    require(len(resumed) == 2, "stopped_lane: lanes 0 and 1 must be handed off after the second time-out")
    for name, other in (("lane 0's time-outs", LaneZeroTurn()), ("no give-up", KeptClaimTurn())):
        changed = handoff_schedule(block, STOPPED_DELAY, turn=other, **options)
        log(f"  stopped_lane with {name} {pattern(changed)}")
        require(not any(slot.taken for slot in changed[first:]),
                f"stopped_lane: with {name} a report after the stop is still handed off")
    phase.handoffs = handoff_lines(slots)
    return [phase], taps


REPLACE_LANE = 2
REPLACE_REPORTS = 5
REPLACE_DELAY = 825


def run_held_replace(rng):
    # One lane with handoffs of about 1.7 estimates at 825 cycles a status. The third report is held
    # while the second report's held handoff runs, and the fourth replaces it.
    channel = Channel([(29, 2.1), (83, -1.8), (149, 1.5), (226, -1.6)])
    windows = good(REPLACE_LANE, lane_windows(rng, channel, 4 * REPLACE_REPORTS))
    taps = [tap_word(flags=rm.FLAG_IDLE_AFTER_RELEASE)] * 32
    phase = Phase(setup_writes(lane_enable=1 << REPLACE_LANE), windows)
    block = simulate(copy.deepcopy(phase), rm.LaneDsp(taps))
    require(report_lanes(block) == [REPLACE_LANE] * REPLACE_REPORTS, f"held_replace: reports of lanes {report_lanes(block)}")
    require_reseats("held_replace", block)

    # The testbench tells the handoff of the fourth report from that of the third by their seeds.
    third, fourth = ([w & ~(7 << 21) for w in estimate.handoff] for estimate in block.estimates[2:4])
    require(third != fourth, "held_replace: the third and fourth reports must send different commands")

    slots, turn, old = outcomes("held_replace", block, REPLACE_DELAY, enable=1 << REPLACE_LANE)
    require(slots[2].outcome == rm.HELD and pattern(slots) == "Hh.hh", f"held_replace: handoffs {pattern(slots)}")
    require(pattern(turn) == pattern(old) == "H.H.H", "held_replace: the older rules must take every other report")
    phase.handoffs = handoff_lines(slots)
    return [phase], taps


def run_reset_idle(rng):
    lane0 = lane_windows(rng, Channel([(43, 2.0), (126, -1.8)]), 9)
    lane2 = lane_windows(rng, Channel([(81, -2.1), (177, 1.6)]), 4)

    # Leave the capture unit with a lane, counters and a loader lane away from their reset values,
    # and stop the engine before it asks for another window.
    script = Script()
    script.add([(rm.SHORT, 0, lane0[0])] + good(0, lane0[1:5]))
    script.add(good(3, lane_windows(rng, Channel([(60, 1.5)]), 1)))
    script.hold()
    script.step(REPORTS, value=1)
    script.write(rm.CONTROL, 1)
    script.step(GO)
    script.add(held(2, lane2))
    script.taken()
    script.write(rm.CONTROL, 0)
    first = script.phase(setup_writes(window_limit=16))
    dsp = rm.LaneDsp()
    block = simulate(copy.deepcopy(first), copy.deepcopy(dsp))
    require(report_lanes(block) == [0, 2], f"reset_idle: reports of lanes {report_lanes(block)}")
    require(block.requests == [0, 1, 2, 3], f"reset_idle: snap_req_lane {block.requests}")
    counters = block.counters
    require((counters.drop_length, counters.drop_lane, counters.window_timeouts) == (1, 1, 1),
            "reset_idle phase one counters")
    require(not lane_ops(block, 2), "reset_idle: lane 2 runs with HANDOFF off")

    second = Script()
    second.add(good(0, lane0[5:]))
    return [first, second.phase(setup_writes())], [0] * 32


# clear of CONTROL.ENABLE (design review items V22 and E1)
PAUSE_DELAY = 825
PAUSE_IDLE_DELAY = 300
PAUSE_CHANNELS = [
    Channel([(32, 2.1), (87, -1.8), (144, 1.6), (221, -1.5)]),
    Channel([(26, -2.0), (75, 1.7), (163, 1.5), (238, -1.4)]),
    Channel([(41, 1.9), (102, -1.7), (176, 1.5), (243, 1.4)]),
]


def pause_estimates(rng, lanes):
    # four windows for each report, in the order of the lanes given
    streams = {lane: iter(lane_windows(rng, PAUSE_CHANNELS[lane], 4 * lanes.count(lane))) for lane in set(lanes)}
    return [good(lane, [next(streams[lane]) for _ in range(4)]) for lane in lanes]


def pause_outcomes(name, phase, delay, enable, expected, edge=False):
    # Release 1.3's handoffs, clear of every edge, and release 1.2's, which must differ or start a
    # handoff while ENABLE is 0. An edge write gives both outcomes, which differ only in whether the
    # held report is handed off.
    block = phase.block
    require_reseats(name, block)
    options = {"enable": enable, "timing": phase.timing}
    try:
        slots = handoff_schedule(block, delay, clear=CLEAR_CYCLES, **options)
        started = handoff_schedule(block, delay, clear=CLEAR_CYCLES, edge=2, **options) if edge else slots
    except CaseError as error:
        raise CaseError(f"{name}: {error}") from None
    old = handoff_schedule(block, delay, release="1.2", edge=2, **options)
    log(f"  {name} handoffs {pattern(slots)}" + (f" or {pattern(started)}" if edge else "")
        + f", release 1.2 {pattern(old)}" + (", starting one with ENABLE 0" if any(slot.paused for slot in old) else ""))
    require(pattern(slots) == expected[0] and pattern(started) == expected[-1],
            f"{name}: handoffs {pattern(slots)} and {pattern(started)}, {' and '.join(expected)} expected")
    require(not any(slot.paused for slot in slots + started), f"{name}: a handoff starts while ENABLE is 0")
    require(pattern(old) not in expected or any(slot.paused for slot in old),
            f"{name}: release 1.2 hands off as release 1.3 does")
    lines = handoff_lines(slots)
    if edge:
        # 3 lets the testbench accept the report as handed off or not
        changed = [index for index, (one, two) in enumerate(zip(slots, started)) if one.mark != two.mark]
        require(len(changed) == 1 and slots[changed[0]].outcome == rm.HELD,
                f"{name}: the edge changes the handoffs of reports {[index + 1 for index in changed]}")
        lines[changed[0]] = 3
    phase.handoffs = lines


def pause_phase(script, lanes, delay, **setup):
    taps = [tap_word(flags=rm.FLAG_IDLE_AFTER_RELEASE)] * 32
    phase = script.phase(setup_writes(lane_enable=sum(1 << lane for lane in set(lanes)), **setup))
    block = simulate(copy.deepcopy(phase), rm.LaneDsp(taps))
    phase.block = block
    require(report_lanes(block) == lanes, f"reports of lanes {report_lanes(block)}, {lanes} expected")
    return phase, taps


PAUSE_HELD_LANES = [0, 1, 2, 0, 1]


def run_pause_held(rng):
    # Lane 1's report is held while lane 0's handoff runs and is dropped at the clear. Lane 2 reports
    # during the pause while that handoff still runs, whose last status is withheld until then.
    estimates = pause_estimates(rng, PAUSE_HELD_LANES)
    script = Script()
    script.hold(window=12)
    script.withhold(20)
    script.add(estimates[0] + estimates[1])
    script.after(2, 5000, taken=12)
    script.control(2)
    script.add(estimates[2])

    # End the handoff during the pause, then set ENABLE and let lane 0's next estimate run.
    script.after(3, 2000)
    script.answer(1)
    script.after(3, 4000)
    script.control(3)
    script.release(4)
    script.add(estimates[3] + estimates[4])

    # Lane 1 stays owed and lane 0 stays the last lane taken, so lane 1 is in turn after the set.
    phase, taps = pause_phase(script, PAUSE_HELD_LANES, PAUSE_DELAY, status_limit=0)
    pause_outcomes("pause_held", phase, PAUSE_DELAY, 0x07, ["H...H"])
    return [phase], taps


PAUSE_BRIEF_LANES = [0, 1, 0, 1, 0]


def run_pause_brief(rng):
    # ENABLE is cleared and set again while lane 0's first handoff runs, and lane 1's held report is
    # dropped. No report comes until that handoff has ended, so no held handoff follows it.
    estimates = pause_estimates(rng, PAUSE_BRIEF_LANES)
    script = Script()
    script.hold(window=8)
    script.add(estimates[0] + estimates[1])
    script.after(2, 1500)
    script.control(2)
    script.after(2, 3000)
    script.control(3)
    script.release(3)
    script.add(estimates[2] + estimates[3] + estimates[4])

    phase, taps = pause_phase(script, PAUSE_BRIEF_LANES, PAUSE_DELAY)
    pause_outcomes("pause_brief", phase, PAUSE_DELAY, 0x03, ["H..Hh"])
    return [phase], taps


PAUSE_EDGE_LANES = [0, 1, 0, 1]


def run_pause_edge(rng):
    # Lane 1's held handoff follows lane 0's, and lane 0's next report is held in turn. The testbench
    # withholds the last status of lane 1's handoff and clears ENABLE in the cycle in which lane 0's
    # held handoff would start. Lane 1's next estimate has all its windows before the clear and
    # reports during the pause.
    estimates = pause_estimates(rng, PAUSE_EDGE_LANES)
    script = Script()
    script.hold(window=0)
    script.step(DELAY)
    script.hold(window=12)
    script.withhold(40)
    script.add(estimates[0] + estimates[1] + estimates[2])
    script.after(3, 5500)
    script.release(4)
    script.step(TAKEN, value=16)
    script.edge(2)
    script.add(estimates[3])

    phase, taps = pause_phase(script, PAUSE_EDGE_LANES, PAUSE_DELAY, status_limit=0)
    pause_outcomes("pause_edge", phase, PAUSE_DELAY, 0x03, ["Hh..", "Hhh."], edge=True)
    return [phase], taps


def run_pause_reset(rng):
    # Phase one clears ENABLE while lane 0's handoff runs and lane 1's report is held, and the core is
    # reset once that handoff has ended. Phase two finds every claim cleared.
    estimates = pause_estimates(rng, [0, 1, 0, 1])
    script = Script()
    script.add(estimates[0] + estimates[1])
    script.after(2, 2000)
    script.control(2)
    first, taps = pause_phase(script, [0, 1], PAUSE_DELAY)
    pause_outcomes("pause_reset", first, PAUSE_DELAY, 0x03, ["H."])

    second = Phase(setup_writes(lane_enable=0x03), estimates[2] + estimates[3])
    block = simulate(copy.deepcopy(second), rm.LaneDsp(taps))
    require_reseats("pause_reset phase two", block)
    slots = handoff_schedule(block, PAUSE_DELAY, enable=0x03, clear=CLEAR_CYCLES)
    require(pattern(slots) == "Hh", f"pause_reset phase two: handoffs {pattern(slots)}")
    log(f"  pause_reset phase two handoffs {pattern(slots)}")
    second.handoffs = handoff_lines(slots)
    return [first, second], taps


PAUSE_IDLE_LANES = [0, 1, 0, 1]


def run_pause_idle(rng):
    # Lane 0's handoff ends before ENABLE is cleared, and lane 1 reports during the pause. After the
    # set lane 1 is in turn, so lane 0's report is skipped and lane 1's next report is taken.
    estimates = pause_estimates(rng, PAUSE_IDLE_LANES)
    script = Script()
    script.hold(window=8)
    script.add(estimates[0])
    script.after(1, 8000, taken=8)
    script.control(2)
    script.add(estimates[1])
    script.after(2, 3000)
    script.control(3)
    script.release(3)
    script.add(estimates[2] + estimates[3])

    phase, taps = pause_phase(script, PAUSE_IDLE_LANES, PAUSE_IDLE_DELAY)
    pause_outcomes("pause_idle", phase, PAUSE_IDLE_DELAY, 0x03, ["H..H"])
    return [phase], taps


# lane of the next estimate, and STATUS after an abandoned estimate
class DisableMoves(rm.Block):
    # The rule before: an abandonment for a disabled lane also moved a collection still on that lane to the
    # next enabled lane and restarted its count, as a time-out does.
    def abandon(self, counted):
        lane = self.estimate_lane
        super().abandon(counted)
        if not counted and self.request_lane == lane:
            self.request_lane = self.next_lane(lane)
            self.begin_collection()


class WaitingMark(DisableMoves):
    # The rule before for a lane disabled and enabled again: a marked estimate was given up only when no
    # window of its lane waited at its request, and a captured window was judged by LANE_ENABLE at its load.
    def loadable(self, window):
        return window.lane == self.estimate_lane and self.enabled(window.lane)

    def waits(self):
        return not self.captured or not self.loadable(self.captured[0])

    def gives_up(self):
        return self.lane_disabled and self.waits()


class UnmarkedLanes(WaitingMark):
    # The rule before the mark: an estimate was given up at its wait only if its lane was disabled at that
    # moment, so a disable that had ended by then was forgotten.
    def gives_up(self):
        return not self.enabled(self.estimate_lane) and self.waits()


class LoaderLanes(UnmarkedLanes):
    # The rules before: the loader chose its next lane itself as an estimate's last window loaded or as
    # it abandoned one, reading LANE_ENABLE then, and STATUS did not show an abandoned estimate.
    def follow(self):
        pass

    def finish_estimate(self):
        lane = self.estimate_lane
        super().finish_estimate()
        self.estimate_lane = self.next_lane(lane)

    def abandon(self, counted):
        self.current = None
        self.lane_disabled = False
        if counted:
            self.counters.count("window_timeouts")
            self.events.append(("timeout", self.estimate_lane))
        self.estimate_lane = self.next_lane(self.estimate_lane)
        if counted:
            self.request_lane = self.estimate_lane
            self.begin_collection()


def lane_outcome(block):
    return report_lanes(block), block.requests, block.counters.drop_lane, block.counters.window_timeouts


# the same run under the rules before, which must come out otherwise
def replay(name, phase, rules):
    old = copy.deepcopy(phase)
    block = simulate(old, rm.LaneDsp(), rules)
    log(f"  {name} under {rules.__name__}: reports of lanes {report_lanes(block)}, DROP_LANE "
        f"{block.counters.drop_lane}, reads {', '.join(f'{value:08x}' for value in old.reads)}")
    return old


def older_rules(name, phase):
    old = replay(name, phase, LoaderLanes)
    return old.block, old.reads


ABANDON_LANE_ENABLE = 0xA0


def run_abandon_timeout(rng):
    lane5 = lane_windows(rng, Channel([(48, 2.1), (133, -1.7), (207, 1.4)]), 8)

    # Lane 7 sends nothing, so its estimate waits 512 cycles for its first window and is abandoned.
    # The limit is then turned off, so that lane 5 waits for its windows without another time-out.
    script = Script()
    script.hold(window=4)
    script.add(good(5, lane5[:4]))
    script.step(LANE, lane=7, value=20000)
    script.step(REPORTS, value=1)
    script.step(LANE, lane=5, value=2000)
    script.model("timeout")
    script.write(rm.WINDOW_LIMIT, 0)
    script.read(rm.STATUS)
    script.step(GO)
    script.add(good(5, lane5[4:]))
    script.step(REPORTS, value=2)
    script.step(UNTIL, value=1000)
    script.read(rm.STATUS)

    phase = script.phase(setup_writes(lane_enable=ABANDON_LANE_ENABLE, window_limit=2, control=1))
    probe = copy.deepcopy(phase)
    block = simulate(probe, rm.LaneDsp())
    require(lane_outcome(block) == ([5, 5], [0, 5, 7, 5, 7], 0, 1), f"abandon_timeout: {lane_outcome(block)}")
    require(probe.reads == [0x0001000F, 0x0002000A], f"abandon_timeout: STATUS reads {probe.reads}")
    old, old_reads = older_rules("abandon_timeout", phase)
    require(old_reads[0] == 0x0001000A and lane_outcome(old) == lane_outcome(block),
            "abandon_timeout: the rules before must differ in STATUS alone")
    return [phase], [0] * 32


def run_abandon_disable(rng):
    lane5 = lane_windows(rng, Channel([(37, -2.0), (119, 1.8), (190, -1.3)]), 8)

    # Lane 7's estimate waits for its first window with no limit, and lane 7 is disabled.
    script = Script()
    script.hold(window=4)
    script.add(good(5, lane5[:4]))
    script.step(LANE, lane=7, value=20000)
    script.step(REPORTS, value=1)
    script.step(UNTIL, value=1000)
    script.read(rm.STATUS)
    script.write(rm.LANE_ENABLE, 0x20)
    script.step(LANE, lane=5, value=32)
    script.read(rm.STATUS)
    script.step(GO)
    script.add(good(5, lane5[4:]))
    script.step(REPORTS, value=2)
    script.step(UNTIL, value=1000)
    script.read(rm.STATUS)

    phase = script.phase(setup_writes(lane_enable=ABANDON_LANE_ENABLE, window_limit=0, control=1))
    probe = copy.deepcopy(phase)
    block = simulate(probe, rm.LaneDsp())
    require(lane_outcome(block) == ([5, 5], [0, 5, 7, 5], 0, 0), f"abandon_disable: {lane_outcome(block)}")
    require(probe.reads == [0x0001000A, 0x0001000F, 0x0002000A], f"abandon_disable: STATUS reads {probe.reads}")
    old, old_reads = older_rules("abandon_disable", phase)
    require(old_reads[1] == 0x0001000A and lane_outcome(old) == lane_outcome(block),
            "abandon_disable: the rules before must differ in STATUS alone")
    return [phase], [0] * 32


def run_lane_added(rng):
    lane1 = lane_windows(rng, Channel([(29, 2.2), (104, -1.6), (176, 1.5)]), 16)
    lane4 = lane_windows(rng, Channel([(55, -2.1), (142, 1.7)]), 4)

    # Enable lane 4 once lane 1's second collection has ended and before its estimate loads the last
    # window, which waits in a capture bank with the one before it.
    script = Script()
    script.add(good(1, lane1[:6]))
    script.model("defer")
    script.add(good(1, lane1[6:8]))
    script.taken()
    script.write(rm.LANE_ENABLE, 0x12)
    script.model("resume")
    script.step(STAY, lane=1, value=1000)
    script.add(good(1, lane1[8:12]) + held(4, lane4))
    script.step(REPORTS, value=4)
    script.read(rm.DROP_LANE)
    script.add(held(1, lane1[12:]))

    phase = script.phase(setup_writes(lane_enable=0x02, window_limit=0, control=1))
    block = simulate(copy.deepcopy(phase), rm.LaneDsp())
    require(lane_outcome(block) == ([1, 1, 1, 4, 1], [0, 1, 4, 1, 4], 0, 0), f"lane_added: {lane_outcome(block)}")
    old, old_reads = older_rules("lane_added", phase)
    require(report_lanes(old) == [1, 1, 4, 1] and old_reads == [4],
            "lane_added: the rules before must drop lane 1's third collection")
    return [phase], [0] * 32


def run_lanes_restored(rng):
    lane0 = lane_windows(rng, Channel([(62, 2.0), (151, -1.8)]), 8)
    lane1 = lane_windows(rng, Channel([(44, -2.2), (97, 1.6), (230, -1.4)]), 8)

    # Clear the mask once lane 0's collection has ended and its estimate still has two windows to load,
    # and enable lanes 0 and 1 again 20,000 cycles later.
    script = Script()
    script.hold(window=4)
    script.add(good(0, lane0[:2]))
    script.model("defer")
    script.add(good(0, lane0[2:4]))
    script.taken()
    script.write(rm.LANE_ENABLE, 0x00)
    script.model("resume")
    script.step(STAY, lane=1, value=20000)
    script.read(rm.DROP_LANE)
    script.write(rm.LANE_ENABLE, 0x03)
    script.step(STAY, lane=1, value=1000)
    script.step(GO)
    script.add(held(1, lane1[:4]) + held(0, lane0[4:]))
    script.step(REPORTS, value=2)
    script.read(rm.DROP_LANE)
    script.add(held(1, lane1[4:]))

    phase = script.phase(setup_writes(lane_enable=0x03, window_limit=0, control=1))
    probe = copy.deepcopy(phase)
    block = simulate(probe, rm.LaneDsp())
    require(lane_outcome(block) == ([1, 0, 1], [0, 1, 0, 1, 0], 2, 0), f"lanes_restored: {lane_outcome(block)}")
    require(probe.reads == [2, 2], f"lanes_restored: DROP_LANE reads {probe.reads}")
    old, old_reads = older_rules("lanes_restored", phase)
    require(report_lanes(old) == [0, 1] and old_reads == [2, 6],
            "lanes_restored: the rules before must drop lane 1's collection after the pause")
    return [phase], [0] * 32


def run_lane_pulse(rng):
    lane0 = lane_windows(rng, Channel([(39, 2.0), (117, -1.8), (212, 1.2)]), 7)
    lane1 = lane_windows(rng, Channel([(51, -2.1), (163, 1.6)]), 4)

    # Let lane 0's second and third windows go once its estimate waits, so that the second loads at once
    # and the third waits in a bank.
    script = Script()
    script.hold(window=1)
    script.add(good(0, lane0[:1]))
    script.taken()
    script.step(CYCLES, value=3000)
    script.hold(window=3)
    script.add(good(0, lane0[1:2]))
    script.model("defer")
    script.add(good(0, lane0[2:3]))
    script.taken()

    # Pulse lane 0 off and on after that load and well before the estimate asks for its third window.
    script.step(CYCLES, value=500)
    script.write(rm.LANE_ENABLE, 0x02)
    script.write(rm.LANE_ENABLE, 0x03)
    script.model("resume")
    script.step(STAY, lane=1, value=3000)
    script.read(rm.STATUS)
    script.read(rm.DROP_LANE)

    # Lane 1's collection must give the next estimate, then lane 0's.
    script.step(GO)
    script.add(held(1, lane1[:2]))
    script.taken()
    script.step(CYCLES, value=300)
    script.read(rm.STATUS)
    script.add(good(1, lane1[2:]) + held(0, lane0[3:]))
    script.step(REPORTS, value=2)
    script.read(rm.DROP_LANE)

    phase = script.phase(setup_writes(lane_enable=0x03, window_limit=0, control=1))
    probe = copy.deepcopy(phase)
    block = simulate(probe, rm.LaneDsp())
    require(lane_outcome(block) == ([1, 0], [0, 1, 0, 1], 1, 0), f"lane_pulse: {lane_outcome(block)}")
    require(probe.reads == [0x00000001, 1, 0x00000003, 1], f"lane_pulse: reads {probe.reads}")

    # The rule of the mark at the wait loads the waiting window, and the rule before it keeps lane 0's
    # estimate and drops lane 1's windows at load.
    waiting = replay("lane_pulse", phase, WaitingMark)
    require(waiting.reads == [0x00000001, 0, 0x00000003, 0],
            "lane_pulse: the mark at the wait must load lane 0's waiting window")
    unmarked = replay("lane_pulse", phase, UnmarkedLanes)
    require(report_lanes(unmarked.block) == [0] and unmarked.reads == [0x00000001, 0, 0x00000001, 4],
            "lane_pulse: the rule before must keep lane 0's estimate and drop lane 1's collection")
    return [phase], [0] * 32


def single_pulse_phase(before, after, refill):
    # Lane 0 alone. Its estimate has loaded one window and two wait in the banks when lane 0 is disabled
    # and enabled again, and the lane DSP then sends windows of another channel.
    script = Script()
    script.hold(window=3)
    script.add(good(0, before[:1]))
    script.model("defer")
    script.add(good(0, before[1:]))
    script.taken()
    script.write(rm.LANE_ENABLE, 0x00)
    script.write(rm.LANE_ENABLE, 0x01)
    script.step(GO)

    # The estimate's next request comes about 1,100 cycles after the pulse, and the given number of new
    # windows has been captured by then.
    script.add(good(0, after[:refill]))
    script.model("resume")
    script.add(good(0, after[refill:4]))
    script.step(REPORTS, value=1)
    script.read(rm.DROP_LANE)
    script.add(good(0, after[4:]))
    script.step(REPORTS, value=2)
    script.read(rm.STATUS)
    return script.phase(setup_writes(lane_enable=0x01, window_limit=0, control=1))


def run_single_pulse(rng):
    before = lane_windows(rng, Channel([(46, 2.2), (128, -1.7)]), 3)
    after = lane_windows(rng, Channel([(73, -2.0), (185, 1.6), (236, 1.1)]), 8)

    # The banks still hold the two windows from before the pulse at the request.
    phase = single_pulse_phase(before, after, 0)
    probe = copy.deepcopy(phase)
    block = simulate(probe, rm.LaneDsp())
    require(lane_outcome(block) == ([0, 0], [0], 2, 0), f"single_pulse: {lane_outcome(block)}")
    require(probe.reads == [2, 0x00020000], f"single_pulse: reads {probe.reads}")

    # both reports must come from the windows after the pulse alone
    alone = rm.Block(rm.LaneDsp())
    for address, data in phase.setup:
        alone.write(address, data)
    for symbols in after:
        alone.send_window(rm.GOOD, 0, symbols)
    require([r.words() for r in block.reports] == [r.words() for r in alone.reports],
            "single_pulse: the reports must use the windows after the pulse only")

    # Under the rules before, the estimate loads a waiting window at each request, the lane DSP refills
    # the banks meanwhile, and the first report takes one window of the next collection.
    for rules in (WaitingMark, UnmarkedLanes):
        old = replay("single_pulse", single_pulse_phase(before, after, 2), rules)
        require(old.block.counters.drop_lane == 0 and old.block.reports[0].words() != alone.reports[0].words(),
                f"single_pulse: {rules.__name__} must mix two collections in the first report")
    return [phase], [0] * 32


def run_lane_blip(rng):
    lane0 = lane_windows(rng, Channel([(58, -2.1), (141, 1.7), (219, -1.2)]), 5)
    lane1 = lane_windows(rng, Channel([(33, 1.9), (176, -1.5)]), 4)

    # Clear and set LANE_ENABLE while lane 0's estimate works on its first window, and let one lane 0
    # window go before the estimate asks for its second.
    script = Script()
    script.hold(window=1)
    script.add(good(0, lane0[:1]))
    script.model("defer")
    script.taken()
    script.write(rm.LANE_ENABLE, 0x00)
    script.write(rm.LANE_ENABLE, 0x03)
    script.hold(window=2)
    script.add(good(0, lane0[1:2]))
    script.taken()

    # The request abandons the estimate, and the new collection of lane 0 keeps its lane and its window.
    script.model("resume")
    script.step(STAY, lane=0, value=3000)
    script.read(rm.DROP_LANE)
    script.step(GO)
    script.add(good(0, lane0[2:]) + held(1, lane1))
    script.step(REPORTS, value=2)
    script.read(rm.DROP_LANE)

    phase = script.phase(setup_writes(lane_enable=0x03, window_limit=0, control=1))
    probe = copy.deepcopy(phase)
    block = simulate(probe, rm.LaneDsp())
    require(lane_outcome(block) == ([0, 1], [0, 1, 0], 0, 0), f"lane_blip: {lane_outcome(block)}")
    require(probe.reads == [0, 0], f"lane_blip: DROP_LANE reads {probe.reads}")

    # lane 0's report must come from the four windows after the pulse
    alone = rm.Block(rm.LaneDsp())
    for address, data in phase.setup:
        alone.write(address, data)
    for symbols in lane0[1:]:
        alone.send_window(rm.GOOD, 0, symbols)
    require(block.reports[0].words() == alone.reports[0].words(),
            "lane_blip: lane 0's report must use the windows after the pulse")

    # When the abandonment moves the collection, the window after the pulse and the three after it are
    # dropped at load and lane 1 gives the only report.
    old = replay("lane_blip", phase, DisableMoves)
    require(lane_outcome(old.block) == ([1], [0, 1, 0], 4, 0) and old.reads == [1, 4],
            "lane_blip: the rule before must move the collection and drop lane 0's new windows")
    return [phase], [0] * 32


RUNS = [
    ("workload", run_workload, 11),
    ("backpressure", run_backpressure, 12),
    ("malformed", run_malformed, 13),
    ("lanechange", run_lanechange, 14),
    ("live_writes", run_live_writes, 15),
    ("reset_core", run_reset_core, 16),
    ("reset_ring", run_reset_ring, 17),
    ("converged", run_converged, 18),
    ("peaks", run_peaks, 19),
    ("wincount", run_wincount, 20),
    ("handoff", run_handoff, 21),
    ("handoff_reset", run_handoff_reset, 22),
    ("scale", run_scale, 23),
    ("guard_chain", run_guard_chain, 24),
    ("lane_stall", run_lane_stall, 25),
    ("status_stall", run_status_stall, 26),
    ("lane_disable", run_lane_disable, 27),
    ("lanes_none", run_lanes_none, 28),
    ("limit_live", run_limit_live, 29),
    ("single_lane", run_single_lane, 30),
    ("disable_edge", run_disable_edge, 31),
    ("enable_edge", run_enable_edge, 32),
    ("status_edge", run_status_edge, 33),
    ("slow_status", run_slow_status, 34),
    ("reset_idle", run_reset_idle, 35),
    ("owed_rotation", run_owed_rotation, 36),
    ("x7_long_handoffs", run_x7_long_handoffs, 37),
    ("x7_alternate_timeouts", run_x7_alternate_timeouts, 38),
    ("held_replace", run_held_replace, 39),
    ("stopped_lane", run_stopped_lane, 40),
    ("pause_held", run_pause_held, 41),
    ("pause_brief", run_pause_brief, 42),
    ("pause_edge", run_pause_edge, 43),
    ("pause_reset", run_pause_reset, 44),
    ("pause_idle", run_pause_idle, 45),
    ("abandon_timeout", run_abandon_timeout, 46),
    ("abandon_disable", run_abandon_disable, 47),
    ("lane_added", run_lane_added, 48),
    ("lanes_restored", run_lanes_restored, 49),
    ("lane_pulse", run_lane_pulse, 50),
    ("single_pulse", run_single_pulse, 51),
    ("lane_blip", run_lane_blip, 52),
]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test cases under tests/cases.")
    parser.add_argument("--out", type=Path, default=CASES, help="folder to write instead")
    out = parser.parse_args(argv).out

    out.mkdir(parents=True, exist_ok=True)
    write_lines(out / "twiddle.hex", [f"{w:08x}" for w in rm.twiddle_words()])
    log("wrote twiddle.hex")

    for name, build, seed in RUNS:
        log(f"run {name}")
        rng = np.random.default_rng(seed)
        phases, taps = build(rng)
        folder = out / name
        folder.mkdir(exist_ok=True)
        for old in folder.glob("*.hex"):
            old.unlink()

        dsp = rm.LaneDsp(taps)
        for index, phase in enumerate(phases):
            simulate(phase, dsp)
            suffix = "" if index == 0 else f"_{index + 1}"
            write_phase(folder, phase, suffix, taps if index == 0 else None)
            describe(name if index == 0 else f"{name} phase {index + 1}", phase)
    log("done")


if __name__ == "__main__":
    try:
        main()
    except CaseError as error:
        sys.exit(f"gen_cases: {error}")
