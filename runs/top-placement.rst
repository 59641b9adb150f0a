=============================
Top placement, P1 to P5
=============================

P1, the first top placement, stopped in global placement::

  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
  resulting in an invalid step length (Inf or NaN).

The top's standard cells sit only in the west and east strips, the north and
south color bands and the channels between the hard tiles, so the free area
is a few narrow regions of a large core and the density spread diverged.
The placement and pin scripts were changed to seed the strips and bands
from the data flow before global placement (``flow/pcu_top/place.tcl``).

P2 placed the 4 x 3 array of twelve tiles with the tile's placement views.

=================  ===========
Figure             P2
=================  ===========
Top cells          48,687 placed, 6,824 um2
WNS SS             -59.9 ps
TNS SS             -1,145 ps
Hold FF            -2.6 ps (TNS -839 ps), before any clock tree
Vt mix             LVT 36.5%, RVT 63.5%, SLVT 0.0%
=================  ===========

All levels together hold 12 x 27,922 + 48,687 = 383,751 placed cells. The
setup miss is about 6% of the period, just outside the 5% aimed at for this
stage; the top's clock tree, its balance to the tiles' latency, routing and
flat timing have not been run. The picture ``pcu_top_placed.png`` shows the
tiles in grey, the west strip with the projection unit, the east strip with
the crossbar and the channel rows.

P3 to P5 followed the register that now stands beside each tile on the
core reset's way to it. P3 placed the new netlist (49,524 cells) with the
west strip sized for 55% fill (32.4 um) and missed by 536 ps::

  Startpoint: u_queue.read_pointer$_SDFFE_PN0P_
  Endpoint: u_queue.count[1]$_SDFF_PN0_
  -535.7   slack (VIOLATED)

The cells along the path lay at x = 26, 415, 30, 248 and 25 um: the path
crossed the die twice. About 240 flops of the projection unit, the queue
and the sequencer had been placed in the east strip, because the routability
pass inflated the crowded west strip (GPL-0041, 3.84% of the tiles
overflowed) past the target density of 0.60. The strip was widened to 45%
fill (39.7 um) and the density raised to 0.65.

In P4 the worst path (-89.9 ps) ran from the mask FIFO to the grant's
``key_pop`` register of tile 10. The grant logic lay in the east strip at
x = 420 um, and the placer had pulled the register next to its tile, so the
wire to the tile fell inside the cycle. The twelve ``key_pop`` flops are now
fixed in the east strip beside the grant logic, and the tile's pop budget
takes the wire in the next cycle.

P5 is the placement taken forward. Its only failing paths start at
``scan_en``, which the flow leaves free so that hold repair sees the shift
paths, and which sign-off holds by case analysis in both modes.

==================  ==========  ==========  ==========
Figure              P3          P4          P5
==================  ==========  ==========  ==========
West strip          32.4 um     39.7 um     39.7 um
Cells               49,524      48,640      48,144
WNS SS, all         -535.7 ps   -89.9 ps    -64.5 ps (scan_en)
WNS SS, functional  -535.7 ps   -89.9 ps    -0.2 ps
Hold FF             -2.5 ps     -2.5 ps     -2.5 ps, before the tree
==================  ==========  ==========  ==========

The threshold mix is LVT 37.6% and RVT 62.4% of the cells in the first two
placements, and LVT 35.8% and RVT 64.2% in P5.

The flow's SDC now drops setup checks from ``scan_en`` (its setup is never
timed at sign-off), so that timing repair no longer spends itself on the
8,600 scan enable loads.
Read again with the present SDC of the flow, P5 gives WNS -0.2 ps and TNS
-0.2 ps at SS, and hold -2.5 ps at FF before the clock tree. The placement
itself was made with the earlier SDC, which still timed ``scan_en`` for
setup.
