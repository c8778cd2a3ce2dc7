# Penstemon-RFE reference model tests

import filecmp
import math
import sys
import tempfile
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import rfe_model as rm  # noqa: E402

TWIDDLES = rm.Twiddles()


def random_window(rng, reflections=((40, 2.0), (90, -1.2)), noise=1.5):
    return gen_cases.lane_windows(rng, gen_cases.Channel(list(reflections), noise=noise), 1)[0]


def direct_profile(windows, max_lag):
    # linear correlation of the zeroed error with the level, in packing units
    total = np.zeros(max_lag + 2, dtype=np.int64)
    for symbols in windows:
        codes, errors = rm.unpack_symbols(symbols)
        levels = 2 * codes - 3
        errors = errors.copy()
        errors[:max_lag] = 0
        for lag in range(max_lag + 2):
            total[lag] += int(np.dot(errors, np.roll(levels, lag)))
    return total


def bank_conflicts(groups):
    return sum(1 for group in groups if len({bank for bank, _ in group}) != len(group))


# twiddles
def test_twiddle_words():
    words = rm.twiddle_words()
    assert len(words) == 768
    for bank in range(3):
        assert words[256 * bank] == 0x7FFF0000
        for j in (1, 37, 128, 255):
            angle = 2 * math.pi * (bank + 1) * j / 1024
            word = words[256 * bank + j]
            assert rm.signed(word >> 16, 16) == round(32767 * math.cos(angle))
            assert rm.signed(word, 16) == round(-32767 * math.sin(angle))


# bank maps
def test_bank_maps_are_one_to_one():
    assert len({rm.first_map(i) for i in range(rm.N)}) == rm.N
    assert len({rm.last_map(k) for k in range(rm.N)}) == rm.N


def test_butterflies_use_four_banks():
    for stage in range(rm.STAGES):
        groups = list(rm.butterflies(stage))
        assert len(groups) == 256
        reads = [rm.butterfly_banks(stage, g)[0] for g in groups]
        writes = [rm.butterfly_banks(stage, g)[1] for g in groups]
        assert bank_conflicts(reads) == 0, f"stage {stage} reads"
        assert bank_conflicts(writes) == 0, f"stage {stage} writes"


def test_loader_and_pairs_use_different_banks():
    assert bank_conflicts(rm.loader_banks(m) for m in range(256)) == 0
    pairs = [rm.pair_banks(k) for k in range(1, 512)]
    assert bank_conflicts(pairs) == 0


def test_bank_check_catches_a_bad_map():
    plain = [[(i % 4, i >> 2) for i in group] for group in rm.butterflies(0)]
    assert bank_conflicts(plain) == 256
    low_bits = [[(k & 3, k >> 2), ((rm.N - k) & 3, (rm.N - k) >> 2)] for k in range(1, 512)]
    assert bank_conflicts(low_bits) > 0


# transform and cross-spectrum
def test_transform_matches_fft():
    rng = np.random.default_rng(1)
    for _ in range(10):
        real, imag = rm.pack(random_window(rng), 256)
        spectrum = rm.transform(real, imag, TWIDDLES)
        assert len(spectrum.shifts) == 5 and all(s >= 0 for s in spectrum.shifts)
        reference = np.fft.fft(real + 1j * imag) / 2.0 ** spectrum.exponent
        error = np.abs(spectrum.real + 1j * spectrum.imag - reference)
        assert error.max() < 64, error.max()


def cross_spectrum_error(symbols, flip=False):
    real, imag = rm.pack(symbols, 256)
    spectrum = rm.transform(real, imag, TWIDDLES)
    scale = 2.0 ** spectrum.exponent
    si, sq = rm.cross_spectrum(spectrum)
    if flip:
        sq = [-v for v in sq]

    k = np.arange(rm.BINS)

    # E conj(D) from the real inputs, in transform output units
    exact = np.fft.fft(imag) * np.conj(np.fft.fft(real)) / scale ** 2
    model = np.array(si, dtype=float) + 1j * np.array(sq, dtype=float)
    transform = np.fft.fft(real + 1j * imag) / scale
    delta = np.abs(spectrum.real + 1j * spectrum.imag - transform).max() + 2
    size = np.abs(transform[k]) + np.abs(transform[(rm.N - k) % rm.N])
    bound = delta * size + delta ** 2
    return np.max(np.abs(model - exact[:rm.BINS]) / bound)


def test_cross_spectrum_identity():
    rng = np.random.default_rng(2)
    for _ in range(10):
        assert cross_spectrum_error(random_window(rng)) <= 1.0


def test_cross_spectrum_check_catches_a_sign_error():
    rng = np.random.default_rng(2)
    assert cross_spectrum_error(random_window(rng), flip=True) > 1.0


def test_real_bins_have_no_quadrature():
    rng = np.random.default_rng(3)
    real, imag = rm.pack(random_window(rng), 256)
    si, sq = rm.cross_spectrum(rm.transform(real, imag, TWIDDLES))
    assert sq[0] == 0 and sq[512] == 0
    assert all(-(1 << 33) <= v < (1 << 33) for v in si + sq)


# accumulation and profile
def test_accumulator_saturates():
    accumulator = rm.Accumulator()
    big = [1 << 33] * rm.BINS
    accumulator.add(big, [-v for v in big], 15, True, False)
    assert accumulator.real[1] == rm.INT64_MAX
    assert accumulator.imag[1] == rm.INT64_MIN
    accumulator.add([-(1 << 20)] * rm.BINS, [0] * rm.BINS, 0, False, True)
    assert accumulator.real[1] == rm.INT64_MAX - (1 << 20)
    assert accumulator.shift == 63 - 14


def test_first_window_overwrites():
    accumulator = rm.Accumulator()
    accumulator.add([5] * rm.BINS, [7] * rm.BINS, 0, True, False)
    accumulator.add([1] * rm.BINS, [1] * rm.BINS, 1, True, True)
    assert accumulator.real[3] == 4 and accumulator.imag[3] == 4


def test_normalizing_pass_is_conjugate_symmetric():
    accumulator = rm.Accumulator()
    rng = np.random.default_rng(13)
    si = [int(v) for v in rng.integers(-(1 << 33), 1 << 33, rm.BINS)]
    sq = [int(v) for v in rng.integers(-(1 << 33), 1 << 33, rm.BINS)]
    accumulator.add(si, sq, 3, True, True)
    real, imag = rm.normalizing_pass(accumulator)
    assert accumulator.shift == 39 - 14
    assert -16384 <= min(real.min(), -imag.max()) and max(real.max(), -imag.min()) <= 16383
    assert imag[0] == 0 and imag[512] == 0
    for k in range(1, 512):
        assert real[rm.N - k] == real[k] and imag[rm.N - k] == -imag[k]
        assert (real[k], -imag[k]) == (si[k] << 6 >> 25, sq[k] << 6 >> 25)


def test_profile_matches_correlation():
    rng = np.random.default_rng(4)
    windows = [random_window(rng) for _ in range(4)]
    profile = rm.estimate_profile(windows, 256, TWIDDLES)
    direct = direct_profile(windows, 256) * 2.0 ** 30
    model = np.array(profile.values[:258], dtype=float) * 2.0 ** profile.exponent
    assert profile.exponent == profile.normalizing_shift + profile.inverse_exponent
    assert np.abs(model - direct).max() < 0.01 * np.abs(direct).max()
    assert int(np.argmax(np.abs(direct[12:]))) + 12 == 40


def test_error_zeroing():
    rng = np.random.default_rng(5)
    symbols = random_window(rng)
    for max_lag in (16, 100, 512):
        real, imag = rm.pack(symbols, max_lag)
        assert not imag[:max_lag].any()
        assert imag[max_lag:].any()
        assert (real != 0).all()

    # every lag up to M sums exactly 1024 - M products, none wrapped
    windows = [symbols]
    linear = direct_profile(windows, 200)
    codes, errors = rm.unpack_symbols(symbols)
    levels = 2 * codes - 3
    for lag in (0, 57, 200):
        unwrapped = sum(int(errors[n]) * int(levels[n - lag]) for n in range(200, rm.N))
        assert linear[lag] == unwrapped


# peak rule
def synthetic_profile(peaks, length=514):
    values = [0] * length
    for lag, value in peaks.items():
        values[lag] = value
    return rm.Profile(values, 20, 0, 20, [])


def test_greedy_walk_r7():
    profile = synthetic_profile({100: 10, 103: 9, 106: 8})
    report = rm.pick_peaks(profile, 0, 12, 256, 3, 0)
    assert [lag for lag, _ in report.peaks] == [100, 106]
    assert report.candidates == 3
    assert rm.greedy_walk(rm.rank([(10, 100), (9, 103), (8, 106)]), 3) == [100, 106]
    assert rm.greedy_walk(rm.rank([(10, 100), (9, 103), (8, 106)]), 2) == [100, 103, 106]


def test_candidate_rule():
    # ties between neighbours go to the lower lag
    values = [0] * 514
    values[50] = values[51] = 300
    values[60] = -400
    values[61] = 399
    report = rm.pick_peaks(rm.Profile(values, 0, 0, 0, []), 0, 12, 256, 0, 0)
    assert [lag for lag, _ in report.peaks] == [60, 50]
    assert report.peaks[0][1] == -400
    assert report.candidates == 2

    # lags outside SPAN to M are not scanned
    values = [0] * 514
    values[11] = values[257] = 500
    report = rm.pick_peaks(rm.Profile(values, 0, 0, 0, []), 0, 12, 256, 0, 0)
    assert report.candidates == 0 and report.words()[1:] == [0] * 8


def test_profile_floor():
    assert rm.profile_floor(0x4000, 30) == 0x4000
    assert rm.profile_floor(0x4000, 31) == 0x2000
    assert rm.profile_floor(0x4000, 32) == 0x1000
    assert rm.profile_floor(0x4000, 45) == 0
    assert rm.profile_floor(0x100, 24) == 0x4000
    assert rm.profile_floor(0x100, 23) == 0x7FFF
    assert rm.profile_floor(0x8000, 30) == 0x7FFF
    assert rm.profile_floor(0xFFFFFFFF, 0) == 0x7FFF
    assert rm.profile_floor(0xFFFFFFFF, 61) == 1
    assert rm.profile_floor(0xFFFFFFFF, 69) == 0
    assert rm.profile_floor(0, 0) == 0


def test_peak_floor():
    values = [0] * 514
    values[30] = 100
    values[40] = 99

    # compare in sum units, where p 2^X is 2^30 times the sum
    profile = rm.Profile(values, 32, 0, 32, [])
    assert rm.pick_peaks(profile, 0, 12, 256, 3, 100 << 2).candidates == 1
    assert rm.pick_peaks(profile, 0, 12, 256, 3, 99 << 2).candidates == 2
    assert rm.pick_peaks(profile, 0, 12, 256, 3, (100 << 2) + 3).candidates == 1
    assert rm.pick_peaks(profile, 0, 12, 256, 3, (100 << 2) + 4).candidates == 0
    near = rm.Profile(values, 27, 0, 27, [])
    assert rm.pick_peaks(near, 0, 12, 256, 3, 13).candidates == 0
    assert rm.pick_peaks(near, 0, 12, 256, 3, 12).candidates == 2

    # saturate the floor at 32767
    values[50] = 32767
    values[60] = -32768
    profile = rm.Profile(values, 20, 0, 20, [])
    assert rm.pick_peaks(profile, 0, 12, 256, 3, 0xFFFFFFFF).candidates == 2
    assert rm.pick_peaks(profile, 0, 12, 256, 3, 32).candidates == 2
    assert rm.pick_peaks(profile, 0, 12, 256, 3, 0).candidates == 4


def test_peak_floor_reset_value():
    assert rm.Block().read(rm.PEAK_FLOOR) == 0x00004000
    assert rm.Parameters().peak_floor == 0x00004000


def test_span_beyond_max_lag():
    values = [0] * 514
    for lag in range(20, 514, 4):
        values[lag] = 1000
    profile = rm.Profile(values, 30, 0, 30, [])
    assert rm.pick_peaks(profile, 0, 256, 256, 0, 0).candidates == 1
    for span in (257, 258, 259, 300, 600, 1023):
        report = rm.pick_peaks(profile, 0, span, 256, 0, 0)
        assert report.candidates == 0 and report.peaks == [], span
        assert report.words()[0] == 30 << 8


def random_profile(rng, clustered):
    values = [int(v) for v in rng.integers(-16384, 16384, 514)]
    if clustered:
        # many candidates of falling size close together
        for lag in range(20, 500, 2):
            values[lag] = 16000 - 3 * lag + int(rng.integers(0, 3))
            values[lag + 1] = 0
    return rm.Profile(values, int(rng.integers(0, 40)), 0, 0, [])


def test_best_list_matches_full_ranking():
    rng = np.random.default_rng(6)
    for trial in range(300):
        profile = random_profile(rng, trial % 2 == 1)
        guard = int(rng.integers(0, 8))
        span = int(rng.integers(1, 40))
        max_lag = int(rng.integers(200, 513))
        floor = int(rng.integers(0, 1 << 20))
        listed = rm.pick_peaks(profile, 0, span, max_lag, guard, floor, list_size=64)
        full = rm.pick_peaks(profile, 0, span, max_lag, guard, floor, list_size=None)
        assert listed.words() == full.words(), trial


def test_short_list_check_catches_a_difference():
    rng = np.random.default_rng(7)
    differs = 0
    for trial in range(50):
        profile = random_profile(rng, True)
        short = rm.pick_peaks(profile, 0, 12, 512, 7, 0, list_size=8)
        full = rm.pick_peaks(profile, 0, 12, 512, 7, 0, list_size=None)
        differs += short.words() != full.words()
    assert differs > 0


def test_report_words():
    report = rm.Report(5, 33, [(100, -2), (300, 7)], 300)
    words = report.words()
    assert words[0] == 2 | 5 << 4 | 33 << 8 | 300 << 16
    assert words[1] == 0xFFFE0000 | 100
    assert words[2] == 7 << 16 | 300
    assert words[3:] == [0] * 6


# handoff
def test_seed_weight_below_shift():
    # X below SEED_SHIFT divides, and negative values round toward minus infinity
    assert rm.seed_weight(5031, 1, 39, 32) == 39
    assert rm.seed_weight(-5031, 1, 39, 32) == -40
    assert rm.seed_weight(15221, 171, 48, 33) == 79
    assert rm.seed_weight(-15221, 171, 48, 33) == -80
    assert rm.seed_weight(1, 1, 46, 31) == 0
    assert rm.seed_weight(-1, 1, 46, 31) == -1
    assert rm.seed_weight(-16384, 0, 46, 31) == 0


def test_seed_weight_above_shift():
    assert rm.seed_weight(3, 5, 0, 3) == 120
    assert rm.seed_weight(-3, 5, 2, 5) == -120
    assert rm.seed_weight(-7, 9, 10, 10) == -63
    assert rm.seed_weight(1, 1, 0, 6) == 64


def test_seed_weight_saturates():
    assert rm.seed_weight(1, 1, 0, 7) == 127
    assert rm.seed_weight(-1, 1, 0, 7) == -128
    assert rm.seed_weight(-1, 1, 0, 8) == -128
    assert rm.seed_weight(16383, 255, 0, 60) == 127
    assert rm.seed_weight(-16384, 255, 0, 60) == -128
    assert rm.seed_weight(16383, 255, 14, 0) == 127
    assert rm.seed_weight(-16384, 255, 14, 0) == -128
    assert rm.seed_weight(-16384, 254, 14, 0) == -128
    assert rm.seed_weight(-16384, 255, 15, 0) == -128
    assert rm.seed_weight(-16384, 254, 15, 0) == -127


def test_seed_reset_value():
    # the seed is the correlation sum over 2^16, with p 2^X equal to 2^30 times the sum
    block = rm.Block()
    assert block.read(rm.SEED) == 0x12E
    params = block.parameters(0)
    assert (params.seed_gain, params.seed_shift) == (1, 46)
    assert rm.seed_weight(8000, params.seed_gain, params.seed_shift, 36) == 8000 * 2 ** 6 // 2 ** 16
    assert rm.seed_weight(-8000, params.seed_gain, params.seed_shift, 36) == -8


def test_command_words():
    assert rm.command_word(rm.OP_SEED, 3, 2, 9, -40) == 0x6E20FFD8
    assert rm.command_word(rm.OP_MOVE, 7, 3, 7, 511) == 0x5FE001FF


def test_lane_dsp_rules():
    dsp = rm.LaneDsp([gen_cases.tap_word(rm.CONVERGING, 3, 5)] + [0] * 31)
    status = rm.decode_status(dsp.execute(rm.command_word(rm.OP_FREEZE, 0, 0, 0)))
    assert status["reject"] and status["state"] == rm.CONVERGING
    for op in (rm.OP_MOVE, rm.OP_SEED, rm.OP_RELEASE):
        assert rm.decode_status(dsp.execute(rm.command_word(op, 0, 1, 0, 9)))["reject"]
    assert not rm.decode_status(dsp.execute(rm.command_word(rm.OP_QUERY, 0, 0, 0)))["reject"]

    dsp.execute(rm.command_word(rm.OP_FREEZE, 0, 1, 0))
    dsp.execute(rm.command_word(rm.OP_MOVE, 0, 1, 1, 77))
    dsp.execute(rm.command_word(rm.OP_SEED, 0, 1, 2, -3))
    status = rm.decode_status(dsp.execute(rm.command_word(rm.OP_RELEASE, 0, 1, 3)))
    assert (status["state"], status["lag"], status["weight"]) == (rm.CONVERGING, 77, -3)


def test_lane_dsp_flags():
    words = [gen_cases.tap_word(rm.IDLE, 3, 20, rm.FLAG_WEIGHT_AFTER_QUERY),
             gen_cases.tap_word(rm.CONVERGED, 4, 250, rm.FLAG_STATUS_BEFORE_FREEZE),
             gen_cases.tap_word(rm.FROZEN, 6, 33,
                                rm.FLAG_REJECT_FIRST_RELEASE | rm.FLAG_CONVERGE_AFTER_QUERY),
             gen_cases.tap_word(rm.IDLE, 0, 0, rm.FLAG_HOLD_FIRST_ANSWER | rm.FLAG_HOLD_FIRST_COMMAND)]
    dsp = rm.LaneDsp(words + [0] * 28)
    assert dsp.words()[:4] == words

    # check flag 26 after the first query only
    query = rm.decode_status(dsp.execute(rm.command_word(rm.OP_QUERY, 0, 0, 0)))
    assert (query["state"], query["weight"]) == (rm.IDLE, 3)
    assert (dsp.tap(0, 0).state, dsp.tap(0, 0).weight) == (rm.CONVERGED, 100)
    dsp.tap(0, 0).weight = 5
    dsp.execute(rm.command_word(rm.OP_QUERY, 0, 0, 1))
    assert dsp.tap(0, 0).weight == 5

    # report the first accepted FREEZE with the tap before it
    freeze = rm.decode_status(dsp.execute(rm.command_word(rm.OP_FREEZE, 0, 1, 2)))
    assert not freeze["reject"] and freeze["state"] == rm.CONVERGED
    assert dsp.tap(0, 1).state == rm.FROZEN
    dsp.execute(rm.command_word(rm.OP_RELEASE, 0, 1, 3))
    dsp.tap(0, 1).state = rm.CONVERGED
    freeze = rm.decode_status(dsp.execute(rm.command_word(rm.OP_FREEZE, 0, 1, 4)))
    assert freeze["state"] == rm.FROZEN

    # reject the first RELEASE, and leave a frozen tap alone under flag 24
    dsp.execute(rm.command_word(rm.OP_QUERY, 0, 2, 5))
    assert dsp.tap(0, 2).state == rm.FROZEN
    assert rm.decode_status(dsp.execute(rm.command_word(rm.OP_RELEASE, 0, 2, 6)))["reject"]
    release = rm.decode_status(dsp.execute(rm.command_word(rm.OP_RELEASE, 0, 2, 7)))
    assert not release["reject"] and release["state"] == rm.CONVERGING

    # check that flags 27 and 28 change no answer
    plain = rm.LaneDsp()
    for op, tap in ((rm.OP_QUERY, 3), (rm.OP_FREEZE, 3), (rm.OP_MOVE, 3), (rm.OP_RELEASE, 3)):
        word = rm.command_word(op, 0, tap, 0, 9)
        assert dsp.execute(word) == plain.execute(word)


def test_lane_dsp_idle_after_release():
    dsp = rm.LaneDsp([gen_cases.tap_word(flags=rm.FLAG_IDLE_AFTER_RELEASE)] + [0] * 31)
    for tag, (op, argument) in enumerate(((rm.OP_FREEZE, 0), (rm.OP_MOVE, 77), (rm.OP_SEED, -3))):
        dsp.execute(rm.command_word(op, 0, 0, tag, argument))
    release = rm.decode_status(dsp.execute(rm.command_word(rm.OP_RELEASE, 0, 0, 3)))
    assert not release["reject"] and (release["state"], release["weight"]) == (rm.CONVERGING, -3)
    assert (dsp.tap(0, 0).state, dsp.tap(0, 0).weight, dsp.tap(0, 0).lag) == (rm.IDLE, 0, 77)

    # a rejected RELEASE leaves the tap alone
    assert rm.decode_status(dsp.execute(rm.command_word(rm.OP_RELEASE, 0, 0, 4)))["reject"]
    assert dsp.tap(0, 0).state == rm.IDLE


rotation_block = gen_cases.rotation_block


def taken(slots):
    return [index for index, slot in enumerate(slots) if slot.taken]


def test_handoff_schedule_constant_delay():
    # at 700 cycles timing alone would serve only even lanes, and every owed rule serves odd ones
    old = gen_cases.handoff_schedule(rotation_block(48), 700, release="1.0")
    assert gen_cases.pattern(old)[:16] == "H........H.H.H.H"

    # without holding, release 1.1 waits for the lane in turn, which comes round once a rotation
    turn = gen_cases.handoff_schedule(rotation_block(48), 700, hold=False)
    assert taken(turn) == [0, 9, 18, 27, 36, 45]

    # held reports follow each direct handoff until a report comes while another one is held
    new = gen_cases.handoff_schedule(rotation_block(48), 700)
    assert gen_cases.pattern(new) == ("Hhhh" + "." * 8) * 4

    # at the 1,000-cycle limit release 1.0 skips two reports in three after the first rotation
    limit = gen_cases.handoff_schedule(rotation_block(32), 1000, release="1.0")
    assert gen_cases.pattern(limit)[8:].count(".") == 16

    # handoffs that end within one estimate skip nothing under any rule
    for options in ({"release": "1.0"}, {"hold": False}, {}):
        assert all(slot.mark == "H" for slot in gen_cases.handoff_schedule(rotation_block(24), 400, **options))


def test_share_handed_off_at_1_05_estimates():
    # design review item V12: 0.44 of the reports under release 1.0, 0.11 without holding
    block = rotation_block(800)
    assert abs(gen_cases.handoff_cycles(20, 508) / gen_cases.ESTIMATE_CYCLES - 1.05) < 0.01
    shares = [len(taken(gen_cases.handoff_schedule(block, 508, **options))) / 800
              for options in ({"release": "1.0"}, {"hold": False}, {})]
    assert round(shares[0], 2) == 0.44 and round(shares[1], 2) == 0.11 and round(shares[2], 2) == 0.74


def test_share_handed_off_at_2_05_estimates():
    # twenty commands at the 1,000-cycle status limit: the held report cannot cover a second report
    block = rotation_block(800)
    assert abs(gen_cases.handoff_cycles(20, 1000) / gen_cases.ESTIMATE_CYCLES - 2.05) < 0.01
    shares = [len(taken(gen_cases.handoff_schedule(block, 1000, clear=0, **options))) / 800
              for options in ({"release": "1.0"}, {"hold": False}, {})]
    assert round(shares[0], 2) == 0.33 and round(shares[1], 2) == 0.11 and round(shares[2], 2) == 0.20


def test_schedule_refuses_close_reports():
    # four peaks at the 1,000-cycle limit end a handoff 460 cycles after the third report
    block = rotation_block(12)
    with pytest.raises(gen_cases.CaseError, match="report 3 of lane 2"):
        gen_cases.handoff_schedule(block, 1000, clear=1000)
    gen_cases.handoff_schedule(block, 1000, hold=False, clear=400)
    assert gen_cases.clearance(rotation_block(32, commands=16), 1000) > 2000


def test_turn_moves_towards_every_owed_lane():
    turn = rm.HandoffTurn(hold=False)
    assert turn.last == 7 and turn.report(0, True) == rm.TAKEN
    for lane in (1, 2, 3):
        assert turn.report(lane, False) == rm.SKIPPED
    assert turn.lane_in_turn() == 1

    # an idle controller takes only the lane in turn, and the others become owed
    assert turn.report(3, True) == rm.SKIPPED and turn.report(4, True) == rm.SKIPPED
    assert turn.report(1, True) == rm.TAKEN and turn.lane_in_turn() == 2
    assert turn.report(3, True) == rm.SKIPPED and turn.report(2, True) == rm.TAKEN

    # the turn passes a disabled lane and wraps after lane 7
    turn.mask(0xF7)
    assert turn.lane_in_turn(0xF7) == 4
    assert turn.report(4, True) == rm.TAKEN and turn.report(6, False) == rm.SKIPPED and turn.lane_in_turn() == 6
    assert turn.report(6, True) == rm.TAKEN and turn.lane_in_turn() is None

    # release 1.0 takes any owed lane and holds nothing
    old = rm.HandoffTurn("1.0")
    assert old.report(0, True) == rm.TAKEN and old.report(1, False) == rm.SKIPPED
    assert old.report(2, False) == rm.SKIPPED
    assert old.report(2, True) == rm.TAKEN and old.report(3, True) == rm.SKIPPED


def test_held_report():
    turn = rm.HandoffTurn()
    assert turn.report(0, True) == rm.TAKEN

    # the first report while the handoff runs is in turn by its own bit, and the next is not
    assert turn.report(1, False) == rm.HELD and turn.lane_in_turn() == 1
    assert turn.report(2, False) == rm.SKIPPED and turn.held == 1

    # a held report makes the controller busy, and a later report of its lane replaces it
    assert turn.report(3, True) == rm.SKIPPED
    assert turn.report(1, False) == rm.HELD and turn.held == 1

    # the held handoff counts as taken, and the turn moves on to lane 2
    assert turn.start_held() == 1 and not turn.owed[1] and turn.last == 1
    assert turn.lane_in_turn() == 2
    assert turn.report(3, False) == rm.SKIPPED and turn.report(2, False) == rm.HELD

    # a time-out leaves the held report, and a core reset drops it
    turn.timeout(2)
    turn.timeout(2)
    assert turn.held == 2 and not turn.owed[2]
    turn.reset()
    assert turn.held is None and turn.last == 7 and not any(turn.owed)

    # a report of a disabled lane is neither owed nor held
    assert turn.report(0, True) == rm.TAKEN
    assert turn.report(1, False, enable=0xFD) == rm.SKIPPED and not turn.owed[1]


def test_two_time_outs_give_up_the_claim():
    turn = rm.HandoffTurn(hold=False)
    assert turn.report(1, True) == rm.TAKEN and turn.report(0, False) == rm.SKIPPED
    assert turn.report(1, True) == rm.SKIPPED and turn.lane_in_turn() == 0

    # one time-out keeps the claim, and a report of the lane clears the missed bit
    turn.timeout(0)
    assert turn.report(1, True) == rm.SKIPPED and turn.lane_in_turn() == 0
    assert turn.report(0, False) == rm.SKIPPED
    turn.timeout(0)
    assert turn.owed[0] and turn.lane_in_turn() == 0

    # the second time-out in a row takes the claim, and lane 1 is served again
    turn.timeout(0)
    assert not turn.owed[0] and turn.lane_in_turn() == 1
    assert turn.report(1, True) == rm.TAKEN

    # release 1.0 keeps the claim through time-outs
    old = rm.HandoffTurn("1.0")
    assert old.report(1, True) == rm.TAKEN and old.report(0, False) == rm.SKIPPED
    old.timeout(0)
    old.timeout(0)
    assert old.owed[0]

    # a core reset clears the claims and the missed bits and starts the turn from lane 7
    turn.timeout(3)
    turn.reset()
    assert not any(turn.owed) and not any(turn.missed) and turn.last == 7


def test_x7_schedules():
    # The mixed handoffs of x7_long_handoffs starve lane 0 under release 1.0 and without holding.
    commands = [4 + 4 * peaks for peaks in gen_cases.LONG_PEAKS]
    block = rotation_block(25, commands=commands)
    old = gen_cases.handoff_schedule(block, 1000, release="1.0")
    turn = gen_cases.handoff_schedule(block, 1000, hold=False)
    new = gen_cases.handoff_schedule(block, 1000, clear=1000)
    assert not any(old[index].taken or turn[index].taken for index in (8, 16, 24))
    assert gen_cases.pattern(new) == "Hhhh........Hhhh........H"

    # every other lane 0 estimate times out while lane 1's handoffs last 1.4 estimates
    block = rotation_block(0)
    for word in gen_cases.ALTERNATE_ESTIMATES.split():
        kind, lane = ("timeout" if word[0] == "T" else "report"), int(word[1])
        block.events.append((kind, lane))
        if kind == "report":
            estimate = rm.Estimate(rm.Parameters(lane=lane))
            estimate.handoff = [0] * 20
            block.estimates.append(estimate)
    options = {"window_limit": gen_cases.ALTERNATE_LIMIT, "enable": 0x03}
    old = gen_cases.handoff_schedule(block, 700, release="1.0", **options)
    new = gen_cases.handoff_schedule(block, 700, **options)
    assert not any(slot.taken for slot in old if slot.lane == 0)
    assert [slot.mark for slot in new if slot.lane == 0] == ["h"] * 3


def test_stopped_lane_schedule():
    # lane 2 is owed and in turn when it stops, and gives up its claim at its second time-out
    block = rotation_block(0)
    for word in gen_cases.STOPPED_ESTIMATES.split():
        kind, lane = ("timeout" if word[0] == "T" else "report"), int(word[1])
        block.events.append((kind, lane))
        if kind == "report":
            estimate = rm.Estimate(rm.Parameters(lane=lane))
            estimate.handoff = [0] * 20
            block.estimates.append(estimate)
    options = {"window_limit": gen_cases.STOPPED_LIMIT, "enable": gen_cases.STOPPED_ENABLE}
    new = gen_cases.handoff_schedule(block, gen_cases.STOPPED_DELAY, clear=1000, **options)
    assert gen_cases.pattern(new) == gen_cases.STOPPED_PATTERN
    for turn in (gen_cases.LaneZeroTurn(), gen_cases.KeptClaimTurn()):
        other = gen_cases.handoff_schedule(block, gen_cases.STOPPED_DELAY, turn=turn, **options)
        assert gen_cases.pattern(other) == "Hh......."


def test_stopped_lane_refuses_lost_give_up():
    # the generator stops when the model takes the time-outs as lane 0's or keeps the claim
    seeds = {name: seed for name, _, seed in gen_cases.RUNS}
    kept = rm.HandoffTurn
    for turn in (gen_cases.LaneZeroTurn, gen_cases.KeptClaimTurn):
        rm.HandoffTurn = turn
        try:
            with pytest.raises(gen_cases.CaseError, match="stopped_lane"):
                gen_cases.run_stopped_lane(np.random.default_rng(seeds["stopped_lane"]))
        finally:
            rm.HandoffTurn = kept


def test_cases_refuse_older_rules():
    # the generator stops when the model's rule is release 1.0's or has no held report
    expected = {"run_x7_long_handoffs": "x7_long_handoffs",
                "run_x7_alternate_timeouts": "x7_alternate_timeouts",
                "run_slow_status": "slow_status",
                "run_owed_rotation": "owed_rotation",
                "run_held_replace": "held_replace",
                "run_stopped_lane": "stopped_lane"}
    seeds = {name: seed for name, _, seed in gen_cases.RUNS}
    kept = rm.HandoffTurn
    for release, hold in (("1.0", False), ("1.1", False)):
        class OlderTurn(kept):
            def __init__(self, *args, **options):
                super().__init__(release, hold)

        rm.HandoffTurn = OlderTurn
        try:
            for name, prefix in expected.items():
                with pytest.raises(gen_cases.CaseError, match=prefix):
                    getattr(gen_cases, name)(np.random.default_rng(seeds[name[4:]]))
        finally:
            rm.HandoffTurn = kept


def test_clear_drops_the_held_report():
    turn = rm.HandoffTurn()
    assert turn.report(0, True) == rm.TAKEN and turn.report(1, False) == rm.HELD

    # the clear drops the held report, leaves its lane owed and the last lane taken as it was
    turn.control(False)
    assert turn.held is None and turn.owed[1] and turn.last == 0 and not turn.can_start()

    # a report made during the pause is skipped and owed, never held, with a handoff running or not
    assert turn.report(1, False) == rm.SKIPPED and turn.held is None
    assert turn.report(2, True) == rm.SKIPPED and turn.owed[2] and turn.held is None
    assert turn.lane_in_turn() == 1

    # after the set the idle controller takes the next report of the lane in turn only
    turn.control(True)
    assert turn.report(0, True) == rm.SKIPPED and turn.owed[0]
    assert turn.report(1, True) == rm.TAKEN and turn.last == 1 and turn.lane_in_turn() == 2

    # release 1.2 keeps the held report through the pause and starts it
    old = rm.HandoffTurn("1.2")
    assert old.report(0, True) == rm.TAKEN and old.report(1, False) == rm.HELD
    old.control(False)
    assert old.held == 1 and old.can_start() and old.start_held() == 1
    assert old.report(2, True) == rm.TAKEN


def test_core_reset_keeps_enable():
    # ENABLE is the register file's, so a core reset of the controller leaves it to the schedule
    turn = rm.HandoffTurn()
    turn.control(False)
    turn.reset()
    assert turn.paused() and turn.last == 7 and not any(turn.owed)
    assert turn.report(0, True) == rm.SKIPPED and turn.owed[0]
    turn.control(True)
    assert turn.report(1, True) == rm.SKIPPED and turn.report(0, True) == rm.TAKEN


def schedule_block(lanes, controls, commands=20):
    # a stand-in for the model's run: reports of the lanes given, and changes of ENABLE placed among them
    block = rm.Block()
    for lane in lanes:
        estimate = rm.Estimate(rm.Parameters(lane=lane))
        estimate.handoff = [0] * commands
        block.estimates.append(estimate)
        block.events.append(("report", lane))
    block.controls = list(controls)
    return block


def test_no_handoff_starts_while_enable_is_0():
    # Lane 1 is held while lane 0's handoff runs, ENABLE is cleared, lane 2 reports during the pause, and
    # lane 0's handoff ends during the pause. Lane 1 is then in turn.
    block = schedule_block([0, 1, 2, 0, 1], [(2, 0), (3, 1)])
    timing = gen_cases.Timing(controls=[("report", 2, 5000), ("report", 3, 4000)],
                              answers={1: ("report", 3, 2000)}, releases={4: ("report", 3, 4000)})
    turn = rm.HandoffTurn()
    slots = gen_cases.handoff_schedule(block, 825, enable=0x07, timing=timing, turn=turn, clear=1000)
    assert gen_cases.pattern(slots) == "H...H"
    assert [slot.outcome for slot in slots] == [rm.TAKEN, rm.HELD, rm.SKIPPED, rm.SKIPPED, rm.TAKEN]
    assert not any(slot.paused for slot in slots)
    assert turn.owed == [True, False, True] + [False] * 5 and turn.last == 1

    # release 1.2 starts the held handoff with ENABLE at 0
    old = gen_cases.handoff_schedule(block, 825, release="1.2", enable=0x07, timing=timing)
    assert old[1].mark == "h" and old[1].paused


def test_report_during_pause_with_idle_controller():
    # with no handoff running, a report made during the pause is skipped and owed, and nothing starts at the set
    block = schedule_block([0, 1, 0, 1], [(1, 0), (2, 1)])
    timing = gen_cases.Timing(controls=[("report", 1, 8000), ("report", 2, 3000)], releases={3: ("report", 2, 3000)})
    slots = gen_cases.handoff_schedule(block, 300, enable=0x03, timing=timing, clear=1000)
    assert gen_cases.pattern(slots) == "H..H"
    old = gen_cases.handoff_schedule(block, 300, release="1.2", enable=0x03, timing=timing)
    assert old[1].mark == "H" and old[1].paused


def test_clear_and_set_within_one_handoff():
    block = schedule_block([0, 1, 0, 1, 0], [(2, 0), (2, 1)])
    timing = gen_cases.Timing(controls=[("report", 2, 1500), ("report", 2, 3000)], releases={3: ("report", 2, 3000)})
    slots = gen_cases.handoff_schedule(block, 825, enable=0x03, timing=timing, clear=1000)
    assert gen_cases.pattern(slots) == "H..Hh"
    old = gen_cases.handoff_schedule(block, 825, release="1.2", enable=0x03, timing=timing)
    assert gen_cases.pattern(old)[:2] == "Hh"


def test_clear_at_the_held_start():
    # a clear before the held start drops the report, one after it lets the handoff run
    block = schedule_block([0, 1, 0, 1], [(3, 0)])
    timing = gen_cases.Timing(controls=[("edge", 2, 0)], releases={4: ("report", 3, 5500)})
    first = gen_cases.handoff_schedule(block, 825, enable=0x03, timing=timing, clear=1000)
    second = gen_cases.handoff_schedule(block, 825, enable=0x03, timing=timing, clear=1000, edge=2)
    assert gen_cases.pattern(first) == "Hh.." and gen_cases.pattern(second) == "Hhh."
    assert not any(slot.paused for slot in first + second)


def test_schedule_refuses_a_write_near_an_edge():
    # a clear 400 cycles before the report of the estimate that it must come ahead of
    block = schedule_block([0, 1, 0, 1], [(1, 0), (2, 1)])
    timing = gen_cases.Timing(controls=[("report", 1, 9470), ("report", 2, 3000)], releases={3: ("report", 2, 3000)})
    with pytest.raises(gen_cases.CaseError, match="control 1 comes within 1000 cycles"):
        gen_cases.handoff_schedule(block, 300, enable=0x03, timing=timing, clear=1000)


def test_pause_cases():
    # the generator's handoffs of the V22 cases, with the held report of pause_edge left open
    seeds = {name: seed for name, _, seed in gen_cases.RUNS}
    expected = {"pause_held": [[1, 0, 0, 0, 1]], "pause_brief": [[1, 0, 0, 1, 2]], "pause_edge": [[1, 2, 3, 0]],
                "pause_reset": [[1, 0], [1, 2]], "pause_idle": [[1, 0, 0, 1]]}
    for name, lines in expected.items():
        phases, _ = getattr(gen_cases, f"run_{name}")(np.random.default_rng(seeds[name]))
        assert [phase.handoffs for phase in phases] == lines, name


def test_pause_cases_refuse_release_1_2():
    # the generator stops when the model's rule is release 1.2's
    seeds = {name: seed for name, _, seed in gen_cases.RUNS}
    kept = rm.HandoffTurn

    class OlderTurn(kept):
        def __init__(self, *args, **options):
            super().__init__("1.2")

    rm.HandoffTurn = OlderTurn
    try:
        for name in ("pause_held", "pause_brief", "pause_edge", "pause_reset", "pause_idle"):
            with pytest.raises(gen_cases.CaseError, match=name):
                getattr(gen_cases, f"run_{name}")(np.random.default_rng(seeds[name]))
    finally:
        rm.HandoffTurn = kept


def test_time_outs_seen_between_reports():
    assert gen_cases.inferred_events([0, 1, 2]) == [("report", 0), ("report", 1), ("report", 2)]
    assert gen_cases.inferred_events([1, 1, 0], 0x03) == [("timeout", 0), ("report", 1), ("timeout", 0),
                                                          ("report", 1), ("report", 0)]
    assert gen_cases.inferred_events([0, 3], 0x0B) == [("report", 0), ("timeout", 1), ("report", 3)]


def test_model_records_estimates():
    rng = np.random.default_rng(5)
    block = block_with(gen_cases.setup_writes(lane_enable=0x03, window_limit=16))
    for _ in range(4):
        block.send_window(rm.GOOD, 0, random_window(rng))
    block.send_window(rm.WAIT, 0, random_window(rng))
    assert block.events == [("report", 0), ("timeout", 1)]
    assert len(block.estimates[0].handoff) == len(block.commands) > 4


def run_handoff(taps, peaks, keep_floor=16, guard=3, seed_shift=39, inject=None):
    counters = rm.Counters()
    controller = rm.HandoffController(rm.LaneDsp(taps + [0] * (32 - len(taps))), counters)
    controller.inject = inject or {}
    params = rm.Parameters(lane=0, guard=guard, keep_floor=keep_floor, seed_gain=1, seed_shift=seed_shift)
    controller.run(rm.Report(0, 32, peaks, len(peaks)), params)
    ops = [(rm.OP_NAMES[w >> 29], w >> 24 & 3) for w in controller.commands]
    return ops, counters, controller


def test_handoff_plain():
    ops, counters, controller = run_handoff([0] * 4, [(50, 1000), (90, -2000)])
    assert ops[:4] == [("QUERY", t) for t in range(4)]
    assert ops[4:] == [("FREEZE", 0), ("MOVE", 0), ("SEED", 0), ("RELEASE", 0),
                       ("FREEZE", 1), ("MOVE", 1), ("SEED", 1), ("RELEASE", 1)]
    assert controller.commands[5] & 0x3FF == 50
    assert rm.signed(controller.commands[10], 16) == -16
    assert [w >> 21 & 7 for w in controller.commands] == [0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 2, 3]
    assert counters.values() == [0] * 7


def test_handoff_keeps_and_covers():
    taps = [gen_cases.tap_word(rm.CONVERGED, 60, 52), gen_cases.tap_word(rm.CONVERGING, 0, 200),
            gen_cases.tap_word(rm.CONVERGED, -128, 300), gen_cases.tap_word(rm.CONVERGED, 15, 0)]
    ops, _, controller = run_handoff(taps, [(50, 900), (80, 800), (120, 700)])
    assert ops[4:] == [("FREEZE", 3), ("MOVE", 3), ("SEED", 3), ("RELEASE", 3)]
    assert controller.commands[5] & 0x3FF == 80

    # the guard zone decides whether a kept tap covers a peak
    ops, _, _ = run_handoff(taps, [(56, 900)], guard=3)
    assert ops[4:] == [("FREEZE", 3), ("MOVE", 3), ("SEED", 3), ("RELEASE", 3)]
    ops, _, _ = run_handoff(taps, [(55, 900)], guard=3)
    assert ops[4:] == []


def test_held_guard_bit_check():
    # a converging tap three lags above the second peak covers it at GUARD 3 only
    idle = [gen_cases.tap_word(flags=rm.FLAG_IDLE_AFTER_RELEASE)] * 32
    covering = list(idle)
    covering[7] = gen_cases.tap_word(rm.CONVERGING, 0, 123, rm.FLAG_IDLE_AFTER_RELEASE)
    estimate = rm.Estimate(rm.Parameters(lane=1, guard=3, seed_gain=171, seed_shift=46, handoff=True))
    estimate.report = rm.Report(1, 32, [(33, -8400), (120, 7300)], 2)
    slots = [gen_cases.Slot(1, rm.HELD, -500, "h")]
    limit = rm.RESET_VALUES[rm.STATUS_LIMIT]

    # the check finds the held report whose commands change
    block = rm.Block(rm.LaneDsp(covering))
    estimate.handoff = gen_cases.replay_handoff(estimate, covering, 3, limit)
    block.estimates = [estimate]
    assert len(estimate.handoff) == 8
    assert len(gen_cases.replay_handoff(estimate, covering, 2, limit)) == 12
    assert gen_cases.require_guard_bit("guard", block, slots, covering) == [0]

    # it refuses a run without a covering tap, or with an even GUARD
    estimate.handoff = gen_cases.replay_handoff(estimate, idle, 3, limit)
    with pytest.raises(gen_cases.CaseError, match="bit 0 of GUARD"):
        gen_cases.require_guard_bit("guard", block, slots, idle)
    estimate.params.guard = 2
    estimate.handoff = gen_cases.replay_handoff(estimate, covering, 2, limit)
    with pytest.raises(gen_cases.CaseError, match="bit 0 of GUARD"):
        gen_cases.require_guard_bit("guard", block, slots, covering)


def test_handoff_skip_fault_and_release():
    taps = [gen_cases.tap_word(flags=rm.FLAG_CONVERGE_AFTER_QUERY),
            gen_cases.tap_word(flags=rm.FLAG_REJECT_FIRST_MOVE),
            gen_cases.tap_word(rm.FROZEN, 40, 400),
            gen_cases.tap_word(rm.FROZEN, 2, 400)]
    ops, counters, _ = run_handoff(taps, [(50, 900), (80, 800), (120, 700), (160, 600)])
    assert ops[4:] == [("FREEZE", 0),
                       ("FREEZE", 1), ("MOVE", 1), ("RELEASE", 1),
                       ("FREEZE", 3), ("MOVE", 3), ("SEED", 3), ("RELEASE", 3),
                       ("RELEASE", 2)]
    assert (counters.tap_skip, counters.tap_fault) == (1, 1)


def test_handoff_keep_test_on_freeze_status():
    converging = gen_cases.tap_word(rm.CONVERGING, 0, 20)
    late = gen_cases.tap_word(rm.IDLE, 3, 20, rm.FLAG_WEIGHT_AFTER_QUERY)
    kept = gen_cases.tap_word(rm.CONVERGED, 70, 480)
    ops, counters, controller = run_handoff([converging, late, kept, kept], [(64, 900)])
    assert ops[4:] == [("FREEZE", 1), ("RELEASE", 1)]
    assert counters.values() == [0] * 7
    tap = controller.dsp.tap(0, 1)
    assert (tap.state, tap.weight, tap.lag) == (rm.CONVERGING, 100, 20)

    # raise the floor, then reject the RELEASE
    ops, _, _ = run_handoff([converging, late, kept, kept], [(64, 900)], keep_floor=101)
    assert ops[4:] == [("FREEZE", 1), ("MOVE", 1), ("SEED", 1), ("RELEASE", 1)]
    faulty = gen_cases.tap_word(rm.IDLE, 3, 20, rm.FLAG_WEIGHT_AFTER_QUERY | rm.FLAG_REJECT_FIRST_RELEASE)
    ops, counters, _ = run_handoff([converging, faulty, kept, kept], [(64, 900)])
    assert ops[4:] == [("FREEZE", 1), ("RELEASE", 1)]
    assert (counters.tap_fault, counters.tap_skip) == (1, 0)


def test_handoff_releases_frozen_taps_last():
    taps = [gen_cases.tap_word(rm.FROZEN, 40, 300),
            gen_cases.tap_word(rm.IDLE, 0, 0),
            gen_cases.tap_word(rm.FROZEN, 6, 33, rm.FLAG_REJECT_FIRST_RELEASE),
            gen_cases.tap_word(rm.FROZEN, -50, 77)]
    ops, counters, controller = run_handoff(taps, [(120, 900)])
    assert ops[4:] == [("FREEZE", 1), ("MOVE", 1), ("SEED", 1), ("RELEASE", 1),
                       ("RELEASE", 0), ("RELEASE", 2), ("RELEASE", 3)]
    assert (counters.tap_fault, counters.tap_skip) == (1, 0)
    assert controller.dsp.tap(0, 2).state == rm.FROZEN

    # release only the frozen taps when there is no peak
    taps[2] = gen_cases.tap_word(rm.FROZEN, 6, 33)
    ops, counters, controller = run_handoff(taps, [])
    assert ops[4:] == [("RELEASE", 0), ("RELEASE", 2), ("RELEASE", 3)]
    assert counters.tap_fault == 0
    assert all(t.state != rm.FROZEN for t in controller.dsp.taps[:4])


def test_unmatched_status_is_dropped():
    inject = {2: [gen_cases.wrong_tag, lambda command: command ^ (1 << 24)]}
    ops, counters, _ = run_handoff([0] * 4, [], inject=inject)
    assert ops == [("QUERY", t) for t in range(4)]
    assert counters.drop_status == 2

    controller = rm.HandoffController(rm.LaneDsp(), counters)
    controller.offer_status(rm.status_word(rm.OP_QUERY, 0, 0, 0, False, 0, 0, 0))
    assert counters.drop_status == 3


def stalled_handoff(controller, peaks):
    params = rm.Parameters(lane=0, seed_gain=1, seed_shift=39)
    try:
        controller.run(rm.Report(0, 32, peaks, len(peaks)), params)
    except rm.HandoffController.Abandon:
        return True
    return False


def handoff_controller(taps, status_limit):
    controller = rm.HandoffController(rm.LaneDsp(taps + [0] * (32 - len(taps))), rm.Counters())
    controller.status_limit = status_limit
    return controller


def test_handoff_abandoned_at_a_mute_tap():
    taps = [0, 0, gen_cases.tap_word(flags=rm.FLAG_MUTE), 0]
    controller = handoff_controller(taps, 500)
    assert stalled_handoff(controller, [(50, 1000)])
    assert controller.commands == [rm.command_word(rm.OP_QUERY, 0, t, t) for t in range(3)]
    assert controller.outstanding is None and controller.table[2] is None
    assert (controller.counters.status_timeouts, controller.counters.drop_status) == (1, 0)

    # the next handoff starts afresh and stops at the same tap
    assert stalled_handoff(controller, [(50, 1000)])
    assert len(controller.commands) == 6 and controller.counters.status_timeouts == 2

    # with no limit the link would wait forever
    try:
        stalled_handoff(handoff_controller(taps, 0), [(50, 1000)])
    except ValueError:
        pass
    else:
        raise AssertionError("a mute tap under STATUS_LIMIT 0 must hang the handoff")


def test_handoff_abandoned_at_a_late_tap():
    taps = [0, gen_cases.tap_word(flags=rm.FLAG_LATE_FIRST_ANSWER), 0, 0]
    controller = handoff_controller(taps, 500)
    assert stalled_handoff(controller, [(50, 1000)])
    ops = [(rm.OP_NAMES[w >> 29], w >> 24 & 3) for w in controller.commands]
    assert ops == [("QUERY", 0), ("QUERY", 1)]
    assert (controller.counters.status_timeouts, controller.counters.drop_status) == (1, 1)

    # later commands to the tap are answered at once
    assert not stalled_handoff(controller, [(50, 1000)])
    assert len(controller.commands) == 2 + 4 + 4
    assert controller.counters.status_timeouts == 1

    # a status taken as the limit is reached still matches
    for limit, abandoned in ((rm.LATE_ANSWER_CYCLES - 1, True), (rm.LATE_ANSWER_CYCLES, False), (0, False)):
        controller = handoff_controller(taps, limit)
        assert stalled_handoff(controller, [(50, 1000)]) == abandoned, limit
        assert controller.counters.status_timeouts == int(abandoned)


def test_status_at_the_limit():
    taps = [gen_cases.tap_word(flags=rm.FLAG_AT_LIMIT), gen_cases.tap_word(flags=rm.FLAG_PAST_LIMIT), 0, 0]
    controller = handoff_controller(taps, 600)
    assert stalled_handoff(controller, [(50, 1000)])
    ops = [(rm.OP_NAMES[w >> 29], w >> 24 & 3) for w in controller.commands]
    assert ops == [("QUERY", 0), ("QUERY", 1)]
    assert (controller.counters.status_timeouts, controller.counters.drop_status) == (1, 1)

    # the delay follows the limit read as each command is taken, for the tap's first command only
    controller = handoff_controller(taps, 40)
    assert not controller.send(rm.OP_QUERY, 0, 0)["reject"]
    assert controller.dsp.delay == 40
    controller.send(rm.OP_QUERY, 0, 0)
    assert controller.dsp.delay == rm.ANSWER_CYCLES
    controller.status_limit = 900
    try:
        controller.send(rm.OP_QUERY, 0, 1)
    except rm.HandoffController.Abandon:
        pass
    else:
        raise AssertionError("a status one edge past the limit must abandon the handoff")
    assert controller.dsp.delay == 901 and controller.counters.status_timeouts == 1


# window handling
def block_with(writes, taps=None):
    block = rm.Block(rm.LaneDsp(taps))
    for address, data in writes:
        block.write(address, data)
    return block


def test_register_clamps():
    block = rm.Block()
    assert [block.read(a) for a in (rm.LANE_ENABLE, rm.WINDOW_LIMIT, rm.STATUS_LIMIT)] == [0xFF, 0x400, 0x800]
    assert [block.read(a) for a in range(rm.DROP_LENGTH, rm.STATUS_TIMEOUTS + 1)] == [0] * 7
    block = block_with([(rm.WINDOWS, 2), (rm.MAX_LAG, 600), (rm.SPAN, 0), (rm.GUARD, 13),
                        (rm.KEEP_FLOOR, 0x1FF), (rm.SEED, 0xFFFFABFF), (rm.LANE_ENABLE, 0x1A5),
                        (rm.WINDOW_LIMIT, 0x12345), (rm.STATUS_LIMIT, 0xFFFF0000)])
    assert block.read(rm.WINDOWS) == 4
    assert block.read(rm.MAX_LAG) == 512
    assert block.read(rm.SPAN) == 1
    assert block.read(rm.GUARD) == 5
    assert block.read(rm.KEEP_FLOOR) == 0x7F
    assert block.read(rm.SEED) == 0xAB3F
    assert block.read(rm.LANE_ENABLE) == 0xA5
    assert block.read(rm.WINDOW_LIMIT) == 0x2345
    assert block.read(rm.STATUS_LIMIT) == 0
    assert block.controller.status_limit == 0
    block.write(rm.WINDOWS, 2000)
    assert block.read(rm.WINDOWS) == 1024
    block.write(rm.WINDOWS, 0x1005)
    assert block.read(rm.WINDOWS) == 5
    block.write(rm.MAX_LAG, 3)
    assert block.read(rm.MAX_LAG) == 16
    assert block.read(rm.ID) == 0x52464531


def test_framing_and_lanes():
    rng = np.random.default_rng(8)
    windows = [random_window(rng) for _ in range(4)]
    block = block_with(gen_cases.setup_writes(control=1))
    block.send_window(rm.SHORT, 0, windows[0])
    block.send_window(rm.LONG, 0, windows[0])
    for symbols in windows[:3]:
        block.send_window(rm.GOOD, 0, symbols)
    assert block.request_lane == 0 and not block.reports
    block.send_window(rm.GOOD, 0, windows[3])
    assert block.request_lane == 1 and len(block.reports) == 1
    assert block.counters.drop_length == 2

    # other lanes are captured and dropped at load
    block.send_window(rm.GOOD, 0, windows[0])
    block.send_window(rm.GOOD, 2, windows[0])
    assert block.counters.drop_lane == 2
    assert block.request_lane == 1


def test_window_count_clamp_r8():
    rng = np.random.default_rng(9)
    windows = [random_window(rng) for _ in range(4)]
    block = block_with(gen_cases.setup_writes(windows=2, control=1))
    for symbols in windows:
        block.send_window(rm.GOOD, 0, symbols)
    assert len(block.reports) == 1
    assert block.reports[0].words() == rm.pick_peaks(
        rm.estimate_profile(windows, 256, TWIDDLES), 0, 12, 256, 3, 0x00004000).words()


def test_parameters_taken_at_estimate_start():
    rng = np.random.default_rng(10)
    windows = [random_window(rng) for _ in range(8)]
    block = block_with(gen_cases.setup_writes(control=1))
    block.send_window(rm.GOOD, 0, windows[0])
    block.write(rm.GUARD, 6)
    block.write(rm.MAX_LAG, 128)
    for symbols in windows[1:4]:
        block.send_window(rm.GOOD, 0, symbols)
    for symbols in windows[4:]:
        block.send_window(rm.GOOD, 1, symbols)
    first, second = block.estimates
    assert (first.params.guard, first.params.max_lag) == (3, 256)
    assert (second.params.guard, second.params.max_lag) == (6, 128)


def test_windows_taken_at_first_good_window():
    rng = np.random.default_rng(11)
    windows = [random_window(rng) for _ in range(11)]
    block = block_with(gen_cases.setup_writes(control=1))
    block.write(rm.WINDOWS, 5)
    block.send_window(rm.GOOD, 0, windows[0])
    block.write(rm.WINDOWS, 6)
    for symbols in windows[1:5]:
        block.send_window(rm.GOOD, 0, symbols)
    assert block.request_lane == 1
    for symbols in windows[5:]:
        block.send_window(rm.GOOD, 1, symbols)
    assert [len(e.windows) for e in block.estimates] == [5, 6]


def test_parameters_taken_at_first_own_window():
    rng = np.random.default_rng(14)
    windows = [random_window(rng) for _ in range(5)]
    block = block_with(gen_cases.setup_writes(control=1))
    block.send_window(rm.GOOD, 3, windows[0])
    assert block.counters.drop_lane == 1 and block.current is None
    block.write(rm.GUARD, 6)
    for symbols in windows[1:]:
        block.send_window(rm.GOOD, 0, symbols)
    assert block.estimates[0].params.guard == 6


def test_enable_keeps_collection():
    rng = np.random.default_rng(15)
    windows = [random_window(rng) for _ in range(10)]
    block = block_with(gen_cases.setup_writes(control=1))
    for symbols in windows[:2]:
        block.send_window(rm.GOOD, 0, symbols)
    block.write(rm.CONTROL, 0)
    block.write(rm.WINDOWS, 6)
    block.write(rm.CONTROL, 1)
    for symbols in windows[2:4]:
        block.send_window(rm.GOOD, 0, symbols)
    assert block.request_lane == 1
    for symbols in windows[4:]:
        block.send_window(rm.GOOD, 1, symbols)
    assert [len(e.windows) for e in block.estimates] == [4, 6]
    assert block.request_lane == 2


def send_estimate(block, lane, windows, kind=rm.GOOD):
    block.send_window(kind, lane, windows[0])
    for symbols in windows[1:]:
        block.send_window(rm.GOOD, lane, symbols)


def test_lane_order_with_mask():
    rng = np.random.default_rng(17)
    windows = [random_window(rng) for _ in range(4)]
    block = block_with(gen_cases.setup_writes(lane_enable=0b10100101, control=1))
    order = []
    for _ in range(5):
        order.append(block.request_lane)
        send_estimate(block, block.request_lane, windows)
    assert order == [0, 2, 5, 7, 0]
    assert [r.lane for r in block.reports] == order

    # a disabled lane is collected by nobody and dropped at load
    block.send_window(rm.GOOD, 1, windows[0])
    assert block.counters.drop_lane == 1 and block.request_lane == 2 and block.collected == 0

    # the only enabled lane follows itself
    block = block_with(gen_cases.setup_writes(lane_enable=0x08, control=1))
    assert block.request_lane == 3 and block.estimate_lane == 3
    send_estimate(block, 3, windows)
    assert block.request_lane == 3 and [r.lane for r in block.reports] == [3]


def test_lane_disabled_while_collected():
    rng = np.random.default_rng(18)
    windows = [random_window(rng) for _ in range(4)]

    # a collection with no window moves on at once
    block = block_with(gen_cases.setup_writes(control=1))
    block.write(rm.LANE_ENABLE, 0xFE)
    assert (block.request_lane, block.estimate_lane) == (1, 1)

    # an estimate waiting for a window is given up without a count
    block = block_with(gen_cases.setup_writes(control=1))
    for symbols in windows[:2]:
        block.send_window(rm.GOOD, 0, symbols)
    block.write(rm.LANE_ENABLE, 0xFA)
    assert (block.request_lane, block.estimate_lane, block.current) == (1, 1, None)
    assert block.counters.window_timeouts == 0
    block.send_window(rm.GOOD, 0, windows[2])
    assert block.counters.drop_lane == 1
    send_estimate(block, 1, windows)
    assert [r.lane for r in block.reports] == [1] and block.request_lane == 3

    # a lane that stays enabled finishes
    block = block_with(gen_cases.setup_writes(control=1))
    block.send_window(rm.GOOD, 0, windows[0])
    block.write(rm.LANE_ENABLE, 0xFD)
    send_estimate(block, 0, windows[1:])
    assert [r.lane for r in block.reports] == [0] and block.request_lane == 2


def test_lane_mask_ends_the_collection():
    rng = np.random.default_rng(21)
    windows = [random_window(rng) for _ in range(6)]

    # the collection moves on at once while the loader still works on the lane before
    block = block_with(gen_cases.setup_writes(control=1))
    for symbols in windows[:4]:
        block.send_window(rm.GOOD, 0, symbols)
    block.defer_loads()
    block.send_window(rm.GOOD, 1, windows[4])
    block.write(rm.LANE_ENABLE, 0xFD)
    assert (block.request_lane, block.estimate_lane, block.collected) == (2, 2, 0)
    block.resume_loads()
    assert block.counters.drop_lane == 1 and block.counters.window_timeouts == 0

    # a lane disabled ahead of the loader ends its own collection only
    block = block_with(gen_cases.setup_writes(control=1))
    block.send_window(rm.GOOD, 0, windows[0])
    block.write(rm.LANE_ENABLE, 0xFE)
    assert (block.request_lane, block.estimate_lane) == (1, 1)
    block = block_with(gen_cases.setup_writes(control=1))
    for symbols in windows[:2]:
        block.send_window(rm.GOOD, 0, symbols)
    block.defer_loads()
    for symbols in windows[2:4]:
        block.send_window(rm.GOOD, 0, symbols)
    block.write(rm.LANE_ENABLE, 0xFD)
    assert (block.request_lane, block.estimate_lane) == (2, 0)
    assert block.requests == [0, 1, 2]
    block.resume_loads()
    assert [r.lane for r in block.reports] == [0] and block.estimate_lane == 2


def test_no_lane_enabled():
    rng = np.random.default_rng(22)
    windows = [random_window(rng) for _ in range(9)]
    block = block_with(gen_cases.setup_writes(control=1))
    for symbols in windows[:4]:
        block.send_window(rm.GOOD, 0, symbols)
    block.send_window(rm.GOOD, 1, windows[4])

    # everything holds, and every window is dropped, also one of the lane held
    block.write(rm.LANE_ENABLE, 0x00)
    assert (block.request_lane, block.estimate_lane, block.current) == (1, 1, None)
    block.send_window(rm.GOOD, 1, windows[5])
    block.send_window(rm.GOOD, 2, windows[6])
    assert block.counters.drop_lane == 2 and block.collected == 0
    assert block.counters.window_timeouts == 0

    # the collection goes on from the held lane when it is enabled, else from the next one
    block.write(rm.LANE_ENABLE, 0xFC)
    assert (block.request_lane, block.estimate_lane) == (2, 2)
    block.write(rm.LANE_ENABLE, 0x00)
    block.write(rm.LANE_ENABLE, 0xFF)
    assert (block.request_lane, block.estimate_lane) == (2, 2)
    assert block.requests == [0, 1, 2]
    for symbols in windows[5:9]:
        block.send_window(rm.GOOD, 2, symbols)
    assert [r.lane for r in block.reports] == [0, 2]
    assert [len(e.windows) for e in block.estimates] == [4, 4]


def test_window_time_out():
    rng = np.random.default_rng(19)
    windows = [random_window(rng) for _ in range(4)]
    block = block_with(gen_cases.setup_writes(lane_enable=0x0B, window_limit=8, control=1))
    send_estimate(block, 0, windows)
    for symbols in windows[:2]:
        block.send_window(rm.GOOD, 1, symbols)

    # lane 1 is given up, lane 2 is skipped, and lane 3 starts a new collection
    block.send_window(rm.WAIT, 3, windows[0])
    assert block.counters.window_timeouts == 1 and block.collected == 1
    send_estimate(block, 3, windows[1:])
    assert [r.lane for r in block.reports] == [0, 3] and block.request_lane == 0

    # a held window that is already requested waits for nothing
    send_estimate(block, 0, windows, rm.WAIT)
    assert block.counters.window_timeouts == 1
    assert [r.lane for r in block.reports] == [0, 3, 0]

    # lanes 1 and 3 each time out on the way back to lane 0
    assert block.request_lane == 1
    send_estimate(block, 0, windows, rm.WAIT)
    assert block.counters.window_timeouts == 3
    assert [r.lane for r in block.reports] == [0, 3, 0, 0]
    assert [len(e.windows) for e in block.estimates] == [4] * 4


def test_status_after_abandonment():
    rng = np.random.default_rng(23)
    windows = [random_window(rng) for _ in range(5)]

    # a time-out before the first window shows the lane that snap_req_lane named
    block = block_with(gen_cases.setup_writes(lane_enable=0xA0, window_limit=2, control=1))
    send_estimate(block, 5, windows[:4])
    assert block.request_lane == 7 and block.read(rm.STATUS) == 0x0001000A
    block.abandon(counted=True)
    assert block.request_lane == 5 and block.read(rm.STATUS) == 0x0001000F
    block.send_window(rm.GOOD, 5, windows[4])
    assert block.read(rm.STATUS) == 0x0001000B

    # so does a disable while the estimate waits for its first window, without a count
    block = block_with(gen_cases.setup_writes(lane_enable=0xA0, control=1))
    send_estimate(block, 5, windows[:4])
    block.write(rm.LANE_ENABLE, 0x20)
    assert block.read(rm.STATUS) == 0x0001000F and block.counters.window_timeouts == 0

    # an estimate abandoned after a window keeps its lane, until a report of the next one
    block = block_with(gen_cases.setup_writes(lane_enable=0x03, control=1))
    block.send_window(rm.GOOD, 0, windows[0])
    block.write(rm.LANE_ENABLE, 0x02)
    assert block.read(rm.STATUS) == 0x00000001
    send_estimate(block, 1, windows[1:5])
    assert block.read(rm.STATUS) == 0x00010002


def test_next_estimate_takes_the_collection_lane():
    rng = np.random.default_rng(24)
    windows = [random_window(rng) for _ in range(8)]

    # a lane enabled between the last capture and the last load of lane 1's estimate waits its turn
    block = block_with(gen_cases.setup_writes(lane_enable=0x02, window_limit=0, control=1))
    send_estimate(block, 1, windows[:2])
    block.defer_loads()
    send_estimate(block, 1, windows[2:4])
    block.write(rm.LANE_ENABLE, 0x12)
    block.resume_loads()
    assert (block.request_lane, block.estimate_lane) == (1, 1)
    send_estimate(block, 1, windows[4:8])
    assert [r.lane for r in block.reports] == [1, 1] and block.request_lane == 4

    # after a cleared mask the next estimate goes on from the lane that snap_req_lane held
    block = block_with(gen_cases.setup_writes(lane_enable=0x03, window_limit=0, control=1))
    send_estimate(block, 0, windows[:2])
    block.defer_loads()
    send_estimate(block, 0, windows[2:4])
    block.write(rm.LANE_ENABLE, 0x00)
    block.resume_loads()
    assert (block.request_lane, block.estimate_lane) == (1, 1) and block.counters.drop_lane == 2
    block.write(rm.LANE_ENABLE, 0x03)
    send_estimate(block, 1, windows[4:8])
    assert [r.lane for r in block.reports] == [1] and block.counters.drop_lane == 2

    # an estimate abandoned behind a collection that has moved on leaves that collection's count
    block = block_with(gen_cases.setup_writes(lane_enable=0x07, window_limit=0, control=1))
    send_estimate(block, 0, windows[:2])
    block.defer_loads()
    send_estimate(block, 0, windows[2:4])
    block.send_window(rm.GOOD, 1, windows[4])
    block.write(rm.LANE_ENABLE, 0x06)
    block.resume_loads()
    assert (block.request_lane, block.collected) == (1, 1)
    send_estimate(block, 1, windows[5:8])
    assert [r.lane for r in block.reports] == [1] and block.request_lane == 2


def test_lane_pulse_during_an_estimate():
    rng = np.random.default_rng(25)
    windows = [random_window(rng) for _ in range(8)]

    # a pulse that ends before the request still gives the estimate up there, without a count
    block = block_with(gen_cases.setup_writes(lane_enable=0x03, window_limit=0, control=1))
    send_estimate(block, 0, windows[:2])
    block.defer_loads()
    block.write(rm.LANE_ENABLE, 0x02)
    block.write(rm.LANE_ENABLE, 0x03)
    assert block.current is not None and block.request_lane == 1
    block.resume_loads()
    assert block.current is None and block.estimate_lane == 1 and block.read(rm.STATUS) == 0x00000001
    assert block.counters.window_timeouts == 0

    # the collection that the pulse moved on gives the next estimate, with nothing dropped
    send_estimate(block, 1, windows[2:6])
    send_estimate(block, 0, windows[:4])
    assert [r.lane for r in block.reports] == [1, 0] and block.requests == [0, 1, 0, 1]
    assert block.counters.drop_lane == 0

    # a window of the next collection behind the pulse goes to the next estimate
    block = block_with(gen_cases.setup_writes(lane_enable=0x03, window_limit=0, control=1))
    send_estimate(block, 0, windows[:2])
    block.defer_loads()
    block.write(rm.LANE_ENABLE, 0x02)
    block.write(rm.LANE_ENABLE, 0x03)
    block.send_window(rm.GOOD, 1, windows[2])
    block.resume_loads()
    assert block.read(rm.STATUS) == 0x00000003 and block.counters.drop_lane == 0

    # windows captured before the pulse are dropped, and the estimate gives up although they wait
    for rules, lanes, dropped in ((rm.Block, [1], 2), (gen_cases.WaitingMark, [0, 1], 0)):
        block = rules(rm.LaneDsp())
        for address, data in gen_cases.setup_writes(lane_enable=0x03, window_limit=0, control=1):
            block.write(address, data)
        send_estimate(block, 0, windows[:2])
        block.defer_loads()
        send_estimate(block, 0, windows[2:4])
        block.write(rm.LANE_ENABLE, 0x02)
        block.write(rm.LANE_ENABLE, 0x03)
        block.resume_loads()
        send_estimate(block, 1, windows[4:8])
        assert [r.lane for r in block.reports] == lanes and block.counters.drop_lane == dropped, rules.__name__
        assert block.counters.window_timeouts == 0

    # without the mark the estimate outlives the pulse and lane 1's windows are dropped at load
    block = gen_cases.UnmarkedLanes(rm.LaneDsp())
    for address, data in gen_cases.setup_writes(lane_enable=0x03, window_limit=0, control=1):
        block.write(address, data)
    send_estimate(block, 0, windows[:2])
    block.defer_loads()
    block.write(rm.LANE_ENABLE, 0x02)
    block.write(rm.LANE_ENABLE, 0x03)
    block.resume_loads()
    send_estimate(block, 1, windows[2:6])
    assert block.estimate_lane == 0 and block.counters.drop_lane == 4 and block.reports == []


def test_single_lane_pulse_with_windows_captured():
    rng = np.random.default_rng(26)
    before = [random_window(rng, ((46, 2.2), (128, -1.7))) for _ in range(3)]
    after = [random_window(rng, ((73, -2.0), (185, 1.6))) for _ in range(8)]
    setup = gen_cases.setup_writes(lane_enable=0x01, window_limit=0, control=1)
    alone = block_with(setup)
    send_estimate(alone, 0, after)

    # the estimate has one window and two wait when the lane is pulsed, and the banks fill again
    outcomes = {}
    for rules in (rm.Block, gen_cases.WaitingMark, gen_cases.UnmarkedLanes):
        block = rules(rm.LaneDsp())
        for address, data in setup:
            block.write(address, data)
        block.send_window(rm.GOOD, 0, before[0])
        block.defer_loads()
        send_estimate(block, 0, before[1:])
        block.write(rm.LANE_ENABLE, 0x00)
        assert (block.request_lane, block.collected) == (0, 0)
        block.write(rm.LANE_ENABLE, 0x01)
        send_estimate(block, 0, after[:2])
        block.resume_loads()
        send_estimate(block, 0, after[2:])
        outcomes[rules] = block

    # only the windows after the pulse reach a report
    block = outcomes[rm.Block]
    assert [r.words() for r in block.reports] == [r.words() for r in alone.reports]
    assert block.counters.drop_lane == 2 and block.counters.window_timeouts == 0
    assert block.read(rm.STATUS) == 0x00020000

    # the rules before mix the two collections
    for rules in (gen_cases.WaitingMark, gen_cases.UnmarkedLanes):
        old = outcomes[rules]
        assert old.counters.drop_lane == 0 and old.reports[0].words() != alone.reports[0].words()
        assert old.read(rm.STATUS) == 0x00020001


def send_named(block, windows, count):
    # a lane DSP that sends the lane that snap_req_lane names
    for index in range(count):
        block.send_window(rm.GOOD, block.request_lane, windows[index % len(windows)])


def test_lane_mask_pulse_at_eight_windows():
    rng = np.random.default_rng(27)
    windows = [random_window(rng) for _ in range(8)]
    setup = gen_cases.setup_writes(windows=8, lane_enable=0x03, window_limit=0, control=1)

    # LANE_ENABLE 0 for 300 cycles while lane 0's estimate has loaded three windows and two wait. The
    # block gives the estimate up at its next request, while the banks still hold those two. Under the
    # mark at the wait it goes on, and the lane DSP refills the banks before every request.
    outcomes = {}
    for rules, refill in ((rm.Block, 0), (gen_cases.WaitingMark, 3)):
        block = rules(rm.LaneDsp())
        for address, data in setup:
            block.write(address, data)
        send_named(block, windows, 3)
        block.defer_loads()
        send_named(block, windows, 2)
        block.write(rm.LANE_ENABLE, 0x00)
        block.write(rm.LANE_ENABLE, 0x03)
        assert (block.request_lane, block.collected) == (0, 0)
        send_named(block, windows, refill)
        block.resume_loads()
        send_named(block, windows, 40 - refill)
        outcomes[rules] = block

    # Both lanes keep getting their estimates and only the two windows from before the pulse are dropped.
    # The abandonment leaves lane 0's new collection, which gives the next estimate.
    block = outcomes[rm.Block]
    assert [r.lane for r in block.reports] == [0, 1, 0, 1, 0]
    assert block.counters.drop_lane == 2 and block.counters.window_timeouts == 0

    # under the mark at the wait lane 0's estimates straddle its collections and lane 1 gets none
    old = outcomes[gen_cases.WaitingMark]
    assert 1 not in [r.lane for r in old.reports] and old.counters.drop_lane >= 16

    # with a bank free at the pulse, a lane 0 window captured before the request starts the next estimate
    block = block_with(setup)
    send_named(block, windows, 3)
    block.defer_loads()
    send_named(block, windows, 1)
    block.write(rm.LANE_ENABLE, 0x00)
    block.write(rm.LANE_ENABLE, 0x03)
    send_named(block, windows, 1)
    block.resume_loads()
    assert (block.request_lane, block.collected) == (0, 1) and block.counters.drop_lane == 1
    assert len(block.current.windows) == 1


def test_abandonment_for_a_disable_keeps_the_collection():
    rng = np.random.default_rng(28)
    windows = [random_window(rng) for _ in range(5)]

    # LANE_ENABLE 0 for a moment while lane 0's estimate works on its first window, and one lane 0 window
    # captured after the pulse and before the estimate asks for its second
    outcomes = {}
    for rules, lanes in ((rm.Block, 0x03), (gen_cases.DisableMoves, 0x03), (rm.Block, 0x01),
                         (gen_cases.DisableMoves, 0x01)):
        block = rules(rm.LaneDsp())
        for address, data in gen_cases.setup_writes(lane_enable=lanes, window_limit=0, control=1):
            block.write(address, data)
        block.send_window(rm.GOOD, 0, windows[0])
        block.defer_loads()
        block.write(rm.LANE_ENABLE, 0x00)
        block.write(rm.LANE_ENABLE, lanes)
        block.send_window(rm.GOOD, 0, windows[1])
        assert (block.request_lane, block.collected, block.lane_disabled) == (0, 1, True)
        block.resume_loads()
        outcomes[rules, lanes] = block

    # the abandonment leaves the new collection alone, and its window starts the next estimate
    block = outcomes[rm.Block, 0x03]
    assert (block.request_lane, block.collected, block.estimate_lane) == (0, 1, 0)
    assert len(block.current.windows) == 1 and block.read(rm.STATUS) == 0x00000001
    assert block.counters.drop_lane == 0 and block.counters.window_timeouts == 0
    send_estimate(block, 0, windows[2:5])
    assert [r.lane for r in block.reports] == [0] and block.requests == [0, 1]
    alone = block_with(gen_cases.setup_writes(lane_enable=0x03, window_limit=0, control=1))
    send_estimate(alone, 0, windows[1:5])
    assert block.reports[0].words() == alone.reports[0].words()

    # the rule before moved the collection to lane 1 and dropped the window at load
    old = outcomes[gen_cases.DisableMoves, 0x03]
    assert (old.request_lane, old.collected, old.estimate_lane, old.current) == (1, 0, 1, None)
    assert old.counters.drop_lane == 1

    # With lane 0 alone the rule before loaded the window but restarted the count, so the estimates ran
    # one window behind the collections.
    for rules, collected in ((rm.Block, 0), (gen_cases.DisableMoves, 3)):
        block = outcomes[rules, 0x01]
        send_estimate(block, 0, windows[2:5])
        assert [r.lane for r in block.reports] == [0] and block.counters.drop_lane == 0
        assert (block.request_lane, block.collected) == (0, collected), rules.__name__


def test_pulse_cases_refuse_the_rules_before():
    seeds = {name: seed for name, _, seed in gen_cases.RUNS}
    kept = rm.Block
    try:
        for rules in (gen_cases.WaitingMark, gen_cases.UnmarkedLanes):
            rm.Block = rules
            for name in ("lane_pulse", "single_pulse"):
                with pytest.raises(gen_cases.CaseError, match=name):
                    getattr(gen_cases, f"run_{name}")(np.random.default_rng(seeds[name]))
    finally:
        rm.Block = kept


def test_blip_case_refuses_the_rule_before():
    seed = {name: seed for name, _, seed in gen_cases.RUNS}["lane_blip"]
    kept = rm.Block
    rm.Block = gen_cases.DisableMoves
    try:
        with pytest.raises(gen_cases.CaseError, match="lane_blip"):
            gen_cases.run_lane_blip(np.random.default_rng(seed))
    finally:
        rm.Block = kept


def test_lane_cases_refuse_older_rules():
    # the generator stops when the model chooses lanes and shows STATUS by the rules before
    seeds = {name: seed for name, _, seed in gen_cases.RUNS}
    kept = rm.Block
    rm.Block = gen_cases.LoaderLanes
    try:
        for name in ("abandon_timeout", "abandon_disable", "lane_added", "lanes_restored"):
            with pytest.raises(gen_cases.CaseError, match=name):
                getattr(gen_cases, f"run_{name}")(np.random.default_rng(seeds[name]))
    finally:
        rm.Block = kept


def test_window_wait_that_never_ends():
    rng = np.random.default_rng(20)
    symbols = random_window(rng)
    for writes in (gen_cases.setup_writes(lane_enable=0x0B, control=1),
                   gen_cases.setup_writes(window_limit=0, control=1),
                   gen_cases.setup_writes(control=2)):
        block = block_with(writes)
        try:
            block.send_window(rm.WAIT, 2, symbols)
        except ValueError:
            continue
        raise AssertionError(f"the wait must never end under {writes}")


def test_handoff_after_empty_report():
    rng = np.random.default_rng(16)
    taps = [0, gen_cases.tap_word(rm.FROZEN, 6, 33), 0, 0]
    block = block_with(gen_cases.setup_writes(span=600), taps + [0] * 28)
    for _ in range(4):
        block.send_window(rm.GOOD, 0, random_window(rng))
    assert block.reports[0].peaks == [] and block.reports[0].candidates == 0
    ops = [(rm.OP_NAMES[w >> 29], w >> 24 & 3) for w in block.commands]
    assert ops == [("QUERY", t) for t in range(4)] + [("RELEASE", 1)]


def test_handoff_off_sends_nothing():
    rng = np.random.default_rng(12)
    block = block_with(gen_cases.setup_writes(control=1))
    for _ in range(4):
        block.send_window(rm.GOOD, 0, random_window(rng))
    assert len(block.reports) == 1 and block.commands == []


# generated cases
def test_cases_are_current():
    committed = Path(__file__).resolve().parent.parent / "tests" / "cases"
    with tempfile.TemporaryDirectory() as folder:
        gen_cases.main(["--out", folder])
        fresh = Path(folder)
        names = sorted(p.relative_to(fresh) for p in fresh.rglob("*.hex"))
        assert names == sorted(p.relative_to(committed) for p in committed.rglob("*.hex"))
        for name in names:
            assert filecmp.cmp(fresh / name, committed / name, shallow=False), str(name)


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def replay_phase(block, folder, suffix, live=()):
    setup = read_hex(folder / f"setup{suffix}.hex")
    assert setup[-1] == 0xFFFFFFFFFFFF and setup[-2] >> 32 == rm.CONTROL
    for line in setup[:-1]:
        block.write(line >> 32, line & 0xFFFFFFFF)
    if folder.name == "handoff":
        block.offer_status(0xA0000000)
        block.controller.inject = {8: [gen_cases.wrong_tag]}

    beats = read_hex(folder / f"windows{suffix}.hex")
    kinds = read_hex(folder / f"lanes{suffix}.hex")
    assert len(beats) == 32 * len(kinds)
    for index, kind in enumerate(kinds):
        if index == 2:
            for line in live:
                block.write(line >> 32, line & 0xFFFFFFFF)
        symbols = [beats[32 * index + n // 32] >> (8 * (n % 32)) & 0xFF for n in range(rm.N)]
        block.send_window(kind >> 4, kind & 15, np.array(symbols, dtype=np.int64))

    expect = read_hex(folder / f"expect{suffix}.hex")
    reports = [w for r in block.reports for w in r.words()][:len(expect)]
    assert reports == expect, folder.name + suffix
    counters = read_hex(folder / f"counters{suffix}.hex")
    assert len(counters) == 8, folder.name + suffix
    commands = [w & ~(7 << 21) for w in block.commands][:counters[7]]
    assert commands == read_hex(folder / f"commands{suffix}.hex")[:counters[7]], folder.name + suffix
    assert block.counters.values() == counters[:7], folder.name + suffix


def test_case_files_replay():
    # decode the files as the testbench reads them and run the model again
    cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
    twiddle = read_hex(cases / "twiddle.hex")
    assert twiddle == rm.twiddle_words()
    # Runs with steps or sweeps act between windows, which the files alone do not say.
    folders = sorted(p for p in cases.iterdir() if p.is_dir())
    assert len(folders) == 42
    folders = [p for p in folders if not (p / "steps.hex").exists() and p.name not in ("disable_edge", "enable_edge")]
    assert len(folders) == 22
    for folder in folders:
        dsp = rm.LaneDsp(read_hex(folder / "taps.hex"))
        live = read_hex(folder / "live.hex")[:-1] if (folder / "live.hex").exists() else []
        block = rm.Block(dsp, twiddle)
        if not (folder / "setup_2.hex").exists():
            replay_phase(block, folder, "", live)
            continue

        # cut phase one after its last command and offer the withheld answer in phase two
        block.controller.limit = read_hex(folder / "counters.hex")[7]
        replay_phase(block, folder, "")
        block = rm.Block(dsp, twiddle)
        block.offer_status(dsp.last_status)
        replay_phase(block, folder, "_2")


def main():
    tests = [(name, item) for name, item in globals().items()
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}", flush=True)
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}", flush=True)
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
