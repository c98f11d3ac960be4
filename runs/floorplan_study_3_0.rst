Floorplan study for release 3.0
===============================

Release 3.0 must fit a die of at most 4,650,000 um\ :sup:`2` with the whole
pad ring. The west side's 22 pads and the north side's 14 set a window of
1,760 to 1,937 um in width and 2,400 to 2,642 um in height. Three outlines in
that window were taken through placement, the tree and global routing in the
flow variant ``low_power_compact`` (``COMPACT_OUTLINE`` a, b and c, commit
``a8c454a``, 4 threads each, one checkout each), with release 2.0's sources,
gates and tree settings. No spare cells were placed in these runs. The power
estimate is ``make power-estimate`` on each tree database with release 1.2's
workload activity and the gate duties of release 2.0's trials.

Every outline keeps release 2.0's macro stack: seven macros in R0 or MX, 40 um
from the west core edge, pin edges facing shared channels of 18 rows. A
rotated macro would turn its Metal4 supply pins parallel to the Metal5 straps,
and the stack is 784.48 um wide against cores of 1,060 to 1,196 um, so no two
macros fit side by side. What changes is the aspect, and with it the width of
the east column beside the stack, the height of the field below it and the
shape of the correlator region.

.. list-table::
   :header-rows: 1

   * - Figure
     - a (tall)
     - b (middle)
     - c (wide)
   * - Die
     - 1,780 x 2,612 um
     - 1,852 x 2,510 um
     - 1,916 x 2,426 um
   * - Die area
     - 4,649,360 um\ :sup:`2`
     - 4,648,520 um\ :sup:`2`
     - 4,648,216 um\ :sup:`2`
   * - Core, aspect
     - 1,059.84 x 1,886.22 um, 1.780
     - 1,131.84 x 1,784.16 um, 1.576
     - 1,195.68 x 1,697.22 um, 1.419
   * - East column
     - 235.04 um
     - 307.04 um
     - 370.88 um
   * - Field below the stack
     - 767 um
     - 665 um
     - 578 um
   * - Correlator region
     - 560.16 x 718.20 um
     - 640.32 x 650.16 um
     - 740.16 x 559.44 um
   * - Utilization, placed
     - 64.1%
     - 63.5%
     - 63.1%
   * - Placer's routing overflow
     - 566.1 (13.27% of tiles)
     - 461.5 (13.36%)
     - 411.4 (13.55%)
   * - Worst slack after the tree, setup and hold
     - +0.27 ns, +0.05 ns
     - -1.33 ns, -1.66 ns (one path, see below)
     - +0.30 ns, +0.07 ns
   * - Insertion and skew after the tree (estimate)
     - 3.068 ns, 0.384 ns
     - 3.093 ns, 0.410 ns
     - 3.059 ns, 0.390 ns
   * - Global route
     - failed, overflow 40 (Metal3 9, Metal4 3, Metal5 28)
     - overflow 0, then ``GRT-0232`` after repair (4 gcells)
     - overflow 0, 0 after repair
   * - Wire length at global route
     - 3,237,847 um
     - 3,019,370 um
     - 2,844,151 um
   * - Worst setup slack at global route
     - not reached
     - not reached
     - -0.735 ns before repair, +0.282 ns after
   * - Power estimate on the tree database
     - 61.83 mW
     - not run
     - 60.81 mW

Release 2.0 had 2,845,425 um of wire at global route and -0.079 ns after the
repair there.

Outline a
---------

The router's congestion report puts all 34 overflowing gcells at the east
edge of the stack, at the mouths of the sample history channels
(x 1,120 to 1,170 um, y 1,555 to 1,605 um). Their nets are the history read
data (``window_data``, ``shist_din``) and the capture registers, which leave
the channels eastward into an estimator squeezed into a 235 um column and the
field below. The column is too narrow for the estimator, which takes 17,265
cells, so most of it sits under the stack and its history buses turn the
corner at the channel mouths.

.. image:: compact/study_outline_a.png
   :height: 420

Outline b
---------

The first global route had no overflow, but the repair after it added 361
buffers over about 15 minutes, and the incremental route then stopped with
``[ERROR GRT-0232] Routing congestion too high`` at four gcells, again at the
mouth of the sample history channel east of ``u_shist1``. The failing setup and
hold figures after the tree are one flow artefact: the scan chain script gave
chain 7 both the SPI tail and the report tail, so a lockup latch clocked by
``spi_clk`` fed ``u_rpt_tx/data_q[0]/SCD``. Functional constraints leave
``scan_en`` free in the flow and time that link between unrelated clocks.
Sign-off holds ``scan_en`` low in functional mode and never sees it. The scan
chain script now gives each chain one small domain at most.

.. image:: compact/study_outline_b.png
   :height: 420

Outline c
---------

Outline c routed with no overflow before and after repair, with the shortest
wire of the three (equal to release 2.0's) and positive setup slack after the
repair at global route. The wider east column holds the estimator beside the
histories, and the field below the stack holds the correlator, CFAR, energy
and peak resolver in a 578 um band. The sample FIFO's write side follows the
west pads, which now cover the whole side, up the west column.

.. image:: compact/study_outline_c.png
   :height: 420

Choice
------

Outline c is release 3.0's. It is the only one that routed globally, it has
the lowest power estimate, and its core aspect of 1.42 lies inside the window.
The pictures come from ``flow/unit_image.py`` on each run's global route
database (b from its tree database, since its route stopped), with the
router's overflowing gcells drawn in red where it wrote a report.

Changes after the study
-----------------------

Outline c kept its die and pads. Its core went from 449 to 450 rows, since 449
put the four MX macros on odd rows, each facing an MX row whose NWell stood
1.7 um from the SRAM's (four NW.b1 markers in the first full build). The
sample history channel went from 18 to 24 rows after the builds of runs 21
and 22 overflowed there at global route, once spare cells and the wider hold
margins were in (release record). Spare cells stay out of the stack's extent.
