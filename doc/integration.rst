Integration
===========

meilen-bd is a flat die of 1,948 by 2,812 um in IHP SG13G2, with a ring of 57
pads (37 signal pads and 20 supply pads) and a core of 1,227.84 by 2,086.56 um
that holds the logic and seven SRAM macros. The core runs at 1.2 V and the
pads at 3.3 V. This document gives what a package, a board and a tester must
provide and what they can expect at the pins. Pin functions, registers and the
descriptor format are given in the interface document.

Pinout and pad ring
-------------------

Each side is a row of 80 um wide pad cells, 180 um deep, between corner cells
placed 140 um in from the die edge. Each pad has a 70 um square bond pad
(``bondpad_70x70``) in the band between the seal ring and the pad cell.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads
     - Placement
   * - West
     - 22
     - 85 um pitch, packed from the south corner, so the group ends near
       y = 2,190 um
   * - East
     - 14
     - Spread evenly between the corners, about 155 um pitch
   * - North
     - 14
     - Spread evenly between the corners, about 93 um pitch
   * - South
     - 7
     - Four core supply pads in the western half, the pad supply pair in the
       eastern half, ``clk`` in the last site before the east corner

Pads are counted from the south on the west and east sides and from the west
on the north and south sides.

.. list-table::
   :header-rows: 1

   * - Side
     - Order
     - Pad cell
     - Signal
     - Direction
     - Drive
   * - West
     - 1, 2
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - VDD, VSS
     - supply
     - core, 1.2 V
   * - West
     - 3 to 10
     - ``sg13g2_IOPadIn``
     - ``smp_q[0]`` to ``smp_q[7]``
     - in
     -
   * - West
     - 11
     - ``sg13g2_IOPadIn``
     - ``smp_valid``
     - in
     -
   * - West
     - 12
     - ``sg13g2_IOPadIn``
     - ``smp_clk``
     - in
     -
   * - West
     - 13 to 20
     - ``sg13g2_IOPadIn``
     - ``smp_i[0]`` to ``smp_i[7]``
     - in
     -
   * - West
     - 21, 22
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - IOVDD, IOVSS
     - supply
     - pads, 3.3 V
   * - East
     - 1, 2
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - VDD, VSS
     - supply
     - core, 1.2 V
   * - East
     - 3, 4
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - IOVDD, IOVSS
     - supply
     - pads, 3.3 V
   * - East
     - 5 to 8
     - ``sg13g2_IOPadOut30mA``
     - ``rpt_data[0]`` to ``rpt_data[3]``
     - out
     - 30 mA
   * - East
     - 9
     - ``sg13g2_IOPadOut30mA``
     - ``rpt_valid``
     - out
     - 30 mA
   * - East
     - 10
     - ``sg13g2_IOPadOut30mA``
     - ``rpt_clk``
     - out
     - 30 mA
   * - East
     - 11 to 14
     - ``sg13g2_IOPadOut30mA``
     - ``rpt_data[4]`` to ``rpt_data[7]``
     - out
     - 30 mA
   * - North
     - 1, 2
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - VDD, VSS
     - supply
     - core, 1.2 V
   * - North
     - 3, 4, 5
     - ``sg13g2_IOPadIn``
     - ``rst_n``, ``test_mode``, ``scan_en``
     - in
     -
   * - North
     - 6, 7
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - IOVDD, IOVSS
     - supply
     - pads, 3.3 V
   * - North
     - 8, 9
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - VDD, VSS
     - supply
     - core, 1.2 V
   * - North
     - 10
     - ``sg13g2_IOPadOut16mA``
     - ``irq``
     - out
     - 16 mA
   * - North
     - 11, 12, 13
     - ``sg13g2_IOPadIn``
     - ``spi_cs_n``, ``spi_sck``, ``spi_mosi``
     - in
     -
   * - North
     - 14
     - ``sg13g2_IOPadOut30mA``
     - ``spi_miso``
     - out
     - 30 mA
   * - South
     - 1 to 4
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, twice
     - VDD, VSS, VDD, VSS
     - supply
     - core, 1.2 V
   * - South
     - 5, 6
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - IOVDD, IOVSS
     - supply
     - pads, 3.3 V
   * - South
     - 7
     - ``sg13g2_IOPadIn``
     - ``clk``
     - in
     -

Every rail has its own pads on every side. VDD and VSS have six pads each, and
IOVDD and IOVSS four each. Output pads have no tri-state, so every output is
driven whenever the pad supplies are up.

The pin list with coordinates is the file ``doc/meilen_bd_pins.csv``, written
by ``make pin-list`` from the final layout, with the generator named in its
first line. It gives every pad's side, order, instance, cell, signal,
direction, drive and supplies, and the centre of its bond pad in um. The same
target checks the layout against the pin table of the specification.

Clocks
------

Three clocks come from the board. They are asynchronous to each other and need
no phase relation.

.. list-table::
   :header-rows: 1

   * - Pin
     - SDC clock
     - Frequency
     - Period (ns)
     - Modes
   * - ``clk``
     - ``core_clk``
     - 137.5 MHz
     - 7.272
     - func, mbist
   * - ``clk``
     - ``scan_clk``
     - 25 MHz at most
     - 40.0
     - scan_shift
   * - ``smp_clk``
     - ``smp_clk``
     - 100 MHz
     - 10.0
     - func, mbist
   * - ``spi_sck``
     - ``spi_clk``
     - 20 MHz at most, in frames only
     - 50.0
     - func, mbist
   * - ``rpt_clk`` (output)
     - ``rpt_clk``
     - 68.75 MHz, ``clk`` divided by 2
     - 14.544
     - func, mbist

The constraints set no waveform, so every clock is timed at a 50% duty cycle.
All functional registers use the rising edge. The duty cycle therefore enters
only the pulse-width checks and, in scan shift, the lockup latches, which are
open while the clock is low. A duty cycle other than 50% has not been timed.

No jitter term is set apart. Every clock carries a setup uncertainty of
0.2 ns and a hold uncertainty of 0.05 ns, and cells and nets are derated by
5% early and late. Period jitter of a board clock must fit inside the 0.2 ns.
Every input, clocks included, is timed with a transition of 1.0 ns at its pin.

Skew between a forwarded clock and its data on the board is part of the port
delays below, not of the clock. Inside the die, the core clock tree was built
for an insertion delay of 3.5 ns and a skew of 0.6 ns. On release 1.1's final layout
(run 31), with sign-off's parasitics, the insertion delay from the ``clk``
pin is 3.330 ns and the skew 0.468 ns at the slow corner. Sign-off's mean
arrival of the core clock at its registers is 3.02 ns (slow), 1.90 ns
(typical) and 1.30 ns (fast).

Reset
-----

``rst_n`` is asserted asynchronously and released through two-flip-flop
synchronizers, one on ``clk`` and one on ``smp_clk``. The SPI port has no
synchronizer, because ``spi_sck`` runs only in frames. The pin is bounded by
a maximum delay of 10 ns to the synchronizers and the SPI holding registers
and has no hold check, so its release needs no relation to any clock edge.

.. list-table::
   :header-rows: 1

   * - Rule
     - Value
   * - ``rst_n`` low, with ``clk`` running
     - at least 50 ns
   * - ``test_mode`` and ``scan_en`` before ``rst_n`` rises
     - low
   * - ``rpt_valid``, ``rpt_clk`` while ``rst_n`` is low
     - low, divider held
   * - ``rpt_clk`` running after ``rst_n`` rises
     - within 4 core clock cycles
   * - Samples lost after ``rst_n`` rises
     - at most those at the first three rising ``smp_clk`` edges
   * - First rising ``spi_sck`` edge of a frame after ``rst_n`` rises
     - at least 100 ns later
   * - SPI frame whose first rising ``spi_sck`` edge precedes the release
     - ignored

Power-up therefore follows this order. The supplies come up with ``rst_n``,
``test_mode`` and ``scan_en`` low, ``clk`` is started, ``rst_n`` is held low
for at least 50 ns with ``clk`` running, and then released. ``smp_clk`` must run
before samples are sent. The first rising ``spi_sck`` edge of a frame may come
100 ns after the release.

In test mode the synchronizers are bypassed and ``rst_n`` drives the
flip-flops' asynchronous resets directly, so it must be held high while the
chains shift. Scan shift leaves every flip-flop in an arbitrary state, and a
functional reset with ``test_mode`` low must follow it.

Board load
----------

Every output was timed into 5 pF (``set_load`` in the constraints, and the
board load of the sign-off limits). That load lies above the output pads'
``max_capacitance`` in their Liberty at the slow and typical corners, but
inside the load range of their delay tables. The delays at 5 pF are therefore
read from the tables, not extrapolated.

.. list-table::
   :header-rows: 1

   * - Pad cell
     - Pins
     - max_capacitance slow / typical / fast (pF)
     - Delay tables up to (pF)
   * - ``sg13g2_IOPadOut30mA``
     - ``rpt_data[7:0]``, ``rpt_valid``, ``rpt_clk``, ``spi_miso``
     - 2.63 / 4.53 / 9.69
     - 30
   * - ``sg13g2_IOPadOut16mA``
     - ``irq``
     - 2.10 / 4.21 / 6.50
     - 15

Sign-off lists the pads' outside pins as pins whose limit no cell meets, and
holds them to the range of their tables instead of ``max_capacitance``. A
board load above 5 pF has not been timed. Each input pad presents about
0.22 pF at the typical corner.

Pin timing
----------

Port delays are given against the clock named in the table, at its pin. An
input delay is the time after the clock's rising edge at which the board may
change the input (min) and by which it must be stable (max). An output delay
is the time that the board and the receiver take before the next rising edge
(max) and the hold that they need after it (min).

.. list-table::
   :header-rows: 1

   * - Mode
     - Pins
     - Reference
     - Input or output delay (ns)
     - At the pins
   * - func, mbist
     - ``smp_i[7:0]``, ``smp_q[7:0]``, ``smp_valid``
     - rising ``smp_clk``
     - input, 1.0 to 4.5
     - stable from 4.5 ns after one edge to 1.0 ns after the next, so
       5.5 ns setup and 1.0 ns hold
   * - func, mbist
     - ``rpt_data[7:0]``, ``rpt_valid``
     - rising ``rpt_clk``
     - output, 0.0 to 6.5
     - valid at most 8.0 ns after a rising edge and held until the next one
   * - func, mbist
     - ``spi_mosi``, ``spi_cs_n``
     - rising ``spi_sck``
     - input, 0.0 to 30.0
     - stable 20 ns before the rising edge that samples them, no hold
   * - func, mbist
     - ``spi_miso``
     - rising ``spi_sck``
     - output, 0.0 to 20.0
     - valid at most 30 ns after a rising edge and held until the next one
   * - func, mbist
     - ``rst_n``
     - none
     - maximum delay 10.0 from the pin
     - asynchronous
   * - func, mbist
     - ``irq``
     - none
     - maximum delay 10.0 to the pin
     - asynchronous level
   * - scan_shift
     - ``smp_i[7:0]``, ``smp_q[7:0]``, ``smp_valid``, ``scan_en``,
       ``rst_n``, ``spi_mosi``, ``spi_cs_n``
     - rising ``clk``
     - input, 0.0 to 10.0
     - stable from 10 ns after one edge to the next edge
   * - scan_shift
     - ``rpt_data[7:0]``, ``rpt_valid``, ``spi_miso``, ``irq``
     - rising ``clk``
     - output, 0.0 to 10.0
     - valid at most 30 ns after a rising edge and held until the next one

In func and mbist, ``test_mode`` and ``scan_en`` are held low by case analysis
and are static pins. The report bus is launched by the same divided clock that
leaves on ``rpt_clk``, so data and clock share one launch edge at the pins.
The 6.5 ns of the report budget cover the receiver's setup and the board skew
between ``rpt_clk`` and the data lines. A receiver or tester that strobes on
the falling edge of ``rpt_clk``, 7.27 ns after the rising edge, comes before
the 8.0 ns that the timing guarantees. In scan shift the ``rpt_clk`` pin
carries ``clk``, and the sample and SPI clock pins are not used, since the
test clock muxes select ``clk``.

In release 1.1's sign-off (run 31) every port path met its timing in every mode and corner, with a port skew of 0.88 ns in scan shift against 1.2 ns.

Power and supply grid
---------------------

Power is computed by sign-off on the final netlist with extracted parasitics,
at the typical corner (1.2 V, 25 C) in func, over the testbench run
``workload`` from reset to the end of the drain. That run sends full-scale
samples over six slots of 1,024 samples at alpha 4, GAP 1 and GUARD 0, which
keeps the estimator and the report bus saturated, and it is idle before and
after its stream. The peak load is sustained 100 Msps: the same run over its
saturated interval (16,777 to 78,225 ns), in which every ``smp_clk`` edge
carries a valid sample.

The IR drop and current density bars use the power at sustained 100 Msps at
the fast corner, the highest of the cases measured: the static drop on each
rail must stay under 2% of the supply, and the current in every strap, via
stack and pad connection under 70% of the DC limit of the technology LEF, both
at 1.25 times that power (``make peak``, ``make eco-peak``, ``make
lp-peak-fast``, ``make cp-peak``). Sign-off's own ``ir`` check judges the drop
at the workload run's average power against 1.6% as well.

Release 1.1's figures come from run 32 (sign-off and ``make peak``), its
build of record with the core ring's TopMetal2 sides 5.0 um apart
(runs/top_metal2_ring.rst). Run 31, with the sides 3.0 um apart, gave the
same but for VDD at 1.25 times the fast sustained power: 73.9% of the bar and
13.43 mV of drop.



.. list-table::
   :header-rows: 1

   * - Case
     - Power
     - IR drop at that power
     - Worst current at 1.25 times, of the bar
   * - Workload, typical
     - 88.29 mW
     - 0.67% (8.0 mV)
     - 55.5% (VDD Metal1 rail)
   * - Sustained 100 Msps, typical
     - 107.54 mW
     - 0.79% (9.5 mV)
     - not run (the fast case bounds it)
   * - Sustained 100 Msps, fast
     - 133.78 mW
     - 0.81% (10.8 mV); at 1.25 times 1.02% (VDD), 0.89% (VSS)
     - 74.0% (VDD Metal1 between the ring and the core's west edge; VSS 71.8%)

Release 1.2's ECO on that layout (run 32) gives the same figures within
0.01 mW: 88.30 mW at the workload and 107.55 mW and 133.79 mW at sustained
100 Msps, with the same worst items, 74.0% (VDD) and 71.8% (VSS) of the bar
and a drop of 1.02% and 0.89% at 1.25 times. Release 1.1's
first layout, with vertical straps 75.6 um apart (run 14, rebuilt in run 27),
put a VSS Metal1 rail at 112.9% of the bar at its fast sustained 133.23 mW;
the straps now stand 54.57 um apart (specification, section Power grid;
record Releases 1.1 and 1.2 at sustained 100 Msps). On run 14's layout the
workload's average was also taken to the fast and slow corners (1.240 and
0.80 times the typical 87.8 mW, runs/power_corners.rst); on the present
layout it was not, since the fast sustained case is higher than both.

The maps of drop and of current against its bar at 1.25 times the fast
sustained power are ``runs/meilen_bd_peak_fast_ir_VDD.png``,
``runs/meilen_bd_peak_fast_ir_VSS.png``,
``runs/meilen_bd_peak_fast_current_VDD.png`` and
``runs/meilen_bd_peak_fast_current_VSS.png``. The pads' own current is not
part of the IR solution, and the split of the power between VDD and IOVDD was
not read.

Estimated figures
-----------------

Some figures rest on views that are not complete for every corner or every
purpose, and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - View it rests on
     - Effect
   * - Power, IR drop, current density
     - Activity from a simulation without cell delays, at every corner
     - Glitches are not counted. Sign-off's own power figure is the typical
       corner's over the whole workload run; the sustained rate is measured at
       the typical and fast corners
   * - SRAM timing at the fast corner (1.32 V, -40 C)
     - The kit's SRAM Liberty at 1.32 V and -55 C, since it has no -40 C view
     - Hold and setup of SRAM paths at the fast corner are read 15 C colder
       than the rest of the die
   * - SRAM read data load
     - The SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, a unit
       slip for the datasheet's 64 fF
     - The constraints set 64 fF on these pins
   * - Extraction and LVS around the SRAMs
     - The macros' abstract (LEF) and black-box treatment
     - Pins and the wiring to them are extracted and compared, nothing inside
       a macro. Their timing comes from Liberty only
   * - IR drop in the SRAMs
     - The macros' LEF supply pins
     - The grid is solved up to the macros' Metal4 supply pins, and the drop
       inside a macro is not part of it
   * - Output pad delays at 5 pF
     - The pads' Liberty delay tables
     - Read inside the tables' range, above the pads' ``max_capacitance``

The SRAM Liberty exists at three corners for both macros:
``RM_IHPSG13_1P_256x64_c2_bm_bist`` and ``RM_IHPSG13_1P_256x48_c2_bm_bist``
each have ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m55C``.

Scan
----

In scan shift every clock domain runs from ``clk`` through the test clock
muxes, and eight chains run from ``smp_i[k]`` to ``rpt_data[k]``. Chain k's
output reaches its report pad through a multiplexer that selects it while
``test_mode`` and ``scan_en`` are both high, and ``rpt_valid`` is low in that
state. A lockup latch (``sg13g2_dllrq_1``) is placed wherever a chain passes
from one clock tree to another. It is open while the launching clock is low.

.. list-table::
   :header-rows: 1

   * - Pin
     - Scan shift
     - Scan capture
     - Functional and BIST
   * - ``test_mode``
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 1
     - 0
     - 0
   * - ``rst_n``
     - 1
     - 1
     - per section Reset
   * - ``clk``
     - 25 MHz at most
     - 25 MHz at most
     - 137.5 MHz

Shift and capture are both timed on the 40 ns scan clock. No ATPG has been run
and no capture pattern exists, so only shift is part of the test procedure
below.

The chain figures below come from the gate-level scan shift test on the
final netlist of run 31, with 5,091 scan flip-flops and 10 lockup latches.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Flip-flops
     - Lockup latches
     - Shift cycles
   * - 0
     - ``smp_i[0]``
     - ``rpt_data[0]``
     - 635
     - 1
     - 635
   * - 1
     - ``smp_i[1]``
     - ``rpt_data[1]``
     - 637
     - 1
     - 637
   * - 2
     - ``smp_i[2]``
     - ``rpt_data[2]``
     - 635
     - 2
     - 635
   * - 3
     - ``smp_i[3]``
     - ``rpt_data[3]``
     - 639
     - 1
     - 639
   * - 4
     - ``smp_i[4]``
     - ``rpt_data[4]``
     - 640
     - 1
     - 640
   * - 5
     - ``smp_i[5]``
     - ``rpt_data[5]``
     - 634
     - 1
     - 634
   * - 6
     - ``smp_i[6]``
     - ``rpt_data[6]``
     - 636
     - 1
     - 636
   * - 7
     - ``smp_i[7]``
     - ``rpt_data[7]``
     - 635
     - 2
     - 635

In release 1.2 the ``CTRL.skip_empty`` register is a scan flip-flop stitched
into the chain of the register beside it: chain 2 on run 31's layout, which
then has 636 flip-flops and 636 shift cycles, with 5,092 scan flip-flops in
all. The other chains are unchanged.

The tester's inputs are timed against the ``clk`` pin with no minimum delay,
while the tree clocks the registers 1.3 to 3 ns later. Delay cells behind the
tester input pads cover that hold. Release 1.1's sign-off (run 31) met scan shift hold at every corner, with 0.038 ns at the fast corner, and the gate-level shift test passed on all eight chains.

Memory BIST
-----------

BIST runs March C- over each of the seven SRAM macros in turn at the core
clock, with ``test_mode`` and ``scan_en`` low. It is started and read back
over SPI with these registers.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Use
   * - 0x01
     - ``CTRL``
     - write 0x0001 (``bist_start``) to start, reads 0
   * - 0x06
     - ``STATUS``
     - bit 0 ``bist_busy``, bit 1 ``bist_done``, bit 2 ``bist_fail``
   * - 0x07
     - ``BIST_FAIL``
     - bit 0 ``u_cand0``, bit 1 ``u_cand1``, bit 2 ``u_chist_even``,
       bit 3 ``u_chist_odd``, bit 4 ``u_shist0``, bit 5 ``u_shist1``,
       bit 6 ``u_rfifo``, set for each macro that failed
   * - 0x08
     - ``IRQ_STATUS``
     - bit 2 ``bist_done``, cleared by writing 1
   * - 0x09
     - ``IRQ_ENABLE``
     - bit 2 lets ``bist_done`` raise ``irq``

A start waits for the descriptor being sent, if any, to end. While BIST runs,
``rpt_valid`` is low, samples are discarded and a second start is ignored.
BIST takes about 18,000 core cycles (10 accesses to each of 256 words of seven
macros) and always fewer than 20,000, which is 145.4 us at 137.5 MHz. On the
final netlist in simulation, ``irq`` rose 17,957 core cycles after the
request. When BIST ends, detection restarts as after a reset, and registers
and counters keep their values.

Test floor
----------

An SPI frame is 24 bits, most significant first, in mode 0 at up to 20 MHz,
with ``spi_cs_n`` high for at least 50 ns between frames. Bit 23 is 1 for a
write, bits 22:16 hold the address and bits 15:0 the data. A read returns its
register in the next frame, as the address in bits 22:16 and the data in bits
15:0 of ``spi_miso``. The frames below are written in hexadecimal.

Reset check
~~~~~~~~~~~

The chip is in functional mode with ``clk`` at 137.5 MHz, ``smp_clk`` at
100 MHz, ``smp_valid`` low, ``spi_cs_n`` high and ``spi_sck`` low.

1. Hold ``rst_n`` low for at least 50 ns. ``rpt_valid``, ``rpt_clk``,
   ``spi_miso`` and ``irq`` must be low.
2. Release ``rst_n``. ``rpt_clk`` must toggle at 68.75 MHz within four core
   clock cycles, and ``rpt_valid`` stays low while no sample is sent.
3. With the first rising ``spi_sck`` edge 100 ns or more after the release,
   send the frames 0x000000, 0x020000,
   0x030000, 0x040000, 0x050000 and 0x060000.

.. list-table::
   :header-rows: 1

   * - Frame sent
     - ``spi_miso`` in that frame
   * - 0x000000 (read ``ID``)
     - 0x000000, the first frame after reset
   * - 0x020000 (read ``ALPHA``)
     - 0x004D42
   * - 0x030000 (read ``GAP``)
     - 0x02002B
   * - 0x040000 (read ``GUARD``)
     - 0x030008
   * - 0x050000 (read ``SLOT_LEN``)
     - 0x040040
   * - 0x060000 (read ``STATUS``)
     - 0x050800
   * - any next frame
     - 0x060000

Scan shift
~~~~~~~~~~

1. Hold ``rst_n``, ``spi_cs_n``, ``test_mode`` and ``scan_en`` high, and
   ``smp_clk``, ``smp_valid``, ``smp_q[7:0]``, ``spi_sck`` and ``spi_mosi``
   low.
2. Run ``clk`` at 25 MHz or less. Change ``smp_i[7:0]`` between 5 and 10 ns
   after each rising edge, and strobe ``rpt_data[7:0]`` within the last
   10 ns before the next rising edge.
3. Shift a different pattern into each chain for at least twice the longest
   chain plus 64 cycles (1,312 cycles with the lengths above).

Each ``rpt_data[k]`` must repeat the bit applied to ``smp_i[k]`` exactly its
chain's shift cycles earlier, once that many cycles have passed, and
``rpt_valid`` must be low in every cycle. ``spi_miso`` and ``irq`` have no
defined value in scan shift and are not compared. A reset check with
``test_mode`` and ``scan_en`` low must follow.

BIST
~~~~

With the chip reset in functional mode and ``smp_valid`` low:

1. Send 0x890004 to enable ``IRQ_STATUS.bist_done`` on ``irq``.
2. Send 0x810001 to start BIST.
3. Wait for ``irq`` high, or for 20,000 core cycles (145.4 us).
4. Send 0x060000, 0x070000, 0x080000 and one more frame, to read
   ``STATUS``, ``BIST_FAIL`` and ``IRQ_STATUS``.

A good die returns 0x060002, 0x070000 and 0x080004 in the last three frames,
and ``rpt_valid`` stays low from the start to the end of BIST. A failing die
has bit 2 set in ``STATUS`` and shows the failing macros in ``BIST_FAIL``.
Writing 0x880004 clears ``IRQ_STATUS.bist_done`` and takes ``irq`` low.

Release 2.0
-----------

Release 2.0 has release 1.2's pins, registers, function and test procedures.
Its clock tree is built from ``sg13g2_buf_8`` without dummy loads, and 18
clock gates stop the clocks of register groups that load rarely. A host sees
no difference at the pins. Sign-off puts its power at the workload at
62.36 mW at the typical corner, against release 1.2's 87.81 mW on release 1.1's first layout
(run 20, runs/release_2_0.rst).

Clock gates
~~~~~~~~~~~

Each gate is an ``sg13g2_slgcp_1``, a latch that is open while its clock is
low and an AND gate. Its test enable is the ``scan_en`` pad, so every gate is
open in scan shift. The layout holds 45 copies of the 18 gates, one in
each tap zone that holds a gate's registers.

.. list-table::
   :header-rows: 1

   * - Gate
     - Open in a cycle with
     - Flip-flops
   * - ``u_corr.u_line_gate``
     - ``shift`` (a sample or a restart)
     - 1,152
   * - ``u_corr`` group, block, fold, square and mag gates
     - ``shift`` one to five cycles before
     - 216, 66, 26, 48, 25
   * - ``u_mbist.u_capture_gate``
     - ``check1_q``, the cycle before a BIST read is judged
     - 416
   * - ``u_regs.u_config_gate``
     - a write request
     - 39
   * - ``u_regs.u_read_gate``
     - a read request
     - 23
   * - ``u_regs.gen_count[k].u_count_gate``
     - counter k's event, or a clear
     - 16 each

Every gate is also open while the core reset is asserted, so the gated
registers take their reset values from a running clock as well as from their
asynchronous reset.

Power
~~~~~

Sign-off's power of release 2.0 at the workload, typical corner, is 62.36 mW
(run 20), against release 1.2's 87.81 mW on release 1.1's first layout (88.30 mW on the present one, run 31). The tree builder's buffers take
14.03 mW (31.42 before) and the register clock pins 17.75 mW (25.58 before).
Pads (14.46 mW) and SRAMs (2.08 mW) are unchanged. The record
runs/power_release_2_0.rst splits both releases by group and by unit.

The workload's duty of the correlator's gates is 0.411 over the whole run,
and 0.727 while samples arrive on every sample clock at 100 Msps. Sign-off's
power over the workload run's saturated interval (16,777 to 78,225 ns) is
85.05 mW at the typical corner and 105.63 mW at the fast corner, 1.36 and
1.37 times the workload's figures (run 20's layout, ``make lp-peak-typ`` and
``lp-peak-fast``, runs/peak_load_release_2_0.rst). Logic, pads and SRAMs work
harder there as well as the gated clocks. At the fast corner's sustained
power the drop is 0.69% against 1.6%, and the worst current at 1.25 times is
71.8% of its bar (VSS Metal1 rail), so the grid holds at peak load. The
figures below are at the workload's power.

.. list-table::
   :header-rows: 1

   * - Corner
     - Power
     - Of 1.25 times typical
     - IR drop at the corner's power
     - Current density at 1.25 times, worst item
   * - typ_1p20V_25C
     - 62.36 mW
     - 80.0%
     - 0.52% (6.2 mV)
     - 40.1% of the bar (VSS Metal1 rail)
   * - fast_1p32V_m40C
     - 77.08 mW
     - 98.9%
     - 0.53% (7.0 mV)
     - 45.0% of the bar (VSS Metal1 rail)
   * - slow_1p08V_125C
     - 50.29 mW
     - 64.5%
     - 0.52% (5.6 mV)
     - 36.2% of the bar (VSS Metal1 rail)

The fast corner's power is 1.236 times the typical figure, under the factor of
1.25, and the slow corner's 0.806 times (run 20, ``make lp-corner-fast``,
``lp-corner-slow`` and ``lp-corner-power``).

Scan
~~~~

A gated flip-flop is stitched as a core-clock flip-flop, with no lockup latch
between it and a free neighbour. The chains keep their scan inputs and
outputs. Their lengths come from the gate-level scan shift test on run 20's
final netlist.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Lockup latches
     - Shift cycles
   * - 0
     - 637
     - 1
     - 637
   * - 1
     - 637
     - 1
     - 637
   * - 2
     - 636
     - 2
     - 636
   * - 3
     - 637
     - 1
     - 637
   * - 4
     - 641
     - 1
     - 641
   * - 5
     - 637
     - 1
     - 637
   * - 6
     - 635
     - 1
     - 635
   * - 7
     - 637
     - 2
     - 637

The 5,097 scan flip-flops include the five of the correlator's ``shift``
pipeline. Scan shift hold is +0.016 ns at the fast corner, as in the other
releases.

The scan shift procedure of the test floor holds with these lengths (at least
1,346 shift cycles). In scan capture, with ``scan_en`` low, each gate
follows its functional enable. No ATPG pattern exists for either release.

Release 3.0
-----------

Release 3.0 is release 2.0 on a smaller die, for a cheaper part with the same
package pinout. Pins, registers, function, clock gates and test procedures are
release 2.0's. The die is 1,916 by 2,426 um (4,648,216 um\ :sup:`2`,
against release 2.0's 1,948 by 2,812 um), with the same 57 pads on the same
sides in the same order, the same pad cells and supplies, and ``clk`` in the
south side's east corner slot. Only the bond coordinates move.

Bond coordinates
~~~~~~~~~~~~~~~~

``doc/meilen_bd_compact_pins.csv`` (generated from the final layout) gives
every pad's bond pad centre. It equals ``doc/meilen_bd_pins.csv`` in every
column but ``bond_x_um`` and ``bond_y_um`` (``make compact-pin-list``). The
bond pads stand 105 um inside the die edge, as in release 1.1.

.. list-table::
   :header-rows: 1

   * - Side
     - Pads
     - Release 3.0 span and pitch
     - Release 1.1 span
   * - West
     - 22
     - y 361 to 2,065 um, about 81 um
     - y 363 to 2,148 um
   * - North
     - 14
     - x 366 to 1,550 um, about 91 um, at y 2,321 um
     - x 367 to 1,581 um, at y 2,707 um
   * - East
     - 14
     - y 384 to 2,042 um, about 127.5 um, at x 1,811 um
     - y 398 to 2,414 um, at x 1,843 um
   * - South
     - 7
     - x 400 to 1,556 um (``clk``), at y 105 um
     - x 402 to 1,588 um

The west pads now fill their side, so the sample bus spreads over about
1,700 um instead of being packed from the south corner. The package's
bond wires follow the table, and no pad changes side or order.

Power
~~~~~

Sign-off's power of release 3.0 at the workload, typical corner, is 60.87 mW
(run 26), 1.5 mW under release 2.0's, from a shorter trunk and tree. At the
fast and slow corners it is 75.21 mW (1.236 times) and 49.11 mW (0.807
times). At the sustained 100 Msps (the workload's saturated interval) it is
83.80 mW at the typical corner and 104.05 mW at the fast corner.

.. list-table::
   :header-rows: 1

   * - Case
     - Power
     - IR drop
     - Current density at 1.25 times, worst item
   * - Workload, typical
     - 60.87 mW
     - 0.46%
     - 59.1% of the bar (VDD Metal1 rail)
   * - Workload, fast
     - 75.21 mW
     - 0.47%
     - 66.0%
   * - Workload, slow
     - 49.11 mW
     - 0.46%
     - 53.4%
   * - Sustained, typical
     - 83.80 mW
     - 0.60%
     - not run (the fast case bounds it)
   * - Sustained, fast
     - 104.05 mW
     - 0.62%
     - 93.5% (VSS Metal1 rail)

The grid holds at every corner at the workload and at peak load at the fast
corner. Its worst items are the Metal1 rails' ends between the core ring and
the core's west edge, where the westmost cells of each row feed the ring. The
first build of record (run 23) had a vertical strap pitch of 77.9 um and put
a VSS rail at 101.3% of the bar at the fast sustained power; release 3.0 as
released has a pitch of 68.73 um (runs/release_3_0.rst).

Open items
----------

Release 1.1's build of record, run 32, and release 1.2's ECO on its layout
passed every check of the sign-off command and every own check on their
layouts, the sustained power included. Still open:

- No ATPG has been run and no capture pattern exists.
