==========================
Lancelet-PCU specification
==========================

1. Design
=========

Lancelet-PCU projects view-space 3D Gaussians onto the screen and finds the
16-pixel screen tiles that each one touches. It sits between the view
transform unit, which delivers one Gaussian at a time on a 320-bit valid/ready
port, and the tile sorter, whose key buffer has four banks that each take one
64-bit key per cycle. The block is built in ASAP7 and runs at 1.0 GHz at the
slow corner (SS, 0.63 V, 100 C).

The design has two levels. The top, ``pcu_top``, holds the projection unit,
the sequencer, the broadcast and stall registers, the compaction crossbar, the
register port and the pass-through color bus. It instantiates 4 x TILE_ROWS
copies of one hardened culling tile, ``pcu_tile``. The tiles form a window of
screen tiles that the sequencer steps over each Gaussian's bounding box, and
each tile tests its own screen tile of the window exactly.

TILE_ROWS (4 or 3) is the sizing parameter of the top. It is set to the value
whose cell count over both levels comes nearest 400,000. The first placement
run of the tile placed 27,922 cells, with a worst setup slack of +11.6 ps
at SS, and the first synthesis of the top gave about 45,000 cells. Twelve
tiles therefore give about 380,000 cells and sixteen about 490,000, so
TILE_ROWS is 3. The window is 4 x 3 and the top holds 12 tiles. TILE_ROWS = 4
gives the same behaviour at the ports and the same sustained rate. The
figures of this document are for TILE_ROWS = 3. The estimates before synthesis were
24,000 cells per tile and 18,000 in the top. The projection unit alone takes
about 30,000 of the top's cells.

A Gaussian is captured from ``gin_data`` into the input register and
projected by one shared FP24 datapath on a fixed schedule that takes a new
Gaussian every 10 cycles. It reaches the two-entry queue to the sequencer
about 90 to 98 cycles after it was taken. The sequencer emits one window per
cycle into the broadcast register. Every tile captures the broadcast register
on the next edge, tests its screen tile in a pipeline of nine stages and
pushes a 64-bit key into its own queue on a hit. The crossbar drains the tile
queues onto the four key ports.

The units of the top are listed in the following table.

=====================  ==============================================================
Unit                   Function
=====================  ==============================================================
Input register         320-bit capture of ``gin_data``, drives ``gin_ready``
Projection unit        FP24 projection, culls, conversion to tile formats (section 3)
Sequencer              steps 4 x TILE_ROWS windows over the box (section 5)
Broadcast register     198-bit word and valid, one register for all tiles
Stall register         OR of the tile queue flags and the mask FIFO flag (section 6)
Crossbar               mask FIFO, registered grant, 12:1 key multiplexers (section 7)
Key port buffers       three entries per bank
Register port          shadow, commit and transfer registers in the ``cfg_clk`` domain
Color pipeline         257 bits, exactly two flop stages, no reset and no stall
=====================  ==============================================================

The ports, the register map and the behaviour seen at the ports are given in
the Lancelet-PCU interface specification. This document gives the arithmetic,
the internal timing and the physical plan. Findings of the Lancelet-PCU design
review are cited by their items (DR-1 to DR-12, R2-1 to R2-5, D-1 and D-2).

2. Number formats
=================

2.1 FP24
--------

FP24 has a sign bit, an 8-bit exponent with the FP32 bias of 127 and a 15-bit
fraction (bits [23], [22:15] and [14:0]). It has no subnormals, no infinities
and no NaN. The rules are the following.

* Every operation (add, subtract, multiply, reciprocal, square root and the
  conversion from FP32) is computed exactly and then rounded once, to nearest
  with ties to even, to a 16-bit significand (hidden bit and 15 fraction bits).
* After rounding, a magnitude below 2^-126 is flushed to zero with its sign
  kept, and ``x - x`` gives +0. A magnitude of 2^128 or more is an overflow.
* An FP32 subnormal input is read as zero. An FP32 input with exponent 255
  (infinity or NaN) is non-finite.
* An overflow, a non-finite input, a reciprocal of zero and a square root of a
  negative number set the Gaussian's non-finite flag. Results computed after
  a flagged operation do not matter, because the Gaussian is culled.
* Signed zeros follow IEEE 754. A product takes the XOR of the signs, a sum
  of two -0 is -0, any other exact zero sum is +0, and sqrt(-0) is -0 without
  a flag. An exponent field of 0 reads as zero.
* ``neg()`` flips the sign only, and ``max()`` and every comparison are exact.
  ``max(det, flo)`` returns det when the two are equal.

The constants 0.3 and 0.09 are the FP24 values nearest to the real numbers,
0x3E999A (0.30000305) and 0x3DB852 (0.09000015).

2.2 Broadcast word
------------------

The broadcast word ``bc_data[197:0]`` carries a window and its Gaussian to the
tiles in the fixed-point fields of the following table. ``bc_valid`` travels
beside it, and the field positions are also the constants of ``pcu_pkg``.

=======  =========  ===================  ========================================
Field    Bits       Format               Range or unit
=======  =========  ===================  ========================================
wx       [7:0]      unsigned             window origin column, screen tile units
wy       [15:8]     unsigned             window origin row
mask     [31:16]    bit 4j + i           window position column i, row j
mx       [51:32]    signed 16.4          -32,768 to 32,767.9375 px
my       [71:52]    signed 16.4          as mx
a        [89:72]    signed, never < 0    0 to 2^17 - 2, unit 2^(e-16)
b        [107:90]   signed               -2^17 + 1 to 2^17 - 1, unit 2^(e-16)
c        [125:108]  signed, never < 0    as a
t        [143:126]  unsigned             1 to 2^18 - 1
sh       [149:144]  unsigned             0 to 63
depth    [173:150]  FP24, sign 0         view z
index    [197:174]  unsigned             Gaussian index from ``gin_data``
=======  =========  ===================  ========================================

Here e is the shared exponent of the conic (section 3.5). With TILE_ROWS = 3
mask bits 12 to 15 are always 0. The screen-tile corners used by the tile test
are multiples of 256 in 1/16 px, and every difference between a corner and the
mean fits 21 bits signed. No last-window flag is broadcast, because no tile
needs one.

2.3 Key
-------

A key is 64 bits, with the screen tile row (8 bits) and column (8 bits), the
FP24 depth and the index in that order from the most significant bit. The
bit positions are given with the key ports in the interface specification. A
key's row and column are wy + j and wx + i of the window and tile position
that produced it.

3. Projection
=============

3.1 Steps
---------

The configuration values fx, fy, cx, cy and near are converted from FP32 to
FP24 by the rule of section 2.1, and so are the Gaussian's x, y, z, sxx, sxy,
sxz, syy, syz and szz. The opacity op and the index idx are integers. Every
line below is one correctly rounded FP24 operation.

.. code-block:: text

   iz  = rcp(z)
   xz  = mul(x, iz)               yz  = mul(y, iz)
   u   = add(mul(fx, xz), cx)     v   = add(mul(fy, yz), cy)
   ja  = mul(fx, iz)              jb  = mul(fy, iz)
   jc  = neg(mul(ja, xz))         jd  = neg(mul(jb, yz))
   t00 = add(mul(ja, sxx), mul(jc, sxz))
   t01 = add(mul(ja, sxy), mul(jc, syz))
   t02 = add(mul(ja, sxz), mul(jc, szz))
   t11 = add(mul(jb, syy), mul(jd, syz))
   t12 = add(mul(jb, syz), mul(jd, szz))
   s00 = add(mul(ja, t00), mul(jc, t02))
   s01 = add(mul(jb, t01), mul(jd, t02))
   s11 = add(mul(jb, t11), mul(jd, t12))
   p00 = add(s00, 0.3)            p11 = add(s11, 0.3)
   det = sub(mul(p00, p11), mul(s01, s01))
   flo = add(mul(0.3, add(s00, s11)), 0.09)
   dtf = max(det, flo)
   idt = rcp(dtf)
   A   = mul(p11, idt)            B   = neg(mul(s01, idt))     C = mul(p00, idt)
   T   = CUTOFF[op]
   rx  = sqrt(mul(T, p00))        ry  = sqrt(mul(T, p11))
   xlo = sub(u, rx)   xhi = add(u, rx)   ylo = sub(v, ry)   yhi = add(v, ry)

The floor flo is a lower bound of the true determinant for any positive
semidefinite input covariance, because det(S + 0.3 I) = det S + 0.3 tr S +
0.09 and det S is not negative. A thin Gaussian whose FP24 determinant cancels
to zero or below is therefore kept with a finite conic (R2-2).

The order of the operations is fixed by this list, so the schedule that
carries them out (section 3.7) does not change any result.

3.2 Culls
---------

A Gaussian is culled for the first reason in the following list that applies.
The reason matters only for the count, since only the last reason is counted.

1. Non-finite. The flag of section 2.1 is set by any input or operation. A
   non-finite configuration value therefore culls every Gaussian.
2. Near. z <= near (FP24 compare).
3. Opacity. op <= 1, so 2 ln(op) is not positive.
4. Not positive. p00 <= 0, p11 <= 0 or dtf <= 0.
5. Screen. No screen tile lies in the box (section 3.3).
6. Range. The mean lies outside the 16.4 range (section 3.4). These are counted
   in the RANGE_CULLS register.

The requirements name the near-plane and screen culls. The non-finite, opacity
and not-positive culls remove Gaussians for which the required computation
gives no ellipse (no finite value, a cutoff of zero or below, or no positive
2D covariance). The range cull is the one cull beyond these, a limit of the
mean format. It replaces an earlier guard-band cull, which dropped Gaussians
that reach the screen (DR-6).

3.3 Screen box
--------------

W and H are the width and height in pixels from the SCREEN register. A value
of 0 culls everything and a value above 4096 acts as 4096. The screen has
Wt = ceil(W/16) columns and Ht = ceil(H/16) rows of screen tiles, and column k
covers x in [16k, 16k + 16). From the FP24 box the projection takes the exact
integers fx0 = floor(xlo/16), fx1 = floor(xhi/16), fy0 = floor(ylo/16) and
fy1 = floor(yhi/16). The Gaussian is screen culled if fx1 < 0, fx0 > Wt - 1,
fy1 < 0 or fy0 > Ht - 1. Otherwise the box in screen tiles is tx0 = max(fx0, 0),
tx1 = min(fx1, Wt - 1), ty0 = max(fy0, 0) and ty1 = min(fy1, Ht - 1).

3.4 Mean
--------

mx is u x 16 rounded to the nearest integer with ties to even, and my is
formed from v alike. The Gaussian is range culled if mx or my lies outside
[-2^19, 2^19 - 1]. A Gaussian whose mean is far off screen but whose box meets
the screen is kept as long as its mean is in range. On a 1920 x 1080 screen
with fx = fy = 1000, a Gaussian at view (-2.2, 0, 0.5) with unit variance has
its mean at x = -3440 px and hits every one of the 8,160 screen tiles.

3.5 Conic and cutoff in tile units
----------------------------------

Let e be the largest of the unbiased exponents of A, B and C, where a zero
counts as the lowest exponent. The scaled values A' = A x 2^(16-e),
B' = B x 2^(16-e) and C' = C x 2^(16-e) are exact and below 2^17 in
magnitude. The tile coefficients are the following.

.. code-block:: text

   a = max(floor(A') - 1, 0)
   c = max(floor(C') - 1, 0)
   b = round_to_nearest_even(B')
   if a == 0 or c == 0 then a = b = c = 0

a and c are lowered by at least one unit and b moves by at most half a unit.
The difference between the tile form and the scaled FP24 form therefore has
diagonal terms of -1 or less and a cross term of at most 1/2, and because
1 x 1 >= (1/2)^2 it is never positive. The tile form never exceeds the FP24
form at any point, so the rounding never turns a hit into a miss. With a = b =
c = 0 every tile inside the box is a hit.

The tile form is q(dx, dy) = a dx^2 + 2 b dx dy + c dy^2 with dx and dy in
1/16 px, so the cutoff in tile units is K = T x 2^(24-e). With T = sigT x
2^(eT-15), where sigT is its 16-bit significand, K = sigT x 2^s with
s = eT - e + 9. The broadcast carries it as follows.

.. code-block:: text

   sh = max(s - 2, 0)
   t  = ceil(K / 2^sh)
   if sh > 63 then t = 2^18 - 1, sh = 63

t is below 2^18 in every case and t x 2^sh >= K, so this rounding is
conservative as well. Where sh saturates, t x 2^sh exceeds every value that q
can take (below 2^60), so the saturation changes no result.

The depth is the FP24 bit pattern of z and the index is idx.

3.6 Cutoff table
----------------

CUTOFF[op] holds the FP24 value nearest to 2 ln(op) for op = 2 to 255, and 0
for op = 0 and 1. It is the cutoff 2 ln(255 x opacity) of the requirements,
with the 8-bit opacity op standing for 255 x opacity. The table is the
combinational ROM ``pcu_cutoff_rom``, written by the committed generator
``model/gen_cutoff_rom.py``. Some entries are listed in the following table.

====  ==================  ==========  ==============
op    2 ln(op)            FP24 bits   FP24 value
====  ==================  ==========  ==============
2     1.3862944           0x3FB172    1.3862915
3     2.1972246           0x400C9F    2.1972046
16    5.5451774           0x40B172    5.5451660
128   9.7040605           0x411B44    9.7041016
255   11.0825271          0x413152    11.0825195
====  ==================  ==========  ==============

3.7 Schedule
------------

The projection unit is one FP24 datapath that every Gaussian in flight
shares. Its arithmetic units are listed in the following table. Every unit
takes its operands from registers, and its result is captured in a value
register in the cycle in which it is valid.

=============  =====  ==========  ============================================
Unit           Count  Latency     Use
=============  =====  ==========  ============================================
Multiplier     4      4 cycles    every mul, pipelined
Adder          3      5 cycles    every add and sub, pipelined
Reciprocal     2      10 cycles   rcp(z) and rcp(dtf), radix-4 recurrence
Square root    2      10 cycles   rx and ry, radix-4 recurrence
=============  =====  ==========  ============================================

A fixed schedule of 80 phases gives every operation of section 3.1 its unit
and its phase. The phases form 8 windows of 10 cycles, and a Gaussian in
window k is at phases 10k to 10k + 9. A Gaussian enters window 0 only on the
boundary of a 10-cycle beat, so two Gaussians in flight are always a multiple
of 10 cycles apart and never use a unit in the same cycle. While no Gaussian
is in flight the beat waits at its boundary, so the first Gaussian of a
stream does not wait for it. The results captured in each window are listed
in the following table.

==============  ================================================================
Window          Results
==============  ================================================================
Input register  z in FP24, near compare, rcp(z) started (at least 8 cycles)
0               rcp(z), x, y and the covariance in FP24, xz, yz, ja, jb
1               jc, jd, fx xz, fy yz, the products of t00, t02, t11, t12 and
                the first product of t01
2               the second product of t01, u, v, t00, t01, t02, t11, t12, the
                products of s00 and the first product of s11
3               the second product of s11, the products of s01, s00, s01, s11
4               p00, p11, s00 + s11, s01 s01, p00 p11, CUTOFF[op]
5               0.3 (s00 + s11), T p00, T p11, det, flo, dtf, not-positive test
6               rx, ry, xlo, xhi, ylo, yhi, idt, mean magnitudes
7               A, B, C, mx, my, box in screen tiles, conic and cutoff in tile
                units, culls, output register
==============  ================================================================

The dependent chain from rcp(z) to the tile formats takes about 46 to 80
cycles with a correctly rounded reciprocal and square root. It does not fit
four separate stages of 10 cycles unless each stage has its own copy of the
units, so the plan's four stages became this schedule (D-1).

The input register is freed at phase 0, so the next Gaussian can be taken at
the following edge and enters 10 cycles after the previous one. A Gaussian
reaches the two-entry queue about 90 cycles after it was taken, and up to
98 cycles when it waits for the beat. The configuration is converted to FP24
into registers that load only while the unit is empty (section 9.3).

4. Tile test
============

4.1 Test
--------

A tile at window column i = ``tile_pos[1:0]`` and row j = ``tile_pos[3:2]``
tests screen tile (wx + i, wy + j). All quantities are integers in 1/16 px.

.. code-block:: text

   X0 = (wx + i) * 256    X1 = X0 + 256    Y0 = (wy + j) * 256    Y1 = Y0 + 256
   dx0 = X0 - mx    dx1 = X1 - mx    dy0 = Y0 - my    dy1 = Y1 - my
   K = t * 2^sh     d = a*c - b*b

   hit = mask[4j + i] and (
         (dx0 <= 0 <= dx1 and dy0 <= 0 <= dy1)
      or q(dx0,dy0) <= K or q(dx1,dy0) <= K or q(dx0,dy1) <= K or q(dx1,dy1) <= K
      or for k in 0, 1:  c*dy0 <= -b*dxk <= c*dy1  and  dxk^2 * d <= t * c * 2^sh
      or for k in 0, 1:  a*dx0 <= -b*dyk <= a*dx1  and  dyk^2 * d <= t * a * 2^sh )

The first term finds the mean inside the rectangle, the second the corners,
and the last two the minimum of q along each vertical and horizontal edge,
found by cross-multiplication without a division. For a, c > 0 the test is
exactly "the minimum of q over the closed rectangle is at most K", whatever
the sign of d. With a = b = c = 0 it gives the mask bit. A hit pushes the key
{wy + j, wx + i, depth, index} into the tile's queue.

4.2 Implementation
------------------

The tile computes the test of section 4.1 by an equivalent formulation that
needs no determinant, and its result is the one that section 4.1 defines.
With the gradient halves gx = a dx + b dy and gy = b dx + c dy,
q(dx, dy) = dx gx + dy gy, and a step of one screen tile (256 units) in x
changes q by 512 gx + 65,536 a. The tile computes gx, gy and q - K at corner
(dx0, dy0) and reaches the other three corners by such exact steps.

On a vertical edge x = Xk the minimum of q lies on the edge when gy is at
most 0 at its lower corner and at least 0 at its upper corner, which is the
range condition of section 4.1. At the lower corner c q = gy^2 + d dxk^2, so
the edge condition dxk^2 d <= t c 2^sh becomes c (q - K) <= gy^2, with q and
gy taken at that corner. A horizontal edge uses a and gx alike. One edge is
tested per window. If d > 0 and the mean lies outside the rectangle, the
minimum along any edge that faces the mean and is in range is the minimum
over the rectangle, so such an edge is taken first. If d <= 0, every edge in
range passes. If no edge is in range, the minimum lies at a corner.

The widths of the datapath are listed in the following table. Every product
is exact.

==============================  ============================  ===================
Quantity                        Bound                         Width
==============================  ============================  ===================
dx0, dy0                        below 2^20                    21 bits signed
gx, gy at the corners           below 2^38                    39 bits signed
q                               magnitude below 2^58          held as q - K
K as compared                   limited to 2^58 - 1           58 bits unsigned
q - K                           -2^59 to 2^58                 60 bits signed
gx or gy at the edge's corner   -256 coefficient to 0         26 bits signed
q - K where the edge can pass   0 to 2^16 coefficient         33 bits unsigned
coefficient (q - K), g^2        below 2^50                    52 bits
==============================  ============================  ===================

Because every q lies below 2^58, the limit on K changes no comparison.

The tile pipeline has nine registered stages, and each advances only at an
edge where ``stall`` was 0. A window captured at edge e pushes its key at edge
e + 9, and ``hit`` is 1 in the cycle after that push. The stages hold the
values in the following table.

=====  ========================================================================
Stage  Register contents
=====  ========================================================================
1      broadcast word and valid (the capture register at the pins)
2      dx0, dy0, sides facing the mean, mean inside, mask bit, key fields,
       Booth digits of a, b and c
3      partial-product rows of gx and gy at corner (0, 0), Booth digits of
       dx0 and dy0
4      gx and gy at corner (0, 0), K, a + b, b + c and a + 2b + c
5      rows of q - K - 1 at corner (0, 0), steps to the other corners, the
       chosen edge and its gradient half
6      corner results, q - K at the edge's lower corner in two rows, rows of
       the square of the gradient half
7      q - K of the edge and its range check, the square in two rows
8      rows of coefficient (q - K) - g^2 - 1
9      window result and key
=====  ========================================================================

4.3 Accuracy
------------

The tile test itself is exact. Given the broadcast fields, a screen tile is a
hit exactly when the integer form's minimum over its closed rectangle is at
most t x 2^sh and its mask bit is set, so the RTL must agree with the
reference model bit for bit.

Against the FP24 form (A, B, C and T as computed, about the quantized mean
mx/16, my/16) the tile test never loses a hit inside the box, because the
conversion of section 3.5 only lowers the form and raises the threshold. It
adds hits only where the FP24 form's minimum lies within that rounding of T.
For a Gaussian whose smaller conic coefficient has many units of 2^(e-16) the
added margin is a relative 2^-15 or less, far below a pixel. A thin Gaussian
whose small coefficient has few units gets a wider margin, up to every tile in
its box when a or c falls to zero.

Against real arithmetic, the differences come from the FP24 projection alone.
Each FP24 operation has a relative error of at most 2^-16. For a well
conditioned 2D covariance the conic, the cutoff and the box are within a few
units of 2^-16 relative of their real values, which is a fraction of a pixel
even for a box of 1,000 px. The mean is rounded to 1/16 px, an error of at
most 1/32 px. The determinant p00 p11 - s01^2 cancels for thin Gaussians, with
an absolute error of a few units of 2^-16 p00 p11. The floor keeps dtf at or
above 0.3 (s00 + s11) + 0.09, which is at most the real determinant. A
needle's real determinant is close to that bound, so its dtf is at least the
real value up to rounding, its conic is no larger than the real one and it is
never culled. Where det comes out negative (DR-7), the floor gives a positive
A and C, but the form can be indefinite. Any false hits then stay inside the
box.

4.4 Worked cases
----------------

The following cases are part of the test vectors.

* Needle. xx = xy = yy = 32,800 (sigma 256 px along 45 degrees), op = 255.
  The 0.3 term is lost in FP24, det = 0 and dtf = flo = 19,680, against a true
  determinant of 19,680.09. The box half-width is sqrt(11.08 x 32,800) = 603
  px, and the Gaussian is kept.
* Long and thin. xx = 40,000, xy = 0, yy = 0.3, op = 255, mean x = 1000.
  A = 0.000025 and C = 1.667, so e = 0 and A' = 1.64. a rounds down to 0, the
  conic becomes zero and every tile of the box is a hit. The box half-width is
  666 px, and no screen tile at either end is lost (R2-3).
* Round. sigma 10 px, op = 255. A = C = 0.00997, e = -7, s = 19, sh = 17 and
  t = 4 sigT, within 18 bits (DR-1).

5. Sequencer
============

The sequencer takes a projected Gaussian from the two-entry queue and emits
its windows in row order, one per cycle while the stall is 0. With R =
TILE_ROWS, the windows are the following.

.. code-block:: text

   for wy = ty0, ty0 + R, ... while wy <= ty1
     for wx = tx0, tx0 + 4, ... while wx <= tx1
       mask[4j + i] = (wx + i <= tx1) and (wy + j <= ty1)   for i < 4, j < R

Mask bits of rows j >= R are 0. A Gaussian spans ceil((tx1 - tx0 + 1)/4) x
ceil((ty1 - ty0 + 1)/R) windows. The first window of the next Gaussian follows
the last window of the previous one in the next cycle, with no gap. Every
window is loaded into the broadcast register with ``bc_valid`` = 1, and a
cycle without a window loads ``bc_valid`` = 0.

6. Flow control
===============

6.1 Stall
---------

The stall register is the only stall. It is loaded at every edge with the OR
of the 12 tile ``queue_full`` flags and the mask FIFO full flag, and these 13
flags are its only sources. The stall freezes the projection unit, its output
queue, the sequencer, the broadcast register and every tile pipeline,
including the tile's broadcast capture register. It does not freeze the input
register, the tile queue pops, the crossbar, the mask FIFO, the port buffers,
the register port or the color pipeline.

Each source is a register whose threshold leaves room for everything that can
still arrive after it is set. The sources are listed in the following table.

===============  ======================  ==================  ==================  ======
Source           Flag set when           Pushes after the    Entries they need   Spare
                                         last clear flag
===============  ======================  ==================  ==================  ======
Tile queue       fewer than 3 free       2 keys              2                   1
Mask FIFO        fewer than 4 free       3 entries           3                   1
===============  ======================  ==================  ==================  ======

A tile's ``queue_full`` is loaded at every edge with (free entries after this
edge's push and pop < 3). The mask FIFO's flag is loaded with (free entries
after this edge's push and retire < 4). Each threshold leaves one entry of
margin in the worst case.

The port buffers' full states are not stall sources. The grant already stops
at a port without credit, and a stall from one bank would stop the other three
(R2-5).

6.2 Stall timing
----------------

The worst case for a tile queue, with no pops, runs as in the following
table. Values are those after each edge, and a pipeline advances at an edge
only if the stall was 0 before it.

=====  ============  ==========  ==========  ========  ======================
Edge   Queue change  Free after  queue_full  stall     Pipelines at this edge
=====  ============  ==========  ==========  ========  ======================
n-1    any           3           0           0         advance
n      push          2           1           0         advance
n+1    push          1           1           1         advance
n+2    none          1           1           1         frozen
m-1    pop           2           1           1         frozen
m      pop           3           0           1         frozen
m+1    none          3           0           0         frozen
m+2    push or none  2 or 3      1 or 0      0         advance
=====  ============  ==========  ==========  ========  ======================

The flag reaches the stall register one edge after it is set, and the stall
freezes the pipelines at the following edge, so at most one key arrives after
the flag is set. The mask FIFO is written one edge after the tiles' push, so
it sees one more entry than the tile queue does. After the last pop that
clears every flag, the pipelines start again at the second edge.

The stall register must reach every stage enable in the array and the
projection unit in one cycle (section 14). Each enable drives a clock gate,
so a frozen stage holds its state without a hold multiplexer.

6.3 Projection local hold
-------------------------

The projection unit freezes as a whole, as it does on the stall, when a
result is due at phase 79 while the previous result still waits at its output
because the two-entry queue to the sequencer is full. The output holds its
Gaussian until the queue takes it. The input register is not frozen, and
``gin_ready`` means that the input register is empty. This hold never stops
the sequencer. A Gaussian whose box covers 100 windows keeps the sequencer
busy for 100 cycles while the projection fills the queue, holds one more
result at its output and then waits. A full queue is not a stall source,
because it would freeze the sequencer that must drain it (R2-1).

6.4 Queue depths
----------------

The buffers between the units have the depths in the following table.

=====================  ================  =====================================================
Buffer                 Depth             Basis
=====================  ================  =====================================================
Projection output      2 Gaussians       decouples the projection unit from the sequencer
Tile queue             12 keys           worst occupancy of 7, margin of 2, skid of 2 and
                                         spare of 1 (section 6.1), as a head register and
                                         11 entries
Mask FIFO              12 entries        worst occupancy of 6, margin of 2, skid of 3 and
                                         spare of 1 (section 6.1)
Port buffer            3 keys per bank   grant loop of three cycles (section 7.3)
=====================  ================  =====================================================

The worst occupancies come from the cycle model (``make model-check``) over
the streams of section 8, with every key port ready. Without a stall the
depths change nothing, so the model takes them from one run of each stream
with unbounded queues. Both are reached with TILE_ROWS = 3 (6 keys and 5
entries with TILE_ROWS = 4). The tile queue flag rises at 10 keys and the
mask FIFO flag at 9 entries (section 6.1), which leaves the margins of the
table. The least depths without a stall are 10 keys and 10 entries. A tile
queue of 8 stalls for one to four cycles on the needle and search streams
and on three of the six mixes with TILE_ROWS = 3.

7. Crossbar and key ports
=========================

7.1 Mask FIFO
-------------

Every tile has the same pipeline depth and sees the same stall, so the hit
flags that arrive in one cycle all belong to one window. The mask FIFO pushes
the 12 hit flags of a cycle as one entry when any is set (entry bits 12 to 15
are 0). The flags are
registers in the tiles, set one edge after the push, so an entry is written
one edge after the keys are in the tile queues. Each bit of an entry is
pending until the edge that loads its grant. An entry is retired once it has
no pending bit and every older entry has been retired, and the full flag
counts every entry not yet retired.

7.2 Grant
---------

The grant is computed in the crossbar from the mask FIFO and the port credits,
and loaded into the grant register in one cycle. Only the registered grant
crosses the die. The rule is the following.

1. The candidates are the four oldest entries not yet retired. An entry
   emptied behind an older pending one stays a candidate, with no bit
   pending, until it reaches the head and is retired.
2. A tile's bit in a candidate is eligible only if no older candidate has that
   tile's bit pending.
3. A port has credit 3 - (keys in its buffer) - (keys granted to it at the last
   edge and not yet written).
4. The eligible bits are taken in window order and then tile order (bit 0 to
   11), as many as there are ports with credit, at most four.
5. The n-th bit taken goes to the n-th port with credit, in port order 0 to 3.

A tile can appear in only one candidate's eligible bits, so a tile is popped
at most once per cycle. A tile's queue holds its keys in window order, so the
head of a granted tile's queue always belongs to the granted window. Any key
can go to any port. The grant depends on registered state in the top alone,
and ``key_ready`` never reaches it.

7.3 Grant timing
----------------

A grant loaded at edge g is carried out as in the following table.

=====  ================================================================
Edge   Action
=====  ================================================================
g      grant register loaded, ``key_pop`` of the tile is 1 in cycle g
g+1    tile pops its queue head and reloads it, port buffer writes the key
g+1    the same tile can be granted again, for its new head
g+2    earliest edge at which the sorter can take the key
=====  ================================================================

A key is therefore on its port no earlier than three edges after the tile
pushed it (push, mask FIFO write, grant, write into the port buffer). With
``key_ready`` always 1, three entries let a port take one key per cycle,
because the credit counts the key in flight and the key in the buffer. Two
entries would allow two keys in three cycles (DR-3).

7.4 Port buffers
----------------

Each bank has a three-entry buffer. ``key_valid`` and ``key_data`` come from
its head register, and the head is popped at an edge where ``key_valid`` and
``key_ready`` are both 1. A bank held not ready fills its buffer and loses its
credit, and its share of keys moves to the other banks. If the other banks
cannot keep up, the tile queues fill and the stall follows. No key is lost.

8. Sustained rate
=================

The requirements ask for one Gaussian per 10 cycles while each box spans at
most ten windows and yields at most 40 keys, with the key ports always ready.
Each unit holds that rate on its own terms.

* The projection schedule takes a Gaussian on every 10-cycle beat (section
  3.7). The local hold acts only when the sequencer is behind.
* The sequencer emits one window per cycle with no gap between Gaussians, so
  ten windows take ten cycles.
* Each tile takes one window per cycle and pushes at most one key per window,
  while the grant can pop it once per cycle.
* The four ports together take four keys per cycle, 40 keys in 10 cycles.

At 40 keys every 10 cycles the ports have no spare capacity, so every grant
slot lost while keys wait adds to the backlog in the tile queues and the mask
FIFO. A slot is lost when the four candidate windows hold fewer than four
eligible bits, which happens when a few tiles hold the backlog of several
windows. A larger backlog spreads over more windows and tiles and loses fewer
slots, so the backlog is expected to settle at a level that the queues must
hold without reaching a stall threshold. A two-window grant lost enough slots
to stall (DR-2), and the four-window grant with the per-tile eligibility rule
is the fix.

A needle one screen tile wide hits positions 0, 4 and 8 (and 12 with
TILE_ROWS = 4) in each of its windows, and a needle one tile high hits
positions 0 to 3. Each of these tiles receives one key per cycle and is
popped at most once per cycle, so a backlog that the Gaussian before the
needle left there cannot shrink until the needle ends. The backlog grows in
each cycle in which the four grant slots go to older windows' bits of other
tiles, and it is deepest behind a Gaussian of 10 windows, whose last window
the needle follows with no gap.

The cycle model (``make model-check``) runs the following streams, each
Gaussian within the 10-window, 40-key bound, and fails on any stall.

* One tile hit in every window, and the bars of one row and one column of
  window positions.
* The Gaussians of DR-2 and DR-2b, alone and alternating.
* Random ellipses at the bound, and the workload vectors.
* Needles one tile wide or high behind a Gaussian of 10 windows.
* Random mixes of 3,000 Gaussians, 30 % needles and 70 % ellipses of 9 or
  10 windows and at least 30 keys.
* Streams from a hill-climbing search for the deepest tile queue
  (``cycle_model.py --search``).

With the depths of section 6.4 no stream stalls. The workload bench run
(test=workload) prints ``FIGURE gaussian_interval_cycles N``, the cycles
between the first and the last Gaussian accepted divided by one less than
their count. On the RTL it measures 10.000 cycles per Gaussian.

9. Clocks, resets and configuration
===================================

9.1 Clocks
----------

The two clocks are listed in the following table, with the modes ``func`` and
``shift``.

===========  ==========  ==========  =============  ============  ==============
Clock        func        shift       Relationship   Setup unc.    Hold unc.
===========  ==========  ==========  =============  ============  ==============
``clk``      1.0 ns      10 ns       core           30 ps         10 ps
``cfg_clk``  5.0 ns      10 ns       asynchronous   150 ps        10 ps
===========  ==========  ==========  =============  ============  ==============

Every path between the clocks runs through a two-flop synchronizer
(``pcu_sync``) or is held data of a four-phase handshake (sections 9.3 and
9.4). The held data is bounded by ``set_max_delay -ignore_clock_latency`` of
the faster clock's period (1.0 ns in ``func``, 10 ns in ``shift``) with its
hold check removed. At least 7 ns pass between a change of the
held data and the first edge that samples it, so the bound leaves margin.

9.2 Resets
----------

``rst_n`` (core) and ``cfg_rst_n`` (register port) are asynchronous and active
low. Each is synchronized in its own domain by two flops (``pcu_reset_sync``)
and used as a synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. The core reset is registered once more in the top beside
each tile, which splits its fanout across the die, and once more inside the
tile. A tile therefore enters and leaves reset two edges after the top's own
logic. A broadcast that a tile takes in those edges is discarded by its own
reset, and after the reset nothing is broadcast before ``gin_ready`` has risen,
which needs an applied configuration.
Only control state is reset (valid bits, pointers, counters, state machines),
plus the shadow registers, which return to their reset values.

The minimum lengths are 24 ``clk`` cycles for ``rst_n`` and 8 ``cfg_clk``
cycles for ``cfg_rst_n``, and each clock must run during its own reset. The
other domain's clock may be stopped meanwhile. A transfer then waits for it,
and STATUS bit 0 stays 1 until the reset values have been applied. When
both resets start together, the register-port reset lowers req at the third
``cfg_clk`` edge that samples it, at most 15 ns after it is asserted, and the
core's request synchronizer passes the low level on two ``clk`` edges later.
After a core reset of 24 cycles the core acts again no earlier than 26 ns
after the assertion, so it has seen req fall and cannot apply the transfer
register left from before the resets. With 8 cycles it could, and Gaussians
then ran under the previous configuration until the reset values arrived
(D-2). A register-port reset alone cannot tell whether the core has seen req
fall, because the core's request synchronizer keeps a request from before the
reset for as long as ``clk`` is stopped. The ``cfg_clk`` side therefore
changes X only once it has seen the core in reset or has drained the crossing
(section 9.3), and the status crossing drains in the same way after a core
reset (section 9.4).

While its logic is in reset a port accepts nothing, so ``gin_ready`` and
``key_valid`` are 0 during the core reset and ``reg_ack`` is 0 during the
register-port reset, with the latency given in the Lancelet-PCU interface
specification, section 7. The color pipeline has no reset.

At power-up both resets must be asserted, because the transfer register is not
reset and gets its first value from the transfer that follows ``cfg_rst_n``.

9.3 Configuration transfer
--------------------------

Register writes go to the shadow in the ``cfg_clk`` domain. The whole
configuration crosses to the core by a four-phase request and acknowledge,
both idle at 0 in reset, with the data held in the transfer register X. X is
not reset. The ``cfg_clk`` side runs the steps in the following table.

========  =====  =====================================  ==============================
Step      req    Leaves when                            Action on leaving
========  =====  =====================================  ==============================
START     0      ack_s = 0, and core_rst_s = 0 or the    X loaded with the reset values
                 drain ended with drained_s = 0
IDLE      0      ack_s = 0 and a COMMIT waits, or       X loaded from the shadow on a
                 ack_s = 0 and want_s = 1               COMMIT, else left unchanged
LOAD      0      next edge                              req raised
REQUEST   1      ack_s = 1                              req lowered
RELEASE   0      ack_s = 0                              none
========  =====  =====================================  ==============================

ack_s, want_s, drained_s and core_rst_s are the synchronized ack, want,
drained and the core's synchronized reset (0 in reset). The
register-port reset puts the steps in START, so a transfer of the reset values
follows every ``cfg_rst_n`` and STATUS bit 0 reads 1 until it has finished.
START loads X from the reset constants and not from the shadow. It can wait
long after the reset (while ``clk`` is stopped, for example), and a write
accepted meanwhile stays in the shadow for the next COMMIT.

A register-port reset lowers req while the core's request synchronizer may
still hold the request before it, and the core keeps that request for as long
as ``clk`` is stopped. Before START loads X, the ``cfg_clk`` side therefore
needs one of two signs that the core can no longer apply such a request.

The first is the core's own reset. START reads core_rst_s at edges after the
register-port reset, so a 0 was sampled after req fell. The core is then in
reset at its next edge, which samples req afresh into its request
synchronizer, and the core applies nothing at the first edge after its reset
ends. Its first possible apply therefore acts on a request raised after X was
loaded, at least 7 ns later (section 9.1). This holds when ``clk`` stops with
the core in reset as well. When both resets overlap and the core's ends last,
X is loaded at the first edge that START can act on, and the core applies the
reset values as soon as its reset ends, within the 2 ``cfg_clk`` cycles of the
Lancelet-PCU integration notes, section 7.1.

Otherwise the ``cfg_clk`` side drains the crossing with the two signals of the
following table. Each is 0 in its own domain's reset and passes through a
``pcu_sync``, and req stays 0 throughout.

========  ================  ===================================  =====================================
Signal    Driven by         Rises when                           Falls when
========  ================  ===================================  =====================================
drain     ``cfg_clk`` side  drained_s = 0, after its reset       drained_s = 1
drained   core              drain_s = 1                          drain_s = 0, req_s = 0 and ack = 0 at
                                                                 one edge, or in the core reset
========  ================  ===================================  =====================================

drained falls only at an edge after the one at which it rose, and the
``cfg_clk`` side saw that rise only after its reset. When drained falls, the
core's request synchronizer therefore holds only samples taken after the
reset, when req was 0, and ack is 0, so an apply due from before the reset has
been made or given up. A fall in the core reset is safe as well, because
``clk`` runs during its own reset and the synchronizer then samples req
afresh. X changes only after that, so the core never samples X within the
7 ns of section 9.1 after a change. The drain needs ``clk`` to run, and STATUS
bit 0 stays 1 until the transfer that follows has been applied. A COMMIT is
acknowledged at the edge at which IDLE is left for it, which is also the edge
that loads X. A COMMIT wins over want_s when both are present, and its
transfer also serves the core's request. X changes only at an edge where req
is 0 and ack_s is 0, at least two ``cfg_clk`` edges after req last fell.

The core side synchronizes req into req_s and acts as follows.

* When req_s = 1 and ack = 0, the core holds ``gin_ready`` low and waits until
  the projection unit, its queue and the sequencer are empty and
  ``gin_ready`` is 0. It then loads its active configuration from X and sets
  ack = 1 at the same edge. The first edge after a core reset is never such
  an edge. Because ``gin_ready`` is already 0, no Gaussian is
  taken at the edge that changes the configuration.
* If req_s falls while the core waits, the core gives up the wait, releases
  ``gin_ready`` and keeps its configuration. The core samples X only at an
  edge where req_s is 1.
* ack returns to 0 when req_s = 0. ack is 0 in reset.
* want is 1 from the start of a core reset, so a transfer of X starts during
  the reset, STATUS reads 1, and a COMMIT raised then waits until the core
  has left reset and applied X. The core keeps ``gin_ready`` low until it has
  applied a transfer, and want falls at that apply. The ``cfg_clk`` side
  answers want_s with a transfer of X unchanged, which is the last committed
  configuration and not the uncommitted shadow.

A Gaussian therefore never sees a mix of two configurations (DR-4). Windows
and keys of older Gaussians still in the broadcast register, the tiles or the
queues need no configuration.

9.4 Status crossing
-------------------

RANGE_CULLS is a 32-bit count of range culls, saturating at 2^32 - 1, kept in
the core and reset to 0 by the core reset. It crosses to ``cfg_clk`` by a
second four-phase handshake that runs continuously. The core loads a snapshot
register S from the count and raises req2 at the same edge, but only when req2
is 0, the synchronized ack2 is 0, req2 has been 0 for at least 16 ``clk``
cycles (counted from the end of a core reset as well) and the drain that
follows every core reset has ended. The ``cfg_clk`` side raises ack2 when it
sees req2_s = 1 and lowers it when req2_s = 0. It copies S into the readable
register at the edge that raises ack2, but only if it has seen req2_s = 0
since its own reset. A request that was already up when the register-port
reset ended is therefore acknowledged but not copied, and the first count
shown after that reset is a fresh one. S is not reset, and it is not loaded at
any edge of the core reset. A read returns the readable register, or S itself
at an edge that copies S, because S is held then.

A core reset lowers req2 while the ``cfg_clk`` side may still hold the request
before it, and that side keeps it for as long as ``cfg_clk`` is stopped. To
keep S from changing while that request can still be copied, whatever
``cfg_clk`` does during the core reset, the core drains the crossing before it
loads S again, as the ``cfg_clk`` side does for the configuration transfer
(section 9.3). The two signals are given in the following table. Each is 0 in
its own domain's reset and passes through a ``pcu_sync``, and req2 stays 0
throughout.

========  ================  ===================================  =======================================
Signal    Driven by         Rises when                           Falls when
========  ================  ===================================  =======================================
drain     core              drained_s = 0, after the core reset  drained_s = 1
drained   ``cfg_clk`` side  drain_s = 1                          drain_s = 0, req2_s = 0 and ack2 = 0 at
                                                                 one edge, or in the register-port reset
========  ================  ===================================  =======================================

The core loads S once it sees drained_s fall. drained falls only at an edge
after the one at which it rose, and the core saw that rise only after the core
reset. When drained falls, the request synchronizer therefore holds only
samples taken after the reset, when req2 was 0, and ack2 is 0, so a copy due
from before the reset has been made. A fall in the register-port reset is safe
as well, because that side copies nothing in its reset and samples req2 afresh
while ``cfg_clk`` runs. From the assertion of ``rst_n`` until the first count
after the reset, reads therefore return counts from before the reset, each
whole. The drain needs ``cfg_clk`` to run, and the new count then arrives
within the time given in the Lancelet-PCU interface specification, section
6.4.

The 16-cycle wait is longer than three ``cfg_clk`` periods. After a
register-port reset the ``cfg_clk`` side can acknowledge, without a copy, a
request that it sampled in its last reset cycles. The wait keeps the core from
taking that acknowledge for its next request, provided ``cfg_clk`` runs at its
own period until its logic has left the reset. A read returns a count that is
at most 20 ``cfg_clk`` cycles old. A register-port reset sets the readable
register to 0 until the next snapshot arrives.

9.5 Reset of one domain during a transfer
-----------------------------------------

The other domain keeps its state. The shadow survives a core reset, and the
core's active configuration survives a register-port reset until the
reset-value transfer is applied. The outcome of each reset at each step of a
transfer is given in the following table. "X" is the configuration of the
last acknowledged COMMIT, or the reset values if there was none since the last
``cfg_rst_n``.

+--------------------+------------------------------------------+------------------------------------------+
| Step               | ``rst_n`` alone                          | ``cfg_rst_n`` alone                      |
+====================+==========================================+==========================================+
| IDLE, no transfer  | Core cleared, want = 1. The ``cfg_clk``  | Shadow reset. The reset values are sent  |
|                    | side sends X unchanged and the core      | and applied. Until then the core keeps   |
|                    | applies it.                              | its configuration.                       |
+--------------------+------------------------------------------+------------------------------------------+
| LOAD (X loaded,    | The transfer goes on. The core, out of   | req is never raised. X is reloaded with  |
| req not raised)    | reset, sees req_s = 1 and applies X.     | the reset values, which are sent. The    |
|                    | want falls at that apply.                | interrupted COMMIT is never applied.     |
+--------------------+------------------------------------------+------------------------------------------+
| REQUEST, core      | The wait is cut short. Out of reset the  | req falls. If the core was already empty |
| waiting to empty   | core is empty, sees req_s = 1 and        | with req_s still 1, it applies X, else   |
|                    | applies X at once.                       | it gives up the wait. The reset values   |
|                    |                                          | follow.                                  |
+--------------------+------------------------------------------+------------------------------------------+
| REQUEST, core has  | ack falls in reset. If the ``cfg_clk``   | The core has applied X. req falls, the   |
| applied, ack = 1   | side saw ack, it completes and then      | core lowers ack, and the reset values    |
|                    | answers want_s with X. If not, the core  | are loaded once ack_s is 0, then sent.   |
|                    | applies X again and the transfer ends    |                                          |
|                    | normally.                                |                                          |
+--------------------+------------------------------------------+------------------------------------------+
| RELEASE, ack still | ack falls in reset and the ``cfg_clk``   | As in the row above.                     |
| 1 or falling       | side returns to IDLE. want_s then brings |                                          |
|                    | X unchanged.                             |                                          |
+--------------------+------------------------------------------+------------------------------------------+

After ``rst_n`` alone the core always ends with X. After ``cfg_rst_n`` alone it
always ends with the reset values, and in between uses either its previous
configuration or the one of the interrupted COMMIT, each whole. This holds
when ``clk`` is stopped during the register-port reset as well, because X
changes only after the core has been seen in reset or the drain of section 9.3
has ended. After both
resets started together the first configuration it applies is the reset
values (section 9.2). A transfer
started for want_s while a COMMIT arrives carries the same X, so extra
transfers are harmless. They cost only a short pause of ``gin_ready``.

10. Scan and clock gating
=========================

Clock gates are ICG cells behind the wrapper ``pcu_clock_gate``
(ICGx1_ASAP7_75t_R, with CLK, ENA and SE), one per pipeline stage enable, with
the test enable driven by ``scan_en``. The tile's stage enables are the
inverted stall, held open while the tile's reset is asserted so that a stall
cannot keep a stale valid bit. There are no latches other than those inside
the ICG cells.

Every flop is on a scan chain. The tile has one chain. The top has 17 chains. Chain k (0 to 11)
runs through the top's own ``clk`` flops of share k and then tile k. Chains 12
to 15 hold only the top's ``clk`` flops of their shares, and chain 16 holds
the ``cfg_clk`` flops. The shares are equal. Every chain holds flops of one
clock only, so no lockup latches are needed. The chains are inserted by the
flow, the top's in location order after its global placement so that the
chain nets move no flop, and the RTL ties the top's ``scan_out[k]`` to tile k's ``scan_out`` for
k = 0 to 11 and every other ``scan_out`` bit to 0. In ``shift`` both clocks run at 100 MHz and ``scan_en`` is 1. In
``func`` ``scan_en`` is held at 0.

The ``shift`` constraints hold ``scan_en`` at 1 and the clock gates' SE pins
at 0. OpenSTA and OpenROAD pass no rising edge through an ICG cell whose SE is
held at 1, so the registers behind the clock gates would have no clock. With
SE at 0 and ENA free the clock passes, and ENA's gating check is timed in
addition.

11. Floorplan
=============

11.1 Tile outline
-----------------

The tile was estimated at 24,000 cells, about 3,000 of them scan flops
(SDFHx1, 0.365 um^2) for the capture register, the pipeline and the queue,
and 21,000 logic cells averaging about 0.088 um^2. That is 2,940 um^2 of
cells, which at the required 60% starting utilization gives a square of
70.2 um.

The first placement run of the tile placed 27,922 cells, 3,257 of them scan
flops, with 3,952.9 um^2 of cells in its netlist. At the 60% starting
utilization the outline is therefore a square of 82.08 um (59.1%), which is
304 rows of 0.27 um and 1,520 sites of 0.054 um. The queue of 12 keys
(section 15) raised the cell area to 4,095.9 um^2, and the tile is now a
square of 84.24 um (58.1%), 312 rows and 1,560 sites. The side is a whole
number of 2.16 um steps. The tile routes on M1 to M5 with its supply straps
on M5.

Data enters at the west edge and leaves at the east edge, so the tile's
pipeline runs west to east. The pins are placed as in the following table.

===============================================================  =======  =======
Pins                                                             Edge     Layer
===============================================================  =======  =======
``rst_n``, ``tile_pos``, ``bc_valid``, ``bc_data``, ``stall``    west     M4
``hit``, ``queue_full``, ``key_data``, ``key_pop``               east     M4
``clk`` (centre)                                                 south    M5
``scan_en``, ``scan_in``, ``scan_out``                           south    M5
===============================================================  =======  =======

The west edge holds 205 pins in 84.24 um, one per 0.41 um.

11.2 Top outline
----------------

The 12 tiles stand in a 4 x 3 array, all in R0, at a pitch of 95.904 um
horizontally and 95.04 um vertically. The pitches are whole multiples of
0.432 um and 2.16 um, so every tile's sites, rows and M1 to M5 tracks line up
with the top's. The channels are 11.664 um wide between the columns and
10.8 um high between the rows, within the 12 um limit, and the array is
371.952 x 274.32 um. The regions of the top are given in the following table
(origin at the south-west corner).

====================  =============================  ==============================================
Region                Extent (um)                    Contents
====================  =============================  ==============================================
West strip            x 0 to 39.744                  register port, input register, projection
                                                     unit, queue, sequencer, broadcast register
                                                     (mid-height)
Array                 x 39.744 to 411.696,           12 tiles, channels with clock tree nodes and
                      y 12.96 to 287.28              repeaters, stall register at the crossing
                                                     of the channels east of column 1 and north
                                                     of row 0
East strip            x 411.696 to 433.296           crossbar, mask FIFO, port buffers (middle
                                                     half of the height), ``key_pop`` register
South band            y 0 to 12.96                   second color stage, bit order of the pins
North band            y 287.28 to 300.24             first color stage, bit order of the pins
====================  =============================  ==============================================

The die is 433.296 x 300.24 um. The west strip is sized by the floorplan
script for 45% fill by the cell area of its units in the scan netlist, and
then widened by whole sites until the east edge lies at least 1 um past the
start of an M5 strap pair and 0.4 um short of the next (section 12), so
that no strap runs along the east pins. With the present netlist that adds
two sites. At
55% the placer's routability pass pushed about 240 of their flops into the
east strip, and paths then crossed the die (record "Top placement, P1 to P5"). The
``key_pop`` register is fixed beside the grant logic, so the wire to each
tile falls in the tile's pop budget and not in the grant's cycle.

The plan put about 14,000 of the top's cells in the west strip, the
projection unit about 11,000 of them. The first synthesis of the top gave
about 45,000 cells in about 5,900 um^2, 0.13 um^2 per cell, and the
projection unit takes about 30,000 of them. The projection unit alone
therefore needs about 3,900 um^2 of the strip's 6,300 um^2 (62%) before the
register port, the transfer logic, the queue and the sequencer are added.
This leaves far less room than planned for the first levels of the broadcast
fanout and for the clock trunk. The east strip holds the crossbar, planned at
4,500 cells in about 1,000 um^2, next to the key pins. The color bus crosses
the array on M7 between the bands.

The pins are placed by side. The west edge holds ``clk`` at its middle and
the ``gin_``, ``reg_``, reset and scan pins, 444 in 294 um. The east edge holds
the 264 ``key_`` pins in the middle third of its height. The north and south
edges hold the 257 ``color_in_`` and the 257 ``color_out_`` pins in matching
bit order, spread over the width of the array.

11.3 Channels and upper layers
------------------------------

The top routes on M1 to M7 and over the tiles on M6 and M7. A tile row pitch
holds 1,451 M6 tracks. The broadcast, the key returns and the flags need about
410 of them and the M6 power straps take about 215, which leaves the rest for
repeater access and detours. The channels hold the clock tree nodes, the
repeaters of the broadcast and the stall, and the M4 and M5 access to the
tiles' edge pins. A channel between two columns is 216 sites wide and holds
243 M5 tracks, and a channel between two rows holds 40 cell rows.

A net that an ECO round routes again finds the others in place, and one that
crosses a tile from a column channel to the next often finds no room over it
on M6 and goes round it through a row channel: on the routed top E10, 59 of
the 62 nets with a pin over the slew limit of 320 ps at SS (run S10) ran 181
to 331 um on their global routes for 86 to 102 um of span, nearly all
broadcast bits into ``g_tile[7]`` and ``g_tile[11]`` in the east column. The
round reads each rerouted net's guides and puts a repeater at the middle of
the guided path of any net that runs at least 1.5 times its span and over
150 um (``flow/lib/detour.tcl``).

12. Power grid
==============

The block has one supply, VDD and VSS. Static IR drop is limited to 3% per
rail. The drops of the two levels add, so the limit is shared out as 2.25% for
the top (14.2 mV at 0.63 V) and 0.75% for the tile (4.7 mV). The grid is
built as in the following table.

=======  ====================  =========  ==========  ==========================
Layer    Direction             Level      Width (um)  Pitch per VDD/VSS pair (um)
=======  ====================  =========  ==========  ==========================
M1, M2   horizontal, rails     both       0.018       0.54 (cell rows)
M5       vertical              both       0.12        5.4
M6       horizontal            top        0.288       5.4
M7       vertical              top        0.288       10.8
M8       horizontal            top        1.6         16.67 (8.33 apart)
M9       vertical              top        1.6         16.67 (8.33 apart)
=======  ====================  =========  ==========  ==========================

The top's M5 pairs start 0.24 um from the west edge, VSS first. The tile's M5
straps are its supply pins. The top's M6 straps cross every tile
and drop onto those straps, and M7 joins M6 to M8. M8 and M9 carry power only.
Supply enters at bump sites on M9 on a regular grid with a pitch of 50 um for
each rail, VDD and VSS offset by 25 um. The power grid step draws one M8 and
one M9 strap of each rail every 50 um, through the bump sites. M8 and M9 have
as much resistance a square as M7 (0.4 ohm), so a 1.6 um strap has 0.25 ohm
a micron; with those straps alone the routed top dropped 2.88% (record "Top
sign-off", run S5). Two more straps of each layer stand in each 25 um gap,
so that the rails alternate every 8.33 um, with vias wherever one rail's
straps cross and onto every M7 strap of the rail that an M8 strap crosses.
They are added to the routed database after the timing ECO
(``flow/pcu_top/upper_grid.tcl``); the bump sites stay where they are. Every point of the die is then within
36 um of a site of each rail, and every tile lies under at least one site of
each rail, so the top's share of the drop stays in the short M6 to M9 paths
from a site to the tile straps below it. The tile's share covers its rails
and M5 straps, where no cell is more than 2.7 um from a strap.

13. Clock tree
==============

The clock enters at the middle of the west edge. The top's tree is built by
the floorplan's own script ahead of the flow's tree builder, in three parts:
a trunk, an H-tree to the 12 tile clock pins and taps for the top's own
registers and clock gates. The tree builder then builds only below the taps
and the clock gates. Every buffer above the taps is a BUFx24 of the low
threshold voltage, and no wire between two of them is longer than 95 um.

The trunk starts with a buffer at the ``clk`` port, runs south along the west
strip to the channel below tile row 1 and east along that channel to the root
of the H-tree at its crossing with the channel between columns 1 and 2. Its
nodes are placed as in the following table.

=======  ==============================  ==============================================
Level    Positions (um)                  Place
=======  ==============================  ==============================================
Root     (221.4, 100.44)                 crossing east of column 1, north of row 0
1        x 127.66 and 315.14, y 100.44   crossings west of columns 1 and 3
2        y 7.56, 100.44 and 193.32       5.4 um below each row's clock pins (row 0
                                         in the south band)
=======  ==============================  ==============================================

Each level-2 buffer drives the clock pins of the two tiles beside it, 46.9 um
to either side. The plan had a buffer 5.4 um below each pin as well; it cost
a stage of about 27 ps at SS and pushed the tiles' registers over the
insertion limit, so it was left out. Rows 0 and 2 are 93 um farther from the
root than row 1, which the tree leaves unbalanced: the tile pins are reached
within about 15 ps of each other, less than the delay of one buffer.

The top's own clock sinks are split by place into taps: each half of the
west and the east strip, and each column's share of the north and the south
band, with the registers and the clock gates of a place on separate taps.
Sinks in the channels (mostly the tiles' reset registers) get taps of their
own, one for each cluster of sinks of one kind within 30 um of each other;
joined to the nearest strip or band tap, they hung on leaf wires of 80 to 100
um. Each tap is a buffer at the centre of its sinks, fed by a repeated chain
from a buffer of its own at the port (west strip), at the east level-1
buffer (east strip) or at the root (the rest), so that the taps' wires do not
load the trunk or the H-tree. From the root, the east strip's taps took four
chain buffers and were the latest of the top under global-route parasitics. A channel tap's
chain runs along the root's channel and up a column channel, or up the
root's column channel and along a row channel.

The tree is then balanced with delay buffers (BUFx4 of the low threshold
voltage, about 24 ps each at SS). The target for every register of the top
is the mean arrival at the tile pins plus the tile's mean register latency,
240.2 ps at SS over its 3,257 registers on the routed tile. A register tap
gets delay buffers until its registers' mean arrival meets the target, a
clock-gate tap until the registers of its latest clock gate meet it, and then
each clock gate until its own registers meet it. The tree builder also copies
a clock gate whose registers lie far apart (seven copies, five in the east
strip and two beside the root). A copy hung on the tree of the gate that it
copies, in the west strip, and got its clock over up to 400 um of wire; it
now gets a chain of its own from the root, as a channel tap does, and is
balanced as a clock gate. A copy that drives more than five registers
becomes an ICGx4, since no tree is built below it.

The balance at the clock tree rests on placement estimates of the wires. At
global routing, after the setup repair, the tree is balanced again on the
router's parasitics against the same target (tile pins plus 240 ps, with the
tile pins measured again): a tap or clock gate that comes out late loses
delay buffers, an early one gains them. The hold repair follows it.

On the routed database, the ECO round splits each leaf net of the tree
whose register clock pins see more than 55 ps of slew at any corner, against
the limit of 60 ps at the typical corner (``flow/lib/clock_slew.tcl``). The
half of its sinks away from the driver moves to a copy of the driver (a
buffer or a clock gate, on the same inputs) placed at that half's centre,
so the copy stands at the driver's depth. The tree builder's leaf nets
behind the projection unit's clock gates spread over up to 70 um of the
west strip, and their slew is set by the wire: 99 ps at the typical corner
and 101 ps at SS on the worst of them (run R10). A leaf net driven by a clock
gate is not split, since a copy of the gate would hang a second load on its
enable net; the gate moves to SLVT in place instead, whose layout differs
only in the implant layers (on E10 a copy of the phase70 gate, an ICGx4 at
RVT over 37 um, gave ``u_project.u_phase70.q[39]`` 60.148 ps at the typical
corner, run S10).

The round also moves single clock pins and takes delay buffers away, where
sign-off showed the balance to cost a path or a port limit
(``flow/lib/clock_moves.tcl``; the pins, targets and reasons stand in
``flow/pcu_top/config.mk``). Each move names the arrival at SS that the pin
is to get, or the number of delay buffers that a tap keeps at most, so that
a round run again on its own result changes nothing. The stall register is
clocked early from a point of its own tap's delay-buffer chain (useful
skew): on the routed top E8 it arrived at 626 ps, its inputs, the tiles'
queue-full flags, had 221 ps of setup slack at SS and its outputs to the
projection unit's clock gates at the east edge -96.6 ps, with 145.6 ps of
hold slack at FF. Round E9 moved it to 438 ps, which put it 169.9 ps before
the latest register of top and tiles against the 100 ps of skew that the
clock levels allow; it is now clocked at about 515 ps, within that limit.
``g_tile[11].tile_rst_n``, a register on the reset path from ``rst_n``, is
clocked about 50 ps earlier, and the north color taps n0, n2 and n3 lose
one delay buffer each, since those port registers arrived more than 50 ps
after the mean at FF. The crossbar's four ports hang one tree level higher
on their east taps (each port's head and store clock gates together, so
that the paths inside a port keep their timing), since their key data
registers arrived up to 54.0 ps after the mean of the top's registers at
FF. Hold buffers on the color inputs whose setup then misses move to a
faster threshold voltage within the hold margin (``flow/lib/window.tcl``).

The insertion delay is trimmed by threshold voltage, in place, so that no
wire changes: the trunk's last buffer, both level-1 buffers of the H-tree
and the four level-2 buffers of the north and south tile rows are at SLVT
(the middle row, reached over the shortest wires, stays at LVT), and every
register of the top clocked later than 590 ps at SS gets the first clock
cell above it that is not yet at SLVT moved there
(``flow/lib/clock_moves.tcl``). On E10 the tiles' latest registers were
clocked at 602.8 ps and the top's at 601.6 ps at SS, against 595 ps.

At placement, with estimated wires at SS (run C3), the tile pins are reached
at 284 to 297 ps and the top's 8,049 registers below the taps at 513 to 557
ps around a target of 532 ps. The tiles' registers then lie at about 510 to
562 ps. The following table gives the plan and the estimate at SS.

===============================  =========  ===============
Segment                          Plan (ps)  Run C3 (ps)
===============================  =========  ===============
``clk`` port to tile clock pin   260        284 to 297
Tile clock pin to flop (tile)    180        226 to 265
Total, tiles' registers          440        510 to 562
Top's registers                  440        513 to 557
===============================  =========  ===============

The limit is 595 ps, at every corner. Skew across both levels is limited to
100 ps and is planned as 30 ps inside a tile, 20 ps between the tile pins and
50 ps between the top's flops and the tiles' flops. The port registers of
each interface are balanced within 50 ps of their mean clock arrival, since
the port budgets count from it. The figures after routing are those of the
flat measurement in the record "Top clock tree".

14. Budgets of the named paths
==============================

Each path that crosses the tile boundary must close in one cycle. The
1,000 ps period loses 30 ps to setup uncertainty, about 40 ps to the 5%
derate on the clock paths that launch and capture do not share (the paths
share only the 125 ps trunk, so about 315 ps on each side, which costs 16 ps
late and 16 ps early), and 100 ps to skew between the top's register and the
tile's flops. That leaves 830 ps, which every row of the following table
splits between the levels. The tile's share becomes its port budget, and the
top's share covers its longest wire.

==========  ============================================  =========  ==========  ==============================
Path        From and to                                   Top share  Tile share  Top's longest wire and load
==========  ============================================  =========  ==========  ==============================
Broadcast   broadcast register to every capture register  580 ps     250 ps      374 um, 12 pins per bit
Stall       stall register to every stage enable          430 ps     400 ps      321 um to a tile, 239 um to
                                                                                 the projection unit
Flags       ``hit`` and ``queue_full`` to the stall       580 ps     250 ps      321 um to the stall register,
            register and the mask FIFO                                           385 um to the east strip
Pop         grant register to ``key_pop``, the queue      530 ps     300 ps      385 um
            pointer and the head reload
Key data    queue head register to the port buffers       580 ps     250 ps      385 um and a 12:1 multiplexer
==========  ============================================  =========  ==========  ==============================

The capture register and the flags are registers at the tile's pins, so the
tile's 250 ps covers its input or output buffer and the setup or clock-to-Q.
The stall's tile share includes the ICG enable setup. The grant logic itself
runs inside the crossbar, from the mask FIFO and the credits to the grant
register, in one local cycle (DR-10). Hold on these paths is checked at FF
with the same skew, and a short path (the broadcast to tile column 0, the pop
to column 3) gets its hold buffers in the top's share.

15. RTL freeze
==============

The RTL is frozen at commit ``61cb8f7``, the per-tile register on the core
reset's way. At that point the testbench's 11 runs pass, line and branch
coverage are 99.9% and 99.7% at the top and 100% at the tile, and the top's
mutants pass their bar. The open items of the physical design (the top's
clock tree, the tile's mutant survivors) call for layout and tests, not RTL.
A later RTL change needs a reason from a report, a review or a failing test,
and is recorded with it. The changes since the freeze are listed in the
following table, each with the testbench run that failed before it.

==============================================  ==============================  ========
Change                                          Failing run                     Sections
==============================================  ==============================  ========
START loads X with the reset constants          ``test=reset_cfg``: ``clk``     9.3
(``pcu_cfg_send``)                              stopped across a register-port
                                                reset, a write before it
                                                restarts
Tile queue of 12 keys, full at 10, from 8 and   ``test=workload``: a stream     6.4, 8
6 (``pcu_tile_queue``)                          within the bound took a
                                                Gaussian 12 cycles late
Drain of the status crossing after a core       ``test=crossing`` (own runs):   9.2, 9.4
reset (``pcu_status_send``,                     S changed while the
``pcu_status_receive``)                         ``cfg_clk`` side could copy it
Drain of the configuration crossing after a     ``test=cfg_crossing`` (own      9.2, 9.3
register-port reset (``pcu_cfg_send``,          runs): X changed while the
``pcu_cfg_apply``)                              core could still apply it
No asynchronous clear in ``pcu_sync``, so       ``make scan-shift-sim``: a      9.2, 10
every flop is on a scan chain                   flop on no chain
START also leaves when the core reads as in     ``test=reset_overlap``:         9.2, 9.3
reset, and the core applies nothing at the      ``gin_ready`` rose 7
first edge after its reset (``pcu_cfg_send``,   ``cfg_clk`` cycles after a
``pcu_cfg_apply``)                              core reset that ended last
==============================================  ==============================  ========
