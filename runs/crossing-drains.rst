================================================
Crossing drains and full scan, S14 to R14
================================================

The routed top E13 of the previous RTL went through a full sign-off run
(S14). Three changes then followed failing tests: the configuration
crossing drains after a register-port reset, ``pcu_sync`` has no
asynchronous clear, so every flop is on a scan chain again, and the
sustained-rate streams moved into ``tests/cases``. The tile's RTL is
unchanged. The top is laid out again from its synthesis, with the flow of
commit ``088f7eb``.

Detailed routing and final stages of E13
========================================

The ECO round E13 (record "Layout of the mended RTL") was routed in detail
on 6 threads in about 1 h 50 min at up to 22 GB. The violations per
iteration were 31,915, 2,331, 1,548, 95, 10, 10 and 0. The extraction then
read -167.6 ps of setup at SS, and the Vt stage (``eco_vt.tcl``) moved 84
cells to a faster threshold voltage, after which its own view read +2.2 ps
of setup at SS and -3.7 ps of hold at FF. The project's report on the
final database (``make top-report REPORT_STAGE=6_final``) read::

  cells 66097  area 8656.8 um2  core 129729.3 um2  utilization 6.7%
  threshold mix  LVT 28.4%  RVT 70.9%  SLVT 0.8%
  slow  setup WNS    -10.3 ps  TNS      -10.3 ps   hold WNS    10.9 ps
  fast  setup WNS    126.3 ps  TNS        0.0 ps   hold WNS   -20.2 ps  TNS  -2904.3 ps

Sign-off of E13, S14
====================

``signoff run signoff/pcu_top.toml -j 10 --record`` on E13 took 52 minutes.
25 groups passed, among them DRC, LVS, routing, IR drop (1.51% on VDD,
1.47% on VSS), power (175.5 mW on the workload at TT), equivalence, the
bench on the netlists and the mutants. Four failed::

  FAIL  crossings    in mode shift, u_cfg_apply.ack to u_cfg_send.u_ack_sync.stage1:
                     stage 1 of 2 must feed one flip-flop of its own clock and
                     nothing else, and feeds u_cfg_send.u_ack_sync.q,
                     u_reg_port.reg_rdata[11]
  FAIL  slack        hold/func/FF -2.8 ps, color_in_data[135] to
                     u_color.stage1_data[135]; 46 of 19384 endpoints miss
  FAIL  clocks       port_skew/func/FF/clk 53.2 ps (at most 50), 42 of 1132
                     port registers over
  FAIL  electrical   slew/func/SS 4 pins over; worst place16546/A 356.5 ps
                     (at most 320)

Setup met at every corner (+2.2 ps at SS), the clock-pin slew at TT was
59.2 ps against 60 ps and ``scan_out[16]`` had its buffer. In shift mode
every flop takes its chain's scan input, so a synchronizer's first stage
feeds whatever follows it on the chain. The chains are stitched in
location order, and on E13 the first stages of ``u_cfg_send``'s ack and want
synchronizers were followed by a register of ``u_reg_port`` and by another
first stage. The same check also found ``u_cfg_apply.cfg`` taking
``u_cfg_send.transfer`` in shift mode with no qualifier. The sign-off
configuration now has a shift-mode entry of scheme other for these
crossings, with its reason: the handshakes carry nothing while every flop
shifts, and each chain holds the flops of one clock only.

The own checks on E13, with its extraction, read::

  flat_timing func  slow    setup WNS  -35.9  hold WNS  18.5  FAIL
  flat_timing func  fast    setup WNS  163.1  hold WNS  -8.0  FAIL
  clock_levels func  slow    clk insertion  607.1 skew   87.7  FAIL
  clock_levels func  fast    clk insertion  405.1 skew   85.9  PASS

The flat setup miss went from -87.5 ps on R13 to -35.9 ps (a broadcast bit
into ``g_tile[3]``), and the flat hold miss is on ``g_tile[0]``'s reset
input. The clock insertion grew from 597.8 to 607.1 ps at SS. The floorplan
check on the final database passed with no channel cells, and the scan
shift and four-state runs passed.

Configuration drain
===================

With ``clk`` stopped across a register-port reset, START loaded X with the
reset values on ack_s = 0 alone, while the core's request synchronizer
still held the request from before the reset. The core then applied X
within a nanosecond of its change. The new own run ``test=cfg_crossing``
stops ``clk`` 0 to 24 cycles after a COMMIT's reg_ack, holds ``cfg_rst_n``
low for 8 cycles and restarts ``clk`` at 8 offsets around the edge at which
the reset ends (200 points). The own bench asserts that X never changes
while the core can still apply it. The RTL before the change fails::

  ERROR cfg_crossing cycle 12911 (17197730): the transfer register changed
  while the core could still apply it (request synchronizer 11, ack 0,
  apply 1), clk stopped 8 cycles after a COMMIT, restarted 0.01 ns after
  the edge at which the cfg reset ends
  BENCH FAIL: 19 errors

The 19 errors are at stops 6, 7 and 8. At the ports every point passed on
the old RTL as well, because simulation copies whole values. After the
change ``pcu_cfg_send`` drains the crossing as the status crossing does
after a core reset, and the run passes at TILE_ROWS = 3 and 4 (28 s and
34 s), with the rest of the own list.

Full scan
=========

The status crossing's drain alone keeps S from changing while the register
side can still copy it, and ``test=crossing`` passes without the
asynchronous clear of the first synchronizer flop. With the clear gone the
block has no DFFASRHQN flop, and the scan shift run lists no flop as left
off the chains. On E13's netlist it now fails::

  FAIL  pcu_top: 1 flops or tiles on no traced chain:
      u_status_receive.u_req_sync.stage1$_DFF_PN0_

Tile sign-off, S15
==================

The tile's RTL and constraints did not change, but its sign-off bench runs
the whole testbench, so the tile was signed off again on commit
``088f7eb`` (``signoff run signoff/pcu_tile.toml -j 4 --record``, T4's
layout)::

  SIGNOFF PASS pcu_tile: 26 passed

The workload run's first Gaussian now enters at 378.7 ns instead of
348.7 ns, because the reset-value transfer waits for the drain. The figures
of S13 are otherwise unchanged (setup +10.2 ps, hold +5.4 ps).

Top, P8 to R14
==============

The top was synthesized and placed again from an empty results folder
(``make top-final FLOW_CORES=10``). The chains hold 8,578 scan flops, 8 more
than P7 (chain 16 has 460 ``cfg_clk`` flops). The figures of the project's
report at each stage, against the previous layout of the same flow::

  Stage         P7 / C7 / R13                P8 / C8 / R14
  3_place       -78.1 ps, hold -4.9 ps       -26.7 ps, hold -5.5 ps
  4_cts         -8.8 ps, hold +6.0 ps        -4.6 ps, hold +5.6 ps
  5_1_grt       -21.9 ps (grt), no overflow  -61.9 ps (grt), no overflow

The floorplan check on P8 fails on the same five channel cells as on P7
(stall OR-tree gates, one per-tile reset register), which the ECO round
gathers. The global route placed 1,753 hold delay buffers on 1,440
endpoints; setup repair had reached -12.8 ps before them. Ahead of detailed
routing, 22 pins moved clear of the supply straps and setup repair on the
new global route read -229.7 ps before and -49.9 ps after it, with -43.4 ps
of hold (R13: -9.4 ps and -5.0 ps). Detailed routing (10 threads) left these violations after each of its 20
iterations::

  27232 8319 7451 1117 654 517 454 328 233 210 180 176 164 166 89 77 49 136 117 114 81

R13 reached none after 9. The stage, with its pre-route repair, took
3 h 34 min at up to 29.1 GB.
After iteration 5, 422 of the 517 violations lay within 14 um of the west
edge at y = 100 to 120 um, next to the register port's pins, where the
placement held 330 of 336 um^2 of cells: 928 hold buffers from the clock
tree step and 162 from the global route, 336 of them on ``gin_data``
inputs and the rest on the projection unit's scan hops. The 81 left at the
end are on M3, M4 and V3 at that spot (15) and at the east edge by the key
ports (66), where the narrow east strip is 70% full. The final report on
the extraction read::

  cells 65193  area 8549.3 um2  core 129599.9 um2  utilization 6.6%
  threshold mix  LVT 29.0%  RVT 70.3%  SLVT 0.7%
  slow  setup WNS   -110.6 ps  TNS     -724.8 ps   hold WNS    -0.7 ps
  fast  setup WNS    154.0 ps  TNS        0.0 ps   hold WNS   -30.2 ps  TNS  -2067.7 ps

with 260 pins over the slew limit (up to 732 ps on broadcast nets round
the tiles) and the worst setup path a broadcast bit into ``g_tile[3]``.
R13 read -24.7 ps and -34.1 ps. The routed database is the start of ECO
round E14, whose repair session, like E13's, first read::

  before        slow  setup WNS  -110.6 ps  TNS  -801.4 ps  hold WNS  -0.7 ps
  before        fast  setup WNS   165.4 ps  TNS     0.0 ps  hold WNS -31.4 ps
  Drive: 1129 repeaters resized, 9 still over 120 ps.
  timing repaired slow setup WNS   5.7 ps  TNS   0.0 ps  hold WNS  18.9 ps
  timing repaired fast setup WNS 165.4 ps  TNS   0.0 ps  hold WNS   8.0 ps

.. image:: pcu_top_r14.png

Own checks on R14
=================

The scan shift run on the routed netlists of the tile and of R14 traces
every flop onto a chain and shifts every chain::

  pcu_top: 8578 own flops on 17 chains
  PASS  every chain shifts its pattern after its traced length

The four-state reset run passes on both levels::

  PASS  every control output is known after the resets

The ECO round does not restitch the chains, so its result keeps them. The
flat timing and clock-level checks wait for the round's routed database.

Sign-off of R14, S16
====================

R14 was signed off before its ECO round, through a scratch copy of the
top's configuration that pointed at a copy of its results
(``signoff run ... -j 6``, without ``--record``, so the record group failed
for want of its rows). It took 70 minutes. 22 groups passed, among them
crossings (10 of 10, with the shift-mode entry), equivalence, the bench on
the netlists, coverage, mutants, power (174.8 mW at TT) and port skew
(37.1 ps at FF). Seven failed::

  FAIL  slack        setup/func/SS -110.6 ps, u_sequencer.bc_data[186] to
                     g_tile[3].u_tile/bc_data[186], 28 endpoints;
                     hold/func/FF -31.4 ps, a scan hop in u_project, 192 endpoints
  FAIL  electrical   slew/func/SS 260 pins over; worst 732.0 ps
  FAIL  clocks       clock-pin slew at TT 180.3 ps on 38 pins (u_phase60)
  FAIL  ir           drop/VDD 2.77%, drop/VSS 2.80% (at most 2.25%)
  FAIL  routing      the router's violations: VSS and key_data pins at
                     x = 432.33 um on M3, M4 and V3, VDD and nets at the
                     west edge on M3
  FAIL  lvs          2 shorts: VSS to key_data[137], key_data[171] and
                     key_data[1]; VDD to cfg_clk and net20907
  FAIL  drc          M4.AUX.3 (32), M4.S.1 (30), V3.S.1 (3), at the same spots

The drop is over because the denser M8 and M9 straps of
``flow/pcu_top/upper_grid.tcl`` go in during the ECO round (E13 read 1.51%
with them). Timing, slew and the clock pins are what the ECO round
repairs. The routing, LVS and DRC failures are the router's 81 violations:
the east key_data pins at the die edge meet a VSS shape on the layers below
their M6 pin, and the west spot is the full rows beside the register port.

East edge and the M5 straps
===========================

R13's die was 432.864 um wide and R14's 432.432 um: the west strip's cell
area came out 9 um^2 smaller (5,248 against 5,257 um^2), and the strip lost
one site. The top's M5 strap pairs repeat every 5.4 um from 0.24 um, so on
R14 the last VSS strap (x = 432.240 to 432.360 um) overlaps the ends of the
east M4 pins (x = 432.348 to 432.432 um), which stand on neighbouring tracks
(80 ``key_data`` pins between y = 100 and 108 um). On R13 the same strap lay
0.42 um short of the pins. The router's last violations on the east edge
are that strap against those pins. The floorplan script now widens the
west strip by whole sites until the east edge lies at least 1 um past the
start of a strap pair and 0.4 um short of the next. On the present netlist
(floorplan stage alone, in a scratch results folder)::

  [INFO FLW-0937] East edge 1.056 um past an M5 strap pair, west strip 39.744 um (2 sites added).
  [INFO FLW-0905] Array of 4 x 3 tiles at 95.90 x 95.04 um, die 433.30 x 300.24 um.

The last pair then ends at 432.552 um, 0.66 um short of the pins. The bump
sites do not change (``make top-bumps`` on that floorplan rewrites the same
file). R14 and E14 keep the die of commit ``088f7eb``; the next layout of
the top takes the new outline. The west spot is a matter of density, not of
straps, and is not changed here.

Top with the new outline, P9 and C9
===================================

The top was placed again on that outline (4 threads, from the same
synthesis) while E14 routed. The project's report reads, against P8 and
C8::

  Stage      P8 / C8                       P9 / C9
  3_place    -26.7 ps, hold -5.5 ps (FF)   -18.8 ps, hold -6.2 ps (FF)
  4_cts      -4.6 ps, hold +5.6 ps (FF)    +1.9 ps, hold +0.6 ps (FF)

Its global route had started when this record was written.

Not run
=======

ECO round E14 was stopped in its detailed route after four iterations
(48,906, 7,746, 6,039 and 2,922 violations; E13 had 31,915, 2,331, 1,548
and 95), because its outline still has the strap conflict and its memory
was needed for the new outline's route. Its global route (``6_eco_grt``)
is kept. No sign-off run, flat timing or clock-level check has therefore
been made on a layout of the present RTL after an ECO round.
