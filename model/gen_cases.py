#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : writes the testbench vector files
# ============================================================================
"""Writes tests/cases/NAME_{sum,cfg,gin,keys,count}.hex for every case.

All files are hex, one word per line. sum holds the register write count,
the Gaussian count, the key count and the expected RANGE_CULLS increment.
cfg holds {addr[15:0], data[31:0]} writes for FX, FY, CX, CY, NEAR and
SCREEN, to be followed by a COMMIT. keys are sorted by {index, key[63:24]}.
Every generator below uses a fixed seed, so a rerun writes identical files.

Hand-made Gaussians that need a given 2D covariance are placed at z = fx
with no z terms in the 3D covariance (sxz = syz = szz = 0). The z column of
the Jacobian then meets only zeros, and s00 = ja (ja sxx) with ja = fx/z
near 1 (1 - 2^-16 for fx = 1000, since rcp(1000) is rounded). Where the
review gives exact values, sxx, sxy and syy are nudged by a few FP24 ulps
so that s00, s01 and s11 come out exactly as stated.
"""

import argparse
import math
from fractions import Fraction
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fp24
from gen_cutoff_rom import CUTOFF
from pcu_model import (REASONS, Config, Gaussian, broadcast_fields, floor_scaled, fp32_value, fp32_word, keys, project,
                       tile_hit, window_hits, windows)

ROOT = Path(__file__).resolve().parent.parent
LOG_255 = math.sqrt(2 * math.log(255))
FP32_NAN = 0x7FC00000
FP32_INF = 0x7F800000


# ============================================================================
# Gaussian builders
# ============================================================================

def words(values):
    return [fp32_word(value) if isinstance(value, float) else value for value in values]


def view_gaussian(x, y, z, covariance, opacity=255):
    """Gaussian from view-space mean and (sxx, sxy, sxz, syy, syz, szz); index set later."""
    values = words([x, y, z] + list(covariance))
    return Gaussian(*values, opacity=opacity, index=0)


def exact_input(target, ja):
    """FP32 input whose FP24 value v gives mul(ja, mul(ja, v)) == FP24(target) exactly."""
    want = fp24.from_fraction(Fraction(target))[0]
    if fp24.is_zero(want):
        return 0.0
    ja_value = fp24.to_float(ja)
    base = fp24.from_fp32(fp32_word(target / (ja_value * ja_value)))[0]
    for step in sorted(range(-16, 17), key=abs):
        candidate = base + step
        if fp24.mul(ja, fp24.mul(ja, candidate)[0])[0] == want:
            return fp24.to_float(candidate)
    raise SystemExit(f"no input gives a 2D covariance term of {target}")


def screen_gaussian(config_values, u, v, xx, xy, yy, opacity=255, exact=False):
    """Gaussian whose mean projects to (u, v) px with 2D covariance (xx, xy, yy).

    With exact=True the inputs are adjusted so that s00, s01, s11 equal the
    FP24 values of xx, xy, yy (fx = fy only).
    """
    fx, fy, cx, cy = config_values
    z = fx
    if exact:
        fx_bits = fp24.from_fp32(fp32_word(fx))[0]
        ja = fp24.mul(fx_bits, fp24.rcp(fp24.from_fp32(fp32_word(z))[0])[0])[0]
        xx, xy, yy = (exact_input(term, ja) for term in (xx, xy, yy))
    x = (u - cx) * z / fx
    y = (v - cy) * z / fy
    return view_gaussian(float(x), float(y), float(z), [float(xx), float(xy), 0.0, float(yy), 0.0, 0.0], opacity)


def ellipse_covariance(major, minor, degrees):
    """2D covariance (xx, xy, yy) for sigmas along a rotated axis pair."""
    angle = math.radians(degrees)
    cosine, sine = math.cos(angle), math.sin(angle)
    xx = cosine * cosine * major * major + sine * sine * minor * minor
    yy = sine * sine * major * major + cosine * cosine * minor * minor
    xy = cosine * sine * (major * major - minor * minor)
    return xx, xy, yy


def rotation(rng):
    """Uniform random rotation matrix from a unit quaternion."""
    while True:
        q = [rng.gauss(0.0, 1.0) for _ in range(4)]
        norm = math.sqrt(sum(value * value for value in q))
        if norm > 1e-6:
            break
    w, x, y, z = (value / norm for value in q)
    return [
        [1 - 2 * (y * y + z * z), 2 * (x * y - z * w), 2 * (x * z + y * w)],
        [2 * (x * y + z * w), 1 - 2 * (x * x + z * z), 2 * (y * z - x * w)],
        [2 * (x * z - y * w), 2 * (y * z + x * w), 1 - 2 * (x * x + y * y)],
    ]


def covariance_3d(rng, scales):
    matrix = rotation(rng)
    cov = [[sum(matrix[r][k] * scales[k] ** 2 * matrix[c][k] for k in range(3)) for c in range(3)] for r in range(3)]
    return [cov[0][0], cov[0][1], cov[0][2], cov[1][1], cov[1][2], cov[2][2]]


def random_view_gaussian(rng, config_values, width, height, sigma_px, opacity=255, margin=0.0, z_range=(1.5, 60.0)):
    """Random 3D Gaussian whose mean projects inside the screen (plus margin) at about sigma_px."""
    fx, fy, cx, cy = config_values
    z = rng.uniform(*z_range)
    u = rng.uniform(-margin, width + margin)
    v = rng.uniform(-margin, height + margin)
    x = (u - cx) * z / fx
    y = (v - cy) * z / fy
    scales = [sigma_px * z / fx * rng.uniform(0.2, 1.0) for _ in range(3)]
    scales[0] = sigma_px * z / fx
    return view_gaussian(x, y, z, covariance_3d(rng, scales), opacity)


# ============================================================================
# Cases
# ============================================================================

class Case:
    def __init__(self, name, config, seed_index):
        self.name = name
        self.config = config
        self.entries = []
        self.seed_index = seed_index

    def add(self, gaussian, label=""):
        index = (self.seed_index * 0x51A3 + len(self.entries) * 40503) & 0xFFFFFF
        fields = {name: getattr(gaussian, name) for name in Gaussian.WORDS}
        self.entries.append((Gaussian(opacity=gaussian.opacity, index=index, **fields), label))

    def config_values(self):
        return [fp24.to_float(fp24.from_fp32(word)[0]) for word in
                (self.config.fx, self.config.fy, self.config.cx, self.config.cy)]


def default_config(**changes):
    values = dict(fx=fp32_word(1000.0), fy=fp32_word(1000.0), cx=fp32_word(960.0), cy=fp32_word(540.0),
                  near=fp32_word(0.2), width=1920, height=1080)
    values.update(changes)
    return Config(**values)


def profile(gaussian, config, tile_rows):
    result = project(gaussian, config)
    if result.reason != "kept":
        return result, [], 0
    from pcu_model import window_hits
    hits = [len(found) for _, found in window_hits(result.proj, tile_rows)]
    return result, hits, sum(hits)


def search_mean(config, target_u, gaussian, limit=512):
    """Step the FP32 x word by one FP24 ulp until u equals target_u exactly."""
    word = gaussian.x
    for _ in range(limit):
        trial = Gaussian(**{**gaussian.__dict__, "x": word})
        u = fp24.to_fraction(project(trial, config).trace["u"])
        if u == target_u:
            return trial
        upward = (u < target_u) == (fp24.to_float(fp24.from_fp32(word)[0]) >= 0)
        word += 256 if upward else -256
    raise SystemExit(f"no FP32 x gives u = {target_u}")


# ============================================================================
# Case builders
# ============================================================================

def dr2_gaussian(case):
    xx, xy, yy = ellipse_covariance(24.0, 8.0, 60.0)
    return screen_gaussian(case.config_values(), 1552.0, 760.0, xx, xy, yy, 255)


def skew_gaussian(case):
    """About 87 x 20 px semi-axes at 58 degrees (cutoff ellipse), mean (1512, 710)."""
    xx, xy, yy = ellipse_covariance(87.0 / LOG_255, 20.0 / LOG_255, 58.0)
    return screen_gaussian(case.config_values(), 1512.0, 710.0, xx, xy, yy, 255)


def needle_gaussian(case, u, v, degrees, length):
    """Thin Gaussian with a cutoff half-length of length px."""
    xx, xy, yy = ellipse_covariance(length / LOG_255, 0.05, degrees)
    return screen_gaussian(case.config_values(), u, v, xx, xy, yy, 255)


def build_workload():
    """Sustained stream: every Gaussian within 10 windows (TILE_ROWS = 3) and 40 keys."""
    case = Case("workload", default_config(), 1)
    rng = random.Random(1001)

    def fits(gaussian):
        result, hits3, keys3 = profile(gaussian, case.config, 3)
        _, hits4, _ = profile(gaussian, case.config, 4)
        return result.reason == "kept" and len(hits3) <= 10 and len(hits4) <= 10 and keys3 <= 40, keys3

    # Review profiles, back to back
    for _ in range(30):
        case.add(dr2_gaussian(case), "dr2")
    for _ in range(30):
        case.add(skew_gaussian(case), "skew")
    for _ in range(20):
        case.add(dr2_gaussian(case), "dr2")
        case.add(skew_gaussian(case), "skew")

    # Needles with few hits per window
    needles = []
    while len(needles) < 40:
        gaussian = needle_gaussian(case, rng.uniform(100, 1800), rng.uniform(100, 980),
                                   rng.choice([0.0, 90.0, rng.uniform(0, 180)]), rng.uniform(40, 160))
        ok, _ = fits(gaussian)
        if ok:
            needles.append(gaussian)
    for gaussian in needles:
        case.add(gaussian, "needle")

    # Random ellipses near the bound
    while len(case.entries) < 400:
        gaussian = random_view_gaussian(rng, case.config_values(), 1920, 1080, rng.uniform(6.0, 40.0),
                                        opacity=rng.choice([255, 255, 200, 128, 40]))
        ok, count = fits(gaussian)
        if ok and count >= 24:
            case.add(gaussian, "random")
    return case


def build_random():
    case = Case("random", default_config(), 2)
    rng = random.Random(2002)
    for _ in range(300):
        roll = rng.random()
        sigma = math.exp(rng.uniform(math.log(0.5), math.log(120.0)))
        opacity = rng.choice([0, 1, 2, 10, 100, 200, 255, 255, 255])
        gaussian = random_view_gaussian(rng, case.config_values(), 1920, 1080, sigma, opacity, margin=400.0,
                                        z_range=(0.1, 80.0))
        if roll < 0.05:
            gaussian = Gaussian(**{**gaussian.__dict__, "z": fp32_word(-rng.uniform(0.1, 5.0))})
        elif roll < 0.08:
            gaussian = Gaussian(**{**gaussian.__dict__, "sxx": fp32_word(-rng.uniform(0.1, 5.0))})
        elif roll < 0.10:
            gaussian = Gaussian(**{**gaussian.__dict__, "syz": rng.choice([FP32_NAN, FP32_INF])})
        case.add(gaussian, "random")
    return case


def build_extremes():
    """Every numeric review example and the edge conditions on a 1920 x 1080 screen."""
    case = Case("extremes", default_config(), 3)
    values = case.config_values()
    center = (960.0, 540.0)

    # Round Gaussians of sigma 1, 10, 60 px and screen size
    for sigma in (1.0, 10.0, 60.0, 600.0):
        case.add(screen_gaussian(values, *center, sigma * sigma, 0.0, sigma * sigma), f"round sigma {sigma:g} px")

    # Grant profiles
    case.add(dr2_gaussian(case), "sigma 24 x 8 px at 60 deg, mean (1552, 760)")
    case.add(skew_gaussian(case), "87 x 20 px at 58 deg")

    # Far off-screen means whose box still reaches the screen
    case.add(view_gaussian(-2.2, 0.0, 0.5, [1.0, 0.0, 0.0, 1.0, 0.0, 1.0]), "view (-2.2, 0, 0.5) unit variance")
    case.add(screen_gaussian(values, -2000.0, 540.0, 700.0 ** 2, 0.0, 700.0 ** 2), "mean -2000 px sigma 700 px")

    # Needles; sxy is one FP24 ulp high after rounding (2^20 + 20 rounds to 2^20 + 32)
    case.add(screen_gaussian(values, *center, 2.0 ** 20, 2.0 ** 20 + 32.0, 2.0 ** 20, exact=True),
             "diagonal needle 2^20, xy one ulp high")
    case.add(screen_gaussian(values, *center, 32800.0, 32800.0, 32800.0, exact=True), "needle xx = xy = yy = 32800")
    case.add(screen_gaussian(values, 1000.0, 540.0, 40000.0, 0.0, 0.3, exact=True), "thin xx 40000 yy 0.3")

    # Near plane (near = 0.2)
    for z, label in ((0.2, "z = near"), (0.19, "z below near"), (-1.0, "z negative"), (0.0, "z = +0")):
        case.add(view_gaussian(0.0, 0.0, z, [0.01, 0.0, 0.0, 0.01, 0.0, 0.01]), label)
    case.add(view_gaussian(0.0, 0.0, 0.20001, [1e-6, 0.0, 0.0, 1e-6, 0.0, 1e-6]), "z just above near")

    # Off screen on every side
    for u, v in ((-200.0, 540.0), (2200.0, 540.0), (960.0, -200.0), (960.0, 1300.0), (-0.01, 540.0), (1920.0, 540.0)):
        case.add(screen_gaussian(values, u, v, 4.0, 0.0, 4.0), f"small at ({u:g}, {v:g})")

    # Opacity
    for opacity in (0, 1, 2, 255):
        case.add(screen_gaussian(values, 300.0, 300.0, 25.0, 5.0, 16.0, opacity), f"opacity {opacity}")

    # Degenerate covariance
    case.add(screen_gaussian(values, 500.0, 500.0, 0.0, 0.0, 0.0), "zero covariance")
    case.add(screen_gaussian(values, 500.0, 500.0, -1.0, 0.0, 4.0), "negative xx")
    case.add(screen_gaussian(values, 500.0, 500.0, -0.3, 0.0, 4.0, exact=True), "xx = -0.3 so p00 = 0")
    case.add(screen_gaussian(values, 500.0, 500.0, -0.2, 0.2, -0.2, exact=True), "p00, p11 > 0, floor below 0")
    case.add(screen_gaussian(values, 500.0, 500.0, 4.0, 8.0, 4.0), "indefinite xy")
    case.add(view_gaussian(0.0, 0.0, 5.0, [1e-40, 0.0, 0.0, 1e-40, 0.0, 1e-40]), "subnormal covariance")

    # Non-finite inputs and overflow
    for position, word in ((0, FP32_NAN), (2, FP32_INF), (3, FP32_INF), (4, FP32_NAN), (8, 0xFF800000)):
        base = screen_gaussian(values, 700.0, 400.0, 9.0, 0.0, 9.0)
        name = Gaussian.WORDS[position]
        case.add(Gaussian(**{**base.__dict__, name: word}), f"{name} non-finite")
    case.add(screen_gaussian(values, 700.0, 400.0, 3.0e38, 0.0, 3.0e38), "overflow in covariance")
    case.add(view_gaussian(0.0, 0.0, 1e-30, [1.0, 0.0, 0.0, 1.0, 0.0, 1.0]), "overflow in Jacobian")

    # Mean range: box reaches the screen, mean outside signed 16.4
    case.add(screen_gaussian(values, 40000.0, 540.0, 11500.0 ** 2, 0.0, 100.0), "mean x 40000 px")
    case.add(screen_gaussian(values, 960.0, -36000.0, 100.0, 0.0, 11500.0 ** 2), "mean y -36000 px")
    case.add(screen_gaussian(values, 40000.0, 540.0, 100.0, 0.0, 100.0), "mean x 40000 px, off screen")
    base = screen_gaussian(values, 40000.0, 540.0, 11500.0 ** 2, 0.0, 100.0)
    case.add(Gaussian(**{**base.__dict__, "syz": FP32_NAN}), "mean x 40000 px, non-finite")

    # Mean range limits: u = 32767.5 is kept (mx = 2^19 - 8), u = 32768 is culled
    wide_right = screen_gaussian(values, 32767.5, 540.0, 11000.0 ** 2, 0.0, 100.0)
    wide_left = screen_gaussian(values, -32768.0, 540.0, 11000.0 ** 2, 0.0, 100.0)
    case.add(search_mean(case.config, 32767.5, wide_right), "u = 32767.5")
    case.add(search_mean(case.config, 32768, wide_right), "u = 32768")
    case.add(search_mean(case.config, -32768, wide_left), "u = -32768")
    case.add(search_mean(case.config, -32770, wide_left), "u = -32770")

    # Box edges on tile boundaries
    case.add(screen_gaussian(values, 1919.9, 1079.9, 1.0, 0.0, 1.0), "bottom right corner")
    case.add(screen_gaussian(values, 0.0, 0.0, 1.0, 0.0, 1.0), "top left corner")

    # Subnormal x that would round to 2^-126 if it were not read as zero.
    # With a large sxz, x * iz would reach s00 through jc * t02.
    for word, z, sxz in ((0x007FFFFF, 0.25, 5e34), (0x807FFFC0, 0.5, 2e34), (0x007FFF80, 1.0, 1e34)):
        scale = 1e-6 * z * z
        base = view_gaussian(0.0, 0.0, z, [scale, 0.0, sxz, scale, 0.0, 0.0])
        case.add(Gaussian(**{**base.__dict__, "x": word}), f"subnormal x {word:08x}, sxz {sxz:g}")

    # s01 = jb * t01 with an exact significand product of 1.1111111111101111 1...,
    # which rounds up to 1.1111111111110000 and stays below 2
    for gaussian in carry_short_gaussians(case, 6):
        case.add(gaussian, "s01 product rounds up to 0xfff0")

    # Results that round up to the next power of two
    for gaussian, label in carry_gaussians(case, 2):
        case.add(gaussian, label)
    return case


def carry_short_gaussians(case, count):
    """Gaussians whose s01 product has the significand pattern 0xffef, round bit 1."""
    low, high = 0x1FFDF << 14, 0x1FFE0 << 14
    fx = fp24.from_fp32(case.config.fx)[0]
    rng = random.Random(3003)
    found = []
    while len(found) < count:
        z = rng.uniform(3.0, 30.0)
        jb = fp24.mul(fx, fp24.rcp(fp24.from_fp32(fp32_word(z))[0])[0])[0]
        jb_significand = fp24.decode(jb)[1]
        t01_significand = -(-low // jb_significand)
        if t01_significand * jb_significand >= high or not 1 << 15 <= t01_significand < 1 << 16:
            continue

        # t01 of about 60 px^2 / jb, from an sxy with mul(ja, sxy) == t01
        target = 60.0 / fp24.to_float(jb)
        exponent = math.floor(math.log2(target * (1 << 15) / t01_significand))
        t01 = fp24.from_fraction(Fraction(t01_significand, 1 << 15) * Fraction(2) ** exponent)[0]
        base = fp24.from_fraction(fp24.to_fraction(t01) / fp24.to_fraction(jb))[0]
        sxy = next((base + step for step in sorted(range(-8, 9), key=abs) if fp24.mul(jb, base + step)[0] == t01), None)
        if sxy is None:
            continue
        diagonal = 100.0 / fp24.to_float(jb) ** 2
        found.append(view_gaussian(0.0, 0.0, z, [diagonal, fp24.to_float(sxy), 0.0, diagonal, 0.0, 0.0]))
    return found


class CarryUnit(fp24.Fp24Unit):
    """Fp24Unit that notes every result rounded up to the next power of two."""

    def __init__(self):
        super().__init__()
        self.carries = set()

    def _note(self, exact, result, name):
        _, significand, _ = fp24.decode(result)
        flagged = (result & fp24.EXPONENT_MASK) == fp24.FLAGGED
        if significand == 1 << 15 and not flagged and abs(exact) < abs(fp24.to_fraction(result)):
            self.carries.add(name)

    def add(self, a, b):
        result = super().add(a, b)
        self._note(fp24.to_fraction(a) + fp24.to_fraction(b), result, "sum")
        return result

    def sub(self, a, b):
        return self.add(a, b ^ fp24.SIGN_BIT)

    def mul(self, a, b):
        result = super().mul(a, b)
        self._note(fp24.to_fraction(a) * fp24.to_fraction(b), result, "product")
        return result


def rounding_carries(gaussian, config):
    """Kinds of carry out of the rounding in one projection."""
    # project() builds its own unit, so the recording one is swapped in for the call
    units = []

    class Recording(CarryUnit):
        def __init__(self):
            super().__init__()
            units.append(self)

    plain = fp24.Fp24Unit
    fp24.Fp24Unit = Recording
    try:
        result = project(gaussian, config)
    finally:
        fp24.Fp24Unit = plain
    return result, units[0].carries


def carry_gaussians(case, count):
    """Kept Gaussians with keys in which a product or a sum rounds up to a power of two.

    Product: xz = mul(x, iz) with the significand of x chosen so that the
    exact significand product lies within half an ulp below 2^31. A product
    of significands in [2, 4) never rounds up to 4, because (2^16 - 1)^2 lies
    more than half an ulp below 2^32.
    Sum: u = add(mul(fx, xz), cx) = add(64 - 2^-10, 960) rounds up to 1024.
    """
    rng = random.Random(3013)
    fx, _, cx, cy = case.config_values()
    found = []
    while len(found) < count:
        z = rng.uniform(2.0, 30.0)
        iz = fp24.rcp(fp24.from_fp32(fp32_word(z))[0])[0]
        iz_significand = fp24.decode(iz)[1]
        x_significand = -(-((1 << 31) - (1 << 14)) // iz_significand)
        if x_significand * iz_significand >= 1 << 31 or not 1 << 15 <= x_significand < 1 << 16:
            continue
        x_wanted = (rng.uniform(200.0, 1700.0) - cx) * z / fx
        exponent = math.floor(math.log2(abs(x_wanted))) - 15
        x = math.copysign(x_significand * 2.0 ** exponent, x_wanted)
        y = (rng.uniform(200.0, 900.0) - cy) * z / fx
        scales = [rng.uniform(3.0, 20.0) * z / fx for _ in range(3)]
        gaussian = view_gaussian(x, y, z, covariance_3d(rng, scales))
        result, carries = rounding_carries(gaussian, case.config)
        if "product" in carries and keys(result, 4):
            found.append((gaussian, "xz rounds up to a power of two"))

    # Sum: x just below 64 at z = fx puts mul(fx, xz) just below 64
    below = fp24.from_fraction(Fraction(64))[0] - 1
    sums = 0
    for step in range(64):
        gaussian = view_gaussian(fp24.to_float(below - step), 0.0, fx, [25.0 * step, 0.0, 0.0, 16.0, 0.0, 0.0])
        result, carries = rounding_carries(gaussian, case.config)
        if "sum" in carries and keys(result, 4):
            found.append((gaussian, "u rounds up to 1024"))
            sums += 1
            if sums == count:
                return found
    raise SystemExit("no Gaussian rounds u up to 1024")


def build_screen4096(name, width, height, seed_index, near):
    """Largest screen; the register may hold more than 4096, which acts as 4096."""
    config = default_config(cx=fp32_word(2048.0), cy=fp32_word(2048.0), near=near, width=width, height=height)
    case = Case(name, config, seed_index)
    values = case.config_values()

    # Near plane: just below, at and just above it, and between it and the
    # value it would have with each upper fraction bit cleared
    near_value = fp32_value(near)
    depths = [near_value * (1.0 + 2.0 ** -12), near_value * (1.0 + 2.0 ** -6), fp32_value(near + 256)]
    depths += [near_value, near_value * (1.0 - 2.0 ** -14), fp32_value(near - 256)]
    for bit in range(22, 14, -1):
        if (near >> bit) & 1:
            cleared = fp32_value(near & ~(1 << bit))
            depths.append((near_value + cleared) / 2.0)
    for z in depths:
        scale = 2e-5 * z * z
        case.add(view_gaussian(0.0, 0.0, z, [scale, 0.0, 0.0, scale, 0.0, 1e-6]), f"z = {z:.7g} near {near_value:.7g}")
    for u, v in ((4095.0, 4095.0), (4090.0, 10.0), (10.0, 4090.0), (4100.0, 4100.0), (2048.0, 2048.0)):
        case.add(screen_gaussian(values, u, v, 400.0, 100.0, 300.0), f"({u:g}, {v:g})")
    case.add(needle_gaussian(case, 2048.0, 4000.0, 0.0, 2500.0), "needle across the width")
    case.add(needle_gaussian(case, 4050.0, 2048.0, 90.0, 2500.0), "needle across the height")
    case.add(screen_gaussian(values, 4200.0, 4200.0, 2000.0, 0.0, 2000.0), "beyond the corner")
    return case


def camera_configs():
    first = default_config(fx=fp32_word(800.0), fy=fp32_word(800.0))
    second = default_config(fx=fp32_word(930.0), fy=fp32_word(870.0), cx=fp32_word(1000.0), cy=fp32_word(500.0))
    return first, second


def build_cameras():
    first, second = camera_configs()
    case_a = Case("camera_a", first, 4)
    case_b = Case("camera_b", second, 4)
    rng = random.Random(4004)
    values = case_a.config_values()
    while len(case_a.entries) < 120:
        gaussian = random_view_gaussian(rng, values, 1920, 1080, rng.uniform(2.0, 14.0), z_range=(2.0, 30.0))
        keys_a = keys(project(gaussian, first), 4)
        keys_b = keys(project(gaussian, second), 4)
        if keys_a and keys_b and sorted(keys_a) != sorted(keys_b):
            case_a.add(gaussian, "random")
            case_b.add(gaussian, "random")
    return case_a, case_b


def build_bigbox():
    case = Case("bigbox", default_config(), 5)
    values = case.config_values()
    sigma = 300.0 / LOG_255
    case.add(screen_gaussian(values, 960.0, 540.0, sigma * sigma, 0.0, sigma * sigma), "about 100 windows")
    rng = random.Random(5005)
    for _ in range(60):
        case.add(random_view_gaussian(rng, values, 1920, 1080, rng.uniform(1.0, 6.0)), "small")
    return case


def build_backpressure():
    case = Case("backpressure", default_config(), 6)
    rng = random.Random(6006)
    values = case.config_values()
    while len(case.entries) < 60:
        gaussian = random_view_gaussian(rng, values, 1920, 1080, rng.uniform(30.0, 70.0))
        count = len(keys(project(gaussian, case.config), 4))
        if 100 <= count <= 400:
            case.add(gaussian, "large")
    return case


# ============================================================================
# Tile decisions at the cutoff
# ============================================================================

# Inputs found by a search for decisions within a small margin of the cutoff
# at window column 3, row 1, under the default configuration. The first four
# have an indefinite conic (|sxy| far above sxx and syy), so that e is large
# and the cutoff t is below 2^17.
# (x, y, z, sxx, sxy, sxz, syy, syz, szz, opacity)
SEARCHED_GAUSSIANS = (
    (0xC2A97EA6, 0xC402FF5C, 0x447A0000, 0x452E289F, 0x4904BF3C, 0x00000000, 0x41FF894C, 0x00000000, 0x00000000, 2),
    (0xC379FD81, 0x4303F7F5, 0x447A0000, 0x435CC8BC, 0xC7BAB5E6, 0x00000000, 0x407F73BF, 0x00000000, 0x00000000, 3),
    (0x43217161, 0xC31C06A7, 0x447A0000, 0x451EB6B5, 0x4916B3D1, 0x00000000, 0x45128F5E, 0x00000000, 0x00000000, 2),
    (0xC22E930D, 0xC3EDFE62, 0x447A0000, 0x4475FA27, 0x494C9A1B, 0x00000000, 0x421191F0, 0x00000000, 0x00000000, 60),
    (0xC3C194D7, 0x43EBF179, 0x447A0000, 0x432621E9, 0xC41590BE, 0x00000000, 0x45460015, 0x00000000, 0x00000000, 255),
    (0xC3943DE3, 0xC2D6B6DC, 0x447A0000, 0x43DB37A9, 0x442CFEE4, 0x00000000, 0x4493DFB1, 0x00000000, 0x00000000, 3),
    (0x440351C2, 0xC3CFC2DA, 0x447A0000, 0x43B16E7C, 0x433DD3F6, 0x00000000, 0x446E69E5, 0x00000000, 0x00000000, 255),
    (0xC4212B29, 0xC2D6570E, 0x447A0000, 0x447B1149, 0x43A8C934, 0x00000000, 0x42ECAB0C, 0x00000000, 0x00000000, 60),
    (0xC445DB7E, 0x43D38584, 0x447A0000, 0x42A7003B, 0x430073B9, 0x00000000, 0x44831E7B, 0x00000000, 0x00000000, 255),
    (0x42FDD03D, 0x424FF3FB, 0x447A0000, 0x440236DB, 0x48F30BF9, 0x00000000, 0x44EAE4CB, 0x00000000, 0x00000000, 5),
    (0x4442D964, 0x42E7B472, 0x447A0000, 0x434C85C1, 0x440D043F, 0x00000000, 0x44CA5576, 0x00000000, 0x00000000, 5),
    (0x43B333B9, 0xC3C533C8, 0x447A0000, 0x432CF74E, 0xC2BEDBEC, 0x00000000, 0x42652D2C, 0x00000000, 0x00000000, 5),
    (0xC38A7FD1, 0xC3A2A287, 0x447A0000, 0x44AAA137, 0x438EB13B, 0x00000000, 0x42A5DC96, 0x00000000, 0x00000000, 3),
    (0xC4037A1D, 0x42E89966, 0x447A0000, 0x4517BD0B, 0x477A8A2A, 0x00000000, 0x4536A501, 0x00000000, 0x00000000, 255),
    (0x43C6E55B, 0x42B12614, 0x447A0000, 0x428F9940, 0x423272F5, 0x00000000, 0x41E214C9, 0x00000000, 0x00000000, 10),
    (0xC388EB6F, 0x433219E6, 0x447A0000, 0x44B5E77D, 0xC4A1573F, 0x00000000, 0x44B7CED6, 0x00000000, 0x00000000, 10),
    (0x43B933E5, 0xC3D672D7, 0x447A0000, 0x450B9967, 0xC487182B, 0x00000000, 0x44061031, 0x00000000, 0x00000000, 255),
    (0x440B0790, 0x43A76BF6, 0x447A0000, 0x44F69A63, 0xC47B04A5, 0x00000000, 0x440C12CC, 0x00000000, 0x00000000, 255),
)

# Means far from the screen, so that the offsets to every boxed tile reach
# the top digits of the offset recoding: two tall Gaussians 18 000 px and
# more above the screen, and two wide ones 9 000 px and more to its right.
# (x, y, z, sxx, sxy, sxz, syy, syz, szz, opacity)
FAR_GAUSSIANS = (
    (0x42C60535, 0xC693C3FD, 0x447A0000, 0x46EE4EA1, 0x00000000, 0x00000000, 0x4D6AB976, 0x00000000, 0x00000000, 2),
    (0x43AD4EAC, 0xC6BB6D1E, 0x447A0000, 0x4628AA44, 0xC7344C1C, 0x00000000, 0x4C596965, 0x00000000, 0x00000000, 128),
    (0x4660E342, 0x4359D7A4, 0x447A0000, 0x4CFC3774, 0x47BE1D05, 0x00000000, 0x455A9156, 0x00000000, 0x00000000, 2),
    (0x46208D7A, 0x43DD93A9, 0x447A0000, 0x4C7D410B, 0xC723C71C, 0x00000000, 0x467C0170, 0x00000000, 0x00000000, 2),
)
FAR_OFFSET = 1 << 17

# Means placed by a lattice search so that a tile corner at an odd row
# offset lies within FINE_MARGIN units of the cutoff K, far closer than the
# rounding of a random placement gets.
FINE_GAUSSIANS = (
    (0xC1380000, 0xC3F28800, 0x447A0000, 0x43DC836D, 0x44187B29, 0x00000000, 0x45EDF531, 0x00000000, 0x00000000, 2),
    (0xC3EB2000, 0xC3C6D800, 0x447A0000, 0x4580AF52, 0x43AD3B3E, 0x00000000, 0x41EE9F6D, 0x00000000, 0x00000000, 2),
    (0x42670000, 0x42A4A000, 0x447A0000, 0x4580AF52, 0x43AD3B3E, 0x00000000, 0x41EE9F6D, 0x00000000, 0x00000000, 2),
)
FINE_MARGIN = 1 << 10

# Means placed so that one tile corner lies at most EXACT_MARGIN units
# inside the cutoff (0 <= K - q <= EXACT_MARGIN), with the other corners
# and the sides of that tile outside it.
EXACT_GAUSSIANS = (
    (0x420F8000, 0x4407BC00, 0x447A0000, 0x44E97304, 0x45F6AD75, 0x00000000, 0x47026820, 0x00000000, 0x00000000, 10),
    (0xC404F000, 0xC3C89800, 0x447A0000, 0x45F0FCA6, 0x460CB213, 0x00000000, 0x46244A5C, 0x00000000, 0x00000000, 2),
)
EXACT_MARGIN = 15

# Means placed so that a vertical tile side holds a minimum of the form
# below K close to its lower end (the gradient half b dx + c dy there is at
# most EDGE_GRADIENT), while both corners of the side lie above K.
EDGE_GAUSSIANS = (
    (0x43C8AC00, 0x43B70800, 0x447A0000, 0x3DE141EA, 0x404B12D7, 0x00000000, 0x4593CD57, 0x00000000, 0x00000000, 10),
    (0x44584700, 0xC3465000, 0x447A0000, 0x3F1CD00C, 0x40AC45CC, 0x00000000, 0x461FD234, 0x00000000, 0x00000000, 2),
)
EDGE_GRADIENT = 511

NEAR_SHIFT = 14
NEAR_QUOTA = 6


def near_positions(proj, tile_rows):
    """Window positions with a corner or edge minimum within K / 2^NEAR_SHIFT of K."""
    a, b, c = proj.a, proj.b, proj.c
    limit = proj.t << proj.sh
    d = a * c - b * b
    found = set()
    for wx, wy, mask in windows(proj, tile_rows):
        for position in range(4 * tile_rows):
            if not (mask >> position) & 1:
                continue
            dx0 = (wx + (position & 3)) * 256 - proj.mx
            dy0 = (wy + (position >> 2)) * 256 - proj.my
            for dx in (dx0, dx0 + 256):
                for dy in (dy0, dy0 + 256):
                    if abs(a * dx * dx + 2 * b * dx * dy + c * dy * dy - limit) << NEAR_SHIFT <= limit:
                        found.add(position)
                if c * dy0 <= -b * dx <= c * (dy0 + 256) and abs(d * dx * dx - limit * c) << NEAR_SHIFT <= limit * c:
                    found.add(position)
            for dy in (dy0, dy0 + 256):
                if a * dx0 <= -b * dy <= a * (dx0 + 256) and abs(d * dy * dy - limit * a) << NEAR_SHIFT <= limit * a:
                    found.add(position)
    return found


def boxed_tiles(proj, tile_rows):
    """Offsets (dx0, dy0) from the mean to the upper-left corner of every boxed tile."""
    found = []
    for wx, wy, mask in windows(proj, tile_rows):
        for position in range(4 * tile_rows):
            if (mask >> position) & 1:
                found.append(((wx + (position & 3)) * 256 - proj.mx, (wy + (position >> 2)) * 256 - proj.my))
    return found


def closest_corner(proj, tile_rows):
    """Smallest |q - K| over the corners of the boxed tiles, with q - K and the row offset dy."""
    limit = proj.t << proj.sh
    best = None
    for dx0, dy0 in boxed_tiles(proj, tile_rows):
        for dx in (dx0, dx0 + 256):
            for dy in (dy0, dy0 + 256):
                excess = proj.a * dx * dx + 2 * proj.b * dx * dy + proj.c * dy * dy - limit
                if best is None or abs(excess) < best[0]:
                    best = (abs(excess), excess, dy)
    return best


def edge_near_corner(proj, tile_rows):
    """True if a vertical side decides a hit alone, with its minimum near the corner at dy1."""
    a, b, c = proj.a, proj.b, proj.c
    limit = proj.t << proj.sh
    d = a * c - b * b
    for dx0, dy0 in boxed_tiles(proj, tile_rows):
        dy1 = dy0 + 256
        for dx in (dx0, dx0 + 256):
            corners_out = all(a * dx * dx + 2 * b * dx * dy + c * dy * dy > limit for dy in (dy0, dy1))
            in_side = c * dy0 <= -b * dx <= c * dy1
            if corners_out and in_side and dx * dx * d <= limit * c and b * dx + c * dy1 <= EDGE_GRADIENT:
                return True
    return False


def tangent_gaussians(case, opacity, count, column, row):
    """Tile form exactly tangent to the left edge of a tile at window column 1, row 1.

    With b = 0, C the largest term (e = eT - 5, so s = 14 and K = sigT 2^14)
    and a = sigT, the vertical line 128 units right of the mean touches the
    ellipse: c K - d 128^2 = 0. The edge test decides, at equality.
    """
    config = case.config
    values = case.config_values()
    cutoff_significand = fp24.decode(CUTOFF[opacity])[1]
    base = fp32_word(2.0 ** 18 / (cutoff_significand + 1) - 0.3) & ~0xFF
    conic = None
    for syy_step in range(40):
        syy = fp32_value(fp32_word(2.7) + 256 * syy_step)
        for step in sorted(range(-8, 9), key=abs):
            sxx = fp32_value(base + 256 * step)
            result = project(screen_gaussian(values, 500.0, 500.0, sxx, 0.0, syy, opacity), config)
            if result.reason == "kept" and result.proj.a == cutoff_significand and result.proj.b == 0:
                conic = (sxx, syy, result)
                break
        if conic:
            break
    if conic is None:
        raise SystemExit(f"no conic of opacity {opacity} is tangent at 128 units")
    sxx, syy, result = conic
    reach = math.sqrt(fp24.to_float(CUTOFF[opacity]) * fp24.to_float(result.trace["p11"])) * 16.0

    found = []
    offsets = range(-int(reach) + 1, 0)
    for n in range(count):
        dy0 = offsets[(n * 37) % len(offsets)]
        mx = 256 * (column + 3 * n) - 128
        my = 256 * (row + 2 * n) - dy0
        gaussian = screen_gaussian(values, (mx + 0.25) / 16, my / 16, sxx, 0.0, syy, opacity)
        gaussian = search_mean(config, Fraction(4 * mx + 1, 64), gaussian)
        proj = project(gaussian, config).proj
        tangent_window = [(wx, wy, mask) for wx, wy, mask in windows(proj, 3)
                          if wx + 1 == column + 3 * n and wy + 1 == row + 2 * n]
        if proj.my != my or not tangent_window or not tile_hit(broadcast_fields(proj, *tangent_window[0]), 5):
            raise SystemExit(f"tangent Gaussian {n} of opacity {opacity} misses its tile")
        found.append(gaussian)
    return found


def build_tiles():
    """Decisions at the cutoff at every window position."""
    case = Case("tiles", default_config(), 9)
    values = case.config_values()

    # Random ellipses with a corner or edge minimum within 2^-14 of the cutoff
    rng = random.Random(9009)
    quota = Counter()
    while min(quota[position] for position in range(12)) < NEAR_QUOTA:
        major = rng.uniform(3.0, 40.0)
        minor = major / rng.choice([1.0, 1.5, 2.0, 4.0, 8.0, 16.0])
        xx, xy, yy = ellipse_covariance(major, minor, rng.uniform(0.0, 180.0))
        gaussian = screen_gaussian(values, rng.uniform(50.0, 1870.0), rng.uniform(50.0, 1030.0), xx, xy, yy,
                                   rng.choice([255, 200, 60, 10, 3]))
        result = project(gaussian, case.config)
        if result.reason != "kept":
            continue
        positions = near_positions(result.proj, 3)
        if any(quota[position] < NEAR_QUOTA for position in positions):
            quota.update(positions)
            case.add(gaussian, "near the cutoff")

    # Edge tests at equality
    for opacity, column, row in ((255, 8, 4), (128, 10, 40), (60, 30, 6)):
        for gaussian in tangent_gaussians(case, opacity, 6, column, row):
            case.add(gaussian, f"tangent to a tile edge, opacity {opacity}")

    # Searched decisions, four of them with indefinite conics
    for *words_in, opacity in SEARCHED_GAUSSIANS:
        case.add(Gaussian(*words_in, opacity=opacity, index=0), "searched near the cutoff")

    # Far means; every boxed tile must lie beyond FAR_OFFSET from the mean
    for *words_in, opacity in FAR_GAUSSIANS:
        gaussian = Gaussian(*words_in, opacity=opacity, index=0)
        result = project(gaussian, case.config)
        offsets = boxed_tiles(result.proj, 3) if result.reason == "kept" else []
        if not offsets or min(max(abs(dx), abs(dy)) for dx, dy in offsets) < FAR_OFFSET:
            raise SystemExit(f"far Gaussian {words_in[:2]} has a boxed tile within {FAR_OFFSET} units of its mean")
        case.add(gaussian, "mean far off screen")

    # Corners within FINE_MARGIN of the cutoff, at an odd row offset
    for *words_in, opacity in FINE_GAUSSIANS:
        gaussian = Gaussian(*words_in, opacity=opacity, index=0)
        result = project(gaussian, case.config)
        closest = closest_corner(result.proj, 3) if result.reason == "kept" else None
        if closest is None or closest[0] > FINE_MARGIN or closest[2] % 2 == 0:
            raise SystemExit(f"Gaussian {words_in[:2]} has no corner at an odd row offset within {FINE_MARGIN} of K")
        case.add(gaussian, "corner near the cutoff at an odd row offset")

    # Corners at most EXACT_MARGIN inside the cutoff
    for *words_in, opacity in EXACT_GAUSSIANS:
        gaussian = Gaussian(*words_in, opacity=opacity, index=0)
        result = project(gaussian, case.config)
        closest = closest_corner(result.proj, 3) if result.reason == "kept" else None
        if closest is None or not -EXACT_MARGIN <= closest[1] <= 0:
            raise SystemExit(f"Gaussian {words_in[:2]} has no corner within {EXACT_MARGIN} inside K")
        case.add(gaussian, "corner just inside the cutoff")

    # Side minima near a corner
    for *words_in, opacity in EDGE_GAUSSIANS:
        gaussian = Gaussian(*words_in, opacity=opacity, index=0)
        result = project(gaussian, case.config)
        if result.reason != "kept" or not edge_near_corner(result.proj, 3):
            raise SystemExit(f"Gaussian {words_in[:2]} has no side minimum within {EDGE_GRADIENT} of its corner")
        case.add(gaussian, "side minimum next to a corner")
    return case


# ============================================================================
# Cutoff table and threshold limits
# ============================================================================

CUTOFF_SCREEN = (1024, 256)
CUTOFF_SIGMA = 40.0


def needle_edge(case, opacity, other, column, row, right):
    """Horizontal needle whose keys differ under the cutoff of the other opacity.

    The needle is thin enough in y for one tile row, and its box edge lies at
    the left side of screen tile column, where the two cutoffs put it into
    different columns. The right edge (xhi) is used for right=True, else the
    left edge (xlo).
    """
    values = case.config_values()
    gaussian = screen_gaussian(values, 16.0 * column, 16.0 * row + 8.0, CUTOFF_SIGMA ** 2, 0.0, 0.04, opacity)
    trace = project(gaussian, case.config).trace
    reach = [fp24.sqrt(fp24.mul(CUTOFF[value], trace["p00"])[0])[0] for value in (opacity, other)]
    fx, cx = (fp24.from_fp32(word)[0] for word in (case.config.fx, case.config.cx))
    edge = fp24.from_fraction(Fraction(16 * column))[0]
    if right:
        x = fp24.sub(fp24.sub(edge, reach[0])[0], cx)[0]
    else:
        x = fp24.sub(fp24.add(edge, reach[0])[0], cx)[0]

    # Walk x an FP24 ulp at a time; the box edges come from the same operations as the model's
    for step in sorted(range(-96, 97), key=abs):
        u = fp24.add(fp24.mul(fx, fp24.mul(x + step, trace["iz"])[0])[0], cx)[0]
        if right:
            columns = [floor_scaled(fp24.add(u, value)[0], -4) for value in reach]
        else:
            columns = [floor_scaled(fp24.sub(u, value)[0], -4) for value in reach]
        if columns[0] == columns[1]:
            continue
        trial = Gaussian(**{**gaussian.__dict__, "x": fp24.to_fp32(x + step)})
        own = sorted(keys(project(trial, case.config), 4))
        if own and own != sorted(keys(project(Gaussian(**{**trial.__dict__, "opacity": other}), case.config), 4)):
            return trial
    raise SystemExit(f"no needle tells opacity {opacity} from {other}")


def build_cutoff():
    """Every cutoff table entry told apart from its neighbours, and cutoffs beyond every form value."""
    width, height = CUTOFF_SCREEN
    case = Case("cutoff", default_config(cx=fp32_word(width / 2.0), cy=fp32_word(height / 2.0), width=width,
                                          height=height), 10)
    values = case.config_values()
    rows = height // 16

    # Opacity 0 and 1 are culled; from 2 on, the right edge tells an entry
    # from the one below and the left edge from the one above
    for opacity in (0, 1):
        case.add(screen_gaussian(values, 300.0, 100.0, 100.0, 0.0, 100.0, opacity), f"opacity {opacity}")
    for opacity in range(2, 256):
        row = opacity % rows
        case.add(needle_edge(case, opacity, opacity - 1, 24 + (opacity * 7) % 36, row, True),
                 f"opacity {opacity}, right edge against {opacity - 1}")
        if opacity < 255:
            case.add(needle_edge(case, opacity, opacity + 1, 4 + (opacity * 5) % 36, row, False),
                     f"opacity {opacity}, left edge against {opacity + 1}")

    # Screen-sized Gaussians with K = t 2^sh at or above 2^58, the limit of
    # the tile's compare; the last one saturates at t = 2^18 - 1, sh = 63
    for variance, opacity in ((1.0e4, 255), (1.0e4, 2), (1.0e10, 255)):
        gaussian = view_gaussian(0.0, 0.0, 1.0, [variance, 0.0, 0.0, variance, 0.0, variance], opacity)
        proj = project(gaussian, case.config).proj
        if proj is None or proj.t << proj.sh < 1 << 58:
            raise SystemExit(f"variance {variance:g} gives no cutoff beyond 2^58")
        case.add(gaussian, f"cutoff t {proj.t} sh {proj.sh}")
    return case


# ============================================================================
# Sides one unit beyond the cutoff
# ============================================================================

# With b = 0 and s >= 2 the cutoff is K = sigT 2^s exactly. An odd a with
# a dx^2 = K + 1 puts the minimum of the form on a vertical side dx units
# from the mean at K + 1, so the side test c (q - K) <= gy^2 fails by c.
NEAR_MISS_CONICS = 6
NEAR_MISS_SPACING = 2


def near_miss_conics(count):
    """(opacity, s, dx, a) with a dx^2 = sigT 2^s + 1, for an a that a largest term gives (odd, 2^16 - 1 or more)."""
    found = []
    for opacity in range(2, 256):
        cutoff_significand = fp24.decode(CUTOFF[opacity])[1]
        # s00 >= 0 keeps p00, and so the half width, at or above that of 0.3 px^2
        narrowest = 16.0 * math.sqrt(0.3 * fp24.to_float(CUTOFF[opacity]))
        for s in range(2, 24):
            limit = (cutoff_significand << s) + 1
            for dx in range(int(narrowest) | 1, 400, 2):
                a, remainder = divmod(limit, dx * dx)
                if remainder == 0 and a % 2 == 1 and (1 << 16) - 1 <= a <= (1 << 17) - 3:
                    found.append((opacity, s, dx, a))
    if len(found) < count:
        raise SystemExit(f"only {len(found)} conics miss a side by one unit")
    return found[:count]


def conic_terms(s00, s11):
    """A and C of the projection for s01 = 0, from FP24 s00 and s11."""
    p00 = fp24.add(s00, fp24.CONST_0_3)[0]
    p11 = fp24.add(s11, fp24.CONST_0_3)[0]
    det = fp24.mul(p00, p11)[0]
    floor = fp24.add(fp24.mul(fp24.CONST_0_3, fp24.add(s00, s11)[0])[0], fp24.CONST_0_09)[0]
    inverse = fp24.rcp(fp24.maximum(det, floor)[0])[0]
    return fp24.mul(p11, inverse)[0], fp24.mul(p00, inverse)[0]


def near_miss_covariance(opacity, s, dx, a, c):
    """FP24 s00 and s11 that give the tile form a, b = 0, c at shift s."""
    cutoff = CUTOFF[opacity]
    shared = fp24.exponent_of(cutoff) - s + 9
    wanted = fp24.from_fraction(Fraction((a + 1) // 2) * Fraction(2) ** (shared - 15))[0]
    s00_start = fp24.from_fraction(Fraction((dx / 16.0) ** 2 / fp24.to_float(cutoff) - 0.3))[0]
    s11_start = fp24.from_fraction(Fraction(1.0 / ((c + 1.5) * 2.0 ** (shared - 16)) - 0.3))[0]
    for s11_step in sorted(range(-32, 33), key=abs):
        for s00_step in sorted(range(-320, 321), key=abs):
            s00 = s00_start + s00_step
            s11 = s11_start + s11_step
            conic_a, conic_c = conic_terms(s00, s11)
            scaled_c = fp24.to_fraction(conic_c) * Fraction(2) ** (16 - shared)
            if conic_a == wanted and c + 1 <= scaled_c < c + 2:
                return fp24.to_fraction(s00), fp24.to_fraction(s11)
    raise SystemExit(f"no covariance gives a = {a}, c = {c} at opacity {opacity}")


def near_miss_gaussian(case, conic, c, column):
    """Vertical needle that misses the tile left of its mean by one unit, at window position 0.

    The mean lies dx units right of the tile's right side, and u * 16 a
    quarter unit below mx, so that the box still takes in the tile's column.
    """
    opacity, s, dx, a = conic
    config = case.config
    values = case.config_values()
    xx, yy = near_miss_covariance(opacity, s, dx, a, c)
    mx = 256 * (column + 1) + dx
    for row in range(10, 13):
        for dy0 in range(-200, -40, 7):
            my = 256 * row - dy0
            gaussian = screen_gaussian(values, (mx - 0.25) / 16, my / 16, xx, 0.0, yy, opacity, exact=True)
            gaussian = search_mean(config, Fraction(4 * mx - 1, 64), gaussian)
            result = project(gaussian, config)
            if result.reason != "kept":
                continue
            proj = result.proj
            limit = proj.t << proj.sh
            if (proj.a, proj.b, proj.c, proj.mx, proj.my) != (a, 0, c, mx, my) or a * dx * dx != limit + 1:
                continue
            first = [(wx, wy, mask) for wx, wy, mask in windows(proj, 3) if wx == column and wy == row]
            if first and not tile_hit(broadcast_fields(proj, *first[0]), 0):
                return gaussian
    raise SystemExit(f"no placement puts the near miss of opacity {opacity} at the first tile of a window")


def build_near_miss():
    """Side minima one unit above K at window position 0, for c = 1 and 2."""
    case = Case("near_miss", default_config(), 11)

    # Below 512 px an FP24 u resolves the quarter unit
    column = 6
    for conic in near_miss_conics(NEAR_MISS_CONICS):
        for c in (1, 2):
            case.add(near_miss_gaussian(case, conic, c, column), f"opacity {conic[0]}, dx {conic[2]}, c {c}")
            column += NEAR_MISS_SPACING
    return case


# ============================================================================
# Grant backlog
# ============================================================================

# One window of 12 keys fills the four port buffers while the ports are held.
# Behind it, pairs of a one-tile Gaussian and a rising needle whose first
# window hits tiles 8 to 11 alone wait in the mask FIFO. When the ports are
# released, every port has credit at once and the first two candidates hold
# one bit and those four bits.
GRANT_PAIRS = 8
GRANT_FILL = (352.0, 184.0, 20.0, 14.0)
GRANT_NEEDLE = (533.76, 365.34, 99.0, -9.19)


def build_grant():
    """One window of 12 keys, then pairs of a one-tile Gaussian and a rising needle."""
    case = Case("grant", default_config(), 12)
    values = case.config_values()

    def window_hits_of(gaussian):
        return [tuple(hits) for _, hits in window_hits(project(gaussian, case.config).proj, 3)]

    u, v, half_width, half_height = GRANT_FILL
    fill = screen_gaussian(values, u, v, (half_width / LOG_255) ** 2, 0.0, (half_height / LOG_255) ** 2)
    if window_hits_of(fill) != [tuple(range(12))]:
        raise SystemExit("the grant fill is not one window of 12 keys")

    single = screen_gaussian(values, 600.0, 200.0, 1.0, 0.0, 1.0)
    if window_hits_of(single) != [(0,)]:
        raise SystemExit("the one-tile Gaussian of the grant case hits more than one tile")

    u, v, length, degrees = GRANT_NEEDLE
    xx, xy, yy = ellipse_covariance(length / LOG_255, 0.05, degrees)
    needle = screen_gaussian(values, u, v, xx, xy, yy)
    if window_hits_of(needle)[0] != (8, 9, 10, 11):
        raise SystemExit("the first window of the grant needle does not hit tiles 8 to 11 alone")

    case.add(fill, "one window of 12 keys")
    for _ in range(GRANT_PAIRS):
        case.add(single, "one tile")
        case.add(needle, "rising needle")
    return case


# ============================================================================
# Three candidates retired at one edge
# ============================================================================

# The fill's box spans five columns and four rows, so with TILE_ROWS = 3 its
# window of 12 keys is followed by windows on tiles 4 and 8, on tile 3 and on
# tile 0. At the first grant after a release these three take the four
# credits and retire at the same edge. Of the three one-tile windows and the
# two-tile window behind them, only the first and the last have an eligible
# bit at the next edge, so that grant reaches the fourth candidate.
RETIRE_FILL = (440.0, 429.0, 41.0, 15.5, 19.0)
RETIRE_SINGLES = 3


def build_grant_retire():
    """A fill with three one-hit windows behind it, then one-tile Gaussians and a two-tile one."""
    case = Case("grant_retire", default_config(), 14)
    values = case.config_values()

    def window_hits_of(gaussian):
        return [tuple(hits) for _, hits in window_hits(project(gaussian, case.config).proj, 3)]

    u, v, major, minor, degrees = RETIRE_FILL
    xx, xy, yy = ellipse_covariance(major / LOG_255, minor / LOG_255, degrees)
    fill = screen_gaussian(values, u, v, xx, xy, yy)
    if window_hits_of(fill) != [tuple(range(12)), (4, 8), (3,), (0,)]:
        raise SystemExit("the retire fill does not give 12 keys and then windows on tiles 4 and 8, 3 and 0")

    single = screen_gaussian(values, 600.0, 200.0, 1.0, 0.0, 1.0)
    if window_hits_of(single) != [(0,)]:
        raise SystemExit("the one-tile Gaussian of the retire case hits more than one tile")

    pair = screen_gaussian(values, 608.0, 200.0, 1.0, 0.0, 1.0)
    if window_hits_of(pair) != [(0, 1)]:
        raise SystemExit("the two-tile Gaussian of the retire case does not hit tiles 0 and 1 alone")

    case.add(fill, "12 keys, then tiles 4 and 8, tile 3, tile 0")
    for _ in range(RETIRE_SINGLES):
        case.add(single, "one tile")
    case.add(pair, "two tiles")
    return case


# ============================================================================
# Range culls
# ============================================================================

RANGE_CULLS = 48


def build_range_culls():
    """Wide Gaussians whose mean lies beyond the 16.4 range, all range culled."""
    case = Case("range_culls", default_config(), 13)
    values = case.config_values()
    for n in range(RANGE_CULLS):
        gaussian = screen_gaussian(values, 40000.0 + 2.0 * n, 100.0 + 20.0 * n, 11500.0 ** 2, 0.0, 100.0)
        if project(gaussian, case.config).reason != "range":
            raise SystemExit(f"range cull {n} is not range culled")
        case.add(gaussian, "mean beyond the 16.4 range")
    return case


# ============================================================================
# Output
# ============================================================================

def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(case, directory):
    config = case.config
    expected = []
    counts = []
    reasons = Counter()
    max_windows = {3: 0, 4: 0}
    for gaussian, _ in case.entries:
        result = project(gaussian, config)
        reasons[result.reason] += 1
        found = keys(result, 4)
        if result.reason == "kept":
            for rows in (3, 4):
                max_windows[rows] = max(max_windows[rows], len(windows(result.proj, rows)))
            if sorted(found) != sorted(keys(result, 3)):
                raise SystemExit(f"{case.name}: keys depend on TILE_ROWS for index {gaussian.index}")
        expected.extend(found)
        counts.append(len(found))

    def order(key):
        return ((key & 0xFFFFFF) << 40) | (key >> 24)
    expected.sort(key=order)

    writes = config.register_writes()
    summary = [len(writes), len(case.entries), len(expected), reasons["range"]]
    write_lines(directory / f"{case.name}_sum.hex", summary, 8)
    write_lines(directory / f"{case.name}_cfg.hex", [(address << 32) | data for address, data in writes], 12)
    write_lines(directory / f"{case.name}_gin.hex", [gaussian.gin_word() for gaussian, _ in case.entries], 80)
    write_lines(directory / f"{case.name}_keys.hex", expected, 16)
    write_lines(directory / f"{case.name}_count.hex", counts, 8)
    return reasons, len(expected), max(counts), max_windows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--list", action="store_true", help="print every Gaussian of the hand-made cases")
    args = parser.parse_args()
    directory = Path(args.out)
    directory.mkdir(parents=True, exist_ok=True)

    camera_a, camera_b = build_cameras()
    cases = [build_workload(), build_random(), build_extremes(),
             build_screen4096("screen4096", 4096, 4096, 7, fp32_word(0.35)),
             build_screen4096("screen_clamp", 8191, 5000, 8, fp32_word(5.3)), camera_a, camera_b, build_bigbox(),
             build_backpressure(), build_tiles(), build_cutoff(), build_near_miss(), build_grant(),
             build_range_culls(), build_grant_retire()]

    header = f"{'case':<13} {'gaussians':>9} {'keys':>6} {'max':>5} {'win3':>5} {'win4':>5}  culls"
    print(header)
    print("-" * len(header))
    for case in cases:
        reasons, total, largest, max_windows = write_case(case, directory)
        culls = " ".join(f"{reason}={reasons[reason]}" for reason in REASONS[1:] if reasons[reason])
        print(f"{case.name:<13} {len(case.entries):>9} {total:>6} {largest:>5} {max_windows[3]:>5} "
              f"{max_windows[4]:>5}  {culls or '-'}")

    if args.list:
        for case in cases[2:5]:
            print(f"\n{case.name}")
            for gaussian, label in case.entries:
                result = project(gaussian, case.config)
                print(f"  {gaussian.index:06x} {label:<44} {result.reason:<12} {len(keys(result, 4)):>6}")

    size = sum(path.stat().st_size for path in directory.glob("*.hex"))
    print(f"\n{len(list(directory.glob('*.hex')))} files, {size / 1e6:.2f} MB in {directory}")


if __name__ == "__main__":
    main()
