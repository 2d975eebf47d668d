#!/usr/bin/env python3
# What the exponent rule costs against an exact solve: python3 tests/model/floor_cost.py
"""The workload, large and small screens of the model tests at 1, 4 and 8
iterations from a core reset, against the same arithmetic with every exponent
0 and no clamp, which keeps every bit. Prints the largest |x - exact x| of
each of the last five frames. Runs outside CI, in about a minute."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import gen_cases  # noqa: E402
import wfr_model as wm  # noqa: E402


class ExactModel(wm.WfrModel):
    """Every site at exponent 0, with no floor and no clamp."""

    def __init__(self):
        super().__init__(clamp=False)

    def _site(self, name, k, level, value, vector, buffer=0, floor=None, headroom=wm.HEADROOM, lead=False):
        self.exponents[self._key(name, k)] = 0
        return super()._site(name, k, level, value, vector, buffer, floor=-99, headroom=headroom, lead=lead)


SEQUENCES = {
    "workload, 1,700 LSB": lambda: gen_cases.screen_frames(1, 12, 1700, tilt=(6, -4)),
    "large, 15,000 LSB": lambda: gen_cases.screen_frames(3, 10, 15000, tilt=(40, 25), drift=(512, 256)),
    "small, 16 LSB": lambda: gen_cases.screen_frames(4, 10, 16, drift=(512, 256)),
}


def main():
    for name, frames in SEQUENCES.items():
        for iterations in (1, 4, 8):
            model, exact = wm.WfrModel(), ExactModel()
            differences = []
            for slopes in frames():
                phase = model.run_frame(slopes, iterations).phase
                differences.append(int(np.max(np.abs(phase - exact.run_frame(slopes, iterations).phase))))
            print("%-20s %d iterations: max |x - exact x| in the last five frames %s LSB"
                  % (name, iterations, differences[-5:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
