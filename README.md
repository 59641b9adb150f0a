# Lancelet-PCU

Lancelet-PCU is the Gaussian projection and tile-culling unit of a mobile
splatting accelerator. It takes view-space 3D Gaussians on a 320-bit
valid/ready port, projects each one to the screen in a 24-bit float format,
and tests every 16-pixel screen tile under its bounding box exactly against
the Gaussian's cutoff. Each hit leaves as a 64-bit key (screen tile, depth,
index) on one of four key ports to the tile sorter. The top level `pcu_top`
holds the projection unit, the window sequencer, the compaction crossbar, the
register port and a pass-through color bus, over 12 copies of one hardened
culling tile `pcu_tile` in a 4 x 3 window. The target is ASAP7 at 1.0 GHz at
the SS corner (0.63 V, 100 C).

![Routed top level (run E5): 4 x 3 tiles, west and east strips, power straps with the denser M8 and M9 straps](runs/pcu_top_routed.png)

The block is **not signed off**. The culling tile is routed to GDS and
signed off on its own (`signoff run signoff/pcu_tile.toml` gives SIGNOFF
PASS, runs S3 and S4). The top level is placed, has the planned clock tree (a
hand-built trunk and H-tree to the tile pins, with taps for its own
registers, run C5), and is routed to GDS (run R10, record "Top routing").
Its timing ECO round (E5, record "Top ECO") split the wire-dominated clock
leaf nets, repaired slew, setup and hold, routed again with no DRC or
antenna violation, and added denser M8 and M9 straps. The full sign-off run
on that database (S7, record "Top sign-off") ends in SIGNOFF OPEN: 26
groups pass, among them DRC, LVS and static drop, and three (slack,
clocks, electrical) are open on the pending list: setup (-34.0 ps at SS on 108 endpoints), hold (-20.1 ps
at FF on 4 endpoints), slew (152 pins at SS), clock-pin slew (3 pins) and
port skew at FF (52.2 ps against 50). A second ECO round on E5's own
extraction (E6) routed to no violations but stopped at its placement check
after the fill, with the routed database lost (record "Top ECO"); the flow
now keeps the route and checks the placement before routing. The tiles'
timing views now limit the slew at their inputs, which puts 603 of the
tiles' 2,580 input pins over 320 ps on E5 (the flow's own timing at the
slow corner). Round E7 repairs them with the rest (893 buffers on 338 nets)
and is repaired and globally routed; no routed result of it is part of the
figures here. The RTL is frozen at commit
`61cb8f7` (section 15 of the specification): later RTL changes need a
reason from a report, a review or a failing test.

## Status

The table below gives each target against the figure measured so far, with
the run that produced it (records in `runs/`). Figures are from the flow and
sign-off configurations of commit `97f0b3a`, except the top's figures: its
routed database R10 and first full sign-off run S5 come from commit `955d7bb`
(clock tree C5 and global routing R9 from `17cb75f`); its ECO round E5, the
full sign-off run S7 on it and the own checks on its final netlist and SPEF
come from commit `e1bbfd6` (the sign-off configuration of the commit that
records them).

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, SS, setup | 1.0 GHz, WNS >= 0 | tile +10.1 ps signed-off timing (routed, ECO); top -34.0 ps routed and extracted after its ECO round (108 endpoints; -12.9 ps on 8 before it, S5) | S1, S7 |
| Hold at FF | WNS >= 0 | tile +5.5 ps; top -20.1 ps at FF and -10.2 ps at TT on 4 endpoints after its ECO round (236 endpoints at FF before it, S5) | S1, S7 |
| Slew, capacitance | Liberty's limits | tile met; top 152 pins over 320 ps at SS (worst 525.9 ps; 217 before the ECO round), capacitance met | S1, S7 |
| Clock pins, port skew | the sign-off command's clock checks | tile met; top clock-pin slew up to 92.1 ps at TT on 3 pins (limit 60 ps; 55 pins before the leaf split), port registers up to 52.2 ps from their mean at FF (limit 50 ps), met at TT | S1, S7 |
| Sustained rate | one Gaussian per 10 cycles | 10.000 cycles | `--only bench` (test=workload) |
| Bench | every run passes | 12 of 12 runs at each level, with the directed run | `--only bench` |
| Coverage | 90% of lines and branches | top 99.9% and 99.7%, tile 100% and 100% | `--only coverage` |
| Mutants | 26 of 30, 14 of 20 control | top 29 and 19; tile 29 and 20 (with the directed run) | `make ci` on `c5fc55b` |
| Cells, all levels | about 400,000 | 446,677 routed (12 x 31,832 + 64,693, without fill and tap cells) | S1, E5 |
| Top cells | specification figure 36,000 | 48,144 placed, 64,693 routed (clock tree, hold buffers and repair) | P5, E5 |
| SLVT share | at most 35% per level | tile 0.4%, top 1.0% | `make vt-share` on E5 |
| Skew, insertion (flat) | 100 ps, 595 ps | routed and extracted: skew 74.8 ps SS, 77.9 ps TT, 84.6 ps FF (met); insertion 615.7 ps at SS (missed by 20.7 ps; 610.1 ps before the ECO round) | `make clock-levels` on E5 |
| Flat timing | met at every corner | func SS setup -60.4 ps (broadcast into g_tile[3]; -101.1 ps before the ECO round), FF hold -20.1 ps, TT hold -10.2 ps (missed); shift mode not timed | `make flat-timing` on E5 |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.38%; top 1.64% VDD and 1.48% VSS with the denser M8 and M9 straps (met; 2.88% and 2.62% before them, S5) | S1, S7 |
| DRC, LVS | clean | tile clean; top clean (DRC on 258 of 1,290 windows, LVS traced to the cells' pins) | S1, S7 |
| Scan shift | every chain shifts | tile chain of 3,257 flops and the top's 17 chains (3,764 flops through a tile) shift on the final netlists | `make scan-shift-sim` on E5 |
| Four-state reset | control outputs known after reset | known at both levels on the final netlists | `make four-state-sim` on E5 |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's lock, design, bench and coverage checks, the mutants at both
levels, the model's self-checks, the tile's flow through placement and its
clock tree, the top's synthesis, `signoff run --early` on both levels and the
floorplan check.

| Target | What it does |
|---|---|
| `make ci` | the checks above |
| `make signoff` | every level from its RTL to GDS with the ECO round, the hand-off views, the sign-off command on both levels and the own checks below |
| `make model-check` | FP24 and tile-test self-checks, cycle model of the flow control |
| `make cases` | regenerates `tests/cases/` and `rtl/pcu_cutoff_rom.sv` |
| `make tile-place`, `tile-cts`, `tile-final` | tile flow to that stage (`top-*` for the top) |
| `make tile-eco`, `make top-eco` | timing repair on the routed database, then final report and GDS |
| `make tile-eco-route`, `make top-eco-route` | the ECO's detailed routing again from its global route (`6_eco_grt`) |
| `make tile-views`, `make top-views` | LEF and Liberty of the final database, one corner a session |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and both modes' SDC under `build/handoff/` |
| `make signoff-own` | flat timing, clock levels and SLVT share across the hierarchy |
| `make scan-shift-sim`, `make four-state-sim` | chain shift and four-state reset simulation of the final netlists |
| `make tile-check`, `make top-check` | floorplan and scan targets on the placed database |
| `make top-bumps` | regenerates the bump sites in `signoff/pcu_top.bumps.toml` |

The own checks cover what the sign-off command does not measure. Where the
command's own figure exists, it is the one that counts.

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, GNU make and Python 3 with
NumPy. All are read in place; no kit file is copied into the repository.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | bit-exact reference model, cycle model, vector and table generators |
| `tests/cases/` | test vectors written by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library: setup, floorplan, power grid, placement, clock and view files per level |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |

## Open items

Every miss stands in `signoff/pending` with its figure. The main ones:

- The top after its ECO round (E5) ends its full sign-off run (S7) in
  SIGNOFF OPEN on setup (-34.0 ps at SS, 108 endpoints), hold (-20.1 ps at
  FF, 4 endpoints), slew (152 pins at SS), clock-pin slew (3 pins) and port
  skew at FF. The worst setup misses are two clock gate enables at the
  east edge: the clock leaf split drove the far half of a gate copy's leaf
  from another copy of the gate, which hung a second load on the enable
  net (104 to 171 um of wire), and the repair after it timed that on an
  estimated wire.
  The next round repairs on E5's own extraction. The ECO's detailed routing
  first frees the pins that cross a router window edge beyond their last
  access point (`flow/lib/pin_windows.py`), after three rounds had stopped
  on DRT-1231 (record "Top ECO").
- Port skew at FF (52.2 ps against 50) comes from the color input
  registers, whose taps in the north and south bands are reached late over
  long wires. The worst hold miss is the scan input of
  `u_project.u_phase70.q[39]`, on a clock leaf that the ECO round split and
  now the tree's latest register.
- Flat insertion delay misses its limit by 20.7 ps at SS (615.7 ps, the
  same `u_phase70` registers; the tiles' own latest registers are 1.5 ps
  over it). The trunk runs 85 um on M4 (about 20 ohm a micron at minimum
  width) between two of its buffers; a wide rule or M6 and M7 for the 15
  trunk and H-tree nets is the planned fix, which needs the clock tree and
  routing again.
- The slew at the tiles' inputs was not seen at the top: the timing views
  that `write_timing_model` writes carry no slew limit on input pins and
  setup and hold constraints that do not depend on the slew. On E5 the
  broadcast nets reach the tiles with up to 992 ps of slew at the slow
  corner (the flow's own timing), and flat timing reads -60.4 ps through a
  tile's input hold buffers. The views now
  carry the kit's 320 ps limit on every input (`flow/lib/views.tcl`).
- Mutants. A directed bench run (`+test=directed`, both levels) catches four
  of the seven mutants that survived the last sign-off runs, each seen
  failing on a scratch copy of the RTL with the mutation applied by hand,
  and the sign-off command's mutants group in `make ci` (commit `c5fc55b`)
  counts them caught. Two of the others are equivalent: bit 54 of the tile's `s5_step_11` only ever copies
  the sign of a difference below 2^49, and the top's mutant in a corner
  gradient adder of `g_tile[3]` reaches only carries into bits 20, 28 and
  36 of a sum of which only the sign is read. The seventh (the grant's
  `clean[2]` forced to 0) changes only which cycle a third emptied
  candidate retires in; no bench check is cycle-exact for the crossbar.
- Shift mode cannot be timed by the own flat scripts: with `scan_en` held at
  1, OpenSTA passes no rising edge through the ICG cells. The sign-off
  command times both modes itself.
- The top's own cell count is above its specification figure of 36,000; most
  of it is the projection unit's FP24 datapath, and the hold buffers of the
  clock tree add 6,964 (C4) or 5,072 (C5).
- `pcu_fp24_mul` holds a rounding path (the significand rounding up to 4)
  that no input reaches.
