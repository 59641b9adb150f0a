=========================
Top routing, R2 to R4
=========================

R1, the global routing of the stock clock tree C1, is in the record of the
top's clock tree. The runs below route the planned tree.

R2, global routing of C2
========================

R2 routed the C2 database (before its copied clock gates were balanced). The
first pass overflowed and the extra iterations cleared it::

  [INFO GRT-0101] Running extra iterations to remove overflow.
  M2   1161843  329114  28.33%  0 / 0 / 0
  M3   1506896  407983  27.07%  0 / 0 / 0

It was stopped in design repair, since C3 replaced its database.

R3, global routing of C3
========================

Pin access took 520 s and global routing 648 s, again with extra iterations
and no overflow in the end (M2 28.6%, M3 27.2%, M7 8.9%). Design repair
buffered the nets that cross the die to the copied clock gates::

  [INFO RSZ-0034] Found 223 slew violations.
  [INFO RSZ-0038] Inserted 288 buffers in 223 nets.

Setup repair then met timing on global-route parasitics::

  final |  3 | 213 | 75 | 0 | 23 | +0.0% | 0.062 | ... | u_crossbar.u_mask_fifo.back_read\[1\]$_SDFF_PN0_/D

Hold repair found 1,287 endpoints from -44.2 ps, mostly scan inputs of the
copied clock gates' registers. By iteration 200 the worst was -23.8 ps, and
it stayed there to iteration 710 while the repair kept inserting buffers::

  [INFO RSZ-0046] Found 1287 endpoints with hold violations.
        0 |  0 |   0 | 0 | +0.0% | -44.165 | -7129.141 | u_project.u_out_data.q[173]$_DFF_P_/SI
      200 |  0 |  57 | 0 | +0.0% | -23.760 | -1817.484 | u_queue.entry[354]$_DFF_P_/SI
      710 |  0 | 538 | 0 | +0.1% | -23.760 |   -94.388 | u_queue.entry[354]$_DFF_P_/SI

The run was stopped as not converging. The hold repair at global routing is
now bounded at 400 iterations, and each endpoint still short of the 10 ps
margin gets a chain of BUFx2 in front of its own pin, sized at 12 ps a
buffer (the flow's hook for global routing and the ECO script share this).

R4, bounded hold repair
=======================

R4 repeated R3 with the hold repair given -max_iterations 400. The option
did not bound the loop: at iteration 870 it was still at -23.8 ps on the
same scan input (686 buffers, TNS -94.4 ps), and the run was stopped. R5
gives the hold repair a budget of buffers instead (0.5% of the instances),
which repair_timing ends with an error that the hook catches, and leaves the
rest to the delay-buffer chains.

R5, a budget of buffers
=======================

R5 gave the hold repair -max_buffer_percent 0.5. The count that the option
limits is reset at each pass (the progress table's buffer column fell from
305 at iteration 120 to 18 at iteration 170), so the loop went on, at
-23.8 ps from iteration 110 as before, and the run was stopped at iteration
210. R6 leaves hold out of repair_timing at global routing: setup is repaired
as before, and every hold endpoint short of the 10 ps margin gets its own
chain of BUFx2, sized at 12 ps a buffer.

R6, delay chains, and a crash
=============================

R6 ran as R5 with hold left to the delay chains. Setup repair ended as in R3
(+0.06 ps), and the chains took seconds::

  [INFO FLW-0952] 1993 delay buffers on 1287 hold endpoints.

The flow's detailed placement after the repair then crashed::

   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
   3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
   5# dpl::Opendp::updateDbInstLocations()
  Command terminated by signal 11

The chains' nets are made in the database directly, after global routing,
and the router, once in incremental mode, met nets that it had never seen.
R7 puts the router in incremental mode before the chains, places and routes
them incrementally, and reads the slack again.

R7, global routing with the chains in incremental mode
======================================================

R7 ran to its end with no overflow (M2 28.6%, M3 27.2%). After the chains,
the placement and the incremental routing of their nets, the tool's slack
read::

  [INFO FLW-0952] 1993 delay buffers on 1287 hold endpoints.
  worst slack min 8.81
  worst slack max -73.15

Hold met the 10 ps margin within 1.2 ps, but setup lost 73 ps. The worst
paths run from the far tile g_tile[0] to the key data registers of the port
buffers in the east strip, through three of the chains' BUFx2 in front of
the register (30 ps each at SS)::

  g_tile[0].u_tile/key_data[61] (pcu_tile)          763.9
  ...
  pcu_hold_607/Y (BUFx2_ASAP7_75t_R)                 1577.8
  pcu_hold_608/Y (BUFx2_ASAP7_75t_R)                 1607.5
  pcu_hold_609/Y (BUFx2_ASAP7_75t_R)                 1637.3
  u_crossbar.g_port[1].u_buffer.key_data[61]$_DFF_P_/D
  slack (VIOLATED)                                    -73.2

The hold miss at that register comes from a near tile, the setup limit from
the far one: a chain in front of the register serves the first and breaks
the second. The chains now go in front of the input pin nearest the
endpoint, along the hold path, whose setup slack takes them at 30 ps a
buffer; on the C3 database with a 9 ps margin, 13 chains went in and setup
did not move. R7's own database was routed in detail with its -73.2 ps,
which the ECO round on the routed database is to take back.

R8, global routing of C4
========================

R8 is the global routing of C4 (channel taps, the copies on chains of their
own) with the chains placed where the path has setup slack. No overflow
(M2 28.3%, M3 26.9%, the most used). Setup repair reached +0.49 ps, and the
chains went in::

  [INFO FLW-0952] 2284 delay buffers on 1418 hold endpoints; 19 of them without setup slack for the whole chain.
  worst slack min -18.71
  worst slack max -44.00

Read again from the database with the sign-off constraints, the worst
paths were::

  max  -44.0  u_queue.read_pointer -> u_sequencer.bc_data[165]       (no chain on the path)
  max  -34.0  g_tile[0].u_tile/key_data[25] -> u_crossbar.g_port[3].u_buffer.key_data[25]
  min  -36.6  key_ready[3] -> u_crossbar.g_port[3].u_buffer.key_data[25]

The setup loss came with the legalisation of the chains (HPWL +1%): the
path from the queue's read pointer to the broadcast register crosses the
die through nine repeaters, with wire segments of up to 102 ps at a 307 ps
slew, and its capture clock is 90 ps earlier than its launch clock (run
gate of the sequencer at 499 ps, of the queue at 589 ps). The hold misses
are the key data registers of the port buffers, whose data comes from the
tiles (setup-critical from the far ones) and whose load enable from the
``key_ready`` ports (hold-critical).

The ECO round's repair, run on R8's database with the router's estimate
instead of extracted parasitics (a trial, not a stage), gave::

  setup repair:            setup +5.7 ps, hold -36.6 ps
  hold repair (0.5% cap):  setup +0.7 ps, hold -12.2 ps
  delay chains:            31 buffers on 72 endpoints, 55 without setup slack for the whole chain
  end:                     setup +0.7 ps, hold -6.9 ps (key_ready[0] to the key data of port 0)

R8 went on to detailed routing with its -44.0 ps, for the ECO round on the
routed database.

R8, detailed routing
====================

R8's detailed routing ran from its global-routing database at 8 threads (the
flow's settings). Violations after each iteration::

  iteration 0   25,472   (53 min; M2 eolKeepOut 5,619, Recheck 2,995, Short 2,059)
  iteration 1    4,967
  iteration 2    4,046   (38 min)
  iteration 3      286
  iteration 4       38
  iteration 5       19
  iteration 6       19

It was still iterating on the last 19 violations, four hours after it
started, when the work stopped, so it left no routed database. The tile
took four iterations to none from 5,640; the top's first iteration leaves
4.5 times as many on twice the cells, most of them on M2 and M3 at the
standard cells' pins. The next routing is to bound the iterations
(``DETAILED_ROUTE_END_ITERATION``) and give the last violations to the ECO
round's routing, and to run at more threads when it runs alone.

R9, global routing of C5
========================

R9 routes C5 (east taps from the east level-1 buffer) globally, with the
second balance of the clock tree between the setup repair and the hold
chains. No overflow (M2 28.2%, M3 26.9%). The tool's lines::

  [INFO RSZ-0094] Found 68 endpoints with setup violations.
        0* | ... |  -145.123 | ... | u_crossbar.g_port[3].u_buffer.key_data[25]
    final  | ... |     0.027 | ... |
  [INFO FLW-0944] Clock arrival tile pins         12 pins  min 312.9  mean 332.0  max 342.7 ps (global-route estimate).
  [INFO FLW-0944] Clock arrival top, before     8111 pins  min 531.3  mean 559.0  max 649.1 ps (global-route estimate).
  [INFO FLW-0957] Clock balance again, taps: 2 delay buffers added, 8 taken away (24.0 ps each).
  [INFO FLW-0957] Clock balance again, clock gates: 48 delay buffers added, 21 taken away (24.0 ps each).
  [INFO FLW-0944] Clock arrival top, after      8111 pins  min 555.0  mean 575.8  max 609.6 ps (global-route estimate).
  worst slack max -46.29
  [INFO FLW-0952] 1648 delay buffers on 1469 hold endpoints; 0 of them without setup slack for the whole chain.
  worst slack min 5.56
  worst slack max -46.29

The setup repair took 687 iterations, most of them at one scan input
(``g_tile[7].tile_rst_n/SI``, -21.6 ps), and ended at +0.03 ps. The second
balance then cost 46 ps of setup: it moves the clocks after the repair. The
hold chains this time found setup slack for every chain and left setup
where it was, with hold at +5.6 ps against R8's -18.7 ps. R9's paths have
not been read yet. The order of the two is a choice between a setup repair
on unbalanced clocks and the crash of C5's first attempt (EST-0104); the
ECO round on the routed database repairs setup with the final clocks.

R8's stall, diagnosed
=====================

R8's last 19 violations (its DRC report at iteration 15 of the stalled run,
``5_route_drc.rpt-15``) were all on M6 at the die's west and east edges,
between a signal pin and a supply strap::

  violation type: Metal Spacing
      srcs: net:gin_data[266] net:VSS
      bbox = (0.0000, 125.1270) - (0.1310, 125.1840) on Layer M6
  violation type: Short
      srcs: net:gin_data[135] net:VSS
      bbox = (0.0000, 151.8390) - (0.1070, 151.8400) on Layer M6

The M6 straps (0.288 um wide, a VDD and VSS pair every 5.4 um) run to both
edges, and the pin placer does not see them: of the 200 signal pins on M6,
17 sit within the wide-metal spacing (0.072 um, with the end-of-line keep-out)
of a strap, two of them overlapping it. Detailed routing cannot move a pin,
so no iteration could remove them.

R10, pins moved and a new global routing before detailed routing
==================================================================

R10 is R9's database with a step of its own before detailed routing
(``flow/pcu_top/drt_pre.tcl``, the flow's PRE_DETAIL_ROUTE_TCL hook):

- every signal pin within 0.12 um of a supply shape of its layer moves to the
  nearest track of that layer on its edge that clears the straps and keeps
  two tracks from other pins; 19 pins moved, by 0.06 to 3.4 um;
- pin access and global routing run again for the whole design;
- each moved pin must meet a guide of its net on its layer, or the step fails;
- setup is repaired on the new routing's estimate.

The guide test failed twice before the step worked, and both failures were
real: an incremental routing in a new session left the moved pins' guides
where they were (15 of 19 outside their guides), and with the pins' shapes
moved the router still followed the access points that pin access had given
the old pins at global routing (1 of 19 outside). The step now makes new
pins, runs pin access again, and tests overlap, since a pin can straddle two
routing cells of which the guide covers one.

Global routing from scratch gave different timing from R9's own (same cells
and clock tree)::

  PCU-PIN: 19 pins moved clear of the supply straps
  PCU-DRT: before repair
  worst slack max -177.14
  worst slack min -37.62
      final |  7 | 173 | 19 | 0 | 7 | +0.0% |    5.377 | ...
  PCU-DRT: after repair
  worst slack max -80.82
  worst slack min -37.62

The repair reached +5.4 ps on its own estimate, but after the detailed
placement of the resized cells and the incremental routing of their nets
the estimate read -80.8 ps; those paths have not been read. Hold at the
fast corner is -37.6 ps against R9's +5.6 ps, with the same delay chains.
Global-routing estimates of this design move by tens of picoseconds from
one routing to the next; the repair that counts is the ECO round on the
extracted database.

Detailed routing at 14 threads, violations after each iteration::

  iteration 0   26,675   (32 min)
  iteration 1    5,787   (51 min)
  iteration 2    5,099   (27 min)
  iteration 3      465   (17 min)
  iteration 4      112   (11 min)
  iteration 5        5
  iteration 6        2
  iteration 7        2
  iteration 8        0   (stubborn tiles)
  [INFO DRT-0198] Complete detail routing.
  [INFO ANT-0002] Found 0 net violations.
  [INFO ANT-0001] Found 0 pin violations.

Detailed routing took 2 h 36 min and the stage 3 h 01 min with the step
before it (17 min), at a peak of 30.3 GB. The top is routed with no
violation and no antenna violation.

R10, final report and GDS
=========================

The flow's final report on R10 (extracted, the flow's own constraints)::

  tns max -83.62
  wns max -12.90
  worst slack max -12.90
  hold, fast corner: -25.85 ps at u_color.stage1_valid
  Percentage drop  : 1.70 %   (VDD)    1.91 %   (VSS)
  Design area 89551 um^2 72% utilization.

The first GDS merge stopped on the tile::

  [ERROR] LEF Cell 'pcu_tile' has no matching GDS/OAS cell. Cell will be empty.

The top's configuration now names the tile's final GDS (ADDITIONAL_GDS), and
the merge then found every LEF cell. The sign-off run S5 on this database is
in the record "Top sign-off"; the ECO round has not run on it.
