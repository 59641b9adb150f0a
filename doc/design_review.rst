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
result.

+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| Item   | Failing case                                 | Severity | Fix, or reason for none                      | Covered by                   |
+========+==============================================+==========+==============================================+==============================+
| DR-1   | A round Gaussian of sigma 10 px at opacity   | high     | The cutoff is an 18-bit significand with a   | test=extremes (sigma 1, 10,  |
|        | 255 has A = C = 0.00997 and needs a 27-bit   |          | 6-bit shift from the shared exponent         | 60 px and screen-sized),     |
|        | cutoff against the 24 bits planned. Only     |          | (specification, section 3.5).                | test=random,                 |
|        | Gaussians up to sigma 3.5 px fit.            |          |                                              | make model-check (tile test  |
|        |                                              |          |                                              | brute force)                 |
+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| DR-2   | Mean (1552, 760), sigma 24 x 8 px at 60      | high     | The grant takes the first four eligible hits | make model-check (cycle      |
|        | degrees, opacity 255 spans six windows with  |          | of the four oldest windows, and a tile is    | model), test=workload        |
|        | 15, 2, 12, 8, 1 and 2 hits. A grant from the |          | eligible only in its oldest pending window.  |                              |
|        | two oldest windows can take 2 keys in a      |          |                                              |                              |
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
| DR-7   | Diagonal needle with 2D variance 2^20 px^2.  | medium   | Cull unless p00, p11 and the determinant are | test=extremes,               |
|        | The 0.3 term is lost, sxy rounds one ulp     |          | positive. The determinant floor of R2-2 now  | make model-check (tile test  |
|        | high and det = -2^26. A becomes negative and |          | replaces a negative det, so A and C stay     | brute force)                 |
|        | every tile of the row is a false hit.        |          | positive and false hits stay inside the box. |                              |
+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| DR-8   | With a toggle handshake, cfg_rst_n alone     | medium   | Four-phase request and acknowledge, both     | test=resets (each reset      |
|        | after an even number of writes left the core |          | idle at 0 in reset, with the data held until | alone in each cycle of a     |
|        | on the written values while reads gave reset |          | acknowledged. The cfg_clk side sends its     | transfer, with reads after   |
|        | values. rst_n alone gave a false toggle and  |          | reset values after its reset, and the core   | each)                        |
|        | a torn read of the shadow.                   |          | requests a transfer after its own.           |                              |
+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| DR-9   | Clearing the color valid in reset dropped    | medium   | The color stages have no reset, and neither  | test=resets, planned:        |
|        | about N + 2 words in an N-cycle core reset,  |          | reset touches the bus.                       | four-state reset simulation  |
|        | because the bus has no ready.                |          |                                              |                              |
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
| R2-1   | A Gaussian with a 100-window box keeps the   | high     | Projection local hold. A stage starts a      | test=bigbox                  |
|        | sequencer busy while the projection keeps    |          | Gaussian only into a free output slot, the   |                              |
|        | delivering, and the queue between them       |          | last stage hands over only into the          |                              |
|        | overflows. A queue-full stall would freeze   |          | two-entry queue, gin_ready follows the first |                              |
|        | the sequencer that must drain it.            |          | slot, and the hold never stops the           |                              |
|        |                                              |          | sequencer.                                   |                              |
+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R2-2   | On-axis needle with xx = xy = yy = 32,800    | high     | Determinant floor. dtf = max(det, 0.3 (s00 + | test=extremes,               |
|        | (sigma 256 px along 45 degrees), opacity     |          | s11) + 0.09), a lower bound of the true      | make model-check (tile test  |
|        | 255. Adding 0.3 changes nothing in FP24, det |          | determinant.                                 | brute force)                 |
|        | = 0 and the Gaussian is culled, though its   |          |                                              |                              |
|        | true det is 19,680 and its box reaches 603   |          |                                              |                              |
|        | px.                                          |          |                                              |                              |
+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R2-3   | xx = 40,000, xy = 0, yy = 0.3, opacity 255,  | high     | a and c are rounded down by at least one     | test=extremes,               |
|        | mean x = 1000. A = 0.000025 rounds to one    |          | unit and b to nearest, with zero allowed in  | make model-check (tile test  |
|        | unit of 2^-15, and the tiles see a           |          | the edge test (every tile in the box then    | brute force)                 |
|        | half-width of 603 px instead of 666. Four    |          | hits). The cutoff is rounded up.             |                              |
|        | screen tiles at each end are lost.           |          |                                              |                              |
+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R2-4   | A COMMIT written while a configuration       | medium   | The COMMIT's acknowledge waits until the     | test=camera, test=resets     |
|        | transfer is in progress had no defined       |          | previous transfer (commit, reset-value or    |                              |
|        | outcome.                                     |          | core-requested) has finished, and only then  |                              |
|        |                                              |          | is the shadow copied.                        |                              |
+--------+----------------------------------------------+----------+----------------------------------------------+------------------------------+
| R2-5   | The plan made the port-buffer full flags     | medium   | They are not stall sources. The grant        | test=backpressure,           |
|        | stall sources, so a stall from one bank held |          | already stops at a port without credit, and  | make model-check (cycle      |
|        | not ready stopped the other three banks.     |          | the other banks carry the keys.              | model)                       |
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
