==============
Top sign-off
==============

The top has no full sign-off run yet: it is not routed in detail. Partial
runs of the sign-off command (``--only``, which is no sign-off) ran on the
global-routing database of R8 in place of the final one, through a copy of
``signoff/pcu_top.toml`` whose ``odb`` pointed at ``5_1_grt.odb``. They
judge the checks that do not need routed wires or a GDS.

First partial run (configuration of commit ``92a397d``)::

  FAIL  crossings    1 of 2 items passed
        fail unlisted/func: 225 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous) to
        u_cfg_reset.stage1 (cfg_clk), rst_n (asynchronous) to u_core_reset.stage1 (clk),
        u_cfg_apply.ack (clk) to u_cfg_send.u_ack_sync.stage1 (cfg_clk) and 6 more.
  FAIL  rtl          4 of 6 items passed
        fail registers: 36 of 8788 registers' next states differ from the RTL:
        u_project.u_rcp_det.quotient[0], ...
        fail macros: 12 of 2532 macro inputs differ from the RTL: g_tile[9].u_tile/scan_in, ...
        note: 2 registers of the RTL have no partner: u_project.u_rcp_z.divisor[15],
        u_project.u_rcp_det.divisor[15]
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed

Diagnosis and fixes, each in the top's sign-off configuration:

- crossings: the configuration listed no crossing. The top has the five of
  specification section 9: the request and acknowledge signals of the two
  handshakes into two-flop synchronisers, the two resets into their reset
  synchronisers, and the held data of the configuration transfer and of the
  status crossing, loaded when the synchronised request rises. Listed as
  synchroniser, reset and qualified entries; crossings then passed 7 of 7.
- rtl, registers: synthesis replaced bit 15 of each reciprocal unit's
  divisor register by its constant (the divisor is a normalised significand
  with a leading 1). Compared from matching start states, the quotient and
  remainder then differ only in states where that bit is 0, which no run
  reaches. Listed under ``[[retimed]]``, so that what those bits feed rests
  on the random runs.
- rtl, macros: scan stitching feeds each tile's scan input from its chain's
  share of the top's flops, where the RTL feeds it from the port. A tile
  does not read its scan input with ``scan_en`` at 0, so the comparison
  holds the tiles' scan inputs at 0 beside ``scan_en``. rtl then passed
  7 of 7; 10 of 28,862 compare points rest on 20,000 random cycles.
- structure: ``reg_addr[1:0]`` are unread, as the interface description
  says (byte address of 32-bit registers); listed as allowed. structure
  then passed 7 of 7.

With those entries (commit ``f293351``), on the same database::

  PASS  crossings    7 of 7 items passed
  PASS  rtl          7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  placement    4 of 4 items passed
  PASS  macros       7 of 7 items passed
  PASS  levels       1 of 1 items passed

The other groups failed or stopped there for want of a routed database:
sdc, clocks, constrained, exceptions, power and ir stopped with "extraction
found no routed net", and grid found 44,016 supply pins of cells added after
the power grid that the final report's global connection has not yet tied.
They were not judged. The tile's sign-off was run again (S4) into the folder
that the levels check reads, on the same inputs as S3, with the same verdict
(SIGNOFF PASS, 27 passed).
