=====================================
Tile input slew, T7 to R20
=====================================

The top times each tile through its Liberty view. ``write_timing_model``
gives an input pin setup and hold constraints that do not depend on the
input slew, and they are taken with the BUFx4 driver of the tile's
constraints. The views held the input pins to the cells' limit of 320 ps,
so the top's repair could leave the broadcast nets with edges that the view
did not price. On R18 the broadcast into ``g_tile[3]`` read -35.3 ps of
setup at SS through the views and -81.1 ps timed flat, and 77 pins were over
320 ps after detailed routing, the worst 836.0 ps on ``g_tile[11]``'s
broadcast inputs (record "Overlapping resets").

Cost of a slow input edge
=========================

The build folder was empty again at the start of this round, and the tile
was laid out again from commit ``592edaf`` (T7, ``make tile-views
FLOW_CORES=8``). Its ECO round read T6's figures (setup +11.7 ps at SS,
hold +5.4 ps at FF, no cell changed). On its routed database and
extraction, scratch OpenROAD sessions at SS (not project scripts) timed
every input path once with the constraints' BUFx4 driver and then with
the driver left out and a fixed input transition on every data input. The
loss is the largest drop of an input's worst setup slack against the BUFx4
driver, over the 208 data inputs::

  input slew (ps)      20     40     60     80    100    120    160    200    320
  largest loss (ps)  -3.7    3.6    9.5   15.7   19.8   23.9   32.2   37.5   53.6
  worst slack (ps)   28.0   20.5   14.2    7.9    3.7   -0.4   -8.8  -14.2  -30.5

The largest losses are on ``bc_data`` bits (``bc_data[115]``,
``bc_data[149]``), whose capture registers sit behind the tile's input hold
buffers; the worst slack is that of ``bc_data[53]``. At 320 ps the loss is
the gap that R18 showed between its two timings. A view timed at 100 ps for setup and at a sharp edge for hold was tried
in the same scratch sessions: with an input transition set for max alone,
or for max and min apart, OpenROAD stopped with a segmentation fault on the
first slack it reported. The views therefore keep the BUFx4 driver and its
constraints.

Fix
===

The views now hold every input pin to 100 ps of slew (``views.tcl``), the
largest of the steps above at which the tile's own input paths still meet
their budget (+3.7 ps, against -0.4 ps at 120 ps). The top's repair then
keeps the broadcast edges sharp from placement on, and what the views do not
price drops from 53.6 ps to 19.8 ps at most. The sign-off command reads the
same views, so their limit is also what it checks at the tile pins.

The top reads the tile's LEF and Liberty from ``TILE_VIEWS``, by default the
tile's build. ``make tile-views-release`` copies the built views into
``flow/pcu_tile/views`` with a header naming their generator, and ``make
tile-views-compare`` fails on a view that differs from its released copy or
is missing. It was seen to fail on a released Liberty with one table value
changed (line 65) and on a missing one. With ``TILE_VIEWS`` set to the
released copy, the top's placement, clock tree and routing can start while
the tile is built again beside them, and the tile's GDS is needed only when
the top's final stage merges it. The views of T7 equal their released copy.

Tile sign-off, S20
==================

The tile was signed off again on T7 with the new views (``signoff run
signoff/pcu_tile.toml -j 6 --record``, commit ``80c32a7``)::

  SIGNOFF PASS pcu_tile: 26 passed

Its figures equal those of S17 to S19 (setup +10.2 ps at SS, hold +5.4 ps
at FF, 12.5 mW), and ``runs/signoff.csv`` did not change.

Top on the new views, P14 and C14
=================================

The top was synthesized and placed again on T7's views, on 8 threads for
placement, clock tree and global routing (3, 4 and 4 before), so that the
top's stages end sooner after the tile. The project's report (``make
top-report``) reads::

  Stage     P13 / C13 (views at 320 ps)       P14 / C14 (views at 100 ps)
  3_place   48,418 cells, -66.1 ps,           50,920 cells, -105.6 ps,
            TNS -1,300.6 ps, hold -6.0 ps     TNS -2,976.3 ps, hold -9.0 ps
  4_cts     62,910 cells, -6.3 ps,            65,723 cells, -13.5 ps,
            TNS -6.3 ps, hold +0.6 ps (FF)    TNS -52.5 ps, hold +7.7 ps (FF)

The worst paths at placement are inside the crossbar's mask FIFO
(``candidate[5]`` to the other candidate bits, -105.6 ps and below), not at
the tiles; placement does not repair setup. After the clock tree, 9 of the
2,508 tile input pins are over 100 ps of slew on placement parasitics: the
position pins of ``g_tile[2]``, ``g_tile[7]`` and ``g_tile[11]``, which
tie cells hold (up to 440.6 ps), and ``g_tile[2]``'s ``bc_data[28]`` and
``bc_data[29]`` (362.8 and 353.0 ps).

Global route R20
================

R20's global-routing stage (44 min on 8 threads) ended with no overflow.
Against R19, on the router's estimate at SS::

                         R19 (views at 320 ps)   R20 (views at 100 ps)
  setup WNS              -109.2 ps               -74.2 ps (TNS -399.2 ps)
  hold WNS               +9.5 ps                 +8.6 ps
  hold delay buffers     1,258 on 1,093          1,294 on 1,121 endpoints
  latest top register    589.7 ps                579.7 ps

Its worst path is now the broadcast of ``bc_data[95]`` from the window
sequencer into ``g_tile[3]`` (-74.2 ps, and -56.4 ps into ``g_tile[7]``),
805 ps from register to pin, of which three repeater stages take 158.2,
136.3 and 153.1 ps on long wires; the next paths are further broadcast bits
into ``g_tile[3]`` and ``g_tile[11]`` and the projection unit's input to
``u_window0`` (-23.1 ps). The setup repair stopped there. Of the 2,508 tile
input pins, 98 are over 100 ps of slew on the estimate and 15 over 320 ps
(the worst 602.8 ps on ``g_tile[2]``'s ``bc_data[29]``), against 9 after
the clock tree. R20's detailed route (``make top-route FLOW_CORES=14``) was
started next; its result is not in this record.

The long stages of that path are wires between the west strip and the east
column. The global router has a resistance-aware mode
(``ENABLE_RESISTANCE_AWARE``, ``-resistance_aware``) that moves
timing-critical nets to the less resistive upper layers; it has not been
tried on the top.
