=========
Top ECO
=========

The ECO round on the routed top (``make top-eco``) repairs what the first
full sign-off run S5 found on the routed database R10 (record "Top
sign-off"): slew and capacitance, setup at SS, hold at FF and TT, clock-pin
slew at the typical corner, and the static drop. It reads ``6_final`` with
its SPEF at the slow and the fast corner (``flow/lib/eco.tcl``), and then
adds the denser M8 and M9 straps (``flow/pcu_top/eco_grid.tcl``) before the
flow's final report and GDS steps rebuild ``6_final``.

What went into the round
========================

Clock-pin slew. The 55 register clock pins over 60 ps at TT in S5 hang on
eight leaf nets, each with 8 to 16 sinks spread over 25 to 70 um of the
west strip or the east strip. Their slew is set by the wire: the worst pin
had 99.3 ps at TT, 99.7 ps at FF and 101.3 ps at SS, read in sessions of
one corner each on R10. ``flow/lib/clock_slew.tcl`` cuts each leaf net
whose register clock pins see more than 50 ps at any corner in two along
its longer side and hangs the half away from the driver on a copy of the
driver at that half's centre. On R10 this split 13 nets (the eight above,
and five clock gate copies' nets between 50 and 83 ps at SS).

Static drop. In S5 the median drop over all the top's cells was 12.3 mV on
VDD (1.76%), so the drop is spread over the die, not held at a few hot
spots. The sign-off command gives M8 and M9 0.401 ohm a square, as much as
M7, so the 1.6 um straps of the grid have 0.25 ohm a micron, and a cell
between two bump straps of its rail draws its current up to 25 um along M8
or M9 and then down the M7 straps (0.288 um, 1.4 ohm a micron). An own
estimate (the flow's ``analyze_power_grid`` in a scratch session that is
not part of the repository, at the typical corner, with the sign-off layer
resistances, the bump sites of ``signoff/pcu_top.bumps.toml`` as sources and
the tool's own vectorless power, on R10) gave:

=====================================  ==========  ==========  ==========
Grid                                   VDD worst   VDD mean    VSS worst
=====================================  ==========  ==========  ==========
R10 as routed (straps every 50 um)     3.88%       5.5 mV      -
with two more straps in each gap       2.26%       2.9 mV      1.83%
=====================================  ==========  ==========  ==========

The estimate's power is a quarter of the sign-off command's (45.5 mW
against 178 mW) and spread differently, so only the ratio counts: the
denser straps cut the worst drop by 42% and the mean by 47%.
``flow/pcu_top/upper_grid.tcl`` adds them: 57 straps and 1,711 vias on R10,
every via a copy of the array that the power grid step made for the same
crossing. A second call adds nothing.

Round E1 (stopped)
==================

Tool lines::

  before  slow  setup WNS   -12.9 ps  TNS     -74.5 ps  hold WNS     7.0 ps
  before  fast  setup WNS   132.2 ps  TNS       0.0 ps  hold WNS   -39.3 ps  TNS  -6628.6 ps
  [INFO FLW-0962] 13 clock nets split at 50 ps.
  [INFO RSZ-0034] Found 105 slew violations.
  [INFO RSZ-0038] Inserted 45 buffers in 101 nets.
  [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
  [INFO RSZ-0046] Found 510 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 377 hold buffers.
  [ERROR RSZ-0060] Max buffer count reached.
  [INFO FLW-0952] 592 delay buffers on 392 hold endpoints; 63 of them without setup slack for the whole chain.
  [INFO FLW-0930] ECO changed 5244 cells and unrouted 7308 nets.

The hold misses at FF are mostly the color input registers
(``u_color.stage1_data``), whose clock arrives up to 53.4 ps after the mean
of the port registers at FF (S5, the port skew item), against input budgets
that count from that mean.

The script released the locked cells before legalising, so legalisation
moved 4,200 cells that the repair had not touched, and 7,308 nets lost
their wires. The incremental global routing of those nets then stayed in
the maze router's rounds against overflow (one core, the default of 50
rounds) for 106 minutes without an end, and the round was stopped.

Fixes: the cells stay locked through legalisation (all are released and
legalised again only if that fails), and the incremental routing stops
after five rounds against overflow and leaves the rest to detailed routing.

Round E2 (stopped by the router)
================================

E1's repair again, with the cells locked through legalisation::

  [INFO FLW-0930] ECO changed 1038 cells and unrouted 1877 nets.
  [INFO DRT-0199]   Number of violations = 5205.      (iteration 0)
  [INFO DRT-0199]   Number of violations = 1001.      (iteration 1)
  [ERROR DRT-1231] Pin u_project.u_phase55.q\[15\]$_DFF_P_/SE does not have access point
  Error: eco.tcl, 131 DRT-1231

Incremental global routing took about four minutes. Detailed routing at 14
threads ran its first two iterations in 50 minutes and then stopped on a
pin of a flop that the repair had not touched: a new cell beside it had
taken its access point, while its net kept its old wires. The round wrote
no database.

Fix: every net of a cell within 0.3 um of a changed cell in its row loses
its wires too, so its pins get new access points.

Denser upper grid on R10 alone
==============================

While round E3 ran, the grid stage ran on a copy of R10 (flow variant
``grid``: ``make top-eco-grid FLOW_VARIANT=grid``), and the sign-off
command's drop check ran on it through a scratch copy of the top's
configuration that pointed at that variant (``--only ir``, which is no
sign-off)::

  [INFO FLW-0971] Upper grid: 57 straps and 1711 vias added on M8 and M9.
  PASS  ir           2 of 2 items passed, 1028 s
        pass drop/VDD: 1.63 % (at most 2.25), 11.4 mV at clkbuf_leaf_1_u_sequencer.run_clk (3.726, 147.96)
        pass drop/VSS: 1.4807 % (at most 2.25), 10.4 mV at g_tile[1].u_tile (174.51, 54)

=============================  ===========  ===========  ==================
Database                       VDD          VSS          Run
=============================  ===========  ===========  ==================
R10, straps every 50 um        2.88%        2.62%        S5 (full run)
R10 with the denser straps     1.63%        1.48%        ``--only ir``
=============================  ===========  ===========  ==================

The flow's own final report on the same variant reads 1.24% on both rails
(1.70% and 1.91% before). The worst VDD point is still the clock buffer at
the west edge, now at 11.4 mV against 20.2 mV.

Round E3 (stopped by memory)
============================

E2 with the neighbours' nets unrouted too::

  [INFO FLW-0957] 1814 cells beside changed cells lose the wires of their nets too.
  [INFO FLW-0930] ECO changed 1038 cells and unrouted 3957 nets.
  [INFO DRT-0199]   Number of violations = 9670.      (iteration 0)

Six minutes into iteration 1 the kernel ended the router (Out of memory:
Killed process ... openroad.bin, anon-rss 29.7 GB): a full sign-off run
(below) had been started beside it, and both together passed the machine's
48 GB. The round wrote no database. It was started again beside only the
last part of that run (its DRC windows, about half a gigabyte each).

Full run S6 on G1
=================

R10 with the denser straps (flow variant ``grid``, called G1 in the run
table) had a full run of the sign-off command through the same scratch
configuration (``-j 6``, 96 minutes, without ``--record``; the ``record``
group therefore fails on the configuration's name, as it must)::

  PASS  grid, routing, power, ir, drc (258 windows), lvs, macros, equiv, rtl,
        crossings, bench, coverage, mutants, gatesim, levels, goals and the rest
  FAIL  slack        setup/func/SS -12.9 ps (8 endpoints); hold/func/FF -27.0 ps (237);
                     hold/func/TT -5.4 ps (2)
  FAIL  clocks       slew/func/TT 99.3 ps (55 pins over 60); port_skew/func/FF 53.2 ps (143);
                     port_skew/func/TT 50.1 ps (g_tile[11].tile_rst_n, 1 over 50)
  FAIL  electrical   slew 216 pins at SS (worst 541.9 ps); capacitance place16014/Y 93.06 fF
  SIGNOFF FAIL probe_grid (not signed off): 26 passed; failed: slack, clocks, electrical, record

The new straps and vias pass DRC and LVS, and the drop passes on both
rails. The timing groups read as in S5, since no signal changed; the port
skew at TT moved from 49.76 to 50.14 ps, over its limit by 0.14 ps, with the
straps' coupling in the extraction.

Round E3 again (stopped by the router)
======================================

E3 ran again alone at 10 threads::

  [INFO FLW-0930] ECO changed 1038 cells and unrouted 3957 nets.
  [INFO DRT-0199]   Number of violations = 9670.      (iteration 0, 50 minutes)
  [INFO DRT-0199]   Number of violations = 1269.      (iteration 1)
  [ERROR DRT-1231] Pin u_project.u_phase55.q\[15\]$_DFF_P_/SE does not have access point

The same pin as in E2 lost its access point in the same iteration, although
the cells beside changed cells in their own row had lost their wires. A
scratch session that ran the round's repair up to legalisation (on the
variant G1, which holds the same cells) found no new, resized or moved cell
within 2 um of the flop, and none of its nets among those unrouted; its
``SE`` net is ``net19379``. So no new neighbour takes the access point: the
pin has none once the old wires of other nets around it stand as
obstacles, and the error comes only when iteration 2 rips up and reroutes
``net19379`` near a violation. The round wrote no database. Next round:
run the router's pin access step alone before detailed routing, unroute
the nets of the pins that it leaves without an access point (here
``net19379``), and then route.

Round E4 (stopped by the router)
================================

The repair and the global route became a stage of their own
(``flow/lib/eco.tcl``, writing ``6_eco_grt``; 6 minutes, the same 1,038
changed cells and 3,957 unrouted nets as E3), and the detailed route another
(``flow/lib/eco_route.tcl``, ``make top-eco-route``), so that a failed route
starts again from ``6_eco_grt``. E4 mirrored the flop of E2 and E3 in its
footprint before routing and was to mirror any other cell named by
DRT-1231 and route again::

  [INFO FLW-0974] Instance u_project.u_phase55.q\[15\]$_DFF_P_ mirrored from MX to R180; 5 nets to route again.
  [INFO DRT-0199]   Number of violations = 9672.      (iteration 0, 27 minutes at 14 threads)
  [INFO DRT-0199]   Number of violations = 1255.      (iteration 1)
  [ERROR DRT-1231] Pin u_crossbar.g_port\[1\].u_buffer.g_store\[1\].stored\[5\]$_DFF_P_/SI does not have access point
  [WARNING FLW-0977] Try 1 stopped on DRT-1231 at u_crossbar.g_port\[1\].u_buffer.g_store\[1\].stored\[5\]$_DFF_P_/SI; its cell is mirrored and routing starts again.

A second pin stopped iteration 2, so mirroring one cell a try cannot end
in time; the round was stopped in its second try.

Diagnosis. The router's pin access step was run alone on ``6_eco_grt``
(same settings, scratch session) and its stored access points read back
per instance (``dbMPin.getPinAccess()`` through ctypes, since the Python
binding leaves the vector unwrapped). The router works in windows of 7 x 7
routing cells of 0.570 um, whose edges move between iterations. Both pins
cross a window edge at a cell index 5 short of a multiple of 7, with all
their access points on one side:

- ``u_project.u_phase55.q[15]`` SE (MX): M2 shape x 28.075 to 29.093 um,
  access points 28.089 to 29.061 um, edge at 29.070 um (cell 51).
- ``u_crossbar.g_port[1].u_buffer.g_store[1].stored[5]`` SI (MX): M2 shape
  x 415.997 to 416.120 um, access points 416.025 to 416.097 um, edge at
  416.100 um (cell 730).

The access points sit on the M3 tracks (36 nm) inside the pin, so the last
one may lie up to 35 nm short of the pin's end; a window whose edge falls
in that gap holds a piece of the pin and none of its points. The access
points of both pins are the same in R10's database, whose own routing
never stopped there. The likely difference, not checked wire by wire, is
R10's old wires, loaded with the ECO database, which can reach the pin
beyond its last access point and so bring the net into the far window.
Over the whole ECO database 3,055 pins on M2 cross such an edge for one of
the seven window positions (401 to 497 for each), on 2,565 nets.

Fix: ``eco_route.tcl`` runs the pin access step alone, and
``flow/lib/pin_windows.py`` lists those pins from the stored access points;
their nets lose their wires before detailed routing, so that they are
routed again from their access points. The mirroring stays as the fallback
for a pin that still stops the router.

Round E5 (routed, timing not closed)
====================================

E4's ``6_eco_grt`` routed with the pins across window edges cleared first
(``make top-eco-route``, 14 threads)::

  [INFO PCU-PW] 25801 pins on M2 and above read; 3055 cross a window edge with all their access points on one side, on 2565 nets.
  [INFO FLW-0979] 2565 nets on pins across router window edges; 2379 of them lose their wires.
  [INFO DRT-0199]   Number of violations = 18308.     (iteration 0)
  [INFO DRT-0199]   Number of violations = 2016.      (iteration 1)
  [INFO DRT-0199]   Number of violations = 1444.      (iteration 2)
  [INFO DRT-0199]   Number of violations = 83.        (iteration 3)
  [INFO DRT-0199]   Number of violations = 26.        (iterations 4 and 5)
  [INFO DRT-0199]   Number of violations = 0.         (iteration 6)
  [INFO DRT-0267] cpu time = 22:15:02, elapsed time = 02:15:10, memory = 25833.38 (MB), peak = 30619.79 (MB)
  [INFO ANT-0001] Found 0 pin violations.
  [INFO FLW-0971] Upper grid: 57 straps and 1711 vias added on M8 and M9.

No pin stopped the router, so the mirroring fallback did not run. The
flow's final report on the new ``6_final`` (slow corner for setup, fast for
hold, as for R10):

=========================  ================  ================
Figure                     R10 (before)      E5 (after)
=========================  ================  ================
Setup WNS, SS              -12.9 ps          -34.0 ps
Setup TNS, SS              -83.6 ps          -175.9 ps
Setup violations           8 (S5)            10
Hold WNS, FF               -25.9 ps          -19.9 ps
Hold violations, FF        236 (S5)          8
Slew violations            217 pins (S5)     152
Capacitance violations     1 (S5)            0
IR drop (flow's estimate)  1.70% / 1.91%     1.24% / 1.24%
Cells without fill, taps   63,654            64,693
=========================  ================  ================

Hold at FF and capacitance improved as planned; setup got worse. The two
worst setup endpoints in S7 are the enables of two clock gates: the copy
``clone_1_u_project.u_out_data.u_gate.u_icg`` (-34.0 ps) and
``pcu_clk_split_2`` (-30.1 ps), the copy of that copy which the clock leaf
split placed at (412.1, 105.3) um to drive the far half of its leaf. A
clock gate's copy takes the same enable, so the split hung a second load on
the enable net at the die's east edge. Read from R10's and E5's databases
(scratch session): the three buffers that carry ``u_project.u_out_data.enable``
across the die are the same cells at the same places, and the first two
nets keep their lengths (107.9 and 145.2 um), but the last one,
``net19428``, went from one load and 104.1 um to two loads and 170.8 um.
The setup repair that followed the split timed the new load on an
estimated wire and R10's parasitics, and left it short. The next three
endpoints are key data registers of the crossbar (-28.9 to -19.6 ps), not
read yet. Fixes for the next round: a clock gate's far half is driven by a
buffer on the gate's output, or by a copy whose enable comes from its own
buffer near it, rather than by a copy on the shared enable net; and the
repair runs again on E5's ``6_final`` with its own extraction.

``pin_windows.py`` stops with an error where the database does not hold the
router's pin access for every cell. Run on ``6_eco_grt`` before the pin
access step (R10's stored access points, none for the ECO's new cells), it
failed as it must::

  [ERROR PCU-PW] pcu_clk_split_13/CLK has pin access index -1, which its pin does not hold

Round E6 (second round, on E5)
==============================

E6 repairs E5's ``6_final`` on E5's own extraction (``make top-eco`` reads
the current final database, so this is a second round; a clean
``make signoff`` runs one round on the routed database). What changed in
the round:

- Clock gates' leaves are not split any more (``clock_slew.tcl``). On E5 the
  gates' leaves met the clock-pin slew limit at TT, where it applies; three
  nets driven by buffers were split (94.5 ps at SS on the ``u_phase30``
  leaf that held the three pins over the limit in S7).
- Two delay buffers ahead of the clock gate of ``u_project.u_in_data``
  (``PCU_ECO_PORT_PADS``, ``flow/lib/port_clock.tcl``). The color unit's
  input registers on the north edge were 52.2 ps after the port registers'
  mean at FF in S7, and their own clock cannot come earlier, since the
  color inputs' setup at SS has no slack to give (-14.4 ps in S7). The
  projection unit's 320 input registers, the earliest large group (27 ps
  before the mean in S7), arrive later instead, which moves the mean.
- Setup and hold are repaired before the slew, without wire estimates, and
  the slew repair then plans and times its nets at 0.09 kOhm and 0.2 fF per
  um of span. The nets that S7 found over the slew limit are the long ones
  that cross a tile: the tile takes M1 to M5, and the router took them round
  it on M2 and M3. ``net18365`` (98 um of span) was routed over 219 um,
  162 um of it on M2 and M3, about 7.9 kOhm in all, and had 526 ps of slew
  at SS. With the platform's 0.032 kOhm/um the repair saw no need to buffer
  it. In scratch sessions on E5, ``repair_design`` left 69 of its 76 nets
  over the limit with the platform's value and 24 with the higher one.

First try (stopped before routing)
----------------------------------

The first try ran the whole repair with the placement estimate switched on
and the higher resistance. Every net that ``repair_timing`` touched was
then timed on the slow model, and setup went the wrong way::

  before  slow  setup WNS   -34.0 ps  TNS    -180.7 ps
  [INFO RSZ-0094] Found 70 endpoints with setup violations.
        10* | ... |  -229.194 | ... | clone_1_u_project.u_out_data.u_gate.u_icg/ENA
      final | ... |  -662.023 | ... | g_tile\[11\].u_tile/stall
  [WARNING RSZ-0062] Unable to repair all setup violations.

It was stopped in global routing. The extraction's own source
(``est::set_parasitics_src detailed_routing``) could not stand in for no
estimate: the next repair stopped on it (``RSZ-0074 Failed to build tree
from global routes``). The round now repairs setup and hold first, as E5
did, and the slew last.

Repair
------

The second try ran the repair in the new order (``eco.tcl``, 17 minutes)::

  before  slow  setup WNS   -34.0 ps  TNS    -180.7 ps  hold WNS     0.8 ps
  before  fast  setup WNS   132.6 ps  TNS       0.0 ps  hold WNS   -20.1 ps
  [INFO FLW-0962] 3 clock nets split at 50 ps.
  [INFO FLW-0986] Port skew before the round, clk at fast: 1116 registers, mean 375.2 ps, -47.9 ps from it at u_project.u_in_data.q[53]$_DFF_P_/CLK.
  [INFO FLW-0989] 2 delay buffers (BUFx4_ASAP7_75t_L) added ahead of u_project.u_in_data.u_gate.u_icg/CLK.
  [INFO FLW-0986] Port skew after the delay buffers, clk at fast: 1116 registers, mean 383.2 ps, -44.7 ps from it at u_project.slot_count[1]$_SDFFE_PP0P_/CLK.
  [INFO RSZ-0051] Resized 80 instances: 5 up, 0 up match, 0 down, 75 VT
  [INFO RSZ-0032] Inserted 381 hold buffers.
  [INFO FLW-0952] 241 delay buffers on 290 hold endpoints; 62 of them without setup slack for the whole chain.
  [INFO RSZ-0038] Inserted 60 buffers in 76 nets.
  repaired slow  setup WNS     5.6 ps  TNS       0.0 ps  hold WNS    16.5 ps
  repaired fast  setup WNS   132.6 ps  TNS       0.0 ps  hold WNS    -5.3 ps
  [INFO FLW-0930] ECO changed 766 cells and unrouted 3672 nets.

The setup repair reached +5.6 ps with 80 resized cells, most of them a
faster Vt. The two delay buffers moved the port registers' mean arrival by
8 ps at the fast corner and 14 ps at the slow one in this session, which
reads one extraction at both corners; sign-off's per-corner figure is the
one that counts. They also made most of the hold repair's work: 446 hold
endpoints took 381 hold buffers, and of the 228 endpoints that then got
delay buffers of their own, 158 are the projection unit's input registers
(their scan inputs, and their data inputs from ``gin_data``) and 48 the
crossbar's key data registers. The slack line printed between the hold repair and
the slew repair read -1,257.9 ps of setup, and the line after the slew
repair +5.6 ps. The next round, with placement estimates on for the hold
repair, read the same -1,257.9 ps there, and in a scratch copy of that
round with reports added, ``report_checks`` right after the line showed no
violating setup path in any group (worst +5.6 ps in ``clk``). The figure
that ``worst_slack`` gives there is not traced further. The delay buffers
skipped 62 endpoints for want of setup slack, read in the same state.

Detailed routing (14 threads) took the round to no violations in 13
iterations, 2 h 49 min (E5: 7 iterations, 2 h 15 min), with no antenna
violation::

  [INFO DRT-0199]   Number of violations = 27871.     (iteration 0)
  ... 3241, 2156, 552, 231, 92, 66, 12, 6, 5, 4, 4 ...
  [INFO DRT-0199]   Number of violations = 0.         (iteration 12)
  [INFO DRT-0267] cpu time = 22:46:40, elapsed time = 02:49:24, memory = 23075.91 (MB), peak = 30216.05 (MB)
  [INFO ANT-0001] Found 0 pin violations.

The placement check after the fill then stopped the script, and the routed
database was lost with it, since the script wrote it only at its end::

  [WARNING DPL-0005] Overlap check failed (1).
   rebuffer19429 (BUFx12f_ASAP7_75t_SL) overlaps place18497 (BUFx3_ASAP7_75t_L)
  [ERROR DPL-0033] detailed placement checks failed.

The setup repair had upsized ``rebuffer19429`` in place. The round locks
every existing cell around legalisation, and a resized cell kept its lock,
so legalisation left the wider cell over its neighbour. Fixes, all in the
next round: resized cells are released before legalisation, the ECO checks
the placement right after it (so a failure comes in its first 20 minutes,
not after routing), the detailed route writes ``6_eco_route`` before the
fill, and the fill is a stage of its own (``flow/lib/eco_fill.tcl``,
``make top-eco-fill``). The hold repair and its delay buffers now time the
changed nets on placement estimates.

Round E7 (on E5, with the tiles' input slew)
============================================

E7 is E6 with the fixes above, on E5 again, and with the tiles' timing
views now limiting the slew at their inputs to 320 ps
(``flow/lib/views.tcl``). ``write_timing_model`` gives a view's input pins
no slew limit and setup and hold constraints that do not depend on the
slew, so neither the top's repair nor sign-off saw the slew at the tiles'
inputs. Read in the flow's own timing of E5 at the slow corner with the new
views, 603 of the 2,580 tile input pins were over 320 ps, up to 991.8 ps
(``g_tile[11].u_tile/bc_data[89]``). Flat timing had read -60.4 ps at SS
through a tile's input hold buffers for the same reason. The repair (``make top-eco``, 15
threads)::

  [INFO RSZ-0051] Resized 80 instances: 5 up, 0 up match, 0 down, 75 VT
  [INFO RSZ-0032] Inserted 381 hold buffers.
  [INFO FLW-0952] 232 delay buffers on 285 hold endpoints; 62 of them without setup slack for the whole chain.
  [INFO RSZ-0034] Found 338 slew violations.
  [INFO RSZ-0038] Inserted 893 buffers in 338 nets.
  repaired slow  setup WNS  -121.2 ps  TNS    -434.5 ps  hold WNS    16.5 ps
  repaired fast  setup WNS   132.6 ps  TNS       0.0 ps  hold WNS    -5.3 ps
  [INFO FLW-0930] ECO changed 1590 cells and unrouted 5015 nets.

With the tiles' inputs limited, the slew repair found 338 nets (76 in E6)
and put 893 buffers on them, most on the broadcast and stall nets that
cross the array. Timed on the slow wire model that it plans with, these
chains miss setup into two tiles: the stall pin of ``g_tile[3]`` by
121.2 ps and 16 of the broadcast pins of ``g_tile[3]`` and ``g_tile[11]``
by 1.4 to 69.8 ps (scratch copy of the round). Their real figure comes
with the route's extraction.


The detailed route of E7 was started twice. The first try (15 threads)
was cut off with the session at iteration 9 (26 violations after 3 h).
The second (14 threads, the same 37,100 violations after iteration 0 and
3,494 after iteration 1) was stopped by hand in iteration 2, once the
round's global route had been read:

  [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Timed on the global route's parasitics, ``gin_data[106]`` reached
``u_project.u_in_data.q[106]`` with -3,017.3 ps of setup at SS, through
hold buffers of 800 to 920 ps each. The buffers stand within 25 um of
each other, but their nets' routing guides run about 550 um. Of the
round's 5,015 unrouted nets, 58 got guides more than three times their
bounding box plus 20 um, nearly all at the west edge on the ``gin_data``
inputs. The cause is the two clock delay buffers ahead of the clock gate
of ``u_project.u_in_data`` (the port skew fix of E6): they move the
clock of the 320 input registers later, so the inputs miss hold, and 152
of the round's 223 delay chains went onto those inputs, in the most
crowded corner of the die. The incremental global route, with the routed
nets around them fixed and five rounds against overflow, could only
detour them.

The port registers' clock pads are therefore dropped
(``PCU_ECO_PORT_PADS`` empty in the top's configuration); the port skew
at FF stays open.

Round E8 (E7 without the port clock pads)
=========================================

The same round on E5, without the port clock pads (``make top-eco``,
first read in a scratch copy of the flow's results)::

  [INFO RSZ-0046] Found 138 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 26 hold buffers.
  [INFO FLW-0952] 0 delay buffers on 25 hold endpoints; 25 of them without setup slack for the whole chain.
  [INFO RSZ-0034] Found 338 slew violations.
  [INFO RSZ-0038] Inserted 893 buffers in 338 nets.
  [INFO FLW-0930] ECO changed 1053 cells and unrouted 2508 nets.

Its incremental global route ends without congestion, and no unrouted net
has guides longer than three times its bounding box plus 20 um. The
figures on the global route's parasitics, beside E7's:

========================================  ==========  ==========
Global route, SS unless noted             E7          E8
========================================  ==========  ==========
Cells changed / nets unrouted             1590/5015   1053/2508
Worst setup                               -3017.3     -129.9
Stall into ``g_tile[3]``                  -64.9       -67.1
Broadcast into a tile                     -262.8      -129.9
Hold at FF                                -20.0       -13.5
Nets with guides over 3 x box + 20 um     58          0
========================================  ==========  ==========

The worst broadcast path in E8 (``bc_data[66]`` into ``g_tile[11]``)
still carries one long net: a slew buffer at (224.9, 124.7) um drives
the next at (315.6, 129.9) um, 91 um east across ``g_tile[6]``, and the
global route takes it 190 um round through the channels above the tile
row (770 ps of slew at the far buffer's input, 256 ps of wire). 27 nets
are routed more than 1.5 times their box plus 10 um, all of this kind.
In E5's routed layout the tiles are crossed on M6 by about 50,000 um
of signal wire, a few percent of that layer's tracks over the tiles, so
the detour is not for want of M6 there; the cause is not found yet.

E8 was then routed (``make top-eco-route``, 14 threads). Freeing the pins
across router window edges unrouted 2,521 more nets, and detailed routing
reached no violations in 7 iterations, 1 h 47 min, with no antenna
violation::

  [INFO DRT-0199]   Number of violations = 26987.     (iteration 0)
  ... 1531, 967, 28, 5, 5 ...
  [INFO DRT-0199]   Number of violations = 0.         (iteration 6)
  [INFO DRT-0267] cpu time = 19:20:58, elapsed time = 01:47:27, memory = 23535.59 (MB), peak = 29187.68 (MB)
  [INFO ANT-0001] Found 0 pin violations.

The flow's final report (SS, extracted), against E5's:

============================  ====================  ====================
Figure                        E5                    E8
============================  ====================  ====================
Setup WNS / TNS, SS           -34.0 / -175.9 ps     -96.6 / -542.9 ps
Setup violations              10                    17
Hold violations, FF           8 (-19.9 ps)          0
Slew violations, SS           152                   88
Capacitance violations        0                     0
============================  ====================  ====================

The worst setup path runs from ``u_stall.stall`` to the enable of the clock
gate copy ``clone_1_u_project.u_phase70.u_gate.u_icg`` at the east edge,
through ``rebuffer19431``, ``rebuffer19430`` and ``rebuffer19429``: the
last two nets carry 109 ps and 119 ps of wire delay, with 329 ps and 358 ps
of slew at their loads. The chain's cells stand where they stood in E5, in
the channel between the first two tile rows (``rebuffer19431`` at x = 79
um, ``rebuffer19430`` at 190 um, ``rebuffer19429`` at 310.5 um, the gate at
410 um), so each hop is 100 to 120 um of wire; the round upsized
``rebuffer19429`` in place (BUFx10 to BUFx12f). This path's slack in E5 was
not read. The stall register itself is clocked at 626 ps, late on a tap
with nine delay buffers. Of the 88 slew violations, 56 are tile inputs
(``g_tile[7]``, ``g_tile[11]``, ``g_tile[3]``: 55 broadcast bits and one
scan input); which of their nets the global route took round the tiles has
not been read. The worst, 838 ps at ``_45130_/A2`` and three other loads of
its net, read 526 ps at that pin in E5.

Round E9 (on E8: clock moves, Vt trade, a second look on the global route)
==========================================================================

What S8 and scratch sessions on E8 showed (sign-off's extraction at SS and
FF, ``report_checks`` on the paths named):

- The worst path, -96.6 ps, leaves ``u_stall.stall``. The stall register
  sits at the central channel crossing (220.7, 100.4) um on a tap with nine
  delay buffers and is clocked at 626 ps at SS, the latest of the top. Its
  inputs (the tiles' queue-full flags through the OR tree) had 221.4 ps of
  setup slack at SS and 182.2 ps of hold slack; its outputs had 145.6 ps of
  hold slack at FF. Its enable path runs 200 um west to the projection
  unit's enable logic at x = 18 um and then 390 um east to the clock gate
  copies at x = 410 um: the last two hops, ``net19424`` (120 um of span)
  and ``net19423`` (100 um), are routed over 278 um and 210 um.
- The port registers that missed the 50 ps of port skew: ``g_tile[11].
  tile_rst_n`` (on a channel tap behind seven delay buffers, +54.9 ps at
  SS, +64.2 ps at FF) and, at FF only, the color input registers of the
  north taps n0, n2 and n3 (+51.8 to +55.6 ps; 211 registers). The sign-off
  command's mean is that of all the top's registers (571.3 ps at SS,
  355.1 ps at FF). The north taps reach the north edge on long wires: their
  registers arrive at 579 to 605 ps at SS and 401 to 411 ps at FF, so the
  fast corner speeds them up less than the mean.
- The color inputs' 154 stage-1 registers missed setup at SS by up to 7.2
  ps through eleven or twelve BUFx2 hold buffers each, with 8.4 ps of hold
  slack at FF. A hold buffer gives 28 ps at SS for 12 ps at FF.

What went into the round (``flow/lib/clock_moves.tcl``,
``flow/lib/window.tcl``, ``flow/pcu_top/config.mk``):

- The stall register's clock pin moves to the output of a delay buffer
  upstream on its own tap, 152 ps earlier at SS on the flow's parasitics
  (useful skew); ``g_tile[11].tile_rst_n``'s moves 51 ps earlier.
- One delay buffer less ahead of the north color taps n0, n2 and n3.
- Hold buffers on paths that miss setup move to a faster threshold voltage
  one at a time (R to L to SL), and step back where the hold slack through
  the buffer falls under the 5 ps margin. The Vt variants of every ASAP7
  cell differ only in the implant layer (212 cells compared in the three
  LEFs), so a cell that only changed Vt keeps its place and its wires.
- After the incremental global route, the rerouted nets are timed on their
  guides, and slew and setup are repaired on them alone where a pin is over
  320 ps of slew.

The round on E8's ``6_final`` (``make top-eco``, first in a scratch copy of
the flow's results)::

  before  slow  setup WNS   -96.6 ps  TNS    -683.5 ps  hold WNS    18.1 ps
  before  fast  setup WNS   128.0 ps  TNS       0.0 ps  hold WNS     3.8 ps
  [INFO FLW-0963] Clock move: u_stall.stall$_SDFF_PN0_/CLK from net clknet_1_0__leaf_pcu_clk_tap_c0_reg (588.3 ps at slow) to net pcu_clk_pad_180_n (driver output 436.3 ps, pin 436.3 ps); 160.0 ps asked.
  [INFO FLW-0963] Clock move: g_tile[11].tile_rst_n$_DFF_P_/CLK from net pcu_clk_tap_c2_reg (626.2 ps at slow) to net pcu_clk_pad_195_n (driver output 574.5 ps, pin 574.9 ps); 55.0 ps asked.
  [INFO FLW-0966] Clock unpad: 1 of 1 delay buffers ahead of pcu_clk_tap_n0_reg taken away (pcu_clk_pad_123).
  [INFO FLW-0966] Clock unpad: 1 of 3 delay buffers ahead of pcu_clk_tap_n2_reg taken away (pcu_clk_pad_132).
  [INFO FLW-0966] Clock unpad: 1 of 1 delay buffers ahead of pcu_clk_tap_n3_reg taken away (pcu_clk_pad_128).
  clock moved slow  setup WNS   -89.1 ps  TNS   -5737.4 ps  hold WNS    16.3 ps
  clock moved fast  setup WNS   128.0 ps  TNS       0.0 ps  hold WNS    -5.6 ps
  [INFO FLW-0967] Window trade: 216 endpoints with hold buffers below 5 ps of setup slack, 215 brought to it; 1208 buffers moved to a faster Vt, 0 taken back at the hold margin of 5 ps.
  window traded slow  setup WNS   -89.1 ps  TNS    -438.2 ps  hold WNS    16.3 ps
  [INFO RSZ-0094] Found 16 endpoints with setup violations.
  [INFO RSZ-0051] Resized 40 instances: 17 up, 0 up match, 0 down, 23 VT
  [INFO RSZ-0032] Inserted 10 hold buffers.
  timing repaired slow  setup WNS     5.0 ps  TNS       0.0 ps  hold WNS    18.1 ps
  timing repaired fast  setup WNS   128.0 ps  TNS       0.0 ps  hold WNS     5.1 ps
  [INFO RSZ-0034] Found 75 slew violations.
  [INFO RSZ-0038] Inserted 23 buffers in 75 nets.
  [INFO FLW-0930] First pass: ECO changed 43 cells and unrouted 210 nets.
  [INFO FLW-0968] First pass: 0 pins of the rerouted nets over 320 ps of slew on the global route's estimate (highest 182.0 ps at _39354_/A).

The clock moves left the clone's enable at -69.0 ps: its worst path then
starts at ``u_project.beat[3]`` in the west strip and runs through the same
chain; the setup repair closed it by sizing. The second pass found no pin
over the limit, so it made no change. In its first try it ran
``repair_design`` on the global route's estimate with every other net held,
and stopped on an unchanged net whose guides the session did not hold
(``[ERROR RSZ-0074] Failed to build tree from global routes for pin
'_63002_/Y' and net '_28632_'``); it now repairs only where it finds a pin
over the limit, and reports a failed repair instead of stopping.

E9 was then routed (``make top-eco-route``, 14 threads, with the
continuous integration run beside it at the lowest priority). Freeing the
pins across router window edges unrouted 2,535 more nets, and detailed
routing reached no violations in 9 iterations, 2 h 23 min, with no
antenna violation::

  [INFO DRT-0199]   Number of violations = 13039.     (iteration 0)
  ... 1329, 732, 41, 12, 10, 4, 4 ...
  [INFO DRT-0199]   Number of violations = 0.         (iteration 8)
  [INFO DRT-0267] cpu time = 22:37:30, elapsed time = 02:23:08, memory = 23979.83 (MB), peak = 29206.18 (MB)
  [INFO ANT-0001] Found 0 pin violations.

The flow's final report (SS, extracted), against E8's:

============================  ====================  ====================
Figure                        E8                    E9
============================  ====================  ====================
Setup WNS / TNS, SS           -96.6 / -542.9 ps     +5.2 / 0.0 ps
Setup violations              17                    0
Hold violations, FF           0                     0
Slew violations, SS           88                    61
Capacitance violations        0                     0
============================  ====================  ====================

Of the 61 slew violations, 49 are tile inputs (``g_tile[7]`` 30,
``g_tile[11]`` 17, ``g_tile[3]`` 2). The worst, 862 ps at ``_45130_/A2``
and three other loads of ``net32681``, is not new: ``wire32686`` at (350,
104) um drives four cells at (410, 137) um over 290 um of M2 and M3 (95 um
of span). On the extraction the slew repair sees the miss, but it plans
its buffers on a straight wire at 0.09 kOhm and 0.2 fF per um, which reads
231 ps at that pin (a scratch session on E9), so it leaves the net as it
is. Such nets need their route changed, not a buffer on the straight line.

The full sign-off run S9 on E9 (``--record``, record "Top sign-off") and
the own checks are in the README's status table. Setup and hold pass at
every corner and mode; the slack group failed only because its pending
row no longer had a miss under it, and the row was then removed. The own
clock-level check now fails on skew (169.9 ps at SS against 100 ps): the
stall register's early clock is an intended skew of about 150 ps, which
the check counts, as the specification's limit of 100 ps across top and
tiles does. The next round bounds the move so that the stall register
stays within 100 ps of the latest register (about 85 ps earlier than the
balance instead of 152), and takes the rest of the enable path's margin
from its repeaters.

Round E10 (on E9: slew nets routed again, bounded stall skew, crossbar ports)
=============================================================================

What S9 and scratch sessions on E9 showed (sign-off's extraction at SS
and FF):

- Of the 61 pins over the 320 ps slew limit at SS, most are single tile
  inputs driven from repeaters in the channel at x = 225 um, 95 um from
  their load (``net32681``: 290 um routed on M2 and M3, 862 ps). Over 300
  ps there are 91 such nets. The round's slew repair plans on straight
  wires and leaves them.
- Port skew: the sign-off mean is that of all 8,111 registers of the top
  (570.7 ps at SS, 354.8 ps at FF). The flow's own figure took the port
  registers' mean, 376.7 ps at FF, and read its widest distance, -49.2 ps,
  at the projection unit's input registers, where sign-off read +54.0 ps
  at the crossbar's. At FF the crossbar's key data registers of ports 0 and
  1 stood up to 54.0 ps after it (85 registers), those of ports 2 and 3 up
  to about 48 ps. Each port's head clock gate and its two store clock
  gates sit on one leaf net of the east taps (481 to 505 ps at SS); the
  tree level above arrives at 448.6 ps (south tap) and 479.6 ps (north
  tap).
- The stall register at 438.0 ps and the latest register of the top at
  607.9 ps (``u_crossbar.g_port[0].u_buffer.g_store[1].stored[28]``); the
  tiles' latest register lies at 602.9 ps. The stall register's own tap
  chain has delay-buffer outputs about every 25 ps from 438 ps on.
- The trunk from the clk port at the fastest Vt (a scratch round): 7.9 ps
  off the trunk's last buffer and, with its sharper edge, 26.5 to 27 ps off
  every register and tile pin below it at SS. The west strip branches off
  after the first trunk buffer and gained 4.4 ps only; with one delay
  buffer less on each of its four taps it moved with the rest (latest
  register 579.9 ps). But every input port then loses that time in setup
  at SS and every output in hold at FF: the scratch round added 284 hold
  buffers, ended at +2.0 ps of setup at SS, and ports 2 and 3 of the
  crossbar went to +52.3 ps of port skew at FF, since the mean moved more
  than their tap. The trunk stays as it is.

What went into the round (``flow/lib/eco.tcl``, ``flow/lib/clock_moves.tcl``,
``flow/lib/port_clock.tcl``, ``flow/pcu_top/config.mk``):

- Every net with a pin over 300 ps of slew on its extraction loses its
  wires and is routed again globally with the round's other nets; the
  second pass would buffer it along its new global route if that were
  still too long.
- Clock moves name the arrival at SS that a pin is to get, and taps the
  number of delay buffers they keep at most, so that a round on its own
  result changes nothing. The stall register goes to 515 ps (the chain's
  point nearest it, 516.6 ps), within 100 ps of the latest register. The
  twelve clock gates of the crossbar's four ports go one tree level up
  (450 and 480 ps).
- Port skew is also reported from the mean of all registers
  (``FLW-0990``), which gives sign-off's figures on E9 exactly (570.7 ps,
  354.8 ps, +54.0 ps, 85 over).
- The setup repair builds its buffer trees from the nets' routes; in the
  second scratch round it stopped on one (``[ERROR RSZ-0074] Failed to
  build tree from global routes for pin '_39304_/Y' and net
  'u_project.u_out_data.enable' ... found route to 1 pins, expected 2``).
  It now runs again on placement trees when that happens.

The round on E9's ``6_final`` (in a scratch copy of the flow's results,
whose ``6_eco_grt`` was then routed)::

  before  slow  setup WNS     6.7 ps  TNS       0.0 ps  hold WNS    18.4 ps
  before  fast  setup WNS   112.9 ps  TNS       0.0 ps  hold WNS    -3.4 ps
  [INFO FLW-0991] 91 nets with a pin over 300 ps of slew on their extracted wires (highest 862.3 ps at _45130_/A2); their wires are taken off.
  [INFO FLW-0990] Register clock before the clock moves, clk at fast: 8111 registers, mean 354.8 ps, earliest 285.9 (u_stall.stall$_SDFF_PN0_), latest 412.9 (u_crossbar.g_port[0].u_buffer.g_store[1].stored[28]$_DFF_P_); port registers +54.0 ps from the mean at u_crossbar.g_port[1].u_buffer.key_data[48]$_DFF_P_, 85 over 50 ps.
  [INFO FLW-0963] Clock move: u_stall.stall$_SDFF_PN0_/CLK from net pcu_clk_pad_180_n (438.0 ps at slow) to net pcu_clk_pad_214_n (driver output 516.4 ps, pin 516.6 ps); 515.0 ps asked.
  [INFO FLW-0980] Clock move: g_tile[11].tile_rst_n$_DFF_P_/CLK stays on net pcu_clk_pad_195_n (575.6 ps at slow, 571.0 ps asked).
  [INFO FLW-0981] Clock unpad: pcu_clk_tap_n2_reg has 2 delay buffers ahead of it, at most 2 asked.
  [INFO FLW-0990] Register clock after the clock moves, clk at slow: 8111 registers, mean 567.5 ps, earliest 516.6 (u_stall.stall$_SDFF_PN0_), latest 601.4 (u_project.u_phase70.q[39]$_DFF_P_); port registers +23.2 ps from the mean at u_color.out_data[128]$_DFF_P_, 0 over 50 ps.
  [INFO FLW-0990] Register clock after the clock moves, clk at fast: 8111 registers, mean 352.6 ps, earliest 325.7 (u_project.u_phase37.q[1]$_DFF_P_), latest 400.4 (u_project.u_phase70.q[39]$_DFF_P_); port registers +46.3 ps from the mean at u_color.stage1_data[62]$_DFF_P_, 0 over 50 ps.
  clock moved slow  setup WNS   -24.3 ps  TNS    -300.5 ps  hold WNS    -5.2 ps
  clock moved fast  setup WNS   112.9 ps  TNS       0.0 ps  hold WNS   -13.5 ps
  [INFO FLW-0967] Window trade: 47 endpoints with hold buffers below 5 ps of setup slack, 42 brought to it; 50 buffers moved to a faster Vt, 0 taken back at the hold margin of 5 ps.
  [INFO RSZ-0051] Resized 19 instances: 4 up, 0 up match, 0 down, 15 VT
  [INFO RSZ-0032] Inserted 182 hold buffers.
  timing repaired slow  setup WNS     5.1 ps  TNS       0.0 ps  hold WNS    18.4 ps
  timing repaired fast  setup WNS   112.9 ps  TNS       0.0 ps  hold WNS     5.1 ps
  [INFO FLW-0930] First pass: ECO changed 231 cells and unrouted 1511 nets.
  [INFO FLW-0968] First pass: 0 pins of the rerouted nets over 320 ps of slew on the global route's estimate (highest 143.5 ps at u_status_receive.range_culls[8]$_SDFFE_PN0P_/SE).

The global route took the 91 nets on routes that read at most 143.5 ps
at any of their pins, so the second pass made no change. The hold buffers
are on paths out of the crossbar's ports, which now launch one tree level
earlier at FF. The slew repair on the straight-wire model (0.09 kOhm/um)
reported 55 nets over the limit and changed none of them.

E10 was then routed (``make top-eco-route``, 14 threads, with the
continuous integration run beside it at the lowest priority). Freeing the
pins across router window edges unrouted 2,506 more nets, and detailed
routing reached no violations in 7 iterations, 2 h 18 min, with no
antenna violation::

  [INFO DRT-0199]   Number of violations = 15072.     (iteration 0)
  ... 1231, 643, 24, 1, 1 ...
  [INFO DRT-0199]   Number of violations = 0.         (iteration 6)
  [INFO DRT-0267] cpu time = 24:19:27, elapsed time = 02:17:32, memory = 25125.61 (MB), peak = 30370.77 (MB)
  [INFO ANT-0001] Found 0 pin violations.

The flow's final report (SS, extracted), against E9's:

============================  ====================  ====================
Figure                        E9                    E10
============================  ====================  ====================
Setup WNS / TNS, SS           +5.2 / 0.0 ps         +4.4 / 0.0 ps
Setup violations              0                     0
Hold violations               0                     1
Slew violations, SS           61                    68
Capacitance violations        0                     0
============================  ====================  ====================

The slew nets were not mended. ``net32681`` again runs 290 um (M2 121
um, M3 114 um, M5 45 um) and reads 845 ps at ``_45130_/A2``. Its guides
in E10's ``6_eco_grt`` already take it west from the driver at (350, 104)
um to x = 318 um, north up that channel to y = 190 um, east along the
channel above ``g_tile[7]`` and down at x = 409 um to its loads at (410,
137) um: the incremental global route, with every routed net around it
fixed, finds the direct channel full and goes round the tile, as in the
rounds before. The second pass did not see it, since the global route's
estimate read at most 143.5 ps on the rerouted nets where the extraction
after routing reads 845 ps; how that estimate reaches so low a figure on
a 290 um route has not been read. Such nets need their repeaters placed
along the route that they get, from its guides, or room made in the
direct channel.

The full sign-off run S10 on E10 (record "Top sign-off") and the own
checks are in the README's status table. Port skew now passes at every
corner (45.1 ps at worst) and the own clock-level skew with it (86.4 ps at
SS), but setup (-13.7 ps at SS, 127 endpoints) and hold (-2.7 ps at FF,
one scan path) fail where E9 met them. Most of the setup misses are the
color inputs: the port budgets count from the register nearest the mean
clock arrival, the round's moves changed that register, and the round's
hold repair then put 182 buffers on input paths, most on the color
inputs. The flow's estimate read +5.1 ps of setup there; the reference
register that the flow's session chose has not been compared with the
sign-off's. The hold miss runs from a store register of the crossbar's
port 2, now clocked one tree level earlier, to the mask FIFO's scan
input. The next round starts from E10 (E9 is kept beside it) and needs
repeaters placed along the detour that each slew net's guides take,
setup on the color inputs and the crossbar's clock gate enables against
the sign-off's reference register, and one clock leaf at TT (60.148 ps on
``u_project.u_phase70.q[39]``).
