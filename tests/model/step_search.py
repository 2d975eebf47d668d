#!/usr/bin/env python3
# Steps of 2 to 16 at 1 to 8 iterations on the model: python3 tests/model/step_search.py
"""For each slope frame and step, two frames of the frame and four of the step,
clamped and unclamped. A case misses when a frame after the step saturates, or
when from the second frame after it a phase point lies over 32 LSB from the
unclamped solve. Runs outside CI; about 10 minutes at 4 processes."""

import math
import os
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import gen_cases  # noqa: E402
import wfr_model as wm  # noqa: E402

STEPS = (2, 4, 8, 12, 16)
TOLERANCE = 32


def cosine(amplitude, half_period, axis):
    frame = gen_cases.cosine_frame(amplitude, half_period)
    if axis == 1:
        frame = np.stack([np.zeros_like(frame[:, :, 0]), frame[:, :, 0].T], axis=2)
    return frame


def frames():
    out = []
    for amplitude, half_period, axis in ((1400, 30, 0), (700, 30, 1), (1400, 15, 0), (2000, 60, 1),
                                         (300, 10, 0), (1000, 20, 1), (1900, 30, 1), (600, 7, 0)):
        out.append(("cosine %d/%d/%s" % (amplitude, half_period, "xy"[axis]), cosine(amplitude, half_period, axis)))
    for seed in (3, 5, 7):
        for amplitude in (200, 1000, 1500):
            out.append(("screen %d/%d" % (seed, amplitude), gen_cases.screen_frames(seed, 1, amplitude, tilt=(3, 2))[0]))
    return out


def run(job):
    name, slopes, step, iterations = job
    clamped = wm.WfrModel()
    wide = wm.WfrModel(clamp=False)
    rows = []
    for frame in [slopes] * 2 + [step * slopes] * 4:
        first = clamped.run_frame(frame, iterations)
        second = wide.run_frame(frame, iterations)
        rows.append((first.saturations, int(np.max(np.abs(first.phase - second.phase))), int(np.max(np.abs(second.phase)))))
    peak = max(row[2] for row in rows)
    saturates = rows[3][0] > 0
    far = any(row[0] > 0 or row[1] > TOLERANCE for row in rows[4:])
    return name, step, iterations, peak, saturates, far


def main():
    jobs = [(name, slopes, step, iterations) for name, slopes in frames() for step in STEPS for iterations in range(1, 9)]
    counts = {}
    with ProcessPoolExecutor(4) as pool:
        for name, step, iterations, peak, saturates, far in pool.map(run, jobs, chunksize=4):
            if peak > 32767:
                print("%s, step %d, %d iterations: unclamped peak %d outside x's range, left out" % (name, step, iterations, peak))
                continue
            band = "4 to 8" if iterations >= 4 else "1 to 3"
            total, saturating, missing = counts.get(band, (0, 0, 0))
            counts[band] = (total + 1, saturating + saturates, missing + far)
            if saturates or far:
                print("%s, step %d, %d iterations: %s" % (name, step, iterations,
                      "saturates after the step" if saturates else "over %d LSB" % TOLERANCE))
    for band, (total, saturating, missing) in sorted(counts.items()):
        print("%s iterations: %d cases, %d saturate in the frame after the step, %d over %d LSB from the second frame"
              % (band, total, saturating, missing, TOLERANCE))
    return 0


if __name__ == "__main__":
    sys.exit(main())
