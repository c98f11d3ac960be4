Release 3.0
===========

Release 3.0 is release 2.0's function, gates and tree on a die of
1,916 x 2,426 um, against the goal of at most 4,650,000 um\ :sup:`2`, with
the goal of at most 80.0 mW of power at the workload held from release 2.0.
Its outline comes from the floorplan study (record Floorplan study for
release 3.0), and the specification's section Release 3.0 derives its core,
macro places, pads, grid, clock and spare cells.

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

Release 3.0 against release 2.0
-------------------------------

Both columns are sign-off's figures from run 23 (release 2.0's equal run
20's), with the clock tree from ``make clock-tree`` and current density from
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
     - 53.4%
   * - Standard cells
     - 51,806 placed, 754,785 um\ :sup:`2`
     - 52,347 placed, 761,908 um\ :sup:`2`, spares included
   * - Spare cells
     - none
     - 42 groups, 546 cells, 7,011 um\ :sup:`2` (0.93%)
   * - Wire length
     - 2,082,017 um
     - 2,092,816 um
   * - Power at the workload, typical
     - 62.36 mW
     - 60.64 mW
   * - of which clock network, sequential, logic
     - 18.99, 21.68, 5.15 mW
     - 17.08, 21.73, 5.30 mW
   * - of which SRAMs, pads
     - 2.08, 14.46 mW
     - 2.08, 14.45 mW
   * - Power at the fast and slow corners
     - 77.08 mW, 50.29 mW
     - 74.92 mW, 48.93 mW
   * - Power at sustained 100 Msps, typical
     - 85.05 mW
     - 83.55 mW
   * - Insertion and skew, slow
     - 3.472 ns, 0.547 ns (every net read)
     - 3.129 ns, 0.484 ns
   * - Insertion and skew, typical and fast
     - 2.151 and 0.314 ns, 1.435 and 0.186 ns
     - 1.958 and 0.283 ns, 1.323 and 0.176 ns
   * - Registers behind gates
     - 2,143 of 4,750 sinks
     - 2,142 of 4,750 sinks
   * - Clock slew (typical), port skew
     - 107 ps, 0.87 ns
     - 76 ps, 0.93 ns
   * - Setup, func (slow)
     - +0.063 ns
     - +0.261 ns
   * - Setup, mbist and scan_shift (slow)
     - +0.174 ns, +6.14 ns
     - +0.261 ns, +8.06 ns
   * - Hold, func and scan_shift (fast)
     - +0.045 ns, +0.016 ns
     - +0.060 ns, +0.060 ns
   * - IR drop at the workload, typical
     - 0.52%
     - 0.49%
   * - Worst current at 1.25 times, typical
     - 40.1% of the bar (VSS Metal1 rail)
     - 71.1% of the bar (VDD pad connection, TopMetal1, north-west)
   * - Worst current at 1.25 times, fast and slow
     - 45.0%, 36.2%
     - 79.5%, 64.1% (the same pad connection)
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

Worst paths of release 3.0
--------------------------

From sign-off's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``),
the worst path of each group:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Group
     - Slack
     - Path
   * - func, slow, setup
     - core_clk
     - +0.261 ns
     - ``u_mbist/element_q[0]`` to itself (BIST element counter)
   * - func, slow, setup
     - smp_clk
     - +0.312 ns
     - ``smp_i[2]`` to ``u_smp_fifo/in_i_q[2]`` (sample input budget)
   * - func, slow, setup
     - asynchronous
     - +0.347 ns
     - core reset synchronizer to ``u_cfar/out_mag[14]`` (recovery)
   * - func, slow, setup
     - rpt_div_clk
     - +1.753 ns
     - ``scan_lockup_7_9`` to ``u_rpt_tx/valid_q``
   * - func, fast, hold
     - core_clk
     - +0.060 ns
     - ``u_est/record[0]`` to ``u_cand1`` SRAM data input
   * - func, fast, hold
     - smp_clk
     - +0.096 ns
     - the sample FIFO's Gray synchronizer, first to second stage
   * - scan_shift, fast, hold
     - scan_clk
     - +0.060 ns
     - the same SRAM data input path
   * - scan_shift, fast, hold
     - asynchronous
     - +0.105 ns
     - ``rst_n`` to the core reset synchronizer (removal)

Release 2.0's worst path, BIST state into the estimator's divider, is no
longer the worst: the estimator sits beside the history channels in the
east column, and its registers are no longer stretched south.

Scan shift hold, at +0.060 ns, is over the ECO's margin of 0.03 ns in
release 3.0 (record Scan shift hold at the fast corner). The scan enable
paths were repaired by the ECO with ``scan_en`` given its scan shift arrival,
and the SPI register paths by the scan hold step's margin of 0.15 ns.

Grid
----

The worst current item moved from a Metal1 rail to the TopMetal1 connection
of the north side's first core pair, where the north-west quarter of the core
draws through the ring. It stands at 79.5% of the bar at the fast corner's
workload power. The sustained 100 Msps figures are in the next section.

Power at the corners and at peak load
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Power
     - IR drop at that power (bar 1.6%)
     - Worst current at 1.25 times (bar 100%)
   * - Workload, typical
     - 60.64 mW
     - 0.49%
     - 71.1%, VDD pad connection
   * - Workload, fast
     - 74.92 mW (1.236 times typical)
     - 0.50%
     - 79.5%, VDD pad connection
   * - Workload, slow
     - 48.93 mW (0.807 times typical)
     - 0.49%
     - 64.1%, VDD pad connection
   * - Sustained 100 Msps, typical
     - 83.55 mW
     - 0.64%
     - not run (the fast case bounds it)
   * - Sustained 100 Msps, fast
     - 103.74 mW
     - 0.65%
     - **108.6%**, VDD pad connection; **101.3%**, VSS Metal1 rail

Release 3.0 fails its grid at peak load. At 1.25 times the fast corner's
sustained power the current density check printed:

::

    worst pad connection: 108.6% of the bar on TopMetal1 at 289.00,2105.50 to 294.88,2045.97, 1 um wide
    worst strap: 101.3% of the bar on Metal1 at 378.43,635.04 to 379.57,635.04, 0.44 um wide
    CURRENT DENSITY FAILED (2)

IR drop stays far inside its bar (0.82% and 0.73% at 1.25 times). The
first item is the 1 um TopMetal1 connection from the north side's first VDD
pad into the core ring, through which the north-west quarter draws, and the
second is a VSS Metal1 rail at the correlator's west edge, where the cells
are densest. Release 2.0 held the same case at 71.8% of the bar. The smaller
core puts about 1.4 times the current on each rail and pad connection, as the
design review's DR-36 foresaw, and run 23 confirms it. The fixes, a wider
connection from that pad into the ring and a tighter vertical strap pitch over
the correlator (the pads themselves stay as they are), change the grid and
need a new build from the floorplan, which this round did not have time for. The miss
stands in ``signoff/pending`` under the project's own key and in the README.
