#!/usr/bin/env python3
"""Bit-exact reference model of the EJA datapath, group by group, in exact integers."""

import argparse
import sys
from dataclasses import dataclass, field, replace
from fractions import Fraction
from math import floor

SAMPLES_PER_BEAT = 16
LOOP_DELAY = 12
LMS_DELAY = 7
FFE_TAPS = 10
PRE_CURSORS = 3
PHASE_BITS = 24
PHASE_MODULUS = 1 << PHASE_BITS
WORDS = 1024
FIELDS_PER_WORD = 8
MACROS = 4
OUTPUT_LANES = 8
TE_LIMITS = (127, -128)
RELEASES = ("1.0", "1.1", "1.3")


# Number formats

def round6(s):
    return (s + 32) >> 6


def sat8(x):
    return 127 if x > 127 else -128 if x < -128 else x


def sat16(x):
    return 32767 if x > 32767 else -32768 if x < -32768 else x


def sat24(x):
    return (1 << 23) - 1 if x > (1 << 23) - 1 else -(1 << 23) if x < -(1 << 23) else x


def lvl(a):
    return 2 * a - 3


def sgn(x):
    return 1 if x >= 0 else -1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Resampler coefficients

RESAMPLER_TABLE = (
    (0, 64, 0, 0), (-1, 63, 2, 0), (-1, 62, 4, -1), (-2, 61, 6, -1),
    (-2, 59, 8, -1), (-3, 58, 11, -2), (-3, 56, 13, -2), (-3, 54, 15, -2),
    (-3, 51, 18, -2), (-4, 51, 20, -3), (-4, 49, 22, -3), (-4, 47, 24, -3),
    (-4, 44, 27, -3), (-4, 43, 29, -4), (-4, 41, 31, -4), (-4, 38, 34, -4),
    (-4, 36, 36, -4), (-4, 34, 38, -4), (-4, 31, 41, -4), (-4, 29, 43, -4),
    (-3, 27, 44, -4), (-3, 24, 47, -4), (-3, 22, 49, -4), (-3, 20, 51, -4),
    (-2, 18, 51, -3), (-2, 15, 54, -3), (-2, 13, 56, -3), (-2, 11, 58, -3),
    (-1, 8, 59, -2), (-1, 6, 61, -2), (-1, 4, 62, -1), (0, 2, 63, -1),
)


def lagrange_row(mu):
    t = Fraction(mu, 32)
    basis = (
        -t * (t - 1) * (t - 2) / 6,
        (t + 1) * (t - 1) * (t - 2) / 2,
        -(t + 1) * t * (t - 2) / 2,
        (t + 1) * t * (t - 1) / 6,
    )
    row = [floor(c * 64 + Fraction(1, 2)) for c in basis]
    largest = 1 if mu < 16 else 2
    row[largest] += 64 - sum(row)
    return tuple(row)


def resampler_table():
    table = tuple(lagrange_row(mu) for mu in range(32))
    if table != RESAMPLER_TABLE:
        raise AssertionError("resampler rule does not give the specified table")
    return table


COEFFICIENTS = resampler_table()


# Units that keep state between groups

def timing_error(e, weight):
    return sat8((e * weight + 128) >> 8)


def lms_step(state, errors, inputs, mu):
    """Sign-sign update of one group.

    `errors` holds err of the group's lanes and `inputs` the FFE inputs z from
    the oldest that tap 9 of lane 0 sees up to the newest that tap 0 of the
    last lane sees, so lane k and tap i meet at inputs[k + 9 - i].
    """
    step = 1 << mu
    updated = []
    for i in range(FFE_TAPS):
        d = 0
        for lane, error in enumerate(errors):
            d += sgn(error) * sgn(inputs[lane + FFE_TAPS - 1 - i])
        updated.append(sat16(state[i] - d * step))
    return updated


def loop_step(phase, freq, err_sum, settings):
    """Loop filter and phase accumulator for one group: (phase, freq, prop, carry)."""
    prop = err_sum << settings.kp if settings.kp_enable else 0
    if settings.ki_enable:
        freq = sat24(freq + (err_sum << settings.ki))
    delta = max(-(PHASE_MODULUS - 1), min(PHASE_MODULUS - 1, prop + freq))
    total = phase + delta
    carry = total >> PHASE_BITS
    return total - carry * PHASE_MODULUS, freq, prop, carry


# Settings, as decoded from the registers

def reset_te_weights():
    return tuple(0 if previous == current else 256 for previous in range(4) for current in range(4))


@dataclass(frozen=True)
class Settings:
    phase_init: int = 0
    freq_init: int = 0
    kp: int = 0
    ki: int = 0
    kp_enable: bool = False
    ki_enable: bool = False
    dfe_tap: int = 0
    thresholds: tuple = (-64, 0, 64)
    amplitude: int = 32
    lms_mu: int = 0
    freeze: bool = True
    ctle_select: int = 0
    ctle_table: tuple = ((64, 0, 0, 0),) * 16
    ffe_taps: tuple = (0, 0, 0, 64, 0, 0, 0, 0, 0, 0)
    te_weights: tuple = field(default_factory=reset_te_weights)
    pattern_length: int = 8191
    pattern_repeats: int = 1

    def with_changes(self, **changes):
        return replace(self, **changes)

    @property
    def ctle_taps(self):
        return self.ctle_table[self.ctle_select]

    def check(self):
        def in_range(name, values, low, high):
            for value in values:
                if not low <= value <= high:
                    raise ValueError(f"{name} value {value} outside {low}..{high}")

        in_range("PHASE_INIT", [self.phase_init], 0, PHASE_MODULUS - 1)
        in_range("FREQ_INIT", [self.freq_init], -(1 << 23), (1 << 23) - 1)
        in_range("KP/KI", [self.kp, self.ki], 0, 15)
        in_range("DFE_TAP", [self.dfe_tap], -128, 127)
        in_range("THRESHOLDS", self.thresholds, -128, 127)
        in_range("AMPLITUDE", [self.amplitude], 0, 255)
        in_range("MU", [self.lms_mu], 0, 7)
        in_range("CTLE_SELECT", [self.ctle_select], 0, 15)
        in_range("CTLE_TABLE", [h for entry in self.ctle_table for h in entry], -128, 127)
        in_range("FFE_TAP", self.ffe_taps, -128, 127)
        in_range("TE_WEIGHT", self.te_weights, 0, 4095)
        in_range("LENGTH", [self.pattern_length], 32, 8191)
        in_range("REPEATS", [self.pattern_repeats], 1, 256)
        if len(self.ctle_table) != 16 or len(self.ffe_taps) != FFE_TAPS or len(self.te_weights) != 16:
            raise ValueError("table size")
        return self


@dataclass(frozen=True)
class Apply:
    """Settings that load at group `group` of a record."""
    group: int
    settings: Settings
    load_taps: bool = False


# Traces

class GroupTrace:
    __slots__ = (
        "index", "pointer", "phase", "offset", "mu", "window", "y", "z", "taps", "v",
        "u", "a", "q", "err", "e", "err_sum", "te", "prop", "freq", "phase_after",
        "carry", "lms_action", "lms_state", "mask", "last", "drain",
    )

    def __init__(self, index):
        self.index = index
        self.drain = False
        self.last = False

    @property
    def lanes(self):
        return len(self.y)

    @property
    def symbols(self):
        return bin(self.mask).count("1")

    @property
    def tdata(self):
        word = 0
        for lane in range(self.lanes):
            if self.mask >> lane & 1:
                word |= self.a[lane] << (2 * lane)
                word |= (self.te[lane] & 0xFF) << (16 + 8 * lane)
        return word

    @property
    def tuser(self):
        return self.mask

    @property
    def tlast(self):
        return int(self.last)

    @property
    def output_word(self):
        return self.tlast << 88 | self.tuser << 80 | self.tdata


class RecordTrace:
    def __init__(self, lanes, beats, settings, applies):
        self.lanes = lanes
        self.beats = beats
        self.last_sample = SAMPLES_PER_BEAT * beats - 1
        self.settings = settings
        self.applies = list(applies)
        self.groups = []
        self.drain = None
        self.lms_final = None
        self.unused_applies = []

    @property
    def symbol_count(self):
        return sum(group.symbols for group in self.groups)

    def symbol_values(self, name):
        values = []
        for group in self.groups:
            values.extend(getattr(group, name)[:group.symbols])
        return values

    def output_words(self):
        return [group.output_word for group in self.groups]

    def latency_groups(self):
        """(beat, gA) of the CDR loop latency section, for beats whose gA exists."""
        lanes = self.lanes
        positions = []
        for group in self.groups:
            for lane in range(group.symbols):
                positions.append(group.pointer + 2 * lane + group.offset)
        result = []
        j = 0
        for beat in range(self.beats):
            newest = SAMPLES_PER_BEAT * beat + SAMPLES_PER_BEAT - 1
            while j < len(positions) and positions[j] + 2 < newest:
                j += 1
            if j == len(positions):
                break
            result.append((beat, (j - PRE_CURSORS) // lanes))
        return result

    def newest_beats(self):
        """(g, beat) of the newest beat that group g samples, for groups that need no sample past E."""
        result = []
        for group in self.groups:
            newest = group.pointer + 2 * self.lanes + 1
            if newest <= self.last_sample:
                result.append((group.index, newest // SAMPLES_PER_BEAT))
        return result


# Datapath

class EjaModel:
    """One record at a time. Subclasses may override detector_inputs in tests."""

    def __init__(self, lanes=8):
        if not 6 <= lanes <= 8:
            raise ValueError("LANES must be 6 to 8")
        self.lanes = lanes

    def detector_inputs(self, z_window, v_window):
        return z_window

    def run_record(self, samples, settings, applies=()):
        lanes = self.lanes
        if not samples or len(samples) % SAMPLES_PER_BEAT:
            raise ValueError("a record holds whole beats")
        for value in samples:
            if not -128 <= value <= 127:
                raise ValueError(f"sample {value} is not 8-bit signed")
        settings.check()
        applies = sorted(applies, key=lambda item: item.group)
        for item in applies:
            item.settings.check()
            if item.group < 1:
                raise ValueError("an apply loads at group 1 or later")
        if len({item.group for item in applies}) != len(applies):
            raise ValueError("two applies at one group")

        beats = len(samples) // SAMPLES_PER_BEAT
        trace = RecordTrace(lanes, beats, settings, applies)
        last_sample = trace.last_sample
        lead = 2
        x = [0] * lead + list(samples) + [0] * (2 * lanes + 8)

        # settings schedule
        schedule = [(0, settings)] + [(item.group, item.settings) for item in applies]

        def settings_of(g):
            active = settings
            for group, values in schedule:
                if group <= g:
                    active = values
            return active

        loads_at = {item.group: item.settings.ffe_taps for item in applies if item.load_taps}

        y_all = []
        z_all = []
        pointers = []
        carries = []
        phases_after = []

        def front(g, drain):
            group = GroupTrace(g)
            if g == 0:
                pointer = 0
            else:
                carry = carries[g - LOOP_DELAY] if g >= LOOP_DELAY else 0
                pointer = pointers[g - 1] + 2 * lanes + 2 * carry
            phase = settings.phase_init if g < LOOP_DELAY else phases_after[g - LOOP_DELAY]
            pointers.append(pointer)
            offset = phase >> 23
            mu = (phase >> 18) & 31
            group.pointer = pointer
            group.phase = phase
            group.offset = offset
            group.mu = mu
            group.drain = drain
            if drain:
                group.window = [(0, 0, 0, 0)] * lanes
                group.y = [0] * lanes
            else:
                c0, c1, c2, c3 = COEFFICIENTS[mu]
                window = []
                ys = []
                for lane in range(lanes):
                    m = pointer + 2 * lane + offset + lead
                    taps = (x[m - 1], x[m], x[m + 1], x[m + 2])
                    window.append(taps)
                    ys.append(sat8(round6(c0 * taps[0] + c1 * taps[1] + c2 * taps[2] + c3 * taps[3])))
                group.window = window
                group.y = ys
            h0, h1, h2, h3 = settings_of(g - 1 if drain else g).ctle_taps
            base = len(y_all)
            y_all.extend(group.y)
            zs = []
            for lane in range(lanes):
                k = base + lane
                acc = h0 * y_all[k]
                if k >= 1:
                    acc += h1 * y_all[k - 1]
                if k >= 2:
                    acc += h2 * y_all[k - 2]
                if k >= 3:
                    acc += h3 * y_all[k - 3]
                zs.append(sat8(round6(acc)))
            z_all.extend(zs)
            group.z = zs
            return group

        lms = [tap * 256 for tap in settings.ffe_taps]
        lms_history = []
        start_taps = list(settings.ffe_taps)
        previous_decision = 0
        previous_z = 0
        previous_v = 0
        freq = settings.freq_init
        phase = settings.phase_init

        current = front(0, False)
        g = 0
        while True:
            group = current
            active = settings_of(g)
            group.last = group.pointer + 2 * lanes + 5 > last_sample
            if group.last:
                mask = 0
                for lane in range(lanes):
                    if group.pointer + 2 * lane + 3 <= last_sample:
                        mask |= 1 << lane
            else:
                mask = (1 << lanes) - 1
            group.mask = mask
            following = front(g + 1, group.last)

            # FFE with the LMS state of group g - 7
            taps = start_taps if g < LMS_DELAY else [state >> 8 for state in lms_history[g - LMS_DELAY]]
            group.taps = list(taps)
            base = g * lanes
            vs = []
            for lane in range(lanes):
                k = base + lane
                acc = 0
                for i in range(FFE_TAPS):
                    n = k + PRE_CURSORS - i
                    if n >= 0:
                        acc += taps[i] * z_all[n]
                vs.append(sat8(round6(acc)))
            group.v = vs

            # DFE
            b = active.dfe_tap
            t0, t1, t2 = active.thresholds
            amplitude = active.amplitude
            prior = previous_decision
            us, decisions, qs, errs = [], [], [], []
            for lane in range(lanes):
                u = vs[lane] - b * lvl(previous_decision)
                a = (u >= t0) + (u >= t1) + (u >= t2)
                us.append(u)
                decisions.append(a)
                qs.append(sat8(u))
                errs.append(u - amplitude * lvl(a))
                previous_decision = a
            group.u = us
            group.a = decisions
            group.q = qs
            group.err = errs

            # Mueller-Muller detector and timing error
            inputs = self.detector_inputs([previous_z] + group.z, [previous_v] + vs)
            weights = active.te_weights
            es, tes = [], []
            before = prior
            for lane in range(lanes):
                a = decisions[lane]
                e = inputs[lane + 1] * lvl(before) - inputs[lane] * lvl(a)
                es.append(e)
                tes.append(timing_error(e, weights[4 * before + a]))
                before = a
            group.e = es
            group.err_sum = sum(es)
            group.te = tes
            previous_z = group.z[-1]
            previous_v = vs[-1]

            # LMS
            if g in loads_at:
                lms = [tap * 256 for tap in loads_at[g]]
                group.lms_action = "load"
            elif not active.freeze:
                inputs = [z_all[n] if n >= 0 else 0 for n in range(base - FFE_TAPS + PRE_CURSORS + 1, base + lanes + PRE_CURSORS)]
                lms = lms_step(lms, errs, inputs, active.lms_mu)
                group.lms_action = "adapt"
            else:
                group.lms_action = "hold"
            lms_history.append(tuple(lms))
            group.lms_state = tuple(lms)

            # loop filter and phase accumulator
            phase, freq, prop, carry = loop_step(phase, freq, group.err_sum, active)
            group.prop = prop
            group.freq = freq
            group.phase_after = phase
            group.carry = carry
            carries.append(carry)
            phases_after.append(phase)

            trace.groups.append(group)
            if group.last:
                trace.drain = following
                break
            current = following
            g += 1

        trace.lms_final = tuple(lms)
        last_group = len(trace.groups) - 1
        trace.unused_applies = [item for item in applies if item.group > last_group]
        return trace


# Averager

class Averager:
    """TE_SUM and Q_SUM of every pattern position, as held in the four macros.

    A field is None where the specification leaves the contents undefined:
    positions that no first repetition has reached since the model started.
    """

    def __init__(self):
        self.te_sum = [None] * (WORDS * FIELDS_PER_WORD)
        self.q_sum = [None] * (WORDS * FIELDS_PER_WORD)

    def accumulate(self, trace, length, repeats):
        if not 32 <= length <= 8191 or not 1 <= repeats <= 256:
            raise ValueError("pattern length or repetitions out of range")
        te = trace.symbol_values("te")
        q = trace.symbol_values("q")
        count = min(len(te), length * repeats)
        for k in range(count):
            position = k % length
            if k < length:
                self.te_sum[position] = te[k] & 0xFFFF
                self.q_sum[position] = q[k] & 0xFFFF
            else:
                self.te_sum[position] = (self.te_sum[position] + te[k]) & 0xFFFF
                self.q_sum[position] = (self.q_sum[position] + q[k]) & 0xFFFF

        # pad fields of the last word, or what the first repetition missed
        word_end = -(-length // FIELDS_PER_WORD) * FIELDS_PER_WORD
        if count >= length:
            for position in range(length, word_end):
                self.te_sum[position] = 0
                self.q_sum[position] = 0
        else:
            for position in range(count, word_end):
                self.te_sum[position] = None
                self.q_sum[position] = None
        return count

    def sums_word(self, position):
        """The APB word of SUMS[position], or None where undefined."""
        te, q = self.te_sum[position], self.q_sum[position]
        if te is None or q is None:
            return None
        return q << 16 | te

    def word(self, index):
        value = 0
        for f in range(FIELDS_PER_WORD):
            field_value = self.sums_word(FIELDS_PER_WORD * index + f)
            if field_value is None:
                return None
            value |= field_value << (32 * f)
        return value

    @staticmethod
    def clipped(trace, count):
        """TE_CLIPPED after an accumulation that took the first `count` symbols of `trace`."""
        return sum(te in TE_LIMITS for te in trace.symbol_values("te")[:count])

    @staticmethod
    def location(index):
        """(macro, address) of word `index`."""
        return index % MACROS, index // MACROS

    def macro_contents(self):
        contents = {}
        for index in range(WORDS):
            value = self.word(index)
            if value is not None:
                contents[self.location(index)] = value
        return contents


# Command line

def dump_group(group, out):
    out.write(
        f"group {group.index}  P {group.pointer}  phase {group.phase:06x} (s {group.offset} mu {group.mu})"
        f"  mask {group.mask:02x}  last {int(group.last)}\n"
    )
    out.write("  lane  x[m-1] x[m] x[m+1] x[m+2]     y    z    v     u  a    q   err     e   te\n")
    for lane in range(group.lanes):
        w = group.window[lane]
        out.write(
            f"  {lane:4d}  {w[0]:6d} {w[1]:4d} {w[2]:6d} {w[3]:6d}  {group.y[lane]:4d} {group.z[lane]:4d}"
            f" {group.v[lane]:4d} {group.u[lane]:5d} {group.a[lane]:2d} {group.q[lane]:4d}"
            f" {group.err[lane]:5d} {group.e[lane]:5d} {group.te[lane]:4d}\n"
        )
    out.write(
        f"  err_sum {group.err_sum}  prop {group.prop}  freq {group.freq}"
        f"  phase after {group.phase_after:06x}  carry {group.carry}\n"
    )
    out.write(f"  taps {group.taps}  lms {group.lms_action} {list(group.lms_state)}\n")
    out.write(f"  out tlast {group.tlast} tuser {group.tuser:02x} tdata {group.tdata:020x}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="EJA reference model")
    parser.add_argument("--dump", metavar="CASE", help="print every group of a case")
    parser.add_argument("--check", metavar="CASE", nargs="+", help="replay cases and compare with their files")
    parser.add_argument("--record", type=int, help="only this record of the case (from 0)")
    parser.add_argument("--groups", default=":", help="group range A:B of each record")
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--release", choices=RELEASES, default=RELEASES[0],
                        help="register map of this release, and its folder of cases")
    args = parser.parse_args(argv)

    import eja_cases

    if args.check:
        failed = False
        for name in args.check:
            faults = eja_cases.check_case(name, args.lanes, args.release)
            print(f"{name}: {'PASS' if not faults else 'FAIL'}")
            for fault in faults:
                print(f"  {fault}")
            failed |= bool(faults)
        return 1 if failed else 0

    if args.dump:
        device = eja_cases.replay(args.dump, args.lanes, args.release)
        first, _, last = args.groups.partition(":")
        out = sys.stdout
        for number, (trace, offset) in enumerate(zip(device.traces, device.output_offsets)):
            if args.record is not None and number != args.record:
                continue
            out.write(
                f"record {number}  beats {trace.first_beat}..{trace.first_beat + trace.beats - 1}"
                f"  groups {len(trace.groups)}  symbols {trace.symbol_count}  first output line {offset}\n"
            )
            for group in trace.groups[int(first or 0):int(last) if last else None]:
                dump_group(group, out)
            out.write(f"drain  P {trace.drain.pointer}  z {trace.drain.z}\n")
            out.write(f"lms final {list(trace.lms_final)}\n")
        return 0

    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
