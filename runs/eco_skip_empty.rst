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
     - ``u_core/u_regs/skip_empty$_DFFE_PN0P_`` (dfrbpq_1, the name that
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
