================================================
Overlapping resets, P10 to R16
================================================

The drain of the configuration crossing (record "Crossing drains and full
scan") made ``gin_ready`` late after overlapping resets. The RTL was mended
in ``pcu_cfg_send`` and ``pcu_cfg_apply`` (commit ``a614ae0``), and the top
was laid out again from its synthesis. The tile's RTL and layout are
unchanged.

Late gin_ready after overlapping resets
=======================================

With ``rst_n`` and ``cfg_rst_n`` asserted together and the core reset
ending last, ``gin_ready`` rose 6.8 to 7.6 ``cfg_clk`` cycles after the core
reset ended, against the 2 cycles of the integration notes, section 7.1.
START waited for its drain, and the core held drained at 0 for the whole
core reset, so the drain, two crossings back and one forward, ran only
after the core reset. Only then was X loaded and req raised.

START now also leaves when the synchronized copy of the core's reset
(``u_core_reset.rst_n_sync``) reads 0. Each such sample is taken after the
register-port reset began, so after req fell, and the core is in reset at
its next edge, which refills its request synchronizer. The core applies
nothing at the first edge after its reset (``rst_settled``), so a request
held in the synchronizer's first flop from before can never be applied.
X is therefore loaded during an overlapping core reset, as before the
drain existed, and applied as soon as the core reset ends. The drain still
serves a register-port reset alone.

``test=reset_both`` now ends with 22 points of overlapping resets: the
register port out of reset 0.77 to 319.77 ns before the core, ``cfg_rst_n``
held 8 to 11 cycles, ``rst_n`` up to 3.8 ns before or after it, six clock
phases, half of them with traffic. Each point measures ``gin_ready``
against edge m+2 of the core reset and checks the keys of the reset values.
A first version ran as a thirteenth bench run, which the sign-off command
refuses (CI on ``a614ae0``: "fail bench/runs: 13 runs (at most 12)"). On
the RTL of ``088f7eb``::

  ERROR reset_both cycle 4092 (4096510): point 0 (cfg_rst_n 8 cfg_clk
  cycles, rst_n with it, cfg_clk 0.23 clk periods behind clk, register port
  out of reset 0.77 ns before the core, idle): gin_ready rose 7.60 cfg_clk
  cycles (38.0 ns) after the core reset ended
  BENCH FAIL: 22 errors

After the mend::

  overlapping resets: 22 points, register port out of reset 0.77 to 319.77
  ns before the core, worst rise of gin_ready 1.60 cfg_clk cycles after the
  core reset ended at point 0, limit 2

``make bench-own`` passes all 27 runs at TILE_ROWS = 3 and 4, among them
``test=cfg_crossing``. Its check that X does not change while the core can
still apply it now counts a request as dead once the core is in reset at
its next edge. The crossing check of the sign-off command passes 10 of 10
items on the new top after its clock tree (C10, through a scratch copy of
the configuration).

Top of the mended RTL, P10 to R16
=================================

The top was synthesized again and placed on the outline of the record
"Crossing drains and full scan" (die 433.296 x 300.24 um, two sites added
for the strap clearance), on 3 threads. The project's report
(``make top-report``) reads::

  Stage      P9 / C9 (previous RTL)        P10 / C10
  3_place    -18.8 ps, hold -6.2 ps (FF)   -66.1 ps, hold -6.0 ps (FF)
  4_cts      +1.9 ps, hold +0.6 ps (FF)    -6.3 ps, hold +0.6 ps (FF)

The global route R16 had no overflow. Its setup repair ended at -117.7 ps
on a scan input (``scan_in[7]`` into ``u_crossbar.u_mask_fifo``'s first
chain flop, 400 um east of the pin), a shift path that the flow times at
the functional period because it leaves ``scan_en`` free, and 1,258 hold
delay buffers went in on 1,093 endpoints. With ``scan_en`` held at 0 and
placement parasitics, the functional paths of R16 read -37.7 ps at SS (the
crossbar's port 0 key register) and +1.6 ps of hold at FF.

The stage before detailed routing (``drt_pre.tcl``) routes globally again
after its pin moves and repairs setup. On R16 that routing read -217.5 ps
at SS (a broadcast bit into ``g_tile[11]``, then the crossbar's key
registers), and the repair stopped after 340 iterations, at -191.7 ps::

  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
  (238, 357) usage=65535 limit=3300
  Error: detail_route.tcl, 4 GRT-0228

A usage of 65535 is an unsigned underflow in the router's incremental
update. The repair had removed buffers and undone some of the removals
shortly before. The repair now runs with ``-skip_buffer_removal``, and the
stage was run again from R16's global route.

A wider west strip, P11 to R17
==============================

The west strip of R14, R15 and R16 is 80 to 100% full at global routing
(cells by 4 x 10 um bins), and its congestion reports name the strip at
mid-height (x 0 to 40 um, y 160 to 180 um). As a trial, the strip was sized
for 36% fill instead of 45% (``PCU_WEST_FILL``, die 442.368 um, one more
column of VDD bumps) and placed from the same synthesis::

  Stage       P10 / C10 / R16 (45%)         P11 / C11 / R17 (36%)
  3_place     -66.1 ps, TNS -1,300.6 ps     -24.5 ps, TNS -134.8 ps
  4_cts       -6.3 ps, hold +0.6 ps (FF)    -4.1 ps, hold -3.5 ps (FF)
  5_1_grt     -109.2 ps, hold +9.5 ps       -264.2 ps, hold +6.3 ps
  functional  -37.7 ps, hold +1.6 ps        -82.3 ps, hold -0.6 ps

The functional figures are those of ``scan_en`` held at 0 with placement
parasitics on the global-routing database. The wider strip was better at
placement but not at global routing, where the worst paths of both lie in
the east strip (the crossbar's port key registers and mask FIFO), which the
trial does not change, and the top's latest clock pin rose from 589.7 to
629.8 ps. The default stays at 45%, and R16 is routed.

Tile sign-off, S17
==================

The tile's sign-off bench runs the whole testbench, so the tile was signed
off again on commit ``c1b838f`` (``signoff run signoff/pcu_tile.toml -j 4
--record``, T4's layout)::

  SIGNOFF PASS pcu_tile: 26 passed

Its figures equal those of S15: setup +10.2 ps and hold +22.1 ps at SS,
port skew 19.9 ps, clock-pin slew 46.0 ps at TT, IR drop 0.38%. CI on the
same commit passed 14 of 14 checks in 42 minutes, beside routing.

The floorplan check on P10 (``make top-check``) finds 15 logic cells in the
channels or bands, against 5 on P8: four gates of the stall register's OR
tree, three per-tile reset registers beside other tiles, the mask FIFO's
full flag in the vertical channel and seven tie cells of tile position
pins away from their tile. The 17 chains hold all 8,580 scan flops.

Detailed route of R16
=====================

Run again from R16's global route with the repair change, the stage before
detailed routing read -608.9 ps of setup at SS before its repair (on
``u_project.add_operand_a[6]``, the router's estimate after the new global
routing) and -39.3 ps after it (1,458 iterations, 809 cells resized, 89
buffers). Hold at FF stayed at -105.8 ps; its repair is the ECO round's.
The detailed route then took 1 h 41 min on 14 threads at up to 31 GB, with
24,836, 5,531, 5,123, 278, 16, 1, 1 and 0 violations after its 8
iterations. The strap-clear outline left nothing at the east pins, and the
west edge converged too. The project's report on the extraction
(``make top-report REPORT_STAGE=6_final``, on a copy in variant ``r16``)::

  cells 64886  area 8535.0 um2  core 129858.8 um2  utilization 6.6%
  threshold mix  LVT 28.9%  RVT 70.1%  SLVT 1.0%
  slow  setup WNS   -103.1 ps  TNS    -3098.2 ps   hold WNS   -40.3 ps
  fast  setup WNS    160.4 ps  TNS        0.0 ps   hold WNS   -95.8 ps

The worst setup paths end in the projection unit (``add_operand_a[63]``,
``u_phase20``), and 368 pins exceed the slew limit, the worst at 1.30 ns on
projection-unit register inputs, 7 outputs exceed their capacitance limit.
The ECO round's detour search found 242 nets of the west strip and the
channels running 170 to 400 um on their guides between pins 30 to 100 um
apart (x 53 to 70 um, y 120 to 150 um for most), the congestion that the
global routing reports named.

The ECO round E16 (``make top-eco``) read, on its own estimates::

  before    slow  setup WNS  -103.1 ps   hold WNS   -40.3 ps
  before    fast  setup WNS   143.3 ps   hold WNS   -95.6 ps
  repaired  slow  setup WNS    -2.7 ps   hold WNS    13.0 ps
  repaired  fast  setup WNS   142.6 ps   hold WNS    -9.7 ps

Its insertion trim found 840 of the top's registers over 590 ps at SS, the
latest at 685.5 ps, and after three rounds (52 clock cells to SLVT) still
557, the latest at 670.2 ps, against the clock-level limit of 595 ps. It
changed 2,294 cells and unrouted 7,516 nets, then 242 repeaters on the
detoured nets.

Own checks on R16
=================

The own checks ran on R16 before its ECO round, from a copy of its
results::

  flat_timing func  slow  setup WNS -103.1  hold WNS  -40.3
                          tile pins setup -81.1 (g_tile[11] bc_data)  FAIL
  flat_timing func  fast  setup WNS  148.6  hold WNS  -95.6  FAIL
  clock_levels func slow  clk insertion 686.2  skew 181.4  FAIL
  clock_levels func fast  clk insertion 455.1  skew 138.7  FAIL

The latest registers are the projection unit's ``u_phase20`` stage (686.2
and 619 ps) and two per-tile reset registers (634 ps); 676 of the top's
registers arrive after the tiles' latest (598.9 ps). Only the functional
mode at SS and FF was run. The scan shift run passed on R16's netlist (17
chains, 4,343 shift cycles, no flop off a chain), and the four-state run
found every control output known after the resets.

Rebuilt from an empty build folder, T5 to R18
=============================================

The build folder was empty at the start of this round, so both levels were
laid out again from commit ``4666d37`` with the same settings and thread
counts where they are known (tile on 8 threads, top placement on 3, its
clock tree and global routing on 4).

The tile (T5, ``make tile-views FLOW_CORES=8``) routed in 7 detailed
routing iterations, and its ECO round read T4's figures before and after
(setup +11.7 ps at SS, hold +5.4 ps at FF, no cell changed). Its sign-off
run S18 (``signoff run signoff/pcu_tile.toml -j 4 --record``) gave::

  SIGNOFF PASS pcu_tile: 26 passed

with S17's figures; ``runs/signoff.csv`` did not change.

The top's placement, clock tree and global routing (P12, C12, R18) gave
the figures of P10, C10 and R16 exactly: -66.1 ps and TNS -1,300.6 ps at
placement, 62,910 cells and -6.3 ps / +0.6 ps after the clock tree, and
1,258 hold delay buffers and -109.2 ps at global routing.

Global routing before detailed routing
======================================

The stage before detailed routing (``drt_pre.tcl``) moved 24 edge pins
clear of the M6 straps and then routed the whole design again from
scratch. An OpenROAD session on R18's global-routing database (not a
project script) compared that routing with the one it replaced, on
global-routing parasitics with ``scan_en`` held at 0::

                                   setup (SS)  hold (FF)  latest top clock
  guides of the global-routing     -109.2 ps   +9.5 ps    589.7 ps,
  stage                                                   0 registers > 590
  whole design routed again        -608.9 ps   -105.8 ps  706.6 ps
                                                          (u_project.u_phase20),
                                                          1,409 registers > 590

The global-routing stage routes before its repairs and hold buffers and
extends that routing incrementally; routed again with all of them in
place, the router spent 24 extra congestion iterations, and its overflow
reports during them lie in the middle of the west strip (x 0 to 40 um, y
140 to 180 um). Between y 150 and 180 um that strip holds 35 clock gates,
most of them the projection unit's, 1,340 flops and 2,971 BUFx2 buffers. R16's
detailed route followed such a routing, and its latest register there,
``u_phase20``, arrived at 686.2 ps.

The stage now keeps the global routing of the previous stage, loaded with
its guides from the database, and routes only the nets of the moved pins
again, incrementally (commit ``766843c``). A first run of that stage also
kept the setup repair; after the incremental update in a session whose
routing came from the database, the router's parasitics left the clock
nets short (mean register clock 474.7 ps at SS against 563.0 ps before,
hold -105.2 ps on scan paths into the projection unit), and the repair
swapped 399 cells to a faster Vt on them. That run was stopped in its
first detailed-routing iteration, and the repair was taken out: on the
kept routing it would see the parasitics that the global-routing stage
already repaired on.

Detailed routing (14 threads) then took 1 h 28 min at up to 29.9 GB, with
25,256, 5,922, 4,857, 302, 18, 1, 1 and 0 violations after its 8
iterations. The project's report on the extraction
(``make top-report REPORT_STAGE=6_final``)::

  cells 64797  area 8514.9 um2  core 129858.8 um2  utilization 6.6%
  threshold mix  LVT 29.1%  RVT 70.3%  SLVT 0.6%
  slow  setup WNS    -52.8 ps  TNS     -490.0 ps   hold WNS    15.5 ps
  fast  setup WNS     74.5 ps  TNS        0.0 ps   hold WNS    -6.8 ps

R16 read -103.1 ps (TNS -3,098.2 ps) and -95.8 ps of hold at FF there.
The worst setup path is a shift path (``scan_in`` chain into the
crossbar's mask FIFO), which the flow times at the functional period
because it leaves ``scan_en`` free; the worst functional paths are
-35.3 ps into ``g_tile[3]`` and -35.0 ps into the projection unit's
``u_phase70`` clock gate. 77 pins exceed the slew limit (R16: 368), the
worst 836.0 ps on ``g_tile[11]``'s broadcast inputs and 704.3 ps on tile
position pins; no output exceeds its capacitance limit.

.. image:: pcu_top_r18.png

Own checks on R18
=================

Before its ECO round, from a copy of its results (func mode, SS and FF)::

  clock_levels func  slow  clk insertion 577.6  skew 89.6  PASS
  clock_levels func  fast  clk insertion 381.4  skew 65.0  PASS
  flat_timing  func  slow  setup WNS -81.1 (TNS -1,255.6)  hold WNS 0.9
                           tile pins setup -81.1 (g_tile[3] bc_data),
                           -35.5 (g_tile[8] key_data)  FAIL
  flat_timing  func  fast  setup WNS 62.0  hold WNS -4.5 (TNS -5.5)  FAIL

The latest register is ``u_project.u_phase20.q[70]`` at 577.6 ps, the only
top register after the tiles' latest (576.3 ps); R16 read 686.2 ps and
181.4 ps of skew. The flat setup miss is the broadcast into the tiles
timed through their netlists, where the slow input slews of the broadcast
nets count; the ECO round's repeater sizing (``drive.tcl``) works on those
nets. On R18's netlist the scan shift run passed (17 chains, 8,580 top
flops, no flop off a chain) and the four-state run found every control
output known after the resets. The own checks in shift mode and at the
typical corner were not run on R18.

ECO round E18
=============

The ECO round on R18 (``make top-eco FLOW_CORES=14``) read, on the
extraction and after its clock-net splits and clock moves::

  clock moved  slow  setup WNS  -40.8 ps  TNS -287.7 ps  hold WNS  -8.4 ps
  clock moved  fast  setup WNS   73.2 ps               hold WNS -15.4 ps

Its repeater sizing ahead of the tile inputs moved 1,107 repeaters one or
two sizes up (4 still over 120 ps of output slew at SS). The Vt trade of
hold buffers on setup misses (``window.tcl``) then stopped::

  [ERROR STA-2204] get_property ... is not an object.

A point of a timing path had given two cells, which the script took as
one. It now takes each in turn, and the round was started again from
R18's final database. Its results are not in this record.

Rebuilt again on a replaced machine, T6 to R19
==============================================

The build folder was empty again at the start of the next session, and the
results of E18 were lost with it. Both levels were laid out again from
commit ``ffccde3`` at the recorded thread counts, on a machine whose cores
run at 2.0 GHz; each stage took about 1.5 times as long as before.

The tile (T6, ``make tile-views FLOW_CORES=8``, 2 h 40 min to its views)
read T5's figures in its ECO round (setup +11.7 ps at SS, hold +5.4 ps at
FF, no cell changed). Its sign-off run S19 (``signoff run
signoff/pcu_tile.toml -j 8 --record``) gave::

  SIGNOFF PASS pcu_tile: 26 passed

with S17's and S18's figures (setup +10.2 ps, hold +5.4 ps, 12.5 mW);
``runs/signoff.csv`` did not change. The top's placement and clock tree
(P13, C13) gave P12's and C12's figures exactly: 48,418 cells and -66.1 ps
(TNS -1,300.6 ps) at placement, 62,910 cells, -6.3 ps of setup at SS and
+0.6 ps of hold at FF after the clock tree (``make top-report``).
Its global route R19 gave R18's global-routing figures (no overflow,
-109.2 ps of setup at SS on the router's estimate, 1,258 hold delay
buffers on 1,093 endpoints, latest top register clock 589.7 ps); it took
68 min against 33 before. R19's detailed route (``make top-route
FLOW_CORES=14``) was started at the end of the session, with no result in
this record.

Flat-timed Vt stage
===================

The top's flow times each tile through its timing view, whose input setup
constraints do not depend on the input slew, so no stage of it sees the
gap between -35.3 ps through the views and -81.1 ps flat on R18. A stage
timed flat was added for it (commit ``ffccde3``): ``scripts/flat_vt.tcl``,
in the session of the own flat timing (functional mode, SS), moves the
top's combinational cells on each path under 5 ps of flat setup slack one
threshold voltage faster, in up to three rounds, and writes the moves;
``eco_vt.tcl`` applies them to the routed top, times all corners on its
extraction and takes back each move that leaves its output under the hold
margin and worse than before; ``make top-flat-vt`` runs both and builds the
final report and GDS again. The flavours of a cell share their layout but
for the implant layers, so no wire changes.

It was run only to test its mechanics: on the top's synthesized netlist
without parasitics it moved cells in two rounds and wrote its list (names
as the top's database gives them), and the applier stopped with FLW-0908
on a list naming an instance that the database lacks and with FLW-0909 on
a master that is no flavour of the cell's own. OpenSTA's ``replace_cell``
was seen, on the tile's netlist and extraction, to keep the extracted
parasitics (the same slack before and after reading them again). It has
not run on a routed top.
