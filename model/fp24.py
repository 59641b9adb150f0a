# ============================================================================
# fp24.py : FP24 encodings and correctly rounded operations
# ============================================================================
"""FP24 arithmetic, bit exact.

Format: sign [23], exponent [22:15] with bias 127, fraction [14:0]. An
exponent field of 0 is zero (no subnormals). There is no NaN or infinity.

Every operation is computed exactly and rounded once to a 16-bit significand,
round to nearest, ties to even. After rounding, a magnitude below 2^-126 is
flushed to zero with its sign kept, and a magnitude of 2^128 or more is an
overflow. The non-finite flag is raised by an overflow, by an FP32 input with
exponent 255, by a reciprocal of zero and by a square root of a negative
number. The result bits of a flagged operation are 0x7F8000 with the sign of
the exact result; they never matter.

Signed zeros follow IEEE 754: an exact zero sum of nonzero operands is +0
(x - x gives +0), -0 + -0 is -0, a product with a zero operand is a zero with
the exclusive-or of the signs, and sqrt(-0) is -0 without a flag.

Module functions return (bits, nonfinite). Fp24Unit wraps them and keeps
the sticky non-finite flag of one Gaussian.
"""

from fractions import Fraction
from math import isqrt

SIGN_BIT = 1 << 23
EXPONENT_MASK = 0x7F8000
FRACTION_MASK = 0x7FFF
FLAGGED = 0x7F8000
ZERO_EXPONENT = -127


# ============================================================================
# Encoding
# ============================================================================

def sign_of(bits):
    return (bits >> 23) & 1


def is_zero(bits):
    return (bits & EXPONENT_MASK) == 0


def exponent_of(bits):
    """Unbiased exponent; a zero gives -127, below every normal value."""
    return ((bits >> 15) & 0xFF) - 127


def decode(bits):
    """Return (sign, significand, scale) with value (-1)^sign * significand * 2^scale."""
    sign = sign_of(bits)
    field = (bits >> 15) & 0xFF
    if field == 0:
        return sign, 0, 0
    significand = (1 << 15) | (bits & FRACTION_MASK)
    return sign, significand, field - 127 - 15


def to_fraction(bits):
    sign, significand, scale = decode(bits)
    value = Fraction(significand) * (Fraction(2) ** scale)
    return -value if sign else value


def to_float(bits):
    return float(to_fraction(bits))


# ============================================================================
# Rounding
# ============================================================================

def round_rational(sign, numerator, denominator, scale):
    """Round (-1)^sign * numerator / denominator * 2^scale; numerator >= 0, denominator > 0."""
    if numerator == 0:
        return sign << 23, False

    # Shift k so that 2^15 <= numerator * 2^k / denominator < 2^16
    shift = 15 - (numerator.bit_length() - denominator.bit_length())
    if shift >= 0:
        scaled_num, scaled_den = numerator << shift, denominator
    else:
        scaled_num, scaled_den = numerator, denominator << -shift
    if scaled_num < (scaled_den << 15):
        shift += 1
        scaled_num <<= 1
    quotient, remainder = divmod(scaled_num, scaled_den)

    # Nearest, ties to even
    if 2 * remainder > scaled_den or (2 * remainder == scaled_den and quotient & 1):
        quotient += 1
    if quotient == 1 << 16:
        quotient >>= 1
        shift -= 1

    exponent = scale - shift + 15
    if exponent < -126:
        return sign << 23, False
    if exponent > 127:
        return (sign << 23) | FLAGGED, True
    return (sign << 23) | ((exponent + 127) << 15) | (quotient - (1 << 15)), False


def from_fraction(value):
    """Nearest FP24 of an exact rational (used for constants)."""
    value = Fraction(value)
    sign = 1 if value < 0 else 0
    value = abs(value)
    return round_rational(sign, value.numerator, value.denominator, 0)


def from_fp32(word):
    """FP32 word to FP24; subnormal inputs read as zero, exponent 255 is non-finite."""
    sign = (word >> 31) & 1
    field = (word >> 23) & 0xFF
    if field == 255:
        return (sign << 23) | FLAGGED, True
    if field == 0:
        return sign << 23, False
    significand = (1 << 23) | (word & 0x7FFFFF)
    return round_rational(sign, significand, 1, field - 127 - 23)


def to_fp32(bits):
    """FP24 to FP32, exact (the fraction is padded with zeros)."""
    if is_zero(bits):
        return sign_of(bits) << 31
    return ((bits & SIGN_BIT) << 8) | (((bits >> 15) & 0xFF) << 23) | ((bits & FRACTION_MASK) << 8)


# ============================================================================
# Operations
# ============================================================================

def neg(a):
    return a ^ SIGN_BIT, False


def add(a, b):
    sign_a, sig_a, scale_a = decode(a)
    sign_b, sig_b, scale_b = decode(b)
    if sig_a == 0 and sig_b == 0:
        return (sign_a & sign_b) << 23, False
    if sig_a == 0:
        scale_a = scale_b
    if sig_b == 0:
        scale_b = scale_a

    # Exact sum on the smaller scale
    scale = min(scale_a, scale_b)
    term_a = sig_a << (scale_a - scale)
    term_b = sig_b << (scale_b - scale)
    total = (-term_a if sign_a else term_a) + (-term_b if sign_b else term_b)
    if total == 0:
        return 0, False
    return round_rational(1 if total < 0 else 0, abs(total), 1, scale)


def sub(a, b):
    return add(a, b ^ SIGN_BIT)


def mul(a, b):
    sign_a, sig_a, scale_a = decode(a)
    sign_b, sig_b, scale_b = decode(b)
    sign = sign_a ^ sign_b
    if sig_a == 0 or sig_b == 0:
        return sign << 23, False
    return round_rational(sign, sig_a * sig_b, 1, scale_a + scale_b)


def rcp(a):
    sign, significand, scale = decode(a)
    if significand == 0:
        return (sign << 23) | FLAGGED, True
    return round_rational(sign, 1, significand, -scale)


def sqrt(a):
    sign, significand, scale = decode(a)
    if significand == 0:
        return a, False
    if sign:
        return FLAGGED, True

    # sqrt(m * 2^scale) = sqrt(m * 2^j) * 2^-half with j = scale + 2 * half in {15, 16}
    j = 16 if scale % 2 == 0 else 15
    half = (j - scale) // 2
    radicand = significand << j
    root = isqrt(radicand)

    # No exact tie exists, so round up when radicand > root^2 + root
    if radicand > root * root + root:
        root += 1
    if root == 1 << 16:
        root >>= 1
        half -= 1
    exponent = 15 - half
    return ((exponent + 127) << 15) | (root - (1 << 15)), False


def compare(a, b):
    """-1, 0 or 1 as a < b, a == b (including +0 == -0) or a > b."""
    value_a = to_fraction(a)
    value_b = to_fraction(b)
    return (value_a > value_b) - (value_a < value_b)


def maximum(a, b):
    """Larger operand; a is returned when they compare equal."""
    return (a if compare(a, b) >= 0 else b), False


# ============================================================================
# Per-Gaussian datapath with a sticky flag
# ============================================================================

class Fp24Unit:
    """Applies the operations and keeps the OR of their non-finite flags."""

    def __init__(self):
        self.nonfinite = False

    def _keep(self, result):
        bits, flag = result
        self.nonfinite |= flag
        return bits

    def convert(self, word):
        return self._keep(from_fp32(word))

    def add(self, a, b):
        return self._keep(add(a, b))

    def sub(self, a, b):
        return self._keep(sub(a, b))

    def mul(self, a, b):
        return self._keep(mul(a, b))

    def rcp(self, a):
        return self._keep(rcp(a))

    def sqrt(self, a):
        return self._keep(sqrt(a))

    def max(self, a, b):
        return self._keep(maximum(a, b))

    def neg(self, a):
        return self._keep(neg(a))


# Constants of the projection
CONST_0_3 = from_fraction(Fraction(3, 10))[0]
CONST_0_09 = from_fraction(Fraction(9, 100))[0]
