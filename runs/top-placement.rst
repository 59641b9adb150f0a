=====================
Top placement, P1, P2
=====================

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
