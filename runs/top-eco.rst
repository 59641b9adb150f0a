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
estimate (the flow's ``analyze_power_grid`` at the typical corner with the
sign-off layer resistances, the bump sites of ``signoff/pcu_top.bumps.toml``
as sources and the tool's own vectorless power, on R10) gave:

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
