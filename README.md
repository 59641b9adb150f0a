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

The block is **not signed off**. This checkout holds the full RTL, its
testbench and reference model, both modes' constraints and the flow through
placement at both levels. Clock trees, routing, GDS and the sign-off runs are
the next work (see `signoff/pending`).

## Status

The table below gives each target of the requirements against the figure
measured so far, with the run that produced it. Figures are from commit
`ab27b34`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock, SS, setup | 1.0 GHz, WNS >= 0 | tile +11.6 ps placed, -6.4 ps after clock tree; top -59.9 ps placed | runs T2, P2 (`runs/runs.rst`) |
| Sustained rate | one Gaussian per 10 cycles | 10.000 cycles | `signoff run signoff/pcu_top.toml --only bench` (test=workload) |
| Bench | every run passes | 11 of 11 runs pass | same |
| Mutants | 85% of 30, 70% of 20 control | 93% of 30 (28), 85% of 20 (17) | `--only mutants` |
| Cells, all levels | about 400,000 placed | 383,751 (12 x 27,922 + 48,687) | runs T2, P2 |
| Tile cells | estimate 24,000, limit 48,000 | 27,922 placed | run T2 |
| Top cells | estimate 18,000, limit 36,000 | 48,687 placed (over the limit) | run P2 |
| Tile utilization | 60% starting | 58.9% placed | run T2 |
| SLVT share | at most 35% per level | tile 0.0%, top 0.0% placed | runs T2, P2 |
| Hold at FF | WNS >= 0 | tile +9.8 ps after clock tree; top -2.6 ps placed, no tree | runs T2, P2 |
| Skew, insertion | 100 ps, 595 ps | not measured (no routed tree yet) | |
| Static IR drop | 3% per rail (2.25% top, 0.75% tile) | not measured | |
| DRC, LVS | clean | not run | |
| Flat timing of stall and broadcast | met in one cycle | not run | |

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the sign-off
command's lock, design, bench and mutant checks, the model's self-checks, the
tile's flow through placement, the top's synthesis, `signoff run --early` on
both levels and the floorplan check.

| Target | What it does |
|---|---|
| `make ci` | the checks above |
| `make model-check` | FP24 and tile-test self-checks, cycle model of the flow control |
| `make cases` | regenerates `tests/cases/` and `rtl/pcu_cutoff_rom.sv` |
| `make tile-place`, `make tile-cts` | tile flow to that stage |
| `make tile-views` | the tile's LEF and Liberty, one corner a session |
| `make top-synth`, `make top-place` | top flow to that stage, with the tile as a macro |
| `make tile-check`, `make top-check` | floorplan and scan targets on the placed database |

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

- Two drawn mutants survive: one changes only sum bits that no output reads
  (its proof ran out of time), and one changes only the timing of the
  range-cull status crossing within the age that the specification allows.
- The top's own cell count (48,687 placed) is above its specification figure
  of 36,000; most of it is the projection unit's FP24 datapath.
- Clock trees at the top, routing, GDS, the hand-off views and every check of
  the full sign-off run (timing with parasitics, power, IR drop, DRC, LVS,
  equivalence, gate-level simulation, coverage) have not been run. The own
  scripts for flat timing, skew across levels, SLVT share, scan shift and the
  four-state simulation are not written yet.
