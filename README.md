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

![Culling tile routed (run T4): 84.24 um square, M5 straps](runs/pcu_tile_t4.png)

![Top level routed (run R13, before its ECO round): 4 x 3 tiles, west and east strips, M8 and M9 straps](runs/pcu_top_r13.png)

The RTL changed after its freeze for three failing tests (specification,
section 15): the reset-value transfer of the register port, a tile queue of
12 keys, and the drain of the status crossing after a core reset. Both
levels are therefore being laid out again from an empty build. The culling
tile, now 84.24 um square, is routed and gives SIGNOFF PASS on its own
(`signoff run signoff/pcu_tile.toml`, run S13). The top is placed, its clock
tree is built and it is routed to GDS with no routing violations (runs P7,
C7 and R13), but no ECO round has run on it: on its extraction it reads
-24.7 ps of setup at SS, -34.1 ps of hold at FF and 198 pins over the slew
limit. The block is therefore **not signed off** and **not ready for
hand-off**: the top's sign-off has not been run on the present RTL, its own
flat timing misses setup at SS by 87.5 ps and hold at FF by 11.0 ps, and
its clock insertion is 2.8 ps over the limit at SS (record "Layout of the
mended RTL").

The previous RTL (commit `794975f`) was routed through ECO round E11 and
gave SIGNOFF PASS for the top in run S11, with its own flat timing missing
setup at SS by 53.4 ps on broadcast bits into the east column's tiles. Those
figures describe that RTL and its layout, not the present design, and are
kept in the records "Top ECO" and "Top sign-off". Their flow (a hand-built
trunk and H-tree, ECO rounds on the routed database with repeaters on
detoured nets, SLVT clock cells and a final Vt stage) is kept, with the top's
scan chains now stitched after its global placement.

## Status

The table below gives each target against the figure measured on the
present RTL, with the run that produced it (records in `runs/`). The tile's
figures come from the flow and sign-off configurations of commit `a322cac`;
the top's placement and clock tree (P7, C7) from the commit that moved its
scan chains after global placement, and its global routing (R13) from the
commit that keeps the H-tree on M6 and M7, as is its detailed routing and
final report (record "Layout of the mended RTL").
Where the present design has no figure yet, the previous RTL's figure is
given in brackets with its run.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, SS, setup | 1.0 GHz, WNS >= 0 | tile +10.2 ps signed-off timing (routed); top routed before any ECO round: -24.7 ps (TNS -90.8 ps, 8 endpoints, `make top-report` on the extraction) ([+4.2 ps, S11]) | S13, R13 |
| Hold at FF | WNS >= 0 | tile +5.4 ps; top routed before any ECO round: -20.4 ps, 181 endpoints (sign-off's timing group; `make top-report` reads -34.1 ps) ([+7.7 ps, S11]) | S13, R13 (`--only timing`) |
| Slew, capacitance | Liberty's limits | tile met at every corner; top before any ECO round: 198 pins over the slew limit, capacitance met | S13, R13 |
| Clock pins, port skew | the sign-off command's clock checks | tile met (clock-pin slew 46.0 ps at TT, port registers within 19.9 ps of the mean); top routed before any ECO round: clock-pin slew 68.3 ps at TT on 10 pins (over 60), port skew 48.9 ps at FF (met) | S13, R13 (`--only timing`) |
| Sustained rate | one Gaussian per 10 cycles | 10.000 cycles in the workload run, and exactly 10 cycles between Gaussians on the two streams of the bound that stalled the 8-key queue (TILE_ROWS = 3 and 4) | `--only bench`, `make bench-own` |
| Bench | every run passes | 12 of 12 sign-off runs; own runs at TILE_ROWS = 3 (13) and 4 (12) pass | `--only bench`, S13, `make bench-own` |
| Coverage | 90% of lines and branches | tile 100% and 100%; top 99.9% and 99.7% | S13, `make ci` |
| Mutants | 26 of 30, 14 of 20 control | tile 29 and 20; top 29 and 20 | S13, `make ci` |
| Cells, all levels | about 400,000 | 457,979 routed before the top's ECO (12 x 32,738 + 65,123, without fill and tap cells) | T4, R13 |
| Top cells | specification figure 36,000 | 48,756 placed, 62,744 after the clock tree, 65,123 routed (hold buffers and repair) | P7, C7, R13 |
| SLVT share | at most 35% per level | tile 0.7%, top 0.6% routed | T4, R13 |
| Skew, insertion (flat) | 100 ps, 595 ps | routed and extracted before any ECO round: skew 90.8 ps SS, 75.4 ps TT, 76.1 ps FF; insertion 597.8 ps SS (over, on the crossbar's mask FIFO registers), 470.4 ps TT, 395.7 ps FF; the same in shift mode ([81.4 ps, 588.7 ps at SS, E11]) | `make clock-levels` on R13 |
| Flat timing | met at every corner | routed and extracted before any ECO round: func SS setup -87.5 ps (broadcast inputs of `g_tile[11]`), hold -11.0 ps at FF and -3.5 ps at TT in both modes ([func SS setup -53.4 ps, E11]) | `make flat-timing` on R13 |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.38%; top not measured ([1.65%, S11]) | S13 |
| DRC, LVS | clean | tile clean; top routed with no router violations, not judged by sign-off | S13, R13 |
| Scan shift | every chain shifts | tile chain of 3,515 flops and the top's 17 chains (4,023 flops through a tile) shift on the final netlists; the synchronizer flop of specification 9.2 is on no chain | `make scan-shift-sim` on R13 |
| Four-state reset | control outputs known after reset | known at both levels on the final netlists | `make four-state-sim` on R13 |
| Floorplan, scan targets | the specification's | tile met; top: 5 logic cells in the channels (stall OR-tree gates, one per-tile reset register), which the ECO round moves; every other target met, 17 chains | `make tile-check`, `make top-check` on P7 |
| Shift constraints | every register clocked | both levels and flat, both modes, on the synthesized netlists (50,751 registers flat) | `make clocked-registers` |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's lock, design, bench and coverage checks, the mutants at both
levels, the model's self-checks, the own bench runs at both TILE_ROWS
values, the tile's flow through placement and its clock tree, the top's
synthesis, the clocked-register check, `signoff run --early` on both levels
and the floorplan check.

| Target | What it does |
|---|---|
| `make ci` | the checks above |
| `make signoff` | every level from its RTL to GDS with the ECO round, the hand-off views, the sign-off command on both levels and the own checks below |
| `make model-check` | FP24 and tile-test self-checks, cycle model of the flow control |
| `make bench-own` | the testbench built at TILE_ROWS = 3 and 4 (Verilator), with the crossing run that checks the status snapshot inside the design |
| `make clocked-registers` | every register of tile, top and flat clocked in both modes under the constraints (OpenSTA) |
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

- The top of the present RTL is routed (R13: 9 detailed-routing
  iterations, 1 h 16 min, no violations); no full sign-off run has been
  made on it. Sign-off's timing group alone on R13 read -24.7 ps of setup
  at SS (a broadcast bit into `g_tile[11]`), -20.4 ps of hold at FF
  (`key_ready[3]` into port 3's key register), a clock-pin slew of 68.3 ps
  at TT on 10 pins, 198 pins over the slew limit and `scan_out[16]`
  without a port buffer; port skew met at every corner (48.9 ps of 50 at
  FF). Its clock levels miss the insertion limit at SS by 2.8 ps, and the
  own flat timing reads -87.5 ps of setup at SS through the same tile's
  broadcast inputs. The ECO round E13 (`make top-eco`: cells moved out of
  the channels, the port buffer, stronger repeaters ahead of the tiles'
  inputs, clock leaf splits and SLVT clock cells for the latest registers)
  met setup and hold on its own estimates and is being routed in detail
  (record "Layout of the mended RTL").
- The ECO settings that moved single clock pins, delay buffers ahead of
  taps and H-tree buffers by absolute target were tuned on the previous
  die; they ran with the flow of commit `4a5e6fc` and earlier and are
  empty from `da6c4ca` on (`flow/pcu_top/config.mk`), their procedures
  kept in `flow/lib/clock_moves.tcl`.
- The H-tree's nets used to take the clock nets' layer range and ran round
  the tiles on the lower layers: on R12 the tile pins arrived at 316 to
  412 ps on the router's estimate. They are now routed on M6 and M7 (R13:
  290 to 329 ps), which leaves the tiles' latest registers at about 594 ps
  against the clock-level limit of 595 ps before the ECO round's SLVT
  H-tree buffers.
- The scan chains of the top used to be stitched before its main global
  placement, and each chain's jump between the west and east strips drew
  about 30 of the projection unit's and the queue's flops across the die,
  with copies of their clock gates clocked from the root (-93.7 ps after
  the clock tree, C6). They are now stitched after global placement (C7:
  -8.8 ps, no copies). Earlier layouts of the top, E11 included, were built
  the old way.
- The floorplan check on the top's placement (`make top-check`) allows,
  besides repeaters, fixed registers, taps and the stall register's OR tree
  within 10 um of it, the tie cells of a tile's position pins and each
  per-tile reset register within 10 um of its own tile, as the RTL places
  them. On P7 it fails on five cells: three OR-tree gates in the vertical
  channel, the tree's last gate 93.6 um from the stall register, and
  `g_tile[1]`'s reset register beside tile 0. The ECO round moves them;
  the check on the routed result runs with `CHECK_STAGE=6_final`.
- On the previous RTL's layout (E11) the own flat timing missed setup at SS
  by 53.4 ps on broadcast bits into the east column's tiles, where the
  tiles' views give setup constraints that do not depend on the input slew
  (records "Top ECO" and "Top sign-off"). The new layout misses there
  too, by 87.5 ps before any ECO round: the broadcast into the east column
  needs repair timed flat, not only through the tiles' views.
- The relaxed read check of the directed run's `cfg_clk`-stop points (a
  count from before the core reset may follow the one shown at the stop,
  up to the count before the point plus the Gaussians taken) was seen to
  fail on a bad input: with the captured count biased by 7, point 0 read 7
  where it expected 61 to 75.
- One flop is on no scan chain: the first flop of the status crossing's
  request synchronizer, which `rst_n` clears asynchronously and which has no
  scan version in the kit (specification, section 9.2).
- The shift constraints that a level hands off name only that level's clock
  gates; a flat analysis must hold the tiles' clock gates' SE pins at 0 as
  well (integration notes, section 8).
- Mutants. The sign-off command's mutants group counts tile 29 of 30 and 20
  of 20 control (S13), and top 29 of 30 and 20 of 20 (`make ci` on
  `bb5627d`). The two survivors are equivalent: bit 54 of the tile's
  `s5_step_11` only ever copies the sign of a difference below 2^49, and
  the top's mutant in a corner gradient adder of `g_tile[3]` reaches only
  carries into bits 20, 28 and 36 of a sum of which only the sign is read.
  The grant's `clean[2]` mutant is caught by the directed run's fourth
  release run, where a cycle model of the crossbar checks the key ports at
  every edge.
- The top's own cell count is above its specification figure of 36,000;
  most of it is the projection unit's FP24 datapath, and the clock tree's
  hold buffers add more.
- `pcu_fp24_mul` holds a rounding path (the significand rounding up to 4)
  that no input reaches.
