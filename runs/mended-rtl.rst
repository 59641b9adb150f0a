==========================================
Layout of the mended RTL, T4, S12 to R13
==========================================

Three RTL changes followed failing testbench runs after the freeze
(specification, section 15): the reset-value transfer loads the reset
constants, the tile queue holds 12 keys and flags full at 10, and the
status crossing drains its request after a core reset, with the first
request synchronizer flop cleared by ``rst_n``. The tile and the top are
therefore laid out again from an empty build folder, with the flow of this
commit. The top's earlier results (ECO round E11, sign-off run S11) are of
the RTL before these changes.

Tile, T4
========

The deeper queue adds 258 flops and four clock gates to the tile. The
floorplan script sized the outline one step larger::

  [INFO FLW-0903] Cell area 4095.9 um2, tile 84.24 um square, 58.1% utilization.

The 82.08 um tile of T3 had 3,952.9 um^2. The tile routed in 10 detailed
routing iterations (25 minutes on 8 threads, 11.4 GB) to no violations.

The ECO round stopped twice before it ran. ``eco.tcl`` reported the port
reference of ``cfg_clk``, which the tile does not have::

  [ERROR STA-0138] clock arg 'cfg_clk' clock not found.

It now reports every clock of the constraints. The design repair then
stopped on the one net that the slew pass had taken off::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place1252/Y'
  and net 'net1250' at grid (61275, 47025): found route to 1 pins, expected 4

The round now goes on without the design repair when it stops
(FLW-0916). The routed tile already met timing at both corners, so the
round changed no cell and routed the one net again::

  before  slow  setup WNS    11.7 ps  TNS       0.0 ps  hold WNS    21.7 ps
  before  fast  setup WNS   103.2 ps  TNS       0.0 ps  hold WNS     5.4 ps
  [INFO FLW-0930] First pass: ECO changed 0 cells and unrouted 1 nets.

A clean ``make tile-views`` asked the flow for the file
``6_final.odb``, which has no rule there, and stopped. The view source is
now built by its stage target.

.. image:: pcu_tile_t4.png

Tile sign-off, S12 and S13
==========================

S12, the full run on T4, passed 26 groups and failed only ``record``,
whose figures were those of T3 (14,234 timed endpoints against 13,194).
S13 is the same run with ``--record``::

  SIGNOFF PASS pcu_tile: 26 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults, record

The following table compares the recorded figures. The third exception is
the shift constraints' case analysis on the clock gates' SE pins.

==================  ==============  ==============
Figure              T3 (S3)         T4 (S13)
==================  ==============  ==============
Setup, SS           +10.1 ps        +10.2 ps
Hold, FF            +5.5 ps         +5.4 ps
Synthesized cells   28,166          29,025
Die                 82.08 um        84.24 um
Cell area           4,343 um^2      4,498 um^2
Timed endpoints     13,194          14,234
Exceptions          2               3
==================  ==============  ==============

Top, P6 and C6
==============

The top was synthesized and placed first with the views of the tile's
clock-tree stage, then again from synthesis once the routed tile's views
were written (the flow rebuilds a stage whose inputs are newer). The die is
432.86 x 300.24 um with the larger tile::

  [INFO FLW-0905] Array of 4 x 3 tiles at 95.90 x 95.04 um, die 432.86 x 300.24 um.

The bump sites were written again for it (``make top-bumps``). The first
placement (tile views of the clock-tree stage) read -76.1 ps at SS, on the
projection unit's beat counter before the flow's repair::

  cells 49968  area 6935.5 um2  core 129729.3 um2  utilization 5.3%
  slow  setup WNS    -76.1 ps  TNS    -1170.9 ps   hold WNS     5.7 ps
  fast  setup WNS    257.2 ps  TNS        0.0 ps   hold WNS    -2.5 ps

In the first clock-tree stage the hold repair reached its buffer budget
and ended the stage::

  [INFO RSZ-0032] Inserted 12765 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.

``cts.tcl`` now lets the stage go on (FLW-0917), since the hold chains at
global routing take what is left; the report of that tree read hold
+5.3 ps at FF. The tile pins arrive later than on C5, with the H-tree
spanning the larger array::

  [INFO FLW-0944] Clock arrival tile pins   12 pins  min 295.1  mean 319.7  max 332.1 ps
  [INFO FLW-0944] Clock arrival top registers 8090 pins  min 540.9  mean 556.7  max 578.9 ps

C5 had 284.1 to 297.1 ps at the tile pins. The worst setup path after the
tree (first tree, -93.7 ps at SS) runs from ``u_project.beat[0]`` in the
west strip to the enable of ``clone_1_u_project.u_phase60.u_gate.u_icg``,
one of the six clock-gate copies that the tree builder hangs on chains of
their own from the root. Its clock arrives at 492.3 ps against the beat
register's 596.9 ps, and the enable crosses the die through three long
repeater stages (156 ps, 157 ps and 174 ps)::

  596.9  u_project.beat[0]$_SDFFE_PN0P_/CLK
  856.7  place20189/Y (BUFx16f_ASAP7_75t_SL)
  1013.9 place20187/Y (BUFx12f_ASAP7_75t_SL)
  1479.9 rebuffer21791/Y (BUFx12f_ASAP7_75t_SL)
  1508.7 clone_1_u_project.u_phase60.u_gate.u_icg/ENA   slack -93.7

Top, R11
========

R11 routed C6 globally with no overflow (1,033,517 um). The setup repair
ended at -125.0 ps on the same clock-gate copy, and the second clock
balance and the hold chains (3,512 delay buffers on 2,384 endpoints) left::

  worst slack min -1.77
  worst slack max -67.40

On the router's estimate the tile pins now spread over 54 ps and arrive up
to 370.9 ps, so the tiles' latest registers would lie near 636 ps against
the clock-level limit of 595 ps::

  [INFO FLW-0944] Clock arrival tile pins     12 pins  min 316.5  mean 353.7  max 370.9 ps (global-route estimate)
  [INFO FLW-0944] Clock arrival top, after  8115 pins  min 556.3  mean 589.0  max 651.3 ps (global-route estimate)

R9 had 312.9 to 342.7 ps at the tile pins. The E11 round's SLVT H-tree
buffers (``PCU_ECO_CLOCK_VT``) are not applied before the ECO.

Chains after global placement, P7 to R12
========================================

The copies come from the scan chains. The chains were stitched after the
first placement, before the main global placement, and each chain's
shares of flops in the west and east strips joined there: the two flops of
each such link were drawn towards each other, about 30 of the projection
unit's and the queue's flops ended in the east strip, ``u_project.beat[0]``
among them (x = 419 um), and the tree builder copied the clock gates of
the registers there. ``u_queue.entry[157]`` drove the scan input of
``u_crossbar.g_port[1].u_buffer.key_data[4]``, and ``u_project.beat[0]``
that of ``u_crossbar.g_port[2].u_buffer.g_store[1].stored[4]``.

The chains are now stitched after the main global placement
(``flow/pcu_top/chains.tcl``, the flow's POST_GLOBAL_PLACE hook), so that
they move no flop. Run in a flow variant from the same floorplan, the clock
tree stage made no copy and its repair met setup::

  [INFO FLW-0950] 0 copies of clock gates moved to chains of their own from the root.
      final | ... |    0.132 | ... | u_crossbar.u_mask_fifo.candidate\[27\]$_SDFF_PN0_/D
  [INFO RSZ-0032] Inserted 7168 hold buffers.

The following table compares the two placements' stages (flow reports,
SS setup and FF hold).

=====================  =========================  ========================
Stage                  Chains before (P6 to R11)  Chains after (P7 to R12)
=====================  =========================  ========================
3_place setup          -76.1 ps (beat counter)    -78.1 ps (mask FIFO)
Clock-gate copies      6                          0
4_cts setup, hold      -93.7 ps, +5.3 ps          -8.8 ps, +6.0 ps
Hold buffers at CTS    12,765 (budget reached)    7,168
5_1_grt setup, hold    -67.4 ps, -1.8 ps          -35.2 ps, +1.4 ps
Hold delay buffers     3,512 on 2,384 pins        2,304 on 1,605 pins
Top cells after CTS    64,733                     62,744
=====================  =========================  ========================

R12 left -31.2 ps after its setup repair on ``scan_out[3]``. Its global
routing has no overflow and uses 17.2% of the resources (R11: 18.5%), with 966,488 um of wire.

The clock tree is the next problem. On the router's estimate the tile pins
of R12 arrive at 316.2 to 412.0 ps (mean 357.3)::

  [INFO FLW-0944] Clock arrival tile pins   12 pins  min 316.2  mean 357.3  max 412.0 ps (global-route estimate)
  [INFO FLW-0944] Clock arrival top, after  8115 pins  min 580.8  mean 600.9  max 643.8 ps (global-route estimate)

With the tile's own tree of about 265 ps to its latest register, that is
far over the clock-level insertion limit of 595 ps. The route guides show
the cause: ``pcu_clk_level1_15_n``, the east level-1 net that also feeds
the east taps' root, is guided over 254 um for a box of 19 x 139 um, on M1
to M7 (R11: 127 um, on a box of 7 x 96 um), and R11's
``pcu_clk_level2_19_n`` over 199 um for 96 um. The H-tree's nets have no
layer range of their own and run round the tiles (M1 to M5) on the lower
layers. The next step is to keep the H-tree on M6 and M7 over the tiles
and to take the H-tree and trunk buffers to SLVT in the clock tree stage,
as round E11 did on the routed database, before detailed routing.

P7 to R12 ran in the flow variant ``chains`` of the same floorplan, whose
results were then copied over those of P6 to R11.

.. image:: pcu_top_c7.png

H-tree on M6 and M7, R13
========================

R13 routes C7 globally again with the H-tree's nets on M6 and M7
(``flow/pcu_top/htree_layers.tcl``, in the global-routing stage and in the
global routing before detailed routing). The router gives its clock layer
range to nets of the CLOCK type, so while it runs the taps' and leaves'
nets are typed SIGNAL, and the clock range is M6 to M7::

  [INFO FLW-0918] 18 H-tree nets routed on M6-M7; 1442 other clock nets routed as signals.
  [INFO FLW-0944] Clock arrival tile pins     12 pins  min 290.3  mean 315.9  max 329.3 ps (global-route estimate)
  [INFO FLW-0944] Clock arrival top, after  8115 pins  min 539.6  mean 559.5  max 585.3 ps (global-route estimate)
  worst slack min 8.64
  worst slack max -21.85

The east level-1 net is now guided over 115.7 um (R12: 254.2 um). The
following table compares the two global routings.

======================  ==================  ==================
Figure                  R12                 R13
======================  ==================  ==================
Tile pins (estimate)    316.2 to 412.0 ps   290.3 to 329.3 ps
Top registers           580.8 to 643.8 ps   539.6 to 585.3 ps
Setup, SS               -35.2 ps            -21.9 ps
Hold, FF                +1.4 ps             +8.6 ps
Hold delay buffers      2,304               1,813
Wire length             966,488 um          974,674 um
======================  ==================  ==================

With the tile's own tree of about 265 ps, the tiles' latest registers come
to about 594 ps against the limit of 595 ps, before the H-tree's buffers
go to SLVT in the ECO round.

Detailed routing of R13
=======================

Before detailed routing, 26 signal pins moved clear of the supply straps,
the design was routed globally again (the H-tree again on M6 and M7) and
setup was repaired on it (``drt_pre.tcl``)::

  PCU-PIN: 26 pins moved clear of the supply straps
  PCU-DRT: before repair
  worst slack max -224.47
  PCU-DRT: after repair
  worst slack max -9.38
  worst slack min -4.95

Detailed routing (14 threads) reached no violations in 9 iterations
(22,895, 5,409, 4,760, 334, 39, 11, 11, 1, 0) in 1 h 16 min, at a peak of
29.1 GB, with 891,644 um of wire. R10 took 2 h 36 min.

The flow's final report on the extracted layout, before any ECO round,
reads::

  tns max -90.84
  wns max -24.70
  max slew violation count 198
  max cap violation count 0
  setup violation count 8
  hold violation count 50

The project's report (``make top-report REPORT_STAGE=6_final``), which reads
the constraints afresh on the extraction, agrees on setup and reads hold
worse than the final report, which times the ports from the reference
register of the constraints it wrote at the start of the stage::

  cells 65123  area 8538.3 um2  core 129729.3 um2  utilization 6.6%
  threshold mix  LVT 28.9%  RVT 70.5%  SLVT 0.6%
  slow  setup WNS    -24.7 ps  TNS      -90.8 ps   hold WNS     3.0 ps
  fast  setup WNS    136.7 ps  TNS        0.0 ps   hold WNS   -34.1 ps  TNS  -3815.9 ps

The worst setup path is a broadcast bit (``u_sequencer.bc_data[8]``) into
``g_tile[11]``, the final report's worst hold path ``key_ready[3]`` into
port 3's buffer (-9.96 ps at FF), and the worst slew pins (up to 725 ps) sit on nets that
run round the tiles, as the ECO rounds of the previous RTL found. The
routed database is the start of the next ECO round.

Own checks on R13
=================

The own clock-level check (``make clock-levels``, both levels' final
netlists and extraction, every corner and mode) reads the routed tree
before any ECO round::

  clock_levels func  slow    clk insertion  597.8 skew   90.8  FAIL
  clock_levels func  fast    clk insertion  395.7 skew   76.1  PASS
  clock_levels func  typical clk insertion  470.4 skew   75.4  PASS

The latest registers are the crossbar's mask FIFO entries (597.8 ps at SS);
the tiles' registers lie between 507.0 ps (``g_tile[4]``) and 592.5 ps
(``g_tile[10]``), the top's between 536.2 and 597.8 ps. Shift mode reads
the same. The four-state reset run (``make four-state-sim``) passes on both
levels' final netlists::

  PASS  every control output is known after the resets

The scan shift run (``make scan-shift-sim``) first stopped on the new
flop, for which its two-state models had no entry::

  FAIL  no model for DFFASRHQNx1_ASAP7_75t_L

With the model, it found that flop on no chain, as specification 9.2 has
it, and it is now listed with its reason among the flops left off the
chains. Every chain then shifts: the tile's chain of 3,515 flops and the
top's 17 chains (4,023 flops through a tile)::

  4343 shift cycles, Verilator build 491 s, simulation 2 s
  PASS  every chain shifts its pattern after its traced length

The own flat timing (``make flat-timing``) reads, before any ECO round::

  flat_timing func  slow    setup WNS  -87.5 TNS -897.7  hold WNS   7.4  FAIL
  flat_timing func  fast    setup WNS  162.3 TNS    0.0  hold WNS -11.0  FAIL
  flat_timing func  typical setup WNS  102.3 TNS    0.0  hold WNS  -3.5  FAIL
  flat_timing shift slow    setup WNS 7005.6 TNS    0.0  hold WNS   7.4  PASS
  flat_timing shift fast    setup WNS 7427.6 TNS    0.0  hold WNS -11.0  FAIL
  func_slow FAIL: setup -87.5 ps through g_tile[11].u_tile/bc_data
  func_slow FAIL: setup -8.8 ps through g_tile[8].u_tile/key_data

The shift sessions now read the constraints as handed off, with every
register clocked.

.. image:: pcu_top_r13.png

The floorplan check (``make top-check``) on P7 passes every target but
one::

  FAIL  83 logic cells in the channels or bands
  pass  17 scan chains (target 17)
  pass  0 of 8570 scan flops on no chain
  CHECK FAIL pcu_top 3_place: 1 misses

The 83 cells are the tie cells of the tiles' position pins (72), seven of
the per-tile reset registers and four gates of the stall register's OR tree
beyond 10 um of it. P6 had 86.

The early sign-off run on P7 (``signoff run signoff/pcu_top.toml --early``
on its ``3_place.odb``) passes its groups::

  PASS  placement    2 of 2 items passed
  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          21 of 21 items passed
  SIGNOFF PARTIAL pcu_top (not signed off): 5 passed

Sign-off timing checks on R13
=============================

Sign-off's timing group alone (``signoff run signoff/pcu_top.toml --only
timing``) on R13, before any ECO round, with the tile's views::

  FAIL  slack        setup/func/SS -24.7 ps (bc_data[8] into g_tile[11]),
                     8 endpoints; hold/func/FF -20.4 ps (key_ready[3] into
                     port 3's key register), 181 endpoints; hold/func/TT -3.5 ps
  FAIL  clocks       clock-pin slew at TT 68.3 ps against 60 ps, 10 pins
                     (u_project.u_phase30)
  FAIL  electrical   198 pins over the slew limit at SS; scan_out[16] meets
                     logic with no buffer
  PASS  corners, parasitics, exceptions, constrained, sdc

The port registers' clock met the port-skew limit of 50 ps at every corner:
34.4 ps at SS, 44.5 ps at TT and 48.9 ps at FF, all on
``u_crossbar.g_port[3].u_buffer.key_data[13]``. The clock moves that the
ECO rounds of the previous die set by absolute target (stall register,
``g_tile[11]``'s reset register, the crossbar's port clock gates, the north
taps' delay buffers and seven H-tree buffers at SLVT, three of which no
longer exist) were therefore left out of the round below.

``scan_out[16]`` ends the cfg_clk chain on ``u_reg_port.reg_rdata[15]``:
since the chains are stitched after global placement, the placement's port
buffering has already run when the chain reaches the port.

The broadcast bus reached the tiles' ``bc_data`` pins with up to 629 ps of
slew at SS, 1,864 of the 2,376 pins over 100 ps, through trees of BUFx2
repeaters of up to 193 ps each. The tile's views time these inputs with
constraints that do not depend on the slew; flat, the tile's first input
buffer took 167.8 ps at 212 ps of slew, which is most of the gap between
-24.7 ps through the views and -87.5 ps flat.

ECO round E13
=============

The round (``make top-eco``, commit ``da6c4ca``) on R13 moved back the cells
that the floorplan check found in the channels (the stall register's four
OR-tree gates, ``g_tile[1]``'s reset register), buffered ``scan_out[16]``,
took the repeaters ahead of the tiles' inputs with over 120 ps of output
slew at SS one size up (``drive.tcl``), split six clock leaf nets over
55 ps of slew and moved the clock cells of the top's registers over 590 ps
at SS to SLVT. Its repair session read::

  before        slow  setup WNS  -24.7 ps  TNS -90.8 ps  hold WNS   7.4 ps
  before        fast  setup WNS  154.7 ps  TNS   0.0 ps  hold WNS -21.4 ps
  Drive: 1165 repeaters resized, 3 still over 120 ps.
  driven        slow  setup WNS  -20.8 ps  TNS -42.7 ps
  timing repaired slow setup WNS   0.5 ps  TNS   0.0 ps  hold WNS  18.0 ps
  timing repaired fast setup WNS 154.7 ps  TNS   0.0 ps  hold WNS   1.4 ps
  First pass: ECO changed 1915 cells and unrouted 6036 nets.
  Detours, round 1: ECO changed 230 cells and unrouted 528 nets.

The latest of the top's registers came from 597.8 to 589.8 ps at SS, and
the port registers' skew at FF from 49.0 to 46.5 ps. Hold repair used its
budget of 385 buffers (RSZ-0060) and the stragglers got delay buffers of
their own. A second round without the repeater sizing (E13a, 806 cells
changed, 4,137 nets unrouted) ran beside it; both detailed routes grew to
about 20 GB, so E13a was stopped at 20% of its first iteration and its
global route kept.

The detailed route of E13 (6 threads) left 31,915 violations after its
first iteration, more than R13's full route (22,895): the resized
repeaters and their neighbours unrouted about a tenth of the top's nets.

Not run
=======

R13 had no sign-off run of its own beyond the timing group. E13's detailed
route, its sign-off run S14 and its own checks are in the record "Crossing
drains and full scan", which also gives the RTL changes that followed.
