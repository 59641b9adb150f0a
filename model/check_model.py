#!/usr/bin/env python3
# ============================================================================
# check_model.py : self-checks of the FP24 library and tile test
# ============================================================================
"""Checks the reference model against exact arithmetic; exits 1 on any mismatch.

--inject NAME replaces one model function by a wrong one, to show that the
checks catch it (the run must then fail).
"""

import argparse
import random
import sys
from fractions import Fraction
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fp24
import gen_cases
import pcu_model

TWO = Fraction(2)


# ============================================================================
# Exact references
# ============================================================================

def reference_round(value):
    """FP24 bits and overflow of an exact rational, by Fraction arithmetic alone."""
    if value == 0:
        return 0, False
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while TWO ** exponent > magnitude:
        exponent -= 1
    while TWO ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / TWO ** (exponent - 15)
    quotient = scaled.numerator // scaled.denominator
    rest = scaled - quotient
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and quotient % 2 == 1):
        quotient += 1
    if quotient == 1 << 16:
        quotient = 1 << 15
        exponent += 1
    if exponent < -126:
        return sign << 23, False
    if exponent > 127:
        return None, True
    return (sign << 23) | ((exponent + 127) << 15) | (quotient - (1 << 15)), False


def neighbours(bits):
    """Values of the adjacent encodings of the same sign (None past the ends)."""
    low = bits - 1 if (bits & 0x7FFFFF) > 0x008000 else None
    high = bits + 1 if (bits & 0x7FFFFF) < 0x7F7FFF else None
    return [fp24.to_fraction(item) for item in (low, high) if item is not None]


def fp32_fraction(word):
    field = (word >> 23) & 0xFF
    if field == 0:
        return Fraction(0)
    value = Fraction((1 << 23) | (word & 0x7FFFFF)) * TWO ** (field - 150)
    return -value if word >> 31 else value


# ============================================================================
# FP24 operations
# ============================================================================

class Tally:
    def __init__(self):
        self.counts = {}
        self.failures = []

    def check(self, name, condition, detail):
        self.counts[name] = self.counts.get(name, 0) + 1
        if not condition and len(self.failures) < 20:
            self.failures.append(f"{name}: {detail}")
        elif not condition:
            self.failures.append(None)


def operands(rng, count):
    """Edge encodings, then random ones with mostly nearby exponents."""
    edges = [0x000000, 0x800000, 0x008000, 0x808000, 0x7F7FFF, 0xFF7FFF, 0x3F8000, 0xBF8000,
             0x3FFFFF, 0x3F8001, 0x00FFFF, 0x018000, 0x7F0000, 0x408000, 0x3F0000, 0x400000]
    values = list(edges)
    for _ in range(count):
        roll = rng.random()
        if roll < 0.6:
            exponent = rng.randint(120, 134)
        elif roll < 0.8:
            exponent = rng.choice([1, 2, 3, 63, 64, 65, 190, 191, 253, 254])
        else:
            exponent = rng.randint(1, 254)
        values.append((rng.randint(0, 1) << 23) | (exponent << 15) | rng.randint(0, 0x7FFF))
    return values


def check_binary(tally, name, function, exact, pairs):
    for a, b in pairs:
        bits, flag = function(a, b)
        value = exact(fp24.to_fraction(a), fp24.to_fraction(b))
        want, overflow = reference_round(value)
        if overflow:
            tally.check(name, flag, f"{a:06x} {b:06x}: overflow not flagged")
            continue
        if value == 0:
            tally.check(name, not flag and fp24.is_zero(bits), f"{a:06x} {b:06x}: zero gives {bits:06x}")
            continue
        tally.check(name, not flag and bits == want, f"{a:06x} {b:06x}: {bits:06x} want {want:06x}")

        # Nearest by definition, independent of the rounding code
        if not fp24.is_zero(bits):
            distance = abs(value - fp24.to_fraction(bits))
            closer = [other for other in neighbours(bits) if abs(value - other) < distance]
            tally.check(name + " nearest", not closer, f"{a:06x} {b:06x}: a neighbour is nearer")


def check_fp24(rng, count):
    tally = Tally()
    values = operands(rng, count)
    pairs = [(rng.choice(values), rng.choice(values)) for _ in range(count)]
    pairs += [(a, a ^ 0x800000) for a in values[:200]] + [(a, a) for a in values[:200]]
    near = [(a, (a & 0xFF8000) | rng.randint(0, 0x7FFF)) for a in values[:count // 2]]

    check_binary(tally, "add", fp24.add, lambda x, y: x + y, pairs + [(a, b ^ 0x800000) for a, b in near])
    check_binary(tally, "sub", fp24.sub, lambda x, y: x - y, pairs + near)
    check_binary(tally, "mul", fp24.mul, lambda x, y: x * y, pairs)

    # Signed zeros
    tally.check("add", fp24.add(0x3F8000, 0xBF8000)[0] == 0x000000, "x - x must be +0")
    tally.check("add", fp24.add(0x800000, 0x800000)[0] == 0x800000, "-0 + -0 must be -0")
    tally.check("add", fp24.add(0x800000, 0x000000)[0] == 0x000000, "-0 + +0 must be +0")
    tally.check("mul", fp24.mul(0x800000, 0x3F8000)[0] == 0x800000, "-0 * 1 must be -0")

    # Reciprocal and square root
    for a in values:
        value = fp24.to_fraction(a)
        bits, flag = fp24.rcp(a)
        if value == 0:
            tally.check("rcp", flag, f"{a:06x}: rcp of zero not flagged")
            continue
        want, _ = reference_round(1 / value)
        tally.check("rcp", not flag and bits == want, f"{a:06x}: {bits:06x} want {want:06x}")

        bits, flag = fp24.sqrt(a)
        if value < 0:
            tally.check("sqrt", flag, f"{a:06x}: sqrt of a negative value not flagged")
            continue
        root = fp24.to_fraction(bits)
        lower = [other for other in neighbours(bits) if other < root]
        upper = [other for other in neighbours(bits) if other > root]
        ok = not flag and root > 0
        if lower:
            ok &= ((lower[0] + root) / 2) ** 2 < value
        if upper:
            ok &= ((upper[0] + root) / 2) ** 2 > value
        tally.check("sqrt", ok, f"{a:06x}: {bits:06x} is not the nearest root")
    tally.check("sqrt", fp24.sqrt(0x800000) == (0x800000, False), "sqrt(-0) must be -0")

    # FP32 conversion
    words = [0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000,
             0xFF800000, 0x7FC00000, 0x3F800000, 0x3F80007F, 0x3F800080, 0x3F800180, 0x7F7F8000, 0x7F7F7FFF]
    words += [rng.getrandbits(32) for _ in range(count)]
    for word in words:
        bits, flag = fp24.from_fp32(word)
        if (word >> 23) & 0xFF == 255:
            tally.check("fp32", flag, f"{word:08x}: non-finite not flagged")
            continue
        value = fp32_fraction(word)
        want, overflow = reference_round(value)
        if overflow:
            tally.check("fp32", flag, f"{word:08x}: overflow not flagged")
        elif value == 0:
            tally.check("fp32", bits == (word >> 31) << 23 and not flag, f"{word:08x}: zero gives {bits:06x}")
        else:
            tally.check("fp32", bits == want and not flag, f"{word:08x}: {bits:06x} want {want:06x}")

    # Compare, max, neg
    for a, b in pairs:
        x, y = fp24.to_fraction(a), fp24.to_fraction(b)
        tally.check("compare", fp24.compare(a, b) == (x > y) - (x < y), f"{a:06x} {b:06x}")
        tally.check("max", fp24.to_fraction(fp24.maximum(a, b)[0]) == max(x, y), f"{a:06x} {b:06x}")
        tally.check("neg", fp24.to_fraction(fp24.neg(a)[0]) == -x, f"{a:06x}")

    # Constants
    tally.check("constants", fp24.CONST_0_3 == reference_round(Fraction(3, 10))[0], "0.3")
    tally.check("constants", fp24.CONST_0_09 == reference_round(Fraction(9, 100))[0], "0.09")
    return tally


# ============================================================================
# Tile test
# ============================================================================

def exact_minimum(a, b, c, dx0, dx1, dy0, dy1):
    """Minimum of a dx^2 + 2 b dx dy + c dy^2 over the closed rectangle, as a Fraction."""
    def form(dx, dy):
        return a * dx * dx + 2 * b * dx * dy + c * dy * dy

    candidates = [Fraction(form(dx, dy)) for dx in (dx0, dx1) for dy in (dy0, dy1)]
    if c > 0:
        for dx in (dx0, dx1):
            dy = Fraction(-b * dx, c)
            if dy0 <= dy <= dy1:
                candidates.append(form(dx, dy))
    if a > 0:
        for dy in (dy0, dy1):
            dx = Fraction(-b * dy, a)
            if dx0 <= dx <= dx1:
                candidates.append(form(dx, dy))
    if a * c - b * b >= 0 and a >= 0 and c >= 0 and dx0 <= 0 <= dx1 and dy0 <= 0 <= dy1:
        candidates.append(Fraction(0))
    return min(candidates)


def random_window(rng, span):
    wx = rng.randint(0, 252)
    wy = rng.randint(0, 252)
    position = rng.randint(0, 15)
    x0 = (wx + (position & 3)) * 256
    y0 = (wy + (position >> 2)) * 256
    mx = x0 + rng.randint(-span, span + 256)
    my = y0 + rng.randint(-span, span + 256)
    return wx, wy, position, mx, my


def check_tile_exact(rng, count):
    """Tile test against the exact rational minimum, full field ranges."""
    tally = Tally()
    for trial in range(count):
        a = rng.randint(1, (1 << 17) - 1)
        c = rng.randint(1, (1 << 17) - 1)
        b = rng.randint(-(1 << 17) + 1, (1 << 17) - 1)
        if trial % 3 == 0:
            b = rng.choice([-1, 1]) * int((a * c) ** 0.5) + rng.randint(-2, 2)
            b = max(min(b, (1 << 17) - 1), -(1 << 17) + 1)
        wx, wy, position, mx, my = random_window(rng, rng.choice([256, 4096, 1 << 18]))
        mx = max(min(mx, (1 << 19) - 1), -(1 << 19))
        my = max(min(my, (1 << 19) - 1), -(1 << 19))
        x0 = (wx + (position & 3)) * 256
        y0 = (wy + (position >> 2)) * 256
        minimum = exact_minimum(a, b, c, x0 - mx, x0 + 256 - mx, y0 - my, y0 + 256 - my)

        # Threshold around the minimum, as t * 2^sh
        target = max(int(minimum) + rng.choice([-1, 0, 0, 1, rng.randint(-1000, 1000)]), 0)
        sh = max(target.bit_length() - 18, 0)
        t = target >> sh
        limit = t << sh
        fields = dict(wx=wx, wy=wy, mask=0xFFFF, mx=mx, my=my, a=a, b=b, c=c, t=t, sh=sh, depth=0, index=0)
        hit = pcu_model.tile_hit(fields, position)
        tally.check("tile exact", hit == (minimum <= limit),
                    f"a={a} b={b} c={c} window=({wx},{wy}) pos={position} mean=({mx},{my}) K={limit}: "
                    f"hit={hit}, minimum={float(minimum)}")

        # Mask bit gates the hit
        fields["mask"] = 0xFFFF ^ (1 << position)
        tally.check("tile mask", not pcu_model.tile_hit(fields, position), "hit with the mask bit clear")

    # Zero conic hits every in-box tile
    for _ in range(200):
        wx, wy, position, mx, my = random_window(rng, 1 << 18)
        mask = rng.getrandbits(16)
        fields = dict(wx=wx, wy=wy, mask=mask, mx=mx, my=my, a=0, b=0, c=0, t=0, sh=0, depth=0, index=0)
        tally.check("tile zero conic", pcu_model.tile_hit(fields, position) == bool((mask >> position) & 1),
                    "zero conic must give the mask bit")
    return tally


def check_tile_grid(rng, count):
    """Tile test against a dense grid of exact form values with an error margin (small conics)."""
    tally = Tally()
    undecided = 0
    steps = numpy.arange(0, 257, 4, dtype=numpy.float64)
    for _ in range(count):
        a = rng.randint(1, 1023)
        c = rng.randint(1, 1023)
        b = rng.randint(-1023, 1023)
        wx, wy, position, mx, my = random_window(rng, 1024)
        x0 = (wx + (position & 3)) * 256
        y0 = (wy + (position >> 2)) * 256
        dx = (x0 - mx) + steps[:, None]
        dy = (y0 - my) + steps[None, :]
        values = a * dx * dx + 2 * b * dx * dy + c * dy * dy
        grid_minimum = values.min()

        # The true minimum is within gradient * step + curvature * step^2 of the grid minimum
        reach = float(max(abs(x0 - mx), abs(x0 + 256 - mx), abs(y0 - my), abs(y0 + 256 - my)))
        gradient = 2 * (abs(a) + 2 * abs(b) + abs(c)) * reach
        margin = gradient * 2.83 + (abs(a) + 2 * abs(b) + abs(c)) * 8.0

        if rng.random() < 0.5:
            limit = int(grid_minimum + rng.uniform(0.0, 0.2) * margin)
        else:
            limit = int(max(grid_minimum - margin * rng.uniform(1.01, 1.5), 0))
        fields = dict(wx=wx, wy=wy, mask=0xFFFF, mx=mx, my=my, a=a, b=b, c=c, t=limit, sh=0, depth=0, index=0)
        if limit >= 1 << 18:
            sh = limit.bit_length() - 18
            fields["t"], fields["sh"] = limit >> sh, sh
            limit = fields["t"] << sh
        hit = pcu_model.tile_hit(fields, position)
        if grid_minimum <= limit:
            tally.check("tile grid", hit, f"grid point inside K={limit} but no hit (a={a} b={b} c={c})")
        elif grid_minimum - margin > limit:
            tally.check("tile grid", not hit, f"hit although every point exceeds K={limit}")
        else:
            undecided += 1
    return tally, undecided


# ============================================================================
# Conic conversion
# ============================================================================

def scaled_fraction(bits, power):
    return fp24.to_fraction(bits) * TWO ** power


def check_conversion(rng, count):
    """Tile form never exceeds the FP24 form, and K is rounded up."""
    tally = Tally()
    conics = []

    # Conics of projected Gaussians
    case = gen_cases.Case("check", gen_cases.default_config(), 0)
    values = case.config_values()
    for _ in range(count // 2):
        sigma = 10 ** rng.uniform(-0.5, 3.5)
        gaussian = gen_cases.random_view_gaussian(rng, values, 1920, 1080, sigma, rng.randint(2, 255),
                                                  z_range=(0.3, 200.0))
        result = pcu_model.project(gaussian, case.config)
        if result.reason in ("kept", "screen", "range"):
            trace = result.trace
            conics.append((trace["A"], trace["B"], trace["C"], trace["T"]))

    # Random encodings with positive A and C
    for _ in range(count // 2):
        exponent = rng.randint(2, 252)
        a = (rng.randint(max(exponent - 20, 1), exponent) << 15) | rng.getrandbits(15)
        c = (rng.randint(max(exponent - 20, 1), exponent) << 15) | rng.getrandbits(15)
        b = (rng.getrandbits(1) << 23) | (rng.randint(max(exponent - 20, 1), exponent) << 15) | rng.getrandbits(15)
        if rng.random() < 0.1:
            b = 0
        conics.append((a, b, c, pcu_model.CUTOFF[rng.randint(2, 255)]))

    for conic_a, conic_b, conic_c, cutoff in conics:
        a, b, c, t, sh = pcu_model.tile_format(conic_a, conic_b, conic_c, cutoff)
        shared = max(fp24.exponent_of(conic_a), fp24.exponent_of(conic_b), fp24.exponent_of(conic_c))
        big_a = scaled_fraction(conic_a, 16 - shared)
        big_b = scaled_fraction(conic_b, 16 - shared)
        big_c = scaled_fraction(conic_c, 16 - shared)
        detail = f"A={conic_a:06x} B={conic_b:06x} C={conic_c:06x} -> a={a} b={b} c={c}"

        # Field widths
        tally.check("widths", 0 <= a < 1 << 17 and 0 <= c < 1 << 17 and abs(b) < 1 << 17, detail)
        tally.check("widths", 0 <= t < 1 << 18 and 0 <= sh <= 63, f"{detail} t={t} sh={sh}")

        # Difference form is positive semidefinite
        if a or c:
            low_a, low_c, shift_b = big_a - a, big_c - c, big_b - b
            tally.check("conic", low_a >= 1 and low_c >= 1 and abs(shift_b) <= Fraction(1, 2), detail)
            tally.check("conic", low_a * low_c >= shift_b * shift_b, detail)
        else:
            tally.check("conic", b == 0, detail)

        # Pointwise, in 1/16 px units; a zero conic hits every in-box tile, so it needs no check
        for _ in range(4 if a else 0):
            dx = rng.randint(-(1 << 20), 1 << 20) >> rng.randint(0, 20)
            dy = rng.randint(-(1 << 20), 1 << 20) >> rng.randint(0, 20)
            tile_value = a * dx * dx + 2 * b * dx * dy + c * dy * dy
            fp24_value = big_a * dx * dx + 2 * big_b * dx * dy + big_c * dy * dy
            tally.check("conic pointwise", tile_value <= fp24_value, f"{detail} at ({dx},{dy})")

        # K rounded up; the clamped K = (2^18 - 1) * 2^63 exceeds every reachable q (< 2^60)
        exact_limit = fp24.to_fraction(cutoff) * TWO ** (24 - shared)
        tally.check("cutoff", (t << sh) >= min(exact_limit, 1 << 60), f"{detail} t={t} sh={sh}")
        if (t << sh) < exact_limit:
            tally.check("cutoff clamped", sh == 63 and t == (1 << 18) - 1, f"{detail} t={t} sh={sh}")
        if sh < 63:
            tally.check("cutoff tight", ((t - 1) << sh) < exact_limit, f"{detail} t={t} sh={sh}")
    return tally


def check_end_to_end(rng, count):
    """Every in-box tile that the FP24 ellipse (about mx/16, my/16) reaches is a hit."""
    tally = Tally()
    case = gen_cases.Case("check", gen_cases.default_config(), 0)
    values = case.config_values()
    tested = 0
    while tested < count:
        gaussian = gen_cases.random_view_gaussian(rng, values, 1920, 1080, 10 ** rng.uniform(-0.3, 1.3),
                                                  rng.randint(2, 255))
        result = pcu_model.project(gaussian, case.config)
        if result.reason != "kept":
            continue
        tested += 1
        trace, proj = result.trace, result.proj
        big_a, big_b, big_c = (fp24.to_fraction(trace[name]) for name in ("A", "B", "C"))
        cutoff = fp24.to_fraction(trace["T"])
        for fields, hits in pcu_model.window_hits(proj, 4):
            for position in range(16):
                if not (fields["mask"] >> position) & 1:
                    continue
                x0 = Fraction((fields["wx"] + (position & 3)) * 256 - proj.mx, 16)
                y0 = Fraction((fields["wy"] + (position >> 2)) * 256 - proj.my, 16)
                minimum = exact_minimum_general(big_a, big_b, big_c, x0, x0 + 16, y0, y0 + 16)
                if minimum <= cutoff:
                    tally.check("end to end", position in hits,
                                f"index {proj.index:06x} tile ({fields['wx']},{fields['wy']})+{position} missed")
    return tally


def exact_minimum_general(a, b, c, dx0, dx1, dy0, dy1):
    """Minimum over a rectangle for rational coefficients (a or c may be 0 or negative)."""
    def form(dx, dy):
        return a * dx * dx + 2 * b * dx * dy + c * dy * dy

    candidates = [form(dx, dy) for dx in (dx0, dx1) for dy in (dy0, dy1)]
    if c > 0:
        for dx in (dx0, dx1):
            dy = -b * dx / c
            if dy0 <= dy <= dy1:
                candidates.append(form(dx, dy))
    if a > 0:
        for dy in (dy0, dy1):
            dx = -b * dy / a
            if dx0 <= dx <= dx1:
                candidates.append(form(dx, dy))
    if a > 0 and a * c - b * b >= 0 and dx0 <= 0 <= dx1 and dy0 <= 0 <= dy1:
        candidates.append(Fraction(0))
    return min(candidates)


# ============================================================================
# Review examples
# ============================================================================

def check_review_examples():
    """Figures quoted for the review cases, from the extremes vectors' Gaussians."""
    tally = Tally()
    case = gen_cases.build_extremes()
    found = {label: gaussian for gaussian, label in case.entries}

    def run(label, rows=4):
        result = pcu_model.project(found[label], case.config)
        return result, [len(hits) for _, hits in pcu_model.window_hits(result.proj, rows)] if result.proj else []

    result, _ = run("round sigma 10 px")
    conic = fp24.to_float(result.trace["A"])
    tally.check("sigma 10 px", abs(conic - 0.00997) < 2e-5 and result.trace["C"] == result.trace["A"], f"A = {conic}")
    tally.check("sigma 10 px", abs(fp24.to_float(result.trace["T"]) - 11.08) < 0.01, "cutoff of opacity 255")
    _, profile = run("sigma 24 x 8 px at 60 deg, mean (1552, 760)")
    tally.check("grant profiles", profile == [15, 2, 12, 8, 1, 2], f"profile {profile}")
    _, profile = run("87 x 20 px at 58 deg")
    tally.check("grant profiles", profile == [13, 1, 9, 8, 1, 8], f"profile {profile}")
    result, profile = run("view (-2.2, 0, 0.5) unit variance")
    tally.check("off-screen mean", fp24.to_float(result.trace["u"]) == -3440.0, "mean x")
    tally.check("off-screen mean", sum(profile) == 8160, f"{sum(profile)} keys")
    result, profile = run("diagonal needle 2^20, xy one ulp high")
    tally.check("needle", fp24.to_float(result.trace["det"]) == -2.0 ** 26 and result.reason == "kept",
                f"det {fp24.to_float(result.trace['det'])}, {result.reason}")
    result, _ = run("needle xx = xy = yy = 32800")
    tally.check("needle", result.reason == "kept", result.reason)
    return tally


# ============================================================================
# Deliberate faults
# ============================================================================

def inject(name):
    """Replace one model function by a wrong version."""
    if name == "round-half-up":
        original = fp24.round_rational

        def wrong(sign, numerator, denominator, scale):
            bits, flag = original(sign, numerator, denominator, scale)
            exact = Fraction(numerator, denominator) * TWO ** scale
            if not flag and not fp24.is_zero(bits) and abs(exact) != fp24.to_fraction(bits & 0x7FFFFF):
                lower = fp24.to_fraction(bits & 0x7FFFFF)
                if exact > lower and (bits & 0x7FFFFF) < 0x7F7FFF:
                    upper = fp24.to_fraction((bits & 0x7FFFFF) + 1)
                    if exact - lower == upper - exact:
                        return bits + 1, flag
            return bits, flag
        fp24.round_rational = wrong
    elif name == "tile-strict":
        original_hit = pcu_model.tile_hit

        def wrong_hit(fields, position):
            shifted = dict(fields)
            if shifted["t"] > 0:
                shifted["t"] -= 1
            return original_hit(shifted, position)
        pcu_model.tile_hit = wrong_hit
    elif name == "conic-round":
        def wrong_format(conic_a, conic_b, conic_c, cutoff):
            shared = max(fp24.exponent_of(conic_a), fp24.exponent_of(conic_b), fp24.exponent_of(conic_c))
            a = pcu_model.round_even_scaled(conic_a, 16 - shared)
            c = pcu_model.round_even_scaled(conic_c, 16 - shared)
            b = pcu_model.round_even_scaled(conic_b, 16 - shared)
            return a, b, c, 181576, 10
        pcu_model.tile_format = wrong_format
    else:
        raise SystemExit(f"unknown fault {name}")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--count", type=int, default=4000, help="random trials per check")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inject", choices=["round-half-up", "tile-strict", "conic-round"])
    args = parser.parse_args()
    if args.inject:
        inject(args.inject)
    rng = random.Random(args.seed)

    grid_tally, undecided = check_tile_grid(rng, args.count)
    tallies = [
        ("FP24 operations", check_fp24(rng, args.count)),
        ("tile test, exact minimum", check_tile_exact(rng, args.count)),
        ("tile test, dense grid", grid_tally),
        ("conic conversion", check_conversion(rng, args.count)),
        ("end to end", check_end_to_end(rng, max(args.count // 40, 20))),
        ("review examples", check_review_examples()),
    ]

    failures = 0
    header = f"{'check':<26} {'group':<18} {'cases':>8} {'failed':>7}"
    print(header)
    print("-" * len(header))
    for title, tally in tallies:
        failed = len(tally.failures)
        failures += failed
        groups = sorted(tally.counts)
        for group in groups:
            print(f"{title:<26} {group:<18} {tally.counts[group]:>8}")
        print(f"{'':<26} {'':<18} {'':>8} {failed:>7}")
        for line in tally.failures:
            if line:
                print(f"  {line}")
    print(f"dense grid trials left undecided by the margin: {undecided}")
    print(f"\n{'FAIL' if failures else 'PASS'}: {failures} mismatches")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
