Sign-off checks
===============

Layout checks
-------------

The sign-off command judges timing, the grid and the layout of meilen-bd, but
four targets of the specification lie outside it: the core clock tree's
insertion delay and skew, the macros' pin rules, the supply current density
and the pin list. Its run of the kit's decks does not report one of the kit's
rules, TM2.bR (TopMetal2 space beside a wide line), which ``top-metal2``
checks on the streamed chip. Each is a make target that reads the database in a fresh
session and exits non-zero on a miss, on a missing or empty input, and on a
line it cannot parse. Each also has a ``-bad`` target that runs it on a bad
input from ``tests/cases`` and succeeds only when the check fails with the
expected message.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Bar
   * - ``clock-tree``
     - ``4_cts.odb``, ``constraints/func.sdc``, Liberty of cells, pads and
       SRAMs at the slow, typical and fast corners, SPEF per corner when
       ``CLOCK_SPEF_DIR`` is given (else placement estimates)
     - insertion delay 3.5 ns, skew 0.6 ns, macro A_CLK no later than its
       capture registers, no unloaded clock cell, parasitics on every net
       with a load when a SPEF is read
   * - ``macro-pins``
     - ``6_final.odb``, the SDC, slow-corner Liberty, ``MACRO_SPEF`` when
       given
     - A_CLK and A_BIST_CLK on one net, A_DLY tied high, only register data
       pins on A_DOUT, A_DOUT load 64 fF
   * - ``current-density``
     - ``ir/NET.current.csv`` and ``NET.voltage.csv`` of a sign-off run
       (``IR_DIR``, default ``build/signoff/full/ir``), ``6_final.odb``, the
       technology LEF
     - 70% of the layer's DCCURRENTDENSITY at 1.25 times the current
   * - ``pin-list``
     - ``6_final.odb``, the specification's pin table and the committed
       ``doc/meilen_bd_pins.csv``
     - sides, ``smp_clk`` in the middle of the west group, ``clk`` in the
       south side's east corner slot, 37 signal and 20 supply pads, every
       row as committed
   * - ``top-metal2``
     - ``meilen_bd_chip.gds`` of the release (``TOP_METAL2_GDS``), TopMetal2
       (134/0) and IND (27/0) of cell ``meilen_bd``
     - 5.0 um between TopMetal2 edges that face each other over a run of more
       than 50 um where one bounds a part wider than 5.0 um (TM2.bR)

Clock tree
~~~~~~~~~~

Every corner is timed in its own session, because the timer reports a pin's
arrival as the worst over the corners that it holds. The sinks are the clock
pins of the registers whose clocks include ``core_clk`` and the seven macros'
A_CLK pins. The timer's register list under ``-clock core_clk`` also holds
registers of the SPI and sample clocks, so each pin's own clocks are checked.
Arrivals are the late arrivals of the rising edge from the ``clk`` port, with
the pad and the SDC's 5% derate included. Skew is the latest minus the
earliest of these. A macro's capture registers are those whose data pin its
A_DOUT reaches directly or through buffers and inverters, with scan inputs
left out. The spread of the sample port registers around their mean is
printed with its 300 ps bar for the record, since sign-off judges port skew.

The bad case moves ``u_rfifo``'s clock pins behind four delay cells. The
check then fails at every corner, at the slow corner with 5.357 ns of
insertion and the macro clock 2.232 ns after ``u_rpt_fifo``'s capture
registers.

A SPEF is read through ``scripts/read_parasitics.tcl``, which the macro pins
check uses too. The timer looks a SPEF name up through the module instances
along its slashes, but the flow creates the clock gate copies and their delay
buffers in the top module under names that keep the gate's slashes. Where that
path names no module instance (the counters' gates, whose instances are
``gen_count[N].u_count_gate``), the script escapes the slashes for the
read and restores the names after it. With a SPEF, the check then fails at a
corner where a SPEF name is not found (STA-1640 to STA-1657 in the corner's
log) or where a net with a load has no parasitics or only part of them.
Special nets (supplies and the pads' bond side) and nets without a load are
not counted.

Every cell on a clock network must drive a load. The tree builder's dummy
loads (``clkload*``) are left out. ``CLOCK_UNLOADED_KNOWN`` lists cells that a
target lets pass, and a listed cell that is not found unloaded fails.

Registers behind a clock gate are found from each gate's output through
buffers, inverters and delay cells. Each must be among the sinks with an
arrival of its own, a gate with no register fails, and so does any other load
on a gated clock. The count is printed in the ``gated`` column. The second bad
case, ``clock-tree-gate-bad``, puts four delay cells behind the first gate of
release 2.0's layout. On run 17's layout it failed at every corner, at the
slow corner with 5.591 ns of insertion.

Macro pins
~~~~~~~~~~

The load of each A_DOUT net (pins and wire) is taken from the timer at the
slow corner. The Manhattan distance from each A_DOUT pin to its capture
registers is printed, and the farthest is reported without a bar. A_DLY
counts as tied high on a supply net or on the output of a tie-high cell. The
bad case takes ``u_cand0``'s A_DLY off its tie cell.

Current density
~~~~~~~~~~~~~~~

The limits are read from the technology LEF, in mA per um of width on metal
layers and in mA per cut on cut layers. Each metal segment is sized by the
widest supply shape that holds both of its nodes, measured across the
segment. A slanted segment, which the solver draws between the nodes of
neighbouring pad ring cells, is measured across its longer side, so that a
supply bus that runs along the ring through a 1 um I/O filler counts at the
bus's 18 um, as in the pads on either side. Until release 3.0's second build
the smaller side of the shape was taken, which judged such a bus at 1 um.
Where the nodes lie on abutting shapes (pad ring cells, a strap ending on the
ring) the narrower of the two is used. Via segments that touch
one via array are summed before the array is judged against its cut count.
Segments between a rail and a standard cell's own pin shape belong to the
cell and are counted but not judged. A segment that cannot be placed on any
shape fails the check.

Items are reported per layer as straps (rails, straps and the core ring), via
stacks (the arrays and their landing pads), pad connections (anything over a
pad cell) and macro pins. The target also draws the IR drop and the use of
the bar as 5 um a pixel pictures, ``meilen_bd_ir_NET.png`` and
``meilen_bd_current_NET.png`` in ``build/pictures`` (``make record-pictures``
copies a run's set into ``runs/``), through ImageMagick (Debian package
``imagemagick``). Drop is drawn in mV against 2% of the supply and current in
percent of the bar, each with a colour scale, white above full scale and the
worst point marked. Without ImageMagick the check still runs and prints that
it drew no picture.

The hand-made inputs in ``tests/cases/current_density_ok`` and
``current_density_over`` hold segments on release 1.1's placed grid. The
first passes and the second, with 1.8 mA through a five-cut Via1 array, fails
at 160.7% of the bar. The first also holds a slanted segment of 50 mA along
the west pad ring's VDD bus from a 1 um filler into ``u_pad_vdd_west``, which
passes at 33.1% of the bar at 18 um (the earlier rule judged it at 1 um,
595.2%), and ``current_density_slanted_over`` puts 200 mA on the same
segment, which fails at 132.3% of the bar, 18 um wide.

Pin list
~~~~~~~~

The side, supply pairs and placement rules are parsed from the
specification's pin table in section Pins and floorplan, and the pad totals
from the sentence below it. A pad's side is the nearest die edge, and its
order counts from the south on the west and east sides and from the west on
the north and south sides. The list is written to ``PIN_LIST`` (default
``build/checks/meilen_bd_pins.csv``) with the generator named in its first
line, and compared row by row with the committed ``doc/meilen_bd_pins.csv``.
Any difference fails the check, and sign-off's ``rebuilt`` check compares the
two files whole. ``make pin-list-update`` writes the committed list from a
layout that passes the other tests.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``side``
     - north, east, south or west
   * - ``order``
     - position along the side
   * - ``pad``
     - pad instance
   * - ``cell``
     - pad cell
   * - ``signal``
     - port, or supply net of a supply pad
   * - ``direction``
     - input, output, power or ground
   * - ``drive_ma``
     - output drive of the pad cell in mA, empty for other pads
   * - ``supplies``
     - core and pad supply pairs that the pad's own supply pins join
   * - ``bond_x_um``, ``bond_y_um``
     - centre of the bond pad

The bad cases swap ``u_pad_clk`` with ``u_pad_iovss_south``, which takes the
clock out of the corner slot, and compare the layout with a list whose
``spi_miso`` drive reads 16 mA (``tests/cases/pin_list_miso_drive.csv``).

TopMetal2 space
~~~~~~~~~~~~~~~

The kit's rule TM2.bR (IHP SG13G2 design rules, section 5.25) asks for 5.0 um
between TopMetal2 lines where one of them is wider than 5.0 um and they run
side by side for more than 50 um. ``scripts/top_metal2_space.drc`` (KLayout,
flat) merges the TopMetal2 of the top cell and its cells, leaves out IND
regions, finds the parts wider than 5.0 um by sizing in by 2.5 um and out
again, and holds each stretch of boundary that such a part shares with the
metal against every edge of the metal, with the projection metric and a
projected run of more than 50 um. Each merged gap is one place, printed with
its centre. ``scripts/check_top_metal2.py`` runs it and fails on any place, on
a layout with no TopMetal2 in the cell, on a missing or unparsed count, on a
report whose markers differ from the count, on a KLayout error and after 30
minutes.

The kit's deck runs TM2.bR as a separation between the metal and its own wide
part, and the flow's maximal deck in a like way; on a case of two 10 um lines
3 um apart over 100 um both report nothing, so this check is written on edges
instead. On a layout of the floorplan's TopMetal2 supply wires alone (ring,
straps and pad connections, without the pads' own metal), drawn with the
ring's TopMetal2 sides 3.0 um apart as before ``9bd1dbe``, it finds the two places at
(973.44, 346.88) and (973.44, 2465.44) um, the gaps between the ring's south
and north sides, and none with the sides 5.0 um apart.

``top-metal2-bad`` writes ``tests/cases/top_metal2_case.py``'s layout: two
10 um lines 3.0 um apart over 100 um and a 10 um and a 2.2 um line 3.0 um apart
over 100 um, which break the rule, and 10 um lines 5.0 um apart, 2.2 um lines
3.0 um apart, and 10 um lines 3.0 um apart over 40 um, which keep it. It
passes only when the check fails with exactly the two places, at (50.00,
11.50) and (850.00, 11.50) um.

Checkout
--------

``make signoff``, ``make eco-signoff`` and CI record ``git status`` before
they build (``checkout-status``) and compare it after their checks
(``checkout-unchanged``), so that a build which writes into the committed
files fails. Only ``runs/signoff.csv`` may change, and only when
``SIGNOFF_RECORD`` asks for the record. The bad case compares the checkout
with a status that lists a modified picture in ``runs/``.

Release 1.2 layout
------------------

The own checks run on the ECO's layout with the same scripts, in work folders
of their own. Two inputs differ. The scan shift test reads the chain table
that the ECO prints, in which the new register's chain is one flip-flop
longer. The floorplan
check reads the correlator fence from release 1.1's placed database
(``FLOORPLAN_REGION_ODB``), because the flow drops the fence after placement
and a routed database has none.


Release 2.0 layout
------------------

``make low-power-signoff`` runs the same own checks on release 2.0's layout,
in ``build/checks/low_power``, and adds these.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
   * - ``scan-shift``
     - The chain trace passes a clock gate only when its test enable comes
       from the ``scan_en`` pad, and counts no gate as a stray latch.
   * - ``scan-shift-gate-bad``
     - A copy of the netlist with one gate's test enable tied low must stop
       the trace.
   * - ``clock-tree``
     - ``CLOCK_UNLOADED_KNOWN`` lets
       ``clkbuf_1_0__f_clock_tap_channel_0_1_out`` pass, a leaf buffer that
       the tree builder made for ``u_rfifo``'s A_BIST_CLK and that the join
       of A_BIST_CLK to A_CLK left without a load. Releases 1.1 and 1.2 have
       the same buffer, and their targets list it too. Release 3.0's lists
       none.
   * - ``clock-tree-gate-bad``
     - A gate behind four delay cells must break the insertion limit.
   * - ``clock-tree-parasitics-bad``
     - The clock root's net, renamed after extraction, must fail as a net
       without parasitics.
   * - ``clock-tree-unloaded-bad``
     - A ``buf_8`` with no load on the clock root's net must fail, while the
       known buffer passes.
   * - ``lp-corner-fast``, ``lp-corner-slow``
     - Sign-off's power and IR checks at that corner
       (``signoff/meilen_bd_low_power_corner.toml``), and the current density
       check on its IR solution at 1.25 times the corner's currents.
   * - ``lp-corner-power``, ``lp-corner-power-bad``
     - Each corner's power against 1.25 times the typical figure, from the
       reports. A report without ``power_mw`` fails.

``make lp-src`` writes the release 2.0 sources and fails on a patch that
touches anything but ``rtl/*.sv`` and the file list of ``design.json``
(``scripts/patch_scope.py``). ``make lp-src-bad`` shows it failing on a patch
into ``tb/`` and ``model/`` and on one that changes the bench in
``design.json``.

``make power-breakdown`` recomputes every cell's power from a sign-off run's
own power inputs (``POWER_SIGNOFF_OUT``) and fails unless the cells add up to
sign-off's ``power_mw`` and to its clock, sequential, combinational, pad and
macro figures. Its bad case halves the clock activity of ``clock_root``.
``make power-estimate`` is not a check. It applies release 1.2's sign-off
activity by name to a placed or tree database, for judging a change before
routing.

Release 3.0 layout
------------------

``make compact-signoff`` runs the same own checks on release 3.0's layout, in
``build/checks/compact``, with these differences and additions.

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
   * - ``pin-list``
     - The layout's list against ``doc/meilen_bd_compact_pins.csv``.
   * - ``compact-pin-list``, ``compact-pin-list-bad``
     - ``scripts/compare_pin_lists.py``: release 3.0's list equals release
       1.1's in every column but ``bond_x_um`` and ``bond_y_um``, row by row.
       A list with ``rst_n`` and ``test_mode`` swapped fails.
   * - ``check-floorplan``
     - Release 3.0's bars (``FLOORPLAN_BARS=compact``): die 1,760 to
       1,937 um wide and 2,400 to 2,642 um tall and at most
       4,650,000 um\ :sup:`2`, core aspect 1.35 to 1.9, utilization 62% to
       74%, east column at least 264 um, correlator region 500 to 800 um on
       each side. Every release's check also fails a north pin edge that
       faces an MX row. ``check-floorplan-compact-bad`` grows the die by
       100 um and must fail.
   * - ``cp-spare-table``, ``spare-cells``, ``spare-cells-bad``
     - The final layout's spare table, which sign-off's ``rebuilt`` check
       compares with ``doc/meilen_bd_compact_spares.csv``, and the spare cell
       check below.
   * - ``cp-corner-fast``, ``cp-corner-slow``, ``cp-corner-power``
     - As for release 2.0, with ``signoff/meilen_bd_compact_corner.toml``.
   * - ``cp-peak``
     - Power over the workload's saturated interval at the typical and fast
       corners, IR drop and current density at the fast figure, and the
       reports' check (``scripts/peak_power.py``).

Release 3.0 spare cells
-----------------------

Release 3.0's layout (flow variant ``low_power_compact``) carries spare cells
for later metal-only changes, about 1% of the standard-cell area, in groups on
a regular grid over the rows. ``SPARE_CELLS = 1`` turns them on. The tapcell
hook ``flow/rows.tcl`` then sources ``flow/spares.tcl`` once the rows are cut,
and the grid hook ``flow/pdn.tcl`` sources ``flow/spares_keep.tcl`` after its
``global_connect``.

Every group takes two abutting rows, 23.04 um wide, and holds these cells
(166.92 um2). Group N's cells are named ``spare_N_ROLE``, its tie cells
``spare_N_tie_LEVEL`` and their nets ``spare_N_LEVEL``.

.. list-table::
   :header-rows: 1

   * - Row
     - Role
     - Cell
     - Tie net
   * - lower
     - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - ``low_0`` (D, SCD, SCE, CLK, RESET_B)
   * - lower
     - ``tie_low_0``
     - ``sg13g2_tielo``
     - ``low_0``, driven
   * - lower
     - ``inv_0``
     - ``sg13g2_inv_2``
     - ``high_0``
   * - lower
     - ``buf_0``
     - ``sg13g2_buf_2``
     - ``low_1``
   * - upper
     - ``mux_0``
     - ``sg13g2_mux2_1``
     - ``low_0``
   * - upper
     - ``nand_0``, ``nand_1``
     - ``sg13g2_nand2_1``
     - ``high_0``
   * - upper
     - ``tie_high_0``
     - ``sg13g2_tiehi``
     - ``high_0``, driven
   * - upper
     - ``aoi_0``
     - ``sg13g2_a21oi_1``
     - ``high_0``
   * - upper
     - ``nor_0``, ``nor_1``
     - ``sg13g2_nor2_1``
     - ``low_1``
   * - upper
     - ``tie_low_1``
     - ``sg13g2_tielo``
     - ``low_1``, driven
   * - upper
     - ``oai_0``
     - ``sg13g2_o21ai_1``
     - ``low_1``

Each tie cell drives eight inputs, the kit's fanout limit, and every output
but the tie cells' is left open. The flop is held in reset with its clock low,
so that its state is defined in simulation. A change that takes a spare into
use lifts dont_touch from the spare and its tie net (odb refuses to rewire
either otherwise), rewires the pins on the metal layers and renames the spare,
because every cell named ``spare_`` is held to the rules below.

The target area is 1% of the standard-cell area of the finished layout. At the
tapcell step only the netlist is there, so its area is scaled by 1.16, the
growth from netlist to final layout of release 2.0 (652,358 to 754,785 um2 in
run 20). The group count is the target over the group's area. The grid spans
the rows' extent, and each point takes the legal place nearest to it within a
quarter pitch: two abutting rows, on the site grid, clear of placed cells,
macros with their halos, and blockages. Points over the SRAM stack find none
and are dropped. The pitch starts at the square root of the row area per
group and is varied from 30% finer to 40% coarser in steps of 1%, and the
pitch whose count of placed groups is nearest the target is kept.

The cells are LOCKED, which DEF writes as FIXED. FIRM would not serve, since
``flow/region_members.tcl`` releases FIRM cells before legalization.
``flow/spares_keep.tcl`` stops with an error unless every supply pin of every
spare is on VDD or VSS, and then sets dont_touch on the spares and their tie
nets. It runs in that order because ``global_connect`` passes over dont_touch
cells.

Spare flops are on no scan chain. The chain stitching
(``flow/scan_chains.tcl``), the chain trace of the scan shift test, the
floorplan check's count of flops with and without scan, and the scan flop
count of ``flow/report_size.tcl`` leave out every instance named ``spare_``.
The flow checks leave nothing out. Their unconstrained endpoints list no pin
of a spare, because the tie nets are constant, and the spares' supply pins
are checked as every other cell's are. Note that ``check_setup`` with all its
checks lists each spare flop's clock pin as an unclocked register pin, while
sign-off's constrained check found no clock pin without a clock on a layout
with spares (run record Spare cells on release 2.0).

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Bar
   * - ``spare-cells``
     - ``6_final.odb`` of ``low_power_compact_eco`` (``SPARES_ODB``)
     - every spare input on a net driven only by a spare tie cell, with no
       pin of another cell and no port; every other spare output on no net
       or alone on its net; every supply pin on its supply net; the spares
       and their tie nets fixed and dont_touch; spare area 0.7% to 1.5% of
       the other standard cells' area, fill left out
   * - ``spare-cells-bad``
     - the same database with a case from ``tests/cases``
     - must fail on ``spare_0_nand_0``'s output joined to a register's data
       net (``spares_output_on_logic.tcl``) and on ``spare_0_flop``'s clock
       taken off its tie (``spares_input_open.tcl``)

``make spare-table`` writes ``doc/meilen_bd_compact_spares.csv`` from the
final database, with the generator named in its first line, and a row for
every spare: ``name``, ``cell``, ``x`` and ``y`` of the lower-left corner in
um, and ``orientation``. The spares are fixed from the floorplan on, so the
committed table was written from release 3.0's floorplan, and sign-off's
rebuilt check compares it with the one that ``make cp-spare-table`` writes from
the final layout.
