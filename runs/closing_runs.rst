Clean runs 11 to 14
===================

Each of these runs started from a clean clone of main, with ``build/`` a link
to an empty folder under ``/var/cache``, and ran::

   env FLOW_THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_RECORD=--record make signoff

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 40

   * - Run
     - Commit
     - End
     - Result
   * - 11
     - ``a1efffc``
     - Stopped at global route, once the gate-level model change below was
       committed
     - None
   * - 12
     - ``70b5810``
     - Complete in 1 h 46 min
     - ``SIGNOFF FAIL``, 28 passed, electrical failed on one pin. Every own
       check passed, scan shift included
   * - 13
     - ``e756a33``
     - Stopped in the chip stage after its ECO read -0.278 ns of setup
     - None
   * - 14
     - ``f00f64d``
     - Complete in 1 h 55 min
     - ``SIGNOFF PASS meilen_bd: 29 passed``, and ``checks: 11 passed, 0 failed``

Gate-level scan shift
---------------------

Chain 7 of the gate-level scan shift test failed on the netlists of runs 9
and 10. The cause was a race in the kit's zero-delay cell models. The report
divider's clock passes 17 buffers after the ``clk`` pad, and the register
after it on the chain is clocked through 24, so in simulation the divider's
output changed before its successor sampled it. The gate-level runs now
compile a copy of the cell models with 0.1 ns on every register and latch
output (``70b5810``, see the verification document, section Gate-level
simulations). Run 10's netlist then passed all eight chains, and so did the
netlists of runs 12 and 14.

Report register hold
--------------------

The report registers are clocked by the divided clock, which the flow's
sessions time with both corners loaded. In such a session the divided clock
takes the slow corner's latency up to the divider at the fast corner as well,
so the repair saw hold misses far larger than either corner has. Run 12's
tree step put 9 delay cells ahead of each report register's D pin and 4 ahead
of each RESET_B. On run 10's layout, sign-off read +1.74 ns of hold at the
fast corner on those D pins, where the eight cells ahead of each added
1.89 ns (read in a session of its own with sign-off's fast parasitics).

From ``e756a33`` the tree, routing and ECO sessions leave hold from
``core_clk`` into ``rpt_div_clk`` alone, and ``make cts`` runs
``flow/report_hold_corner.tcl`` after the scan hold step, once with the slow
corner loaded and once with the fast one. Each session repairs hold at the
divided clock's endpoints with the flow's margin of 0.08 ns plus 0.3 ns for
the delay buffers that the ECO may later put ahead of the divider (0.30 ns in
run 10). The counts come from ``scripts/report_hold_cells.tcl``::

   report hold slow: 18 cells, worst slack -0.360 to 0.498 ns, margin 0.38 ns
   report hold fast: 18 cells, worst slack 0.175 to 0.416 ns, margin 0.38 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 12
     - Run 14
   * - Delay cells ahead of the 9 report registers' D and RESET_B pins
     - 99 (75 distinct)
     - 117 (85 distinct) after the tree step
     - 27 (27 distinct), 36 cells in all from the two report hold sessions
   * - Worst hold at the 9 report registers, func, fast corner, from
       sign-off's timing record
     - +0.174 ns (``data_q[0]`` SCD), +1.74 ns at the D pins
     - +0.173 ns (``data_q[0]`` SCD), +2.06 ns at the D pins
     - +0.414 ns (``data_q[0]`` SCD), +0.633 ns at the D pins, +0.99 ns removal

ECO rounds on the extracted route
---------------------------------

Run 12 failed only sign-off's electrical check. One driver,
``u_core/u_shist/_1104_`` (a ``mux2_1`` on the estimator's window read data),
came back from the ECO's route at 304.6 fF against its limit of 300 fF. It was
not changed by the ECO, but the legalizer moved it 3.8 um aside for a new
cell, and its net was routed again.

Run 13's ECO put a ``buf_1`` on the BIST hold net into the estimator to mend a
fanout limit. The router gave it 0.23 pF, and the setup slack at
``u_core/u_est/sides_q[25]`` went from +0.158 ns on the estimate to
-0.278 ns on the extraction::

   fanout12910/X (sg13g2_buf_1)        0.231 pF  slew 1.181 ns  1.030 ns
   u_core/u_est/place8872/X (sg13g2_buf_1)  0.216 pF  slew 1.348 ns  1.130 ns
   slack (VIOLATED)                                            -0.278 ns

From ``f00f64d`` the ECO reads its extraction after the first route, and while
slow setup with ``scan_en`` low is under +0.05 ns or a pin is over its
capacitance limit, it runs up to two more rounds. A round raises the drive
of each pin over its limit, repairs setup by sizing alone, repairs hold, and
routes and extracts the changed nets again. On run 13's routed database one
round resized one cell and removed one buffer, and the slack came back at
+0.208 ns with no pin over its limit (a trial ECO outside the runs table).

Run 14
------

Run 14 is the first ``make signoff`` from a clean checkout that passed
end to end. The make target ended with exit status 0, sign-off gave
``SIGNOFF PASS meilen_bd: 29 passed; not applicable: lock, frozen, levels,
faults, record`` and wrote its figures to ``runs/signoff.csv``, and every own
check passed::

   checks: 11 passed, 0 failed

Its ECO ran as the trial on run 13's route did, since the stages before it
are the same at eight threads::

   eco repaired  slow setup   0.158 ns at u_core/u_est/sides_q[25]$_DFFE_PN0P_/D
   eco after     slow setup  -0.278 ns at u_core/u_est/sides_q[25]$_DFFE_PN0P_/D
   eco round 1: slow setup -0.278 ns, 0 pins over their capacitance limit
   eco round 1   slow setup   0.208 ns at u_core/u_shist/assembly_q[70]$_DFFE_PN0P_/D

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 12
     - Run 14
   * - Setup slack, func and mbist, slow (ns)
     - +0.135
     - +0.259 (func), +0.300 (mbist)
     - +0.208
   * - Setup slack, scan_shift, slow (ns)
     - +4.18
     - +4.41
     - +4.51
   * - Hold slack, func, fast (ns)
     - +0.057
     - +0.046
     - +0.055
   * - Hold slack, scan_shift, fast (ns)
     - +0.019
     - +0.007
     - +0.016
   * - Port skew, scan_shift (ns, bar 1.2)
     - 0.81
     - 0.92
     - 0.94
   * - Clock slew, typical (ps, bar 150)
     - 56
     - 55
     - 55
   * - Pins over their capacitance limit
     - 0
     - 1 (304.6 fF against 300)
     - 0
   * - Insertion delay and skew, slow, own check (ns, bars 3.5 and 0.6)
     - 3.282, 0.454
     - 3.271, 0.443
     - 3.287, 0.457
   * - Placed cells
     - 54,182
     - 54,182
     - 54,133
   * - Cell area (um2), utilization routed
     - 795,346, 54.76%
     - 795,466, 54.77%
     - 794,636, 54.73%
   * - Power at the workload (mW), static IR drop
     - 87.8, 0.74%
     - 87.8, 0.74%
     - 87.8, 0.74% (8.9 mV)
   * - Worst current, share of the 70% bar
     - 81.5% (VSS Metal1)
     - 79.2% (VSS Metal1)
     - 81.4% (VSS Metal1)
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - Gate-level scan shift, BIST, four-state reset
     - chain 7 failed, pass, pass
     - pass, pass, pass
     - pass, pass, pass

The figures of run 14 are sign-off's, except the insertion delay, skew and
current, which come from the own clock-tree and current density checks on
its layout with sign-off's parasitics and currents. The setup slack in func
and mbist is 0.158 ns above the +0.05 ns that the closure aims at, and the
insertion delay leaves 0.213 ns under its bar.

.. list-table::
   :header-rows: 1

   * - Stage of run 14
     - Wall time
   * - Synthesis
     - 44 s
   * - Floorplan, macros, rows, grid
     - 18 s
   * - Placement and repair
     - 3 min 6 s
   * - Clock tree, with its repair
     - 1 min 47 s
   * - Scan shift hold step
     - 7 min 20 s
   * - Report hold, slow and fast sessions
     - 27 s
   * - Global route with repair
     - 4 min 19 s
   * - Detailed route
     - 21 min 15 s
   * - ECO, one round on the extracted route
     - 18 min 56 s
   * - ECO report and GDS
     - 2 min 27 s
   * - Chip GDS with seal ring and fill
     - 12 min 15 s
   * - Sign-off run
     - 33 min 31 s
   * - Own checks and views
     - about 9 min
   * - Whole make signoff
     - 1 h 55 min

Not done
--------

- The report registers carry 36 delay cells, and their hold at the fast
  corner is +0.41 ns, since the margin allows for divider buffers that the
  ECO did not add in this run.
- Scan shift hold at the fast corner is +0.016 ns, and the ECO's hold margin
  of 0.03 ns leaves little room after extraction.
- One clock buffer of the tree (``clkbuf_1_0__f_clock_tap_channel_0_1_out``
  on the layouts of runs 10 and 14) drives no load. It costs a little clock
  power and was not removed.
- The ECO rounds were tried on one routed database only (run 13's, outside
  the runs table) before run 14 ran them.
