==============================
Lancelet-PCU integration notes
==============================

1. Block
========

``pcu_top`` is a hardened block of 433.296 x 300.24 um in ASAP7, built for
1.0 GHz at SS (0.63 V, 100 C). It holds 12 instances of the hardened tile
``pcu_tile`` and about 458,000 cells in all (32,738 per routed tile and
about 65,000 in the routed top).
Signals route on M1 to M7, and M8 and M9 carry power only. The pins are
placed by side as in the following table.

=======  ===============================================================  ======================
Edge     Pins                                                             Layers
=======  ===============================================================  ======================
West     ``clk`` (middle), ``cfg_clk``, ``rst_n``,                        M4, M6
         ``cfg_rst_n``, ``gin_*``, ``reg_*``, ``scan_*``
East     ``key_*`` (middle third of the edge)                             M4, M6
North    ``color_in_*``, in bit order                                     M5, M7
South    ``color_out_*``, in the same bit order                           M5, M7
=======  ===============================================================  ======================

The port behaviour is specified in the Lancelet-PCU interface specification.
These notes give what the chip must provide around the block.

2. Clocks and resets
====================

The clocks are given in the following table.

===========  ============  ============  =============  ==================
Clock        ``func``      ``shift``     Uncertainty    Relationship
===========  ============  ============  =============  ==================
``clk``      1.0 ns        10 ns         30 ps setup,   core clock
                                         10 ps hold
``cfg_clk``  5.0 ns        10 ns         150 ps setup,  asynchronous to
                                         10 ps hold     ``clk``
===========  ============  ============  =============  ==================

The ``clk`` tree inside the block is an H-tree from the west pin with an
insertion delay of at most 595 ps (440 ps planned) and at most 100 ps of skew
across the top and the tiles. The block has no generated clocks. Every
crossing between the clocks is a two-flop synchronizer or held data of a
four-phase handshake, and the held data is bounded by a maximum datapath
delay of the faster clock's period (1.0 ns in ``func``, 10 ns in ``shift``)
with no hold check.

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low, and each is
synchronized inside the block. ``rst_n`` must be low for at least 24 ``clk``
cycles and ``cfg_rst_n`` for at least 8 ``cfg_clk`` cycles, each with its
clock running. The longer core reset lets the core see the configuration
request fall when both resets start together. Both must be asserted at
power-up.
Afterwards either can be asserted alone at any time, and the block keeps the
other domain's state, also when the other clock is stopped during the reset.
The reset inputs are bounded by a maximum delay to their synchronizers with no
hold check.

3. Port timing budgets
======================

The functional budgets at the top's ports are listed in the following table.
Each is the time that the logic outside the block takes, counted from the
mean clock arrival at the block's port registers. The block's port registers
of each interface are balanced within 50 ps of that mean. Every input is
modelled as driven by BUFx4_ASAP7_75t_R and every output as loaded with 5 fF.
The minimum input and output delays are 0.

===================  =====  =============  ============  =============
Ports                Edge   Clock          Input delay   Output delay
===================  =====  =============  ============  =============
``gin_*``            west   ``clk``        400 ps        400 ps
``reg_*``            west   ``cfg_clk``    2.0 ns        2.0 ns
``key_*``            east   ``clk``        450 ps        450 ps
``color_in_*``       north  ``clk``        550 ps
``color_out_*``      south  ``clk``                      550 ps
``scan_*``           west   both           2.0 ns        2.0 ns
                            (``shift``)
===================  =====  =============  ============  =============

4. Hardened tile
================

``pcu_tile`` is 82.08 x 82.08 um and is placed 12 times in R0, in a 4 x 3
array at a pitch of 93.744 um horizontally and 92.88 um vertically, with
channels of 11.664 um between the columns and 10.8 um between the rows. It
is instantiated without parameters, and its position in the window comes from
the ``tile_pos`` pins, tied at the top. It uses M1 to M5 and blocks them over
its whole outline. Its supply pins
are its M5 straps (0.12 um wide, one VDD and VSS pair every 5.4 um), which the
top's M6 straps cross and connect to. Its signal pins are on M4, at the west
edge for the broadcast, stall, reset and ``tile_pos`` and at the east edge for
the flags, the key data and the pop. The clock and scan pins are on M5 at the
south edge, the clock at its centre (Lancelet-PCU specification, section
11.1).

The tile is signed off alone with the port budgets of the following table.
Each cross-boundary path has 830 ps of the 1,000 ps period once uncertainty
(30 ps), derate on the unshared clock paths (40 ps) and skew (100 ps) are
taken out, and the budgets split it between the levels. A tile input delay is
therefore 970 ps less the tile's share, and an output delay alike.

==================================  =========  ===========  =================
Ports                               Direction  Tile share   Delay at the pin
==================================  =========  ===========  =================
``bc_valid``, ``bc_data``           in         250 ps       720 ps
``stall``                           in         400 ps       570 ps
``key_pop``                         in         300 ps       670 ps
``rst_n``, ``tile_pos``             in         250 ps       720 ps
``hit``, ``queue_full``             out        250 ps       720 ps
``key_data``                        out        250 ps       720 ps
``scan_*``                          both       (``shift``)  2.0 ns
==================================  =========  ===========  =================

The tile's stall share includes the setup of its clock gate enables. The
capture register and the output flags are registers at the pins. The tile's
own clock tree is planned at 180 ps from the clock pin to the flops with 30
ps of skew, and its Liberty view carries that latency so that the top's flops
can be balanced to it. The Liberty views are written from an SDC without a
driving cell on the clock port, in a session with one corner each, because a
driving cell would be counted into every arc (about 25 ps on ASAP7) and
several corners in one session give every view the slow clock-to-output.
The view's setup and hold constraints at an input do not depend on the
slew. They are taken with the BUFx4 driver of the tile's constraints, so
each input pin of a view carries a slew limit of 100 ps. At SS an edge of
100 ps costs the tile's input paths up to 19.8 ps of setup slack against
that driver (53.6 ps at the cells' limit of 320 ps), and the worst of them
still meets its budget.

Timing at the top uses the tile's Liberty, so it leaves out the paths inside
the tiles. A flat timing run of the top and every tile instance, with each
level's netlist and parasitics, covers the stall, broadcast, flag, pop and key
paths at SS and FF.

5. Power
========

The block has one supply (VDD, VSS) and no power ring. M8 (horizontal) and M9
(vertical) straps of 1.6 um alternate VDD and VSS every 25 um, 50 um per
rail, and run to the die edges. The chip must feed the M9 straps at bump
sites on that grid, one site per rail every 50 um in each direction with VDD
and VSS offset by 25 um. M7 and M6 straps carry the supply down to the top's
cells and onto the tiles' M5 straps.

The static IR drop limit of 3% per rail is shared out as 2.25% for the top and
0.75% for the tile (14.2 mV and 4.7 mV at 0.63 V), measured from the bump
sites. A chip grid that drops more above the bump sites takes that from the
chip's own budget.

6. Scan
=======

Every flop of the block is on a scan chain. The clock gates take their test
enable from ``scan_en``, and the block has 17 chains. Chain k (0 to 11) runs from ``scan_in[k]`` through the top's
own ``clk`` flops of share k and then through tile k to ``scan_out[k]``.
Chains 12 to 15 hold only the top's ``clk`` flops of their shares, and chain
16 holds the ``cfg_clk`` flops. Every chain holds flops of one clock
only, so no lockup latches are needed at the block's boundary. In ``shift``
both clocks run at 100 MHz and ``scan_en`` is 1, and in ``func`` ``scan_en``
must be held at 0. The two color stages are scan flops of the ``clk`` chains,
so ``color_out_*`` shows shift data while ``scan_en`` is 1. The chain lengths
are reported by the scan insertion. Chains 0 to 11 hold about 4,000 flops, of
which 3,515 are in the tile, chains 12 to 15 about 500 and chain 16 about 460.

7. Neighbours
=============

7.1 View transform unit
-----------------------

The source drives ``gin_valid`` and ``gin_data`` from registers within the
400 ps budget. It need not hold a Gaussian that was not taken, because
``gin_ready`` is a register that does not depend on ``gin_valid``.
``gin_ready`` stays 0 after a core reset until a configuration has been
applied. It rises at most 2 ``cfg_clk`` cycles after the core reset ends,
when ``cfg_clk`` has run through the reset and the register port is out of
reset.

7.2 Tile sorter
---------------

The sorter takes keys on four independent banks, and any key can arrive on
any bank in any order. ``key_ready`` is best driven from a register. The
protocol allows ``key_ready`` to depend on ``key_valid`` in the same cycle,
but such a path must fit in one cycle together with both 450 ps budgets. A
bank may be held not ready for any time without a key being lost. The
sustained rate of one Gaussian per 10 cycles needs all four banks ready. With
every bank held not ready the block stops taking Gaussians, and a COMMIT's
acknowledge can then wait until keys flow again.

7.3 Color bus
-------------

The shading unit drives ``color_in_valid`` and ``color_in_data`` within the
550 ps input budget, and the rasterizer has 550 ps from the ``color_out_*``
pins to its flops. The delay through the block is exactly two ``clk`` cycles.
The bus has no reset, no stall and no ready, so it passes words during either
reset and during configuration transfers.

7.4 Register master
-------------------

The master runs on ``cfg_clk`` within the 2.0 ns budget and holds each request
until ``reg_ack``. An ordinary access takes two cycles. A COMMIT's
acknowledge waits until the previous configuration transfer has finished,
which needs ``clk`` running and the core out of reset.

8. Hand-off views
=================

The Makefile builds the views of the following table from the routed
databases. None of them is kept in the repository.

=====================  ==========  ==============================================
View                   Level       Content
=====================  ==========  ==============================================
LEF abstract           tile, top   outline, pins, M1 to M5 (tile) or M1 to M9
                                   (top) obstructions, supply pins
Liberty                tile, top   timing model at SS, TT and FF, one file each
GDS                    tile, top   layout, the top with the tile's GDS merged
Verilog netlist        tile, top   scan-inserted netlist after routing
SPEF                   tile, top   extracted parasitics at SS and at FF
SDC                    tile, top   ``func`` and ``shift`` constraints
Flat timing report     top         stall, broadcast, flag, pop and key paths
                                   across every tile instance, at SS and FF
Clocked registers      tile, top   registers with and without a clock edge and
                                   the scan flops' SE value, for each mode
=====================  ==========  ==============================================

Each SDC is the level's constraints as read on its routed database, with every
name resolved. In ``shift`` it holds ``scan_en`` at 1 on the port and the
clock gates' SE pins at 0, so that OpenSTA and OpenROAD pass the clock to the
registers behind the gates (Lancelet-PCU specification, section 10). Chip
constraints that hold ``scan_en`` at 1 must treat the block's clock gates in
the same way. The top's SDC names only the top's own clock gates, because the
tiles are macros in its database, so a flat analysis with the tiles' netlists
must also hold the tiles' clock gate SE pins at 0. The hand-off reads each
level's netlist and SDC in OpenSTA, the top with the tile's Liberty view, and
fails when a register gets no active clock edge or a scan flop's SE is not at
1 in ``shift`` and at 0 in ``func``.
