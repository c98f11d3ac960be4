Releases 1.1 and 1.2 at sustained 100 Msps
==========================================

The IR drop and current density bars hold at 1.25 times the power at
sustained 100 Msps (integration notes, section Power and supply grid).
Releases 2.0 and 3.0 were measured there (records Release 2.0 at sustained
100 Msps and Release 3.0). Releases 1.1 and 1.2 had been judged at the
workload run's average only. These runs measure release 1.1's layout at the
sustained power, find its grid over the current bar, and lay release 1.1 out
again with a new grid, with release 1.2's ECO built on the new layout.

``make peak`` (release 1.1) and ``make eco-peak`` (release 1.2) run
sign-off's ``power`` and ``ir`` checks over the workload run's saturated
interval (16,777 to 78,225 ns) at the typical and fast corners with
``signoff/meilen_bd_low_power_peak.toml``, then the current density check on
the fast solution at 1.25 times its currents and a 1.32 V supply, as
``lp-peak-*`` does for release 2.0. ``make signoff`` and ``make eco-signoff``
now run them among their own checks.

Run 27: release 1.1's layout at the sustained power
----------------------------------------------------

Run 27 was one clean checkout of ``ba9f3e6`` (release 1.1's sources and
flow, the locked top's corrected comment), ``FLOW_THREADS=8 make signoff``:
exit status 0, ``SIGNOFF PASS meilen_bd: 30 passed`` with the record of runs
14 to 26 compared (19 of 19), own checks 12 of 12. Its layout is therefore
release 1.1's. The peak targets then ran on its build at 3 threads:

.. list-table::
   :header-rows: 1

   * - Figure (run 27)
     - Typical
     - Fast
   * - Power over the saturated interval
     - 107.09 mW (1.22 times the workload's 87.8 mW)
     - 133.23 mW (1.22 times the fast workload's 108.9 mW)
   * - Clock, registers, logic, SRAMs, pads
     - 35.64, 32.78, 13.10, 6.88, 18.69 mW
     - 44.79, 39.47, 15.99, 9.52, 23.45 mW
   * - IR drop at that power (bar 1.6%)
     - 0.88% (10.6 mV)
     - 0.91% (12.0 mV)
   * - IR drop at 1.25 times (bar 2%)
     -
     - 1.13% VDD, 1.06% VSS
   * - Worst current at 1.25 times (bar 100%)
     -
     - **112.9%**, VSS Metal1 at 381.79,1769.04 (VDD 88.4%)

The current density check printed::

    worst strap: 112.9% of the bar on Metal1 at 381.79,1769.04 to 381.92,1769.04, 0.44 um wide
    CURRENT DENSITY FAILED (1)

Release 1.1's layout, and with it release 1.2's ECO on that layout, fails
the current bar at the sustained power. Release 1.2 on that layout was not
measured: its ECO adds 13 cells to release 1.1's layout and keeps its grid.

Cause
-----

The failing segment lies on the VSS rail at y 1,769.04 um, 7.6 um east of the
first VSS strap (x 373.12 um), in the sample history channel between
``u_shist1`` and ``u_shist0``, near the core's west edge. ``make
grid-trial`` rebuilds the grid on a database and runs the solver as sign-off
does (fed at the pads' bond openings, the technology LEF's resistances, each
instance's power from a sign-off ``power/instances.tsv``). On run 27's final
layout with its own grid kept and the workload's power it gave sign-off's
figures (81.4% on the same segment, drops 0.74% and 0.71%), and with the grid
rebuilt at 75.6 um the same again. With the fast sustained power it gave
112.9%, as ``make peak`` did. Grids tried on that layout and power:

.. list-table::
   :header-rows: 1

   * - Vertical straps (pitch, width)
     - Worst VSS
     - Worst VDD
   * - 75.6 um, 2.2 um (release 1.1)
     - 112.9%
     - 88.4%
   * - 60.03 um, 3.3 um
     - 101.3%
     - 74.6%
   * - 54.57 um, 2.2 um
     - 99.8%
     - 77.7%
   * - 50.03 um, 2.2 um
     - 96.6%
     - 80.6%
   * - 54.57 um, 3.3 um
     - 97.3%
     - 73.1%
   * - 75.6 um, 4.4 um
     - 97.5%
     - 70.7%
   * - 54.57 um, 4.4 um
     - 85.1%
     - 66.1%

The worst segment scales less than the pitch (54.57 / 75.6 = 0.72 gave
0.88), and wider straps, with more cuts in each via stack, help more. The
likely reason, not traced further, is that a strap's via stack from Metal1 to
TopMetal1 (four via layers of five cuts at 20 ohm a cut, and two TopVia1
cuts) has several times the resistance of a few um of rail, so part of the
rails' current runs along them to the core ring's wider stacks at the west
edge rather than up the nearest strap. On run 27's placement only the tighter
pitch with wider straps left a clear margin. The cells near the worst segment
differ from one placement to the next, so each new layout is measured on its
own.

The pitch of 54.57 um with 2.2 um straps was chosen for runs 28 and 29 before
the trial had been brought to sign-off's figures (the first trials read the
database's resistances, which the flow's layer settings had set to 1.37 ohm
a square on Metal1 and 2 ohm a via cut); the table above came after.

Run 28: global route overflow
-----------------------------

Run 28 was one clean checkout of ``6059d7c``, release 1.1 with vertical
straps 54.57 um apart on each net (23 VSS and 22 VDD, ending 13.6 um from
both core edges), at 6 threads. The first global route had no overflow
(10.89% usage against run 27's 10.83%), but after ``repair_design`` put in
339 buffers the incremental route stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The congestion report put about ten gcells of the sample history channel
(y 1,757 to 1,836 um, at x 425 to 432 um and 1,109 to 1,166 um, beside the
new straps) one or two horizontal tracks over. The straps' via stacks cost
Metal2 and Metal4 about 1.4% of their global routing resources and Metal3
and Metal5 under 0.5%, in a channel that had already
overflowed at the placement's layer adjustments in the first layouts (record
Routing, fill and the streamed layout). Run 28 was stopped.

Run 29: new grid and a wider channel
------------------------------------

``ee23931`` gives the sample history channel 24 rows (``MACRO_WIDE_CHANNEL``,
as in release 3.0), which moves ``u_shist0`` and the two macros below it
22.7 um south. Run 29, one clean checkout of it at 8 threads, routed with no
overflow (10.74% usage) and without router violations. Its sign-off failed
two checks:

::

    FAIL  electrical   25 of 28 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core/u_shist0/u_macro/A_MEN 0.6771 ns (at most 0.5952)
    FAIL  slack        61 of 63 items passed
            fail removal/scan_shift/fast_1p32V_m40C: -0.065662 ns (at least 0), rst_n to u_core/u_clk_rst/u_core_rst/stage2_q$_DFF_PN0_/RESET_B

The slew is of the kind that release 2.0's ECO meets with its slew rounds:
the NOR that enables ``u_shist0`` (``u_core/u_shist0/_3_``, an
``sg13g2_nor2_2``) follows the slew of its input, and the ECO's re-route left
the pin over its limit. The removal check is scan shift's on the
core reset synchronizer: ``rst_n`` reaches its RESET_B pins through the scan
hold step's chain at 1.21 ns, and the channel's tap clocks the flip-flops at
1.31 ns. The func constraints bound ``rst_n`` by a maximum delay with no hold
check, so no repair of the flow sees it. ``576d59f`` turns on the slew rounds
for release 1.1 and adds a delay cell ahead of each reset synchronizer's
RESET_B pins (``ECO_RESET_REMOVAL``); ``edf3246`` ties those cells' supplies,
which ``global_connect`` had passed over because they are held dont_touch
(sign-off's ``grid`` check failed on their four pins in the first attempt).

Run 29's layout at the sustained power, measured before the ECO changes
(``make peak`` targets by hand on its first build): 107.55 mW typical,
133.79 mW fast, worst current 73.9% of the bar (VDD Metal1 between the ring
and the core's west edge at y 774.90 um) and 71.8% on VSS, drop at 1.25 times
1.02% (VDD) and 0.89% (VSS). The hot segment of run 27 has no counterpart:
the channel and its cells moved.

Run 29, the ECO and sign-off
----------------------------

Run 29's checkout was moved to ``edf3246`` after detailed routing. Those
commits change the ECO script, ``flow/config.mk``'s ECO settings and, in
``flow/pdn.tcl``, a comment and a strap width read only by grid trials, so
the file's date was set back to keep the floorplan's grid and every stage
after it; the ECO, the GDS, the sign-off run and the own checks then ran at
``edf3246`` (``FLOW_THREADS=8 SIGNOFF_RECORD=--record make signoff``). Run 30,
a clean checkout of ``576d59f`` at 8 threads, gave the same routed database
(sha1 ``0ec6434d``) and was stopped before its ECO.

The ECO ended after one slew round, which sized ``u_core/place9061``
(``sg13g2_buf_2`` to ``sg13g2_buf_16``) ahead of the NOR into ``A_MEN``, and
put ``reset_hold_0`` and ``reset_hold_1`` ahead of the two reset
synchronizers. Sign-off::

    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed
    SIGNOFF PASS meilen_bd: 29 passed; not applicable: lock, frozen, levels, faults, record

with setup +0.197 ns (func, slow), +0.218 ns (mbist), +5.14 ns (scan
shift), hold +0.046 ns (func, fast) and +0.038 ns (scan shift, fast), power
88.29 mW, IR drop 0.67%, clock slew 48 ps, port skew 0.88 ns, 54,057 placed
cells, 54.75% utilization, DRC 0 and LVS clean. The own clock-tree check read
3.330 ns of insertion and 0.468 ns of skew at the slow corner over 4,744
sinks, with the one known unloaded buffer, and the current density at 1.25
times the workload's currents 55.5% (VDD) and 53.5% (VSS), with the drop
0.83% and 0.73%.

Its own checks then passed, 13 of 13, ``make peak`` among them:

.. list-table::
   :header-rows: 1

   * - Figure (run 29)
     - Typical
     - Fast
   * - Power over the saturated interval
     - 107.54 mW (1.218 times the workload's 88.29 mW)
     - 133.78 mW
   * - Clock, registers, logic, SRAMs, pads
     - 36.14, 32.69, 13.16, 6.87, 18.68 mW
     - 45.39, 39.38, 16.05, 9.51, 23.45 mW
   * - IR drop at that power (bar 1.6%)
     - 0.79% (9.5 mV)
     - 0.81% (10.8 mV)
   * - IR drop at 1.25 times (bar 2%)
     -
     - 1.02% VDD, 0.89% VSS
   * - Worst current at 1.25 times (bar 100%)
     -
     - 73.9%, VDD Metal1 at 346.26,774.90 (VSS 71.8%)

::

    worst strap: 73.9% of the bar on Metal1 at 346.26,774.90 to 360.50,774.90, 0.44 um wide
    VDD drop at 1.25 times the current: 13.43 mV (1.02%)
    worst strap: 71.8% of the bar on Metal1 at 352.67,778.68 to 360.32,778.68, 0.44 um wide
    VSS drop at 1.25 times the current: 11.74 mV (0.89%)
    CURRENT DENSITY PASSED
    PEAK POWER PASSED

The same figures came from the peak targets run by hand on run 29's layout
before the ECO changes (107.55 mW, 133.79 mW, 73.9%). The worst items are now
the Metal1 rails' ends between the core ring and the core's west edge at the
correlator, as in releases 2.0 and 3.0. The pictures
``runs/meilen_bd_peak_fast_current_VDD.png`` and ``_VSS.png`` show the
currents, and ``runs/meilen_bd_peak_fast_ir_VDD.png`` and ``_VSS.png`` the
drop, at 1.25 times the fast sustained power.

Release run of release 1.1
--------------------------

``signoff run signoff/meilen_bd.toml -j 4 --release`` on run 29's build, in a
second checkout at ``22be083`` (which holds the record rows that run 29
wrote), from 18:40 to 19:16 UTC, ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS meilen_bd: 30 passed; not applicable: lock, frozen, levels, faults

Run 31, release 1.1 from one clean checkout
-------------------------------------------

Run 31 is one ``make signoff`` in a clean checkout of ``71760b0`` with
``build/`` linked to an empty folder, ``FLOW_THREADS=8 SIGNOFF_THREADS=8
SIGNOFF_RECORD=--record``, from 20:25 to 22:36 UTC (47 min to the routed
database, 2 h 11 min in all). Its routed database is run 29's (sha1
``0ec6434d``), its ECO ended after one round at the same slack (+0.197 ns
slow setup, +0.046 ns fast hold), and sign-off gave::

    SIGNOFF PASS meilen_bd: 29 passed; not applicable: lock, frozen, levels, faults, record

with the record rows of release 1.1 the same as run 29's, byte for byte. Its
own checks passed 13 of 13 with run 29's figures: clock tree 3.330 ns and
0.468 ns at the slow corner over 4,744 sinks, current density at the workload
55.5% and 53.5%, and ``make peak`` 107.54 mW typical, 133.78 mW fast, 73.9%
(VDD) and 71.8% (VSS) of the bar with a drop of 1.02% and 0.89% at 1.25
times. Its drop and current pictures equal the committed ones pixel for
pixel (ImageMagick ``compare -metric AE`` gave 0).

``signoff run signoff/meilen_bd.toml -j 4 --release --out
build/signoff/release_1_1`` on run 31's build, in a second checkout at
``44bb500``, from 22:36 to 23:06 UTC, ended::

    SIGNOFF PASS meilen_bd: 30 passed; not applicable: lock, frozen, levels, faults

Release 1.1 is therefore commit ``71760b0`` with the layout of run 31, the
same layout as run 29's.

Release 1.2 on the new layout
-----------------------------

``make eco-signoff`` on run 29's build first stopped in the ECO
(``eco/skip_empty.tcl``)::

    eco antenna violations: 1
    [WARNING DPL-0005] Overlap check failed (1).
    [ERROR DPL-0033] detailed placement checks failed.

On the new layout the ECO took its register onto scan chain 2 and needed six
antenna diodes (one on release 1.1's first layout). The router also moved the
wire of chain 2's output net ``net8559`` over the antenna rule, and the ECO's
rounds checked only the nets that it had edited. A copy of the script that
stopped before the placement check showed ``eco_skip_empty_antenna_0`` over
``FILLER_eco_173_1918``: the filler placement had kept the cells it read at
its last run and filled sites that the diode had taken since. ``fba239e``
makes the rounds take every net that ``check_antennas`` names and removes fill
wholly under a new cell (a trial then stopped on a fill_4 partly under the same
diode); ``9815a2f`` runs ``check_placement``, which reads the database again,
before the last filler placement. A trial of that script on run 29's final
database, at 6 threads, ended with 7 diodes, no antenna or router violation
and no fill under a new cell.

Release 1.2 on run 31's layout
------------------------------

``make eco-signoff`` in run 31's checkout at ``71760b0``
(``FLOW_THREADS=6 SIGNOFF_THREADS=7 SIGNOFF_RECORD=--record``, started
beside release 1.1's own checks) found release 1.1's stages up to date and
ran the ECO clean (7 antenna diodes, no antenna or router violation, no fill
under a new cell). Its sign-off failed one check::

    FAIL  electrical   19 of 28 items passed
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_core/u_regs/place9825/X 9 (at most 8)

with the same pin in every mode and corner. The register had taken the reset
net of its neighbour ``rd_data[5]``, whose buffer already drove 8 loads; on
release 1.1's first layout the neighbour's reset copy had room. ``44bb500``
gives the register the nearest copy of that reset with fewer than 8 loads,
as the scan enable already did, and lets every new load join only a copy
under the limit. The own checks of that attempt were stopped.

The checkout was moved to ``44bb500`` and ``make eco-signoff`` run again
(``FLOW_THREADS=6 SIGNOFF_THREADS=8 SIGNOFF_RECORD=--record``, 22:37 to
00:20 UTC). The ECO took ``u_core/u_regs/net9238`` for the reset, put the
register on scan chain 2 (636 flip-flops), added 12 logic cells, one repair
buffer and 7 antenna diodes, and ended with no antenna or router violation.
Sign-off::

    PASS  electrical   28 of 28 items passed
    PASS  frozen       6 of 6 items passed
    SIGNOFF PASS meilen_bd-skip_empty: 30 passed; not applicable: lock, levels, faults, record

with 13 cells added, none moved, removed or resized, and 70 nets rerouted;
setup +0.157 ns (func, slow), +0.232 ns (mbist, slow), +5.14 ns (scan shift),
hold +0.047 ns (func, fast) and +0.038 ns (scan shift, fast), power 88.30 mW,
IR drop 0.67%, clock slew 48 ps, port skew 0.88 ns, 54,077 placed cells and
54.76% utilization, DRC 0 and LVS clean, mutants 28 of 30 and 18 of 20,
coverage 99.3% of lines and 98.8% of branches. The worst setup path is
release 1.1's, ``u_core/u_mbist/state_q[0]`` to ``u_core/u_est/record[31]``,
40 ps worse than on release 1.1: the ``sg13g2_nand3b_1`` ahead of the
endpoint drives 115.4 fF against 112.0 fF after the ECO's detailed route,
and its delay grows from 1.879 ns to 1.914 ns. The worst paths through the
new cells have +0.413 ns of setup and +0.276 ns of hold (``make
eco-paths``).

Its own checks passed, 15 of 15: clock tree 3.329 ns and 0.469 ns at the
slow corner over 4,745 sinks, current density at the workload 55.5% (VDD)
and 53.5% (VSS), latency 7 core cycles, and ``make eco-peak``:

.. list-table::
   :header-rows: 1

   * - Figure (run 31, release 1.2)
     - Typical
     - Fast
   * - Power over the saturated interval
     - 107.55 mW (1.218 times the workload's 88.30 mW)
     - 133.79 mW
   * - IR drop at that power
     - 0.79% (9.51 mV)
     - 0.81% (10.75 mV)
   * - IR drop at 1.25 times (bar 2%)
     -
     - 1.02% VDD, 0.89% VSS
   * - Worst current at 1.25 times (bar 100%)
     -
     - 73.9%, VDD Metal1 at 346.26,774.90 (VSS 71.8%)

The ECO's 13 cells add 0.01 mW at the sustained power and leave the worst
items where release 1.1 has them. The pictures in ``runs/skip_empty/`` come
from this build: the new cells and the pins that they join
(``meilen_bd_skip_empty_region_0.png`` to ``_7.png``, ``make eco-image``),
and the drop and current at the workload and, as
``meilen_bd_peak_fast_*.png``, at 1.25 times the fast sustained power.
Since run 32 the drop and current maps in ``runs/skip_empty/`` and
``runs/`` are that run's, which differ only along the core ring
(runs/top_metal2_ring.rst).

``signoff run signoff/meilen_bd_skip_empty.toml -j 4 --release --out
build/signoff/release_1_2`` on that build, in the second checkout at
``50649d6`` (which holds the record rows that the sign-off run wrote), from
23:56 to 00:31 UTC, ended::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS meilen_bd-skip_empty: 31 passed; not applicable: lock, levels, faults

Release 1.2 is therefore commit ``44bb500`` with the ECO layout of run 31.
Since run 32 releases 1.1 and 1.2 are commit ``9bd1dbe`` with that run's
layouts, with the core ring's TopMetal2 sides 5.0 um apart
(:doc:`top_metal2_ring`).
