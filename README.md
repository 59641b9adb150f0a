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

![Routed top level (run E10): 4 x 3 tiles, west and east strips, power straps with the denser M8 and M9 straps](runs/pcu_top_routed.png)

The block is **not signed off**. The culling tile is routed to GDS and
signed off on its own (`signoff run signoff/pcu_tile.toml` gives SIGNOFF
PASS, runs S3 and S4). The top level is placed, has the planned clock tree (a
hand-built trunk and H-tree to the tile pins, with taps for its own
registers, run C5), and is routed to GDS (run R10, record "Top routing").
Timing ECO rounds on the routed database (record "Top ECO") split the
wire-dominated clock leaf nets, moved single clock pins and repaired slew,
setup and hold. Round E9 met setup and hold at every corner and mode in
its full sign-off run (S9) but left slew (61 pins) and port skew at FF
(54.0 ps) open, and its stall register's early clock broke the
specification's 100 ps of skew across top and tiles. The latest round,
E10, bounds that early clock (skew now 86.4 ps at SS), moves the
crossbar's four ports one clock tree level up (port skew now met at every
corner) and routes the nets over the slew limit again; it routed to no
DRC or antenna violation. Its full sign-off run S10 (record "Top
sign-off") passes LVS, the static drop, port skew, the bench, coverage and
mutants, but fails setup (-13.7 ps at SS on 127 endpoints, mostly the
color unit's input registers) and hold (-2.7 ps at FF on one scan path),
and keeps slew open: the rerouted nets were taken round the tiles again
(68 pins). The round's clock moves shifted the register from which the
port budgets count, and its hold repair put 182 buffers on input paths
whose setup window is narrow. The own clock-level check still misses
insertion delay (602.8 ps against 595 ps). The RTL is frozen at commit
`61cb8f7` (section 15 of the specification): later RTL changes need a
reason from a report, a review or a failing test.

## Status

The table below gives each target against the figure measured so far, with
the run that produced it (records in `runs/`). Figures are from the flow and
sign-off configurations of commit `97f0b3a`, except the top's figures: its
routed database R10 comes from commit `955d7bb` (clock tree C5 and global
routing R9 from `17cb75f`); its ECO round E10, the full sign-off run S10
on it and the own checks on its final netlist and SPEF come from commit
`7b4ef23` (`make ci` on the same commit gives the mutant figures); the
figures after E9 (S9) come from commit `fa642b3`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, SS, setup | 1.0 GHz, WNS >= 0 | tile +10.1 ps signed-off timing (routed, ECO); top -13.7 ps routed and extracted after ECO round E10 (127 endpoints: color inputs and the crossbar's clock gate enables); +3.3 ps after E9 (S9) | S1, S10 |
| Hold at FF | WNS >= 0 | tile +5.5 ps; top -2.7 ps at FF on one scan path after E10 (+3.6 ps after E9, S9) | S1, S10 |
| Slew, capacitance | Liberty's limits | tile met; top 68 pins over 320 ps at SS after E10 (worst 845.1 ps; 61 after E9), capacitance met | S1, S10 |
| Clock pins, port skew | the sign-off command's clock checks | tile met; top port registers within 50 ps of their mean at every corner after E10 (45.1 ps at worst; 54.0 ps at FF after E9); clock-pin slew 60.148 ps at TT on one pin against 60 ps | S1, S10 |
| Sustained rate | one Gaussian per 10 cycles | 10.000 cycles | `--only bench` (test=workload), S10 |
| Bench | every run passes | 12 of 12 runs at each level; the directed run checks the key ports edge by edge against a cycle model of the crossbar in four release runs | `--only bench`, S10 |
| Coverage | 90% of lines and branches | top 99.9% and 99.7%, tile 100% and 100% | S10, `--only coverage` |
| Mutants | 26 of 30, 14 of 20 control | top 29 and 20; tile 29 and 20 | `make ci` on `7b4ef23`, S10 |
| Cells, all levels | about 400,000 | 447,897 routed (12 x 31,832 + 65,913, without fill and tap cells) | S1, E10 |
| Top cells | specification figure 36,000 | 48,144 placed, 65,913 routed (clock tree, hold buffers and repair) | P5, E10 |
| SLVT share | at most 35% per level | tile 0.4%, top 2.0% | `make vt-share` on E10 |
| Skew, insertion (flat) | 100 ps, 595 ps | routed and extracted: skew 86.4 ps SS, 81.5 ps TT, 85.9 ps FF (met; 169.9 ps at SS after E9, from the stall register's early clock, now bounded); insertion 602.8 ps at SS (missed by 7.8 ps; g_tile[9]'s latest register), met at TT and FF; the same in shift mode | `make clock-levels` on E10 |
| Flat timing | met at every corner | func SS setup -72.2 ps (broadcast into g_tile[11]; -69.0 ps on E9), hold -2.7 ps at FF (the scan path above) and +3.8 ps at TT; shift mode: hold -2.7 ps at FF on the same path | `make flat-timing` on E10 |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.38%; top 1.64% with the denser M8 and M9 straps (met) | S1, S10 |
| DRC, LVS | clean | tile clean; top clean (DRC windows, LVS traced to the cells' pins) | S1, S10 |
| Scan shift | every chain shifts | tile chain of 3,257 flops and the top's 17 chains (3,764 flops through a tile) shift on the final netlists | `make scan-shift-sim` on E10 |
| Four-state reset | control outputs known after reset | known at both levels on the final netlists | `make four-state-sim` on E10 |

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

- The top after ECO round E10 ends its full sign-off run (S10) in SIGNOFF
  FAIL on setup (-13.7 ps at SS, 127 endpoints) and hold (-2.7 ps at FF,
  one scan path), and stays open on slew (68 pins at SS) and on one clock
  pin's slew at TT (60.148 ps against 60). E9 met setup and hold (S9). The
  port budgets count from the register nearest the mean clock arrival;
  E10's clock moves took the mean down by about 3 ps, another register
  became the reference, and every port budget moved with it. The color
  inputs, whose window between setup at SS and hold at FF is a few
  picoseconds wide, then got 182 hold buffers in the round and miss setup
  by up to 10.8 ps. The next round has to hold the reference or trade the
  color inputs' window on the sign-off's own reference (record "Top
  sign-off", S10).
- Nets that cross the tile array are routed round the tiles. E10 took the
  wires off the 91 nets over 300 ps of slew and routed them again, but the
  incremental global route, with every other routed net fixed, found the
  direct channels full and took them round the tiles again (`net32681`:
  95 um of span, 290 um routed, 845 ps); its estimate read at most 143.5 ps
  on those nets, so the second pass added no repeater. Repeaters placed
  along the guides that such a net gets, or room made in the direct
  channel, are the next step (record "Top ECO").
- Flat insertion delay misses its limit by 7.8 ps at SS (602.8 ps): the
  H-tree reaches tiles 4 to 7 about 15 ps before the other eight, whose
  latest registers lie over 595 ps, and the top's registers are balanced
  to the tiles. The trunk at the fastest Vt takes about 27 ps off every
  register (a scratch round on E9), but every input port's setup at SS and
  every output's hold at FF pay it, since the port budgets count from the
  registers' mean; that round ended at +2.0 ps of setup on the flow's
  estimate with 284 hold buffers and was not routed.
- The slew at the tiles' inputs was not seen at the top until this round:
  the timing views that `write_timing_model` writes carry no slew limit on
  input pins and setup and hold constraints that do not depend on the
  slew. The views now carry the kit's 320 ps limit on every input
  (`flow/lib/views.tcl`), and E8 brought the tile inputs over it from 603
  (E5, flow's timing) to 56.
- Mutants. The sign-off command's mutants group counts top 29 of 30 and 20
  of 20 control, tile 29 of 30 and 20 of 20 (`make ci` on `7b4ef23`). The
  two survivors are equivalent: bit 54 of the tile's `s5_step_11` only ever
  copies the sign of a difference below 2^49, and the top's mutant in a
  corner gradient adder of `g_tile[3]` reaches only carries into bits 20,
  28 and 36 of a sum of which only the sign is read. The grant's `clean[2]`
  mutant is caught by the directed run's fourth release run, where a cycle
  model of the crossbar checks the key ports at every edge.
- Shift mode in the own flat scripts holds `scan_en` at the scan flops' SE
  pins and leaves the clock gates' test enables free, since OpenSTA passes
  no clock through an ICG cell whose test enable is held at 1. On E10 flat
  shift timing reads hold -2.7 ps at FF on the same scan path that the
  sign-off command reports (a store register of the crossbar's port 2 to
  the mask FIFO's scan input).
- The top's own cell count is above its specification figure of 36,000; most
  of it is the projection unit's FP24 datapath, and the hold buffers of the
  clock tree add 6,964 (C4) or 5,072 (C5).
- `pcu_fp24_mul` holds a rounding path (the significand rounding up to 4)
  that no input reaches.
