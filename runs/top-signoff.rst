==============
Top sign-off
==============

The first sections cover partial runs on a global-routing database; the
first full run on the routed top, S5, follows them. Partial
runs of the sign-off command (``--only``, which is no sign-off) ran on the
global-routing database of R8 in place of the final one, through a copy of
``signoff/pcu_top.toml`` whose ``odb`` pointed at ``5_1_grt.odb``. They
judge the checks that do not need routed wires or a GDS.

First partial run (configuration of commit ``92a397d``)::

  FAIL  crossings    1 of 2 items passed
        fail unlisted/func: 225 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous) to
        u_cfg_reset.stage1 (cfg_clk), rst_n (asynchronous) to u_core_reset.stage1 (clk),
        u_cfg_apply.ack (clk) to u_cfg_send.u_ack_sync.stage1 (cfg_clk) and 6 more.
  FAIL  rtl          4 of 6 items passed
        fail registers: 36 of 8788 registers' next states differ from the RTL:
        u_project.u_rcp_det.quotient[0], ...
        fail macros: 12 of 2532 macro inputs differ from the RTL: g_tile[9].u_tile/scan_in, ...
        note: 2 registers of the RTL have no partner: u_project.u_rcp_z.divisor[15],
        u_project.u_rcp_det.divisor[15]
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed

Diagnosis and fixes, each in the top's sign-off configuration:

- crossings: the configuration listed no crossing. The top has the five of
  specification section 9: the request and acknowledge signals of the two
  handshakes into two-flop synchronisers, the two resets into their reset
  synchronisers, and the held data of the configuration transfer and of the
  status crossing, loaded when the synchronised request rises. Listed as
  synchroniser, reset and qualified entries; crossings then passed 7 of 7.
- rtl, registers: synthesis replaced bit 15 of each reciprocal unit's
  divisor register by its constant (the divisor is a normalised significand
  with a leading 1). Compared from matching start states, the quotient and
  remainder then differ only in states where that bit is 0, which no run
  reaches. Listed under ``[[retimed]]``, so that what those bits feed rests
  on the random runs.
- rtl, macros: scan stitching feeds each tile's scan input from its chain's
  share of the top's flops, where the RTL feeds it from the port. A tile
  does not read its scan input with ``scan_en`` at 0, so the comparison
  holds the tiles' scan inputs at 0 beside ``scan_en``. rtl then passed
  7 of 7; 10 of 28,862 compare points rest on 20,000 random cycles.
- structure: ``reg_addr[1:0]`` are unread, as the interface description
  says (byte address of 32-bit registers); listed as allowed. structure
  then passed 7 of 7.

With those entries (commit ``f293351``), on the same database::

  PASS  crossings    7 of 7 items passed
  PASS  rtl          7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  placement    4 of 4 items passed
  PASS  macros       7 of 7 items passed
  PASS  levels       1 of 1 items passed

The other groups failed or stopped there for want of a routed database:
sdc, clocks, constrained, exceptions, power and ir stopped with "extraction
found no routed net", and grid found 44,016 supply pins of cells added after
the power grid that the final report's global connection has not yet tied.
They were not judged. The tile's sign-off was run again (S4) into the folder
that the levels check reads, on the same inputs as S3, with the same verdict
(SIGNOFF PASS, 27 passed).

S5, first full run on the routed top
====================================

``signoff run signoff/pcu_top.toml -j 10 --record`` (sign-off configuration
of commit ``955d7bb``) on R10's routed database and GDS (the tile's layout
merged), before the top's ECO round. The run took 64 minutes, most of it in
the DRC windows. The tool's lines::

  PASS  lock, size, placement, design, structure, grid, crossings, equiv, parasitics
  FAIL  electrical   1 of 13 items passed, 353 s
        fail slew/func/SS: 217 pins over; worst _42424_/A 0.5408 ns (at most 0.32), _44763_/A2 0.5408 ns (at most 0.32)
        fail capacitance/func/SS: 1 pins over; worst place16014/Y 93.01 fF (at most 92.16)
        fail slew/func/TT: 129 pins over; ...  fail slew/func/FF: 108 pins over; ...
        (the same in shift mode)
  FAIL  slack        25 of 30 items passed, 362 s
        fail setup/func/SS: -0.012902 ns (at least 0), u_project.beat[0]$_SDFFE_PN0P_/QN to
        u_project.u_exponent_max.q[5]$_DFF_P_/D; 8 of 19573 endpoints miss, by 0.07455 ns in all
        fail hold/func/TT: -0.005393 ns (at least 0), u_queue.entry[363]$_DFF_P_/QN to
        u_project.u_phase70.q[36]$_DFF_P_/SI; 2 of 19380 endpoints miss
        fail hold/func/FF: -0.027161 ns (at least 0), u_project.g_mul[2].u_mul.rows_s1[68]$_DFF_P_/QN to
        u_color.stage1_valid$_DFF_P_/SI; 236 of 19380 endpoints miss, by 2.817 ns in all
        (hold the same in shift mode)
  PASS  corners, macros, bench, coverage, power, gatesim, lvs, routing, exceptions
  FAIL  clocks       13 of 16 items passed, 1214 s
        fail slew/func/TT: 99.268 ps (at most 60), u_project.u_phase30.q[77]$_DFF_P_/CLK; 55 of 8564 pins over
        fail port_skew/func/FF/clk: 0.053356 ns (at most 0.05), u_color.stage1_data[129]$_DFF_P_/CLK
        at 0.4071, mean 0.3537; 143 of 1131 port registers over
        fail slew/shift/TT: 99.268 ps (at most 60), ...
  PASS  constrained, sdc
  FAIL  ir           0 of 2 items passed, 1528 s
        fail drop/VDD: 2.8829 % (at most 2.25), 20.2 mV at clkbuf_leaf_1_u_sequencer.run_clk (3.726, 147.96)
        fail drop/VSS: 2.6243 % (at most 2.25), 18.4 mV at pcu_clk_tap_s3_reg_49 (223.452, 100.17)
  PASS  rtl, mutants
  PASS  drc          3 of 3 items passed, 3813 s
        note: the deck ran on 258 of the die's 1290 windows; --seed draws others
        note: 112662 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  levels, goals
  SIGNOFF FAIL pcu_top (not signed off): 25 passed; failed: ir, slack, clocks, electrical;
  not applicable: frozen, antenna, rebuilt, faults, record

The run wrote the top's figures to ``runs/signoff.csv`` (setup slack
-12.9 ps, hold slack -27.2 ps, 178.3 mW, 906,425 um of wire). The misses,
read from the reports:

- electrical: the slew misses are on signal nets of the broadcast register
  and the projection unit driven by buffers that placement inserted; the
  worst flat path (``make flat-timing``,
  -101.1 ps at SS) runs through one of them, ``place15862`` (BUFx3, 80 fF,
  359 ps) into ``g_tile[3]``. The ECO round did not repair slew; it now runs
  ``repair_design`` before its timing repair.
- slack: the setup misses (8 endpoints, 74.6 ps in all) and the hold misses
  (236 endpoints at FF) are what the ECO round is for; it has not run on the
  top, since its routing pass goes over the whole design (on the tile it
  took 28 minutes against the detailed routing's 38, so on the top about
  two hours); it was not started before this record.
- clocks: the pin slew misses sit on leaf nets of the tree builder's trees
  in the projection unit, and the port registers of the color band are up
  to 53.4 ps from the mean at FF; not yet worked on.
- ir: the worst points are clock buffers at the west edge (x 3.7 um), west
  of the first M8/M9 strap at 11.7 um, and a tap buffer in the south band.
  The flow's own estimate on the same database gave 1.70% and 1.91%; the
  difference between the two analyses has not been read.

Each miss stands in ``signoff/pending``; with those rows the next run ends
in SIGNOFF OPEN where nothing else fails.

S7, full run on the routed top after its ECO round
==================================================

``signoff run signoff/pcu_top.toml -j 12 --record`` on the routed database
of ECO round E5 (R10 with the clock leaf split, the slew, setup and hold
repair, the nets rerouted, and the denser M8 and M9 straps; record "Top
ECO"), flow of commit ``e1bbfd6``, with the ``ir`` row taken out of
``signoff/pending``. The run took 71 minutes. The tool's lines::

  PASS  lock, size, placement, design, structure, crossings, grid, equiv, macros, parasitics
  OPEN  electrical   7 of 13 items passed, 286 s
        fail slew/func/SS: 152 pins over; worst _45130_/A2 0.5259 ns (at most 0.32), _44013_/A2 0.5258 ns (at most 0.32)
        fail slew/func/TT: 76 pins over; ...  fail slew/func/FF: 58 pins over; ...
        (the same in shift mode)
  OPEN  slack        25 of 30 items passed, 288 s
        fail setup/func/SS: -0.033969 ns (at least 0), u_project.u_x_floor.q[12]$_SDFF_PP0_/QN to
        clone_1_u_project.u_out_data.u_gate.u_icg/ENA; 108 of 19579 endpoints miss, by 0.934 ns in all
        fail hold/func/TT: -0.010242 ns (at least 0), u_queue.entry[359]$_DFF_P_/QN to
        u_project.u_phase70.q[39]$_DFF_P_/SI; 4 of 19386 endpoints miss, by 0.02187 ns in all
        fail hold/func/FF: -0.02009 ns (at least 0), same path; 4 of 19386 endpoints miss, by 0.05094 ns in all
        (hold the same in shift mode)
  PASS  corners, bench, coverage, power, gatesim, routing, exceptions
  OPEN  clocks       13 of 16 items passed, 1078 s
        fail slew/func/TT: 92.052 ps (at most 60), u_project.u_phase30.q[71]$_DFF_P_/CLK; 3 of 8564 pins over
        fail port_skew/func/FF/clk: 0.052228 ns (at most 0.05), u_color.stage1_data[159]$_DFF_P_/CLK
        at 0.4065, mean 0.3543; 94 of 1131 port registers over
        fail slew/shift/TT: 92.052 ps (at most 60), ...
  PASS  constrained, sdc
  PASS  ir           2 of 2 items passed, 1113 s
  PASS  lvs, rtl, mutants
  PASS  drc          3 of 3 items passed, 3144 s
        note: the deck ran on 258 of the die's 1290 windows; --seed draws others
        note: 129887 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  levels, goals
  SIGNOFF OPEN pcu_top (not signed off): 26 passed; open: slack, clocks, electrical;
  not applicable: frozen, antenna, rebuilt, faults, record

The run wrote the top's figures to ``runs/signoff.csv`` (setup slack
-34.0 ps, hold slack -20.1 ps, 178.6 mW, 907,364 um of wire). Against S5:

===========================  =============================  =============================
Item                         S5 (R10)                       S7 (E5)
===========================  =============================  =============================
setup, SS                    -12.9 ps, 8 endpoints          -34.0 ps, 108 endpoints
hold, FF                     -27.2 ps, 236 endpoints        -20.1 ps, 4 endpoints
hold, TT                     -5.4 ps, 2 endpoints           -10.2 ps, 4 endpoints
slew, SS                     217 pins, worst 540.8 ps       152 pins, worst 525.9 ps
capacitance                  1 output over                  met
clock-pin slew, TT           55 pins, worst 99.3 ps         3 pins, worst 92.1 ps
port skew, FF / TT           53.4 ps / 49.8 ps              52.2 ps / met
static drop, VDD / VSS       2.88% / 2.62%                  met (the denser straps)
DRC, LVS                     pass                           pass
verdict                      SIGNOFF FAIL (4 groups)        SIGNOFF OPEN (3 groups, all pending)
===========================  =============================  =============================

Read from the reports: the two worst setup misses are the enables of the
clock gate copy ``clone_1_u_project.u_out_data.u_gate.u_icg`` and of its own
copy ``pcu_clk_split_2``, which the clock leaf split added on the same
enable net at the east edge (record "Top ECO", round E5); the hold misses are the scan inputs of ``u_project.u_phase70``,
whose registers hang on a leaf that the round split, the copy of a clock
gate copy now making them the latest registers of the tree (615.7 ps at SS
in ``make clock-levels``). The three pins still over the clock-pin slew
limit (92.1 ps at TT) include ``u_project.u_phase30.q[71]``, on the half of
the split leaf ``clknet_3_1__leaf_u_project.u_phase30.gated_clk`` that
stayed with its driver (4 of its 9 sinks); why that half is still over
has not been read. The next ECO round repairs on this database's own
extraction.

S8, full run on the routed top after ECO round E8
=================================================

``signoff run signoff/pcu_top.toml -j 12 --record`` on the routed database
of ECO round E8 (E5 with the tiles' input slew repaired, without the port
clock pads; record "Top ECO"), flow of commit ``8dde4e6``. The run took
47 minutes. The tool's lines::

  PASS  lock, size, placement, design, structure, crossings, equiv, grid, macros, parasitics
  OPEN  electrical   7 of 13 items passed, 234 s
        fail slew/func/SS: 88 pins over; worst _45130_/A2 0.8381 ns (at most 0.32), _41630_/A2 0.838 ns (at most 0.32)
        fail slew/func/TT: 76 pins over; ...  fail slew/func/FF: 74 pins over; ...
        (the same in shift mode)
  OPEN  slack        29 of 30 items passed, 238 s
        fail setup/func/SS: -0.096553 ns (at least 0), u_stall.stall$_SDFF_PN0_/QN to
        clone_1_u_project.u_phase70.u_gate.u_icg/ENA; 193 of 19579 endpoints miss, by 1.238 ns in all
  PASS  corners, bench, coverage, power
  OPEN  clocks       13 of 16 items passed, 969 s
        fail port_skew/func/SS/clk: 0.054912 ns (at most 0.05), g_tile[11].tile_rst_n$_DFF_P_/CLK at 0.6262,
        mean 0.5713; 1 of 1131 port registers over
        fail port_skew/func/TT/clk: 0.062698 ns (at most 0.05), same register at 0.4969, mean 0.4342; 1 of 1131 over
        fail port_skew/func/FF/clk: 0.064249 ns (at most 0.05), same register at 0.4193, mean 0.3551; 211 of 1131 over
  PASS  exceptions, constrained, sdc, lvs, gatesim, routing
  PASS  ir           2 of 2 items passed, 1386 s
  PASS  rtl, mutants
  PASS  drc          3 of 3 items passed, 2825 s
        note: the deck ran on 258 of the die's 1290 windows; --seed draws others
  PASS  levels, goals
  SIGNOFF OPEN pcu_top (not signed off): 26 passed; open: slack, clocks, electrical;
  not applicable: frozen, antenna, rebuilt, faults, record

The run wrote the top's figures to ``runs/signoff.csv`` (setup slack
-96.6 ps, hold slack +3.8 ps, 178.9 mW, 931,855 um of wire). Against S7:

===========================  =============================  =============================
Item                         S7 (E5)                        S8 (E8)
===========================  =============================  =============================
setup, SS                    -34.0 ps, 108 endpoints        -96.6 ps, 193 endpoints
hold, FF                     -20.1 ps, 4 endpoints          +3.8 ps (met)
hold, TT                     -10.2 ps, 4 endpoints          +9.1 ps (met)
slew, SS                     152 pins, worst 525.9 ps       88 pins, worst 838.1 ps
tile input pins over, SS     not limited in the views       56 (55 broadcast, 1 scan)
capacitance                  met                            met
clock-pin slew, TT           3 pins, worst 92.1 ps          met
port skew, SS / TT / FF      met / met / 52.2 ps            54.9 / 62.7 / 64.2 ps
static drop, VDD / VSS       1.64% / 1.48%                  1.64% / 1.48%
DRC, LVS                     pass                           pass
mutants, all / control       pass                           29 of 30 / 20 of 20
verdict                      SIGNOFF OPEN (3 groups)        SIGNOFF OPEN (3 groups)
===========================  =============================  =============================

Hold and the clock-pin slew are closed by E8's repairs and leaf splits. The
setup miss is the stall register's path to a clock gate copy at the east
edge, over a chain of three buffers 100 to 120 um apart in the channel
between the first two tile rows (record "Top ECO", round E8). Port skew
now binds on ``g_tile[11].tile_rst_n``, the reset register of a tile,
clocked at 626 ps at SS, as late as the stall register; why it stands
further above the mean than the worst register of S7 has not been read. 55 of the 56 tile input pins over the slew limit are
broadcast bits into ``g_tile[7]``, ``g_tile[11]`` and ``g_tile[3]``.

S9, full run on the routed top after ECO round E9
=================================================

``signoff run signoff/pcu_top.toml -j 12 --record`` on the routed database
of ECO round E9 (record "Top ECO": the stall register's useful skew,
``g_tile[11].tile_rst_n``'s and the north color taps' earlier clock, the
hold buffers' Vt trade), flow of commit ``fa642b3``. The run took 62
minutes, beside the own checks. The tool's lines::

  PASS  lock, size, design, placement, structure, crossings, equiv, grid, macros, parasitics
  OPEN  electrical   7 of 13 items passed, 366 s
        fail slew/func/SS: 61 pins over; worst _45130_/A2 0.8623 ns (at most 0.32), _41630_/A2 0.8622 ns (at most 0.32)
        fail slew/func/TT: 60 pins over; ...  fail slew/func/FF: 59 pins over; ...
        (the same in shift mode)
  FAIL  slack        30 of 31 items passed, 372 s
        fail pending/*: nothing fails under the pending row pcu_top:slack: remove the row
  PASS  corners, bench, coverage, gatesim, power, lvs, exceptions
  OPEN  clocks       15 of 16 items passed, 1563 s
        fail port_skew/func/FF/clk: 0.054026 ns (at most 0.05), u_crossbar.g_port[1].u_buffer.key_data[48]$_DFF_P_/CLK
        at 0.4088, mean 0.3548; 85 of 1131 port registers over
  PASS  constrained, sdc, routing
  PASS  ir           2 of 2 items passed, 1864 s
  PASS  rtl, mutants
  PASS  drc          3 of 3 items passed, 3699 s
  PASS  levels, goals
  SIGNOFF FAIL pcu_top (not signed off): 26 passed; failed: slack; open: clocks, electrical;
  not applicable: frozen, antenna, rebuilt, faults, record

Every timing item passed: setup +3.3 ps at SS (``color_in_data[157]`` to
its stage-1 register), hold +3.6 ps at FF and +9.4 ps at TT. The group
failed only on its pending row, which had no miss left under it; the row
was removed and ``signoff run signoff/pcu_top.toml --only slack`` (its own
``--out``) then passed the group. Against S8:

===========================  =============================  =============================
Item                         S8 (E8)                        S9 (E9)
===========================  =============================  =============================
setup, SS                    -96.6 ps, 193 endpoints        +3.3 ps (met)
hold, FF                     +3.8 ps (met)                  +3.6 ps (met)
slew, SS                     88 pins, worst 838.1 ps        61 pins, worst 862.3 ps
capacitance                  met                            met
clock-pin slew, TT           met                            met
port skew, SS / TT / FF      54.9 / 62.7 / 64.2 ps          met / met / 54.0 ps
clock skew (figure)          not read                       169.9 ps at SS
static drop, VDD / VSS       1.64% / 1.48%                  1.64% / 1.48%
DRC, LVS                     pass                           pass
mutants, all / control       29 of 30 / 20 of 20            29 of 30 / 20 of 20
verdict                      SIGNOFF OPEN (3 groups)        FAIL (slack: stale row), 2 open
===========================  =============================  =============================

The port skew left at FF is now on the crossbar's port buffer output
registers in the east strip (``key_data``, 85 registers up to 54.0 ps
after the mean); at SS and TT it is met. The clock skew figure of 169.9
ps is the stall register's intended early clock; the command records it
and does not judge it, the own clock-level check does (README).

S10, full run on the routed top after ECO round E10
===================================================

``signoff run signoff/pcu_top.toml -j 12 --record`` on the routed database
of ECO round E10 (record "Top ECO": the slew nets routed again, the stall
register's early clock bounded, the crossbar's four ports one clock tree
level up), flow of commit ``7b4ef23``. The run took 77 minutes, beside the
own checks. The tool's lines::

  PASS  lock, size, placement, design, structure, crossings, equiv, grid, macros, parasitics
  OPEN  electrical   7 of 13 items passed, 363 s
        fail slew/func/SS: 68 pins over; worst _45130_/A2 0.8451 ns (at most 0.32), _41630_/A2 0.8449 ns (at most 0.32)
        fail slew/func/TT: 59 pins over; ...  fail slew/func/FF: 58 pins over; ...
        (the same in shift mode)
  FAIL  slack        27 of 30 items passed, 369 s
        fail setup/func/SS: -0.013744 ns (at least 0), key_ready[1] to u_crossbar.g_port[1].u_buffer.g_store[1].u_gate.u_icg/ENA; 127 of 19579 endpoints miss, by 0.6333 ns in all
        fail hold/func/FF: -0.002687 ns (at least 0), u_crossbar.g_port[2].u_buffer.g_store[1].stored[32]$_DFF_P_/QN to u_crossbar.u_mask_fifo.g_back[3].stored[7]$_DFF_P_/SI; 1 of 19386 endpoints miss
        fail hold/shift/FF: (the same path)
  PASS  corners, bench, coverage, power, lvs, gatesim, routing, exceptions
  OPEN  clocks       14 of 16 items passed, 1713 s
        fail slew/func/TT: 60.148 ps (at most 60), u_project.u_phase70.q[39]$_DFF_P_/CLK; 1 of 8564 pins over
        fail slew/shift/TT: (the same pin)
  PASS  constrained, sdc, ir, rtl, mutants
  PASS  drc          3 of 3 items passed, 4415 s
  PASS  levels, goals
  SIGNOFF FAIL pcu_top (not signed off): 26 passed; failed: slack; open: clocks, electrical;
  not applicable: frozen, antenna, rebuilt, faults, record

The 127 setup misses at SS, grouped by endpoint from the sign-off
extraction in a scratch session (``report_checks -format end``): 111
color stage-1 input registers (up to -10.8 ps), three store clock gates'
and two head clock gates' enables of the crossbar (up to -13.7 ps, from
``key_ready``), ten crossbar key data registers (up to -5.4 ps) and
``u_color.stage1_valid`` (-2.6 ps). Against S9:

===========================  =============================  =============================
Item                         S9 (E9)                        S10 (E10)
===========================  =============================  =============================
setup, SS                    +3.3 ps (met)                  -13.7 ps, 127 endpoints
hold, FF                     +3.6 ps (met)                  -2.7 ps, 1 endpoint
slew, SS                     61 pins, worst 862.3 ps        68 pins, worst 845.1 ps
capacitance                  met                            met
clock-pin slew, TT           met                            60.148 ps on 1 pin (limit 60)
port skew, SS / TT / FF      met / met / 54.0 ps            met (45.1 ps at worst)
clock skew (figure)          169.9 ps at SS                 85.2 ps at SS
static drop                  1.64% / 1.48%                  1.64% (met)
DRC, LVS                     pass                           pass
mutants, all / control       29 of 30 / 20 of 20            29 of 30 / 20 of 20
verdict                      FAIL (stale row), 2 open       FAIL (slack), 2 open
===========================  =============================  =============================

The port budgets count from the register nearest the mean clock arrival
(the constraints' ``at_mean_arrival``): in S10 at SS that is
``u_project.u_dtf.q[0]``; on E9's own extraction, in a scratch session
with the sign-off libraries, it was ``u_project.u_phase70.q[51]``, and
``color_in_data[200]`` then had +15.1 ps. The round's moves took the mean
down by about 3 ps, which chose another reference register and moved every
port budget with it; the round's hold repair then put 182 buffers, most of
them on the color inputs, whose window between setup at SS and hold at FF
is only a few picoseconds wide. (Read again in round E11, record "Top
ECO": the flow's rounds timed the ports from the reference register named
in ``6_final.sdc``, fixed before round E1, and not from the mean; that, not
a change of sign-off's register, put the hold buffers against the wrong
reference.) The scan path that misses hold at FF runs
from a store register of port 2, clocked one tree level earlier now, to
the mask FIFO's scan input.

S11, full run on the routed top after ECO round E11
===================================================

``signoff run signoff/pcu_top.toml -j 11 --record`` on the routed database
of ECO round E11 and its Vt stage (record "Top ECO": constraints read on
the extracted layout, repeaters on the detoured nets, clock gates and
H-tree buffers at SLVT, ten cells to a faster Vt after routing), flow of
commits ``a8ea09c`` and ``5a5c9a4``, with the pending rows
``pcu_top:electrical``, ``pcu_top:clocks`` and ``pcu_top:slack`` taken
out. A first start with those rows in place read electrical and slack as
passed except for the rows themselves (``nothing fails under the pending
row ...: remove the row``) and was stopped after 14 minutes. The run took
77 minutes, beside the own checks. The tool's lines::

  PASS  lock, size, design, placement, structure, crossings, equiv, grid, macros
  PASS  electrical   13 of 13 items passed, 447 s
  PASS  parasitics   3 of 3 items passed, 450 s
  PASS  slack        30 of 30 items passed, 455 s
  PASS  corners, coverage, lvs, power, exceptions
  PASS  clocks       16 of 16 items passed, 1622 s
  PASS  constrained, sdc, bench, routing, gatesim, ir, rtl, mutants
  PASS  drc          3 of 3 items passed, 4293 s
  PASS  levels, goals
  SIGNOFF PASS pcu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

===========================  =============================  =============================
Item                         S10 (E10)                      S11 (E11)
===========================  =============================  =============================
setup, SS                    -13.7 ps, 127 endpoints        +4.2 ps
hold, FF                     -2.7 ps, 1 endpoint            +7.7 ps
slew, SS                     68 pins, worst 845.1 ps        met
capacitance                  met                            met
clock-pin slew               60.148 ps on 1 pin (limit 60)  48.6 ps at worst
port skew                    45.1 ps at worst               43.7 ps at worst
clock skew (figure)          85.2 ps at SS                  81.4 ps at SS
static drop                  1.64%                          1.65%
DRC, LVS                     pass                           pass
mutants, all / control       29 of 30 / 20 of 20            29 of 30 / 20 of 20
verdict                      FAIL (slack), 2 open           PASS
===========================  =============================  =============================

The sign-off command times the tiles through their Liberty views. The own
flat timing on the same database still misses setup at SS by 53.4 ps on
broadcast bits into the east column's tiles (README, ``signoff/pending``).
