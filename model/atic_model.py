#!/usr/bin/env python3
"""Bit-exact reference model of the ATI canceller calibrator, as seen at its ports."""

import argparse
import random
import sys

SAMPLES = 8192
WINDOW_CYCLES = 4096
SLOTS = 12
TAP_BITS = 10
OFFSET_BITS = 6

MAIN = 0
UPPER = 1
LOWER = 2

OUTCOME_NONE = 0
OUTCOME_COMMITTED = 1
OUTCOME_NOT_BETTER = 2
OUTCOME_CANCELLED = 3

# Side samples are read this far outside the window at most: offsets reach
# -32 and +31 and tap positions -6 to +5.
PAD = 40


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


# Tap word

def tap_slot(j, taps):
    return j + 6 - taps // 2


def decode_word(word, taps):
    """Taps and offsets of a table word; zero when the word is not valid."""
    valid = (word >> 252) & 1
    if not valid:
        return False, [0] * taps, [0] * taps, 0, 0
    upper = []
    lower = []
    for j in range(taps):
        slot = tap_slot(j, taps)
        upper.append(signed(word >> (TAP_BITS * slot), TAP_BITS))
        lower.append(signed(word >> (120 + TAP_BITS * slot), TAP_BITS))
    upper_offset = signed(word >> 240, OFFSET_BITS)
    lower_offset = signed(word >> 246, OFFSET_BITS)
    return True, upper, lower, upper_offset, lower_offset


def encode_word(upper, lower, upper_offset, lower_offset, taps, valid=True):
    word = 0
    for j in range(taps):
        slot = tap_slot(j, taps)
        word |= (upper[j] & 0x3FF) << (TAP_BITS * slot)
        word |= (lower[j] & 0x3FF) << (120 + TAP_BITS * slot)
    word |= (upper_offset & 0x3F) << 240
    word |= (lower_offset & 0x3F) << 246
    word |= int(bool(valid)) << 252
    return word


# Capture

def capture(cycles, tag, latency=0):
    """Window stored from a port trace that starts in the first cycle after arming.

    Each cycle is a dict with valid, sync, track, sample0, sample1 and, for the
    main stream, det_valid and decision (two bits, bit 0 for the earlier
    sample). Returns the samples (signed), the decisions (+1 or -1, main only),
    whether a decision was missing, and the index of the cycle that completed
    the stream (None if it never completes).
    """
    samples = []
    decisions = []
    missing = False
    opened = False
    stored = 0
    last = None
    for time, cycle in enumerate(cycles):
        if not cycle.get("valid") or cycle.get("track") != tag:
            continue
        if not opened:
            if not cycle.get("sync"):
                continue
            opened = True
        samples.append(signed(cycle["sample0"], 8))
        samples.append(signed(cycle["sample1"], 8))
        if tag == MAIN:
            later = time + latency
            if later >= len(cycles):
                return samples, decisions, missing, None
            det = cycles[later]
            if not det.get("det_valid"):
                missing = True
            bits = det.get("decision", 0)
            decisions.append(1 if bits & 1 else -1)
            decisions.append(1 if bits & 2 else -1)
            last = later
        else:
            last = time
        stored += 1
        if stored == WINDOW_CYCLES:
            return samples, decisions if tag == MAIN else None, missing, last
    return samples, decisions if tag == MAIN else None, missing, None


# Passes

class Window:
    """Main samples y, decisions a (+1/-1) and side samples u and l, 8,192 each."""

    def __init__(self, main, decisions, upper, lower):
        assert len(main) == len(decisions) == len(upper) == len(lower) == SAMPLES
        self.main = list(main)
        self.decisions = list(decisions)
        self.upper_padded = [0] * PAD + list(upper) + [0] * PAD
        self.lower_padded = [0] * PAD + list(lower) + [0] * PAD
        a = [-1, -1] + self.decisions
        self.previous1 = a[1:-1]
        self.previous2 = a[:-2]

    def side(self, padded, offset, j, taps):
        start = PAD + offset + j - taps // 2
        return padded[start:start + SAMPLES]


def run_pass(window, upper_taps, lower_taps, upper_offset, lower_offset, target,
             taps, correlate=False):
    """One pass over the window: disagreement count and, if asked, the correlations."""
    g0, g1, g2 = target
    total = [0] * SAMPLES
    for padded, weights, offset in ((window.upper_padded, upper_taps, upper_offset),
                                    (window.lower_padded, lower_taps, lower_offset)):
        for j in range(taps):
            if weights[j]:
                h = weights[j]
                segment = window.side(padded, offset, j, taps)
                total = [s + h * x for s, x in zip(total, segment)]

    errors = []
    count = 0
    for y, a, a1, a2, s in zip(window.main, window.decisions, window.previous1,
                               window.previous2, total):
        cancel = (s + 256) >> 9
        e = saturate(y - (g0 * a + g1 * a1 + g2 * a2) - cancel, 10)
        errors.append(e)
        z = e + g0 * a
        decided = 1 if z >= 0 else -1
        if decided != a:
            count += 1

    if not correlate:
        return count, None, None
    upper_corr = []
    lower_corr = []
    for padded, result, offset in ((window.upper_padded, upper_corr, upper_offset),
                                   (window.lower_padded, lower_corr, lower_offset)):
        for j in range(taps):
            segment = window.side(padded, offset, j, taps)
            c = sum(e * x for e, x in zip(errors, segment))
            assert -(1 << 31) <= c < (1 << 31)
            result.append(c)
    return count, upper_corr, lower_corr


def step(correlation, shift):
    if shift == 0:
        return correlation
    return (correlation + (1 << (shift - 1))) >> shift


def update(weights, correlations, shift):
    return [saturate(h + step(c, shift), 10) for h, c in zip(weights, correlations)]


# Calibration

class Settings:
    def __init__(self, index=0, passes=1, from_stored=False, step_shift=0,
                 upper_offset=0, lower_offset=0, target=(0, 0, 0)):
        assert 1 <= passes <= 8
        assert 0 <= step_shift <= 31
        assert -32 <= upper_offset <= 31 and -32 <= lower_offset <= 31
        self.index = index
        self.passes = passes
        self.from_stored = from_stored
        self.step_shift = step_shift
        self.upper_offset = upper_offset
        self.lower_offset = lower_offset
        self.target = tuple(target)


def calibrate(window, settings, stored_word, taps, cancelled=False):
    """Baseline, fit and replay passes and the commit decision.

    stored_word is the table word of the index at the start. cancelled means
    an AXI table write to the index before the commit. Returns a dict with the
    two counts, the outcome, the candidate word and the table word afterwards.
    """
    assert 8 <= taps <= 12
    valid, stored_upper, stored_lower, stored_uo, stored_lo = decode_word(stored_word, taps)
    baseline, _, _ = run_pass(window, stored_upper, stored_lower, stored_uo, stored_lo,
                              settings.target, taps)

    if settings.from_stored:
        upper, lower = list(stored_upper), list(stored_lower)
    else:
        upper, lower = [0] * taps, [0] * taps
    fit_counts = []
    for _ in range(settings.passes):
        count, upper_corr, lower_corr = run_pass(
            window, upper, lower, settings.upper_offset, settings.lower_offset,
            settings.target, taps, correlate=True)
        fit_counts.append(count)
        upper = update(upper, upper_corr, settings.step_shift)
        lower = update(lower, lower_corr, settings.step_shift)

    replay, _, _ = run_pass(window, upper, lower, settings.upper_offset,
                            settings.lower_offset, settings.target, taps)
    candidate = encode_word(upper, lower, settings.upper_offset, settings.lower_offset, taps)

    # A cancelled calibration reports 3 whatever its counts are.
    if cancelled:
        outcome = OUTCOME_CANCELLED
        after = stored_word
    elif replay < baseline:
        outcome = OUTCOME_COMMITTED
        after = candidate
    else:
        outcome = OUTCOME_NOT_BETTER
        after = stored_word
    return {
        "baseline": baseline,
        "replay": replay,
        "outcome": outcome,
        "candidate": candidate,
        "after": after,
        "fit_counts": fit_counts,
        "upper": upper,
        "lower": lower,
    }


# Self-test

def _zero_window():
    return Window([0] * SAMPLES, [1] * SAMPLES, [0] * SAMPLES, [0] * SAMPLES)


def _check(name, seen, expected):
    if seen != expected:
        raise AssertionError("%s: expected %r, got %r" % (name, expected, seen))


def self_test():
    # saturation and rounding helpers
    _check("sat10 high", saturate(600, 10), 511)
    _check("sat10 low", saturate(-600, 10), -512)
    _check("round +1/2", (256 + 256) >> 9, 1)
    _check("round below +1/2", (255 + 256) >> 9, 0)
    _check("round -1/2", (-256 + 256) >> 9, 0)
    _check("round below -1/2", (-257 + 256) >> 9, -1)
    _check("step m=0", step(-7, 0), -7)
    _check("step m=1 -1", step(-1, 1), 0)
    _check("step m=1 -3", step(-3, 1), -1)
    _check("step m=1 3", step(3, 1), 2)
    _check("step m=4 -24", step(-24, 4), -1)
    _check("step m=4 -25", step(-25, 4), -2)
    _check("step m=31", step((1 << 29), 31), 0)
    _check("update saturates", update([500, -500], [100, -100], 0), [511, -512])

    # slot mapping: slot s always means offset s - 6
    _check("slots T=8", [tap_slot(j, 8) for j in (0, 7)], [2, 9])
    _check("slots T=9", [tap_slot(j, 9) for j in (0, 8)], [2, 10])
    _check("slots T=10", [tap_slot(j, 10) for j in (0, 9)], [1, 10])
    _check("slots T=11", [tap_slot(j, 11) for j in (0, 10)], [1, 11])
    _check("slots T=12", [tap_slot(j, 12) for j in (0, 11)], [0, 11])
    word = encode_word([1] + [0] * 9, [0] * 9 + [-1], -32, 31, 10)
    _check("word upper tap 0", word & ((1 << 120) - 1), 1 << 10)
    _check("word lower tap 9", (word >> 120) & ((1 << 120) - 1), 0x3FF << 100)
    _check("word offsets", (word >> 240) & 0xFFF, (31 << 6) | 32)
    _check("word valid", word >> 252, 1)
    _check("decode", decode_word(word, 10), (True, [1] + [0] * 9, [0] * 9 + [-1], -32, 31))
    _check("decode invalid", decode_word(word & ~(1 << 252), 8)[0], False)
    # unused slots are ignored on read
    junk = word | 0x3FF | (0x3FF << 110) | (0x7 << 253)
    _check("decode junk", decode_word(junk, 10), decode_word(word, 10))

    # one nonzero side sample: u[100] = 10, tap of offset +1 at 256
    main = [0] * SAMPLES
    upper = [0] * SAMPLES
    upper[100] = 10
    window = Window(main, [1] * SAMPLES, upper, [0] * SAMPLES)
    taps = 10
    hu = [0] * taps
    hu[6] = 256          # j = 6 is offset +1 with T = 10
    # S[99] = 2560, c = 5, e[99] = -5; every other e is 0 with a zero target
    count, cu, cl = run_pass(window, hu, [0] * taps, 0, 0, (0, 0, 0), taps, correlate=True)
    _check("single sample count", count, 1)
    # Cu[j] = sum e[k] u[k+j-5]: only k = 99 with j = 6 meets u[100]
    _check("single sample Cu", cu, [0] * 6 + [-50] + [0] * 3)
    _check("single sample Cl", cl, [0] * taps)
    # an upper offset of +31 moves it to k = 68, and the slicer flips there
    # with g0 = 4: z = e + 4 = -1 < 0
    count, cu, _ = run_pass(window, hu, [0] * taps, 31, 0, (4, 0, 0), taps, correlate=True)
    _check("offset +31 count", count, 1)
    # e[68] = -4 - 5 = -9; every other e = -4, and u[100] meets k = 68 at j = 6
    _check("offset +31 Cu", cu[6], -90)
    _check("offset +31 Cu other", cu[5], -40)
    # offset -32: u[0] meets k = 28 at the tap of offset +4, u[8191] falls outside
    upper_end = [0] * SAMPLES
    upper_end[0] = 100
    upper_end[8191] = 100
    window = Window(main, [1] * SAMPLES, upper_end, [0] * SAMPLES)
    hu = [0] * taps
    hu[9] = 511
    # S[28] = 51100, c = 100
    count, cu, _ = run_pass(window, hu, [0] * taps, -32, 0, (0, 0, 0), taps, correlate=True)
    _check("offset -32 count", count, 1)
    _check("offset -32 Cu", cu, [0] * 9 + [-10000])

    # rounding of the cancellation: S = 256 gives c = 1, S = -256 gives 0
    upper = [0] * SAMPLES
    upper[0] = 1
    upper[1] = -1
    window = Window([0] * SAMPLES, [1] * SAMPLES, upper, [0] * SAMPLES)
    hu = [0] * taps
    hu[5] = 256          # offset 0
    _, cu, _ = run_pass(window, hu, [0] * taps, 0, 0, (0, 0, 0), taps, correlate=True)
    # e[0] = -1, e[1] = 0: Cu[5] = -1 * 1
    _check("rounding", cu[5], -1)
    _check("rounding next", cu[6], 1)

    # error saturation and the target with a[-1] = a[-2] = -1
    main = [127] * SAMPLES
    decisions = [-1] * SAMPLES
    upper = [-128] * SAMPLES
    window = Window(main, decisions, upper, [0] * SAMPLES)
    hu = [511] * taps
    # S = 10 * 511 * -128 = -654080, c = -1277, y - t - c = 127 + 3*64 + 1277 > 511
    count, cu, _ = run_pass(window, hu, [0] * taps, 0, 0, (64, 64, 64), taps, correlate=True)
    # z = 511 - 64 >= 0 decides +1 against a = -1 everywhere
    _check("saturated count", count, SAMPLES)
    # k = 0 meets u only from j = 5 on (offsets 0..4); the window end drops some too
    _check("saturated Cu[5]", cu[5], 511 * -128 * SAMPLES)

    # target alone: a = +1 after two -1 decisions before the window
    main = [0] * SAMPLES
    window = Window(main, [1] * SAMPLES, [0] * SAMPLES, [0] * SAMPLES)
    count, cu, _ = run_pass(window, [0] * taps, [0] * taps, 0, 0, (10, 20, 30), taps)
    # e[0] = -(10 - 20 - 30) = 40, e[1] = -(10 + 20 - 30) = 0, then -60: z = -50 at k >= 2
    _check("target count", count, SAMPLES - 2)

    # calibration: a stored word with valid clear is taken as zero taps
    draw = random.Random(1)
    upper = [draw.randint(-30, 30) for _ in range(SAMPLES)]
    decisions = [draw.choice((1, -1)) for _ in range(SAMPLES)]
    main = []
    for k in range(SAMPLES):
        a = decisions[k]
        a1 = decisions[k - 1] if k >= 1 else -1
        s = 500 * upper[k]
        main.append(saturate(16 * a + 8 * a1 + ((s + 256) >> 9), 8))
    window = Window(main, decisions, upper, [0] * SAMPLES)
    settings = Settings(index=3, passes=2, step_shift=12, target=(16, 8, 0))
    stored = encode_word([5] * taps, [5] * taps, 1, 1, taps, valid=False)
    result = calibrate(window, settings, stored, taps)
    _check("calibration baseline", result["baseline"], run_pass(
        window, [0] * taps, [0] * taps, 0, 0, (16, 8, 0), taps)[0])
    _check("calibration outcome", result["outcome"], OUTCOME_COMMITTED)
    _check("calibration after", result["after"], result["candidate"])
    _check("candidate spare bits", result["candidate"] >> 253, 0)
    _check("calibration cancelled", calibrate(window, settings, stored, taps, cancelled=True)["after"], stored)
    # a huge step shift leaves the stored taps as they are: equal counts do not commit
    settings = Settings(index=3, passes=1, from_stored=True, step_shift=31, upper_offset=0,
                        lower_offset=0, target=(16, 8, 0))
    stored = result["candidate"]
    again = calibrate(window, settings, stored, taps)
    _check("equal counts", again["replay"], again["baseline"])
    _check("equal outcome", again["outcome"], OUTCOME_NOT_BETTER)

    # capture: gaps, other tags, sync inside the window, detector latency
    trace = []
    for t in range(3 * WINDOW_CYCLES):
        trace.append({"valid": 1, "sync": 0, "track": 3, "sample0": 0, "sample1": 0,
                      "det_valid": 1, "decision": 0})
    trace[5].update(valid=1, sync=1, track=UPPER)        # not our tag
    trace[6].update(valid=0, sync=1, track=MAIN)         # not valid
    stored_times = []
    t = 10
    n = 0
    while n < WINDOW_CYCLES:
        if t % 7 == 3:
            trace[t].update(valid=0, track=MAIN)
        elif t % 11 == 4:
            trace[t].update(track=LOWER)
        else:
            trace[t].update(track=MAIN, sync=1 if n in (0, 9) else 0,
                            sample0=(2 * n) & 0xFF, sample1=(2 * n + 1) & 0xFF)
            stored_times.append(t)
            n += 1
        t += 1
    latency = 127
    for n, time in enumerate(stored_times):
        trace[time + latency]["decision"] = (n & 1) | 2
    trace[stored_times[100] + latency]["det_valid"] = 0
    samples, decisions, missing, last = capture(trace, MAIN, latency)
    _check("capture samples", samples[:4], [0, 1, 2, 3])
    _check("capture wrap", samples[256:258], [0, 1])
    _check("capture negative", samples[254:256], [-2, -1])
    _check("capture decisions", decisions[:4], [-1, 1, 1, 1])
    _check("capture missing", missing, True)
    _check("capture complete", last, stored_times[-1] + latency)
    trace[stored_times[100] + latency]["det_valid"] = 1
    trace[stored_times[100] + latency + 1]["det_valid"] = 0
    if stored_times[100] + 1 not in stored_times:
        _check("capture unused det_valid", capture(trace, MAIN, latency)[2], False)
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        self_test()
        print("model self-test passed")
        return 0
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
