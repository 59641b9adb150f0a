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

TILE_ROWS (4 or 3) is the sizing parameter of the top. It is set after the
first synthesis to the value whose placed cell count over all levels comes
nearest 400,000. TILE_ROWS is 4, so the window is 4 x 4 and the top holds 16
tiles. Figures in this document are for 16 tiles unless a 12-tile figure is
given beside them. The estimates are 24,000 cells per tile and 18,000 in the
top, 402,000 in all.

A Gaussian is captured from ``gin_data`` into the input register and projected
by a macro-pipeline of four stages, each taking at most 10 cycles, so a new
Gaussian can start every 10 cycles and the latency is about 40 cycles. The
result passes through a two-entry queue to the sequencer, which emits one
window per cycle into the broadcast register. Every tile captures the
broadcast register on the next edge, tests its screen tile in a pipeline of
fixed depth and pushes a 64-bit key into its own queue on a hit. The crossbar
drains the tile queues onto the four key ports.

The units of the top are listed in the following table.

=====================  ==============================================================
Unit                   Function
=====================  ==============================================================
Input register         320-bit capture of ``gin_data``, drives ``gin_ready``
Projection unit        FP24 projection, culls, conversion to tile formats (section 3)
Sequencer              steps 4 x TILE_ROWS windows over the box (section 5)
Broadcast register     198-bit word and valid, one register for all tiles
Stall register         OR of the tile queue flags and the mask FIFO flag (section 6)
Crossbar               mask FIFO, registered grant, 16:1 key multiplexers (section 7)
Key port buffers       three entries per bank
Register port          shadow, commit and transfer registers in the ``cfg_clk`` domain
Color pipeline         257 bits, exactly two flop stages, no reset and no stall
=====================  ==============================================================

The ports, the register map and the behaviour seen at the ports are given in
the Lancelet-PCU interface specification. This document gives the arithmetic,
the internal timing and the physical plan. Findings of the Lancelet-PCU design
review are cited by their items (DR-1 to DR-12, R2-1 to R2-5).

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
* ``neg()`` flips the sign only, and ``max()`` and every comparison are exact.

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

Here e is the shared exponent of the conic (section 3.5). The screen-tile
corners used by the tile test are multiples of 256 in 1/16 px, and every
difference between a corner and the mean fits 21 bits signed. No last-window
flag is broadcast, because no tile needs one.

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

The operations are split over the four stages as in the following table. Any
split that keeps each stage within 10 cycles gives the same results, because
every operation and its order are fixed above.

=====  ============================================  ========  ==========  ===========
Stage  Operations                                    Multiply  Add or sub  Other
=====  ============================================  ========  ==========  ===========
1      input conversion, iz, xz, yz, u, v, ja to jd  8         2           rcp
2      t00, t01, t02, t11, t12                       10        5
3      s00, s01, s11, p00, p11, det, flo, dtf        9         8           max
4      idt, A, B, C, T, rx, ry, box, culls, fields   5         4           rcp, 2 sqrt
=====  ============================================  ========  ==========  ===========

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

4.2 Widths
----------

Every product is exact. The widths that the datapath must carry are listed in
the following table.

==========================  ===================  ========================
Quantity                    Bound                Width
==========================  ===================  ========================
dx0, dx1, dy0, dy1          below 2^20           21 bits signed
dx^2, dx dy                 below 2^40           41 bits signed
q                           below 2^60           61 bits signed
d                           below 2^35           36 bits signed
dxk^2 d, dyk^2 d            below 2^75           76 bits signed
t c, t a                    below 2^35           35 bits unsigned
t c 2^sh, t a 2^sh, K       below 2^98           compared by shift
==========================  ===================  ========================

A comparison against a value scaled by 2^sh can be done on the shifted-down
left side with a sticky bit, or on a wider right side. Either is exact, and
the RTL must agree with the model bit for bit.

4.3 Accuracy
------------

The tile test itself is exact. Given the broadcast fields, a screen tile is a
hit exactly when the integer form's minimum over its closed rectangle is at
most t x 2^sh and its mask bit is set, so the RTL and the reference model
agree bit for bit.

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
of the 16 tile ``queue_full`` flags and the mask FIFO full flag. The stall
freezes the projection unit, its output queue, the sequencer, the broadcast
register and every tile pipeline, including the tile's broadcast capture
register. It does not freeze the tile queue pops, the crossbar, the mask FIFO,
the port buffers, the register port or the color pipeline.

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

The four projection stages form an elastic macro-pipeline. A stage starts a
Gaussian only when one waits at its input and its output slot is free, and the
last stage hands a result over only when the two-entry queue to the sequencer
has room. ``gin_ready`` is the state of the first stage's input slot, which is
the input register. This hold never stops the sequencer. A Gaussian whose box
covers 100 windows keeps the sequencer busy for 100 cycles while the
projection fills its queue and its stages and then waits. A full queue is not
a stall source, because it would freeze the sequencer that must drain it (design
review, R2-1). The stall still freezes every projection stage.

6.4 Queue depths
----------------

The buffers between the units have the depths in the following table.

=====================  ================  =====================================================
Buffer                 Depth             Basis
=====================  ================  =====================================================
Projection output      2 Gaussians       decouples the last stage from the sequencer
Tile queue             8 keys            skid of 2 and spare of 1 (section 6.1), depth
                                         checked by the cycle model
Mask FIFO              at least 8        figure fixed by the cycle model run
                       (open)            (``make model-check``)
Port buffer            3 keys per bank   grant loop of three cycles (section 7.3)
=====================  ================  =====================================================

7. Crossbar and key ports
=========================

7.1 Mask FIFO
-------------

Every tile has the same pipeline depth and sees the same stall, so the hit
flags that arrive in one cycle all belong to one window. The mask FIFO pushes
the 16 hit flags of a cycle as one entry when any is set. The flags are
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

1. The candidates are the four oldest entries that still have pending bits.
2. A tile's bit in a candidate is eligible only if no older candidate has that
   tile's bit pending.
3. A port has credit 3 - (keys in its buffer) - (keys granted to it at the last
   edge and not yet written).
4. The eligible bits are taken in window order and then tile order (bit 0 to
   15), as many as there are ports with credit, at most four.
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

* The projection stages each take at most 10 cycles, so a Gaussian starts
  every 10 cycles. The local hold acts only when the sequencer is behind.
* The sequencer emits one window per cycle with no gap between Gaussians, so
  ten windows take ten cycles.
* Each tile takes one window per cycle and pushes at most one key per window,
  while the grant can pop it once per cycle.
* The four ports together take four keys per cycle, 40 keys in 10 cycles.

At 40 keys every 10 cycles the ports have no spare capacity, so every grant
slot lost while keys wait adds to the backlog in the tile queues and the mask
FIFO. A slot is lost when the four oldest pending windows hold fewer than four
eligible bits, which happens when a few tiles hold the backlog of several
windows. A larger backlog spreads over more windows and tiles and loses fewer
slots, so the backlog is expected to settle at a level that the queues must
hold without reaching a stall threshold. A two-window grant lost enough slots
to stall (DR-2), and the four-window grant with the per-tile eligibility rule
is the fix. The cycle model (``make model-check``) runs the adversarial window
profiles (one tile hit in every window, the profiles 15, 2, 12, 8, 1, 2 and
13, 1, 9, 8, 1, 8, and random ellipses at the 10-window, 40-key bound), checks
that no stall occurs and fixes the mask FIFO depth. The workload bench run
(test=workload) prints ``FIGURE gaussian_interval_cycles N``, the cycles
between the first and the last Gaussian accepted divided by one less than
their count.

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
5.0 ns with its hold check removed. At least 7 ns pass between a change of the
held data and the first edge that samples it, so the bound leaves margin.

9.2 Resets
----------

``rst_n`` (core) and ``cfg_rst_n`` (register port) are asynchronous and active
low. Each is synchronized in its own domain by two flops (``pcu_reset_sync``)
and used as a synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. The core reset is registered once more inside each tile.
Only control state is reset (valid bits, pointers, counters, state machines),
plus the shadow registers, which return to their reset values.

The minimum lengths are 8 ``clk`` cycles for ``rst_n`` and 8 ``cfg_clk``
cycles for ``cfg_rst_n``, and each clock must run during its own reset. Eight
cycles pass the two synchronizer flops and the tile's extra register, and
every flop sees at least seven edges of reset. The register-port reset holds
req low for at least 40 ns, far longer than the core's request synchronizer
takes, so the core sees req fall before X can change. The status crossing
covers the short core reset by its own rule (section 9.4).

While its logic is in reset a port accepts nothing, so ``gin_ready`` and
``key_valid`` are 0 during the core reset and ``reg_ack`` is 0 during the
register-port reset. The color pipeline has no reset.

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
START     0      ack_s = 0                              X loaded from the shadow
IDLE      0      ack_s = 0 and a COMMIT waits, or       X loaded from the shadow on a
                 ack_s = 0 and want_s = 1               COMMIT, else left unchanged
LOAD      0      next edge                              req raised
REQUEST   1      ack_s = 1                              req lowered
RELEASE   0      ack_s = 0                              none
========  =====  =====================================  ==============================

ack_s and want_s are the synchronized ack and want. The register-port reset
puts the steps in START, so a transfer of the reset values follows every
``cfg_rst_n`` and STATUS bit 0 reads 1 until it has finished. A COMMIT is
acknowledged at the edge at which IDLE is left for it, which is also the edge
that loads X. A COMMIT wins over want_s when both are present, and its
transfer also serves the core's request. X changes only at an edge where req
is 0 and ack_s is 0, at least two ``cfg_clk`` edges after req last fell.

The core side synchronizes req into req_s and acts as follows.

* When req_s = 1 and ack = 0, the core holds ``gin_ready`` low and waits until
  the projection unit, its queue and the sequencer are empty. It then loads
  its active configuration from X and sets ack = 1 at the same edge.
* If req_s falls while the core waits, the core gives up the wait, releases
  ``gin_ready`` and keeps its configuration. The core samples X only at an
  edge where req_s is 1.
* ack returns to 0 when req_s = 0. ack is 0 in reset.
* After a core reset the core sets want = 1 and keeps ``gin_ready`` low until
  it has applied a transfer. want falls at that apply. The ``cfg_clk`` side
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
is 0, the synchronized ack2 is 0 and req2 has been 0 for at least 16 ``clk``
cycles (counted from the end of a core reset as well). The ``cfg_clk`` side
copies S into the readable register and raises ack2 when it sees req2_s = 1,
and lowers ack2 when req2_s = 0. S is not reset.

The 16-cycle wait is longer than three ``cfg_clk`` periods. It keeps S from
changing while the ``cfg_clk`` side may still see the request from before a
core reset, which an 8-cycle core reset alone would not ensure. A read returns
a count that is at most 20 ``cfg_clk`` cycles old. A register-port reset sets
the readable register to 0 until the next snapshot arrives.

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
| 1 or falling       | side returns to IDLE. A stale req_s = 1  |                                          |
|                    | may make the core apply X once more.     |                                          |
|                    | Otherwise want_s brings X unchanged.     |                                          |
+--------------------+------------------------------------------+------------------------------------------+

After ``rst_n`` alone the core always ends with X. After ``cfg_rst_n`` alone it
always ends with the reset values, and in between uses either its previous
configuration or the one of the interrupted COMMIT, each whole. A transfer
started for want_s while a COMMIT arrives carries the same X, so extra
transfers are harmless. They cost only a short pause of ``gin_ready``.

10. Scan and clock gating
=========================

Clock gates are ICG cells behind the wrapper ``pcu_clock_gate``
(ICGx1_ASAP7_75t_R, with CLK, ENA and SE), one per pipeline stage enable, with
the test enable driven by ``scan_en``. The tile's stage enables are the
inverted stall. There are no latches other than those inside the ICG cells.

Scan is full. The tile has one chain. The top has 17 chains. Chain k (0 to 15)
runs through the top's own ``clk`` flops of share k and then tile k, and chain
16 holds the ``cfg_clk`` flops. Every chain holds flops of one clock only, so
no lockup latches are needed. The chains are inserted by the flow, and the RTL
ties the top's ``scan_out[k]`` to tile k's ``scan_out`` and ``scan_out[16]``
to 0. In ``shift`` both clocks run at 100 MHz and ``scan_en`` is 1. In
``func`` ``scan_en`` is held at 0.

11. Floorplan
=============

11.1 Tile outline
-----------------

The tile is estimated at 24,000 cells, about 3,000 of them scan flops
(SDFHx1, 0.365 um^2) for the capture register, the pipeline and the queue,
and 21,000 logic cells averaging about 0.088 um^2. That is 2,940 um^2 of
cells, and at the required 60% starting utilization a core of 4,900 um^2. The
tile is therefore a square of 70.2 um, which is 260 rows of 0.27 um and 1,300
sites of 0.054 um. It routes on M1 to M5 with its supply straps on M5. The
figure is checked against the first synthesis, and the outline moves in steps
of 2.16 um if the cell area differs.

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

The west edge holds 205 pins in 70.2 um, one per 0.29 um (six M4 tracks).

11.2 Top outline
----------------

The 16 tiles stand in a 4 x 4 array, all in R0, at a pitch of 82.08 um in
both directions. The pitch is a multiple of 0.432 um horizontally and 2.16 um
vertically, so every tile's sites, rows and M1 to M5 tracks line up with the
top's. The channels are therefore 11.88 um wide, within the 12 um limit, and
the array is 316.44 um square. The regions of the top are given in the
following table (origin at the south-west corner).

====================  =============================  ==============================================
Region                Extent (um)                    Contents
====================  =============================  ==============================================
West strip            x 0 to 21.6                    register port, input register, projection
                                                     unit, sequencer, broadcast register (mid-height)
Array                 x 21.6 to 338.04,              16 tiles, channels with clock tree nodes and
                      y 12.96 to 329.4               repeaters, stall register at the centre
East strip            x 338.04 to 359.64             crossbar, mask FIFO, port buffers (mid-height)
South band            y 0 to 12.96                   second color stage, bit order of the pins
North band            y 329.4 to 342.36              first color stage, bit order of the pins
====================  =============================  ==============================================

The die is 359.64 x 342.36 um. With TILE_ROWS = 3 the array loses its top
row and the die is 260.28 um high.

The west strip holds about 14,000 of the top's cells (the projection unit
about 11,000, the register port 1,500 and the rest 1,500), 1,700 um^2 at
0.12 um^2 each, in 7,300 um^2. The low density leaves room for the first
levels of the broadcast fanout and for the clock trunk. The east strip holds
the crossbar's 4,500 cells in about 1,000 um^2 around mid-height, next to the
key pins. The color bus crosses the array on M7 between the bands.

The pins are placed by side. The west edge holds ``clk`` at its middle and
the ``gin_``, ``reg_``, reset and scan pins, 444 in 342 um. The east edge holds
the 264 ``key_`` pins around mid-height. The north and south edges hold the
257 ``color_in_`` and ``color_out_`` pins in matching bit order.

11.3 Channels and upper layers
------------------------------

The top routes on M1 to M7 and over the tiles on M6 and M7. A tile row pitch
holds 1,282 M6 tracks. The broadcast, the key returns and the flags need about
410 of them and the M6 power straps take about 190, which leaves the rest for
repeater access and detours. The channels hold the clock tree nodes, the
repeaters of the broadcast and the stall, and the M4 and M5 access to the
tiles' edge pins. A channel has 220 sites across and 247 M5 tracks, which is
more than the pins on the two edges that face it need.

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
M8       horizontal            top        1.6         25 (50 per rail)
M9       vertical              top        1.6         25 (50 per rail)
=======  ====================  =========  ==========  ==========================

The tile's M5 straps are its supply pins. The top's M6 straps cross every tile
and drop onto those straps, and M7 joins M6 to M8. M8 and M9 carry power only.
Supply enters at bump sites on M9 on a regular grid with a pitch of 50 um for
each rail, VDD and VSS offset by 25 um. Every point of the die is then within
36 um of a site of each rail, and every tile lies under at least one site of
each rail, so the top's share of the drop stays in the short M6 to M9 paths
from a site to the tile straps below it. The tile's share covers its rails
and M5 straps, where no cell is more than 2.7 um from a strap.

13. Clock tree
==============

The clock enters at the middle of the west edge. A trunk runs east along the
central horizontal channel to the array's centre and then 41 um south along
the central vertical channel to the root of an H-tree. The tree reaches the 16
tile clock pins, which lie at the same point (south centre) of every tile.
Its nodes are placed as in the following table.

=======  ============================  ==========================================
Level    Positions (um)                Place
=======  ============================  ==========================================
Root     (179.82, 130.14)              central vertical channel
1        x 179.82, y 48.06 and 212.22  central vertical channel
2        x 97.74 and 261.9             channels west of tile columns 1 and 3
3        y 7.02, 89.1, 171.18, 253.26  channel crossings (row 0 in the south band)
Leaf     5.94 um below each pin        horizontal channel below the tile
=======  ============================  ==========================================

Every node lies in a channel or band, and the segments between nodes are
equal at each level, so the tree is balanced by construction. The wire from
the ``clk`` port is 221 um to the root and 252 um from the root to each tile
pin. The top's own flops are balanced to the tiles' internal latency.

The insertion delay is planned as in the following table, at about 0.5 ps/um
of repeated M6 and M7 wire at SS.

===============================  ==========  =========
Segment                          Wire (um)   SS (ps)
===============================  ==========  =========
``clk`` port to root (trunk)     221         110
Root to tile clock pin           252         140
Tile clock pin to flop (tile)    about 50    180
Total                                        430
===============================  ==========  =========

The limit is 595 ps, which leaves 165 ps. Skew across both levels is limited
to 100 ps and is planned as 30 ps inside a tile, 20 ps between the tree's
leaves and 50 ps between the top's flops and the tiles' flops. The port
registers of each interface are balanced within 30 ps of their mean clock
arrival, since the port budgets count from it. With TILE_ROWS = 3 the third
row hangs from level 1 as a single pair and is balanced by delay.

14. Budgets of the named paths
==============================

Each path that crosses the tile boundary must close in one cycle. The
1,000 ps period loses 30 ps to setup uncertainty, about 40 ps to the 5%
derate on the clock paths that launch and capture do not share (the paths
share only the 110 ps trunk, so about 320 ps on each side, which costs 16 ps
late and 16 ps early), and 100 ps to skew between the top's register and the
tile's flops. That leaves 830 ps, which every row of the following table
splits between the levels. The tile's share becomes its port budget, and the
top's share covers its longest wire.

==========  ============================================  =========  ==========  ==============================
Path        From and to                                   Top share  Tile share  Top's longest wire and load
==========  ============================================  =========  ==========  ==============================
Broadcast   broadcast register to every capture register  580 ps     250 ps      376 um, 16 pins per bit
Stall       stall register to every stage enable          430 ps     400 ps      281 um to a tile, 170 um to
                                                                                 the projection unit
Flags       ``hit`` and ``queue_full`` to the stall       580 ps     250 ps      282 um to the centre, 380 um
            register and the mask FIFO                                           to the east strip
Pop         grant register to ``key_pop``, the queue      530 ps     300 ps      380 um
            pointer and the head reload
Key data    queue head register to the port buffers       580 ps     250 ps      380 um and a 16:1 multiplexer
==========  ============================================  =========  ==========  ==============================

The capture register and the flags are registers at the tile's pins, so the
tile's 250 ps covers its input or output buffer and the setup or clock-to-Q.
The stall's tile share includes the ICG enable setup. The grant logic itself
runs inside the crossbar, from the mask FIFO and the credits to the grant
register, in one local cycle (DR-10). Hold on these paths is checked at FF
with the same skew, and a short path (the broadcast to tile column 0, the pop
to column 3) gets its hold buffers in the top's share.