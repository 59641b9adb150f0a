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

![Routed top level (run R10): 4 x 3 tiles, west and east strips, power straps](runs/pcu_top_routed.png)

The block is **not signed off**. The culling tile is routed to GDS and
signed off on its own (`signoff run signoff/pcu_tile.toml` gives SIGNOFF
PASS, runs S3 and S4). The top level is placed, has the planned clock tree (a
hand-built trunk and H-tree to the tile pins, with taps for its own
registers, run C5), and is routed to GDS with no routing or antenna
violation (run R10, record "Top routing"). Its first full sign-off run (S5,
record "Top sign-off") ends in SIGNOFF FAIL on slew, setup (-12.9 ps at SS),
hold (-27.2 ps at FF), the clock checks' pin slew and port skew, and static
drop. Denser M8 and M9 straps, added to the routed database, bring the drop
to 1.63% (VDD) and 1.48% (VSS) against 2.25% (G1, record "Top ECO"). The
timing ECO round on the routed top has not yet produced a database: one
round stalled in global routing (E1), and detailed routing stopped twice on
the same flop pin without access point (E2, and E3 with the neighbouring
cells' nets unrouted; an earlier attempt of E3 was ended by the machine's
memory). Record "Top ECO" gives the next fix. The RTL is frozen at commit
`61cb8f7` (section 15 of the specification): later RTL changes need a
reason from a report, a review or a failing test.

## Status

The table below gives each target against the figure measured so far, with
the run that produced it (records in `runs/`). Figures are from the flow and
sign-off configurations of commit `97f0b3a`, except the top's figures: its
routed database R10 and first full sign-off run S5 come from commit `955d7bb`
(clock tree C5 and global routing R9 from `17cb75f`), and its flat checks ran
on those same final netlists and SPEF. G1 (R10 with the denser M8 and M9
straps) and its full sign-off run S6 come from commit `1b49a62`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, SS, setup | 1.0 GHz, WNS >= 0 | tile +10.1 ps signed-off timing (routed, ECO); top -12.9 ps routed and extracted, before its ECO round (8 endpoints) | S1, S5 |
| Hold at FF | WNS >= 0 | tile +5.5 ps; top -27.2 ps at FF (236 endpoints) and -5.4 ps at TT, routed, before its ECO round | S1, S5 |
| Slew, capacitance | Liberty's limits | tile met; top 217 pins over 320 ps at SS (worst 540.8 ps) and one output 0.9 fF over (missed, before its ECO round) | S1, S5 |
| Clock pins, port skew | the sign-off command's clock checks | tile met; top clock-pin slew up to 99.3 ps at TT (55 pins over 60 ps), port registers up to 53.4 ps from their mean at FF (limit 50 ps); with the denser straps also 50.1 ps at TT | S1, S5, S6 |
| Sustained rate | one Gaussian per 10 cycles | 10.000 cycles | `--only bench` (test=workload) |
| Bench | every run passes | 11 of 11 runs, about 20 s | `--only bench` |
| Coverage | 90% of lines and branches | top 99.9% and 99.7%, tile 100% and 100% | `--only coverage` |
| Mutants | 26 of 30, 14 of 20 control | top 28 and 17; tile 28 and 20 | S5, S2 |
| Cells, all levels | about 400,000 | 445,638 routed (12 x 31,832 + 63,654) | S1, R10 |
| Top cells | specification figure 36,000 | 48,144 placed, 63,654 routed (clock tree, hold buffers and repair) | P5, R10 |
| SLVT share | at most 35% per level | tile 0.4%, top 1.0% | `make vt-share` on R10 |
| Skew, insertion (flat) | 100 ps, 595 ps | routed and extracted: skew 68.3 ps SS, 75.5 ps TT, 83.5 ps FF (met); insertion 610.1 ps at SS (missed by 15.1 ps) | `make clock-levels` on R10 |
| Flat timing | met at every corner | func SS setup -101.1 ps (broadcast into g_tile[3] through a net at 359 ps slew), FF hold -27.2 ps, TT hold -5.4 ps (missed); shift mode not timed | `make flat-timing` on R10 |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.38%; top 1.63% VDD and 1.48% VSS with the denser M8 and M9 straps (met; 2.88% and 2.62% before them, S5) | S1, S6 |
| DRC, LVS | clean | tile clean; top clean, also with the denser M8 and M9 straps (DRC on 258 of 1,290 windows, LVS traced to the cells' pins) | S1, S5, S6 |
| Scan shift | every chain shifts | tile chain of 3,257 flops and the top's 17 chains (3,764 flops through a tile) shift on the final netlists | `make scan-shift-sim` on R10 |
| Four-state reset | control outputs known after reset | known at both levels on the final netlists | `make four-state-sim` on R10 |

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

- The top is routed to GDS (R10); its full sign-off runs (S5 on R10, S6 on
  G1, R10 with the denser M8 and M9 straps) fail on slew, setup, hold and
  the clock checks' pin slew and port skew. The ECO round (`make top-eco`:
  clock leaf split, slew, setup and hold repair, routing, then the denser
  straps) has not yet written a database: round E1 stalled in incremental
  global routing after legalisation had moved 5,244 cells, E2 stopped on a
  pin without access point (DRT-1231) beside a new cell, and E3, with the
  nets of the cells beside each changed cell unrouted too, stopped on the
  same pin (record "Top ECO"; a first attempt of E3 was ended by the kernel
  when a sign-off run beside it took the machine's memory).
- Port skew at FF (53.4 ps against 50) comes from the color input
  registers, whose taps in the north and south bands are reached late over
  long wires; at TT the latest port register is a tile's reset register
  (49.8 ps). The hold misses at FF are mostly those color inputs.
- Flat insertion delay misses its limit by 15.1 ps at SS (record "Top clock
  tree"); the tiles' own latest registers are 2.1 ps over it. The trunk runs
  85 um on M4 (about 20 ohm a micron at minimum width) between two of its
  buffers; a wide rule or M6 and M7 for the 15 trunk and H-tree nets is the
  planned fix, which needs the clock tree and routing again.
- Two tile mutants survive. One (a sign copy in the corner-11 step) changes
  no output for any input; the other adds 2 to a squared gradient and needs a
  side that misses the cutoff by one or two units, which no test builds yet.
- Shift mode cannot be timed by the own flat scripts: with `scan_en` held at
  1, OpenSTA passes no rising edge through the ICG cells. The sign-off
  command times both modes itself.
- The top's own cell count is above its specification figure of 36,000; most
  of it is the projection unit's FP24 datapath, and the hold buffers of the
  clock tree add 6,964 (C4) or 5,072 (C5).
- `pcu_fp24_mul` holds a rounding path (the significand rounding up to 4)
  that no input reaches. Two of the 30 drawn top mutants and three of the 20
  control mutants survive, in the tile's adder, the range-cull status
  crossing and the grant.
