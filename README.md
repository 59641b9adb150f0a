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

![Routed top level (run E9): 4 x 3 tiles, west and east strips, power straps with the denser M8 and M9 straps](runs/pcu_top_routed.png)

The block is **not signed off**. The culling tile is routed to GDS and
signed off on its own (`signoff run signoff/pcu_tile.toml` gives SIGNOFF
PASS, runs S3 and S4). The top level is placed, has the planned clock tree (a
hand-built trunk and H-tree to the tile pins, with taps for its own
registers, run C5), and is routed to GDS (run R10, record "Top routing").
Timing ECO rounds on the routed database (record "Top ECO") split the
wire-dominated clock leaf nets and repaired slew, setup and hold. The
latest, E9, clocks the stall register about 150 ps early (useful skew),
moves a tile reset register and three north color taps earlier for port
skew, and moves hold buffers on setup misses to a faster Vt; it routed to
no DRC or antenna violation. The full sign-off run on it (S9, record "Top
sign-off") passes setup (+3.3 ps at SS) and hold (+3.6 ps at FF) at every
corner and mode, DRC, LVS and the static drop; its slack group failed only
on a pending row with no miss left under it, which is removed. Two groups
stay open on the pending list: slew (61 pins at SS, most of them broadcast
inputs of `g_tile[7]` and `g_tile[11]` on nets routed round the tiles) and
port skew at FF (the crossbar's key data registers 54.0 ps after the mean,
limit 50 ps; met at SS and TT). The own clock-level check fails on skew
(169.9 ps at SS against 100 ps), set by the stall register's early clock,
and on insertion (607.9 ps against 595 ps). The RTL is frozen at commit
`61cb8f7` (section 15 of the specification): later RTL changes need a
reason from a report, a review or a failing test.

## Status

The table below gives each target against the figure measured so far, with
the run that produced it (records in `runs/`). Figures are from the flow and
sign-off configurations of commit `97f0b3a`, except the top's figures: its
routed database R10 comes from commit `955d7bb` (clock tree C5 and global
routing R9 from `17cb75f`); its ECO round E9, the full sign-off run S9 on
it and the own checks on its final netlist and SPEF come from commit
`fa642b3` (`make ci` on the same commit gives the mutant figures).

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, SS, setup | 1.0 GHz, WNS >= 0 | tile +10.1 ps signed-off timing (routed, ECO); top +3.3 ps routed and extracted after ECO round E9 (met; -96.6 ps after E8, S8) | S1, S9 |
| Hold at FF | WNS >= 0 | tile +5.5 ps; top +3.6 ps at FF and +9.4 ps at TT (met) | S1, S9 |
| Slew, capacitance | Liberty's limits | tile met; top 61 pins over 320 ps at SS (worst 862.3 ps; 88 after E8), capacitance met | S1, S9 |
| Clock pins, port skew | the sign-off command's clock checks | tile met; top clock-pin slew met, port registers within 50 ps of their mean at SS and TT, up to 54.0 ps at FF (crossbar key data registers) | S1, S9 |
| Sustained rate | one Gaussian per 10 cycles | 10.000 cycles | `--only bench` (test=workload), S9 |
| Bench | every run passes | 12 of 12 runs at each level; the directed run checks the key ports edge by edge against a cycle model of the crossbar in four release runs | `--only bench`, S9 |
| Coverage | 90% of lines and branches | top 99.9% and 99.7%, tile 100% and 100% | S9, `--only coverage` |
| Mutants | 26 of 30, 14 of 20 control | top 29 and 20; tile 29 and 20 | `make ci` on `fa642b3`, S9 |
| Cells, all levels | about 400,000 | 447,670 routed (12 x 31,832 + 65,686, without fill and tap cells) | S1, E9 |
| Top cells | specification figure 36,000 | 48,144 placed, 65,686 routed (clock tree, hold buffers and repair) | P5, E9 |
| SLVT share | at most 35% per level | tile 0.4%, top 2.0% | `make vt-share` on E9 |
| Skew, insertion (flat) | 100 ps, 595 ps | routed and extracted: skew 169.9 ps SS, 142.5 ps TT, 127.0 ps FF (missed: the stall register's intended early clock; 60.7 ps at SS without it); insertion 607.9 ps at SS (missed by 12.9 ps; 626.2 ps on E8), met at TT and FF; the same in shift mode | `make clock-levels` on E9 |
| Flat timing | met at every corner | func SS setup -69.0 ps (broadcast into g_tile[11]; -109.3 ps on E8), hold met at FF (+0.9 ps) and TT; shift mode met at every corner | `make flat-timing` on E9 |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.38%; top 1.64% VDD and 1.48% VSS with the denser M8 and M9 straps (met) | S1, S9 |
| DRC, LVS | clean | tile clean; top clean (DRC on 258 of 1,290 windows, LVS traced to the cells' pins) | S1, S9 |
| Scan shift | every chain shifts | tile chain of 3,257 flops and the top's 17 chains (3,764 flops through a tile) shift on the final netlists | `make scan-shift-sim` on E9 |
| Four-state reset | control outputs known after reset | known at both levels on the final netlists | `make four-state-sim` on E9 |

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

- The top after ECO round E8 ends its full sign-off run (S8) in SIGNOFF
  OPEN on setup (-96.6 ps at SS, 193 endpoints), slew (88 pins at SS) and
  port skew (54.9 ps at SS, 64.2 ps at FF, against 50). The worst setup
  path runs from the stall register to a clock gate copy at the east edge
  over three buffers 100 to 120 um apart in the channel between the first
  two tile rows. Flat timing reads -109.3 ps at SS on a broadcast bit into
  `g_tile[3]`.
- Nets that cross the tile array are routed round the tiles. An ECO round
  plans its buffers for straight wires, but its incremental global route,
  with every routed net around them fixed, takes such nets through the
  channels: in E8, 27 nets got guides over 1.5 times their bounding box,
  one 91-um hop across `g_tile[6]` was routed 190 um round it, and the
  worst slew is 838 ps. M6 and M7 over the tiles carry little signal wire
  (a few percent of M6's tracks there in E5). Why the global route does not
  take the crossing nets over the tiles is not known yet; buffering them in
  the main flow, before routing, with the tiles' new input limits, is the
  next step (record "Top ECO").
- Port skew: the ECO round E6 moved the port registers' mean later with
  two clock delay buffers ahead of the projection unit's input registers,
  which made its 320 `gin_data` inputs miss hold; round E7 then put 152
  delay chains on them and its global route overflowed at the west edge
  (setup -3.0 ns on `gin_data` at global route, route stopped). The pads
  are dropped, and the port skew is open until the clock tree balances the
  port registers itself.
- Flat insertion delay misses its limit by 31.2 ps at SS (626.2 ps). The
  trunk runs 85 um on M4 (about 20 ohm a micron at minimum width) between
  two of its buffers; a wide rule or M6 and M7 for the 15 trunk and H-tree
  nets is the planned fix, which needs the clock tree and routing again.
- The slew at the tiles' inputs was not seen at the top until this round:
  the timing views that `write_timing_model` writes carry no slew limit on
  input pins and setup and hold constraints that do not depend on the
  slew. The views now carry the kit's 320 ps limit on every input
  (`flow/lib/views.tcl`), and E8 brought the tile inputs over it from 603
  (E5, flow's timing) to 56.
- Mutants. The sign-off command's mutants group counts top 29 of 30 and 20
  of 20 control, tile 29 of 30 and 20 of 20 (`make ci` on `487b24e`). The
  two survivors are equivalent: bit 54 of the tile's `s5_step_11` only ever
  copies the sign of a difference below 2^49, and the top's mutant in a
  corner gradient adder of `g_tile[3]` reaches only carries into bits 20,
  28 and 36 of a sum of which only the sign is read. The grant's `clean[2]`
  mutant is caught by the directed run's fourth release run, where a cycle
  model of the crossbar checks the key ports at every edge.
- Shift mode in the own flat scripts holds `scan_en` at the scan flops' SE
  pins and leaves the clock gates' test enables free, since OpenSTA passes
  no clock through an ICG cell whose test enable is held at 1. Flat shift
  timing then reads hold -2.7 ps at FF on `scan_out[15]` against its port
  budget, where the sign-off command's shift-mode hold reads +3.8 ps; the
  difference has not been read.
- The top's own cell count is above its specification figure of 36,000; most
  of it is the projection unit's FP24 datapath, and the hold buffers of the
  clock tree add 6,964 (C4) or 5,072 (C5).
- `pcu_fp24_mul` holds a rounding path (the significand rounding up to 4)
  that no input reaches.
