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
from pcu_model import REASONS, Config, Gaussian, fp32_word, keys, project, windows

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
    return case


def build_screen4096(name, width, height, seed_index):
    """Largest screen; the register may hold more than 4096, which acts as 4096."""
    config = default_config(cx=fp32_word(2048.0), cy=fp32_word(2048.0), width=width, height=height)
    case = Case(name, config, seed_index)
    values = case.config_values()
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
    cases = [build_workload(), build_random(), build_extremes(), build_screen4096("screen4096", 4096, 4096, 7),
             build_screen4096("screen_clamp", 8191, 5000, 8), camera_a, camera_b, build_bigbox(),
             build_backpressure()]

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
