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

![Routed top level (run E11): 4 x 3 tiles, west and east strips, power straps with the denser M8 and M9 straps](runs/pcu_top_routed.png)

Both levels pass the sign-off command. The culling tile is routed to GDS
and signed off on its own (`signoff run signoff/pcu_tile.toml`, runs S3 and
S4). The top level, over 12 copies of the tile, gives SIGNOFF PASS in its
full run S11 (record "Top sign-off") on the routed database of ECO round
E11 (record "Top ECO"): setup, hold, slew, capacitance, clock-pin slew and
port skew at every corner and mode, DRC, LVS, the static drop, the bench,
coverage and mutants. The block is **not yet ready for hand-off**: the own
flat timing across both levels, which the sign-off command does not
measure (it times the tiles through their Liberty views), misses setup at
SS by 53.4 ps on broadcast bits into the east column's tiles: on the
worst path the tile's first input buffer sits behind a long broadcast
wire, and the tiles' views give setup constraints that do not depend on
the input slew (Open items). The own clock-level
check now passes (insertion 588.7 ps against 595 ps, skew 81.4 ps at SS).

The top is placed with the planned clock tree (a hand-built trunk and
H-tree to the tile pins, with taps for its own registers, run C5), routed
to GDS (run R10, record "Top routing") and repaired in ECO rounds on the
routed database. Round E11 reads the constraints afresh on the extracted
layout (the rounds before it had timed the ports from a reference register
fixed before the first round), puts repeaters on nets whose global routes
run round the tiles, moves clock gates and H-tree buffers to SLVT in place
for clock-pin slew and insertion delay, and ends with a Vt stage that
mends the last setup misses without touching a wire. The RTL is frozen at
commit `61cb8f7` (section 15 of the specification): later RTL changes need
a reason from a report, a review or a failing test.

## Status

The table below gives each target against the figure measured so far, with
the run that produced it (records in `runs/`). Figures are from the flow and
sign-off configurations of commit `97f0b3a`, except the top's figures: its
routed database R10 comes from commit `955d7bb` (clock tree C5 and global
routing R9 from `17cb75f`); its ECO round E11 comes from commit `a8ea09c`
and the round's Vt stage from `5a5c9a4` (whose script reads the extraction
once more for its last report line; its moves are those of the run); the
full sign-off run S11 and the own checks on its final netlist and SPEF come
from the same database (`make ci` on `a8ea09c` gives the mutant figures);
the figures after E10 (S10) come from commit `7b4ef23`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, SS, setup | 1.0 GHz, WNS >= 0 | tile +10.1 ps signed-off timing (routed, ECO); top +4.2 ps routed and extracted after ECO round E11 and its Vt stage (-13.7 ps after E10, S10) | S1, S11 |
| Hold at FF | WNS >= 0 | tile +5.5 ps; top +7.7 ps at FF in both modes after E11 (-2.7 ps after E10) | S1, S11 |
| Slew, capacitance | Liberty's limits | tile met; top met at every corner after E11 (68 pins over 320 ps at SS after E10) | S1, S11 |
| Clock pins, port skew | the sign-off command's clock checks | tile met; top met after E11: clock-pin slew at most 48.6 ps (60.148 ps at TT on one pin after E10), port registers within 43.7 ps of the mean | S1, S11 |
| Sustained rate | one Gaussian per 10 cycles | 10.000 cycles | `--only bench` (test=workload), S11 |
| Bench | every run passes | 12 of 12 runs at each level; the directed run checks the key ports edge by edge against a cycle model of the crossbar in four release runs | `--only bench`, S11 |
| Coverage | 90% of lines and branches | top 99.9% and 99.7%, tile 100% and 100% | S11, `--only coverage` |
| Mutants | 26 of 30, 14 of 20 control | top 29 and 20; tile 29 and 20 | `make ci` on `a8ea09c`, S11 |
| Cells, all levels | about 400,000 | 448,055 routed (12 x 31,832 + 66,071, without fill and tap cells) | S1, E11 |
| Top cells | specification figure 36,000 | 48,144 placed, 66,071 routed (clock tree, hold buffers, repair and repeaters) | P5, E11 |
| SLVT share | at most 35% per level | tile 0.4%, top 2.8% | `make vt-share` on E11 |
| Skew, insertion (flat) | 100 ps, 595 ps | routed and extracted: skew 81.4 ps SS, 70.7 ps TT, 76.9 ps FF; insertion 588.7 ps SS, 465.5 ps TT, 401.3 ps FF (met; 602.8 ps at SS after E10); the same in shift mode | `make clock-levels` on E11 |
| Flat timing | met at every corner | func SS setup -53.4 ps (broadcast bits into g_tile[3], g_tile[11] and g_tile[7]; -72.2 ps on E10); met at TT and FF (hold +4.7 ps at FF) and in shift mode | `make flat-timing` on E11 |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.38%; top 1.65% with the denser M8 and M9 straps (met) | S1, S11 |
| DRC, LVS | clean | tile clean; top clean (DRC windows, LVS traced to the cells' pins) | S1, S11 |
| Scan shift | every chain shifts | tile chain of 3,257 flops and the top's 17 chains (3,764 flops through a tile) shift on the final netlists | `make scan-shift-sim` on E11 |
| Four-state reset | control outputs known after reset | known at both levels on the final netlists | `make four-state-sim` on E11 |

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
| `make top-eco-vt` | the Vt stage on the routed top (setup by threshold voltage alone), then final report and GDS |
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

- Flat timing across both levels misses setup at SS by 53.4 ps (TNS
  -666.3 ps) on broadcast bits into the east column's tiles (`g_tile[3]`,
  `g_tile[11]`, `g_tile[7]`), while the sign-off command, which times the
  tiles through their Liberty views, passes. On the worst path, 167 ps
  pass between the top's last repeater (`wire32371`, a BUFx16f on 34 fF of
  wire) and the output of the tile's first input hold buffer; the views'
  setup constraints do not depend on the input slew, and the H-tree at
  SLVT clocks the tiles about 20 ps earlier than on E10. Stronger or more
  repeaters on the broadcast into the east column, timed flat, are the
  next step (records "Top ECO" and "Top sign-off").
- Until round E11 the ECO rounds timed the ports from the reference
  register named in `6_final.sdc`, written before the first round, not
  from the register nearest the mean as sign-off does; the figures of the
  rounds E1 to E10 at the ports are the flow's, not sign-off's (record
  "Top ECO").
- The incremental global route of an ECO round routes a net that crosses a
  tile round it when the direct way is full; E11 reads each rerouted net's
  guides and puts a repeater at the middle of a detour (66 nets), whose
  delay the round's setup repair does not see: its Vt stage mended the
  seven paths that then missed.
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
  no clock through an ICG cell whose test enable is held at 1. On E11 flat
  shift timing is met (hold +4.3 ps at FF).
- The top's own cell count is above its specification figure of 36,000; most
  of it is the projection unit's FP24 datapath, and the hold buffers of the
  clock tree add 6,964 (C4) or 5,072 (C5).
- `pcu_fp24_mul` holds a rounding path (the significand rounding up to 4)
  that no input reaches.
