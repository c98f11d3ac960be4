Sign-off closure runs
=====================

Three more whole runs of ``signoff run signoff/meilen_bd.toml -j 8`` were
made after the fourth run of :doc:`signoff_first`. Each started from a new
layout built by the committed flow, and each took its fixes from the misses
of the run before. Run 7 read the layout of the post-route ECO stage
(``make eco``) on the floorplan of run 6.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Passed
     - Failed
   * - 5
     - rising-edge ``spi_miso``, rows 2 um off the SRAMs, capture registers
       at the pins, scan hold chains, 17-row channels
     - 24
     - slack, clocks, electrical, drc (2 markers), record
   * - 6
     - 18-row channels, SPI tree balanced in scan shift, longer scan hold
       chains
     - 25
     - slack, electrical, record
   * - 7
     - run 6 after the ECO stage
     - see below
     - see below

Run 4's misses and their fixes
------------------------------

``spi_miso`` had missed its output budget by 1.68 ns, because the register
launched on the falling edge and left 5 ns of the half period for the 30 mA
pad into 5 pF. The pin now comes straight from the rising-edge shift
register, which gives it 30 ns, and its output setup slack became 4.8 ns.

All DRC markers but two density windows, and the three LVS faults, lay on
the SRAM pin edges, where rows ran up to the macro. Rows now stop 2 um short
of every macro. Run 5 was clean of them but for two NW.b1 markers::

   fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (792.08, 1771.65) in meilen_bd, (792.08, 2384.01) in meilen_bd

Both lay 1 um above an MX pin edge. The SRAM's NWell reaches 0.225 um past
its pin edge, and with 17-row channels the row in front of two MX macros was
an MX row, whose NWell sits at its bottom. With 18-row channels every MX
macro stands on an even row, and the row in front of it is R0. Run 6 had no
DRC marker and a clean LVS.

The scan shift hold and removal misses (-2.33 ns) came from tester pins that
are timed against the clk pad's edge with no minimum delay. The scan hold
step after the tree (``flow/scan_hold.tcl``) now puts a delay chain behind
each failing tester pad, 106 cells on 21 pins in run 6. Run 5 still missed
by 0.09 ns at the fast corner on ``scan_en``, so the chain margin went from
0.15 to 0.3 ns.

Run 5 failed the scan shift port skew::

   fail port_skew/scan_shift/slow_1p08V_125C/scan_clk: 1.3077 ns (at most 1.2), u_core/u_spi/shift_q[17]$_DFF_PN0_/CLK at 1.669, mean 2.977; 51 of 4946 port registers over

The SPI domain's test mux hangs on the trunk well ahead of the core
registers' taps. The scan hold step now delays a side domain that arrives
over 0.9 ns early, and put two delay cells ahead of the SPI mux (mean 2.22 to
3.42 ns against 3.16). Run 6 passed with a port skew of 0.80 ns.

Setup and the post-route ECO
----------------------------

With the capture registers held at the SRAM pins, the read paths of the
sample history reach the estimator over longer wires. Runs 5 and 6 missed
setup on nets that detailed routing took around the SRAMs, far longer than
global routing had planned::

   fail setup/func/slow_1p08V_125C: -1.2055 ns (at least 0), u_core/u_shist/assembly_q[55]$_DFFE_PN0P_/Q to u_core/u_est/word_sum_q[33]$_DFF_PN0_/D; 87 of 10770 endpoints miss, by 64.41 ns in all

In run 5 the 51 failing endpoints all started at one register,
``u_shist/assembly_q[64]``, whose output net carried 404 fF. The ECO stage
(``flow/eco.tcl``) extracts the routed layout as sign-off does, repairs
capacitance, setup and hold against it, and routes the changed nets again.
Its extraction read run 6's worst setup slack exactly as sign-off did.

.. list-table::
   :header-rows: 1

   * - Figure, run 6 layout
     - Before the ECO
     - After the ECO
   * - Setup slack, func, slow (ns)
     - -1.205
     - -0.125
   * - Failing setup endpoints
     - 87
     - 26
   * - Pins over their capacitance limit
     - 3
     - 0
   * - Router violations
     - 0
     - 0

The first ECO took one delay cell out of the scan hold chain of
``smp_i[2]``, which the func repair saw as a spare buffer, and scan shift
hold then missed by 0.13 ns at the fast corner on that pin. The ECO now marks
the scan hold and report hold cells dont_touch.
