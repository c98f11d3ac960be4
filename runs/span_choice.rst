Correlator span
===============

SPAN sets the correlator's length (48 to 80 symbols, planned 64) and with it
the size of the delay line, the adder trees, the energy sums and the
estimator's window arithmetic. It was chosen to bring the standard-cell count
after placement nearest the planned 32,000 instances.

Each variant was taken through synthesis, floorplan (with scan flops) and
placement with setup repair in the outline from synthesis (core 1,259.04 by
2,139.48 um), with the RTL as of commit 085d8b7 and only the default of SPAN
changed. Counts are from ``flow/report_size.tcl`` on ``3_place.odb`` and leave
out pads, macros and fill. WNS is the placement repair's final figure in func
at the slow corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - SPAN
     - Standard cells
     - Cell area (um2)
     - Scan flops
     - WNS (ns)
   * - 48
     - 48,358
     - 695,055
     - 4,947
     - +0.011
   * - 64
     - 52,198
     - 760,308
     - 5,431
     - 0.00
   * - 80
     - 56,014
     - 824,398
     - 5,937
     - +0.013

Every span lies well above the plan's estimate, which took 27,000 logic
cells of 10 to 12 um2. The estimator alone has about 12,000 cells and the
correlator's carry-save trees about 13,000, and repair at placement adds
about 4,000. SPAN = 48 comes nearest and is chosen. It costs 1.25 dB of
correlation gain against SPAN = 64 (10 log10(64/48)), which the threshold
register absorbs. The count stays under the ceiling of 64,000 in the limits.

With SPAN = 48 the outline was taken again for 53% after the tree and repair
(the specification, section Size): core 1,227.84 by 2,086.56 um, die 1,948 by
2,812 um. The CI flow placed it at 50.9% with a WNS of +0.002 ns in func at
the slow corner (``make ci-flow``, 5 min 46 s on 4 threads, early sign-off
PARTIAL with lock, sdc, constrained and exceptions passing)::

   core 1227.84 x 2086.56 um, aspect 1.699, cells 48383 (695440 um2), macros 7 (607602 um2), utilization 50.9%
   FLOORPLAN CHECK PASSED

The reset value of ALPHA moved from 32 to 43 with it, which keeps alpha SPAN
near 2,048. The crossing probability on noise, (1 - alpha / 256) to the power
SPAN - 1 (specification, section Correlation, energy and threshold), is
2.2 x 10\ :sup:`-4` at 32 and SPAN = 64 and 1.8 x 10\ :sup:`-4` at 43 and
SPAN = 48.
