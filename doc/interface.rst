Interface
=========

meilen-bd takes one return carrier as 8-bit complex samples, detects the
preambles of random-access bursts in it and sends one 64-bit descriptor for
each detected burst on a byte-wide report bus. A host configures it and reads
its counters over SPI. This document gives what is seen at the pins and in the
registers. The arithmetic behind each descriptor field is given in the
specification, section Detection.

Pins
----

All signal pins are 3.3 V pads. Inputs are sampled on the rising edge of the
clock named in the table.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 137.5 MHz. ``clk`` may be slower than 137.5 MHz, with the
       minimum ``spi_cs_n`` high time scaled up by 137.5 MHz over its
       frequency. Scan clock (25 MHz) in scan shift
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low
   * - ``smp_clk``
     - in
     -
     - Sample clock, 100 MHz, forwarded by the channelizer
   * - ``smp_valid``
     - in
     - ``smp_clk``
     - Sample strobe
   * - ``smp_i[7:0]``, ``smp_q[7:0]``
     - in
     - ``smp_clk``
     - In-phase and quadrature sample, two's complement. Scan inputs in scan shift
   * - ``rpt_clk``
     - out
     -
     - Report clock, core clock divided by 2 (68.75 MHz)
   * - ``rpt_valid``
     - out
     - ``rpt_clk``
     - A descriptor byte is on ``rpt_data``
   * - ``rpt_data[7:0]``
     - out
     - ``rpt_clk``
     - Descriptor byte. Scan outputs in scan shift
   * - ``spi_sck``
     - in
     -
     - SPI clock, up to 20 MHz, mode 0
   * - ``spi_cs_n``
     - in
     - ``spi_sck``
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - ``spi_sck``
     - SPI data in, sampled on the rising edge
   * - ``spi_miso``
     - out
     - ``spi_sck``
     - SPI data out, changes after the rising edge
   * - ``irq``
     - out
     - async
     - Interrupt, active high, level
   * - ``test_mode``
     - in
     - static
     - Test mode. Must be low in operation
   * - ``scan_en``
     - in
     - static
     - Scan shift enable. Must be low in operation

Sample port
-----------

A sample is taken on each rising edge of ``smp_clk`` at which ``smp_valid``
is high. The input pads are sampled against ``smp_clk`` with a setup of 4.5 ns
before and a hold of 1.0 ns after the edge at the pins, as seen from the
channelizer's launch (input delay 1.0 ns to 4.5 ns). Samples may arrive at any
rate up to one per ``smp_clk`` cycle, with gaps of any length. The core takes
at most one sample per core clock cycle from a 16-entry FIFO, so at 100 MHz
the FIFO never fills. A sample that finds the FIFO full is lost and raises
an overrun event. Overrun events less than four core cycles apart may be
counted once.

Samples are counted from the first sample accepted after a restart (reset or
the end of BIST). The count of a sample is its index n.

Report port
-----------

Each descriptor is sent as eight bytes, byte 0 first, one byte per
``rpt_clk`` cycle, with ``rpt_valid`` high for each byte. Byte k carries
descriptor bits ``[63-8k:56-8k]``, so the most significant byte comes first.
Descriptors follow each other with no gap while the report FIFO holds one, so
``rpt_valid`` stays high across descriptor boundaries. The first byte with
``rpt_valid`` high after a cycle with ``rpt_valid`` low is always byte 0, and a
receiver must restart its byte count there. A descriptor is never cut short
except by ``rst_n``.

``rpt_data`` and ``rpt_valid`` change after the rising edge of ``rpt_clk`` and
are sampled by the receiver on the next rising edge. The receiver and the
board take 6.5 ns of the 14.544 ns period (an output delay of 6.5 ns), so at
the pins the data are valid at most 8.0 ns after one rising edge of
``rpt_clk`` and stay valid until the next, into a load of up to 5 pF. ``rpt_clk`` runs whenever ``rst_n`` is high.

Descriptor
~~~~~~~~~~

Descriptors are sent slot by slot in slot order. A slot with records gives one
descriptor for each record, in the order in which the records were estimated.
A slot without records gives one descriptor with count 0. In release 1.2 such
a slot gives no descriptor if ``CTRL.skip_empty`` is 1 at its close and its
``dropped`` flag is clear. A slot with count 0 and ``dropped`` set is always
reported.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:52
     - ``slot``
     - Slot number, modulo 4,096
   * - 51:36
     - ``arrival``
     - Arrival time within the slot in 1/16 sample, unsigned 12.4
   * - 35:28
     - ``power``
     - Burst power code
   * - 27:20
     - ``snr``
     - Signal-to-noise code
   * - 19:11
     - ``count``
     - Records stored for this slot, 0 to 256
   * - 10:3
     - ``index``
     - Position of this record in its slot, 0 to 255
   * - 2
     - ``collided``
     - Two or more peaks were attributed to this slot
   * - 1
     - ``dropped``
     - A record of this slot was dropped at a full queue or a full bank
   * - 0
     - ``stale``
     - A correlation history entry of this record had been overwritten, and
       its fraction was set to 0

A descriptor with count 0 has ``arrival``, ``power``, ``snr``, ``index`` and
``stale`` all 0, and may have ``dropped`` set.

SPI port
--------

The port is an SPI slave in mode 0 (clock idle low, data sampled on the rising
edge), framed by ``spi_cs_n`` low. A frame has 24 bits, most significant
first; bits after the 24th are ignored:

.. list-table::
   :header-rows: 1

   * - Bits
     - ``spi_mosi``
     - ``spi_miso``
   * - 23
     - 1 for a write, 0 for a read
     - 0
   * - 22:16
     - Register address
     - Address of the previous read
   * - 15:0
     - Write data, or don't care for a read
     - Data of the previous read

Reads are pipelined. A read frame names a register, and its value is returned
in the next frame, whatever that frame is. The value returned is the
register's value at some core clock edge between the 24th rising ``spi_sck``
edge of the read frame and the end of the minimum ``spi_cs_n`` high time that
follows the frame. A frame of fewer than 24 bits is ignored, and so is a
frame whose first rising ``spi_sck`` edge comes before ``rst_n`` rises. A write takes effect in the core within 6
core clock cycles after the 24th rising edge of ``spi_sck``.

The first frame after reset returns 0 in bits 22:0, and a frame that is
ignored leaves the returned address and data as they were.

``spi_cs_n`` must stay high for at least 50 ns between frames. ``spi_miso``
is driven while ``spi_cs_n`` is low and is low otherwise (the pad has no
tri-state). The host changes ``spi_mosi`` on the falling edge of
``spi_sck``, and ``spi_mosi`` and ``spi_cs_n`` must be valid 20 ns before the
rising edge. The chip changes ``spi_miso`` after the rising edge that samples
the bit before it, so the host must need no hold time on ``spi_miso``. Bit
23 is valid from the start of the frame, and each later bit is valid 20 ns
before the rising edge that samples it, which leaves the chip 30 ns of the
50 ns period at 20 MHz. The host takes 40% of the period on each side.

Registers
---------

Registers are 16 bits wide. Bits not named read 0 and ignore writes. An
address not listed reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4D42
     - Identification
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0000
     - bit 0 ``bist_start`` (write 1 to start BIST, reads 0), bit 1
       ``clear_counters`` (write 1 to clear every counter, reads 0), bit 2
       ``skip_empty`` (1 to send no descriptor for empty slots, reads back
       its value, release 1.2 only; a release 1.1 part reads 0)
   * - 0x02
     - ``ALPHA``
     - RW
     - 0x002B
     - bits 7:0 threshold ``alpha`` in 1/256 of the correlation bound. The
       reset value gives a crossing probability on noise of about
       1.8 x 10\ :sup:`-4` at SPAN = 48
   * - 0x03
     - ``GAP``
     - RW
     - 0x0008
     - bits 5:0 samples without a crossing that close a cluster (0 acts as 1)
   * - 0x04
     - ``GUARD``
     - RW
     - 0x0040
     - bits 7:0 samples within which the smaller of two peaks is removed
   * - 0x05
     - ``SLOT_LEN``
     - RW
     - 0x0800
     - bits 11:0 slot length L in samples. Values below 1,024 are stored as
       1,024
   * - 0x06
     - ``STATUS``
     - RO
     - 0x0000
     - bit 0 ``bist_busy``, bit 1 ``bist_done`` (set when BIST ends,
       cleared when the next BIST starts), bit 2 ``bist_fail``
   * - 0x07
     - ``BIST_FAIL``
     - RO
     - 0x0000
     - bits 6:0 one bit per macro that failed (u_cand0, u_cand1,
       u_chist_even, u_chist_odd, u_shist0, u_shist1, u_rfifo)
   * - 0x08
     - ``IRQ_STATUS``
     - RW1C
     - 0x0000
     - bit 0 ``overrun``, bit 1 ``drop``, bit 2 ``bist_done``, bit 3 ``stale``
   * - 0x09
     - ``IRQ_ENABLE``
     - RW
     - 0x0000
     - bits 3:0 enables for the bits of ``IRQ_STATUS``
   * - 0x10
     - ``OVERRUN_COUNT``
     - RO
     - 0x0000
     - Overrun events of the sample FIFO
   * - 0x11
     - ``DROP_QUEUE``
     - RO
     - 0x0000
     - Peaks dropped at a full estimator queue
   * - 0x12
     - ``DROP_BANK_FULL``
     - RO
     - 0x0000
     - Records dropped at a full bank
   * - 0x13
     - ``DROP_BANK_BUSY``
     - RO
     - 0x0000
     - Records dropped at a bank still being drained
   * - 0x14
     - ``DROP_LATE``
     - RO
     - 0x0000
     - Records that arrived after their slot's closing time
   * - 0x15
     - ``DROP_REPORT``
     - RO
     - 0x0000
     - Records dropped at a full report FIFO
   * - 0x16
     - ``STALE_COUNT``
     - RO
     - 0x0000
     - Records with the ``stale`` flag
   * - 0x17
     - ``DESC_COUNT``
     - RO
     - 0x0000
     - Descriptors written to the report FIFO. Slots that ``skip_empty``
       leaves without a descriptor add nothing
   * - 0x18
     - ``SLOT_COUNT``
     - RO
     - 0x0000
     - Slots closed, including those without a descriptor

Every write to ``CTRL`` sets ``skip_empty`` to its bit 2, so a write of
``bist_start`` or ``clear_counters`` must repeat the bit to keep it. Software
can tell a release 1.2 part by writing ``skip_empty`` and reading it back.
With the bit at 0, release 1.2 behaves at its pins exactly as release 1.1.

Every counter is 16 bits and stops at 0xFFFF. Each of the five drop counters'
events sets ``IRQ_STATUS.drop``. ``irq`` is high while any bit
of ``IRQ_STATUS`` is set together with its enable.

Concurrent events
~~~~~~~~~~~~~~~~~

- A counter read in the cycle in which it increments returns either value.
- ``clear_counters`` in the cycle of an increment leaves the counter at 0.
- A write of 1 to an ``IRQ_STATUS`` bit in the cycle in which its event
  occurs leaves the bit set.
- A write to ``ALPHA``, ``GAP`` or ``GUARD`` applies from the next sample that
  reaches the threshold test. A write to ``SLOT_LEN`` applies from the next
  slot boundary.
- A write to ``skip_empty`` applies from the next slot that closes after the
  write takes effect in the core. The drain samples the bit in the core cycle
  of the close, so a write whose request is taken in that same cycle applies
  from the slot after it.
- ``bist_start`` while BIST runs is ignored. A ``bist_start`` whose 24th
  rising ``spi_sck`` edge comes within six core cycles before BIST ends may
  start a new run or be ignored.
- Two peaks whose records meet at one bank in one cycle cannot occur, since
  the estimator writes at most one record per 16 core cycles.

Resets
------

``rst_n`` low resets the whole chip asynchronously. It must be held low for at
least 50 ns while ``clk`` runs. Its release is synchronized separately in the
core and the sample domain (two flip-flops each). While the sample domain is
in reset, no sample is accepted. Samples presented at the first three rising
edges of ``smp_clk`` after ``rst_n`` rises may be lost, and samples from the
fourth edge on are accepted. The report bus is idle (``rpt_valid`` low, the divider held and ``rpt_clk``
low) while ``rst_n`` is low, and ``rpt_clk`` starts within four core clock
cycles after its release. The first rising ``spi_sck`` edge of a frame may
come 100 ns after ``rst_n`` rises. A frame whose first rising ``spi_sck`` edge
comes before ``rst_n`` rises is ignored, whatever its length. ``smp_clk`` may
stop while no samples are sent, also through a reset.

The SPI domain has no clock of its own outside frames, so it has no reset
synchronizer. ``spi_cs_n`` high clears only the SPI bit counter and shift
register. It resets nothing else, and a frame interrupted by ``spi_cs_n``
before its 24th bit has no effect. A write request and its address and data
are held until the last bit of the next frame, so a host that raises
``spi_cs_n`` half a period after the last rising edge loses nothing.

A reset of the sample domain alone cannot occur, because both domains take
``rst_n``.

Built-in self-test
------------------

Writing 1 to ``CTRL.bist_start`` runs March C- on each of the seven macros in
turn, at the core clock. The start waits until the descriptor being sent, if
any, has ended. While BIST runs, ``STATUS.bist_busy`` is 1, ``rpt_valid`` is
low and samples are discarded. When it ends, ``bist_done`` is set, the macros
that failed are flagged in ``BIST_FAIL``, and detection restarts as after a
reset: the sample FIFO, the histories, the candidate lists and the report FIFO
are empty, the sample index and the slot number start again from 0, and
registers and counters keep their values. Index 0 after BIST may be a sample
taken up to one ``smp_clk`` period and four core cycles before the core edge
that sets ``STATUS.bist_done``, and every later sample is counted. BIST takes
about 18,000 core cycles (10 accesses for each of 256 words of seven macros)
and always fewer than 20,000.

Test modes
----------

With ``test_mode`` high, every clock domain runs from ``clk`` and every reset
comes from ``rst_n`` without synchronizers, so that scan controls them. With
``scan_en`` high as well, eight scan chains shift in on ``smp_i[7:0]`` and out
on ``rpt_data[7:0]`` at up to 25 MHz.
