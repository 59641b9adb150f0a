======================
Lancelet-PCU interface
======================

1. Ports of the top
===================

``pcu_top`` takes Gaussians on a 320-bit valid/ready port, delivers 64-bit
screen-tile keys on four key ports (one per bank of the sorter's key buffer),
passes a 256-bit color bus through two flop stages and is configured through a
request/acknowledge register port. Every output in the following table is a
register output. The last column gives the value of each output while the
logic behind it is in reset.

====================  ===  =====  ===========  =====================================  ========
Port                  Dir  Width  Clock        Function                               In reset
====================  ===  =====  ===========  =====================================  ========
``clk``               in   1                   core clock, 1.0 GHz
``cfg_clk``           in   1                   register-port clock, 200 MHz,
                                               asynchronous to ``clk``
``rst_n``             in   1      async        core reset, active low
``cfg_rst_n``         in   1      async        register-port reset, active low
``gin_valid``         in   1      ``clk``      Gaussian valid
``gin_ready``         out  1      ``clk``      Gaussian ready                         0
``gin_data``          in   320    ``clk``      Gaussian (section 2.1)
``reg_req``           in   1      ``cfg_clk``  access request
``reg_we``            in   1      ``cfg_clk``  1 write, 0 read
``reg_addr``          in   16     ``cfg_clk``  byte address, bits [1:0] ignored
``reg_wdata``         in   32     ``cfg_clk``  write data
``reg_ack``           out  1      ``cfg_clk``  one-cycle acknowledge                  0
``reg_rdata``         out  32     ``cfg_clk``  read data with ``reg_ack``, else 0     0
``key_valid``         out  4      ``clk``      key valid, bit b for bank b            0
``key_ready``         in   4      ``clk``      key ready, bit b for bank b
``key_data``          out  256    ``clk``      bank b in bits [64b+63:64b]
                                               (section 2.2)
``color_in_valid``    in   1      ``clk``      color word valid
``color_in_data``     in   256    ``clk``      color word
``color_out_valid``   out  1      ``clk``      ``color_in_valid`` two cycles later    passes
``color_out_data``    out  256    ``clk``      ``color_in_data`` two cycles later     passes
``scan_en``           in   1                   scan enable, 0 in ``func``
``scan_in``           in   17                  chain inputs
``scan_out``          out  17                  chain outputs
====================  ===  =====  ===========  =====================================  ========

2. Data formats
===============

2.1 Gaussian
------------

``gin_data`` holds one Gaussian in the fields of the following table. The
floating-point fields are IEEE FP32. A subnormal value is read as zero, and an
infinity or NaN culls the Gaussian.

=========  ============  ==========================================
Bits       Field         Format
=========  ============  ==========================================
[31:0]     x             view-space mean, FP32
[63:32]    y             FP32
[95:64]    z             FP32, depth along the view axis
[127:96]   sxx           3D covariance, FP32
[159:128]  sxy           FP32
[191:160]  sxz           FP32
[223:192]  syy           FP32
[255:224]  syz           FP32
[287:256]  szz           FP32
[295:288]  opacity       unsigned 8-bit, 255 is fully opaque
[319:296]  index         unsigned 24-bit, copied into every key
=========  ============  ==========================================

2.2 Key
-------

Each bank's ``key_data`` carries one key in the fields of the following
table.

=========  ================  ==============================================
Bits       Field             Format
=========  ================  ==============================================
[63:56]    tile row          screen tile row r, pixel y in [16r, 16r + 16)
[55:48]    tile column       screen tile column k, pixel x in [16k, 16k + 16)
[47:24]    depth             z rounded to FP24 (sign, 8-bit exponent,
                             15-bit fraction), never negative
[23:0]     index             ``gin_data[319:296]``
=========  ================  ==============================================

The keys that a Gaussian yields, and the culls, are defined in the
Lancelet-PCU specification, sections 3 and 4.

3. Gaussian input
=================

A Gaussian is transferred at a rising ``clk`` edge at which ``gin_valid`` and
``gin_ready`` are both 1. ``gin_ready`` is a register and does not depend on
``gin_valid`` in the same cycle. The source may raise and lower ``gin_valid``
and change ``gin_data`` in any cycle, and need not hold a Gaussian that has not
been taken.

``gin_ready`` is 1 when the input register is free. It is 0 during a core
reset, after a core reset until the core has applied a configuration
(section 6.3), while the core waits to apply a committed configuration, and
while the input register holds a Gaussian that the projection unit has not
taken. The projection unit takes a Gaussian from the input register only on
a 10-cycle beat, so transfers at the port are at least 10 cycles apart. The
sustained rate is one Gaussian every 10 cycles while each box spans at
most ten windows and yields at most 40 keys, with every key port ready. The
workload run measures it as ``FIGURE gaussian_interval_cycles N``, the number
of cycles between the first and the last Gaussian taken, divided by one less
than their count.

A culled Gaussian yields no key. Every other Gaussian yields one key for each
screen tile that it hits.

4. Key ports
============

Bank b transfers a key at a rising ``clk`` edge at which ``key_valid[b]`` and
``key_ready[b]`` are both 1. ``key_valid[b]`` and ``key_data`` of bank b come
from a register and stay unchanged until the key is taken. ``key_ready`` can
change in any cycle, can depend on ``key_valid`` in the same cycle and can be
held at 0 for any time.

The order of keys is free. Keys of one Gaussian, and of different Gaussians,
can appear in any order across the banks and within a bank, and any key can
appear on any bank. The specified result is the set of keys per Gaussian
index. Every key of that set appears exactly once on exactly one bank, and no
other key appears.

A bank held not ready loses no key. Its buffer fills, the other banks carry
the keys, and when they cannot keep up the block stops taking Gaussians until
keys are taken again.

5. Color bus
============

``color_out_valid`` and ``color_out_data`` are ``color_in_valid`` and
``color_in_data`` delayed by exactly two ``clk`` cycles. The bus has no ready.
Neither reset, the stall, a configuration transfer nor the register port
affects it, so no word is dropped or repeated during a reset. The two stages
are not reset, so after power-up the outputs are unknown until two cycles
after the inputs are driven.

6. Register port
================

6.1 Protocol
------------

The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable and holds them until it sees ``reg_ack`` = 1. It may raise the next
request in the cycle after the acknowledge. The port acknowledges an ordinary
access at the first ``cfg_clk`` edge at which it sees ``reg_req`` = 1 and
``reg_ack`` = 0, so ``reg_ack`` is a one-cycle pulse and back-to-back accesses
take two cycles each. A write takes effect at that edge. A read returns its
data on ``reg_rdata`` in the cycle of ``reg_ack``, taken from the registers as
they were before that edge, and ``reg_rdata`` is 0 in every other cycle and
for a write. The timing is shown in the following table (values in each
cycle, which follows the ``cfg_clk`` edge of the same number).

=====  ===========  ==========  ===========  ==============================
Cycle  ``reg_req``  Request     ``reg_ack``  ``reg_rdata``
=====  ===========  ==========  ===========  ==============================
0      1            A           0            0
1      1            A           1            read data of A, or 0
2      1            B           0            0
3      1            B           1            read data of B, or 0
4      0                        0            0
=====  ===========  ==========  ===========  ==============================

A write to COMMIT is acknowledged at the first edge at which the port sees
the request and the previous configuration transfer has finished. That ack
can come many cycles later (section 6.3).

6.2 Register map
----------------

The registers are listed in the following table. Addresses not listed read 0
and ignore writes, and both are acknowledged. A write to a read-only register
is acknowledged and ignored.

=======  ===========  ======  ==============  ==============================================
Address  Name         Access  Reset           Function
=======  ===========  ======  ==============  ==============================================
0x0000   ID           RO      0x50435501      block identifier
0x0004   STATUS       RO      0x00000001      bit 0 is 1 while a configuration transfer is
                                              in progress, other bits read 0
0x0008   COMMIT       WO                      a write of any value starts a transfer of the
                                              shadow registers, reads 0
0x0010   FX           RW      0x44480000      focal length x in pixels, FP32 (800.0)
0x0014   FY           RW      0x44480000      focal length y, FP32 (800.0)
0x0018   CX           RW      0x44700000      principal point x, FP32 (960.0)
0x001C   CY           RW      0x44070000      principal point y, FP32 (540.0)
0x0020   NEAR         RW      0x3E4CCCCD      near plane, FP32 (0.2), must not be negative
0x0024   SCREEN       RW      0x04380780      [12:0] width and [28:16] height in pixels,
                                              other bits read 0 (1920 x 1080)
0x0028   RANGE_CULLS  RO      0x00000000      range culls since the core reset, saturating
                                              at 2^32 - 1
=======  ===========  ======  ==============  ==============================================

FX to SCREEN are shadow registers. A read returns the value written, not the
configuration in use. A width or height of 0 culls every Gaussian, and a value
above 4096 acts as 4096. STATUS reads 1 from the end of a register-port reset
until the transfer of the reset values has finished.

6.3 Configuration in use
------------------------

A COMMIT copies the shadow registers, at the edge of its acknowledge, into a
transfer register, and the core applies that set as a whole. The core applies
it only when no Gaussian is inside the projection unit or waiting for the
sequencer, and holds ``gin_ready`` at 0 while it waits. The apply takes place
at an edge where ``gin_ready`` is 0, so no Gaussian is taken at that edge.
The outcome at the ports is the following.

* Every Gaussian is projected with one configuration, never a mix.
* In the order in which Gaussians are taken, those taken before the apply use
  the previous configuration and those taken after it use the new one. The
  apply lies after the COMMIT's acknowledge and before the first read of
  STATUS that returns bit 0 = 0 after it.
* Keys of Gaussians taken before the apply can still come out after it.
* After a core reset the core applies the configuration of the last
  acknowledged COMMIT (or the reset values if there was none since the last
  register-port reset), and ``gin_ready`` stays 0 until it has done so.
* After a register-port reset the core applies the reset values, also when a
  register is written before they are applied. Until then it keeps its
  previous configuration, or applies the one of a COMMIT that the reset
  interrupted. This holds also when ``clk`` is stopped during the reset, and
  the transfer of the reset values then starts only after ``clk`` runs again.
* After both resets asserted together the first configuration that the core
  applies is the reset values.

6.4 Range culls
---------------

A Gaussian whose projected mean, rounded to 1/16 pixel, lies outside -32,768
to 32,767.9375 pixels in x or y is culled and counted in RANGE_CULLS, unless
an earlier cull (such as the screen cull) removes it first.
The count crosses to the ``cfg_clk`` domain continuously, and a read returns
a count that is at most 20 ``cfg_clk`` cycles old. A read acknowledged at the
edge at which a new count arrives already returns that count. A Gaussian is
counted when it leaves the projection unit, and a COMMIT can serve as a
barrier for that. After the last Gaussian of a sequence has been taken, a
write to COMMIT, a read of STATUS that returns bit 0 = 0 and a wait of 20
``cfg_clk`` cycles ensure that a read of RANGE_CULLS includes every Gaussian
of the sequence. A COMMIT with the shadow unchanged leaves the configuration
as it is.

A core reset sets the count to 0, and a read shows the new count within 20
``cfg_clk`` cycles after the reset ends, or after ``cfg_clk`` restarts if it
was stopped during the reset. Until then a read returns a count from before
the reset. A register-port reset makes the register read 0 until the next
count arrives, within the same time.

7. Resets
=========

``rst_n`` must be low for at least 24 ``clk`` cycles and ``cfg_rst_n`` for at
least 8 ``cfg_clk`` cycles, with the clock running. Both must be asserted at
power-up. When both resets start together, the core reset must outlast the
register-port reset's synchronizer (two ``cfg_clk`` edges) and the core's
request synchronizer (two ``clk`` edges), or the core can apply a stale
transfer register after it leaves reset. Each reset is synchronized by two
flops, so it takes effect two edges after it is first sampled, and ends two
edges after it is first sampled high. The following table gives the timing at
the ports, where edge k is the first edge of the reset's own clock that
samples the reset low and edge m the first that samples it high.

======================================  =========================================================
Event                                   Behaviour at the ports
======================================  =========================================================
``rst_n``, edges k to k+2               A Gaussian taken at these edges is discarded. A key taken
                                        at these edges is delivered.
``rst_n``, from edge k+2                ``gin_ready`` and ``key_valid`` are loaded with 0. Every
                                        Gaussian and key inside the block is discarded.
``rst_n``, from edge m+2                ``key_valid`` stays 0 until new keys exist. ``gin_ready``
                                        rises only after the configuration is applied
                                        (section 6.3).
``cfg_rst_n``, edges k and k+1          A request can still be acknowledged. A write acknowledged
                                        here is overwritten by the reset values.
``cfg_rst_n``, from edge k+2            ``reg_ack`` is loaded with 0 and requests are not served.
                                        The shadow registers return to their reset values.
``cfg_rst_n``, from edge m+2            A request held from the reset is acknowledged at edge
                                        m+2. A COMMIT waits for the reset-value transfer.
======================================  =========================================================

``gin_ready``, ``key_valid`` and ``reg_ack`` therefore read 0 at every edge
of their clock from the fourth edge that samples the reset low (k+3) to the
third edge that samples it high (m+2). Edge m+2 is the first that can load
them with 1 again.
In silicon the first synchronizer flop can resolve late, which moves each of
these edges by one. A reset of one domain leaves the other domain's state as
it is. The register port serves accesses during a core reset, and the core
goes on taking Gaussians and delivering keys during a register-port reset.

8. Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is given
in the following table.

+------------------------------------+--------------------------------------------------------------+
| Case                               | Outcome                                                      |
+====================================+==============================================================+
| Keys of one or several Gaussians   | Order and bank are free. Each expected key appears exactly   |
| at the key ports                   | once on exactly one bank.                                    |
+------------------------------------+--------------------------------------------------------------+
| A write and a COMMIT               | The port serves one request at a time, in order. A write     |
|                                    | acknowledged before the COMMIT is raised is in that commit.  |
|                                    | A write after the COMMIT's acknowledge goes into the shadow  |
|                                    | only and into the next commit, even while the transfer runs. |
+------------------------------------+--------------------------------------------------------------+
| A COMMIT while a transfer is in    | The acknowledge waits until the previous transfer (a commit, |
| progress                           | the reset-value transfer or one the core requested after its |
|                                    | reset) has finished, and the shadow is copied only then. The |
|                                    | master can send nothing else meanwhile. The wait lasts as    |
|                                    | long as the core is held in reset or cannot empty its        |
|                                    | projection unit, for example while every key bank is held    |
|                                    | not ready.                                                   |
+------------------------------------+--------------------------------------------------------------+
| Two COMMITs with no write between  | Two transfers of the same values. The configuration does not |
|                                    | change, and ``gin_ready`` pauses during each apply.          |
+------------------------------------+--------------------------------------------------------------+
| A register access during a core    | Served as usual. The core asks for the configuration from    |
| reset                              | the start of its reset, so a transfer of the last committed  |
|                                    | configuration starts during the reset and STATUS reads 1. A  |
|                                    | COMMIT raised then waits until the core has left reset and   |
|                                    | applied that configuration. RANGE_CULLS reads the last count |
|                                    | received.                                                    |
+------------------------------------+--------------------------------------------------------------+
| Gaussian traffic during a          | ``gin_ready`` is 0 from the edge after the core sees the     |
| configuration apply                | transfer until the apply, and no Gaussian is taken at the    |
|                                    | apply edge. The switch follows section 6.3.                  |
+------------------------------------+--------------------------------------------------------------+
| ``rst_n`` alone during a transfer  | The core ends with the configuration of the last             |
|                                    | acknowledged COMMIT, at any step of the transfer.            |
+------------------------------------+--------------------------------------------------------------+
| ``cfg_rst_n`` alone during a       | The core ends with the reset values. Between the reset and   |
| transfer                           | their apply it uses its previous configuration or the        |
|                                    | interrupted COMMIT's, each whole, at any step.               |
+------------------------------------+--------------------------------------------------------------+
| A key taken at the edge that       | Delivered. The key leaves the buffer at that edge.           |
| resets the port buffers            |                                                              |
+------------------------------------+--------------------------------------------------------------+

9. Scan
=======

In ``shift`` mode both clocks run at 100 MHz and ``scan_en`` is 1. Chain k
(0 to 11) runs from ``scan_in[k]`` through the top's own ``clk`` flops of
share k and then tile k to ``scan_out[k]``. Chains 12 to 15 hold only the
top's ``clk`` flops of their shares, and chain 16 holds the ``cfg_clk``
flops. In ``func`` mode ``scan_en`` must be 0. The chains are inserted by the
flow. In the RTL ``scan_out[k]`` is tile k's ``scan_out`` (0) for k = 0 to 11,
and the other ``scan_out`` bits are 0.

10. Tile ports
==============

``pcu_tile`` is hardened and has no parameters. Its ports are listed in the
following table.

===============  ===  =====  ==================================================================
Port             Dir  Width  Function
===============  ===  =====  ==================================================================
``clk``          in   1      core clock
``rst_n``        in   1      synchronous reset from the top, registered once more in the tile
``tile_pos``     in   4      [1:0] window column i, [3:2] window row j, tied at the top
``bc_valid``     in   1      broadcast word valid
``bc_data``      in   198    broadcast word (Lancelet-PCU specification, section 2.2)
``stall``        in   1      global stall
``hit``          out  1      register, 1 for one cycle after each edge that pushed a key
``queue_full``   out  1      register, 1 while fewer than 3 queue entries are free
``key_data``     out  64     register, the queue head
``key_pop``      in   1      pops the queue head at this edge
``scan_en``      in   1      scan enable, also the test enable of the clock gates
``scan_in``      in   1      chain input
``scan_out``     out  1      chain output, tied to 0 in the RTL and stitched by the flow
===============  ===  =====  ==================================================================

Tile k of the top (k = 0 to 11) has ``tile_pos`` = k, so i = k mod 4 and
j = k div 4. The tile captures ``bc_valid`` and ``bc_data`` at every edge at
which ``stall`` was 0 and holds them otherwise. A captured valid window passes
through a pipeline of nine registered stages, every one of which advances only
at edges where ``stall`` was 0. With no stall in between, a window captured
at edge e pushes its key into the twelve-entry queue at edge e+9 if the tile
test hits. ``hit`` is loaded at every edge with (this edge pushes a key), and
``queue_full`` with (free entries after this edge's push and pop < 3).
``key_data`` is the oldest key and is valid while the queue is not empty. The
top asserts ``key_pop`` only for a non-empty queue, and the head register then
reloads at that edge from the next key. The tile has no ``key_valid`` output,
because the top's mask FIFO records which queues hold keys.
