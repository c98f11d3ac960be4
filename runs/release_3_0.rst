Release 3.0
===========

Release 3.0 is release 2.0's function, gates and tree on a die of
1,916 x 2,426 um, against the goal of at most 4,650,000 um\ :sup:`2`, with
the goal of at most 80.0 mW of power at the workload held from release 2.0.
Its outline comes from the floorplan study (record Floorplan study for
release 3.0), and the specification's section Release 3.0 derives its core,
macro places, pads, grid, clock and spare cells.

The build of record is run 26, one clean checkout of ``62ee192`` that built
all four releases. Runs 21 to 25 led to it: two global route failures, run
23 (the first signed-off build, from two commits, whose grid failed at peak
load), run 24 (run 23's layout again from one commit) and run 25 (the grid
change, whose ECO stopped).

First builds
------------

Two full builds stopped at release 3.0's global route, and each was stopped
before the other releases finished, so that the build of record would come
from one commit.

Run 21 (``2d93861``) had outline c with 450 rows, spare cells on a grid over
every free row, the wider scan hold margin and the clock buffer pull. Global
routing failed after the repair:

::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The router's report put three gcells over capacity at x 950 to 958 um in the
sample history channel, a few tens of um east of spare group 27 (x 845 to
868 um, y 1,398 to 1,402 um), which stood in that channel among the capture
registers and diodes. Spare cells were then kept out of the macro stack's
extent (``ed220ea``, 42 groups instead of 45).

Run 22 (``ed220ea``) failed at the same step with 23 gcells of horizontal
congestion, all in the same channel between x 914 and 1,080 um, on the history
data, window data and capture nets. The study's build of outline c (449 rows,
no spares, scan hold margin 0.1 ns) had passed there with nothing to spare.
The channel between ``u_shist1`` and ``u_shist0`` was widened from 18 to 24
rows (``bed61d3``), which moves the three lower macros down by 22.68 um and
ends the stack on the correlator region's top row.

The first routed layout of outline c, from the study's checkout with 449 rows
and no spares, had been taken through the ECO and sign-off before these runs.
It showed four NW.b1 markers at the MX macros' pin edges (odd rows), 291 ps of
clock slew at one sample FIFO register (a branch buffer of the sample clock
tree legalized 330 um from its loads), two SRAM read data pins over 64 fF (an
antenna diode legalized 200 um along a full row) and a current density check
that could not match one TopVia2 segment across a bucket edge. Each got a fix
before run 21 (450 rows, ``CLOCK_PULL_BUFFERS``, ``ECO_DIODE_PULL``, the
check's bucket search). Its sign-off passed setup (+0.128 ns), power
(60.52 mW) and IR drop.

Run 23
------

Run 23 is one clean checkout of ``bed61d3``, in which ``make signoff`` (8
threads), ``make low-power-signoff`` and ``make compact-signoff`` (6 threads
each) started together and ``make eco-signoff`` (6 threads) followed once
release 1.1's GDS existed. Three things happened on the way.

- Four sign-off runs at once ran the machine out of memory. The kernel killed
  a process of release 1.1's sign-off run (``make[1]: *** [Makefile:81:
  signoff-run] Killed``, ``Out of memory: Killed process ... (python3)``), and
  release 1.2's sign-off run was stopped by hand to free memory. Both were
  run again in the same checkout once the others had ended (``make
  signoff-run``, ``make eco-checks``), with no file changed.
- Release 3.0's sign-off failed one check, fanout: ``clock_reach_east_2_1/X
  9 (at most 8)`` in every mode and corner. The east column's zone ``east_2``
  holds eight gate copies, whose delay chains hang with the tap on one reach
  buffer of the trunk. ``6c6ce6e`` gives the ECO a step, under release 3.0's
  condition only, that puts a twin of such a driver on its input and moves
  the loads beyond the first seven to it (``eco: clock_reach_east_2_1 drove 9
  loads, 2 moved to clock_reach_east_2_1_twin``). The checkout was
  fast-forwarded to ``6c6ce6e`` and ``make compact-signoff`` went on from the
  routed database: the ECO, the GDS and every check of release 3.0 are from
  ``6c6ce6e``, and its synthesis, placement, tree and routing from
  ``bed61d3``. That commit changes only ``flow/eco.tcl`` and
  ``flow/config.mk`` under release 3.0's condition, besides documents.
- Releases 1.1 and 2.0 did not move: ``4_1_cts.odb`` and ``5_2_route.odb`` of
  the ``base`` and ``low_power`` variants have run 20's checksums.

.. list-table::
   :header-rows: 1

   * - Release
     - Sign-off
     - Own checks
   * - 1.1 (``make signoff``)
     - ``SIGNOFF PASS meilen_bd: 30 passed`` (rerun), record compared, every
       figure equal to run 20's
     - 11 of 12 in the build, the twelfth being the killed sign-off run
   * - 1.2 (``make eco-signoff``)
     - ``SIGNOFF PASS meilen_bd-skip_empty: 31 passed`` (``make eco-checks``
       in the same checkout), record compared, every figure equal to run 20's
     - 14 of 14
   * - 2.0 (``make low-power-signoff``)
     - ``SIGNOFF PASS meilen_bd-low_power: 30 passed``, record compared,
       every figure equal to run 20's
     - 24 of 24
   * - 3.0 (``make compact-signoff``)
     - 29 passed, record missing (new configuration); a run of its own wrote
       the record (``SIGNOFF PASS meilen_bd-compact: 29 passed``)
     - 18 of 20, the failures being the sign-off run (record) and ``cp-peak``
       (current density at peak load, below)


Run 23's grid at peak load
--------------------------

At 1.25 times the fast corner's sustained power (103.74 mW) run 23's
``make cp-peak`` printed:

::

    worst pad connection: 108.6% of the bar on TopMetal1 at 289.00,2105.50 to 294.88,2045.97, 1 um wide
    worst strap: 101.3% of the bar on Metal1 at 378.43,635.04 to 379.57,635.04, 0.44 um wide
    CURRENT DENSITY FAILED (2)

The two items had different causes.

- The pad connection was not a narrow wire. The node at y 2,105.5 um lies in
  ``IO_FILL_IO_WEST_22_0``, a 1 um ``sg13g2_Filler200`` between the west
  side's last pad and the north-west corner cell, and the other node lies in
  ``u_pad_iovss_west``'s VDD bus. The pad ring's VDD bus is TopMetal1 18 um
  wide in every cell of the west side, and the solver joined the two nodes by
  a slanted segment. The check sized a slanted segment by the smaller side of
  the shape that holds its node, which for the filler is its 1 um length
  along the bus. The check now takes the side across the segment's longer
  direction (``e612b55``, document Sign-off checks, section Current
  density): the same segment is then 6.0% of the bar, and a hand-made
  slanted segment of 200 mA on the same bus still fails at 132.3%, 18 um
  wide (``current-density-bad``, in CI).
- The rail was real. The VSS Metal1 rail at y 635.04 um runs east from the
  VSS strap at x 372.02 to 374.22 um, and beside the strap it carries the
  current of the cells up to half-way to the next VSS strap, 77.9 um on.
  Those are the correlator's densest rows. The vertical pitch went to
  68.73 um (18 VSS and 17 VDD straps against 16 and 15), which cuts that
  current to 0.88 of what it was, and the specification's section Release
  3.0 records the change. A trial checkout took the new grid to global route
  at 4 threads: no overflow, 12.83% usage against 12.82%.

Runs 24 and 25
--------------

Run 24 was one clean checkout of ``f2c9396`` (run 23's sources and grid, and
a lock that keeps side-by-side builds from clearing each other's patched
copies, which had lost release 2.0's copy at the first start). Its release
3.0 build passed sign-off with run 23's record compared, ``SIGNOFF PASS
meilen_bd-compact: 30 passed``, so run 23's release 3.0 is reproduced from
one commit. Its ``cp-peak`` failed as run 23's did, and the new check, run by
hand on its fast sustained currents, put the worst pad connection at 14.1%
and left the VSS rail at 101.3%. Releases 1.1 and 2.0 of run 24 were
stopped in detailed routing once the grid change was ready, before release
1.2 had begun.

Run 25 was one clean checkout of ``e612b55`` with the new grid. Global
routing of release 3.0 had no overflow, and its ECO stopped in the hold
repair:

::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_pad_scan_en/p2c'.

The ECO's hold repair found eight endpoints under its margin, the worst
``u_regs/count_q[59]``'s scan enable at -0.075 ns with ``scan_en`` at its
scan shift arrival, and chose scan_en's pad net, whose only load is the first cell of the scan hold step's
delay chain, and those cells are kept from the repair. ``62ee192`` keeps
every net whose loads are all such delay cells (118 nets: the pads' nets
into their chains and the links of the chains), under release 3.0's
condition. On a copy of run 25's routed database the ECO then went on and
mended the miss with two buffers below the chain. Run 25 was stopped.

Run 26
------

Run 26 is one clean checkout of ``62ee192``. ``make compact-signoff`` (6
threads), ``make signoff`` (8 threads) and ``make low-power-signoff`` (6
threads) started together, and ``make eco-signoff`` (6 threads) followed
once release 1.1's checks began; each sign-off run had ``SIGNOFF_THREADS`` of
4 (release 3.0) or 3. To keep at most three full sign-off runs in memory at
once, release 2.0's build was paused (``SIGSTOP``) from 02:57 to 03:39 UTC, just
before its sign-off run, and release 1.2's build from 03:15 to 03:39 and from
03:49 to 03:53, and each was resumed with no file changed.
Release 3.0's record was written while its own checks ran, by ``signoff run
signoff/meilen_bd_compact.toml --record`` in a second checkout of
``62ee192`` on run 26's build (``SIGNOFF PASS meilen_bd-compact: 29
passed``), and the rows were committed (``0d8efd9``).

The base and low_power variants did not move. Their databases after the tree
have the checksums recorded for runs 16 and 20 (``8e33e86a`` and
``a35b0678``), and after routing ``394a51d7`` and ``a0ee8375``, the same in
runs 25 and 26. Release 3.0's routed database was the same in runs 25 and 26
(``5_3_fillcell`` ``bd20f595``).

.. list-table::
   :header-rows: 1

   * - Release
     - Sign-off
     - Own checks
   * - 1.1 (``make signoff``)
     - ``SIGNOFF PASS meilen_bd: 30 passed``, record compared (19 of 19)
     - 12 of 12
   * - 1.2 (``make eco-signoff``)
     - ``SIGNOFF PASS meilen_bd-skip_empty: 31 passed``, record compared (19 of
       19)
     - 14 of 14
   * - 2.0 (``make low-power-signoff``)
     - ``SIGNOFF PASS meilen_bd-low_power: 30 passed``, record compared (19 of
       19)
     - 24 of 24
   * - 3.0 (``make compact-signoff``)
     - 29 passed, failed only on ``record`` (``setup_slack_ns: 0.075503,
       recorded as 0.26115``, run 23's row); the run of its own then wrote
       the record
     - 19 of 20, the failure being the sign-off run's record; ``cp-peak``
       passes (below)

Release 3.0 against release 2.0
-------------------------------

Both columns are sign-off's figures, release 2.0's from run 20 (equal in run
26) and release 3.0's from run 26, with the clock tree from ``make
clock-tree``, the density from the floorplan check and current density from
``make current-density`` at 1.25 times the typical power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 3.0
   * - Die
     - 1,948 x 2,812 um, 5,477,776 um\ :sup:`2`
     - 1,916 x 2,426 um, 4,648,216 um\ :sup:`2` (-15.1%)
   * - Core
     - 1,227.84 x 2,086.56 um, 2,561,962 um\ :sup:`2`
     - 1,195.68 x 1,701.00 um, 2,033,852 um\ :sup:`2`
   * - Utilization (cells and macros over the core)
     - 53.2%
     - 67.3%
   * - Standard-cell density outside the macros
     - 38.6%
     - 53.4% (sign-off's cell area over the core less the macros)
   * - Standard cells
     - 51,806 placed, 754,785 um\ :sup:`2`
     - 52,336 placed, 762,012 um\ :sup:`2`, spares included
   * - Spare cells
     - none
     - 42 groups, 546 cells, 7,011 um\ :sup:`2` (0.93%)
   * - Wire length
     - 2,082,017 um
     - 2,088,155 um
   * - Power at the workload, typical
     - 62.36 mW
     - 60.87 mW
   * - of which clock network, sequential, logic
     - 18.99, 21.68, 5.15 mW
     - 17.30, 21.73, 5.30 mW
   * - of which SRAMs, pads
     - 2.08, 14.46 mW
     - 2.08, 14.45 mW
   * - Power at the fast and slow corners
     - 77.08 mW, 50.29 mW
     - 75.21 mW, 49.11 mW
   * - Power at sustained 100 Msps, typical and fast
     - 85.05 mW, 105.63 mW
     - 83.80 mW, 104.05 mW
   * - Insertion and skew, slow
     - 3.472 ns, 0.547 ns (every net read)
     - 3.156 ns, 0.531 ns
   * - Insertion and skew, typical and fast
     - 2.151 and 0.314 ns, 1.435 and 0.186 ns
     - 1.973 and 0.311 ns, 1.332 and 0.194 ns
   * - Registers behind gates
     - 2,143 of 4,750 sinks
     - 2,142 of 4,750 sinks
   * - Clock slew (typical), port skew
     - 107 ps, 0.87 ns
     - 95 ps, 0.91 ns
   * - Setup, func (slow)
     - +0.063 ns
     - +0.076 ns
   * - Setup, mbist and scan_shift (slow)
     - +0.174 ns, +6.14 ns
     - +0.242 ns, +7.67 ns
   * - Hold, func and scan_shift (fast)
     - +0.045 ns, +0.016 ns
     - +0.084 ns, +0.067 ns
   * - IR drop at the workload, typical
     - 0.52%
     - 0.46%
   * - Worst current at 1.25 times, typical
     - 40.1% of the bar (VSS Metal1 rail)
     - 59.1% of the bar (VDD Metal1 rail at the core's west edge)
   * - Worst current at 1.25 times, fast and slow
     - 45.0%, 36.2%
     - 66.0%, 53.4% (the same rail)
   * - Worst current at 1.25 times the fast sustained power
     - 71.8% (VSS Metal1 rail)
     - 93.5%, VSS Metal1 rail at the core's west edge (VDD 90.7%)
   * - Mutants, coverage
     - 28 of 30 and 18 of 20, 995 of 1,002 lines and 412 of 418 branches
     - the same (same sources and bench)
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

Worst paths of release 3.0
--------------------------

From sign-off's reports of run 26 (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``), the worst path of each group:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Group
     - Slack
     - Path
   * - func, slow, setup
     - core_clk
     - +0.076 ns
     - ``u_drain/hold_valid_q`` to ``u_drain/hold_q[18]`` (drain hold
       register load)
   * - func, slow, setup
     - smp_clk
     - +0.242 ns
     - ``smp_i[2]`` to ``u_smp_fifo/word_q[22]`` (sample input budget)
   * - func, slow, setup
     - asynchronous
     - +0.303 ns
     - core reset synchronizer to ``u_cfar/out_mag[11]`` (recovery)
   * - func, slow, setup
     - rpt_div_clk
     - +1.654 ns
     - ``scan_lockup_7_9`` to ``u_rpt_tx/data_q[0]``
   * - mbist, slow, setup
     - core_clk
     - +0.272 ns
     - ``u_mbist/expect2_q`` to ``u_mbist/fail[3]``
   * - func, fast, hold
     - core_clk
     - +0.084 ns
     - ``u_shist/assembly_q[24]`` to ``u_shist0`` SRAM data input
   * - func, fast, hold
     - smp_clk
     - +0.099 ns
     - ``u_smp_fifo/word_q[208]`` to ``word_q[211]``
   * - scan_shift, fast, hold
     - scan_clk
     - +0.067 ns
     - ``u_spi/req_write`` to ``u_regs/bist_start``
   * - scan_shift, fast, hold
     - asynchronous
     - +0.093 ns
     - ``rst_n`` to the core reset synchronizer (removal)

The worst setup path starts at the drain's ``hold_valid_q``, an
``sg13g2_sdfrbpq_1`` that drives 208 fF over eight loads with a slew of
1.07 ns, and goes through a ``nor3_2`` with 158 fF and a slew of 1.61 ns
before three buffers fan it out to the hold registers' inputs. The ECO's
repair, on its own wire estimate, had the worst setup path at +0.242 ns;
sign-off's extraction gives +0.076 ns. In run 23's layout (read in run 24's
sign-off) the same endpoint had +0.618 ns. With the new grid the placer put
the drain's cells a few um from their run 23 places (``hold_valid_q`` 12 um
west) and the repairs that followed took other steps; which step left the
flip-flop driving 208 fF alone was not traced. The slack meets the bar,
with sign-off's 0.2 ns of clock uncertainty inside it, and it is listed as
thin in the README.

Scan shift hold, at +0.067 ns, is over the ECO's margin of 0.03 ns (record
Scan shift hold at the fast corner).

Grid and peak load
------------------

.. list-table::
   :header-rows: 1

   * - Case (run 26)
     - Power
     - IR drop at that power (bar 1.6%)
     - Worst current at 1.25 times (bar 100%)
   * - Workload, typical
     - 60.87 mW
     - 0.46%
     - 59.1%, VDD Metal1 rail
   * - Workload, fast
     - 75.21 mW (1.236 times typical)
     - 0.47%
     - 66.0%, VDD Metal1 rail
   * - Workload, slow
     - 49.11 mW (0.807 times typical)
     - 0.46%
     - 53.4%
   * - Sustained 100 Msps, typical
     - 83.80 mW
     - 0.60%
     - not run (the fast case bounds it)
   * - Sustained 100 Msps, fast
     - 104.05 mW
     - 0.62%
     - 93.5%, VSS Metal1 rail at the core's west edge (VDD 90.7%)

At 1.25 times the fast corner's sustained power ``make cp-peak`` printed:

::

    worst strap: 90.7% of the bar on Metal1 at 346.18,1092.42 to 360.33,1092.42, 0.44 um wide
    VDD drop at 1.25 times the current: 10.22 mV (0.77%)
    worst strap: 93.5% of the bar on Metal1 at 352.67,612.36 to 360.32,612.36, 0.44 um wide
    VSS drop at 1.25 times the current: 9.16 mV (0.69%)
    CURRENT DENSITY PASSED

The worst items are now the two Metal1 rails' ends between the core ring and
the core's west edge, which carry the current of the westmost cells of their
rows into the ring, and the VSS rail beside the strap at x 372 um, 101.3% in
run 23, is no longer among them (``runs/compact/meilen_bd_peak_fast_current_VSS.png``,
``make cp-peak``'s map of the VSS net; since run 34 that run's map, which
differs only along the core ring, runs/top_metal2_ring.rst). The drop at 1.25 times is 0.77% on VDD and 0.69% on VSS, against the bar of 2%.

Release run
-----------

``signoff run signoff/meilen_bd_compact.toml -j 4 --release`` on run 26's
build, in a third checkout (``0d8efd9``, with the record rows), from 03:39 to
04:07 UTC, ended:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS meilen_bd-compact: 30 passed; not applicable: lock, frozen, levels, faults

Release 3.0 is therefore commit ``62ee192`` with the layout of run 26, and its
record is commit ``0d8efd9``. Since run 34 it is commit ``9bd1dbe``, with the core ring's
TopMetal2 sides 5.0 um apart and the same record (:doc:`top_metal2_ring`).
