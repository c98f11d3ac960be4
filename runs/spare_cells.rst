Spare cells on release 2.0
==========================

Release 3.0's spare cells were tried on release 2.0, before the compact
outline was built, with the spare scripts of commit 226c9ed. The variant
``low_power_spares_r2`` is release 2.0's flow of commit 5729b61 from
synthesis through the post-route ECO (into ``low_power_spares_r2_eco``) with
``SPARE_CELLS=1``, on 3 threads, from the same sources as run 20. Trial a ran
``flow/spares.tcl`` and ``flow/pdn.tcl`` on a copy of run 20's
``2_3_floorplan_tapcell.odb``. Trial b put spares into a copy of run 20's
final database, with the fill taken out and put back around them, for
sign-off's logic checks. Its tie nets are not routed, and the final
database's area, already grown, gave 52 groups (676 cells, 8,680 um2, 1.15%).

The tapcell step placed 48 groups (624 cells, 8,012 um2) on a grid of 6 by 10
points at a pitch of 204.6 by 208.7 um. The other 12 points lie over the SRAM
stack. The target was 45 groups, and no pitch from 30% finer to 40% coarser
gives exactly 45::

   spares: 48 groups of 166.92 um2 on a 6 x 10 grid, pitch 204.6 x 208.7 um, 8012 um2 (target 7567 um2, 45)
   spares: 624 cells and 144 tie nets on VDD and VSS, marked dont_touch

The spares kept their places, LOCKED state and dont_touch from the tapcell
database to the ECO's final database (``make spare-table`` on both, compared
row by row), and ``check_placement -verbose`` was clean on ``3_place.odb``
and on the final database. Detailed routing ended with no violation, as in
run 20. ``make spare-cells`` on the final database::

   spare cells 624, 8012 um2, 1.06% of the other standard cells' 754386 um2
   SPARE CELLS PASSED

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
     - ``low_power_spares_r2``
   * - Standard cells at the tapcell step (um2)
     - 652,358
     - 652,358 and 8,012 of spares
   * - Standard cells after the tree (um2)
     - 732,715
     - 732,426 and 8,012 of spares
   * - Standard cells in the final layout (um2)
     - 754,785
     - 754,386 and 8,012 of spares
   * - Scan flops on chains
     - 5,097
     - 5,097
   * - Wire length (um, sign-off)
     - 2,082,017
     - 2,106,032
   * - Detailed routing violations
     - 0
     - 0

Sign-off (``--only logic,placement,grid,routing`` on the variant's final
database) passed size, structure, crossings, equiv, rtl, placement, grid and
routing with ``signoff/meilen_bd_low_power.toml`` as it stands. The equiv and
rtl checks proved the same 5,097 registers as in run 20, so the spare flops
are not counted as registers. No ``[[allow]]`` entry is needed, and one that
matched nothing would fail the structure check. On trial b, constrained and
electrical passed as well. Sign-off reports no register clock pin without a
clock, although ``check_setup -verbose`` lists the 48 spare flops' clock pins
as unclocked register pins.

Four steps depend on the order and the names. Marking the spares dont_touch
before ``global_connect`` left all 1,248 of their supply pins on no net in
trial a, against none in the committed order. ``flow/spares_keep.tcl`` stops
when a spare supply pin is off VDD or VSS, and when ``SPARE_CELLS`` is 1 but
the database has no spare. The first trial b named each tie net after its
tie cell, and the final netlist failed to read in Yosys ("Cannot add cell
spare_0_tie_0 because a signal with the same name was already created"), so
the nets are now named by level. The chain trace of
``tests/netlist/scan_chains.py`` as it stood failed on the variant's netlist
with "48 scan flops are on no chain", and passes with the spares left out.
``make scan-shift``, ``bist-netlist``, ``xprop-netlist`` and
``scan-shift-gate-bad`` passed on the variant's netlist, and ``flow-checks``
and ``check-floorplan`` on its placed database.

``make spare-cells-bad`` failed as intended on both cases. Further cases, run
by hand and not kept, each failed with its own line: a spare's VDD pin taken
off the grid, a spare and its tie net without dont_touch, a spare set to
PLACED, a working register's data pin moved onto a spare tie net, and a
database with no spares.

Not checked: release 3.0's own outline and its group count, the GDS with seal
ring and fill, DRC, LVS, antenna, slack, power, IR drop and the gate-level
bench of sign-off with spares in, and a metal-only change that takes a spare
into use. Trial a's ``check_placement`` fails with or without spares, on the
same 550 overlaps and 414 off-site cells among cells that the floorplan
stacks for legalization (tie cells at the SRAM pins and capture registers),
and lists no spare.
