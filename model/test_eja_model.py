"""Unit and behaviour tests of the EJA reference model against the specification."""

import filecmp
import os
import random
import shutil

import pytest

import eja_cases as rc
import eja_model as em
import make_cases as mc
from eja_model import Apply, Averager, EjaModel, Settings
from stimulus import prbs13q, sampling_offsets

CASES = ("small", "workload", "lms", "patterns", "short_pattern", "record_end", "rounding")
RELEASE_CASES = [(name, release) for release in em.RELEASES for name in mc.cases_of(release)]
PASS_THROUGH = Settings(ctle_table=((64, 0, 0, 0),) * 16, thresholds=(-64, 0, 64), freeze=True)


def run(samples, lanes=8, applies=(), **changes):
    return EjaModel(lanes).run_record(list(samples), PASS_THROUGH.with_changes(**changes), applies)


# Number formats

def test_round6_ties_go_up_and_sat8_clips():
    assert [em.round6(s) for s in (32, -32, 96, -96, 31, -33)] == [1, 0, 2, -1, 0, -1]
    assert [em.sat8(x) for x in (128, 127, -128, -129)] == [127, 127, -128, -128]
    assert em.sat16(40000) == 32767 and em.sat24(-(1 << 24)) == -(1 << 23)


# Resampler

def test_resampler_rule_gives_the_specified_table():
    assert em.resampler_table() == em.RESAMPLER_TABLE
    assert all(sum(row) == 64 for row in em.RESAMPLER_TABLE)


def test_resampler_table_check_notices_a_wrong_entry(monkeypatch):
    table = list(em.RESAMPLER_TABLE)
    table[8] = (-3, 52, 17, -2)
    monkeypatch.setattr(em, "RESAMPLER_TABLE", tuple(table))
    with pytest.raises(AssertionError):
        em.resampler_table()


@pytest.mark.parametrize("phase, lane, window, expected", [
    # mu 0 passes x[m]
    (0, 1, (9, -7, 33, 4), -7),
    # mu 16: -4*10 + 36*20 + 36*30 - 4*40 = 1600, round6 gives 25
    (16 << 18, 1, (10, 20, 30, 40), 25),
    # mu 1: 2*16 = 32 is a tie and rounds up to 1, -32 rounds up to 0
    (1 << 18, 1, (0, 0, 16, 0), 1),
    (1 << 18, 1, (0, 0, -16, 0), 0),
    # mu 8 saturates: 384 + 6477 + 2286 + 256 = 9403
    (8 << 18, 1, (-128, 127, 127, -128), 127),
    (8 << 18, 1, (127, -128, -128, 127), -128),
    # s = 1 moves the window on by one sample: lane 1 uses x[2..5]
    (1 << 23 | 5 << 18, 1, (8, 64, -64, 8), -3 * 8 + 58 * 64 - 11 * 64 - 2 * 8 + 32 >> 6),
])
def test_resampler_examples(phase, lane, window, expected):
    offset = phase >> 23
    m = 2 * lane + offset
    samples = [0] * 16
    samples[m - 1:m + 3] = window
    group = run(samples, phase_init=phase).groups[0]
    assert group.window[lane] == tuple(window)
    assert group.y[lane] == expected


# CTLE and FFE

def test_ctle_ties_and_saturation():
    table = ((64, 32, 0, 0), (127, 127, 127, 127)) + ((64, 0, 0, 0),) * 14
    samples = [0] * 16
    samples[0:8] = [1, 0, 1, 0, -1, 0, -1, 0]
    group = run(samples, ctle_table=table, ctle_select=0).groups[0]
    # 64 + 32 = 96 rounds to 2, -64 + 32 = -32 to 0 and -96 to -1
    assert group.y[:4] == [1, 1, -1, -1]
    assert group.z[:4] == [1, 2, 0, -1]

    samples[0:12] = [100, 0, 100, 0, -100, 0, -100, 0, -100, 0, -100, 0]
    group = run(samples, ctle_table=table, ctle_select=1).groups[0]
    assert group.z[:6] == [127, 127, 127, 0, -128, -128]


def test_ffe_ties_saturation_and_look_ahead():
    samples = [0] * 32
    samples[0:8] = [1, 0, -1, 0, 100, 0, -100, 0]
    half = (0, 0, 0, 32, 0, 0, 0, 0, 0, 0)
    group = run(samples, ffe_taps=half).groups[0]
    assert group.v[:4] == [1, 0, 50, -50]
    loud = (0, 0, 0, 127, 0, 0, 0, 0, 0, 0)
    group = run(samples, ffe_taps=loud).groups[0]
    assert group.v[:4] == [2, -2, 127, -128]

    # tap 0 of lane 5 sees z of lane 0 of the next group
    samples = [0] * 32
    samples[16] = 64
    early = (64, 0, 0, 0, 0, 0, 0, 0, 0, 0)
    group = run(samples, ffe_taps=early).groups[0]
    assert group.v == [0, 0, 0, 0, 0, 64, 0, 0]


def test_last_group_uses_drain_for_look_ahead():
    samples = [random.Random(2).randint(-50, 50) for _ in range(48)]
    trace = run(samples, ctle_table=((64, 64, 0, 0),) * 16, ffe_taps=(64, 32, 16, 64, 0, 0, 0, 0, 0, 0))
    drain = trace.drain
    assert drain.drain and drain.y == [0] * 8
    last = trace.groups[-1]
    assert drain.z[0] == em.sat8(em.round6(64 * last.y[7]))
    z = [value for group in trace.groups + [drain] for value in group.z]
    base = last.index * 8
    for lane in range(8):
        k = base + lane
        expected = em.sat8(em.round6(sum(last.taps[i] * z[k + 3 - i] for i in range(10) if k + 3 - i >= 0)))
        assert last.v[lane] == expected


# DFE

def test_thresholds_count_when_met_exactly():
    samples = [0] * 16
    samples[0:16:2] = [64, 63, 0, -1, -64, -65, 127, -128]
    group = run(samples).groups[0]
    assert group.u == [64, 63, 0, -1, -64, -65, 127, -128]
    assert group.a == [3, 2, 2, 1, 1, 0, 3, 0]


def test_speculative_select_equals_direct_evaluation():
    generator = random.Random(5)
    for _ in range(20):
        samples = [generator.randint(-128, 127) for _ in range(64)]
        b = generator.randint(-128, 127)
        thresholds = tuple(generator.randint(-128, 127) for _ in range(3))
        trace = run(samples, dfe_tap=b, thresholds=thresholds)
        previous = 0
        for group in trace.groups:
            candidates = [
                [sum(group.v[lane] - b * em.lvl(p) >= t for t in thresholds) for p in range(4)]
                for lane in range(8)
            ]
            for lane in range(8):
                previous = candidates[lane][previous]
                assert group.a[lane] == previous


# Timing detector, loop and pointer

def test_detector_and_timing_error():
    samples = [0] * 16
    samples[0:8] = [96, 0, -32, 0, 32, 0, -96, 0]
    group = run(samples).groups[0]
    assert group.a[:4] == [3, 1, 2, 0]
    # e[k] = z[k] lvl(a[k-1]) - z[k-1] lvl(a[k]) with a[-1] = 0 and z[-1] = 0
    assert group.e[:4] == [96 * -3, -32 * 3 - 96 * -1, 32 * -1 - -32 * 1, -96 * 1 - 32 * -3]
    # reset weights: 256 for a transition, so te = e here
    assert group.te[:4] == [-128, 0, 0, 0]
    assert em.timing_error(-288, 128) == -128
    cases = ((1, 128), (-1, 128), (1, 4095), (-1, 4095), (7, 4095), (768, 4095), (-768, 4095), (3, 0), (-5, 4095))
    assert [em.timing_error(e, w) for e, w in cases] == [1, 0, 16, -16, 112, 127, -128, 0, -80]


def test_loop_step_clamps_and_saturates():
    settings = Settings(kp=15, ki=15, kp_enable=True, ki_enable=True)
    phase, freq, prop, carry = em.loop_step(100, 0, 6144, settings)
    assert prop == 6144 << 15 and freq == (1 << 23) - 1
    assert carry == 1 and phase == 100 + (1 << 24) - 1 - (1 << 24)
    phase, freq, prop, carry = em.loop_step(0, 0, -6144, settings)
    assert freq == -(1 << 23) and carry == -1 and phase == 1
    off = Settings(kp=3, ki=3)
    assert em.loop_step(5, -7, 1000, off) == (em.PHASE_MODULUS - 2, -7, 0, -1)


@pytest.mark.parametrize("freq", [1 << 22, -(1 << 21) - 12345, 3_000_000])
def test_phase_and_pointer_recurrence(freq):
    phase_init = 0x9ABCDE
    trace = run([7] * 16 * 60, phase_init=phase_init, freq_init=freq)
    for group in trace.groups:
        g = group.index
        steps = max(0, g - 11)
        total = phase_init + steps * freq
        assert group.phase == total % em.PHASE_MODULUS
        assert group.pointer == 16 * g + 2 * (total // em.PHASE_MODULUS)
        assert group.offset == group.phase >> 23 and group.mu == group.phase >> 18 & 31


def test_loop_delay_is_twelve_groups():
    trace = run([0] * 16 * 30, phase_init=5, kp=0, kp_enable=True)
    for group in trace.groups[12:]:
        assert group.phase == trace.groups[group.index - 12].phase_after


# Records

@pytest.mark.parametrize("beats, phase, freq, groups, mask", [
    (1, 0, 0, 1, 0x7F),
    (3, 0, 0, 3, 0x7F),
    # a carry after group 0 moves every later group on by two samples
    (14, (1 << 24) - 1, 1, 14, 0x3F),
    # a borrow: E - P = 17, all eight lanes hold symbols in the last group
    (14, 0, -1, 14, 0xFF),
])
def test_last_group_rule_and_mask(beats, phase, freq, groups, mask):
    trace = run([3] * 16 * beats, phase_init=phase, freq_init=freq)
    assert len(trace.groups) == groups
    assert [group.last for group in trace.groups] == [False] * (groups - 1) + [True]
    assert trace.groups[-1].mask == mask
    assert all(group.mask == 0xFF for group in trace.groups[:-1])
    assert trace.symbol_count == 8 * (groups - 1) + bin(mask).count("1")
    last = trace.groups[-1]
    assert last.output_word >> 88 == 1 and last.tuser == mask
    assert last.tdata & ~sum(0x3 << 2 * j | 0xFF << 16 + 8 * j for j in range(8) if mask >> j & 1) == 0


@pytest.mark.parametrize("lanes", [6, 7])
def test_fewer_lanes(lanes):
    trace = run([random.Random(lanes).randint(-90, 90) for _ in range(16 * 20)], lanes=lanes)
    assert all(group.lanes == lanes for group in trace.groups)
    for group in trace.groups[1:]:
        assert group.pointer == 2 * lanes * group.index
    last = trace.groups[-1]
    assert last.pointer + 2 * lanes + 5 > trace.last_sample >= trace.groups[-2].pointer + 2 * lanes + 5
    assert (last.tdata & 0xFFFF) >> (2 * lanes) == 0 and last.tdata >> (16 + 8 * lanes) == 0


def test_record_takes_the_phase_init_written_during_the_record_before():
    first = [random.Random(10).randint(-60, 60) for _ in range(16 * 40)]
    second = [random.Random(11).randint(-60, 60) for _ in range(16 * 20)]
    device = rc.Device(rc.pack_beats(first) + rc.pack_beats(second), release="1.3")
    for address, word in rc.encode_settings(mc.nominal_settings(phase_init=0x4DE613)):
        device.execute(("W", address, word))
    device.execute(("B", 40, None))
    device.execute(("W", rc.PHASE_INIT, 0xD1F338))
    device.execute(("B", 20, None))
    device.execute(("WAIT", None, None))
    assert all(group.phase == 0x4DE613 for group in device.traces[0].groups[:12])
    assert all(group.phase == 0xD1F338 for group in device.traces[1].groups[:12])
    alone = EjaModel().run_record(second, mc.nominal_settings(phase_init=0xD1F338))
    assert device.outputs[len(device.traces[0].groups):] == alone.output_words()


def test_records_are_independent():
    samples = [random.Random(9).randint(-60, 60) for _ in range(16 * 30)]
    model = EjaModel()
    first = model.run_record(samples, mc.nominal_settings(freeze=False))
    second = model.run_record(samples, mc.nominal_settings(freeze=False))
    assert first.output_words() == second.output_words()


# LMS and apply

def test_lms_sign_sign_update():
    errors = [3, -2, 0, 5, -1, 7, 0, -4]
    inputs = [1, -1] * 8 + [0]
    state = [64 * 256] * 10
    updated = em.lms_step(state, errors, inputs, 2)
    for i in range(10):
        d = sum(em.sgn(errors[k]) * em.sgn(inputs[k + 9 - i]) for k in range(8))
        assert updated[i] == 64 * 256 - 4 * d
    assert em.lms_step([32767] * 10, [-1] * 8, [1] * 17, 7)[0] == 32767
    assert em.lms_step([-32768] * 10, [1] * 8, [1] * 17, 7)[0] == -32768


def test_lms_taps_are_used_seven_groups_later():
    samples = mc.capture(prbs13q(900), 100, seed=8)
    trace = EjaModel().run_record(samples, mc.nominal_settings(ffe_taps=mc.LMS_START_TAPS, freeze=False))
    assert trace.groups[6].taps == list(mc.LMS_START_TAPS)
    for group in trace.groups[7:]:
        assert group.taps == [s >> 8 for s in trace.groups[group.index - 7].lms_state]
    assert trace.groups[-1].lms_state != tuple(256 * t for t in mc.LMS_START_TAPS)


def test_freeze_keeps_adapted_taps_and_load_taps_replaces_them():
    samples = mc.capture(prbs13q(2000), 200, seed=9)
    start = mc.nominal_settings(ffe_taps=mc.LMS_START_TAPS, freeze=False)
    model = EjaModel()

    frozen = model.run_record(samples, start, [Apply(100, start.with_changes(freeze=True))])
    adapted = frozen.groups[99].lms_state
    assert adapted != tuple(256 * t for t in mc.LMS_START_TAPS)
    assert all(group.lms_state == adapted for group in frozen.groups[100:])
    assert frozen.groups[107].taps == [s >> 8 for s in adapted]
    assert frozen.lms_final == adapted

    new_taps = (0, 4, -20, 100, 0, -10, 0, 2, 0, 0)
    loaded = model.run_record(samples, start, [Apply(120, start.with_changes(ffe_taps=new_taps), load_taps=True)])
    assert loaded.groups[120].lms_action == "load"
    assert loaded.groups[120].lms_state == tuple(256 * t for t in new_taps)
    assert loaded.groups[126].taps != list(new_taps)
    assert loaded.groups[127].taps == list(new_taps)
    assert loaded.groups[121].lms_action == "adapt"

    # taps written without LOAD_TAPS never reach the state
    ignored = model.run_record(samples, start, [Apply(120, start.with_changes(ffe_taps=new_taps))])
    assert ignored.groups[127].taps == [s >> 8 for s in ignored.groups[120].lms_state]


def test_apply_changes_group_g_and_later():
    samples = mc.capture(prbs13q(1000), 100, seed=10)
    start = mc.nominal_settings()
    trace = EjaModel().run_record(samples, start, [Apply(40, start.with_changes(dfe_tap=-20, kp=2))])
    previous = 0
    for group in trace.groups:
        b = -20 if group.index >= 40 else 8
        for lane in range(8):
            assert group.u[lane] == group.v[lane] - b * em.lvl(previous)
            previous = group.a[lane]
        kp = 2 if group.index >= 40 else 9
        assert group.prop == group.err_sum << kp


# Averager

class FakeTrace:
    def __init__(self, te, q):
        self.values = {"te": te, "q": q}

    def symbol_values(self, name):
        return self.values[name]


def test_averager_mapping_wrap_and_first_repetition():
    averager = Averager()
    averager.te_sum = [0x1234] * len(averager.te_sum)
    averager.q_sum = [0x5678] * len(averager.q_sum)
    length, repeats = 33, 3
    te = [(k % 7) - 3 for k in range(length * repeats + 20)]
    q = [-(k % 11) for k in range(length * repeats + 20)]
    count = averager.accumulate(FakeTrace(te, q), length, repeats)
    assert count == length * repeats
    for p in range(length):
        expected_te = sum(te[p + length * r] for r in range(repeats)) & 0xFFFF
        expected_q = sum(q[p + length * r] for r in range(repeats)) & 0xFFFF
        assert averager.sums_word(p) == expected_q << 16 | expected_te
    # pad fields of the last word are zero, the next word keeps older contents
    assert [averager.sums_word(p) for p in range(33, 40)] == [0] * 7
    assert averager.sums_word(40) == 0x56781234
    # position p is field p mod 8 of word p / 8, in macro w mod 4 at address w / 4
    word = averager.word(4)
    assert word & 0xFFFFFFFF == averager.sums_word(32) and word >> 32 == 0
    assert averager.location(4) == (0, 1) and averager.location(1023) == (3, 255)
    assert averager.macro_contents()[(1, 0)] == averager.word(1)


def test_averager_short_record_and_negative_sums():
    averager = Averager()
    count = averager.accumulate(FakeTrace([-128] * 50, [-1] * 50), 200, 2)
    assert count == 50
    assert averager.sums_word(49) == 0xFFFF << 16 | 0xFF80
    assert averager.sums_word(50) is None and averager.sums_word(199) is None
    full = Averager()
    full.accumulate(FakeTrace([-128] * (256 * 32), [127] * (256 * 32)), 32, 256)
    assert full.sums_word(0) == (256 * 127) << 16 | (-256 * 128) & 0xFFFF


# Registers

def test_register_encoding_round_trip_and_reset():
    assert rc.Registers().settings() == Settings()
    settings = mc.nominal_settings(freq_init=-12345, te_weights=tuple(range(16)), pattern_length=47, pattern_repeats=256)
    registers = rc.Registers()
    for address, word in rc.encode_settings(settings):
        assert registers.write(address, word)
    assert registers.settings() == settings
    assert not registers.write(rc.PATTERN, 31) and not registers.write(rc.PATTERN, 8192)
    assert registers.settings().pattern_length == 47


def test_device_refuses_timing_dependent_reads():
    device = rc.Device(rc.pack_beats([0] * 64))
    device.execute(("B", 4, None))
    with pytest.raises(rc.CaseError):
        device.execute(("R", rc.STATUS, None))
    assert device.execute(("R", rc.ID, None))[2] == rc.ID_VALUES["1.0"]


def short_and_long_records():
    return mc.capture(prbs13q(200), 10, seed=11), mc.capture(prbs13q(1000), 100, seed=10)


def configured_device(settings, records):
    device = rc.Device([beat for samples in records for beat in rc.pack_beats(samples)])
    for address, word in rc.encode_settings(settings):
        device.execute(("W", address, word))
    return device


APPLY_40 = ("W", rc.APPLY, 40)
DFE_WRITE = ("W", rc.DFE_TAP, -20 & 0xFF)
SHORT, LONG, WAIT = ("B", 10, None), ("B", 100, None), ("WAIT", None, None)


@pytest.mark.parametrize("commands", [
    # apply during the record, before it, and carried over from a record too short for group 40
    [SHORT, WAIT, LONG, APPLY_40, DFE_WRITE, WAIT],
    [SHORT, WAIT, APPLY_40, LONG, DFE_WRITE, WAIT],
    [SHORT, APPLY_40, WAIT, LONG, DFE_WRITE, WAIT],
])
def test_apply_loads_the_registers_of_its_group(commands):
    start = mc.nominal_settings()
    short, long = short_and_long_records()
    device = configured_device(start, [short, long])
    for command in commands:
        device.execute(command)
    expected = EjaModel().run_record(long, start, [Apply(40, start.with_changes(dfe_tap=-20))])
    assert expected.output_words() != EjaModel().run_record(long, start, [Apply(40, start)]).output_words()
    assert device.outputs[device.output_offsets[1]:] == expected.output_words()


def test_device_refuses_a_setting_that_may_meet_the_group_of_an_apply():
    # the long record may not have reached group 40 when the short one is queued behind it
    short, long = short_and_long_records()
    device = configured_device(mc.nominal_settings(), [long, short])
    for command in (LONG, APPLY_40, SHORT):
        device.execute(command)
    with pytest.raises(rc.CaseError):
        device.execute(DFE_WRITE)
    device.execute(WAIT)
    assert device.execute(DFE_WRITE)


# Case files

@pytest.mark.parametrize("name, release", RELEASE_CASES)
def test_case_files_match_the_model(name, release):
    assert rc.check_case(name, release=release) == []


@pytest.fixture
def small_copy(tmp_path):
    target = tmp_path / "small"
    shutil.copytree(rc.case_path("small"), target)
    return target


def flip_last(line):
    return line[:-1] + ("1" if line[-1] == "0" else "0")


def corrupt(path, find, change):
    lines = path.read_text().splitlines()
    for index, line in enumerate(lines):
        if not line.startswith("//") and find(line):
            lines[index] = change(line)
            break
    path.write_text("\n".join(lines) + "\n")


def test_check_notices_a_wrong_output_group(small_copy):
    corrupt(small_copy / "output.hex", lambda line: True, flip_last)
    assert rc.check_case(str(small_copy))[0].startswith("output.hex group 0")


def test_check_notices_a_wrong_read(small_copy):
    corrupt(small_copy / "script.txt", lambda line: line.startswith("R 8004"), flip_last)
    faults = rc.check_case(str(small_copy))
    assert len(faults) == 1 and "R 8004" in faults[0]


def test_check_notices_a_missing_group_and_a_wrong_latency(tmp_path):
    target = tmp_path / "workload"
    shutil.copytree(rc.case_path("workload"), target)
    corrupt(target / "latency.txt", lambda line: line.startswith("100 "), lambda line: "100 0")
    assert rc.check_case(str(target)) == ["latency.txt differs from the model"]
    lines = (target / "output.hex").read_text().splitlines()
    (target / "output.hex").write_text("\n".join(lines[:-1]) + "\n")
    assert any("groups" in fault for fault in rc.check_case(str(target)))


@pytest.mark.parametrize("release", em.RELEASES)
def test_cases_regenerate_identically(tmp_path, release):
    assert mc.main(["--release", release, "--out", str(tmp_path)]) == 0
    for name in mc.cases_of(release):
        generated = tmp_path / name
        committed = rc.case_path(name, release)
        files = sorted(os.listdir(committed))
        assert sorted(os.listdir(generated)) == files
        match, mismatch, errors = filecmp.cmpfiles(committed, generated, files, shallow=False)
        assert mismatch == [] and errors == []


# Release 1.1: TE_CLIPPED and the identification

def saturating_settings(**changes):
    """Loud samples through the full weight clip most te, so the counts have work to do."""
    return PASS_THROUGH.with_changes(te_weights=(4095,) * 16, **changes)


def loud_samples(beats, seed):
    generator = random.Random(seed)
    return [generator.choice((-100, -40, 40, 100)) + generator.randint(-5, 5) for _ in range(16 * beats)]


def clipped_in(values):
    return sum(value in (127, -128) for value in values)


def averaged_device(samples, settings, length, repeats, later=()):
    """Replay of one averaged record, with `later` records left unsent."""
    beats = rc.pack_beats(samples)
    for record in later:
        beats += rc.pack_beats(record)
    device = rc.Device(beats, release="1.1")
    for address, word in rc.encode_settings(settings.with_changes(pattern_length=length, pattern_repeats=repeats)):
        device.execute(("W", address, word))
    device.execute(("W", rc.CONTROL, 1))
    device.execute(("B", len(samples) // 16, None))
    device.execute(("WAIT", None, None))
    return device


def read(device, address):
    return device.execute(("R", address, None))[2]


def test_identification_and_te_clipped_address_by_release():
    old = rc.Device(rc.pack_beats([0] * 16))
    new = rc.Device(rc.pack_beats([0] * 16), release="1.1")
    assert old.read(rc.ID) == (True, 0x454A4101) and new.read(rc.ID) == (True, 0x454A4102)
    assert old.read(rc.TE_CLIPPED) == (False, 0)
    assert new.read(rc.TE_CLIPPED) == (True, 0)
    assert not old.write(rc.TE_CLIPPED, 1) and not new.write(rc.TE_CLIPPED, 1)
    assert new.read(rc.TE_CLIPPED + 2) == (False, 0)
    with pytest.raises(ValueError):
        rc.Device([], release="1.2")


def test_te_clipped_is_refused_only_where_it_depends_on_timing():
    for release, refused in (("1.0", False), ("1.1", True)):
        device = rc.Device(rc.pack_beats([0] * 64), release=release)
        device.execute(("B", 4, None))
        if refused:
            with pytest.raises(rc.CaseError):
                device.execute(("R", rc.TE_CLIPPED, None))
        else:
            assert device.execute(("X", rc.TE_CLIPPED, None))


@pytest.fixture(scope="module")
def workload_1_1():
    return rc.replay("workload", release="1.1")


def test_workload_clips_about_a_fifth_of_its_timing_errors(workload_1_1):
    device = workload_1_1
    assert device.avg_count == 4 * 8191
    trace = device.traces[0]
    assert device.te_clipped == clipped_in(trace.symbol_values("te")[:4 * 8191])
    assert 0.19 < device.te_clipped / device.avg_count < 0.23

    # the same count from the timing errors of output.hex, lane by lane under tuser
    errors = []
    for word in rc.read_hex(os.path.join(rc.case_path("workload", "1.1"), "output.hex"), 23):
        mask = word >> 80 & 0xFF
        errors.extend(em.signed(word >> (16 + 8 * lane), 8) for lane in range(8) if mask >> lane & 1)
    assert clipped_in(errors[:4 * 8191]) == device.te_clipped
    assert clipped_in(errors) > device.te_clipped


def test_arm_clears_both_counts():
    samples = loud_samples(30, seed=70)
    device = averaged_device(samples, saturating_settings(), 40, 2)
    assert read(device, rc.AVG_COUNT) == 80
    clipped = read(device, rc.TE_CLIPPED)
    assert 0 < clipped <= 80
    assert device.execute(("W", rc.CONTROL, 1))
    assert read(device, rc.AVG_COUNT) == 0 and read(device, rc.TE_CLIPPED) == 0
    assert read(device, rc.STATUS) == 1

    # a refused arm leaves the counts alone
    device.execute(("E", rc.CONTROL, 1))
    assert read(device, rc.TE_CLIPPED) == 0


def test_counts_stay_until_the_next_arm():
    samples = loud_samples(30, seed=71)
    device = averaged_device(samples, saturating_settings(), 40, 2, later=[samples])
    clipped = read(device, rc.TE_CLIPPED)
    device.execute(("B", 30, None))
    device.execute(("WAIT", None, None))
    assert read(device, rc.TE_CLIPPED) == clipped and read(device, rc.STATUS) == 4


def test_record_ending_before_r_times_n_counts_what_was_taken():
    samples = loud_samples(12, seed=72)
    device = averaged_device(samples, saturating_settings(), 200, 2)
    trace = device.traces[0]
    assert trace.symbol_count < 400
    assert device.avg_count == trace.symbol_count
    assert device.te_clipped == clipped_in(trace.symbol_values("te")) > 0


def test_masked_lanes_are_not_counted():
    # a carry after group 0 leaves six lanes in the last group (see the last group rule test)
    samples = loud_samples(14, seed=73)
    settings = saturating_settings(phase_init=(1 << 24) - 1, freq_init=1)
    device = averaged_device(samples, settings, 8191, 1)
    trace = device.traces[0]
    last = trace.groups[-1]
    assert last.mask == 0x3F
    assert clipped_in(last.te[6:]) > 0
    every_lane = sum(clipped_in(group.te) for group in trace.groups)
    assert device.te_clipped == clipped_in(trace.symbol_values("te")) == every_lane - clipped_in(last.te[6:])


@pytest.mark.parametrize("length, repeats", [(33, 2), (47, 3), (62, 1)])
def test_symbols_past_the_last_wrap_are_not_counted(length, repeats):
    samples = loud_samples(20, seed=74 + length)
    device = averaged_device(samples, saturating_settings(), length, repeats)
    te = device.traces[0].symbol_values("te")
    taken = length * repeats
    assert device.avg_count == taken < len(te)
    assert device.te_clipped == clipped_in(te[:taken])
    # the group that holds the wrap carries clipped errors beyond it
    beyond = te[taken:(taken // 8 + 1) * 8]
    assert clipped_in(beyond) > 0


def data_lines(path):
    with open(path) as handle:
        return [line for line in handle.read().splitlines() if not line.startswith("//")]


def test_release_1_1_changes_only_the_register_map_two_weight_tables_and_one_record():
    same = ("workload", "lms", "patterns", "rounding")
    for name in CASES:
        for file_name in ("input.hex", "output.hex"):
            old = os.path.join(rc.case_path(name), file_name)
            new = os.path.join(rc.case_path(name, "1.1"), file_name)
            if name == "short_pattern":
                # release 1.1 appends the record of N = 46
                old_lines = data_lines(old)
                new_lines = data_lines(new)
                assert len(new_lines) > len(old_lines) and new_lines[:len(old_lines)] == old_lines
            else:
                assert filecmp.cmp(old, new, shallow=False) == (name in same or file_name == "input.hex")


# Latency

def test_latency_group_needs_no_beat_beyond_the_next():
    device = rc.replay("workload")
    trace = device.traces[0]
    pairs = trace.latency_groups()
    assert len(pairs) > 4000
    for beat, g in pairs:
        newest = 16 * beat + 15
        group = trace.groups[g]
        # the sample reaches the loop error of gA through tap 0 of lane j - 3
        positions = [grp.pointer + 2 * lane + grp.offset for grp in trace.groups[g:g + 2] for lane in range(8)]
        j = next(i for i, m in enumerate(positions) if m + 2 >= newest)
        assert 3 <= j <= 10
        needed = max(group.pointer + 2 * 7 + group.offset + 2, positions[10] + 2)
        assert needed <= 16 * (beat + 2) - 1


# Newest beat of each group

def test_newest_beat_holds_the_last_sample_that_a_group_needs():
    device = rc.replay("record_end", release="1.1")
    pairs = dict(rc.newest_beat_pairs(device))
    left_out = 0
    for trace, offset in zip(device.traces, device.output_offsets):
        for group in trace.groups:
            newest = group.pointer + 2 * 8 + 1
            line = offset + group.index
            if newest > trace.last_sample:
                # only the last group of a record can reach past E
                assert group.last and line not in pairs
                left_out += 1
            else:
                assert pairs[line] == trace.first_beat + newest // 16
    assert left_out > 0 and len(pairs) > 500


def test_check_notices_a_wrong_newest_beat(tmp_path):
    target = tmp_path / "small"
    shutil.copytree(rc.case_path("small", "1.1"), target)
    corrupt(target / "newest_beat.txt", lambda line: line.startswith("20 "), lambda line: "20 0")
    assert rc.check_case(str(target), release="1.1") == ["newest_beat.txt differs from the model"]


def test_release_1_0_cases_have_no_newest_beat_file():
    for name in CASES:
        assert not os.path.exists(os.path.join(rc.case_path(name), "newest_beat.txt"))


# Workload and behaviour

def test_workload_locks_with_few_symbol_errors():
    device = rc.replay("workload")
    trace = device.traces[0]
    report = mc.lock_report(trace, prbs13q(5 * 8191), 300)
    assert report["compared"] > 28000
    assert report["ser"] < 1e-4
    assert report["spread"] < 0.1
    assert abs(report["freq"] - mc.freq_for(300)) < 0.05 * mc.freq_for(300)
    assert device.avg_count == 4 * 8191


def test_lock_report_notices_wrong_decisions():
    device = rc.replay("workload")
    trace = device.traces[0]
    for group in trace.groups[3000:3010]:
        group.a = [(a + 1) % 4 for a in group.a]
    report = mc.lock_report(trace, prbs13q(5 * 8191), 300)
    assert report["errors"] >= 60 and report["ser"] > 1e-4


class DetectorSource(EjaModel):
    """Test-only variant whose Mueller-Muller detector can take the FFE output."""

    def __init__(self, source):
        super().__init__()
        self.source = source

    def detector_inputs(self, z_window, v_window):
        return v_window if self.source == "ffe" else z_window


LOCK_SPREAD_UI = 0.1


@pytest.fixture(scope="module")
def long_capture():
    symbols = prbs13q(8191 * 20)
    return mc.capture(symbols, 20000, ppm=100, seed=12)


def phase_spread(trace, ppm):
    offsets = sampling_offsets(trace, ppm, 0.0)
    second = offsets[len(offsets) // 2:]
    return max(second) - min(second)


@pytest.mark.parametrize("source, locked", [("ctle", True), ("ffe", False)])
def test_phase_stays_locked_with_lms_and_dfe(long_capture, source, locked):
    settings = mc.nominal_settings(ffe_taps=mc.LMS_START_TAPS, freeze=False, lms_mu=4, freq_init=0)
    assert settings.dfe_tap != 0
    trace = DetectorSource(source).run_record(long_capture, settings)
    assert len(trace.groups) > 19000
    assert (phase_spread(trace, 100) <= LOCK_SPREAD_UI) == locked


def test_timing_error_units():
    # 21 LSB per level unit keeps the doubled middle-level weights within 12 bits
    symbols = prbs13q(20000)
    full = mc.capture(symbols, 2000, scale=21.0, seed=7)
    half = mc.capture(symbols, 2000, scale=10.5, seed=7)
    loop_off = dict(kp_enable=False, ki_enable=False, freq_init=0)
    full_settings = mc.nominal_settings(**loop_off)
    half_settings = full_settings.with_changes(dfe_tap=4, thresholds=(-32, 0, 32), amplitude=16)
    model = EjaModel()

    def pair_means(samples, settings, step, name, weights=None):
        changes = {"phase_init": step << 18}
        if weights:
            changes["te_weights"] = weights
        trace = model.run_record(samples, settings.with_changes(**changes))
        decisions = trace.symbol_values("a")
        values = trace.symbol_values(name)
        sums = [0] * 16
        saturated = [0] * 16
        counts = [0] * 16
        for k in range(100, len(values)):
            pair = 4 * decisions[k - 1] + decisions[k]
            sums[pair] += values[k]
            saturated[pair] += values[k] in (-128, 127)
            counts[pair] += 1
        return [total / count for total, count in zip(sums, counts)], [n / count for n, count in zip(saturated, counts)]

    # zero of the detector at full amplitude, then weights from the slope there
    zero = min(range(4, 16), key=lambda step: abs(sum(pair_means(full, full_settings, step, "e")[0])))
    weights = mc.weights_from_slopes(mc.pair_slopes(full, full_settings, zero << 18))
    transitions = [pair for pair in range(16) if pair // 4 != pair % 4]
    assert all(weights[pair] for pair in transitions)
    # the pairs between the middle levels need a gain of about 7.5
    assert min(weights[6], weights[9]) > 1800
    doubled = tuple(2 * w for w in weights)

    # The pairs that end on a middle level have the smallest slopes, and the
    # residual ISI in z saturates their te on about half the symbols, which
    # flattens the mean. Units are therefore checked on the other pairs.
    reference, saturated = pair_means(full, full_settings, zero, "te", weights)
    linear = [pair for pair in transitions if saturated[pair] < 0.2]
    assert len(linear) >= 6
    for offset in (-4, 0, 4):
        at_full, _ = pair_means(full, full_settings, zero + offset, "te", weights)
        at_half, _ = pair_means(half, half_settings, zero + offset, "te", doubled)
        for pair in transitions:
            assert abs(at_full[pair] - at_half[pair]) <= 1
        # 4 phase steps are 16/256 UI and earlier sampling reads positive. The
        # detector's S-curve bends by about 2/256 UI at this distance.
        for pair in linear:
            assert abs(at_full[pair] - reference[pair] + 4 * offset) <= 2.5
