=====================
Tile routing, T3
=====================

T3 took the T2 tile (nine stages, clock tree built) through global and
detailed routing, the final report and the GDS, then through one round of
the scripted timing ECO (``make tile-eco``, ``flow/lib/eco.tcl``).

Global routing had no overflow, with M2 the most used layer::

  M2   163698   79969   48.85%   0 / 0 / 0
  M3   231517   90055   38.90%   0 / 0 / 0
  M4   177710   28468   16.02%   0 / 0 / 0
  M5   170742    5953    3.49%   0 / 0 / 0

Repair at global route left -13.3 ps on a queue clock gate's enable and
inserted 162 hold buffers. Detailed routing ended with no violation and no
antenna violation. With the extracted parasitics the routed tile missed
setup by 11.9 ps on three broadcast inputs, each behind five hold buffers::

  720.0  986.4 v input external delay
    ...  hold5216, hold4546, hold2033, hold4547, input9, hold2034
  1191.9          data arrival time
   -11.9          slack (VIOLATED)

The capture flops of the broadcast sit at the pins, so the hold buffers on
these inputs are the only logic on the path. The ECO reads the routed
database with its SPEF at both corners, locks every placed cell, repairs
setup and then hold, and reroutes only the nets of new, resized or moved
cells. It changed 13 cells and unrouted 21 nets::

  before  slow  setup WNS   -11.9 ps  TNS     -18.2 ps  hold WNS    17.6 ps
  before  fast  setup WNS   122.9 ps  TNS       0.0 ps  hold WNS     5.3 ps
  [INFO FLW-0930] ECO changed 13 cells and unrouted 21 nets.
  [INFO DRT-0199]   Number of violations = 0.

The ECO's detailed route still runs over the whole tile and took about
30 minutes on 6 threads, most of the 40-minute round.

The following table gives the figures of the flow's own report (SS and FF,
5% derate, extracted parasitics) before and after the ECO.

================  ==============  ==============
Figure            T3 routed       T3 after ECO
================  ==============  ==============
WNS SS            -11.9 ps        +4.9 ps
TNS SS            -18.2 ps        0
Hold FF           +3.6 ps         +3.8 ps
Cells             31,831          31,831
Cell area         4,343 um2       4,343 um2
Utilization       64.9%           64.9%
Route DRC         0               0
================  ==============  ==============

The threshold mix is the same in both: LVT 19.7%, RVT 80.0% and SLVT 0.4%
of the cells.

The views of the top (LEF, and Liberty at slow, typical and fast) were then
written from this database, one corner a session, from the SDC without the
clock port's driver. The view's clock insertion reads 193 ps (minimum, slow)
and 152 ps (maximum, fast).

The sign-off run of the tile on this database, run S1, is recorded in
``tile-signoff.rst``.

.. image:: pcu_tile_routed.png
