#!/usr/bin/env python3
"""Bit-exact reference model of the Huntsman-WFR solver, frame by frame.

It follows the document Huntsman-WFR arithmetic on integers only, from the
slope intake through F0, the V-cycles and the CG iterations to the output pass,
and keeps every stored mantissa, exponent, scalar and saturation count for
comparison with the RTL. Vectors are numpy int64 arrays. No intermediate value
or sum reaches 2^50, so nothing wraps.
"""

import argparse
import math
import os
import sys
import zlib

import numpy as np

FINE = 64
ACTIVE = {64: 61, 32: 31, 16: 16, 8: 8}
SUBAPERTURES = 60
SLOPE_BEATS = 1800
PHASE_BEATS = 488
X_EXPONENT = 4
RESET_EXPONENT = 7
MAX_ITERATIONS = 8
# A new exponent leaves bitlen(M) - HEADROOM bits, b's B_HEADROOM, which is
# room for exactly 16 times the frame that it learned from.
HEADROOM = 14
B_HEADROOM = 11
# Floors under a site's exponent, from the length of the frame's lead (b, then
# the newest residual): a pass after the lead narrows at no less than
# lead + gain - 15. F0.r and F2.r take theirs from bounds on their own values.
LEAD_GAIN = {"F3": 3, "D32": 5}
OTHER_GAIN = 7
SWEEPS = 8
PISTON_NUMERATOR = 4509
COARSE_BASE = {32: 0, 16: 128, 8: 160}

SETUP_SITES = (["intake.b", "F0.r", "F3.Cb32", "D32.Cb16", "D16.Cb8"]
               + ["S8.Ce8.%d" % j for j in range(1, SWEEPS + 1)]
               + ["U16.Ce16", "U32.Ce32", "F4.z"])
ITERATION_SITES = (["F2.r", "F3.Cb32", "D32.Cb16", "D16.Cb8"]
                   + ["S8.Ce8.%d" % j for j in range(1, SWEEPS + 1)]
                   + ["U16.Ce16", "U32.Ce32", "F4.z", "F5.p"])
# The last iteration ends after F2, so iteration 8 keeps only F2.r.
LAST_ITERATION_SITES = ["F2.r"]

# (dy, dx, weight of A16): diagonal neighbours 16, axial neighbours 1
NEIGHBOURS = [(-1, -1, 16), (-1, 1, 16), (1, -1, 16), (1, 1, 16),
              (-1, 0, 1), (1, 0, 1), (0, -1, 1), (0, 1, 1)]
FULL_WEIGHT = {-1: 1, 0: 2, 1: 1}


def active_mask(level):
    mask = np.zeros((level, level), dtype=bool)
    mask[:ACTIVE[level], :ACTIVE[level]] = True
    return mask


MASK = {level: active_mask(level) for level in ACTIVE}


# Primitive operations

def rne_shift(value, shift):
    if shift == 0:
        return value.copy()
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    round_up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + round_up


def sat16(value):
    clamped = np.clip(value, -32768, 32767)
    return clamped, int(np.count_nonzero(clamped != value))


def narrow(value, shift):
    """Mantissas and the number of clamped points."""
    return sat16(rne_shift(value, shift))


def jacobi(value):
    return (45 * value) >> 8


def neighbour(field, dy, dx):
    padded = np.pad(field, 1)
    size = field.shape[0]
    return padded[1 + dy:1 + dy + size, 1 + dx:1 + dx + size]


def stencil16(field, level):
    """A16 on a field at one level: zero at inactive points."""
    mask = MASK[level]
    field = np.where(mask, field, 0)
    total = np.zeros_like(field)
    for dy, dx, weight in NEIGHBOURS:
        present = neighbour(mask, dy, dx)
        total += weight * np.where(present, field - neighbour(field, dy, dx), 0)
    return np.where(mask, total, 0)


def stencil(field, level):
    return stencil16(field, level) >> 4


def restrict(field, level):
    coarse = level // 2
    padded = np.pad(np.where(MASK[level], field, 0), 1)
    total = np.zeros((coarse, coarse), dtype=np.int64)
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            rows = slice(1 + dy, 1 + dy + level, 2)
            cols = slice(1 + dx, 1 + dx + level, 2)
            total += FULL_WEIGHT[dy] * FULL_WEIGHT[dx] * padded[rows, cols]
    return np.where(MASK[coarse], total >> 2, 0)


def prolong(field, level):
    """Bilinear prolongation from level / 2 to level."""
    coarse = level // 2
    padded = np.pad(np.where(MASK[coarse], field, 0), (0, 1))
    index = np.arange(level) >> 1
    here = padded[np.ix_(index, index)]
    right = padded[np.ix_(index, index + 1)]
    below = padded[np.ix_(index + 1, index)]
    corner = padded[np.ix_(index + 1, index + 1)]
    odd_row = (np.arange(level) & 1 == 1)[:, None]
    odd_col = (np.arange(level) & 1 == 1)[None, :]
    result = np.where(odd_row,
                      np.where(odd_col, (here + right + below + corner) >> 2, (here + below) >> 1),
                      np.where(odd_col, (here + right) >> 1, here))
    return np.where(MASK[level], result, 0)


def divide(numerator, denominator, shift):
    """div(N, D, e): 18-bit signed mantissa and exponent."""
    if numerator == 0 or denominator == 0:
        return 0, 0
    assert abs(numerator) < 1 << 55 and abs(denominator) < 1 << 55, "dot product beyond 56 bits"
    length_n = abs(numerator).bit_length()
    length_d = abs(denominator).bit_length()
    top_n = (abs(numerator) << (56 - length_n)) >> 32
    top_d = (abs(denominator) << (56 - length_d)) >> 32
    quotient = (top_n << 16) // top_d
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient, length_n - length_d - 16 + shift


def scale(product, shift):
    shift = min(max(shift, -40), 8)
    moved = product << shift if shift >= 0 else (product + (1 << (-shift - 1))) >> -shift
    # The 32-bit clamp is not a narrowing and counts no saturation event.
    return np.clip(moved, -(1 << 31), (1 << 31) - 1)


def dot(first, second):
    return int(np.sum(first * second, dtype=np.int64))


def norm(mantissa, exponent):
    """Euclidean norm of a stored vector in internal units, rounded down."""
    squares = int(np.sum(mantissa * mantissa, dtype=np.int64))
    return math.isqrt(squares << (2 * exponent))


# Streams

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def slope_beats(slopes):
    """1,800 beats from slopes[Y, X] = (sx, sy)."""
    beats = []
    for n in range(SLOPE_BEATS):
        row, col = n // 30, 2 * (n % 30)
        fields = [slopes[row, col, 0], slopes[row, col, 1],
                  slopes[row, col + 1, 0], slopes[row, col + 1, 1]]
        beats.append(sum((int(f) & 0xFFFF) << (16 * i) for i, f in enumerate(fields)))
    return beats


def slopes_from_beats(beats):
    slopes = np.zeros((SUBAPERTURES, SUBAPERTURES, 2), dtype=np.int64)
    for n, beat in enumerate(beats):
        row, col = n // 30, 2 * (n % 30)
        fields = [signed16(beat >> (16 * i)) for i in range(4)]
        slopes[row, col] = fields[0:2]
        slopes[row, col + 1] = fields[2:4]
    return slopes


def phase_beats(phase):
    beats = []
    for row in range(ACTIVE[64]):
        for word in range(8):
            points = phase[row, 8 * word:8 * word + 8]
            beats.append(sum((int(p) & 0xFFFF) << (16 * k) for k, p in enumerate(points)))
    return beats


# Memory images

def pack_words(rows):
    """Rows of a level as 128-bit words, point k in bits 16k+15:16k."""
    words = []
    for row in rows:
        for start in range(0, len(row), 8):
            words.append(sum((int(p) & 0xFFFF) << (16 * k) for k, p in enumerate(row[start:start + 8])))
    return words


def fine_image(mantissa):
    """The two banks of a fine vector, 256 words each."""
    banks = {0: [0] * 256, 1: [0] * 256}
    for row in range(FINE):
        for word, value in enumerate(pack_words([mantissa[row]])):
            banks[row & 1][8 * (row >> 1) + word] = value
    return banks


def coarse_image(mantissa, level, buffer=0):
    """Address and word of a coarse vector in Cb or Ce."""
    base = COARSE_BASE[level] + 8 * buffer
    return {base + i: value for i, value in enumerate(pack_words(mantissa))}


class Vector:
    def __init__(self, mantissa, exponent):
        self.mantissa = mantissa
        self.exponent = exponent

    def internal(self):
        return self.mantissa << self.exponent


class FrameResult:
    def __init__(self):
        self.passes = []
        self.iterations = []
        self.residual_norms = []
        self.saturations = 0
        self.intake_saturations = 0
        self.output_saturations = 0
        self.skipped_f0 = False
        self.setup_rz = 0
        self.sum_x = 0
        self.mean_x = 0
        self.phase = None
        self.beats = None


class WfrModel:
    """Solver state across frames: x, the 129 exponents and the F0 skip."""

    def __init__(self, shared_exponents=False, clamp=True):
        # Test only: one exponent per pass and vector, updated at every run and
        # without the floors, which is the rule that saturated in the first
        # iteration of each frame.
        self.shared_exponents = shared_exponents
        # Test only: without the clamp, mantissas keep every bit, which gives
        # the unsaturated solve that a saturating frame is measured against.
        self.clamp = clamp
        self.reset()

    def reset(self):
        self.x = np.zeros((FINE, FINE), dtype=np.int64)
        self.exponents = {}
        for name in SETUP_SITES:
            self.exponents[self._key(name, 0)] = RESET_EXPONENT
        for k in range(1, MAX_ITERATIONS + 1):
            for name in ITERATION_SITES if k < MAX_ITERATIONS else LAST_ITERATION_SITES:
                self.exponents[self._key(name, k)] = RESET_EXPONENT
        self.skip_f0 = True
        self.lead = 0

    def _key(self, name, k):
        return name if self.shared_exponents else (name, k)

    def _sat16(self, value):
        clamped, saturated = sat16(value)
        return (clamped if self.clamp else value.copy()), saturated

    def _narrow(self, value, shift):
        return self._sat16(rne_shift(value, shift))

    def _site(self, name, k, level, value, vector, buffer=0, floor=None, headroom=HEADROOM, lead=False):
        key = self._key(name, k)
        held = self.exponents[key]
        if self.shared_exponents:
            floor = 0
        elif floor is None:
            floor = self.lead + LEAD_GAIN.get(name.split(".")[0], OTHER_GAIN) - 15
        exponent = max(held, min(max(floor, 0), 15))
        value = np.where(MASK[level], value, 0)
        largest = int(np.max(np.abs(value)))
        mantissa, saturated = self._narrow(value, exponent)
        if largest:
            self.exponents[key] = min(max(largest.bit_length() - headroom, 0), 15)
        if lead:
            self.lead = largest.bit_length()
        self.result.saturations += saturated
        self.result.passes.append({
            "site": name, "k": k, "level": level, "vector": vector, "buffer": buffer,
            "exponent": exponent, "floor": floor, "largest": largest, "next": self.exponents[key],
            "saturations": saturated, "mantissa": mantissa})
        return Vector(mantissa, exponent)

    def _vcycle(self, r, k):
        """One V-cycle on r at the sites of k (0 for setup): z and RZ."""
        fine = r.internal()
        cb32 = self._site("F3.Cb32", k, 32, restrict(fine - stencil(jacobi(fine), 64), 64), "Cb")
        level32 = cb32.internal()
        cb16 = self._site("D32.Cb16", k, 16, restrict(level32 - stencil(jacobi(level32), 32), 32), "Cb")
        level16 = cb16.internal()
        cb8 = self._site("D16.Cb8", k, 8, restrict(level16 - stencil(jacobi(level16), 16), 16), "Cb")
        level8 = cb8.internal()

        # level 8 sweeps, sweep j in Ce buffer j & 1, so U16 reads buffer 0
        ce8 = self._site("S8.Ce8.1", k, 8, jacobi(level8), "Ce", 1)
        for sweep in range(2, SWEEPS + 1):
            e = ce8.internal()
            ce8 = self._site("S8.Ce8.%d" % sweep, k, 8, e + jacobi(level8 - stencil(e, 8)), "Ce", sweep & 1)

        # way up, g recomputed and never stored
        g = jacobi(level16) + prolong(ce8.internal(), 16)
        ce16 = self._site("U16.Ce16", k, 16, g + jacobi(level16 - stencil(g, 16)), "Ce")
        g = jacobi(level32) + prolong(ce16.internal(), 32)
        ce32 = self._site("U32.Ce32", k, 32, g + jacobi(level32 - stencil(g, 32)), "Ce")
        g = jacobi(fine) + prolong(ce32.internal(), 64)
        z = self._site("F4.z", k, 64, g + jacobi(fine - stencil(g, 64)), "z")
        piston = (int(np.sum(r.mantissa)) * int(np.sum(z.mantissa)) * PISTON_NUMERATOR) >> 24
        return z, dot(r.mantissa, z.mantissa) - piston

    def intake(self, slopes):
        """b narrowed at its site, from 16 G, and the intake's saturation count."""
        sx = np.asarray(slopes[:, :, 0], dtype=np.int64)
        sy = np.asarray(slopes[:, :, 1], dtype=np.int64)
        u = sx + sy
        v = sx - sy
        g = np.zeros((FINE, FINE), dtype=np.int64)
        g[1:61, 1:61] += u
        g[0:60, 0:60] -= u
        g[0:60, 1:61] += v
        g[1:61, 0:60] -= v
        assert np.max(np.abs(g)) < 1 << 19
        used = self.exponents[self._key("intake.b", 0)]
        ended = self.lead
        b = self._site("intake.b", 0, 64, g * 16, "r", floor=0, headroom=B_HEADROOM, lead=True)
        # F0's r is b - A x, and A x is the last frame's b less the residual
        # that frame ended with, so |r| < 2^l + 2^(s_b + 11) + 2^ended.
        self.f0_floor = ((1 << self.lead) + (1 << (used + B_HEADROOM)) + (1 << ended) - 1).bit_length() - 15
        return b, self.result.passes[-1]["saturations"]

    def run_frame(self, slopes, iterations):
        assert 1 <= iterations <= MAX_ITERATIONS
        result = self.result = FrameResult()
        mask = MASK[64]

        # intake
        b, saturated = self.intake(slopes)
        result.intake_saturations = saturated
        result.b = b.mantissa

        # F0, or r = b after a core reset (x cleared during the intake)
        if self.skip_f0:
            self.x[:] = 0
            r = Vector(b.mantissa.copy(), b.exponent)
            result.skipped_f0 = True
        else:
            r = self._site("F0.r", 0, 64, b.internal() - stencil16(self.x, 64), "r", floor=self.f0_floor, lead=True)
        self.skip_f0 = False

        # The report follows r as stored, which is not b - A x once x rounds.
        result.residual_norms.append(norm(r.mantissa, r.exponent))

        # setup V-cycle
        z, rz = self._vcycle(r, 0)
        rz_exponent = r.exponent + z.exponent
        result.setup_rz = rz

        for k in range(1, iterations + 1):
            step = {"k": k, "rz": rz}

            # F1, with the first p copied from z
            if k == 1:
                p = Vector(z.mantissa.copy(), z.exponent)
            q16 = stencil16(p.mantissa, 64)
            assert np.max(np.abs(q16)) < 1 << 23
            pq = dot(p.mantissa, q16)
            alpha, alpha_exponent = divide(rz, pq, rz_exponent - 2 * p.exponent + 4)
            step.update(pq=pq, alpha=alpha, alpha_exponent=alpha_exponent, p_exponent=p.exponent)

            # F2, whose x narrowing has no site but counts its saturations
            tx = scale(alpha * p.mantissa, alpha_exponent + p.exponent)
            tq = scale(alpha * q16, alpha_exponent + p.exponent - 4)
            x, saturated = self._narrow(np.where(mask, (self.x << X_EXPONENT) + tx, 0), X_EXPONENT)
            self.x = np.where(mask, x, 0)
            result.saturations += saturated
            step["x_saturations"] = saturated
            result.sum_x = int(np.sum(self.x))
            # alpha's mantissa has at most 17 bits, so |tq| <= 2^q_length and
            # |r - tq| < 2^(max(l, q_length) + 1)
            q_length = 0
            if alpha and np.any(q16):
                q_length = (17 + int(np.max(np.abs(q16))).bit_length()
                            + min(max(alpha_exponent + p.exponent - 4, -40), 8))
            step["q_length"] = q_length
            r = self._site("F2.r", k, 64, r.internal() - tq, "r", floor=max(self.lead, q_length) - 14, lead=True)
            result.residual_norms.append(norm(r.mantissa, r.exponent))
            result.iterations.append(step)
            if k == iterations:
                break

            # preconditioner, beta and F5
            z, rz_next = self._vcycle(r, k)
            beta, beta_exponent = divide(rz_next, rz, r.exponent + z.exponent - rz_exponent)
            step.update(rz_next=rz_next, beta=beta, beta_exponent=beta_exponent)
            p = self._site("F5.p", k, 64, z.internal() + scale(beta * p.mantissa, beta_exponent + p.exponent), "p")
            rz = rz_next
            rz_exponent = r.exponent + z.exponent

        # output pass with piston removal
        result.mean_x = (result.sum_x * PISTON_NUMERATOR) >> 24
        phase, saturated = self._sat16(np.where(mask, self.x - result.mean_x, 0))
        self.x = phase
        result.saturations += saturated
        result.output_saturations = saturated

        result.phase = self.x.copy()
        result.beats = phase_beats(self.x)
        return result


# Case files

def read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def read_case(stem):
    """Frames of a case as (slopes, iterations, reset, phase beats, SAT_COUNT)."""
    slopes = read_hex(stem + "_slopes.hex")
    info = read_hex(stem + "_info.hex")
    phase = read_hex(stem + "_phase.hex") if os.path.exists(stem + "_phase.hex") else None
    assert len(slopes) == SLOPE_BEATS * len(info), "slope file length"
    frames = []
    for f, word in enumerate(info):
        expected = phase[PHASE_BEATS * f:PHASE_BEATS * (f + 1)] if phase else None
        frames.append((slopes_from_beats(slopes[SLOPE_BEATS * f:SLOPE_BEATS * (f + 1)]),
                       (word >> 56) & 0xFF, (word >> 48) & 0xFF == 1, expected, word & 0xFFFFFFFF))
    return frames


def image_lines(passed):
    if passed["vector"] in ("Cb", "Ce"):
        image = coarse_image(passed["mantissa"], passed["level"], passed["buffer"])
        return ["%02x %032x" % (address, word) for address, word in sorted(image.items())]
    banks = fine_image(passed["mantissa"])
    return ["%d %02x %032x" % (bank, address, word) for bank in (0, 1) for address, word in enumerate(banks[bank])]


def report_frame(index, iterations, reset, result, out):
    norms = " ".join(str(n) for n in result.residual_norms)
    ratios = " ".join("%.2f" % (a / b) if b else "-" for a, b in zip(result.residual_norms, result.residual_norms[1:]))
    out.write("frame %d: iterations %d%s, SAT_COUNT %d (intake %d, output %d), mean removed %d\n"
              % (index, iterations, ", after reset" if reset else "", result.saturations,
                 result.intake_saturations, result.output_saturations, result.mean_x))
    out.write("  residual norm (internal units): %s\n" % norms)
    out.write("  fall per iteration: %s\n" % ratios)


def trace_frame(result, out):
    for passed in result.passes:
        crc = zlib.crc32(np.ascontiguousarray(passed["mantissa"], dtype="<i2").tobytes())
        out.write("  %-9s k=%d exponent %2d largest %10d next %2d saturations %4d crc %08x\n"
                  % (passed["site"], passed["k"], passed["exponent"], passed["largest"],
                     passed["next"], passed["saturations"], crc))
    for step in result.iterations:
        out.write("  k=%d RZ %d PQ %d alpha %d*2^%d" % (step["k"], step["rz"], step["pq"],
                                                       step["alpha"], step["alpha_exponent"]))
        if "beta" in step:
            out.write(" RZ' %d beta %d*2^%d" % (step["rz_next"], step["beta"], step["beta_exponent"]))
        out.write("\n")
    out.write("  SX %d xm %d\n" % (result.sum_x, result.mean_x))


def main(argv):
    parser = argparse.ArgumentParser(description="Run the Huntsman-WFR model on a case (tests/cases/NAME).")
    parser.add_argument("case", help="case stem, for example tests/cases/workload")
    parser.add_argument("--report", action="store_true", help="saturations and residual norms per frame")
    parser.add_argument("--trace", action="store_true", help="every pass with its exponent, and the scalars")
    parser.add_argument("--dump", metavar="DIR", help="memory image of every pass written")
    parser.add_argument("--shared-exponents", action="store_true", help="test only: one exponent per pass")
    args = parser.parse_args(argv)

    model = WfrModel(shared_exponents=args.shared_exponents)
    mismatches = 0
    for index, (slopes, iterations, reset, expected, sat_count) in enumerate(read_case(args.case)):
        if reset:
            model.reset()
        result = model.run_frame(slopes, iterations)
        if args.report or args.trace:
            report_frame(index, iterations, reset, result, sys.stdout)
        if args.trace:
            trace_frame(result, sys.stdout)
        if args.dump:
            os.makedirs(args.dump, exist_ok=True)
            for number, passed in enumerate(result.passes):
                name = "f%d_%02d_%s_k%d.hex" % (index, number, passed["site"], passed["k"])
                with open(os.path.join(args.dump, name), "w") as handle:
                    handle.write("\n".join(image_lines(passed)) + "\n")
        if expected is not None and (result.beats != expected or result.saturations != sat_count):
            print("frame %d differs from the case files" % index)
            mismatches += 1
    print("%s: %d frames, %d differ from the case files" % (args.case, index + 1, mismatches))
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
