==========================
Projection unit timing
==========================

These are synthesis-level runs of the projection unit alone (Yosys with the
flow's speed script, OpenSTA at SS, 1.0 ns, 30 ps uncertainty, 5% derate).

The first version used two-cycle multipliers and three-cycle adders with
operand selects in the first cycle. Its worst paths::

  multiplier cycle 2 into value registers   -752 ps
  multiplier cycle 1                         -733 ps
  adder cycle 1 (select, compare, align)     -683 ps
  square-root iteration                      -475 ps

Fix: registered operand selects, multipliers in four cycles, adders in five,
the conic, mean and cutoff conversions split over more cycles, and
log-depth adders where synthesis had built ripple chains. The schedule grew
from 47 to 80 phases (latency about 90 cycles) with the same 10-cycle
interval.

==============  ==========  ==========  ==========
Figure          Run 0       Run 4       Run 11
==============  ==========  ==========  ==========
Worst slack     -752 ps     -56 ps      +117 ps
Cells           22,999      24,390      24,463
Flops           3,945       5,909       5,682
==============  ==========  ==========  ==========

Two syntheses of logically equal RTL gave +136 and +101 ps, so the last
tens of picoseconds move with unrelated edits. The unit stayed bit-exact
against the reference model in every run (operator tests of 100,000
vectors, whole-unit tests with stall and back-pressure).

A later bench run showed the workload at 10.008 cycles per Gaussian: the
schedule's beat ran free, so the first Gaussian of a stream waited three
cycles for a boundary. The beat now waits while nothing is in flight, and
the workload measures 10.000.
