#!/usr/bin/env python3
# Steps of 2 to 16 at 1 to 8 iterations on the model: python3 tests/model/step_search.py [CASES [WIDE]]
"""Random cases, from a fixed seed, of a cosine phase (200 to 2,000 LSB, half
period 7 to 60 columns, along x or y) or a smooth screen (200 to 2,000 LSB),
two to six frames of it from a core reset, then three frames of a step of 2 to
16 times its slopes. The count is fixed at 1 to 8 for a case, or goes from 8 to
4 and back at the step. A second set, from its own seed, holds pupil-wide
cosines at one iteration (1,500 to 2,100 LSB, half period 26 to 34 columns,
steps of 12 to 16), whose unclamped peak lies near the edge of x's range and
whose residual can more than double in an iteration. Each case runs clamped
and unclamped. A case misses when
the frame after the step saturates, or when the second frame after it lies more
than 32 LSB from the unclamped solve at any phase point. A case whose unclamped
solve leaves x's range, in F2 or in the output pass, is outside the promise and
is counted apart. Runs outside CI (STEP_SEARCH_PROCESSES sets the processes)."""

import os
import random
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import gen_cases  # noqa: E402
import wfr_model as wm  # noqa: E402

CASES = 24000
SEED = 36
WIDE_CASES = 4000
WIDE_SEED = 39
PROCESSES = int(os.environ.get("STEP_SEARCH_PROCESSES", "14"))
TOLERANCE = 32
NEAR_EDGE = 29000

# counts before the step, then in the step frame and the two after it
COUNT_CHANGES = {"8, then 4, 8, 4": (8, [4, 8, 4]), "4, then 8, 4, 8": (4, [8, 4, 8]),
                 "8, then 8, 4, 8": (8, [8, 4, 8])}


def slopes_of(kind, first, second, axis):
    if kind == "screen":
        return gen_cases.screen_frames(first, 1, second, tilt=(3, 2))[0]
    frame = gen_cases.cosine_frame(first, second)
    if axis == 1:
        frame = np.stack([np.zeros_like(frame[:, :, 0]), frame[:, :, 0].T], axis=2)
    return frame


def cases(count):
    generator = random.Random(SEED)
    out = []
    for _ in range(count):
        if generator.random() < 0.8:
            shape = ("cosine", generator.randint(200, 2000), generator.randint(7, 60), generator.randint(0, 1))
        else:
            shape = ("screen", generator.randint(1, 1000), generator.choice((200, 500, 1000, 1500, 2000)), 0)
        before = generator.randint(2, 6)
        step = generator.randint(2, 16)
        if generator.random() < 0.5:
            iterations = generator.randint(1, 8)
            counts = ("%d" % iterations, [iterations] * (before + 3))
        else:
            name = generator.choice(sorted(COUNT_CHANGES))
            held, after = COUNT_CHANGES[name]
            counts = (name, [held] * before + after)
        out.append((shape, before, step, counts))
    return out


def wide_cases(count):
    generator = random.Random(WIDE_SEED)
    out = []
    for _ in range(count):
        shape = ("cosine", generator.randint(1500, 2100), generator.randint(26, 34), generator.randint(0, 1))
        before = generator.randint(2, 6)
        out.append((shape, before, generator.randint(12, 16), ("1 wide", [1] * (before + 3))))
    return out


def run(case):
    shape, before, step, (count_name, counts) = case
    slopes = slopes_of(*shape)
    clamped = wm.WfrModel()
    wide = wm.WfrModel(clamp=False)
    rows = []
    outside = False
    peak = 0
    for frame, iterations in zip([slopes] * before + [step * slopes] * 3, counts):
        first = clamped.run_frame(frame, iterations)
        second = wide.run_frame(frame, iterations)
        outside |= second.output_saturations > 0 or any(it["x_saturations"] for it in second.iterations)
        peak = max(peak, int(np.max(np.abs(second.phase))))
        rows.append((first.saturations, int(np.max(np.abs(first.phase - second.phase)))))
    step_frame, next_frame, second_frame = rows[before:]
    return case, outside, step_frame[0] > 0, next_frame[0] > 0, second_frame[1] > TOLERANCE, rows[before:], peak


def describe(case):
    (kind, first, second, axis), before, step, (count_name, _) = case
    shape = ("cosine %d/%d along %s" % (first, second, "xy"[axis]) if kind == "cosine"
             else "screen %d/%d" % (first, second))
    return "%s, %d frames, step %d, count %s" % (shape, before, step, count_name)


def main(argv):
    count = int(argv[0]) if argv else CASES
    wide = int(argv[1]) if len(argv) > 1 else WIDE_CASES
    totals = {}
    with ProcessPoolExecutor(PROCESSES) as pool:
        for case, outside, step_saturates, saturates, far, rows, peak in pool.map(run, cases(count) + wide_cases(wide),
                                                                             chunksize=8):
            count_name = case[3][0]
            band = ("count from 8 to 4 and back" if count_name in COUNT_CHANGES
                    else "pupil-wide cosines at 1 iteration" if count_name == "1 wide"
                    else "1 to 3 iterations" if int(count_name) < 4 else "4 to 8 iterations")
            if outside:
                band = "outside x's range"
            total = totals.setdefault(band, [0, 0, 0, 0, 0])
            total[0] += 1
            if outside:
                continue
            total[4] += peak >= NEAR_EDGE
            total[1] += step_saturates
            total[2] += saturates
            total[3] += far
            if saturates or far:
                print("miss: %s: SAT_COUNT/max |x - unclamped x| %s" % (describe(case), " ".join("%d/%d" % row for row in rows)))
    misses = 0
    for band, (total, step_saturates, saturates, far, near) in sorted(totals.items()):
        if band == "outside x's range":
            print("%s: %d cases left out" % (band, total))
            continue
        misses += saturates + far
        print("%s: %d cases (%d with an unclamped peak of %d or more), %d saturate in the step frame, "
              "%d in the frame after it, %d over %d LSB in the second frame after it"
              % (band, total, near, NEAR_EDGE, step_saturates, saturates, far, TOLERANCE))
    print("step search: %s, %d misses" % ("PASS" if misses == 0 else "FAIL", misses))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
