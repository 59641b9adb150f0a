=========================
Tile placement, T1 and T2
=========================

T1 placed the first tile RTL (seven stages, 36,524 cells after synthesis)
at 60% utilization. The worst path started at the ``tile_pos`` input with
the 720 ps input delay of the broadcast budget and ran through the rectangle
set-up into stage 2::

   720.0  720.0 v input external delay
  1265.2          data arrival time
  -323.7          slack (VIOLATED)
  tns max -6739.17

Two causes were read from the paths. ``tile_pos`` is tied at the top, yet it
was given the broadcast's late arrival, and the stages themselves took 790 to
850 ps of logic before placement (Booth encoding plus five or six adder-tree
levels, or a tree and a 60-bit add written with ``+``, which synthesis built
as a ripple chain). The fix was two-fold: the tile was re-pipelined to nine
stages with explicit log-depth adders and merged carry-save trees, and the
determinant products were removed by an exact identity (the edge test
becomes c (q - K) <= gy^2). The cell count fell from 37,740 to 24,738 at
synthesis.

T2 placed the nine-stage tile.

=========  ============  ============
Figure     T1            T2
=========  ============  ============
Cells      36,524 synth  27,922 placed
WNS SS     -323.7 ps     +11.6 ps
TNS SS     -6,739 ps     0
Hold FF    not read      -2.6 ps (placement), +9.8 ps after the clock tree
Vt mix     not read      LVT 20.9%, RVT 79.1%, SLVT 0.0%
=========  ============  ============

After the clock tree the tile reads WNS -6.4 ps and TNS -9.9 ps at SS with
31,627 cells (hold buffers and clock buffers added). Routing, the tile's
sign-off run and its views from the routed database were not run.
