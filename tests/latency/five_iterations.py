#!/usr/bin/env python3
"""Writes the workload's first three frames at five solver iterations, as a
case of the bench's tilt test, with the project's generator and model:
five_iterations.py OUT_DIR"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import gen_cases  # noqa: E402

if len(sys.argv) != 2:
    sys.exit(__doc__)
out = sys.argv[1]
os.makedirs(out, exist_ok=True)
workload = [slopes for slopes, _, _ in gen_cases.sequences()["workload"][:3]]
if len(workload) != 3:
    sys.exit(f"five_iterations: FAIL the workload has {len(workload)} frames, expected 3 or more")
gen_cases.write_case(out, "tilt", [(slopes, 5, frame == 0) for frame, slopes in enumerate(workload)])
print(f"five_iterations: tilt case at 5 iterations in {out}")
