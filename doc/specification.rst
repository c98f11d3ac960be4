Specification
=============

meilen-bd detects random-access bursts on one satellite return carrier. The
hub's channelizer sends the carrier at two samples per symbol (50 Mbaud, 100
Msps). Every sample is correlated against the first SPAN symbols of the
network's QPSK preamble, the correlation is tested against a CFAR threshold,
threshold crossings are resolved into peaks, and each peak is estimated for
timing, power and signal-to-noise ratio. The records of each slot are then
reported as 64-bit descriptors on a byte-wide bus. The pins, registers and
descriptor are given in the interface document. This document gives the
arithmetic, the units, the sizes and margins, the clocking and the floorplan.

SPAN is a parameter of the RTL in the range 48 to 80. It sets the correlator's
length and nothing else of the throughput. The build uses SPAN = 48, which
came nearest the planned instance count after trial synthesis (the runs
record Correlator span), and figures below are given for it unless the
formula is stated.

Detection
---------

Preamble
~~~~~~~~

The preamble bits c\ :sub:`0`, c\ :sub:`1`, ... are the output of a 9-bit
Fibonacci shift register with the polynomial x\ :sup:`9` + x\ :sup:`5` + 1,
started at all ones. At each step the output bit is s[8], the feedback is
s[8] xor s[4], and the register shifts left with the feedback entering s[0].
The first bits are ``111111111000001111011111``. Symbol m is
p\ :sub:`m` = a\ :sub:`m` + j b\ :sub:`m` with a\ :sub:`m` = 1 - 2 c\ :sub:`2m`
and b\ :sub:`m` = 1 - 2 c\ :sub:`2m+1`. The correlator uses symbols 0 to
SPAN-1. A burst's preamble starts with symbol 0 on an on-time sample, and
symbol m lies 2m samples after it.

Rounding
~~~~~~~~

Each 8-bit component x is rounded to six bits as
r = min(max(floor((x + 2) / 4), -31), 31). The range is symmetric so that a
negated component never overflows.

Correlation, energy and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For sample n, the window holds the samples n - 2k for k = 0 to SPAN-1, and
sample n - 2k meets symbol m = SPAN-1-k. With r\ :sub:`i` and r\ :sub:`q` the
rounded components:

- C\ :sub:`re`\ [n] = sum of a\ :sub:`m` r\ :sub:`i` + b\ :sub:`m` r\ :sub:`q`
- C\ :sub:`im`\ [n] = sum of a\ :sub:`m` r\ :sub:`q` - b\ :sub:`m` r\ :sub:`i`
- M[n] = C\ :sub:`re`\ :sup:`2` + C\ :sub:`im`\ :sup:`2`
- E[n] = sum of r\ :sub:`i`\ :sup:`2` + r\ :sub:`q`\ :sup:`2`

This is the sample times the conjugate of the preamble symbol, summed over the
window. Each term is at most 62 in magnitude, so each component of C fits 13
signed bits up to SPAN = 66 (|C| is at most 62 SPAN = 2,976 at SPAN = 48),
M fits 25 bits and E fits 17 bits (at most 1,922 SPAN = 92,256). At SPAN = 80
the widths are 14, 27 and 18 bits.

Since |p\ :sub:`m`\ |\ :sup:`2` = 2, the Cauchy-Schwarz inequality bounds M[n]
by 2 SPAN E[n]. Sample n crosses the threshold when

    128 M[n] > alpha SPAN E[n]

which is M > (alpha / 256) times the bound. For noise alone, M / (2 SPAN E)
follows a Beta(1, SPAN - 1) distribution, so a sample crosses with probability
(1 - alpha / 256)\ :sup:`SPAN - 1`. The reset value of alpha, 43, gives
1.8 x 10\ :sup:`-4` at SPAN = 48. Samples with n
below 2 (SPAN - 1) never cross, because their window reaches before the
restart. The delay line is cleared at reset and at the end of BIST, so a
sample before the restart counts as 0 in every sum (this matters only for
M[n-1] of a peak at n = 2 (SPAN - 1)).

Slot position
~~~~~~~~~~~~~

The window of sample n starts at sample t = n - 2 (SPAN - 1). Slots are
counted on t: t = 0 is offset 0 of slot 0, and each slot is L samples long,
with L taken from ``SLOT_LEN`` at the slot's first sample. Every quantity
below that names a slot or an offset means that of t, so a record belongs to
the slot in which its preamble starts.

Clusters
~~~~~~~~

Samples are taken in order. A cluster opens at a crossing and records its
first sample n\ :sub:`s`, its last crossing n\ :sub:`l` and its largest M with
the index at which it occurred (the earlier one on a tie). At each sample n,
in this order:

1. If a cluster is open and n - n\ :sub:`s` is 64 or more, it closes.
2. If n crosses, it joins the open cluster or opens a new one.
3. If n does not cross and a cluster is open with n - n\ :sub:`l` at least
   max(GAP, 1), it closes.

A closing cluster gives one peak: the index and value of its largest M. A
cluster never spans more than 64 samples, so clusters end even at
alpha = 0.

Local-maximum filter
~~~~~~~~~~~~~~~~~~~~

The filter holds at most one peak (n\ :sub:`h`, M\ :sub:`h`). When a cluster
closes with a peak (n\ :sub:`c`, M\ :sub:`c`):

- if a peak is held and n\ :sub:`c` - n\ :sub:`h` < GUARD, the larger of the
  two is held and the other is removed (the held one wins a tie);
- otherwise the held peak, if any, is released and the new one is held.

At a sample at which no cluster closes, a held peak is released when no
cluster is open after step 2 and n - n\ :sub:`h` is at least GUARD. A cluster
that opens before n\ :sub:`h` + GUARD can keep the peak held until it
closes, and one more cluster can open in the sample at which that one closes
on its 64-sample limit. A held peak is therefore released at most
GUARD + 127 samples after its own index, 382 samples at GUARD = 255.

A released peak is attributed to the slot of its t. It enters a four-entry
queue to the estimator. A peak that finds the queue full is dropped and
counted in ``DROP_QUEUE``, and its slot is marked ``dropped``. A slot to which
two or more released peaks are attributed is marked ``collided``, whether or
not their records survive.

Estimation
~~~~~~~~~~

The estimator takes one peak from the queue at most every 16 core cycles.
For a peak at index n it reads M[n-1] and M[n+1] from the correlation history
and the window's raw 8-bit samples n - 2k from the sample history. A window
word reaches the lane masks three cycles after its read is granted: the
macro, the capture register at the macro's pins and a register at the
estimator, which gives the long wires from the sample-history channel a cycle
of their own.

Timing. With y\ :sub:`m` = M[n-1], y\ :sub:`0` = M[n] and y\ :sub:`p` =
M[n+1], let d = 2 y\ :sub:`0` - y\ :sub:`m` - y\ :sub:`p`. If d is 0 or less,
or a history entry is stale, the fraction f is 0. Otherwise
q = min(floor((16 |y\ :sub:`p` - y\ :sub:`m`| + d) / (2 d)), 8), and f is q
with the sign of y\ :sub:`p` - y\ :sub:`m` (0 if they are equal). This is the
vertex of the parabola through the three points, rounded to 1/16 sample and
limited to half a sample. The arrival field is

    arrival = 16 o + f + 8

where o is the offset of t in its slot. The constant 8 places the reported
time half a sample after the preamble's first sample, so that a burst that
starts up to half a sample before a slot boundary keeps a non-negative
arrival. The largest value, 16 x 4,094 + 16, fits the 16-bit field.

Power and SNR. Over the window's raw samples (i, q), with the same symbol
pairing as the correlation:

- P = sum of i\ :sup:`2` + q\ :sup:`2` (below 2\ :sup:`21` up to SPAN = 64)
- S = (sum of a\ :sub:`m` i + b\ :sub:`m` q)\ :sup:`2` + (sum of
  a\ :sub:`m` q - b\ :sub:`m` i)\ :sup:`2`
- N = 2 SPAN P - S, which is never negative

S / N is the ratio of the coherent preamble energy to the rest. The codes use
lg(v) = 8 e + f for v of 1 or more, where e = floor(log2 v) and
f = floor(8 v / 2\ :sup:`e`) - 8, and lg(0) = 0. That is log2 in steps of 1/8
with a linear mantissa.

- power = lg(P)
- snr = 0 if S = 0, else 255 if N = 0, else min(max(lg(S) - lg(N) + 128, 0), 255)

One step of snr is 0.376 dB, and 128 stands for 0 dB.

Stale entries. A correlation history word carries bits 20:9 of its sample
index as a tag. A read whose tag differs from that of the index asked for has
been overwritten: f is then 0 and the record is marked ``stale`` and counted
in ``STALE_COUNT``. At legal settings a peak is estimated well within the 512
samples that the history holds, so ``stale`` is a protection that normal
operation never shows.

Candidate lists
~~~~~~~~~~~~~~~

Each record goes to the bank of its slot, slot number modulo 2, at the next
free address. A bank holds 256 records. A slot closes when t reaches offset
512 of the next slot. Its bank is then drained to the report FIFO, one
descriptor for each record with the slot's number, record count and flags
added, or one descriptor with count 0 if it has none. The bank then serves
the slot after next.

In release 1.2 the drain also samples ``CTRL.skip_empty`` in the cycle of the
close. If it is 1 and the slot has no records and no ``dropped`` flag, the
drain writes nothing and ends in the next cycle. The slot is still counted in
``SLOT_COUNT``, and its bank is cleared as usual. A write of the bit in the
cycle of a close applies from the next slot (interface document, section
Concurrent events).

A record is dropped and counted in these cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Counter
     - Reached at legal settings
   * - The estimator queue is full
     - ``DROP_QUEUE``
     - Yes, with small GAP and GUARD
   * - The bank already holds 256 records
     - ``DROP_BANK_FULL``
     - Yes, in slots longer than about 2,980 samples
   * - The bank is still being drained for an earlier slot
     - ``DROP_BANK_BUSY``
     - No
   * - The record's slot has closed
     - ``DROP_LATE``
     - No
   * - The report FIFO is full when the drain writes
     - ``DROP_REPORT``
     - No

The first two set the slot's ``dropped`` flag. The last three are protections
that the budgets below rule out. The drain of a bank takes at most 275 core
cycles, and the next slot of the same bank starts at least 512 samples after
its close. A record is estimated at most GUARD + 127 + 64 + 22 = 468
samples after its t, within the 512 that a slot stays open. The estimator
gives at most one record per 16 core cycles and the transmitter sends one per
16, so the report FIFO can fill only by the few descriptors of empty slots.

Units
-----

Each unit is one module in one file. Macros, clock gates, clock muxes and
synchronizers are reached only through wrappers.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``smp_fifo``
     - ``smp_clk`` to ``core_clk``
     - Input registers, 16-entry asynchronous FIFO with Gray pointers,
       overrun count
   * - ``corr``
     - ``core_clk``
     - Rounding, delay line of 2 SPAN samples, real and imaginary adder trees,
       magnitude squared
   * - ``corr_energy``
     - ``core_clk``
     - Window energy E
   * - ``cfar``
     - ``core_clk``
     - Threshold test
   * - ``peak``
     - ``core_clk``
     - Slot counter, clusters, local-maximum filter, queue, collision flags,
       candidate list writer
   * - ``est``
     - ``core_clk``
     - Timing fraction, power and SNR
   * - ``corr_hist``
     - ``core_clk``
     - Correlation history, two 256x48 macros (even and odd index)
   * - ``smp_hist``
     - ``core_clk``
     - Sample history, two 256x64 macros
   * - ``drain``
     - ``core_clk``
     - Bank closing and drain into the report FIFO
   * - ``rpt_fifo``
     - ``core_clk``
     - Report FIFO, one 256x64 macro
   * - ``rpt_tx``
     - ``rpt_div_clk`` at the pins
     - Descriptor to eight bytes
   * - ``spi_port``
     - ``spi_clk``
     - SPI frames and the request toggle
   * - ``regs``
     - ``core_clk``
     - Registers, counters, interrupt
   * - ``mbist``
     - ``core_clk``
     - March C- over each macro in turn
   * - ``clk_rst``
     - all
     - Test clock muxes, report divider, reset synchronizers
   * - ``meilen_core``
     - all
     - All logic and the seven macros
   * - ``meilen_bd``
     - all
     - Pads and ``meilen_core``

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Port sharing
   * - ``u_cand0``, ``u_cand1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Records of even and odd slots
     - Writer on one bank, drain on the other
   * - ``u_chist_even``, ``u_chist_odd``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - M[n] (bits 24:0) and tag n[20:9] (bits 36:25), address n[8:1]
     - Write has priority, estimator reads between
   * - ``u_shist0``, ``u_shist1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Raw samples, four of one parity a word
     - Write has priority, estimator reads between
   * - ``u_rfifo``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Descriptors
     - Transmitter read every 16 cycles has priority, drain writes between

In the sample history, sample n has parity n[0], lane n[2:1] and word n[23:3].
Words of one parity alternate between the banks (``u_shist0`` for even words),
and the address is {n[0], n[10:4]}. Lane j holds {i, q} in bits 16j+15:16j. A
window of at most 64 samples then spans at most 17 words, at most 9 reads of each bank, and
a word is written every 8 samples. The word that is still being filled is
held in a register, and a window read of that word is served from it.

The macros' read access at the slow corner is about 5.2 to 5.4 ns of the
7.272 ns period. Every data output is captured by a register placed at the
macro's pins with no logic in between, and a macro's clock must not arrive
later than the clock of its capture registers. A_DLY is tied to 1. A_CLK and
A_BIST_CLK of each macro are one net, because the Liberty times A_DOUT from
A_CLK only. A macro must see no functional access in the cycle before and the
cycle after A_BIST_EN changes, so the functional enables are held low from one
cycle before BIST takes the macros to one cycle after it releases them. Each
wrapper carries an assertion of that rule.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Samples
     - One per core cycle. 100 Msps fill 72.7% of the 137.5 MHz cycles
   * - Descriptors
     - One every 16 core cycles while the report FIFO is not empty
   * - Estimator
     - One peak every 16 core cycles, at most 16 reads of each history bank
   * - FIFO output to threshold decision
     - At most 11 core cycles, built as 7: rounding and delay line 1, adder
       trees 3, squares in carry-save form 1, the adds that give M and
       alpha SPAN E 1, compare 1
   * - Cluster maximum
     - One cycle, a 25-bit compare and select in a loop that cannot be
       pipelined
   * - Held peak
     - Released at most GUARD + 127 = 382 samples after its index
   * - Estimate after t
     - At most 382 + 64 (queue) + 22 (estimator) = 468 samples, against a
       slot closing time of 512 and a correlation history of 512
   * - Sample history
     - 2,048 samples. The window reaches 2 (SPAN - 1) + 468 = 562 samples
       back at the latest

The closing time is counted on t, which trails the newest sample by
2 (SPAN - 1) samples. In samples at the input, a slot therefore closes
2 (SPAN - 1) + 512 = 606 samples after its end (670 at SPAN = 80), which fits
inside the shortest slot of 1,024 samples.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - Source
     - Period
     - Modes
   * - ``core_clk``
     - port ``clk``
     - 7.272 ns
     - func, mbist
   * - ``rpt_div_clk``
     - output of the clock buffer after the divider register, divided by 2
     - 14.544 ns
     - func, mbist
   * - ``rpt_clk``
     - port ``rpt_clk``, forwarded from ``rpt_div_clk``
     - 14.544 ns
     - func, mbist
   * - ``smp_clk``
     - port ``smp_clk``
     - 10.0 ns
     - func, mbist
   * - ``spi_clk``
     - port ``spi_sck``
     - 50.0 ns
     - func, mbist
   * - ``scan_clk``
     - port ``clk``
     - 40.0 ns
     - scan_shift

``core_clk``, ``smp_clk`` and ``spi_clk`` are asynchronous to each other. Every
crossing has a synchronizer or is held data behind one, and is bounded in the
constraints by a maximum delay that ignores clock latency, with hold checks
removed. No clock groups are used.

The report logic runs on ``core_clk`` up to its output registers, which are
clocked by ``rpt_div_clk``. The same clock leaves through the ``rpt_clk`` pad,
so data and clock share one launch edge. A core-clock register with a
half-rate enable would let the timer launch from the mid-cycle core edge and
leave 0.77 ns of the 6.5 ns budget. With the divided clock the receiver's
next rising edge leaves about 8 ns, from which the 0 ns hold is met by delay
on the data.

The divider register takes its clock from a node of the core clock's trunk,
not from a tap, so that the divided clock reaches the report registers near
the core registers that launch their data, and their hold is left to the
normal repair. The divider is part of the report clock's tree, and its early
clock is not counted in the core clock's insertion delay and skew.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - What runs
   * - func
     - 0
     - 0
     - Normal operation
   * - scan_shift
     - 1
     - free
     - Every domain on ``clk`` through the test clock muxes, eight chains in
       on ``smp_i[7:0]`` and out on ``rpt_data[7:0]``. Shift and capture are
       both timed on ``scan_clk``
   * - mbist
     - 0
     - 0
     - March C- at the core clock, with the BIST mode register held at 1 and
       the sample inputs idle

``rst_n`` is asserted asynchronously and released through two-flip-flop
synchronizers in the core and sample domains. The SPI domain has no
synchronizer because its clock runs only inside frames. ``spi_cs_n`` high
clears the bit counter and the shift register directly, and its release is
timed as recovery against ``spi_clk``. A flip-flop that ``rst_n`` clears and
the first bit of a frame sets enables the request toggle and the holding
registers, so a frame received partly during reset is ignored. The core takes
the request through a toggle synchronizer. In test mode the synchronizers and
the ``spi_cs_n`` clear are bypassed so that scan controls every reset.

In scan shift the tester drives its pins against the ``clk`` pad's edge with
no minimum delay, while the tree clocks the registers 1.3 to 3 ns later. Each
tester input whose hold or removal check fails after the tree (``rst_n``,
``scan_en``, the sample pins and the SPI inputs) gets a chain of delay cells
right after its pad, counted from its own slack at the slow and fast corners.
In functional mode these chains only add to paths that have tens of ns to
spare.

Pins and floorplan
------------------

.. list-table::
   :header-rows: 1

   * - Side
     - Signals
     - Supplies
   * - West
     - ``smp_i[7:0]``, ``smp_q[7:0]``, ``smp_valid``, ``smp_clk`` in the
       middle of the group
     - one VDD/VSS pair, one IOVDD/IOVSS pair
   * - East
     - ``rpt_data[7:0]``, ``rpt_valid``, ``rpt_clk``
     - one VDD/VSS pair, one IOVDD/IOVSS pair
   * - North
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``,
       ``rst_n``, ``test_mode``, ``scan_en``
     - two VDD/VSS pairs, one IOVDD/IOVSS pair
   * - South
     - ``clk`` in the east corner slot
     - two VDD/VSS pairs, one IOVDD/IOVSS pair

That is 37 signal pads and 20 supply pads, six core pads for each rail.

Size
~~~~

The plan estimated about 32,000 instances, about 5,000 scan flip-flops and
27,000 other cells of 10 to 12 um\ :sup:`2`, or 0.59 to 0.64 mm\ :sup:`2` after
the tree and repair. The design has about 48,400 standard cells after
placement at SPAN = 48 instead, because 27,000 cells leave too little for the
datapath. The estimator alone has about 12,000 cells and the correlator's
carry-save trees about 13,000, and repair at placement adds about 4,000. Every
span from 48 to 80 lies above the plan, and 48 comes nearest and keeps the
count under the ceiling of 64,000 (the run records Outline from the first
synthesis and Correlator span).

At SPAN = 48 the placed design has 48,358 standard cells of
0.695 mm\ :sup:`2`, 4,947 of them scan flip-flops. The tree and hold
repair are taken to add 8%, which gives 0.751 mm\ :sup:`2`. The seven macros
take 0.608 mm\ :sup:`2` (five of 784.48 x 118.78 um and two of
596.48 x 118.78 um). At 53% utilization the core is 2.56 mm\ :sup:`2`, and at
an aspect of 1.7 it is 1,227.84 by 2,086.56 um (2,558 sites by 552 rows). The
pad ring adds about 360 um on each side (seal ring offset and bond pad 140 um,
pad 180 um, ring and gap 40 um), so the die is 1,948 by 2,812 um, in whole
microns so that the pad sites close the ring. The west side holds 22 pads in
about 2,170 um between its corners and the north side 14 in about 1,310 um.
The macro stack keeps its width and its place 40 um from the west core edge,
so the east column is 403 um wide. The outline is fixed at RTL freeze.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - Sample entry
     - West edge, at the sample pads
     - Input registers, FIFO write side
   * - Correlator
     - South-west, about 650 by 750 um
     - Delay line, adder trees, energy, threshold
   * - Resolver and estimator
     - South-east and the lower east column
     - Peak resolver, queue, estimator
   * - Macro stack
     - North, 784 um wide, 40 um from the west core edge
     - From the top: a 60 um channel under the north core edge, ``u_rfifo``
       (pins north), ``u_cand1`` and ``u_cand0``, ``u_shist1`` and
       ``u_shist0``, ``u_chist_odd`` and ``u_chist_even``, each pair facing a
       shared channel
   * - West column
     - Between the west core edge and the stack, 40 um wide
     - Input registers and buffers of the sample pads beside the stack
   * - East column
     - East of the stack, about 400 um wide
     - Drain, report FIFO control and transmitter at the report pads, SPI
       and registers at the north pads, BIST
   * - Clock entry
     - South-east corner
     - Trunk west along the south edge to the correlator, and north along
       the east column into the macro channels

Macros are placed R0 or MX, so their supply pins stay upright on Metal4.
Every pin edge faces a channel of at least 60 um with rows, which holds the
capture and write registers. Rows stop 2 um short of every macro, because a
row that abuts an SRAM puts its well, implant and Metal1 rail shapes against
the SRAM's own. Each channel is therefore 18 rows high (24 for the sample
history channel of release 1.1, see Power grid), and at least 17 rows
(64.26 um) remain. The even count puts every MX macro on an even row,
so the row in front of its pins is R0, with its NWell away from the SRAM's. The capture registers of each macro are placed in the
first rows in front of its pins, each near its own A_DOUT pin. The clock reaches the correlator along the south
band and the macros through the east column and the channels, so it crosses
no macro. The core supply pads sit next to the correlator.

Power grid
----------

Signals use Metal1 to Metal5. The grid is a core ring on TopMetal1 and
TopMetal2 tied to the pads, Metal1 follow-pin rails, TopMetal1 vertical and
TopMetal2 horizontal straps over the core, and Metal5 straps over the macros
that cross their Metal4 supply pins. The static drop must stay under 2% of
1.2 V on each rail, and the current on every strap, via stack and pad
connection under 70% of the DC limit of the technology LEF, both at 1.25
times the power at sustained 100 Msps (section Peak load). Sign-off also
judges the drop at the workload run's average power against 1.6%. The adder
trees need Metal2 to Metal5 tracks, so strap width and pitch over the
correlator are chosen from the measured current.

The ring's sides are 10 um wide and 4.5 um outside the core. Its TopMetal1
sides stand 3.0 um apart and its TopMetal2 sides 5.0 um apart, since the kit
asks for 5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more
than 50 um (TM2.bR), and the ring's TopMetal2 sides run the core's width.

Release 1.1's straps are 2.2 um wide. The vertical ones stand 54.57 um apart
on each net (23 VSS and 22 VDD) and end 13.6 um from both core edges, and the
horizontal ones 75.6 um apart. At 75.6 um both ways, release 1.1's first
layout put a VSS Metal1 rail in the sample history channel at 112.9% of the
current bar at the fast corner's sustained power (record Releases 1.1 and 1.2
at sustained 100 Msps). The tighter pitch took enough tracks from that
channel that global routing overflowed there, so in release 1.1 the channel
between ``u_shist1`` and ``u_shist0`` is 24 rows high. Release 2.0 keeps
75.6 um both ways and 18 rows in every channel.

Release 2.0
-----------

Release 2.0 has release 1.2's function, pins and workload and is laid out
afresh for lower power. Its sources are release 1.2's copy with one more patch
(``power/low_power.patch``), which changes RTL files and the design's file
list only and is applied by ``make lp-src``. The goal is sign-off's
``power_mw`` at the workload of at most 80.0 mW at the typical corner, against
release 1.2's 87.81 mW on release 1.1's first layout. Every other target holds as for release 1.1, on the
same outline, pad ring, pin order and 8 scan chains, with the macro channels
of 18 rows and the grid of release 1.1's first layout.

Release 1.2's power splits as follows at the workload (run 16, sign-off's own
power inputs, recomputed cell by cell in the power breakdown record).

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Power
   * - Tree builder's buffers, all ``sg13g2_buf_16``
     - 1,094
     - 31.42 mW
   * - Tree builder's dummy loads
     - 447
     - 1.05 mW
   * - Trunk, feeders, taps and delay buffers
     - 346
     - 3.14 mW
   * - Register clock pins
     - 5,102
     - 25.58 mW
   * - Registers' data pins and leakage
     - 5,102
     - 3.87 mW
   * - Logic
     - 153,780
     - 6.17 mW
   * - Pads
     - 114
     - 14.46 mW
   * - SRAMs
     - 7
     - 2.08 mW

The clock network and the register clock pins take 61.2 mW. Two measures act
on them. The tree builder's buffers are sized down and its dummy loads are
dropped, and the register groups that load rarely at the workload are
clock-gated.

Tree
~~~~

The flow variant ``low_power`` gives the tree builder ``sg13g2_buf_4`` and
``sg13g2_buf_8`` instead of a list that ends in ``sg13g2_buf_16``, and no
dummy loads. The builder then uses ``sg13g2_buf_8`` throughout. The trunk, the
feeders and the taps keep their ``sg13g2_buf_16`` and ``sg13g2_buf_8``
repeaters, since trunk sizing is worth under 1 mW and costs more insertion
delay than the margin allows. On two trial tree databases with the same two
gates (delay line and BIST capture), the power estimate at the workload fell
from 75.34 mW to 63.98 mW with this tree (tree builder's buffers 26.99 to
15.74 mW), and the estimated insertion delay rose from 3.333 ns to 3.373 ns
with 0.393 ns of skew.

Clock gates
~~~~~~~~~~~

Each gate is an ``sg13g2_slgcp_1`` behind the wrapper ``clk_gate``. Its test
enable is ``scan_en``, so every gate is open in scan shift. Each enable is
also high while the core reset is asserted, so that a gated register is
clocked during reset exactly as in release 1.2 in a simulator that starts with
``rst_n`` low. The enable is the register group's own load condition, so every
gated register holds the same value as in release 1.2 in every cycle.

.. list-table::
   :header-rows: 1

   * - Group
     - Enable
     - Flip-flops
     - Duty at the workload
     - Bound of the saving
   * - Correlator delay line
     - ``shift``
     - 1,152
     - 0.411
     - 7.49 mW
   * - Adder tree, five stages
     - ``shift`` delayed by 1 to 5 cycles
     - 381
     - 0.411
     - 2.41 mW
   * - BIST capture registers
     - ``check1_q``
     - 416
     - 0
     - 4.93 mW
   * - Configuration registers
     - ``write_request``
     - 39
     - 0.002
     - 0.50 mW
   * - Read address and data
     - ``read_request``
     - 23
     - 0.002
     - not estimated
   * - Event counters, one gate each
     - clear or the counter's event
     - 144
     - 0.0075
     - 1.84 mW

The duties are averages over the workload's whole run, from reset to the end
of the drain, which is what sign-off's power figure counts. Within the
saturated interval every sample is valid, and the correlator's gates are open
in 0.727 of the cycles. The bound of a group is its clock pin power and its
share of release 1.2's tree, dummy loads included, times the fraction of
cycles in which its enable is low. These are upper bounds, since the new tree
costs less per register and the trunk and taps keep running above a gate. The sample FIFO words on
``smp_clk`` (1.94 mW bound) are not gated, and neither is the cluster-maximum
loop, whose 26-bit compare would become a gate enable with less than a period
to settle. The gates add a five-flop pipeline of ``shift`` in the correlator,
18 gate cells and their copies.

Every enable comes from the core clock domain: a register, the correlator's
``shift`` (sample valid or restart), or the register file's request taken
through its synchronizer.

Gates in the tree
~~~~~~~~~~~~~~~~~

``sg13g2_slgcp_1`` takes 0.32 to 0.35 ns from CLK to GCLK at the slow corner,
about 0.2 ns more than a tap buffer. A gate serves the registers of one tap
zone. The tree hook copies each RTL gate into every zone that holds its
registers, with the same enable and test enable, and feeds the copy from the
tap's input, ahead of the tap's delay buffers. The tree builder then builds a
tree below each copy as below each tap. A zone whose registers are all gated
gets no tap.

The balance step measures each copy's registers like a tap's. An early copy
gets delay buffers ahead of its clock pin, as a tap does. Delay buffers behind
the gate would stop with it, but in a trial their chains came out up to
0.18 ns later after routing than estimated, which broke scan shift hold into
their registers. A copy later than the latest tap takes its clock from the
trunk or feeder buffer above its node, one buffer per round. The clock-tree check and
the balance step count every register behind a gate, at the slow, typical and
fast corners for the check, and the limits are those of release 1.1 (insertion
at most 3.5 ns, skew at most 0.6 ns).

The gate's clock pin is reached earlier than its registers, so an enable path
loses the delay of the tree below its gate from its period. Every enable
starts at a core register within two levels of logic, so it has several ns to
spare. Sign-off times the gating checks at the slow and fast corners.

Scan
~~~~

The scan chains are stitched by place, as in release 1.1. A gated flip-flop
belongs to the core clock domain for ordering, so neighbours behind and ahead
of a gate need no lockup latch. Both are balanced to the same target, and at
the fast corner the gate's smaller delay moves their skew. The flow's scan
shift hold step repairs that at both corners, and sign-off times it.

Release 3.0
-----------

Release 3.0 is release 2.0's function, gates and tree on a smaller die, for a
cheaper part with the same package pinout. Its sources are release 2.0's copy
(``make lp-src``), unchanged. The goal is sign-off's ``die_area_um2`` of at
most 4,650,000 um\ :sup:`2`, 15% below release 2.0's 5,477,776 um\ :sup:`2`,
with every other target of release 2.0 held, ``power_mw`` of at most 80.0 mW
included. Release 3.0 replaces the outline requirements of releases 1.1 to 2.0
(the die, 53% utilization, a core aspect of about 1.7, the macro places and
the bond coordinates) with its own. The other releases keep theirs. Release
3.0 is built in the flow variants ``low_power_compact`` and
``low_power_compact_eco``, which match ``low_power%`` and so take release
2.0's flow settings, and its outline is set under a condition of its own.

Outline
~~~~~~~

Each end of a pad row takes 70 um of seal-ring offset, 70 um of bond pad and a
180 um corner cell, 320 um in all. The west side's 22 pads of 80 um therefore
need a die at least 2,400 um tall, and the north side's 14 pads a die at least
1,760 um wide. With the area goal that leaves a window of 1,760 to 1,937 um in
width and 2,400 to 2,642 um in height. The core keeps release 2.0's margin of
about 360 um on each side, so a die at the goal holds a core of about
2.0 mm\ :sup:`2`.

Release 2.0 has 754,785 um\ :sup:`2` of standard cells and
607,602 um\ :sup:`2` of macros, 1,362,387 um\ :sup:`2` in all. Three outlines
of the window were placed and routed globally (run record Floorplan study for
release 3.0). The tall one overflowed at the history channels' mouths, where
the estimator in a 235 um east column drew the history buses round the stack,
and the middle one failed its incremental route after repair at the same
place. The wide outline routed clean and is release 3.0's.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.0
   * - Die
     - 1,916 x 2,426 um (4,648,216 um\ :sup:`2`)
   * - Core
     - 359.52, 362.88 to 1,555.20, 2,063.88 um, 1,195.68 x 1,701.00 um
       (2,491 sites by 450 rows, 2.034 mm\ :sup:`2`), aspect 1.42
   * - Utilization (standard cells and macros over the core)
     - about 67% routed, 63.1% placed
   * - Macro stack
     - release 2.0's order and orientations, 40.32 um from the west core
       edge, ``u_rfifo`` 18 rows under the north core edge, down to
       ``u_chist_even`` at y = 922.32 um, the sample history channel 24
       rows high and the others 18
   * - East column
     - 370.88 um
   * - Correlator region
     - 740.16 x 559.44 um (1,542 sites by 148 rows) in the south-west corner,
       under the stack
   * - Floorplan check
     - die inside the window and at most 4,650,000 um\ :sup:`2`, aspect 1.35
       to 1.9, utilization 62% to 74%, east column at least 264 um,
       correlator region 500 to 800 um on each side

The standard cells outside the macros and their keep-outs sit at about 54%
density. The macro places follow from the stack's rows, as in release 2.0.
The core has an even number of rows, so that every MX macro sits on an even
row and faces an R0 row. The study's outline c had 449 rows, which put the
four MX macros on odd rows with an MX row, and its NWell, 1.7 um from the
SRAM's. The floorplan check fails a north pin edge that faces an MX row.

The sample history channel between ``u_shist1`` and ``u_shist0`` carries the
history read and write data, the capture registers of both macros and the
window data to the estimator east of the stack. At 18 rows it overflowed
horizontally in every outline of the study but c, and in the first build of
outline c with spare cells it overflowed at 23 gcells after the repair at
global route. It takes 24 rows, which adds 22.7 um of horizontal tracks and
ends the stack exactly on the correlator region's top row.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left
   * - ``u_rfifo``
     - MX
     - 399.84, 1,874.88 um
   * - ``u_cand1``
     - R0
     - 399.84, 1,753.92 um
   * - ``u_cand0``
     - MX
     - 399.84, 1,564.92 um
   * - ``u_shist1``
     - R0
     - 399.84, 1,443.96 um
   * - ``u_shist0``
     - MX
     - 399.84, 1,232.28 um
   * - ``u_chist_odd``
     - R0
     - 399.84, 1,111.32 um
   * - ``u_chist_even``
     - MX
     - 399.84, 922.32 um

Pad ring
~~~~~~~~

The same 57 pads stand on the same sides in the same order, with the same
cells and supplies, and ``clk`` in the south side's east corner slot. The west
pads are spread over the whole row at about 81.2 um, since 22 pads leave only
about 26 um to spare on a side 2,426 um long. The other sides are spread as in
release 1.1, north at about 91.1 um and east at about 127.6 um. The pin list
``doc/meilen_bd_compact_pins.csv`` is generated from the final layout and
equals release 1.1's in every column but the bond coordinates
(``make compact-pin-list``).

Power grid
~~~~~~~~~~

The grid keeps release 2.0's structure and strap width. The TopMetal1 and
TopMetal2 pitches are set so that the straps end about 12.5 um from both core
edges: 68.73 um for the vertical straps (18 VSS and 17 VDD) and 76.08 um for
the horizontal ones (23 VSS and 22 VDD), against 75.6 um in release 2.0. The
bars are 1.6% of drop at the measured power, and 70% of the DC limit with the
measured currents scaled by 1.25.

The current is no lower for the smaller core. Power per core area rises by
1.26 times, the 23 horizontal straps each carry about 1.22 times the current
of release 2.0's 28, and the cells along each Metal1 rail are about 1.4 times
denser. Release 2.0's worst current was 40.1% of the bar at the workload's
62.36 mW and 71.8% at the fast corner's sustained 105.63 mW, both on a VSS
Metal1 rail. Scaled by those ratios, release 3.0's fast sustained case could
reach the bar, so it is measured on the first routed layout, and the vertical
pitch over the densest rows is the first thing to tighten if it fails.

The first build of record (run 23) had a vertical pitch of 77.9 um (16 VSS and
15 VDD straps), and its fast sustained case put a VSS Metal1 rail at the
correlator's west edge at 101.3% of the bar, beside a VSS strap. A rail
carries the current of the cells between the strap and the midpoint to the
next one, so the current at the strap falls with the pitch, by 68.73 / 77.9 =
0.88 for four more straps, or less where part of the rails' current runs on
to the core ring. The
same run's worst pad connection, 108.6%, was a slanted solver segment along
the west pad ring's 18 um VDD bus through a 1 um I/O filler, which the check
then sized at 1 um. Sized across the bus it is 6.0%, and the worst pad
connection of that case is then 14.1% of the bar (run 24, which rebuilt run
23's layout from one commit).

Clock
~~~~~

The clock is release 2.0's scheme, with the trunk of ``sg13g2_buf_16``
repeaters, gates copied into each tap zone and fed ahead of the tap's delay
buffers, and a tree of ``sg13g2_buf_8`` without dummy loads. The shorter core
shortens the trunk to 7 nodes along the south edge and 11 up the east column,
with 16 taps. The limits are insertion at most 3.5 ns and skew at most
0.6 ns at the three corners over every register behind a gate.

Spare cells
~~~~~~~~~~~

Spare cells are placed for later metal-only changes, about 1% of the standard
cell area in groups of common gates and one scan flip-flop, on a regular grid
over the rows outside the macro stack's extent. The channels between the
SRAMs and the columns beside the stack hold the capture registers, diodes and
SRAM wiring, and a group there made global routing overflow in the first
build. Each group has its own tie cells,
which hold every input and the flip-flop's clock, and every output is left
open. The flip-flop is held in reset with its clock low, so that its state is
defined in every simulation.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.0
   * - Group, two abutting rows
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_inv_2``, ``sg13g2_buf_2``,
       ``sg13g2_mux2_1``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``,
       ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, two ``sg13g2_tielo`` and one
       ``sg13g2_tiehi``, 166.92 um\ :sup:`2`
   * - Tie loads
     - at most eight inputs on each tie cell, the kit's fanout limit
   * - Target
     - 1% of the netlist's standard-cell area times 1.16, the growth from
       netlist to final layout in release 2.0, 7,567 um\ :sup:`2`
   * - Grid
     - 7 by 11 points at 170.8 by 154.6 um, each group at the legal place
       nearest its point within a quarter pitch, 42 groups outside the stack
   * - Total
     - 546 cells, 7,011 um\ :sup:`2`

The instances are named ``spare_`` so that the scan chain script, the
flow's checks and the floorplan check's count of flip-flops without scan can
leave them out. Their supply pins are connected before they are marked
``dont_touch`` to keep them through repair and the ECO, because the grid's
connect step skips kept cells. ``doc/meilen_bd_compact_spares.csv`` lists each
spare with its cell and place, generated from the final layout.

Peak load
~~~~~~~~~

The workload keeps the correlator's gates open in 0.411 of the cycles. At the
sustained 100 Msps they are open in 0.727, and the logic, pads and SRAMs work
harder as well. The power at the sustained rate is measured over the
workload run's saturated interval (16,777 to 78,225 ns, every sample clock
carrying a valid sample) at the typical and fast corners on the final layout,
and IR drop and current density are run at the fast corner's sustained power
against the same bars. Release 2.0 gives 85.05 mW at the typical corner and
105.63 mW at the fast corner there, 1.36 times its workload figures, so the
factor of 1.25 in the bars does not cover the sustained case by itself.
