==================
Sizing: TILE_ROWS
==================

TILE_ROWS sets the window to 4 x 4 or 4 x 3 tiles and is the main lever on
the design's size. It was set from measured counts, not from the estimates.

============================  =========  ==========
Figure                        Estimate   Measured
============================  =========  ==========
Tile, placed cells (T2)       24,000     27,922
Top, synthesized cells        18,000     about 45,000
All levels, 16 tiles          402,000    about 492,000
All levels, 12 tiles          306,000    about 380,000
============================  =========  ==========

Twelve tiles come nearest the 400,000 placed cells of the requirements, so
TILE_ROWS is 3. The bench was run again with TILE_ROWS = 3: all eleven runs
pass and the workload keeps 10.000 cycles per Gaussian.

The top is about 2.5 times its estimate; about 30,000 of its cells are the
projection unit (FP24 datapath, pipeline and value registers). Its locked
cell figure of 36,000 is below the synthesized count, which the size check
allows up to 1.5 times; this stays a noted deviation.
