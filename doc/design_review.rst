==========================
Lancelet-PCU design review
==========================

1. Review of the plan
=====================

Before design work the plan was reviewed against the requirements alone, by
reviewers who had no part in writing it, in three independent reads of
ordinary operation, of limits, errors and mode changes, and of the budgets
(Lancelet-PCU design review of the plan, sections Ordinary operation, Limits,
errors and mode changes, and Budgets). Each finding was worked as a concrete
case. A second review of the fixed plan worked four further cases (R2-1 to
R2-4), and the decision that the port-buffer full flags are not stall sources
corrects a fault of the plan (R2-5). No requirement was eased.

The findings are listed in the following table. The last column names the
bench run (``test=NAME``), the model run or the physical run that covers each
case. A run marked planned has not been made yet, and the table records no
result for it. The 11 bench runs pass on the RTL, the workload run measures
10.000 cycles per Gaussian, and ``make model-check`` passes.

+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| Item   | Failing case                                 | Severity | Fix, or reason for none                      | Covered by                   |
+========+==============================================+==========+==============================================+==============================+
| DR-1   | A round Gaussian of sigma 10 px at opacity   | high     | The cutoff is an 18-bit significand with a   | test=extremes (sigma 1, 10,  |
|        | 255 has A = C = 0.00997 and needs a 27-bit   |          | 6-bit shift from the shared exponent         | 60 px and screen-sized),     |
|        | cutoff against the 24 bits planned. Only     |          | (specification, section 3.5).                | test=random, make            |
|        | Gaussians up to sigma 3.5 px fit.            |          |                                              | model-check (tile test brute |
|        |                                              |          |                                              | force)                       |
+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| DR-2   | Mean (1552, 760), sigma 24 x 8 px at 60      | high     | The grant takes up to four eligible bits     | make model-check (cycle      |
|        | degrees, opacity 255 spans six windows with  |          | from the four oldest unretired mask FIFO     | model), test=workload        |
|        | 15, 2, 12, 8, 1 and 2 hits. A grant from the |          | entries, and a tile is eligible only in its  |                              |
|        | two oldest windows can take 2 keys in a      |          | oldest pending window.                       |                              |
|        | cycle, and the stream runs at 10.5 cycles    |          |                                              |                              |
|        | per Gaussian until a queue stalls.           |          |                                              |                              |
+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| DR-2b  | Second profile of the budget read. About 87  | high     | Same fix as DR-2. The profile joins the      | make model-check (cycle      |
|        | x 20 px at 58 degrees spans six windows with |          | adversarial set with random ellipses at the  | model), test=workload        |
|        | 13, 1, 9, 8, 1 and 8 hits and runs at about  |          | 10-window, 40-key bound.                     |                              |
|        | 11 cycles with a two-window grant.           |          |                                              |                              |
+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| DR-3   | Two-entry port buffers with a registered     | medium   | Three entries per bank, and the credit       | make model-check (cycle      |
|        | grant and no path from key_ready allow 2     |          | counts the keys in flight.                   | model), test=workload        |
|        | keys in 3 cycles per port, so 40 keys take   |          |                                              |                              |
|        | 15 cycles.                                   |          |                                              |                              |
+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| DR-4   | Writing FX and then CX during traffic gives  | medium   | Writes go to a shadow, a COMMIT moves the    | test=camera                  |
|        | one Gaussian its mean from the old FX and    |          | whole set by one transfer, and the core      |                              |
|        | its Jacobian from the new one.               |          | applies it only when the projection unit,    |                              |
|        |                                              |          | its queue and the sequencer are empty, with  |                              |
|        |                                              |          | gin_ready low until then.                    |                              |
+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| DR-5   | A bank held not ready fills its port buffer  | high     | The grant needs credit after counting keys   | test=backpressure            |
|        | while the crossbar keeps granting into it    |          | in flight. Each stall threshold covers its   |                              |
|        | and loses a key per cycle. The mask FIFO,    |          | source's latency (tile queue below 3 free    |                              |
|        | written one cycle after the push, takes      |          | entries, mask FIFO below 4).                 |                              |
|        | three masks into two free entries at its     |          |                                              |                              |
|        | limit.                                       |          |                                              |                              |
+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| DR-6   | Screen 1920 x 1080, fx = fy = 1000, a        | high     | No guard-band cull. The mean is signed 16.4, | test=extremes (this case,    |
|        | Gaussian at (-2.2, 0, 0.5) with unit         |          | and a mean beyond that range is culled and   | and a mean at -2000 px with  |
|        | variance has its mean at x = -3440 px and a  |          | counted in RANGE_CULLS, the one cull beyond  | sigma 700 px)                |
|        | half-width of 30,040 px. All 8,160 screen    |          | those the requirements name.                 |                              |
|        | tiles are hits, yet the one-screen guard     |          |                                              |                              |
|        | band culled it.                              |          |                                              |                              |
+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| DR-7   | Diagonal needle with 2D variance 2^20 px^2.  | medium   | Cull unless p00, p11 and the determinant are | test=extremes, make          |
|        | The 0.3 term is lost, sxy rounds one ulp     |          | positive. The determinant floor of R2-2 now  | model-check (tile test brute |
|        | high and det = -2^26. A becomes negative and |          | replaces a negative det, so A and C stay     | force)                       |
|        | every tile of the row is a false hit.        |          | positive and false hits stay inside the box. |                              |
+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| DR-8   | With a toggle handshake, cfg_rst_n alone     | medium   | Four-phase request and acknowledge, both     | test=reset_core,             |
|        | after an even number of writes left the core |          | idle at 0 in reset, with the data held until | test=reset_cfg,              |
|        | on the written values while reads gave reset |          | acknowledged. The cfg_clk side sends its     | test=reset_sweep (each reset |
|        | values. rst_n alone gave a false toggle and  |          | reset values after its reset, and the core   | alone in each cycle of a     |
|        | a torn read of the shadow.                   |          | requests a transfer after its own.           | transfer, with reads after   |
|        |                                              |          |                                              | each)                        |
+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| DR-9   | Clearing the color valid in reset dropped    | medium   | The color stages have no reset, and neither  | the color check of every     |
|        | about N + 2 words in an N-cycle core reset,  |          | reset touches the bus.                       | bench run, test=reset_core,  |
|        | because the bus has no ready.                |          |                                              | test=reset_both, planned:    |
|        |                                              |          |                                              | four-state reset simulation  |
+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| DR-10  | With a combinational grant the farthest      | high     | The grant is computed and registered inside  | planned: placed timing of    |
|        | key_pop pin is about 383 um from the east    |          | the crossbar, and only the grant register    | the top, flat timing report  |
|        | strip, 179 to 243 ps of wire and clock-to-Q, |          | crosses the die. The pop path is split 530   | (pop to the farthest tile)   |
|        | which left 207 to 271 ps for a selection of  |          | ps top and 300 ps tile.                      |                              |
|        | about 460 ps.                                |          |                                              |                              |
+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| DR-11  | Every budget row summed to 900 ps and left   | medium   | Every row sums to 830 ps, leaving 30 ps for  | planned: flat timing report  |
|        | 70 ps after uncertainty, so only 30 ps of    |          | uncertainty, 40 ps for derate and 100 ps for | of the named paths at SS and |
|        | the 100 ps skew fitted. A tile clocked 60 ps |          | skew.                                        | FF                           |
|        | before the broadcast register missed by 30   |          |                                              |                              |
|        | ps while each level met its share.           |          |                                              |                              |
+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| DR-12  | A registered tile output with a port buffer  | low      | The tile share of the flag and key-data      | planned: tile placed timing  |
|        | had 120 ps, which RVT missed by 50 ps and    |          | paths is 250 ps.                             | with its port budgets        |
|        | LVT x1 by 4 ps.                              |          |                                              |                              |
+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R2-1   | A Gaussian with a 100-window box keeps the   | high     | Projection local hold. The projection unit   | test=bigbox                  |
|        | sequencer busy while the projection keeps    |          | freezes only when a result is due while the  |                              |
|        | delivering, and the queue between them       |          | two-entry queue is full, and holds its       |                              |
|        | overflows. A queue-full stall would freeze   |          | output until the queue takes it. gin_ready   |                              |
|        | the sequencer that must drain it.            |          | means that the input register is empty, and  |                              |
|        |                                              |          | the hold never stops the sequencer.          |                              |
+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R2-2   | On-axis needle with xx = xy = yy = 32,800    | high     | Determinant floor. dtf = max(det, 0.3 (s00 + | test=extremes, make          |
|        | (sigma 256 px along 45 degrees), opacity     |          | s11) + 0.09), a lower bound of the true      | model-check (tile test brute |
|        | 255. Adding 0.3 changes nothing in FP24, det |          | determinant.                                 | force)                       |
|        | = 0 and the Gaussian is culled, though its   |          |                                              |                              |
|        | true det is 19,680 and its box reaches 603   |          |                                              |                              |
|        | px.                                          |          |                                              |                              |
+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R2-3   | xx = 40,000, xy = 0, yy = 0.3, opacity 255,  | high     | a and c are rounded down by at least one     | test=extremes, make          |
|        | mean x = 1000. A = 0.000025 rounds to one    |          | unit and b to nearest, with zero allowed in  | model-check (tile test brute |
|        | unit of 2^-15, and the tiles see a           |          | the edge test (every tile in the box then    | force)                       |
|        | half-width of 603 px instead of 666. Four    |          | hits). The cutoff is rounded up.             |                              |
|        | screen tiles at each end are lost.           |          |                                              |                              |
+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R2-4   | A COMMIT written while a configuration       | medium   | The COMMIT's acknowledge waits until the     | test=registers (back-to-back |
|        | transfer is in progress had no defined       |          | previous transfer (commit, reset-value or    | COMMITs), test=camera        |
|        | outcome.                                     |          | core-requested) has finished, and only then  |                              |
|        |                                              |          | is the shadow copied.                        |                              |
+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R2-5   | The plan made the port-buffer full flags     | medium   | They are not stall sources. The grant        | test=backpressure, make      |
|        | stall sources, so a stall from one bank held |          | already stops at a port without credit, and  | model-check (cycle model)    |
|        | not ready stopped the other three banks.     |          | the other banks carry the keys.              |                              |
+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+

2. Found sound
==============

The same reads found the following parts of the plan sound: the tile outline
of about 70 um at 60% for 24,000 cells, the pin counts on the west edges, M6
demand of about 410 of 1,282 tracks per tile row before power straps, an
H-tree with every node in a channel and an estimated insertion of 430 to 480
ps, the two-entry skid of the tile queues, the reset order between the top and
the tiles, the field totals of the key and of ``gin_data``, the edge test
dx^2 x det <= T x C and the half-widths of the box.

The tile and the top came out larger than the estimates that these reads
accepted. The tile placed at 27,922 cells against 24,000 and the top
synthesized at about 45,000 cells against 18,000, which set TILE_ROWS to 3 and
changed the outline, the array and the clock tree (specification, sections 1,
11 and 13).

3. Findings during design
=========================

Design and verification found the further cases of the following table. The
columns are those of section 1.

+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| Item   | Failing case                                 | Severity | Fix, or reason for none                      | Covered by                   |
+========+==============================================+==========+==============================================+==============================+
| D-1    | The plan's projection of four elastic stages | high     | The plan's four stages became one shared     | test=workload (10.000 cycles |
|        | of at most 10 cycles each. The dependent     |          | FP24 datapath (4 multipliers, 3 adders, 2    | per Gaussian), test=random,  |
|        | chain from rcp(z) to the tile formats takes  |          | reciprocal and 2 square-root units) on a     | test=extremes                |
|        | about 46 to 80 cycles with a correctly       |          | fixed 80-phase schedule in 8 windows of 10   |                              |
|        | rounded reciprocal and square root, which    |          | cycles. A Gaussian enters only on a 10-cycle |                              |
|        | four separate 10-cycle stages cannot hold    |          | beat, so Gaussians in flight never share a   |                              |
|        | unless every stage has its own copy of the   |          | unit in a cycle (specification, section      |                              |
|        | units.                                       |          | 3.7).                                        |                              |
+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| D-2    | Found by the testbench's reset sweep. Both   | medium   | The minimum length of rst_n is 24 clk        | test=reset_both,             |
|        | resets asserted together, with rst_n held    |          | cycles, which outlasts two cfg_clk edges of  | test=reset_sweep             |
|        | for 8 clk cycles, let the core leave reset   |          | the register-port reset synchronizer and two |                              |
|        | while it still saw the request that the      |          | clk edges of the request synchronizer        |                              |
|        | register-port reset cancelled. It applied    |          | (specification, section 9.2).                |                              |
|        | the stale transfer register, and 7 Gaussians |          |                                              |                              |
|        | ran under the previous camera before the     |          |                                              |                              |
|        | reset values arrived.                        |          |                                              |                              |
+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
