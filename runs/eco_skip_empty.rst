Release 1.2: the skip_empty ECO on release 1.1's layout
========================================================

Release 1.2 adds ``CTRL.skip_empty`` to release 1.1 as an ECO on its final
database, the ECO variant's ``6_final.odb`` that ``make signoff`` builds.
The patched RTL is synthesized into the variant ``skip_empty`` only to give
sign-off's equivalence check its reference. The layout change is the hand
ECO ``eco/skip_empty.tcl``, which builds the change from the registers and
nets that release 1.1 already has.

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
     - Joins
   * - ``CTRL`` write decode
     - xor2, nor4, nor2 and two and3
     - ``req_sync`` and ``req_seen_q`` of the register file, ``req_write``,
       ``req_addr`` and ``req_data[2]`` of the SPI holding registers
   * - Register ``skip_empty`` and its next state
     - ``u_core/u_regs/skip_empty$_DFFE_PN0P_`` (sdfrbpq_1 on scan chain 1, the name that
       synthesis gives the RTL's register), mux2
     - The least loaded clock leaf within 40 um of ``rd_data[2]``, and the
       reset of the register on it
   * - Read-back at ``CTRL`` bit 2
     - and3, nor2b, or2 ahead of ``rd_data[2]``'s D pin
     - Release 1.1 reads 0 at ``CTRL``, so the bit is ORed into the read data
       register's next state on a ``CTRL`` read
   * - Empty slot in the drain
     - nand3b, and2 ahead of ``empty_q``'s D pin
     - ``close`` and ``close_dropped``: at a close with the bit set and
       ``dropped`` clear, ``empty_q`` loads 0

Every new cell goes into the fill of the row nearest to its target, and only
the fill under it is removed. Release 1.1's cells and nets are held with
``dont_touch`` while ``repair_design`` buffers the new nets, and the touched
nets alone lose their wires before the incremental global route and the
detailed route. The router's own antenna repair could not be used, since it
legalizes its diodes with the detailed placer, which finds no room while the
fill is in (DPL-0036). Each net over the antenna rule gets a diode in fill
beside each of its gate inputs instead, and is routed again.

Trials on run 14's database
---------------------------

The script was developed on a copy of run 14's ECO variant, which a clean
``make signoff`` of ``ec5668d`` had reproduced figure for figure. The first
complete trial placed 12 logic cells, a buf_8 from ``repair_design`` on the
1.9 mm ``skip_empty`` net and 5 antenna diodes. Before that, the report step
could not read the ECO's database (an ODB assertion on a cell's terminal),
because the loop that placed the repair cells walked a list of instances
while placing a cell destroyed fill in it. The list is now taken first.

Sign-off of the first trial failed electrical and slack on one net::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/u_peak/close$_DFF_PN0_/Q 405.3 fF (at most 300)
    fail slew/func/slow_1p08V_125C: 9 pins over; worst eco_skip_empty_keep_nand/B 2.617 ns (at most 2.507)
    fail setup/func/slow_1p08V_125C: -1.0033 ns (at least 0), u_core/u_peak/close$_DFF_PN0_/Q to
        u_core/u_drain/count_q[6]$_DFFE_PN0P_/D; 12 of 11057 endpoints miss

The drain's new nand3b was hooked to ``u_core/close`` itself, the peak
register's local net, while release 1.1 reaches the drain through two
buffers (``place10642``, ``place10641``). The new pin added a 1.6 mm branch to
a net routed for loads beside the register. The script now joins every new
load to the buffered copy of its signal whose pins lie nearest
(``local_copy``), here ``u_core/u_drain/net12743``. The same trial passed rtl
(7 of 7), lvs, gatesim (22 of 22), mutants, coverage, power, ir and routing,
and the frozen check found the one change that its table had to allow::

    fail clock_tree: 1 changes: u_core.u_regs.skip_empty$_DFFE_PN0P_ (added)
    fail listed: 1 frozen.except names that match no change: FILLER_eco_*

The frozen check leaves fill out of the placement comparison, so the fill
under the new cells needs no entry, and an entry for it fails as matching no
change. The only ``except`` is the new register, a new sink on an existing
leaf of the clock tree, whose cells and places are unchanged. The trial's
deck and equivalence checks were stopped when the second trial replaced its
layout.

The second trial added 12 logic cells, the buf_8 and one diode, with 10 fill
cells for the rest of the spans and 25 fill cells removed. Sign-off
``--only electrical,slack,frozen,equiv`` passed all four: setup +0.206 ns and
hold +0.016 ns, frozen with ``cells_added`` 13, ``cells_moved`` 0,
``cells_removed`` 0, ``cells_resized`` 0 and ``nets_rerouted`` 38, and the
equivalence of the ECO's netlist with the patched RTL's synthesis.

The deck checks of the second trial passed as well (drc 3 of 3 in 28 min,
lvs 26 of 26, antenna, routing). Its floorplan check did not::

    FAIL: no correlator region
    FAIL: flops without scan: {u_core/u_regs/skip_empty$_DFFE_PN0P_}

The first line comes from the routed database, which no longer holds the
fence; release 1.1's routed database gives it too. The floorplan check now
takes the fence from the placed database of release 1.1
(``FLOORPLAN_REGION_ODB``) when it reads a routed layout. The second is a real
miss: a plain register is on no scan chain, and the scan shift test fails on
a flop that no chain reaches. In the third trial the register is an
sdfrbpq_1, put into chain 1 just ahead of its neighbour, whose scan input it
now drives. The ECO prints release 1.1's chain table with chain 1 at 637
flops, and the scan shift test on the third trial's netlist passed all eight
chains. Sign-off then found the scan enable fanout buffer at 9 loads against
the limit of 8::

    fail fanout/scan_shift/slow_1p08V_125C: 1 pins over; worst u_core/fanout11447/X 9 (at most 8)

The register now takes the nearest copy of the scan enable tree with room
for one more load (``u_core/net11453``). The fourth trial passed electrical,
slack, frozen and equiv, with setup +0.205 ns and hold +0.016 ns.

Release 1.2 run
---------------

Run 15 first rebuilt release 1.1 with one ``make signoff`` from a clean
checkout of ``6a930b6`` at 8 threads, and its figures equal run 14's (the
README gives them). After the release 1.1 ECO stage had written its database,
the checkout was brought to ``bd88cc3``, which changes only the ECO's own
scripts, and ``make eco-signoff`` ran beside the rest of ``make signoff`` at
6 threads (``FLOW_THREADS=6 SIGNOFF_THREADS=6 SIGNOFF_RECORD=--record``). It
ended with exit status 0 after 55 min::

    SIGNOFF PASS meilen_bd-skip_empty: 30 passed; not applicable: lock, levels, faults, record
    checks: 12 passed, 0 failed

The ECO took the same decisions as the fourth trial, on the same cells::

    eco: skip_empty register beside u_core/u_regs/count_q\[5\]$_DFFE_PN0P_, on clknet_leaf_35_clock_tap_field_2_1_out (7 pins) and u_core/u_regs/net9611
    eco: skip_empty register on scan chain 1, ahead of u_core/u_regs/count_q\[5\]$_DFFE_PN0P_, scan enable from u_core/net11453
    eco: 1 antenna diodes
    eco: 24 cells added, 26 fill cells removed

.. list-table::
   :header-rows: 1

   * - Cells
     - Place (um)
   * - xor2, nor4, nor2, two and3 (write decode)
     - 1231 to 1241, 892 to 896, beside ``req_seen_q``
   * - ``skip_empty`` register (sdfrbpq_1)
     - 1236, 794, beside ``count_q[5]``
   * - mux2, and3, nor2b, or2 (next state, read-back)
     - 1220 to 1223, 816 to 832, beside ``rd_data[2]``
   * - buf_8 (``wire12923``, from ``repair_design``)
     - 1033, 1584, halfway along the ``skip_empty`` net
   * - nand3b, and2, antenna diode
     - 822 to 825, 2438 to 2446, beside ``empty_q``

On run 15's layout ``make eco-image`` drew each group with the pins that it
joins; the pictures ``runs/skip_empty/meilen_bd_skip_empty_region_*.png``
now come from release 1.2 on release 1.1's new layout (run 31, record
Releases 1.1 and 1.2 at sustained 100 Msps). The nets that lost
their wires and were routed again are the new ones and ``close_dropped``,
the drain's copy of ``close`` (``u_core/u_drain/net12743``), ``req_addr[0:6]``,
``req_data[2]``, ``req_write``, ``req_sync``, ``req_seen_q``, the clock leaf
``clknet_leaf_35_clock_tap_field_2_1_out``, the reset net
``u_core/u_regs/net9611``, the scan enable copy ``u_core/net11453``, the
scan path from ``u_smp_fifo/overrun_seen_q``, and the old D nets of
``rd_data[2]`` and ``empty_q``. Sign-off counts 42 rerouted nets, since the
router also moved neighbours' wires. The detailed route took 8 min 21 s and
left no violation and no antenna fault.

Frozen figures and goals: ``cells_added`` 13 (at most 100), ``cells_moved``
0, ``cells_removed`` 0, ``cells_resized`` 0, and pins, pin order, outline,
placement and clock tree unchanged apart from the excepted register.

Timing before and after, as sign-off read it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 15)
     - Release 1.2 (run 15)
   * - Setup, func and mbist, slow
     - +0.208 ns
     - +0.205 ns
   * - Setup, scan_shift, slow
     - +4.51 ns
     - +4.45 ns
   * - Hold, func, fast
     - +0.055 ns
     - +0.055 ns
   * - Hold, scan_shift, fast
     - +0.016 ns
     - +0.016 ns
   * - Power at the workload, typical
     - 87.80 mW
     - 87.81 mW
   * - IR drop, worst current of the bar
     - 0.74%, 81.4%
     - 0.74%, 81.4%
   * - Clock tree, slow: insertion, skew, sinks
     - 3.287 ns, 0.457 ns, 4,744
     - 3.287 ns, 0.457 ns, 4,745

The worst paths through each new cell, from ``make eco-paths`` on the ECO
run's parasitics (functional constraints, one corner a session, no derating,
so a few ps off sign-off's figures)::

    worst max slack through the 13 new cells: 1.789 ns     (eco_skip_empty_empty_and to empty_q/D, slow)
    worst min slack through the 13 new cells: 0.295 ns     (eco_skip_empty_read_or to rd_data[2]/D, fast)

The write decode has no hold path, since hold is not timed from ``spi_clk``
into ``core_clk``. The register's own worst setup path is 4.372 ns of slack
to ``empty_q``, over the buffered 1.9 mm net. The ECO's own checks passed on
its layout: pin list unchanged, scan shift on all eight chains (chain 1 at
637), BIST on the netlist over all seven macros, four-state reset, clock tree
at three corners, macro pins, current density (81.4% of the bar), latency (7
core cycles on the patched RTL), floorplan with release 1.1's fence, the
hand-off views, and the checkout unchanged apart from ``runs/signoff.csv``.

Stage times of run 15, from the logs: release 1.1 synthesis 44 s, floorplan
14 s, placement 3 min 24 s, clock tree 1 min 50 s, scan shift hold 8 min 44 s,
report register hold 28 s, global route 3 min 53 s, detailed route 18 min 48 s,
post-route ECO 16 min, report and GDS 1 min 52 s, seal ring and fill 10 min,
sign-off 27 min, own checks 10 min. Release 1.2: patched synthesis 48 s, ECO
8 min 41 s, report and GDS 2 min 2 s, seal ring and fill 9 min 7 s, sign-off
27.5 min, own checks 7 min.

Run 16 repeated both parts from one clean checkout of ``f295a5c``, without
``SIGNOFF_RECORD``, so that the record check compared every figure with
``runs/signoff.csv``. ``make signoff`` (8 threads) ended with exit status 0
after 1 h 32 min, ``SIGNOFF PASS meilen_bd: 30 passed`` and 12 own checks
passed. ``make eco-signoff`` (6 threads), started once release 1.1's final
database was written, ended with exit status 0 after 56 min,
``SIGNOFF PASS meilen_bd-skip_empty: 31 passed`` and 14 own checks passed
(with ``eco-paths`` and ``eco-image``). Its ECO placed the same 24 cells, and
its figures (setup +0.205 ns, hold +0.016 ns, 13 cells added, 42 nets
rerouted, 87.81 mW) and path report equal run 15's.

Not done: no ATPG or capture pattern covers the new register.
