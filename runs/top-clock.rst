=====================
Top clock tree, C1
=====================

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
