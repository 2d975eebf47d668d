# Writes the testbench cases: python3 model/gen_cases.py tests/cases
"""Slope sequences for the testbench and the expected phase from the model."""

import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wfr_model  # noqa: E402

POINTS = 61
SUBAPERTURES = 60
OCTAVES = ((32, 1000), (16, 561), (8, 315), (4, 177))
FULL_SCALE = (-32768, 32767)


class Screen:
    """Integer value noise over four octaves, amplitude falling as cell^(5/6)."""

    def __init__(self, seed, amplitude, tilt=(0, 0), drift=(0, 0)):
        generator = random.Random(seed)
        self.lattices = []
        for cell, weight in OCTAVES:
            size = 64 // cell + 16
            values = [[generator.getrandbits(16) - 32768 for _ in range(size)] for _ in range(size)]
            self.lattices.append((cell, weight, np.array(values, dtype=np.int64)))
        self.tilt = tilt
        self.drift = drift
        peak = int(np.max(np.abs(self._raw(0))))
        self.numerator = 16 * amplitude
        self.denominator = peak

    def _raw(self, frame):
        """Sum of the octaves at the 61 x 61 points, shifted by drift / 256 points a frame."""
        total = np.zeros((POINTS, POINTS), dtype=np.int64)
        for cell, weight, lattice in self.lattices:
            axes = []
            for offset in (self.drift[0] * frame, self.drift[1] * frame):
                position = np.arange(POINTS, dtype=np.int64) * 256 + offset
                index = position // (cell * 256)
                fraction = (position % (cell * 256)) // cell
                smooth = (fraction * fraction * (768 - 2 * fraction)) >> 16
                axes.append((index, smooth))
            (row, weight_y), (col, weight_x) = axes
            corner = [[lattice[np.ix_(row + dy, col + dx)] for dx in (0, 1)] for dy in (0, 1)]
            top = corner[0][0] * (256 - weight_x)[None, :] + corner[0][1] * weight_x[None, :]
            bottom = corner[1][0] * (256 - weight_x)[None, :] + corner[1][1] * weight_x[None, :]
            total += weight * ((top * (256 - weight_y)[:, None] + bottom * weight_y[:, None]) >> 16)
        return total

    def phase(self, frame):
        """Phase in 1/16 LSB at the 61 x 61 points."""
        phase = self._raw(frame) * self.numerator // self.denominator
        ramp = np.arange(POINTS, dtype=np.int64) - 30
        return phase + 16 * (self.tilt[0] * ramp[None, :] + self.tilt[1] * ramp[:, None])


def fried_slopes(phase):
    """Slopes in LSB from a phase in 1/16 LSB, rounded half up."""
    dx = (phase[:-1, 1:] - phase[:-1, :-1]) + (phase[1:, 1:] - phase[1:, :-1])
    dy = (phase[1:, :-1] - phase[:-1, :-1]) + (phase[1:, 1:] - phase[:-1, 1:])
    return np.stack([(dx + 16) >> 5, (dy + 16) >> 5], axis=-1)


def add_noise(slopes, seed, spread):
    """Sum of three uniform draws in -spread to spread, per slope."""
    generator = random.Random(seed)
    noise = np.array([sum(generator.randint(-spread, spread) for _ in range(3))
                      for _ in range(slopes.size)], dtype=np.int64).reshape(slopes.shape)
    return np.clip(slopes + noise, *FULL_SCALE)


def screen_frames(seed, count, amplitude, tilt=(0, 0), drift=(64, 32), noise=2, first=0):
    screen = Screen(seed, amplitude, tilt, drift)
    return [add_noise(fried_slopes(screen.phase(first + f)), seed * 1000 + first + f, noise)
            for f in range(count)]


def tilt_frame(sx, sy=0):
    slopes = np.zeros((SUBAPERTURES, SUBAPERTURES, 2), dtype=np.int64)
    slopes[:, :, 0] = sx
    slopes[:, :, 1] = sy
    return slopes


def cosine_frame(amplitude=1400, half_period=30):
    """sx = p(X + 1) - p(X) with p(X) = amplitude cos(pi (X - 30) / half_period), sy = 0.

    Differences round half away from zero, and every row is the same.
    """
    phase = [amplitude * math.cos(math.pi * (x - 30) / half_period) for x in range(SUBAPERTURES + 1)]
    steps = [phase[x + 1] - phase[x] for x in range(SUBAPERTURES)]
    slopes = np.zeros((SUBAPERTURES, SUBAPERTURES, 2), dtype=np.int64)
    slopes[:, :, 0] = [int(math.copysign(math.floor(abs(step) + 0.5), step)) for step in steps]
    return slopes


def along_y(slopes):
    """The same differences in sy along Y, with sx = 0."""
    return np.stack([np.zeros_like(slopes[:, :, 0]), slopes[:, :, 0].T], axis=2)


def waffle_frame():
    """Full-scale slopes alternating by column (sx) and row (sy), which clamp b."""
    index = np.arange(SUBAPERTURES)
    slopes = np.zeros((SUBAPERTURES, SUBAPERTURES, 2), dtype=np.int64)
    slopes[:, :, 0] = np.where(index % 2 == 0, 32767, -32768)[None, :]
    slopes[:, :, 1] = np.where(index % 2 == 0, 32767, -32768)[:, None]
    return slopes


def staircase_frame():
    """sx = sy stepping through 2, 4, 6 and 0 LSB along the diagonals.

    Right after a core reset this leaves r nearly constant at exponent 7, so
    the piston term outweighs the rest of the dot product and RZ' is negative
    and small.
    """
    index = np.arange(SUBAPERTURES)
    row, col = index[:, None], index[None, :]
    step = (np.minimum(row, col) + 7 * (col - row) + 1) % 4
    slopes = np.zeros((SUBAPERTURES, SUBAPERTURES, 2), dtype=np.int64)
    slopes[:, :, 0] = np.array([2, 4, 6, 0])[step]
    slopes[:, :, 1] = slopes[:, :, 0]
    return slopes


def sequences():
    """Each sequence as a list of (slopes, iterations, reset before the frame)."""
    workload = screen_frames(1, 6, 1700, tilt=(6, -4))
    iterations = screen_frames(2, 4, 12000, tilt=(-50, 30))
    large = screen_frames(3, 2, 15000, tilt=(40, 25))
    small = screen_frames(4, 1, 16)
    zero = tilt_frame(0)
    # The diagonal tilt first lets every site learn its exponent. From the reset
    # value 7 a tilt of 2 LSB alone rounds to nothing for the first frames.
    small_tilts = [(3, 3), (2, 0), (2, 0), (3, 0), (0, 2), (0, 2)]

    # a still screen, then exactly 16 times its slopes
    quiet = screen_frames(7, 1, 300, drift=(0, 0))[0]
    loud = 16 * quiet

    # cosine phases and steps of 12 to 16 times their slopes
    cosine = cosine_frame()
    # These three steps saturated in the frame after the step while a
    # saturation widened the exponents by a fixed three.
    short_cosine = cosine_frame(1086, 12)
    steep_cosine = cosine_frame(1793, 8)
    narrow_cosine = cosine_frame(1535, 11)
    # At one iteration these residuals grew to 2.6 times their lead.
    wide_cosine = cosine_frame(1790, 31)
    wide_cosine_y = along_y(cosine_frame(1812, 31))
    return {
        "workload": [(slopes, 4, f == 0) for f, slopes in enumerate(workload)],
        "iters": [(slopes, count, f == 0) for f, (slopes, count) in enumerate(zip(iterations, (1, 8, 4, 2)))],
        "extremes": [(slopes, 4, f == 0) for f, slopes in
                     enumerate(large + small + [zero, waffle_frame(), tilt_frame(32767)])],
        "tilt": [(tilt_frame(100), 8, f == 0) for f in range(6)],
        "tiny": [(staircase_frame(), 2, True), (zero, 8, True), (large[0], 4, False)],
        "small_tilt": [(tilt_frame(*tilt), 4, f == 0) for f, tilt in enumerate(small_tilts)],
        "steps": [(quiet, 8, True), (quiet, 8, False), (loud, 4, False), (loud, 4, False),
                  (loud, 8, False), (loud, 8, False)],
        "recovery": [(cosine, 4, True), (cosine, 4, False)] + [(16 * cosine, 4, False)] * 3,
        "recovery_8": [(cosine, 8, True), (cosine, 8, False)] + [(12 * cosine, 8, False)] * 3,
        "recovery_6": [(short_cosine, 6, True), (short_cosine, 6, False)] + [(13 * short_cosine, 6, False)] * 3,
        "recovery_mix": [(steep_cosine, 8, True), (steep_cosine, 8, False)]
                        + [(15 * steep_cosine, count, False) for count in (4, 8, 4)],
        "recovery_2": [(narrow_cosine, 2, True), (narrow_cosine, 2, False)] + [(16 * narrow_cosine, 2, False)] * 3,
        "recovery_1": [(wide_cosine, 1, f == 0) for f in range(6)] + [(16 * wide_cosine, 1, False)] * 3,
        "recovery_1y": [(wide_cosine_y, 1, True), (wide_cosine_y, 1, False)] + [(16 * wide_cosine_y, 1, False)] * 3,
    }


def write_case(directory, name, frames):
    model = wfr_model.WfrModel()
    slope_lines, phase_lines, info_lines = [], [], []
    for slopes, iterations, reset in frames:
        if reset:
            model.reset()
        result = model.run_frame(slopes, iterations)
        slope_lines += ["%016x" % beat for beat in wfr_model.slope_beats(slopes)]
        phase_lines += ["%032x" % beat for beat in result.beats]
        info_lines.append("%016x" % ((iterations << 56) | (int(reset) << 48) | result.saturations))
    for suffix, lines in (("slopes", slope_lines), ("phase", phase_lines), ("info", info_lines)):
        with open(os.path.join(directory, "%s_%s.hex" % (name, suffix)), "w") as handle:
            handle.write("\n".join(lines) + "\n")


def main(argv):
    if len(argv) != 1:
        sys.stderr.write("usage: python3 model/gen_cases.py DIRECTORY\n")
        return 2
    os.makedirs(argv[0], exist_ok=True)
    for name, frames in sequences().items():
        write_case(argv[0], name, frames)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
