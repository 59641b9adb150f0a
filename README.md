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

![Placed top level: 4 x 3 tiles, west and east strips](runs/pcu_top_placed.png)

The block is **not signed off**. The culling tile is routed to GDS and
signed off on its own (`signoff run signoff/pcu_tile.toml` gives SIGNOFF
PASS, runs S3 and S4). The top level is placed, has the planned clock tree (a
hand-built trunk and H-tree to the tile pins, with taps for its own
registers, runs C4 and C5) and is routed globally (runs R8 and R9, record
"Top routing"); R8's detailed routing stalled at 19 violations and was
stopped, so the top's detailed routing, GDS and full sign-off run are the
open work. The sign-off
command's RTL, bench, coverage, mutant, crossing, equivalence, structure,
macro and level checks pass on the top's global-routing database (partial
runs, not a sign-off). The RTL is frozen at commit `61cb8f7` (section 15 of
the specification): later RTL changes need a reason from a report, a review
or a failing test.

## Status

The table below gives each target against the figure measured so far, with
the run that produced it (records in `runs/`). Figures are from the flow and
sign-off configurations of commit `97f0b3a`, except the top's clock-tree and
routing figures (runs C4, R8: commit `92a397d`; C5, R9: commit `17cb75f`) and the top's partial
sign-off runs (commits `92a397d` to `f293351`, record "Top sign-off").

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, SS, setup | 1.0 GHz, WNS >= 0 | tile +10.1 ps signed-off timing (routed, ECO); top -0.2 ps functional at placement, +0.03 ps after setup repair at global routing, then -46.3 ps after the second clock balance (R9) | S1, P5, R9 |
| Hold at FF | WNS >= 0 | tile +5.5 ps; top +5.6 ps at global routing with delay chains (R9, not routed in detail; R8 -18.7 ps) | S1, R9 |
| Sustained rate | one Gaussian per 10 cycles | 10.000 cycles | `--only bench` (test=workload) |
| Bench | every run passes | 11 of 11 runs, about 20 s | `--only bench` |
| Coverage | 90% of lines and branches | top 99.9% and 99.7%, tile 100% and 100% | `--only coverage` |
| Mutants | 26 of 30, 14 of 20 control | top 28 and 17; tile 28 and 20 | `--only mutants`, S2 |
| Cells, all levels | about 400,000 | 443,395 after the top's tree (12 x 31,831 + 61,423); 383,208 at placement (12 x 27,922 + 48,144) | S1, P5, C4 |
| Top cells | specification figure 36,000 | 48,144 placed, 61,423 after the tree (6,964 hold buffers) | P5, C4 |
| SLVT share | at most 35% per level | tile 0.4%, top 0.5% | `make vt-share` |
| Skew, insertion (flat) | 100 ps, 595 ps | planned tree with a second balance at global routing, top at global routing (router estimate) with the routed tile: skew 80.3 ps at SS and 82.8 ps at FF (met), insertion 607.2 ps at SS (missed by 12.2 ps); R8 had 110.6 ps and 633.3 ps | `make clock-levels` on R9 |
| Flat timing | met at every corner | func SS -30.6 ps (stall into g_tile[3]), FF hold -0.6 ps (missed); shift mode not timed | `make flat-timing`, same inputs |
| Static IR drop | 0.75% tile, 2.25% top | tile 0.38%; top not run | S1 |
| DRC, LVS | clean | tile clean; top not run | S1 |
| Scan shift | every chain shifts | tile chain of 3,257 flops shifts on its final netlist; the top's 17 chains shift on its clock-tree netlist with the tiles' final netlists (no final top netlist yet) | `make scan-shift-sim` |
| Four-state reset | control outputs known after reset | known at both levels (same netlists) | `make four-state-sim` |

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

- The top is not routed in detail. Its planned clock tree (runs C4, C5) is
  balanced a second time at global routing on the router's parasitics; on
  that estimate (R9) flat skew meets its limit at SS and FF and insertion
  misses by 12.2 ps at SS (record "Top clock tree"). The detailed routing of
  R8 came down to 19 violations and stalled there; R9 is not yet routed in
  detail. The top's GDS, views, drop analysis, full sign-off run and the flat
  checks on its final netlist are still to come; partial sign-off runs on a
  global-routing database pass the checks that need no routed wires (record
  "Top sign-off").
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
