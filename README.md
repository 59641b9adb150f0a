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

![Top level routed (run R18, present RTL, before its ECO round): 4 x 3 tiles, west and east strips, M8 and M9 straps](runs/pcu_top_r18.png)

The RTL changed after its freeze for six failing tests (specification,
section 15): the reset-value transfer of the register port, a tile queue of
12 keys, the drain of the status crossing after a core reset, the drain of
the configuration crossing after a register-port reset, a synchronizer
without an asynchronous clear, so that every flop is on a scan chain, and
a second way out of the configuration crossing's START while the core is in
reset, so that `gin_ready` follows overlapping resets within 2 `cfg_clk`
cycles again. The last three changes touch only the top. The culling tile,
84.24 um square, is routed and gives SIGNOFF PASS on its own on the present
RTL (`signoff run signoff/pcu_tile.toml`, runs S17 to S20, the last on the
tile laid out again as T7, all with the same figures). The tile's timing
views now hold its input pins to 100 ps of slew instead of 320 ps, because
their input constraints hold only for sharp edges (record "Tile input
slew"). The top of the present RTL was routed once on the old views (R18,
-52.8 ps of setup at SS before any ECO round, flat timing -81.1 ps at SS
on the broadcast into `g_tile[3]`), and its ECO round was lost with the
build folder. It is being laid out again on the new views: P14 and C14,
and global route R20 with no overflow and -74.2 ps of setup at SS on the
router's estimate (R19 on the old views: -109.2 ps). R20's detailed route
had not finished when these figures were taken, so no top layout of the
present RTL has been through its ECO round. No sign-off run exists on the
present RTL's top, and the flat-timed Vt stage (`make top-flat-vt`) has
not run on a routed top. The last top layout carried through its ECO round
is E13 of commit `da6c4ca`; the last SIGNOFF PASS of the top is S11, on
the RTL of commit `794975f`. The block is therefore **not signed off** and
**not ready for hand-off**.

The top of the RTL before the last change (commit `088f7eb`) was routed to
GDS as R14, with 81 router violations left after 20 iterations, -110.6 ps
of setup at SS, -30.2 ps of hold at FF and 260 pins over the slew limit on
its extraction; its sign-off run before any ECO round (S16) failed seven
groups and passed 22. Its east violations came from the outline, which the
floorplan script now corrects (record "Crossing drains and full scan").

The top of the previous RTL (commit `da6c4ca`, before the configuration
drain) was routed through ECO round E13 and signed off in run S14, which
failed four groups: crossings in shift mode (since covered by a shift-mode
entry of the sign-off configuration), hold at FF by 2.8 ps on 46 color
inputs, port skew at FF (53.2 ps against 50 ps) and slew on 4 pins (worst
356.5 ps against 320 ps). Setup, DRC, LVS, IR drop (1.51%), power, the
bench on the netlists and the mutants passed. Its own flat timing missed
setup at SS by 35.9 ps and its clock insertion was 607.1 ps at SS. The RTL
before that (commit `794975f`) gave SIGNOFF PASS for the top in run S11
after ECO round E11. These figures describe earlier RTL and layouts, not
the present design. The flow (a hand-built trunk and H-tree, ECO rounds on
the routed database with repeaters on detoured nets, SLVT clock cells and a
final Vt stage) is kept, with the top's scan chains stitched after its
global placement.

## Status

The table below gives each target against the figure measured, with the
run that produced it (records in `runs/`). The tile's layout comes from the
flow of commit `a322cac` (T4, rebuilt as T5, T6 and T7 with the same
figures) and its sign-off S17 from commit `c1b838f` (the present RTL; S18
to S20 on the rebuilt tiles, the same figures, S20 on T7 with the 100 ps
views of commit `80c32a7`). The top's runs P12, C12 and R18 are of the
present RTL on the tile views of 320 ps, with the flow of commit `766843c`;
P14, C14 and R20's global route are of the same RTL and flow on the views
of 100 ps (commit `80c32a7`), and no top layout on those views is routed
yet. Its figures of the sign-off command's own
checks, which have not run on R18 or R20, come from R14 and S16 (commit `088f7eb`,
whose top differs only in the configuration crossing's START), marked
"R14"; where even those are missing, the figure of the older RTL's top (E13
and S14, commit `da6c4ca`) is given in brackets.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, SS, setup | 1.0 GHz, WNS >= 0 | tile +10.2 ps signed-off timing (routed); top routed before any ECO round: -52.8 ps (TNS -490.0 ps, a shift path that the flow times at the functional period; functional paths -35.3 ps into `g_tile[3]`), R18, `make top-report` on the extraction; on the 100 ps views, global route R20: -74.2 ps on the router's estimate (broadcast into `g_tile[3]`); R14 (previous RTL) routed before any ECO round: -110.6 ps (TNS -724.8 ps) ([+2.2 ps after ECO round E13, S14]) | S20, R18, R20, R14 |
| Hold at FF | WNS >= 0 | tile +5.4 ps; top routed before any ECO round: -6.8 ps (TNS -15.2 ps, R18); R14 routed before any ECO round: -30.2 ps (TNS -2067.7 ps) ([-2.8 ps on 46 color inputs, S14]) | S18, R18, R14 |
| Slew, capacitance | Liberty's limits | tile met at every corner; the tile's views limit its inputs to 100 ps (320 ps before R20), with 98 tile input pins over it at R20's global route; top routed before any ECO round (R18, 320 ps views): 77 pins over the slew limit (up to 836.0 ps on `g_tile[11]`'s broadcast inputs), capacitance met (R18); R14 routed before any ECO round: 260 pins over the slew limit ([4 pins over, worst 356.5 ps, S14]) | S20, R18, R20, R14 |
| Clock pins, port skew | the sign-off command's clock checks | tile met (clock-pin slew 46.0 ps at TT, port registers within 19.9 ps of the mean); R14 routed before any ECO round: clock-pin slew 180.3 ps at TT on 38 pins (over 60), port skew 37.1 ps at FF (met); not measured by the sign-off command on R18 | S18, S16 |
| Sustained rate | one Gaussian per 10 cycles | 10.000 cycles in the workload run, and exactly 10 cycles between Gaussians on the two streams of the bound that stalled the 8-key queue (TILE_ROWS = 3 and 4) | S17, `make bench-own` |
| Bench | every run passes | 12 of 12 sign-off runs (the overlapping-reset points inside `test=reset_both`); own runs at TILE_ROWS = 3 (14) and 4 (13) pass | S17, `make ci` on `c1b838f` |
| Coverage | 90% of lines and branches | tile 100% and 100%; top 99.9% of lines and 99.7% of branches | S17, `make ci` on `c1b838f` |
| Mutants | 26 of 30, 14 of 20 control | tile 29 and 20; top 29 and 20 | S17, `make ci` on `c1b838f` |
| Cells, all levels | about 400,000 | 457,653 routed before the top's ECO round (12 x 32,738 + 64,797, without fill and tap cells) | T5, R18 |
| Top cells | specification figure 36,000 | 48,418 placed, 62,910 after the clock tree, 64,797 routed (hold buffers and repair); on the 100 ps views 50,920 placed and 65,723 after the clock tree | P12, C12, R18, P14, C14 |
| SLVT share | at most 35% per level | tile 0.7%, top 0.6% routed | T5, R18 |
| Skew, insertion (flat) | 100 ps, 595 ps | top routed before its ECO round: insertion 577.6 ps at SS (`u_project.u_phase20`) and 381.4 ps at FF, skew 89.6 ps at SS and 65.0 ps at FF, met (R16, routed on a second global routing: 686.2 ps and 181.4 ps at SS) | `make clock-levels` on R18 (func) |
| Flat timing | met at every corner | top routed before its ECO round: SS setup -81.1 ps (TNS -1,255.6 ps) through `g_tile[3]`'s broadcast inputs, -35.5 ps through `g_tile[8]`'s key data, FF hold -4.5 ps ([SS setup -35.9 ps, FF hold -8.0 ps after ECO round E13]) | `make flat-timing` on R18 (func) |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.38%; R14 routed before the ECO round's denser M8 and M9 straps: 2.77% (VDD), 2.80% (VSS) ([1.51% with them, S14]) | S17, S16 |
| DRC, LVS | clean | tile clean; R14 routed before any ECO round: 65 DRC markers (M4.AUX.3, M4.S.1, V3.S.1) and 2 shorts at the router's 81 violations on the west and east edges ([clean, S14]) | S17, S16 |
| Scan shift | every chain shifts, every flop on a chain | tile chain of 3,515 flops and the top's 17 chains (8,580 top flops) shift on the routed netlists, with no flop off a chain | `make scan-shift-sim` on R18 (top) and T4 (tile) |
| Four-state reset | control outputs known after reset | known at both levels on the routed netlists | `make four-state-sim` on R18 (top) and T4 (tile) |
| Floorplan, scan targets | the specification's | tile met; top on P10 (P12 is the same placement): 15 logic cells in the channels or bands (stall OR-tree gates, three per-tile reset registers, a mask FIFO flop, seven tie cells of tile position pins); every other target met, 17 chains, 8,580 scan flops | `make tile-check`, `make top-check` on P10 |
| Shift constraints | every register clocked | both levels and flat, both modes, on the synthesized netlists | `make clocked-registers` in `make ci` on `c1b838f` |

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
| `make bench-own` | the testbench built at TILE_ROWS = 3 and 4 (Verilator), with the two crossing runs that check the status snapshot and the transfer register inside the design |
| `make clocked-registers` | every register of tile, top and flat clocked in both modes under the constraints (OpenSTA) |
| `make cases` | regenerates `tests/cases/` and `rtl/pcu_cutoff_rom.sv` |
| `make tile-place`, `tile-cts`, `tile-final` | tile flow to that stage (`top-*` for the top) |
| `make tile-eco`, `make top-eco` | timing repair on the routed database, then final report and GDS |
| `make tile-eco-route`, `make top-eco-route` | the ECO's detailed routing again from its global route (`6_eco_grt`) |
| `make top-eco-vt` | the Vt stage on the routed top (setup by threshold voltage alone), then final report and GDS |
| `make flat-vt`, `make top-flat-vt` | Vt moves of the top's cells on paths that miss setup timed flat through the tiles' netlists; the second applies them to the routed top with a hold check, then final report and GDS |
| `make tile-views`, `make top-views` | LEF and Liberty of the final database, one corner a session |
| `make tile-views-release`, `make tile-views-compare` | copy the tile's built views to `flow/pcu_tile/views`, or check that the build gives the released ones; `TILE_VIEWS=$PWD/flow/pcu_tile/views` lets the top's stages start on the released views while the tile is built again |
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
| `tests/cases/` | test vectors written by `model/gen_cases.py` and `model/gen_streams.py` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library: setup, floorplan, power grid, placement, clock and view files per level; the tile's released LEF and Liberty (`flow/pcu_tile/views`, generated) |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |

## Open items

Every miss stands in `signoff/pending` with its figure. The main ones:

- The top of the present RTL has no layout through its ECO round. On the
  tile views of 320 ps it was routed as R18 (0 router violations after 8
  iterations): before any ECO round its extraction read -52.8 ps of setup
  at SS (a shift path timed at the functional period; -35.3 ps on
  functional paths into `g_tile[3]`), -6.8 ps of hold at FF and 77 pins
  over the slew limit (up to 836.0 ps on broadcast inputs of the east
  column's tiles). The own flat timing missed setup at SS by 81.1 ps
  through `g_tile[3]`'s broadcast inputs, worse than the 53.4 ps of the
  layout E11, and hold at FF by 4.5 ps; its clock insertion (577.6 ps at
  SS) and skew (89.6 ps) met the clock-level limits. Its ECO round E18 was
  lost with the build folder. The top is now laid out on the views of
  100 ps (P14, C14, R20); R20's global route reads -74.2 ps at SS on the
  router's estimate, on the broadcast into `g_tile[3]` over long repeater
  stages, and its detailed route had not finished when this status was
  written. Sign-off, the own checks after an ECO round, the shift mode and
  the typical corner are still to run (records "Overlapping resets" and
  "Tile input slew").
- The build folder has been lost with the machine at the start of the last
  three sessions, and the tile's views (2 h 40 min) and the top's route
  (about 2 h) with its ECO round do not fit one session one after the
  other. With the released views (`TILE_VIEWS=$PWD/flow/pcu_tile/views`)
  the top can be laid out while the tile is built again, and `make
  tile-views-compare` then checks that the tile's build gives the same
  views.
- The earlier route of the same placement, R16, routed the whole design
  again from scratch before detailed routing; that routing detoured the
  projection unit's gated clocks in the middle of the west strip, and R16
  read 686.2 ps of clock insertion, -103.1 ps of setup and -95.8 ps of hold
  before its ECO round. Its round E16 did not finish.
- The top of the RTL before the last change (R14, commit `088f7eb`) ended
  its detailed route with 81 violations: in a spot within 14 um of the west
  edge beside the register port's pins, where the rows are 98% full, most
  of the cells there being hold buffers, and at the east edge, where the
  last M5 VSS strap of that one-site narrower die met the ends of the
  `key_data` pins. The floorplan script now keeps the east edge clear of
  the M5 straps. A west strip sized for 36% fill instead of 45% was tried
  on the present RTL (P11 to R17) and was worse at global routing, where
  the worst paths lie in the east strip.
- On the previous RTL's top, sign-off S14 failed hold at FF by 2.8 ps on
  46 color inputs, port skew at FF (53.2 ps against 50 ps) and slew on 4
  pins, all after the ECO round E13, and the crossings check in shift mode,
  where each synchronizer's first stage feeds the next flop of its scan
  chain. The sign-off configuration now covers the crossings in shift mode
  with an entry of scheme other and its reason (record "Crossing drains and
  full scan").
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
  `g_tile[1]`'s reset register beside tile 0. P8 has the same five. The
  ECO round moves them;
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
