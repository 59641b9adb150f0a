=========================
Top clock tree, C1 to C3
=========================

C1 built the top's clock tree on placement P5 with the flow's tree builder,
which treats the twelve tile clock pins as macro sinks with the insertion
delay of the tile's Liberty view (193 ps at SS), and a separate tree for the
top's own flops, delayed to match. Timing repair followed, on estimated
placement wires::

  [INFO RSZ-0040] Inserted 53 buffers.
  [INFO RSZ-0032] Inserted 9564 hold buffers.

The tree does not follow the plan of the specification (section on the
clock tree). The path to the farthest tile and the path to a late top flop
read, at SS with placement estimates::

  wire19426  BUFx12f  (23,147)   38 ps      wire19426  BUFx12f  (23,147)   38 ps
  clkbuf_0   BUFx24   (217,121) 135 ps      delaybuf_79..86 (8)           309 ps
  ...                                       clkbuf_regs_0 (217,147)       335 ps
  delaybuf_6 BUFx24   (367,192) 358 ps      ...
  g_tile[11] clk pin            358 ps      clkbuf_leaf_4 (15,102)        680 ps

The tile pins are reached at 312 to 362 ps, against 260 ps planned, and the
top's register tree is rooted at the centre of the die behind eight delay
buffers, although nearly all of its flops lie in the west and east strips.
Its H-tree then spans the whole die once more. The top's flops arrive at 557
to 681 ps (10th percentile to maximum) and the tiles' flops at about 505 to
590 ps, so insertion exceeds the 595 ps limit and the spread between
neighbouring flops in the scan chains took most of the 9,564 hold buffers.

The following table gives the figures after the tree.

=================  ==================
Figure             C1
=================  ==================
Cells              61,734
WNS SS             -16.7 ps (flow estimate)
Hold FF            +7.3 ps
Vt mix             LVT 29.8%, RVT 69.7%, SLVT 0.5%
=================  ==================

The flat measurement of ``make clock-levels`` on the routed tile and this
database gave clk insertion of 639.5 ps at SS and skew of 129.1 ps at SS,
111.5 ps at TT and 102.3 ps at FF, against 595 ps and 100 ps. The fix is the
planned tree: a trunk to a root in the channels, an H-tree to the tile pins,
and register trees rooted in each strip at the tile pins' arrival, built by
hand and handed to the tree builder as separate clock nets. It has not been
run.

R1, global routing of C1
========================

Global routing of C1 had no overflow on M2 to M7 (M2 28.5%, M3 27.4%, the
most used). Setup repair with global-route parasitics reached +0.45 ps, with
92 buffers. Hold repair then found 1,700 endpoints with hold misses, from
-72.9 ps on a key port buffer's pointer. After 40 minutes and 1,110
iterations it had brought TNS from -11,646 ps to -305 ps, but the worst
endpoint had stayed at -54.2 ps for the last 900 iterations::

  [INFO RSZ-0046] Found 1700 endpoints with hold violations.
        0 |  ... | -72.877 | -11645.770 | u_crossbar.g_port[1].u_buffer.write_pointer$_SDFFE_PN0P_/D
     1110 |  ... | -54.175 |   -305.015 | u_crossbar.g_port[3].u_buffer.write_pointer$_SDFFE_PN0P_/D

The run was stopped there, before detailed routing, as not converging. The
hold misses have the same cause as the 9,564 buffers of C1: the top's
register tree, whose leaves spread by more than 120 ps. The top level is
therefore not routed, and its sign-off run has not been made. The next run
is the planned tree (above), which also removes most hold buffers.

C2 and C3, the planned tree
===========================

C2 and C3 build the trunk, the H-tree and the taps of the specification's
section on the clock tree (``flow/pcu_top/clock_tree.tcl``, called from the
flow's hooks before and after the tree builder) on the same placement P5.
Two trials on P5 outside the flow came first, with the tool's own figures at
SS on placement wires:

* With a buffer 5.4 um below each tile pin, and all taps hung on the root's
  net (15 loads), the tile pins were reached at 358 to 377 ps. The trace of
  the latest pin showed 63 ps in the root's stage and 32 ps in the leaf
  buffer, about 40 ps per 90 um stage elsewhere. With 240 ps inside the
  tile, that is over the 595 ps limit.
* Without the leaf buffers, and with the taps behind buffers of their own at
  the port and at the root, the pins were reached at 281 to 294 ps. Padding
  the early pins with whole delay buffers (26 ps each) moved every pin later
  by 25 ps and left the spread where it was, so the pins are left as built.

C2 (in the flow) balanced the taps with a first guess of 14 ps per delay
buffer, which was 24.5 ps in fact. The first round overshot and every tap
ended 42 to 259 ps late, which a round cannot take back::

  [INFO FLW-0942] Clock balance taps round 0: 138 delay buffers, 24.5 ps each.
  [WARNING FLW-0946] pcu_clk_tap_w_n_reg_58 arrives 258.9 ps after the target.

The run was stopped. The first round now stays short of the target and
starts from 24 ps. The second C2 run balanced the top's registers to 513 to
557 ps, but the flow's report then read -53.6 ps at SS, on the enable of a
clock gate in the east strip::

  clone_1_u_project.u_phase70.u_gate.u_icg/CLK  253.8 ps (propagated)
  slack (VIOLATED)  -53.6

The tree builder had copied seven clock gates whose registers lie far apart
(into the east strip and near the root). Each copy hangs on the tree ahead of
its tap's delay buffers, so its registers were clocked at 250 to 424 ps
against a target of 532 ps. The worst hold misses came from them too
(-170.4 ps at FF, from a copy's register into the broadcast register), and
hold repair inserted 11,931 buffers. C3 balances every clock gate of ``clk``
that the taps do not reach as well, and gives a copy that drives more than
five registers the stronger ICGx4, since no tree is built below it.

C3 reads, at SS on placement wires::

  [INFO FLW-0944] Clock arrival tile pins   12 pins  min 283.7  mean 292.3  max 296.8 ps
  [INFO FLW-0945] Clock target of the top's registers 532.3 ps: tile pins plus 240.0 ps in the tile.
  [INFO FLW-0942] Clock balance taps round 0: 73 delay buffers, 24.7 ps each.
  [INFO FLW-0942] Clock balance clock gates round 0: 198 delay buffers, 22.6 ps each.
  [INFO FLW-0944] Clock arrival top registers 8049 pins  min 513.2  mean 531.5  max 557.1 ps
  [INFO RSZ-0032] Inserted 7184 hold buffers.

=================  ==================  ==================
Figure             C1                  C3
=================  ==================  ==================
Tile pins, SS      312 to 362 ps       284 to 297 ps
Top registers, SS  557 to 681 ps       513 to 557 ps
Hold buffers       9,564               7,184
Cells              61,734              61,807
WNS SS (report)    -16.7 ps            -19.2 ps
Hold FF (report)   +7.3 ps             +6.7 ps
=================  ==================  ==================

The -19.2 ps of C3 and a slew of up to 1,231 ps on the copies' enable and
scan-enable pins are on nets that cross the die from the west strip to the
copies, which the flow's design repair at global routing buffers.

Flat measurement at global routing (R7)
=======================================

``make clock-levels`` (func mode) ran on the routed tile's netlist and SPEF
and on a netlist and SPEF written from R7's global-routing database with the
router's parasitic estimate (``estimate_parasitics -global_routing
-spef_file``), not from extraction::

  clock_levels func  slow    clk insertion  651.3 skew  127.6  FAIL
  clock_levels func  fast    clk insertion  441.9 skew  129.4  FAIL
  clock_levels func  typical clk insertion  517.6 skew  125.9  FAIL

=================  ===================  ===================
Level, SS          min to max (ps)      mean (ps)
=================  ===================  ===================
pcu_top (8,111)    525.0 to 651.3       557.6
12 tiles           523.8 to 595.3       537.5 to 570.2
=================  ===================  ===================

The tiles' registers lie within 72 ps of each other, and the mean of the
top's registers is within 4 ps of the tiles'. The limits are missed by
outliers among the top's registers: the latest at SS is a register of a
copied clock gate in the east strip (``u_project.u_out_data.q[166]``, 651.3
ps), whose clock wire from the west strip was balanced on placement
estimates; at FF the earliest is a projection register (312.5 ps) and the
latest a tile's reset register in a channel (``g_tile[3].tile_rst_n``, 441.9
ps), which joined a distant tap. The next steps are to balance again on
global-route parasitics and to give the channel registers taps near them.

C4, taps for the channel registers and chains for the copies
=============================================================

C4 reruns the clock tree on P5 with two changes that the flat measurement of
R7 called for:

- Sinks in the channels get taps of their own, one per cluster of one kind
  within 30 um. In C3 the tiles' reset registers in the channels joined the
  nearest strip or band tap and hung on leaf wires of 80 to 100 um
  (``g_tile[2].tile_rst_n`` at (222.6, 99.9) was clocked from a tree buffer
  of the south band at (227.2, 6.8)).
- The tree builder's seven copies of clock gates are moved from the tree of
  the gate they copy (in the west strip) to chains of their own from the
  root, and a tree buffer left without load is removed. Five copies lie in
  the east strip, whose clock crossed the die.

The tool's lines::

  [INFO FLW-0938] Clock tap c0_reg       2 sinks at (222.1, 100.3).
  [INFO FLW-0938] Clock tap c1_reg       2 sinks at (322.1, 99.5).
  [INFO FLW-0938] Clock tap c2_reg       1 sinks at (318.8, 204.8).
  [INFO FLW-0938] Clock tap c3_reg       1 sinks at (221.4, 191.0).
  [INFO FLW-0950] 7 copies of clock gates moved to chains of their own from the root.
  [INFO FLW-0944] Clock arrival tile pins    12 pins  min 282.0  mean 290.4  max 294.8 ps
  [INFO FLW-0944] Clock arrival top registers 8049 pins  min 513.3  mean 530.9  max 553.5 ps
  [INFO RSZ-0032] Inserted 6964 hold buffers.

=================  ==================  ==================
Figure             C3                  C4
=================  ==================  ==================
Tile pins, SS      284 to 297 ps       282 to 295 ps
Top registers, SS  513 to 557 ps       513 to 554 ps
Hold buffers       7,184               6,964
Cells              61,807              61,423
WNS SS (report)    -19.2 ps            -35.6 ps
Hold FF (report)   +6.7 ps             +1.8 ps
=================  ==================  ==================

These are placement estimates; the gain sought is at routing, where the
copies' and channel registers' long wires made the outliers of R7. The
report's worst slew is still on the copies' enable and scan-enable pins
(1,232 ps), whose nets cross the die from the west strip; the design repair
at global routing buffers them.

On R7's global-routing database (C3's tree), the router's estimate gave the
tile pins 310 to 335 ps at SS, against 284 to 297 ps on placement wires: each stage of the
trunk and the H-tree costs 26 to 46 ps in the buffer and 10 to 22 ps in the
wire at SS. With the tile's own latency of up to 265 ps, the tiles' latest
registers lie at the 595 ps limit. The trunk's length is fixed by the clock
port at the middle of the west edge; wider clock wires on the trunk and the
H-tree (a non-default rule) are the next step and were not tried.

Flat measurement at global routing (R8)
=======================================

``make clock-levels`` (func mode) on the routed tile's netlist and SPEF and
on a netlist and SPEF written from R8's global-routing database with the
router's parasitic estimate (not extraction), as for R7::

  clock_levels func  slow    clk insertion  633.3 skew  110.6  FAIL
  clock_levels func  fast    clk insertion  431.3 skew  118.9  FAIL
  clock_levels func  typical clk insertion  505.7 skew  114.1  FAIL

=================  ==================  ==================  ==================
Figure             R7, SS              R8, SS              R8, FF
=================  ==================  ==================  ==================
Insertion          651.3 ps            633.3 ps            431.3 ps
Skew               127.6 ps            110.6 ps            118.9 ps
Tiles' registers   523.8 to 595.3 ps   522.8 to 584.0 ps   343.5 to 392.8 ps
Top's registers    525.0 to 651.3 ps   528.2 to 633.3 ps   312.4 to 431.3 ps
Top's mean         557.6 ps            557.8 ps            347.6 ps
=================  ==================  ==================  ==================

The channel taps and the copies' own chains took away R7's outliers (the
copies' registers and the channel reset registers are no longer among the
latest or earliest). What is left is the spread of the top's own registers,
105 ps at SS and 119 ps at FF, more than the limit by itself; the tiles'
registers lie within 61 ps (SS) and 49 ps (FF). The report now lists the
top's registers outside the tiles' span: 1,389 are later than the tiles'
latest at SS, all of the latest in the crossbar's port buffers in the east
strip (``u_crossbar.g_port[0].u_buffer.g_store[0].stored[*]`` at 632 to
633 ps); at FF, 5,793 are earlier than the tiles' earliest (the earliest are
``u_project.u_phase37`` at 312 ps) and 1,235 later than their latest.

The balance runs at placement, on estimated wires, and can only add delay.
Under global-route parasitics the trees below the port buffers' clock gates
came out about 50 ps slower than estimated. The next step is to balance
again on global-route parasitics, taking delay buffers away from the groups
that came out late as well as adding them, before the timing repair there.
The top's mean is 22 ps earlier than the tiles' at FF while equal at SS:
its clock paths carry more buffer delay and less wire than the H-tree,
and buffer delay shrinks more at FF.

C5, east taps from the east level-1 buffer, and a second balance at global routing
==================================================================================

The latest register of R8 (``u_crossbar.g_port[0].u_buffer.g_store[0].stored[28]``)
carries no delay buffer at all. Its clock runs from the root's tap buffer
(43.6 ps, 23 loads) through the four buffers of the chain to the east strip
(39 to 59 ps each at SS, wires of about 65 um between BUFx24), then two tree
levels, the clock gate and two more levels::

  pcu_clk_trunk_4/Y                     175.7
  pcu_clk_tap_root_6/Y                  219.3
  pcu_clk_tap_e_s_icg_63 ... _66/Y      258.7  318.1  360.9  416.7
  clkbuf_1_0__f_pcu_clk_tap_e_s_icg/Y   470.0
  ...g_store[0].u_gate.u_icg/GCLK       510.5
  ...g_store[0].stored[28]/CLK          586.8   (early arrival)

C5 changes two things:

- The east strip's taps branch off the east level-1 buffer (x 315.1) through
  a tap buffer of their own, which saves the root's loaded tap buffer and
  two chain buffers.
- At global routing, after the setup repair and before the hold chains, the
  tree is balanced again on the router's parasitics: every tap and clock
  gate is measured again, and delay buffers are taken away from late ones
  as well as added to early ones (``pcu_ct::rebalance``).

C5's tree at placement (placement wires, SS)::

  [INFO FLW-0944] Clock arrival tile pins         12 pins  min 284.1  mean 292.6  max 297.1 ps
  [INFO FLW-0944] Clock arrival top registers   8049 pins  min 517.8  mean 531.5  max 561.5 ps
  [INFO RSZ-0032] Inserted 5072 hold buffers.

Its first global routing ran the second balance ahead of the setup repair::

  [INFO FLW-0944] Clock arrival tile pins     12 pins  min 312.9  mean 332.0  max 342.7 ps (global-route estimate)
  [INFO FLW-0945] Clock target of the top's registers 572.0 ps: tile pins plus 240.0 ps in the tile.
  [INFO FLW-0944] Clock arrival top, before 8111 pins  min 531.3  mean 559.0  max 649.1 ps (global-route estimate)
  [INFO FLW-0957] Clock balance again, taps: 2 delay buffers added, 8 taken away (24.0 ps each).
  [INFO FLW-0957] Clock balance again, clock gates: 48 delay buffers added, 21 taken away (24.0 ps each).
  [INFO FLW-0944] Clock arrival top, after  8111 pins  min 555.0  mean 575.8  max 609.6 ps (global-route estimate)
  [ERROR EST-0104] inconsistent parasitics state

The second balance took the spread of the top's registers from 118 ps to
55 ps on the router's estimate. The setup repair that followed stopped on
EST-0104; the balance now runs after it, before the hold chains. The tile
pins came out up to 8 ps later than on R7's database (342.7 ps against 335.0 ps), with
the east level-1 buffer loaded by the new tap buffer; with the tile's own
latency of up to 265 ps this puts the tiles' latest registers near 608 ps,
over the 595 ps limit.

Flat measurement at global routing (R9)
=======================================

``make clock-levels`` (func mode, SS and FF) on the routed tile and on a
netlist and SPEF written from R9's global-routing database with the router's
parasitic estimate, as for R7 and R8 (not extraction)::

  clock_levels func  slow    clk insertion  607.2 skew   80.3  FAIL
  clock_levels func  fast    clk insertion  409.9 skew   82.8  PASS

=================  ==================  ==================  ==================
Figure             R8, SS              R9, SS              R9, FF
=================  ==================  ==================  ==================
Insertion          633.3 ps            607.2 ps            409.9 ps
Skew               110.6 ps            80.3 ps             82.8 ps
Tiles' registers   522.8 to 584.0 ps   526.9 to 596.0 ps   346.4 to 402.8 ps
Top's registers    528.2 to 633.3 ps   552.1 to 607.2 ps   327.2 to 409.9 ps
Top's spread       105.1 ps            55.1 ps             82.7 ps
=================  ==================  ==================  ==================

Skew meets its limit at SS and FF on this estimate; insertion misses by
12.2 ps at SS. The latest register is still in the crossbar's port buffers
(``u_crossbar.g_port[0].u_buffer.g_store[0].stored[28]``, 607.2 ps; 304 of
the top's registers lie after the tiles' latest), and the tiles' own latest
is at 596.0 ps (``g_tile[3]``), since their pins now come up to 342.7 ps. The
typical corner and shift mode were not run on R9.

Flat measurement on the routed top (R10)
========================================

``make clock-levels`` on the final netlists and extracted SPEF of the routed
tile and of the routed top R10 (C5's tree, R9's second balance, routed in
detail; before its ECO round), every mode and corner::

  clock_levels func  slow    clk insertion  610.1 skew   68.3  cfg_clk insertion  194.0 skew   25.6  FAIL
  clock_levels func  fast    clk insertion  407.4 skew   83.5  cfg_clk insertion  115.2 skew   18.8  PASS
  clock_levels func  typical clk insertion  482.5 skew   75.5  cfg_clk insertion  143.0 skew   21.2  PASS
  clock_levels shift slow    clk insertion  610.1 skew   61.2  ...  FAIL
  clock_levels shift fast    clk insertion  407.1 skew   75.8  ...  FAIL
  clock_levels shift typical clk insertion  482.5 skew   70.3  ...  FAIL

=================  ==================  ==================  ==================
Figure             R10, SS             R10, TT             R10, FF
=================  ==================  ==================  ==================
Insertion          610.1 ps            482.5 ps            407.4 ps
Skew               68.3 ps             75.5 ps             83.5 ps
Tiles' registers   541.7 to 597.1 ps   (not listed)        361.1 to 405.5 ps
Top's registers    545.6 to 610.1 ps   406.9 to 482.5 ps   323.9 to 407.4 ps
=================  ==================  ==================  ==================

Skew meets its limit of 100 ps in every mode at every corner on the
extracted design. Insertion misses its 595 ps limit at SS by 15.1 ps: the
latest register is a tile's reset register in a channel cluster
(``g_tile[11].tile_rst_n``, 610.1 ps), then the color band's first stage
(``u_color.stage1_data[129]``, 600.8 ps); 249 of the top's registers come
after the tiles' latest (597.1 ps, ``g_tile[9]``), and the tiles' own latest
registers are themselves 2.1 ps over the limit. Shift mode fails for the
reason given in the README (with ``scan_en`` at 1 OpenSTA passes no edge
through the clock gates, so 45,861 of 47,648 registers have no clock); its
figures cover the registers that do.

Insertion needs the common part of the tree faster, since the tiles' own
latest registers already sit at the limit and the top's registers are
balanced to the tiles. A non-default rule
of double width is not legal in this kit (the width tables of M4 to M7 allow
0.024/0.032 um and then 0.12/0.16 um), so the choices are double spacing on
the trunk and H-tree, the wide widths of the table on those few nets, or
fewer stages in the trunk.
