# ============================================================================
# pcu_model.py : bit-exact projection, tile test and keys
# ============================================================================
"""Reference model of the projection unit, the sequencer and the tiles.

project() runs the projection as a fixed sequence of FP24 operations, each
rounded once, in the order below. Every operation is evaluated for every
Gaussian, so the non-finite flag is the OR over all of them.

    iz  = rcp(z)
    xz  = mul(x, iz)            yz  = mul(y, iz)
    u   = add(mul(fx, xz), cx)  v   = add(mul(fy, yz), cy)
    ja  = mul(fx, iz)           jb  = mul(fy, iz)
    jc  = neg(mul(ja, xz))      jd  = neg(mul(jb, yz))
    t00 = add(mul(ja, sxx), mul(jc, sxz))
    t01 = add(mul(ja, sxy), mul(jc, syz))
    t02 = add(mul(ja, sxz), mul(jc, szz))
    t11 = add(mul(jb, syy), mul(jd, syz))
    t12 = add(mul(jb, syz), mul(jd, szz))
    s00 = add(mul(ja, t00), mul(jc, t02))
    s01 = add(mul(jb, t01), mul(jd, t02))
    s11 = add(mul(jb, t11), mul(jd, t12))
    p00 = add(s00, 0.3)         p11 = add(s11, 0.3)
    det = sub(mul(p00, p11), mul(s01, s01))
    flo = add(mul(0.3, add(s00, s11)), 0.09)
    dtf = max(det, flo)
    idt = rcp(dtf)
    A   = mul(p11, idt)   B = neg(mul(s01, idt))   C = mul(p00, idt)
    T   = CUTOFF[op]
    rx  = sqrt(mul(T, p00))     ry = sqrt(mul(T, p11))
    xlo = sub(u, rx)  xhi = add(u, rx)  ylo = sub(v, ry)  yhi = add(v, ry)

The configuration values fx, fy, cx, cy and near are converted from FP32 like
the inputs; a non-finite configuration value flags every Gaussian.

Cull reasons, first match wins: nonfinite, near (z <= near), opacity
(op <= 1), not_positive (p00 <= 0, p11 <= 0 or dtf <= 0), screen (no screen
tile in the box), range (mx or my outside [-2^19, 2^19 - 1]). Only range is
counted by the RANGE_CULLS register.

Screen box: fx0 = floor(xlo / 16) and the like, exact on the FP24 values.
Screen cull if fx1 < 0, fx0 > Wt - 1, fy1 < 0 or fy0 > Ht - 1, where
Wt = ceil(min(W, 4096) / 16); otherwise the box is clamped to the screen.

Tile format: e is the largest unbiased exponent of A, |B| and C (a zero
counts as -127). a = max(floor(A * 2^(16-e)) - 1, 0), c likewise,
b = RNE(B * 2^(16-e)); a zero a or c zeroes all three. For the cutoff
T = sigT * 2^(eT-15): s = eT - e + 9, sh = max(s - 2, 0),
t = ceil(sigT * 2^s / 2^sh), and sh > 63 gives t = 2^18 - 1, sh = 63.
The clamped K = (2^18 - 1) * 2^63 lies below the exact K but above every
value the tile can compute (|q| < 2^60), so it acts as an unbounded cutoff.
"""

from dataclasses import dataclass, field
from pathlib import Path
import struct
import sys

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fp24
from gen_cutoff_rom import CUTOFF

REASONS = ("kept", "nonfinite", "near", "opacity", "not_positive", "screen", "range")
MEAN_MIN = -(1 << 19)
MEAN_MAX = (1 << 19) - 1
SCREEN_LIMIT = 4096


# ============================================================================
# Inputs
# ============================================================================

@dataclass(frozen=True)
class Gaussian:
    """View-space Gaussian as FP32 words, with opacity and index."""
    x: int
    y: int
    z: int
    sxx: int
    sxy: int
    sxz: int
    syy: int
    syz: int
    szz: int
    opacity: int
    index: int

    WORDS = ("x", "y", "z", "sxx", "sxy", "sxz", "syy", "syz", "szz")

    def gin_word(self):
        """The 320-bit gin_data word."""
        word = 0
        for position, name in enumerate(self.WORDS):
            word |= (getattr(self, name) & 0xFFFFFFFF) << (32 * position)
        word |= (self.opacity & 0xFF) << 288
        word |= (self.index & 0xFFFFFF) << 296
        return word

    @classmethod
    def from_gin_word(cls, word):
        values = {name: (word >> (32 * position)) & 0xFFFFFFFF for position, name in enumerate(cls.WORDS)}
        return cls(opacity=(word >> 288) & 0xFF, index=(word >> 296) & 0xFFFFFF, **values)


@dataclass(frozen=True)
class Config:
    """Active configuration: FP32 words and the screen size in pixels."""
    fx: int = 0x44480000
    fy: int = 0x44480000
    cx: int = 0x44700000
    cy: int = 0x44070000
    near: int = 0x3E4CCCCD
    width: int = 1920
    height: int = 1080

    def screen_word(self):
        return (self.width & 0x1FFF) | ((self.height & 0x1FFF) << 16)

    def register_writes(self):
        """(address, data) pairs for FX, FY, CX, CY, NEAR and SCREEN."""
        return [(0x10, self.fx), (0x14, self.fy), (0x18, self.cx), (0x1C, self.cy),
                (0x20, self.near), (0x24, self.screen_word())]


@dataclass
class Projected:
    """Fields handed to the sequencer (proj_t)."""
    tx0: int
    tx1: int
    ty0: int
    ty1: int
    mx: int
    my: int
    a: int
    b: int
    c: int
    t: int
    sh: int
    depth: int
    index: int


@dataclass
class Result:
    reason: str
    proj: Projected = None
    trace: dict = field(default_factory=dict)


# ============================================================================
# Exact helpers
# ============================================================================

def floor_scaled(bits, power):
    """floor(value(bits) * 2^power) as an integer."""
    sign, significand, scale = fp24.decode(bits)
    value = -significand if sign else significand
    shift = scale + power
    return value << shift if shift >= 0 else value >> -shift


def round_even_scaled(bits, power):
    """Round-to-nearest-even integer of value(bits) * 2^power."""
    sign, significand, scale = fp24.decode(bits)
    shift = scale + power
    if shift >= 0:
        magnitude = significand << shift
    else:
        magnitude, remainder = divmod(significand, 1 << -shift)
        half = 1 << (-shift - 1)
        if remainder > half or (remainder == half and magnitude & 1):
            magnitude += 1
    return -magnitude if sign else magnitude


def ceil_div_power(value, power):
    """ceil(value / 2^power) for value >= 0, power >= 0."""
    return -((-value) >> power)


def is_positive(bits):
    return fp24.compare(bits, 0) > 0


# ============================================================================
# Projection
# ============================================================================

def project(gaussian, config):
    """Project one Gaussian; returns Result with reason and, when kept, proj."""
    unit = fp24.Fp24Unit()
    add, sub, mul, neg = unit.add, unit.sub, unit.mul, unit.neg

    # Inputs and configuration
    x = unit.convert(gaussian.x)
    y = unit.convert(gaussian.y)
    z = unit.convert(gaussian.z)
    sxx = unit.convert(gaussian.sxx)
    sxy = unit.convert(gaussian.sxy)
    sxz = unit.convert(gaussian.sxz)
    syy = unit.convert(gaussian.syy)
    syz = unit.convert(gaussian.syz)
    szz = unit.convert(gaussian.szz)
    fx = unit.convert(config.fx)
    fy = unit.convert(config.fy)
    cx = unit.convert(config.cx)
    cy = unit.convert(config.cy)
    near = unit.convert(config.near)

    # Mean and Jacobian
    iz = unit.rcp(z)
    xz = mul(x, iz)
    yz = mul(y, iz)
    u = add(mul(fx, xz), cx)
    v = add(mul(fy, yz), cy)
    ja = mul(fx, iz)
    jb = mul(fy, iz)
    jc = neg(mul(ja, xz))
    jd = neg(mul(jb, yz))

    # 2D covariance
    t00 = add(mul(ja, sxx), mul(jc, sxz))
    t01 = add(mul(ja, sxy), mul(jc, syz))
    t02 = add(mul(ja, sxz), mul(jc, szz))
    t11 = add(mul(jb, syy), mul(jd, syz))
    t12 = add(mul(jb, syz), mul(jd, szz))
    s00 = add(mul(ja, t00), mul(jc, t02))
    s01 = add(mul(jb, t01), mul(jd, t02))
    s11 = add(mul(jb, t11), mul(jd, t12))
    p00 = add(s00, fp24.CONST_0_3)
    p11 = add(s11, fp24.CONST_0_3)

    # Conic
    det = sub(mul(p00, p11), mul(s01, s01))
    flo = add(mul(fp24.CONST_0_3, add(s00, s11)), fp24.CONST_0_09)
    dtf = unit.max(det, flo)
    idt = unit.rcp(dtf)
    conic_a = mul(p11, idt)
    conic_b = neg(mul(s01, idt))
    conic_c = mul(p00, idt)

    # Box
    cutoff = CUTOFF[gaussian.opacity & 0xFF]
    rx = unit.sqrt(mul(cutoff, p00))
    ry = unit.sqrt(mul(cutoff, p11))
    xlo = sub(u, rx)
    xhi = add(u, rx)
    ylo = sub(v, ry)
    yhi = add(v, ry)

    trace = dict(x=x, y=y, z=z, iz=iz, xz=xz, yz=yz, u=u, v=v, ja=ja, jb=jb, jc=jc, jd=jd,
                 t00=t00, t01=t01, t02=t02, t11=t11, t12=t12, s00=s00, s01=s01, s11=s11,
                 p00=p00, p11=p11, det=det, flo=flo, dtf=dtf, idt=idt, A=conic_a, B=conic_b,
                 C=conic_c, T=cutoff, rx=rx, ry=ry, xlo=xlo, xhi=xhi, ylo=ylo, yhi=yhi)

    # Culls in order of precedence
    if unit.nonfinite:
        return Result("nonfinite", trace=trace)
    if fp24.compare(z, near) <= 0:
        return Result("near", trace=trace)
    if (gaussian.opacity & 0xFF) <= 1:
        return Result("opacity", trace=trace)
    if not (is_positive(p00) and is_positive(p11) and is_positive(dtf)):
        return Result("not_positive", trace=trace)

    box = screen_box(xlo, xhi, ylo, yhi, config)
    if box is None:
        return Result("screen", trace=trace)

    mx = round_even_scaled(u, 4)
    my = round_even_scaled(v, 4)
    if not (MEAN_MIN <= mx <= MEAN_MAX and MEAN_MIN <= my <= MEAN_MAX):
        return Result("range", trace=trace)

    a, b, c, t, sh = tile_format(conic_a, conic_b, conic_c, cutoff)
    tx0, tx1, ty0, ty1 = box
    proj = Projected(tx0=tx0, tx1=tx1, ty0=ty0, ty1=ty1, mx=mx, my=my, a=a, b=b, c=c,
                     t=t, sh=sh, depth=z, index=gaussian.index & 0xFFFFFF)
    return Result("kept", proj=proj, trace=trace)


def screen_tiles(config):
    width = min(config.width, SCREEN_LIMIT)
    height = min(config.height, SCREEN_LIMIT)
    return (width + 15) // 16, (height + 15) // 16


def screen_box(xlo, xhi, ylo, yhi, config):
    """Clamped tile box (tx0, tx1, ty0, ty1), or None for a screen cull."""
    columns, rows = screen_tiles(config)
    if columns == 0 or rows == 0:
        return None
    fx0 = floor_scaled(xlo, -4)
    fx1 = floor_scaled(xhi, -4)
    fy0 = floor_scaled(ylo, -4)
    fy1 = floor_scaled(yhi, -4)
    if fx1 < 0 or fx0 > columns - 1 or fy1 < 0 or fy0 > rows - 1:
        return None
    return max(fx0, 0), min(fx1, columns - 1), max(fy0, 0), min(fy1, rows - 1)


def tile_format(conic_a, conic_b, conic_c, cutoff):
    """Scale the FP24 conic and cutoff to the tile's integers (a, b, c, t, sh)."""
    shared = max(fp24.exponent_of(conic_a), fp24.exponent_of(conic_b), fp24.exponent_of(conic_c))
    a = max(floor_scaled(conic_a, 16 - shared) - 1, 0)
    c = max(floor_scaled(conic_c, 16 - shared) - 1, 0)
    b = round_even_scaled(conic_b, 16 - shared)
    if a == 0 or c == 0:
        a = b = c = 0

    # Cutoff K = sigT * 2^s in tile units, rounded up
    _, cutoff_significand, _ = fp24.decode(cutoff)
    s = fp24.exponent_of(cutoff) - shared + 9
    sh = max(s - 2, 0)
    if sh > 63:
        return a, b, c, (1 << 18) - 1, 63
    if s >= sh:
        t = cutoff_significand << (s - sh)
    else:
        t = ceil_div_power(cutoff_significand, sh - s)
    return a, b, c, t, sh


# ============================================================================
# Sequencer and tile test
# ============================================================================

def windows(proj, tile_rows):
    """Window origins (wx, wy) with their in-box masks, in issue order."""
    result = []
    for wy in range(proj.ty0, proj.ty1 + 1, tile_rows):
        for wx in range(proj.tx0, proj.tx1 + 1, 4):
            mask = 0
            for j in range(tile_rows):
                for i in range(4):
                    if wx + i <= proj.tx1 and wy + j <= proj.ty1:
                        mask |= 1 << (4 * j + i)
            result.append((wx, wy, mask))
    return result


def broadcast_fields(proj, wx, wy, mask):
    return dict(wx=wx, wy=wy, mask=mask, mx=proj.mx, my=proj.my, a=proj.a, b=proj.b, c=proj.c,
                t=proj.t, sh=proj.sh, depth=proj.depth, index=proj.index)


def pack_broadcast(fields):
    """198-bit bc_data word from broadcast fields."""
    def unsigned(value, width):
        return value & ((1 << width) - 1)
    return (unsigned(fields["wx"], 8)
            | unsigned(fields["wy"], 8) << 8
            | unsigned(fields["mask"], 16) << 16
            | unsigned(fields["mx"], 20) << 32
            | unsigned(fields["my"], 20) << 52
            | unsigned(fields["a"], 18) << 72
            | unsigned(fields["b"], 18) << 90
            | unsigned(fields["c"], 18) << 108
            | unsigned(fields["t"], 18) << 126
            | unsigned(fields["sh"], 6) << 144
            | unsigned(fields["depth"], 24) << 150
            | unsigned(fields["index"], 24) << 174)


def tile_hit(fields, tile_pos):
    """Exact tile test of one window position (tile_pos = 4 * j + i)."""
    i = tile_pos & 3
    j = (tile_pos >> 2) & 3
    if not (fields["mask"] >> (4 * j + i)) & 1:
        return False
    a, b, c = fields["a"], fields["b"], fields["c"]
    limit = fields["t"] << fields["sh"]

    # Rectangle relative to the mean, 1/16 px
    x0 = (fields["wx"] + i) * 256
    y0 = (fields["wy"] + j) * 256
    dx0 = x0 - fields["mx"]
    dx1 = dx0 + 256
    dy0 = y0 - fields["my"]
    dy1 = dy0 + 256

    def form(dx, dy):
        return a * dx * dx + 2 * b * dx * dy + c * dy * dy

    # Mean inside
    if dx0 <= 0 <= dx1 and dy0 <= 0 <= dy1:
        return True

    # Corners
    for dx in (dx0, dx1):
        for dy in (dy0, dy1):
            if form(dx, dy) <= limit:
                return True

    # Edge minima
    d = a * c - b * b
    for dx in (dx0, dx1):
        if c * dy0 <= -b * dx <= c * dy1 and dx * dx * d <= limit * c:
            return True
    for dy in (dy0, dy1):
        if a * dx0 <= -b * dy <= a * dx1 and dy * dy * d <= limit * a:
            return True
    return False


def make_key(fields, tile_pos):
    i = tile_pos & 3
    j = (tile_pos >> 2) & 3
    row = (fields["wy"] + j) & 0xFF
    column = (fields["wx"] + i) & 0xFF
    return (row << 56) | (column << 48) | ((fields["depth"] & 0xFFFFFF) << 24) | (fields["index"] & 0xFFFFFF)


def window_hits(proj, tile_rows):
    """Per window: (fields, list of hit tile positions)."""
    profile = []
    for wx, wy, mask in windows(proj, tile_rows):
        fields = broadcast_fields(proj, wx, wy, mask)
        hits = [position for position in range(16) if tile_hit(fields, position)]
        profile.append((fields, hits))
    return profile


def keys(result, tile_rows):
    """Keys of a projected Gaussian in window order, then tile order."""
    if result.reason != "kept":
        return []
    output = []
    for fields, hits in window_hits(result.proj, tile_rows):
        output.extend(make_key(fields, position) for position in hits)
    return output


# ============================================================================
# FP32 helpers for building inputs
# ============================================================================

def fp32_word(value):
    """IEEE FP32 word of a Python float (round to nearest even)."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def fp32_value(word):
    return struct.unpack("<f", struct.pack("<I", word & 0xFFFFFFFF))[0]
