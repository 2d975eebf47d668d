#!/usr/bin/env python3
"""Checks of the reference model and of the testbench cases."""

import filecmp
import io
import os
import sys
import tempfile
import traceback
from contextlib import redirect_stdout

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import gen_cases  # noqa: E402
import wfr_model as wm  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
POINTS = 61 * 61

# An rms residual of 2 LSB a point, in internal units. Rounding x to its LSB
# alone leaves about 1.4 LSB, so below this the solve is at its floor.
RESIDUAL_FLOOR = 2 * 16 * 61

# Largest piston that one frame may add to x before the output pass, 1% of
# full scale, so that a large screen does not clamp in F2.
PISTON_LIMIT = 328

# the intake's exponent and the 128 of the sequencer
SITE_COUNT = 129

# small uniform tilts, (sx, sy), and the largest error of the last frame
SMALL_TILTS = ((2, 0), (3, 0), (0, 2))
SMALL_TILT_FRAMES = 6
SMALL_TILT_TOLERANCE = 6

# After a frame that saturates, the next frame must not, and from the one
# after it the phase must lie within this of the unsaturated solve.
RECOVERY_TOLERANCE = 32

# From the third frame after a core reset the phase must lie within this of a
# solve whose exponents were learned from the same frame.
RESET_TOLERANCE = 8

TILT_FRAMES = 12
TILT_ITERATIONS = 8
TILT_TOLERANCE = 120


def fresh_frames(model, frames, iterations):
    return [model.run_frame(slopes, iterations) for slopes in frames]


def residual_falls(norms):
    return all(after < before or (before <= RESIDUAL_FLOOR and after <= RESIDUAL_FLOOR)
               for before, after in zip(norms, norms[1:]))


# Primitives

def test_narrow():
    values = np.array([3, 5, -3, -5, 1, -1, 6, 7], dtype=np.int64)
    mantissa, saturated = wm.narrow(values, 1)
    assert list(mantissa) == [2, 2, -2, -2, 0, 0, 3, 4] and saturated == 0, mantissa
    mantissa, saturated = wm.narrow(np.array([1 << 20, -(1 << 20), 65535, -65537], dtype=np.int64), 1)
    assert list(mantissa) == [32767, -32768, 32767, -32768] and saturated == 3, (mantissa, saturated)

    model = wm.WfrModel()
    model.result = wm.FrameResult()
    value = np.zeros((8, 8), dtype=np.int64)
    value[0, 0] = 70000
    model._site("D16.Cb8", 3, 8, value, "Cb")
    assert model.exponents[("D16.Cb8", 3)] == 3 and model.exponents[("D16.Cb8", 0)] == 7
    model._site("D16.Cb8", 3, 8, value * 0, "Cb")
    assert model.exponents[("D16.Cb8", 3)] == 3, "a zero maximum must keep the exponent"
    value[0, 0] = 1
    model._site("D16.Cb8", 3, 8, value, "Cb")
    assert model.exponents[("D16.Cb8", 3)] == 0


def test_divide_and_scale():
    assert wm.divide(1, 1, 0) == (65536, -16)
    assert wm.divide(-3, 2, 5) == (-98304, -11)
    assert wm.divide(1, 3, 0) == (43690, -17), wm.divide(1, 3, 0)
    assert wm.divide(0, 7, 3) == (0, 0) and wm.divide(7, 0, 3) == (0, 0)
    for numerator, denominator in ((123456789, 987), (-(1 << 54), 3), (5, -(1 << 50))):
        mantissa, exponent = wm.divide(numerator, denominator, 0)
        assert (1 << 15) <= abs(mantissa) < (1 << 17)
        ratio = abs(numerator) / abs(denominator)
        assert abs(abs(mantissa) * 2.0 ** exponent - ratio) <= ratio * 2.0 ** -14

    product = np.array([-3, 3, 1 << 40, -(1 << 40)], dtype=np.int64)
    assert list(wm.scale(product, -1)) == [-1, 2, (1 << 31) - 1, -(1 << 31)]
    assert list(wm.scale(product, -20)) == [0, 0, 1 << 20, -(1 << 20)]
    assert list(wm.scale(product, 9)) == [-768, 768, (1 << 31) - 1, -(1 << 31)]
    assert list(wm.scale(product, -50)) == [0, 0, 1, -1]


def test_stencil():
    generator = np.random.default_rng(7)
    for level in (64, 32, 16, 8):
        mask = wm.MASK[level]
        assert not wm.stencil16(np.where(mask, 1234, 0), level).any(), "piston must be in the null space"
        first = np.where(mask, generator.integers(-4000, 4000, (level, level)), 0)
        second = np.where(mask, generator.integers(-4000, 4000, (level, level)), 0)
        assert wm.dot(first, wm.stencil16(second, level)) == wm.dot(second, wm.stencil16(first, level))

    impulse = np.zeros((64, 64), dtype=np.int64)
    for point, centre in (((0, 0), 18), ((0, 30), 35), ((30, 30), 68), ((60, 60), 18)):
        impulse[:] = 0
        impulse[point] = 1
        assert wm.stencil16(impulse, 64)[point] == centre, (point, wm.stencil16(impulse, 64)[point])


def test_transfer():
    generator = np.random.default_rng(11)
    for level in (64, 32, 16):
        coarse = level // 2
        fine = 4 * np.where(wm.MASK[level], generator.integers(-500, 500, (level, level)), 0)
        correction = 4 * np.where(wm.MASK[coarse], generator.integers(-500, 500, (coarse, coarse)), 0)
        assert wm.dot(wm.restrict(fine, level), correction) == wm.dot(fine, wm.prolong(correction, level)), level


def test_intake():
    model = wm.WfrModel()
    model.result = wm.FrameResult()
    slopes = np.zeros((60, 60, 2), dtype=np.int64)
    slopes[10, 20, 0] = 8
    b, saturated = model.intake(slopes)
    expected = {(11, 21): 1, (10, 20): -1, (10, 21): 1, (11, 20): -1}
    assert saturated == 0 and b.exponent == 7
    assert {tuple(p): int(b.mantissa[tuple(p)]) for p in np.argwhere(b.mantissa)} == expected
    # 16 G is at most 128, so the next frame takes b at exponent 0
    assert model.exponents[("intake.b", 0)] == 0
    b, saturated = model.intake(slopes)
    assert b.exponent == 0 and int(b.mantissa[11, 21]) == 128

    slopes = gen_cases.screen_frames(5, 1, 3000, tilt=(20, -30))[0]
    beats = wm.slope_beats(slopes)
    assert (wm.slopes_from_beats(beats) == slopes).all()
    assert beats[31] == ((int(slopes[1, 2, 0]) & 0xFFFF) | (int(slopes[1, 2, 1]) & 0xFFFF) << 16
                         | (int(slopes[1, 3, 0]) & 0xFFFF) << 32 | (int(slopes[1, 3, 1]) & 0xFFFF) << 48)

    model = wm.WfrModel()
    model.result = wm.FrameResult()
    b, saturated = model.intake(gen_cases.waffle_frame())
    assert saturated == 900, saturated


def test_reset():
    model = wm.WfrModel()
    assert len(model.exponents) == SITE_COUNT and set(model.exponents.values()) == {wm.RESET_EXPONENT}
    frames = gen_cases.screen_frames(6, 4, 1700, tilt=(6, -4))
    results = fresh_frames(model, frames[:3], 4)
    sites = [[p["site"] for p in result.passes] for result in results]
    assert results[0].skipped_f0 and "F0.r" not in sites[0]
    assert not results[1].skipped_f0 and sites[1].count("F0.r") == 1

    model.reset()
    after_reset = model.run_frame(frames[3], 4)
    reference = wm.WfrModel().run_frame(frames[3], 4)
    assert after_reset.beats == reference.beats and after_reset.saturations == reference.saturations


# Review case 1: pure tilt and piston

def test_tilt():
    model = wm.WfrModel()
    ramp = 100 * (np.arange(61) - 30)
    for frame in range(TILT_FRAMES):
        result = model.run_frame(gen_cases.tilt_frame(100), TILT_ITERATIONS)
        error = int(np.max(np.abs(result.phase[:61, :61] - ramp[None, :])))
        print("    tilt frame %2d: max |x - 100 (x - 30)| %5d LSB, piston removed %6d, residual %s"
              % (frame, error, result.mean_x, result.residual_norms))
    slope = np.polyfit(np.arange(61), result.phase[:61, :61].mean(axis=0), 1)[0]
    print("    fitted slope %.2f LSB a point" % slope)
    assert error <= TILT_TOLERANCE, "tilt error %d LSB over %d" % (error, TILT_TOLERANCE)
    assert 96.0 <= slope <= 97.6, "slope %.2f" % slope


def test_piston():
    worst = []
    for name, frames, iterations in (("tilt", [gen_cases.tilt_frame(100)] * TILT_FRAMES, TILT_ITERATIONS),
                                     ("workload", gen_cases.screen_frames(1, 30, 1700, tilt=(6, -4)), 4)):
        model = wm.WfrModel()
        pistons = []
        for slopes in frames:
            result = model.run_frame(slopes, iterations)
            mean = model.x[:61, :61].sum() / POINTS
            assert abs(mean) <= 1.0, "%s: mean of x %.2f after the output pass" % (name, mean)
            pistons.append(result.mean_x)
        print("    %s: piston removed per frame %s" % (name, pistons))
        worst.append((max(abs(p) for p in pistons), name))
    largest, name = max(worst)
    assert largest <= PISTON_LIMIT, "%s adds a piston of %d LSB in one frame" % (name, largest)


# Review case 2: exponents per site and iteration

def exponent_sequence():
    """Large frames drifting two points a frame, then small and zero frames."""
    large = gen_cases.screen_frames(3, 12, 15000, tilt=(40, 25), drift=(512, 256))
    small = gen_cases.screen_frames(4, 5, 16, drift=(512, 256))
    zero = [gen_cases.tilt_frame(0)] * 4
    # frames settling after the reset or a change of size are left out
    return ([("large", slopes, f >= 4) for f, slopes in enumerate(large)]
            + [("small", slopes, f >= 2) for f, slopes in enumerate(small)]
            + [("zero", slopes, f >= 2) for f, slopes in enumerate(zero)])


def run_exponent_sequence(shared):
    model = wm.WfrModel(shared_exponents=shared)
    return [(kind, steady, model.run_frame(slopes, 4)) for kind, slopes, steady in exponent_sequence()]


def test_exponents():
    misses = []
    falls = []
    for index, (kind, steady, result) in enumerate(run_exponent_sequence(False)):
        norms = result.residual_norms
        print("    frame %2d %-5s %s SAT %4d residual %s" % (index, kind, "steady" if steady else "      ",
                                                             result.saturations, norms))
        if not steady:
            continue
        if result.saturations:
            misses.append("frame %d saturates %d times" % (index, result.saturations))
        if not residual_falls(norms):
            misses.append("frame %d residual rises" % index)
        if kind == "large":
            falls.append((norms[0] / norms[3]) ** (1 / 3))
    print("    large steady frames: residual falls %.1f to %.1f times an iteration over three iterations"
          % (min(falls), max(falls)))
    assert min(falls) >= 4, "the sequence does not converge at about 5x an iteration"
    assert not misses, "; ".join(misses)


def test_shared_exponents_saturate():
    counts = [result.saturations for kind, steady, result in run_exponent_sequence(True)
              if steady and kind == "large"]
    print("    one exponent per pass: SAT_COUNT of the steady large frames %s" % counts)
    assert 2 * sum(1 for count in counts if count) >= len(counts), counts


# Review case L1: small tilts

def test_small_tilt():
    centred = np.arange(61) - 30
    misses = []
    for sx, sy in SMALL_TILTS:
        model = wm.WfrModel()
        ramp = sx * centred[None, :] + sy * centred[:, None]
        errors = []
        for frame in range(SMALL_TILT_FRAMES):
            result = model.run_frame(gen_cases.tilt_frame(sx, sy), 4)
            errors.append(int(np.max(np.abs(result.phase[:61, :61] - ramp))))
        phase = result.phase[:61, :61]
        slope = np.polyfit(np.arange(61), phase.mean(axis=0) if sx else phase.mean(axis=1), 1)[0]
        print("    sx %d sy %d: max |x - ramp| per frame %s LSB, fitted slope %.2f" % (sx, sy, errors, slope))
        if errors[-1] > SMALL_TILT_TOLERANCE:
            misses.append("sx %d sy %d ends %d LSB off the ramp" % (sx, sy, errors[-1]))
    assert not misses, "; ".join(misses)


# Review case L2: saturation after a step, and iterations that did not run

def cosine_step(slopes, before, counts, factor):
    """A core reset, the frames before the step, then three frames of the step."""
    if isinstance(counts, int):
        counts = [counts] * (before + 3)
    frames = [slopes] * before + [factor * slopes] * 3
    return list(zip(frames, counts)), before


def step_sequences():
    """Each as (list of (slopes, iterations), index of the step frame)."""
    screen = gen_cases.screen_frames(3, 12, 1000, tilt=(3, 2), drift=(512, 256))
    stepped = screen[:6] + [16 * slopes for slopes in screen[6:]]
    small = gen_cases.screen_frames(4, 6, 16, drift=(512, 256))
    large = gen_cases.screen_frames(3, 12, 15000, tilt=(40, 25), drift=(512, 256))
    cosine = gen_cases.cosine_frame()
    return {
        "step at 4": ([(slopes, 4) for slopes in stepped], 6),
        "step at 8": ([(slopes, 8) for slopes in stepped], 6),
        "8, 4, 8": ([(slopes, 8) for slopes in small] + [(slopes, 4) for slopes in large[:6]]
                    + [(slopes, 8) for slopes in large[6:]], 6),
        "cosine, 16 at 4": cosine_step(cosine, 2, 4, 16),
        "cosine, 12 at 8": cosine_step(cosine, 2, 8, 12),
        # steps that saturated with a fixed widening of three bits
        "cosine 1086/12 x, 13 at 6": cosine_step(gen_cases.cosine_frame(1086, 12), 2, 6, 13),
        "cosine 1760/12 y, 8 at 8": cosine_step(gen_cases.along_y(gen_cases.cosine_frame(1760, 12)), 2, 8, 8),
        "cosine 1694/8 y, 12 at 6": cosine_step(gen_cases.along_y(gen_cases.cosine_frame(1694, 8)), 3, 6, 12),
        "cosine 1793/8 x, 15 at 8, then 4, 8, 4": cosine_step(gen_cases.cosine_frame(1793, 8), 2,
                                                           [8, 8, 4, 8, 4], 15),
        "cosine 1535/11 x, 16 at 2": cosine_step(gen_cases.cosine_frame(1535, 11), 2, 2, 16),
        "cosine, 16 at 1": cosine_step(cosine, 2, 1, 16),
        "cosine, 16 at 2": cosine_step(cosine, 2, 2, 16),
        # pupil-wide cosines whose residual more than doubled in one iteration
        "cosine 1790/31 x, 16 at 1": cosine_step(gen_cases.cosine_frame(1790, 31), 6, 1, 16),
        "cosine 1812/31 y, 16 at 1": cosine_step(gen_cases.along_y(gen_cases.cosine_frame(1812, 31)), 2, 1, 16),
        "cosine 1804/31 x, 16 at 1": cosine_step(gen_cases.cosine_frame(1804, 31), 4, 1, 16),
        "cosine 2026/31 y, 14 at 1": cosine_step(gen_cases.along_y(gen_cases.cosine_frame(2026, 31)), 6, 1, 14),
    }


def recovery(frames):
    """SAT_COUNT and the largest difference from the unsaturated solve, per frame."""
    clamped = wm.WfrModel()
    wide = wm.WfrModel(clamp=False)
    rows = []
    for slopes, iterations in frames:
        first = clamped.run_frame(slopes, iterations)
        second = wide.run_frame(slopes, iterations)
        rows.append((first.saturations, int(np.max(np.abs(first.phase - second.phase)))))
    return rows


def test_step_recovery():
    misses = []
    for name, (frames, step) in step_sequences().items():
        rows = recovery(frames)
        after = rows[step + 1:]
        good = [saturations == 0 and difference <= RECOVERY_TOLERANCE for saturations, difference in after]
        recovered = next((f + 1 for f in range(len(good)) if all(good[f:])), None)
        print("    %s: from the step frame %d, SAT_COUNT/max |x - unsaturated x| %s, back after %s frames"
              % (name, step, " ".join("%d/%d" % row for row in rows[step:]), recovered))
        if any(saturations for saturations, difference in after):
            misses.append("%s saturates after the step frame" % name)
        if recovered is None or recovered > 2:
            misses.append("%s is not back within two frames" % name)
    assert not misses, "; ".join(misses)


# Review case L3: the first frames after a core reset

def test_frames_after_reset():
    frames = gen_cases.screen_frames(1, 3, 1700, tilt=(6, -4))
    primed = wm.WfrModel()
    primed.run_frame(frames[0], 4)
    primed.x[:] = 0
    primed.skip_f0 = True
    fresh = wm.WfrModel()
    differences = []
    for slopes in frames:
        first = fresh.run_frame(slopes, 4)
        second = primed.run_frame(slopes, 4)
        differences.append(int(np.max(np.abs(first.phase - second.phase))))
        print("    residual after reset %s, with learned exponents %s" % (first.residual_norms, second.residual_norms))
    print("    max |x - x with learned exponents| per frame %s LSB" % differences)
    assert differences[2] <= RESET_TOLERANCE, differences


# Review case L6: every exponent is used

def test_sites_used():
    used = set()
    slopes = gen_cases.screen_frames(1, 1, 1700, tilt=(6, -4))[0]
    for iterations in range(1, wm.MAX_ITERATIONS + 1):
        model = wm.WfrModel()
        for result in fresh_frames(model, [slopes, slopes], iterations):
            used |= {(p["site"], p["k"]) for p in result.passes}
    kept = set(wm.WfrModel().exponents)
    print("    %d exponents kept, %d used" % (len(kept), len(used)))
    assert kept == used and len(kept) == SITE_COUNT, sorted(kept ^ used)


# Case files

def test_cases():
    with tempfile.TemporaryDirectory() as directory:
        assert gen_cases.main([directory]) == 0
        names = sorted(n for n in os.listdir(directory) if n.endswith(".hex"))
        assert len(names) == 3 * len(gen_cases.sequences()), names
        assert names == sorted(n for n in os.listdir(CASES) if n.endswith(".hex")), "stray or missing case files"
        for name in names:
            assert filecmp.cmp(os.path.join(directory, name), os.path.join(CASES, name), shallow=False), \
                "%s differs from the generator's output" % name
    for sequence in gen_cases.sequences():
        stem = os.path.join(CASES, sequence)
        frames = len(open(stem + "_info.hex").read().split())
        assert 1 <= frames <= 9
        assert len(open(stem + "_slopes.hex").read().split()) == 1800 * frames
        assert len(open(stem + "_phase.hex").read().split()) == 488 * frames
        with redirect_stdout(io.StringIO()):
            assert wm.main([stem, "--report"]) == 0, sequence


TESTS = [test_narrow, test_divide_and_scale, test_stencil, test_transfer, test_intake, test_reset,
         test_tilt, test_piston, test_exponents, test_shared_exponents_saturate, test_small_tilt,
         test_step_recovery, test_frames_after_reset, test_sites_used, test_cases]


def main():
    failed = []
    for test in TESTS:
        try:
            test()
            print("PASS %s" % test.__name__)
        except Exception:
            failed.append(test.__name__)
            print("FAIL %s: %s" % (test.__name__, traceback.format_exc().strip().splitlines()[-1]))
    print("%d passed, %d failed%s" % (len(TESTS) - len(failed), len(failed),
                                      ": " + " ".join(failed) if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
