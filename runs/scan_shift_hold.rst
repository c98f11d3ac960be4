Scan shift hold at the fast corner
==================================

Releases 1.1, 1.2 and 2.0 end with +0.016 ns of scan shift hold at the fast
corner, under the ECO's own hold margin of 0.03 ns. The worst paths, from
sign-off's ``timing/scan_shift/fast_1p32V_m40C/hold.rpt`` of run 20, are:

.. list-table::
   :header-rows: 1

   * - Release
     - Slack
     - Path
   * - 1.1 (and 1.2)
     - +0.0162 ns
     - ``u_smp_fifo/word_q[139]`` to ``u_smp_fifo/out_i[3]`` (sample FIFO
       storage on ``smp_clk`` into the read side on the core clock)
   * - 2.0
     - +0.0155 ns
     - ``scan_en`` to the scan enable of ``u_corr/line_q_q[154]``, through
       the two delay cells of the scan hold step and two fanout buffers
   * - 2.0
     - +0.0230 ns
     - ``u_spi/req_addr[2]`` to ``u_regs/rd_addr[2]`` (SPI holding register
       into the register file)

Why the ECO stops short
-----------------------

The ECO times the functional constraints, with ``scan_en`` left free, and
none of these paths exists there. ``scan_en`` has no arrival in functional
mode, so its paths into the scan enables are unconstrained, and the sample
FIFO and SPI transfers cross from ``smp_clk`` and ``spi_clk`` to the core
clock, where the constraints drop hold (``set_false_path -hold`` between the
asynchronous clocks). In scan shift every domain runs on ``clk``, so these
become ordinary hold paths. Only the scan hold step after the clock tree sees
them (``flow/scan_hold.tcl`` with the scan shift constraints, 0.3 ns at the
ports and 0.1 ns on register paths, on placement estimates with both corners
loaded). Routing, extraction and the fast corner alone then take about
0.08 ns of that margin, and the ECO has nothing to restore it with.

Release 3.0
-----------

Release 3.0's flow acts on both kinds of path, under its own condition, so
that the earlier releases keep their layouts.

- The ECO gives ``scan_en`` the scan shift mode's minimum arrival of 0 ns on
  ``core_clk`` (``ECO_SCAN_EN_HOLD``). The core registers share one tree in
  both modes, so the ECO's hold repair then reaches its 0.03 ns margin on the
  scan enables. On release 3.0's first layout (outline c with 449 rows) the
  scan enable paths were no longer among the worst.
- The scan hold step repairs register paths to 0.15 ns instead of 0.1 ns
  (``SCAN_HOLD_MARGIN``). On the same first layout, which had the old
  margin, the worst scan shift hold was +0.022 ns on ``u_spi/req_data[6]``
  into ``u_regs/guard[6]``, the SPI kind of path above.

The crossing paths stay out of the ECO's reach. Timing them there would need
a second constraint set in the ECO session with every domain on ``clk``, which
the ECO does not have. Release 3.0's figure is given in the release record.
