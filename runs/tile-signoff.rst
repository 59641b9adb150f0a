=================================
Tile sign-off, S1, S2 and S3
=================================

S1 is the first full ``signoff run signoff/pcu_tile.toml`` on the routed
tile after its ECO (run T3), in both modes and every group. It took 23
minutes. 22 checks passed and five failed::

  FAIL  structure    5 of 6 items passed
        fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": bc_data[125], bc_data[89]
  FAIL  equiv        3 of 5 items passed
        fail outputs: 1 of 67 outputs differ from the synthesised netlist: scan_out
  FAIL  rtl          3 of 5 items passed
  FAIL  mutants      1 of 2 items passed
        fail all: 76.667 % (at least 85), 23 of 30 caught (5 others proved equivalent)
  ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for pcu_tile: run once with --record, and commit it

The structure, equiv and rtl failures came from the configuration. The two
unread inputs are the sign bits of the conic terms a and c, which are never
negative in the broadcast word, and are now listed under ``[[allow]]``. The
scan chain that the flow inserts is now declared under ``[[inserted]]``.
With both, a second run of those three checks (``--only
structure,equiv,rtl``) passed, with equivalence and RTL compared at
``scan_en`` = 0. The mutant survivors sit in the exact test's Booth
recoding, adders and carry-save trees, and stand in ``signoff/pending``.
The record row waits for a full run after the mutant fix.

The following table gives the figures of S1.

=============================  ==========================
Figure                         S1
=============================  ==========================
Setup slack, func SS           +10.1 ps
Hold slack, func FF            +5.5 ps
Setup slack, shift SS          +7,768 ps
Clock latency, SS              240 ps
Clock skew                     38.7 ps
Port skew                      24.9 ps
Clock slew                     49.9 ps (limit 60 at TT)
Placed cells                   31,832
Utilization                    65.4%
Power, workload                12.73 mW (clock 4.56 mW)
Leakage                        0.017 mW
IR drop                        0.38% (2.66 mV), limit 0.75%
Line and branch coverage       passed (checks at the tile)
Gate-level simulation          22 of 22 items
DRC, LVS, routing              passed
=============================  ==========================

The DRC deck ran on 36 of the die's 81 windows, as the command draws them.
The LVS note says that the kit has no LVS deck, so metal and vias were traced
to the cells' pins and no device was extracted. Power comes from a run
without cell delays, so glitch power is left out.

S2 repeated the full run with ``--record`` after new test vectors for the
mutant survivors (searched Gaussians with far means, corners a few units
inside the cutoff, fine offsets and edge minima, each re-checked by the
generator against the model). Every check passed, and the tile's mutants
rose to 28 of 30 (93.3%) with 20 of 20 in control logic. Only the two
pending rows for mutants and the record failed, because nothing failed
under them any more::

  FAIL  mutants      2 of 3 items passed, 1390 s
        fail pending/*: nothing fails under the pending row pcu_tile:mutants: remove the row
  FAIL  record       0 of 1 items passed, 0 s
        note: 15 figures were written to runs/signoff.csv, not compared

Both rows were removed. Of the two survivors, ``s5_step_11[54]`` stuck at 1
changes no output: the step is below 2^47 in magnitude, so bit 54 only copies
the sign, and the mutant matters only when corner 11 cannot win over corner
00. ``s7_square_pair[1]`` inverted adds 2 to a squared gradient and is caught
only by a side that misses the cutoff by one or two units; no case builds one
yet. The searches that found the new Gaussians are not part of the
repository, only their results and the generator's checks of them.

S3 is the full run on the committed tree after those rows were removed
(commit ``d53676f`` onwards), and the tile's first sign-off::

  SIGNOFF PASS pcu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

It took 20 minutes. The tile is signed off on its own; the top, which uses
its views, is not.
