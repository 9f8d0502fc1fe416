#!/usr/bin/env python3
"""Writes the EJA test cases into tests/cases from the reference model."""

import argparse
import functools
import os
import random
import sys

import eja_cases as rc
from eja_cases import (
    APPLY, APPLY_LOAD_TAPS, AVG_COUNT, CONTROL, HEADER, ID, LMS_STATE, PATTERN, STATUS, SUMS, TE_CLIPPED,
    Device, case_root, encode_settings, pack_beats,
)
from eja_model import COEFFICIENTS, FFE_TAPS, RELEASES, SAMPLES_PER_BEAT, EjaModel, Settings
from stimulus import Channel, align, prbs13q, sampling_offsets

# Reference channel and its equalizer
REFERENCE_CHANNEL = Channel({-1: 0.1, 0: 1.0, 1: 0.45, 2: 0.2, 3: 0.08})
SCALE = 18.0
NOISE = 1.0
CTLE_TABLE = tuple((64 + 4 * n, -4 * n, 0, 0) for n in range(16))
CTLE_ENTRY = 3

# Least-squares fit of the FFE to the reference channel behind CTLE entry 3,
# sampled at the detector's lock point (0.15 UI late of the pulse peak), for a
# main cursor of 32 and a first post-cursor of 8 left to the DFE.
LOCKED_TAPS = (-1, 6, -24, 102, 7, -12, -3, 3, 0, 0)
LOCK_PHASE = 10 << 18
DFE = 8
AMPLITUDE = 32
LOOP_GAINS = dict(kp=9, ki=1, kp_enable=True, ki_enable=True)


def freq_for(ppm, lanes=8):
    """Integrator value that tracks a capture `ppm` faster than the symbols."""
    return round(ppm * 1e-6 * lanes * (1 << 24))


def nominal_settings(**changes):
    values = dict(
        ctle_table=CTLE_TABLE,
        ctle_select=CTLE_ENTRY,
        ffe_taps=LOCKED_TAPS,
        dfe_tap=DFE,
        thresholds=(-2 * AMPLITUDE, 0, 2 * AMPLITUDE),
        amplitude=AMPLITUDE,
        lms_mu=4,
        freeze=True,
        phase_init=LOCK_PHASE,
        **LOOP_GAINS,
    )
    values.update(changes)
    return Settings(**values).check()


def capture(symbols, beats, ppm=0.0, scale=SCALE, start_ui=0.0, seed=1, channel=REFERENCE_CHANNEL, noise=NOISE):
    return channel.samples(symbols, SAMPLES_PER_BEAT * beats, scale, ppm=ppm, start_ui=start_ui, noise=noise, seed=seed)


def beats_for(symbols, ppm, spare=3):
    return -(-round(symbols * 2 * (1 + ppm * 1e-6)) // SAMPLES_PER_BEAT) + spare


def pair_slopes(samples, settings, phase, step=2, skip=100):
    """Slope of the mean detector output of every symbol pair, in e per 1/256 UI.

    The loop is off and the capture is sampled `step` phase steps (1/64 UI
    each) either side of `phase`. The slope is positive for early sampling.
    """
    model = EjaModel()
    means = []
    for offset in (-step, step):
        fixed = settings.with_changes(phase_init=(phase + (offset << 18)) % (1 << 24), kp_enable=False,
                                      ki_enable=False, freq_init=0, freeze=True)
        trace = model.run_record(samples, fixed)
        decisions = trace.symbol_values("a")
        errors = trace.symbol_values("e")
        sums = [0] * 16
        counts = [0] * 16
        for k in range(skip, len(decisions)):
            pair = 4 * decisions[k - 1] + decisions[k]
            sums[pair] += errors[k]
            counts[pair] += 1
        means.append([s / c if c else 0.0 for s, c in zip(sums, counts)])
    return [(early - late) / (2 * step * 4) for early, late in zip(*means)]


def weights_from_slopes(slopes, transitions_only=True):
    """TE_WEIGHT from the pair slopes: 256 over the slope, 0 for pairs left out."""
    weights = []
    for pair, slope in enumerate(slopes):
        if (transitions_only and pair // 4 == pair % 4) or slope <= 0:
            weights.append(0)
        else:
            weight = round(256 / slope)
            if weight > 4095:
                raise ValueError(f"pair {pair} needs weight {weight}, beyond 12 bits")
            weights.append(weight)
    return tuple(weights)


@functools.cache
def reference_weights():
    """TE_WEIGHT of the reference channel at the lock point, from a calibration capture."""
    calibration = capture(prbs13q(16400), 2000, seed=4)
    return weights_from_slopes(pair_slopes(calibration, nominal_settings(), LOCK_PHASE))


class Case:
    def __init__(self, name, description, release):
        self.name = name
        self.release = release
        self.description = description
        if release == "1.1":
            self.description = description + [
                f"Release {release}: TE_CLIPPED is read beside every AVG_COUNT and after every CONTROL.ARM.",
            ]
        self.beats = []
        self.commands = []
        self.latency = False
        self.summary = []
        self.written = {}

    def write(self, address, data):
        self.commands.append(("W", address, data))

    def write_error(self, address, data):
        self.commands.append(("E", address, data))

    def read(self, address):
        self.commands.append(("R", address, None))

    def read_error(self, address):
        self.commands.append(("X", address, None))

    def settings(self, settings):
        """Writes every setting register the first time, then only those that change."""
        for address, word in encode_settings(settings):
            if self.written.get(address) != word:
                self.write(address, word)
                self.written[address] = word

    def arm(self, length, repeats):
        self.written[PATTERN] = length | (repeats - 1) << 16
        self.write(PATTERN, self.written[PATTERN])
        self.write(CONTROL, 1)
        self.read(STATUS)
        if self.release != "1.0":
            self.read_count()

    def add_beats(self, samples):
        self.beats.extend(pack_beats(samples))
        return len(samples) // SAMPLES_PER_BEAT

    def send(self, count):
        self.commands.append(("B", count, None))

    def record(self, samples):
        self.send(self.add_beats(samples))

    def wait(self):
        self.commands.append(("WAIT", None, None))

    def stall(self, on):
        self.commands.append(("STALL", int(on), None))

    def read_sums(self, positions):
        for position in positions:
            self.read(SUMS + 4 * position)

    def read_count(self):
        self.read(AVG_COUNT)
        if self.release != "1.0":
            self.read(TE_CLIPPED)

    def read_results(self):
        self.read(STATUS)
        self.read_count()
        for i in range(FFE_TAPS):
            self.read(LMS_STATE + 4 * i)

    def build(self):
        device = Device(self.beats, release=self.release)
        commands = device.run(self.commands)
        return device, commands

    def save(self, root):
        device, commands = self.build()
        directory = os.path.join(root, self.name)
        os.makedirs(directory, exist_ok=True)
        header = [HEADER] + [f"// {line}" for line in self.description]

        def put(file_name, lines, extra=()):
            with open(os.path.join(directory, file_name), "w") as handle:
                handle.write("\n".join(header[:1] + list(extra) + lines) + "\n")

        put("script.txt", [rc.format_command(command) for command in commands], header[1:])
        put("input.hex", [f"{last << 128 | data:033x}" for last, data in self.beats])
        put("output.hex", [f"{word:023x}" for word in device.outputs])
        if self.latency:
            pairs = rc.latency_pairs(device)
            put("latency.txt", [f"{beat} {group}" for beat, group in pairs], ["// beat group, both decimal"])
        # Release 1.0's cases stay as they were released, and its bench reads no such file.
        if self.release != "1.0":
            pairs = rc.newest_beat_pairs(device)
            put("newest_beat.txt", [f"{group} {beat}" for group, beat in pairs], ["// group beat, both decimal"])
        return device, commands


def lock_report(trace, symbols, ppm, start_ui=0.0, settle=4000):
    decisions = trace.symbol_values("a")
    offset, errors, compared = align(decisions, symbols, search=16, skip=settle)
    offsets = sampling_offsets(trace, ppm, start_ui)
    second = offsets[len(offsets) // 2:]
    return {
        "alignment": offset,
        "errors": errors,
        "compared": compared,
        "ser": errors / compared,
        "offsets": offsets,
        "spread": max(second) - min(second),
        "freq": trace.groups[-1].freq,
    }


def describe_lock(case, report, ppm):
    picks = [0, 100, 200, 400, 800, 1600, len(report["offsets"]) - 1]
    trajectory = ", ".join(f"{g}: {report['offsets'][g]:+.3f}" for g in picks if g < len(report["offsets"]))
    case.summary.append(
        f"symbol errors {report['errors']} of {report['compared']} after settling"
        f" (SER {report['ser']:.2e}), symbol offset {report['alignment']}"
    )
    case.summary.append(f"sampling offset in UI by group {trajectory}")
    case.summary.append(
        f"second-half spread {report['spread']:.3f} UI, final integrator {report['freq']}"
        f" ({freq_for(ppm)} expected for {ppm:+g} ppm)"
    )


# Cases

def case_small(release):
    settings = nominal_settings(freq_init=freq_for(100), freeze=False, lms_mu=5)
    repeats = 4
    if release != "1.0":
        # The measured weights clip about a fifth of te, which gives TE_CLIPPED something to count.
        # With R = 16 the record ends the accumulation, and a reset anywhere in the record meets it.
        settings = settings.with_changes(te_weights=reference_weights())
        repeats = 16
    case = Case("small", [
        f"One record of 41 beats at +100 ppm, loop and LMS on, averager N = 32, R = {repeats}.",
    ], release)
    if release != "1.0":
        case.description.append("The record ends the accumulation. TE_WEIGHT as measured on the reference channel.")
    case.settings(settings)
    case.arm(32, repeats)
    symbols = prbs13q(400)
    case.record(capture(symbols, 41, ppm=100, seed=11))
    case.wait()
    case.read_results()
    case.read_sums(range(32))
    return case


def case_workload(release):
    case = Case("workload", [
        "PRBS13Q, 4 repetitions in one record at +300 ppm with ISI and noise.",
        "Loop on from phase 0 and integrator 0, LMS frozen, averager N = 8191, R = 4.",
    ], release)
    case.stall(False)
    ppm = 300
    repeats = 4
    count = repeats * 8191 + 64
    symbols = prbs13q(count + 64)
    samples = capture(symbols, beats_for(count, ppm), ppm=ppm, seed=3)

    weights = reference_weights()
    settings = nominal_settings(phase_init=0, freq_init=0, te_weights=weights)
    case.settings(settings)
    case.arm(8191, repeats)
    case.record(samples)
    case.wait()
    case.read_results()
    positions = sorted(set(range(0, 8191, 16)) | set(range(64)) | set(range(8191 - 64, 8192)))
    case.read_sums(positions)
    case.latency = True

    trace = EjaModel().run_record(samples, settings)
    describe_lock(case, lock_report(trace, symbols, ppm), ppm)
    case.summary.append(f"TE_WEIGHT {list(weights)}")
    return case


LMS_START_TAPS = (0, 0, -16, 96, 0, -8, 0, 0, 0, 0)
LMS_LOADED_TAPS = (0, 4, -20, 100, 0, -10, 0, 2, 0, 0)


def case_lms(release):
    case = Case("lms", [
        "Two records of 3,200 beats at -250 ppm with the loop on and the LMS adapting from its start.",
        "Record 0: APPLY at group 1500 freezes the LMS, lowers the loop gains and sets the measured TE_WEIGHT.",
        "Record 1: new FFE taps and APPLY with LOAD_TAPS at group 1800, LMS still adapting.",
    ], release)
    ppm = -250
    symbols = prbs13q(30000)

    # record 0
    start = nominal_settings(ffe_taps=LMS_START_TAPS, freeze=False, lms_mu=4, freq_init=0)
    case.settings(start)
    case.write_error(APPLY, 11)
    first = capture(symbols, 3200, ppm=ppm, seed=21)
    case.record(first)
    frozen = start.with_changes(freeze=True, kp=8, ki=0, te_weights=reference_weights())
    case.settings(frozen)
    case.write(APPLY, 1500)
    case.wait()
    case.read_results()

    # record 1
    restart = start.with_changes(te_weights=frozen.te_weights)
    case.settings(restart)
    second = capture(symbols, 3200, ppm=ppm, seed=22, start_ui=0.3)
    case.record(second)
    case.settings(restart.with_changes(ffe_taps=LMS_LOADED_TAPS))
    case.write(APPLY, APPLY_LOAD_TAPS | 1800)
    case.wait()
    case.read_results()

    # summary
    device, _ = case.build()
    for number, (trace, start_ui) in enumerate(zip(device.traces, (0.0, 0.3))):
        report = lock_report(trace, symbols, ppm, start_ui=start_ui, settle=2000)
        case.summary.append(f"record {number}")
        describe_lock(case, report, ppm)
        for g in (0, 200, 1000, 1499, 1500, 1799, 1800, 1807, 3000):
            if g < len(trace.groups):
                group = trace.groups[g]
                case.summary.append(f"  group {g}: FFE taps {group.taps}, LMS {group.lms_action}")
    return case


PATTERN_RUNS = ((32, 4), (33, 4), (40, 4), (47, 4), (48, 4), (62, 4), (127, 4), (8176, 2), (8191, 2))


def case_patterns(release):
    case = Case("patterns", [
        "One record per pattern length at +150 ppm, each a repeated pattern with the averager armed.",
        "Lengths " + ", ".join(f"{n} (R = {r})" for n, r in PATTERN_RUNS) + ".",
    ], release)
    ppm = 150
    case.stall(True)
    base = prbs13q(8191)
    settings = nominal_settings(freq_init=freq_for(ppm))
    case.settings(settings)
    for number, (length, repeats) in enumerate(PATTERN_RUNS):
        count = length * repeats
        symbols = [base[k % length] for k in range(count + 64)]
        if number == 0:
            case.write_error(PATTERN, 31)
            case.write_error(PATTERN, 8192)
        case.arm(length, repeats)
        if number == 0:
            case.read(PATTERN)
            case.read_error(SUMS)
            case.write_error(CONTROL, 1)
        case.record(capture(symbols, beats_for(count, ppm), ppm=ppm, seed=30 + number))
        case.wait()
        case.read(STATUS)
        case.read_count()
        words = -(-length // 8) * 8
        if length < 1024:
            positions = range(words)
        else:
            positions = sorted(set(range(128)) | set(range(length - 128, words)) | set(range(0, length, 32)))
        case.read_sums(positions)
    return case


def case_short_pattern(release):
    runs = [(33, 256, 200), (127, 64, -200)]
    description = ["Full rate without stalls: N = 33 with R = 256 at +200 ppm, then N = 127 with R = 64 at -200 ppm."]
    if release != "1.0":
        # Six words put the last word and word 1 in macro 1, two groups apart. From the third repetition on,
        # word 1 is queued in the cycle in which the sum of the last word is written.
        runs.append((46, 200, 100))
        description.append("Then N = 46 with R = 200 at +100 ppm, whose last word and word 1 share macro 1.")
    case = Case("short_pattern", description, release)
    case.stall(False)
    base = prbs13q(127)
    for number, (length, repeats, ppm) in enumerate(runs):
        count = length * repeats
        symbols = [base[k % length] for k in range(count + 64)]
        case.settings(nominal_settings(freq_init=freq_for(ppm)))
        case.arm(length, repeats)
        case.record(capture(symbols, beats_for(count, ppm), ppm=ppm, seed=40 + number))
        case.wait()
        case.read_count()
        case.read_sums(range(-(-length // 8) * 8))
    return case


def last_group_fill(samples, settings):
    trace = EjaModel().run_record(samples, settings)
    return trace.groups[-1].symbols, trace.symbol_count


def case_record_end(release):
    case = Case("record_end", [
        "Record ends: every fill of the last group, odd symbol counts, an idle gap inside a record,",
        "an accumulation cut short by the record end, back-to-back records and one-beat records.",
    ], release)
    case.stall(False)
    ppm = 5000
    symbols = prbs13q(2000)
    settings = nominal_settings(freq_init=freq_for(ppm))
    if release != "1.0":
        settings = settings.with_changes(te_weights=reference_weights())
        case.description.append("TE_WEIGHT as measured on the reference channel, and the record of fill 1 averaged.")
    case.settings(settings)

    # every fill of the last group; odd fills give odd symbol counts
    found = {}
    for beats in range(9, 200):
        for offset, seed in ((ppm, 50), (-ppm, 51)):
            samples = capture(symbols, beats, ppm=offset, seed=seed)
            fill, total = last_group_fill(samples, settings.with_changes(freq_init=freq_for(offset)))
            found.setdefault(fill, (offset, samples))
        if len(found) == 8:
            break
    if sorted(found) != list(range(1, 9)):
        raise RuntimeError(f"last-group fills found: {sorted(found)}")
    for fill in sorted(found):
        offset, samples = found[fill]
        case.settings(settings.with_changes(freq_init=freq_for(offset)))
        averaged = fill == 1 and release != "1.0"
        if averaged:
            # lanes 1 to 7 of the last group hold no symbol and are left out of both counts
            case.arm(8191, 1)
        case.record(samples)
        case.wait()
        if averaged:
            case.read(STATUS)
            case.read_count()
    case.settings(settings)

    # idle gap in the middle of a record
    gap = capture(symbols, 60, ppm=ppm, seed=52)
    case.add_beats(gap)
    case.send(23)
    for _ in range(4):
        case.read(ID)
    case.send(37)
    case.wait()

    # accumulation cut short: N = 200, R = 2 over about 150 symbols
    case.arm(200, 2)
    short = capture(symbols, 19, ppm=ppm, seed=53)
    case.record(short)
    case.wait()
    case.read(STATUS)
    case.read_count()
    taken = EjaModel().run_record(short, settings).symbol_count
    case.read_sums(range(taken))

    # back to back, the first one averaged, with a one-beat record between
    case.arm(40, 3)
    for beats, seed in ((17, 54), (1, 55), (13, 56), (1, 57), (1, 58)):
        case.add_beats(capture(symbols, beats, ppm=ppm, seed=seed))
    case.send(33)
    case.wait()
    case.read_results()
    case.read_sums(range(40))

    # one-beat record alone
    case.record(capture(symbols, 1, ppm=ppm, seed=59))
    case.wait()
    return case


ROUNDING_CTLE = (
    (64, 0, 0, 0), (64, 32, 0, 0), (32, 32, 32, 32), (127, -128, 127, -128),
    (-128, 127, -128, 127), (96, -32, 0, 0), (33, -17, 5, -1), (127, 127, 127, 127),
    (-64, 0, 0, 0), (48, 16, -16, 16), (100, -36, 0, 0), (1, 1, 1, 1),
    (0, 64, 0, 0), (0, 0, 64, 0), (0, 0, 0, 64), (80, -40, 20, -10),
)
ROUNDING_TAPS = (
    (0, 0, 0, 64, 0, 0, 0, 0, 0, 0), (0, 0, 32, 64, 32, 0, 0, 0, 0, 0), (127, -128, 127, -128, 127, -128, 127, -128, 127, -128),
    (1, -1, 1, 96, -1, 1, -1, 1, -1, 1), (-3, 9, -27, 100, 5, -13, -3, 3, 1, -1), (0, 0, 0, -128, 0, 0, 0, 0, 0, 0),
)
TE_EXTREMES = (
    tuple([4095] * 16), tuple([0] * 16), tuple([1] * 16), tuple([256] * 16),
    tuple(4095 if (pair // 4) != (pair % 4) else 0 for pair in range(16)), tuple(range(0, 4096, 273)),
    (0x800, 0x7FF, 0xAAA, 0x555, 0xFFF, 0x001, 0x100, 0x0FF, 0xF00, 0x080, 0x3FF, 0xC00, 0x333, 0xCCC, 0x999, 0x666),
)


def rounding_samples(generator, beats):
    """Random full-scale samples with runs of +127 and -128 for saturation."""
    samples = [generator.randint(-128, 127) for _ in range(SAMPLES_PER_BEAT * beats)]
    for value in (127, -128):
        start = generator.randint(0, len(samples) - 8)
        samples[start:start + 8] = [value] * 8
    return samples


def coverage(trace, settings):
    counts = dict.fromkeys((
        "resampler_tie_positive", "resampler_tie_negative", "resampler_sat_high", "resampler_sat_low",
        "ctle_tie_positive", "ctle_tie_negative", "ctle_sat_high", "ctle_sat_low",
        "ffe_tie_positive", "ffe_tie_negative", "ffe_sat_high", "ffe_sat_low",
        "threshold_equal", "te_tie", "te_sat_high", "te_sat_low", "delta_clamp_high", "delta_clamp_low",
        "freq_sat_high", "freq_sat_low", "lms_sat",
    ), 0)

    def count(prefix, total):
        rounded = (total + 32) >> 6
        if total % 64 == 32:
            counts[prefix + ("_tie_positive" if total > 0 else "_tie_negative")] += 1
        if rounded > 127:
            counts[prefix + "_sat_high"] += 1
        if rounded < -128:
            counts[prefix + "_sat_low"] += 1

    ys = []
    zs = []
    previous = 0
    for group in trace.groups + [trace.drain]:
        ys.extend(group.y)
        zs.extend(group.z)
    h = settings.ctle_taps
    freq = settings.freq_init
    for group in trace.groups:
        c = COEFFICIENTS[group.mu]
        for lane in range(group.lanes):
            k = group.index * group.lanes + lane
            count("resampler", sum(ci * xi for ci, xi in zip(c, group.window[lane])))
            count("ctle", sum(h[i] * ys[k - i] for i in range(4) if k - i >= 0))
            count("ffe", sum(group.taps[i] * zs[k + 3 - i] for i in range(10) if k + 3 - i >= 0))
            counts["threshold_equal"] += group.u[lane] in settings.thresholds
            weight_index = 4 * (group.a[lane - 1] if lane else previous) + group.a[lane]
            product = group.e[lane] * settings.te_weights[weight_index]
            counts["te_tie"] += product % 256 == 128
            counts["te_sat_high"] += (product + 128) >> 8 > 127
            counts["te_sat_low"] += (product + 128) >> 8 < -128
        previous = group.a[-1]
        delta = group.prop + group.freq
        counts["delta_clamp_high"] += delta > (1 << 24) - 1
        counts["delta_clamp_low"] += delta < -((1 << 24) - 1)

        # integrator before it saturates
        if settings.ki_enable:
            step = freq + (group.err_sum << settings.ki)
            counts["freq_sat_high"] += step > (1 << 23) - 1
            counts["freq_sat_low"] += step < -(1 << 23)
        freq = group.freq
        counts["lms_sat"] += any(s in (-32768, 32767) for s in group.lms_state)
    return counts


def case_rounding(release):
    case = Case("rounding", [
        "Random full-scale samples with directed runs, loop off: one record per phase step (64),",
        "cycling CTLE entries, FFE taps, DFE settings and TE_WEIGHT extremes, then loop and LMS limits.",
    ], release)
    case.stall(False)
    generator = random.Random(60)
    total = None
    records = []
    for phase_step in range(64):
        phase = phase_step << 18 | generator.randint(0, (1 << 18) - 1)
        thresholds = tuple(generator.randint(-100, 100) for _ in range(3))
        settings = nominal_settings(
            phase_init=phase, freq_init=0, kp_enable=False, ki_enable=False,
            ctle_table=ROUNDING_CTLE, ctle_select=phase_step % 16,
            ffe_taps=ROUNDING_TAPS[phase_step % len(ROUNDING_TAPS)],
            dfe_tap=generator.randint(-128, 127), thresholds=thresholds,
            amplitude=generator.randint(0, 255),
            te_weights=TE_EXTREMES[phase_step % len(TE_EXTREMES)],
        )
        records.append((settings, rounding_samples(generator, 6)))

    # loop and LMS limits
    loud = [generator.randint(-128, 127) for _ in range(SAMPLES_PER_BEAT * 40)]
    records.append((nominal_settings(kp=15, ki=15, phase_init=(1 << 24) - 1, freq_init=-(1 << 23)), loud))
    records.append((nominal_settings(kp=12, ki=9, phase_init=0, freq_init=(1 << 23) - 1), loud))

    # The random records above pull the loop negative, so the positive limits
    # come from the reference channel sampled 12/64 UI before its lock point.
    early = capture(prbs13q(400), 40, seed=61)
    early_phase = (LOCK_PHASE - (12 << 18)) % (1 << 24)
    records.append((nominal_settings(kp=15, ki=15, phase_init=early_phase, freq_init=0), early))
    records.append((nominal_settings(freeze=False, lms_mu=7, amplitude=255, te_weights=TE_EXTREMES[0]), loud))

    for settings, samples in records:
        case.settings(settings)
        case.record(samples)
        case.wait()
        trace = EjaModel().run_record(samples, settings)
        counts = coverage(trace, settings)
        total = counts if total is None else {key: total[key] + counts[key] for key in total}
    case.read_results()
    missing = [key for key, value in total.items() if not value]
    if missing:
        raise RuntimeError(f"rounding case misses {missing}")
    case.summary.append(", ".join(f"{key} {value}" for key, value in total.items()))
    return case


# Release 1.3 cases

# PHASE_INIT of each record and its length in beats. The write of the next
# value lands while the record before is running.
PHASE_INIT_RECORDS = ((0x4DE613, 363), (0xD1F338, 363), (0x26B0E4, 27))


def case_phase_init(release):
    case = Case("phase_init", [
        "Three records back to back at full rate and +100 ppm, loop on with KP = 8 and KI = 1.",
        "PHASE_INIT is written during each record but the last with the value of the next one.",
    ], release)
    case.stall(False)
    ppm = 100
    symbols = prbs13q(3000)
    settings = nominal_settings(freq_init=freq_for(ppm), kp=8, ki=1)
    captures = []
    for number, (phase, beats) in enumerate(PHASE_INIT_RECORDS):
        # each capture puts its own PHASE_INIT at the lock point
        start_ui = (LOCK_PHASE - phase) / (1 << 24)
        captures.append(capture(symbols, beats, ppm=ppm, start_ui=start_ui, seed=80 + number))
    case.settings(settings.with_changes(phase_init=PHASE_INIT_RECORDS[0][0]))
    for number, samples in enumerate(captures):
        case.record(samples)
        if number + 1 < len(captures):
            case.settings(settings.with_changes(phase_init=PHASE_INIT_RECORDS[number + 1][0]))
    case.wait()

    device, _ = case.build()
    for number, trace in enumerate(device.traces):
        phase = PHASE_INIT_RECORDS[number][0]
        phases = {group.phase for group in trace.groups[:12]}
        if phases != {phase}:
            raise RuntimeError(f"record {number}: groups 0 to 11 do not all use PHASE_INIT {phase:06x}")
        first = trace.groups[0]
        case.summary.append(f"record {number}: PHASE_INIT {phase:06x} (s {first.offset} mu {first.mu}),"
                            f" {len(trace.groups)} groups, {trace.symbol_count} symbols")
    return case


# Seeds of the latency records. In each of them the phase crosses its wrap
# both ways and the pointer steps by 14 and at once by 18, which meets the
# worst case of the window.
LATENCY_SEEDS = (2157, 2206, 3283, 3464)
LATENCY_BEATS = 41


def latency_record(seed):
    """Settings and random samples of a record whose phase starts near its wrap."""
    generator = random.Random(seed)
    kp = generator.randint(6, 11)
    phase = generator.randint(-(1 << 18), (1 << 18) - 1) % (1 << 24)
    settings = Settings(phase_init=phase, kp=kp, kp_enable=True)
    samples = [generator.randint(-128, 127) for _ in range(SAMPLES_PER_BEAT * LATENCY_BEATS)]
    return settings, samples


def pointer_steps(trace):
    pointers = [group.pointer for group in trace.groups]
    return [after - before for before, after in zip(pointers, pointers[1:])]


def case_latency(release):
    case = Case("latency", [
        f"{len(LATENCY_SEEDS)} records of {LATENCY_BEATS} beats of random samples at full rate, with latency.txt.",
        "KP drawn from 6 to 11 with KP_EN alone, PHASE_INIT within 2^18 of the wrap, other registers at reset.",
    ], release)
    case.stall(False)
    for seed in LATENCY_SEEDS:
        settings, samples = latency_record(seed)
        case.settings(settings)
        case.record(samples)
        case.wait()
    case.latency = True

    device, _ = case.build()
    for seed, trace in zip(LATENCY_SEEDS, device.traces):
        steps = pointer_steps(trace)
        turns = sum(first == 14 and second == 18 for first, second in zip(steps, steps[1:]))
        if not turns:
            raise RuntimeError(f"latency record of seed {seed} never steps by 14 and then by 18")
        case.summary.append(f"seed {seed}: KP {trace.settings.kp}, PHASE_INIT {trace.settings.phase_init:06x},"
                            f" {len(trace.groups)} groups, steps of 14 and 18 in a row: {turns}")
    return case


# Records of the bubble case: seed, FREQ_INIT and loop. A FREQ_INIT of -2^22 with the loop off
# steps the pointer by 14 at every fourth group, so the window runs a beat ahead of the groups
# and a group can start without the newest beat. +2^22 steps by 18 and runs the window short.
BUBBLE_RECORDS = (
    (4101, -(1 << 22), False),
    (4102, 1 << 22, False),
    (4103, 0, True),
)
BUBBLE_BEATS = 480


def case_bubbles(release):
    case = Case("bubbles", [
        f"{len(BUBBLE_RECORDS)} records of {BUBBLE_BEATS} beats of random samples, output always ready, with an input",
        "bubble after every 29 to 61 beats: two ID reads between the B commands of a record.",
        "FREQ_INIT -2^22 and +2^22 with the loop off, then KP = 9 with KP_EN alone from PHASE_INIT near the wrap.",
    ], release)
    case.stall(False)
    for seed, freq, loop in BUBBLE_RECORDS:
        generator = random.Random(seed)
        phase = generator.randint(-(1 << 18), (1 << 18) - 1) % (1 << 24)
        settings = Settings(phase_init=phase, freq_init=freq, kp=9, kp_enable=loop)
        samples = [generator.randint(-128, 127) for _ in range(SAMPLES_PER_BEAT * BUBBLE_BEATS)]
        case.settings(settings)
        case.add_beats(samples)
        left = BUBBLE_BEATS
        chunks = 0
        while left:
            # The first four beats of a chunk are taken before the reads start, and two reads
            # outlast the rest of it, so the input runs dry after each chunk.
            chunk = min(left, generator.randint(29, 61))
            case.send(chunk)
            left -= chunk
            chunks += 1
            if left:
                case.read(ID)
                case.read(ID)
        case.wait()
        case.summary.append(f"seed {seed}: FREQ_INIT {freq}, loop {'on' if loop else 'off'}, {chunks} chunks")

    device, _ = case.build()
    for (seed, freq, _), trace in zip(BUBBLE_RECORDS, device.traces):
        steps = pointer_steps(trace)
        case.summary.append(f"seed {seed}: {len(trace.groups)} groups, steps of 14 {steps.count(14)},"
                            f" of 18 {steps.count(18)}")
    return case


CASES = {
    "small": case_small,
    "workload": case_workload,
    "lms": case_lms,
    "patterns": case_patterns,
    "short_pattern": case_short_pattern,
    "record_end": case_record_end,
    "rounding": case_rounding,
}

# Release 1.3 keeps the register map of 1.1, and its folder holds only the cases that it adds
RELEASE_CASES = {
    "1.3": {
        "phase_init": case_phase_init,
        "latency": case_latency,
        "bubbles": case_bubbles,
    },
}


def cases_of(release):
    return RELEASE_CASES.get(release, CASES)


def count_lines(commands):
    """AVG_COUNT and TE_CLIPPED of every accumulation that a script reads after its WAIT."""
    lines = []
    count = None
    for kind, address, data in commands:
        if kind == "R" and address == AVG_COUNT:
            count = data
        elif kind == "R" and address == TE_CLIPPED and count:
            lines.append(f"AVG_COUNT {count}, TE_CLIPPED {data} ({100 * data / count:.1f}%)")
            count = None
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the EJA test cases")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--release", choices=RELEASES, default=RELEASES[0], help="register map of the cases")
    parser.add_argument("--out", help="folder of the cases (default: the release's folder in tests/cases)")
    args = parser.parse_args(argv)
    root = os.path.normpath(args.out or case_root(args.release))
    total = 0
    cases = cases_of(args.release)
    for name in args.names or cases:
        case = cases[name](args.release)
        device, commands = case.save(root)
        size = sum(os.path.getsize(os.path.join(root, name, f)) for f in os.listdir(os.path.join(root, name)))
        total += size
        print(f"{name}: {len(case.beats)} beats, {len(device.traces)} records, {len(device.outputs)} output groups,"
              f" {sum(t.symbol_count for t in device.traces)} symbols, {size // 1024} KiB")
        for line in case.summary:
            print(f"  {line}")
        if args.release != "1.0":
            for line in count_lines(commands):
                print(f"  {line}")
    print(f"total {total // 1024} KiB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
