Verification
============

meilen-bd is verified at its pins. One testbench, ``meilen_bd_tb``, drives
the chip as a channelizer, a host and a report receiver would, and compares
every descriptor with a bit-exact Python model of the detection chain. The
testbench never looks inside the design, so the same runs serve unchanged
for the netlists and for every mutant. Own tests that need a fault model or an internal signal are kept apart from it.

Reference model and cases
-------------------------

The model computes M, E, the threshold test, clusters, the local-maximum
filter, slot attribution and the power, SNR and fraction of every record, as
the specification gives them in section Detection. It has no clock, so it
cannot say which peaks the four-entry estimator queue drops. A case generator
writes, for each case, the sample words (with ``smp_valid``), the register
writes and the expected result.

A case is checked in one of two modes:

.. list-table::
   :header-rows: 1

   * - Mode
     - Expected result
     - Used where
   * - Exact
     - Every descriptor, bit for bit, in order
     - The queue cannot fill. The generator refuses a case in which a
       timing model of the queue finds an occupancy above 3
   * - Subset
     - Per slot, the released peaks. Each received record must be one of
       them, in order, with ``dropped`` set exactly when the count is below
       the number released
     - Streams that drop at the full queue

Where the interface leaves a few samples open (the first three samples after
a reset, or the first sample after BIST), the generator writes one variant of
the expected descriptors for each possible first sample, and the testbench
accepts any one of them.

Testbench runs
--------------

Each run starts with a reset and ends with ``BENCH PASS``. Samples
change 1.0 to 4.5 ns after the rising edge of ``smp_clk`` (100 MHz), SPI
runs at 20 MHz with a chip-select high time of 50 ns, and the core clock
takes its period from ``+period_ns``.

.. list-table::
   :header-rows: 1
   :widths: 12 38 30 20

   * - Run
     - Drives
     - Checks
     - Against
   * - ``single``
     - Seven bursts at several amplitudes and fractional starts in Gaussian
       noise, register reset values, four slots of 2,048 samples
     - Every descriptor, every counter
     - Model, exact
   * - ``slots``
     - Case ``slots``: preambles starting at offsets L-10, L-1, 0 and 125, a
       collision, and a burst 3/16 sample before the start of slot 6, at
       SLOT_LEN 1,024. Case ``late``: a preamble on the last sample of
       slot 0 at alpha 0, GUARD 255 and GAP 63, with a weaker cluster 254
       samples after its peak. Case ``drops``: full-scale samples at alpha 4,
       GAP 1 and GUARD 0 in slot 2 only, below offset 512, and silence
       elsewhere
     - Slot, offset and ``collided`` of each record, an arrival below one
       sample in slot 6, ``DROP_LATE`` at 0, queue drops flagged only on
       slot 2 and not on the empty slots on either side
     - Model, exact (``slots``, ``late``) and subset (``drops``)
   * - ``workload``
     - Full-scale samples over six slots of 1,024 at alpha 4, GAP 1 and
       GUARD 0, two bursts in each slot
     - Records as a subset of the released peaks, drop counts adding up to
       the peaks released, the figures below
     - Model, subset
   * - ``limits_alpha``
     - Cases ``alpha0`` and ``alpha12`` at GAP 63 and GUARD 255. Case
       ``alpha19``, which sets the lower threshold bits with E near
       2\ :sup:`12`. Case ``faint``: noise of about one LSB after rounding at
       alpha 0, so that M stays below 200. Case ``loud``: noise alone at
       alpha 18, GAP 1 and GUARD 0, with 48E above 2\ :sup:`18`
     - Descriptors slot by slot, no ``stale`` flag, fractions that a one-bit
       error in a correlation history word would move
     - Model, exact
   * - ``limits_bank``
     - Case ``bank``: SLOT_LEN 4,095 at GUARD 0 with full-scale samples. Case
       ``window``: 16 peaks covering every parity, lane and bank bit of the
       sample index, with ``smp_valid`` paused for 40 words after each release
     - 256 records with count 256 and ``dropped`` per slot,
       ``DROP_BANK_FULL`` above 0, the first records intact, windows read
       from the word still being assembled
     - Model, subset (``bank``) and exact (``window``)
   * - ``spi``
     - Every register and 13 unlisted addresses with four patterns, frames
       of 1, 12, 23 and 25 bits, ``spi_cs_n`` raised 25 ns after the last
       edge at 16 core clock phases, ``rst_n`` released after edges 1, 12, 23
       and 24 of a frame, a reset pulse inside a frame, overruns with the
       core clock slowed by 3, and case ``stall``
     - Read-back values, the answer of a read kept across a write frame,
       reset values after every cut frame, ``OVERRUN_COUNT``,
       ``IRQ_STATUS``, ``irq``, ``clear_counters``. In ``stall`` the core
       clock is held while 23 samples reach the empty FIFO: the first 16
       must come out in order and the other 7 be lost
     - Interface document, model for ``stall``
   * - ``resets``
     - Reset from random traffic, a mid-traffic reset that also cuts a frame,
       ``rst_n`` released 20 symbols into a preamble at four phases of
       ``smp_clk``, a reset in each of 8 core cycles of an SPI write and in
       each of 16 core cycles of a descriptor on its way out, then
       ``test_mode`` raised in mid-descriptor
     - Descriptors before and after each reset, no record before slot 0.
       In test mode the core keeps running and ``irq`` stays set,
       ``spi_cs_n`` high clears nothing, ``spi_miso`` moves on the falling
       edge of ``clk``, and ``rpt_valid`` is low while ``scan_en`` is high
     - Model with variants, interface document
   * - ``bist``
     - BIST requested while a descriptor is on the bus, a fresh stream
       after it, then case ``bist_edge``, a BIST with a second request in
       mid-run, and case ``bist_cut``
     - No descriptor cut and none started after the request, ``rpt_valid``
       low throughout, STATUS, BIST_FAIL and IRQ_STATUS, registers and
       counters kept, the BIST length, and detection from the first sample
       after the restart
     - Model, interface document
   * - ``bist_faults``
     - BIST with stuck-at cells planted in the macro models from the list
       ``bist_march_faults``: bit 47 of word 0x00 of ``u_chist_even`` at 1,
       bit 29 of word 0x5A of ``u_shist1`` at 0, and bit 0 of word 0xFF of
       ``u_rfifo`` at 1
     - ``irq`` from ``bist_done`` within 20,000 core cycles, ``STATUS``
       0x0006, ``BIST_FAIL`` naming exactly the three macros (0x0064),
       ``IRQ_STATUS``, and ``irq`` low once ``bist_done`` is cleared
     - Interface document, fault list

In case ``bist_edge`` the words ahead of BIST are full-scale and BIST itself
receives no sample, so only the flush at the end of BIST clears the delay
line. A burst from the first sample after the restart then peaks on the
first sample that can cross, whose M[n-1] reaches one sample before the
restart. In case ``bist_cut`` the length of a BIST is first measured from the
last SPI edge of the request to the rise of ``irq`` (``bist_done``
enabled), and the stream is then timed so that BIST ends 20 symbols into a
preamble. Seven variants allow the first accepted sample to fall three words
either side of the aimed one.

In the ``bist_faults`` run a cell stuck at 0 shows only where BIST reads a
word of ones, and a cell stuck at 1 only where it reads a word of zeros. The
cells of ``u_chist_even`` and ``u_shist1`` are therefore found by one of the
two compares each, and a BIST that never reads flags no macro. Word 0xFF is
the first word of both down elements and the last of both up elements.

In the ``resets`` run, rpt_data is not checked during scan shift because the
inserted scan chains leave on those pins, and nothing is judged after the
shift, which scrambles every flip-flop of the netlist. The run ends with a
reset.

Every run also watches the pins from its first reset release:

.. list-table::
   :header-rows: 1

   * - Monitor
     - Rule
   * - Receiver
     - A descriptor is never cut, except by ``rst_n``. Bytes are taken on the
       falling edge of ``rpt_clk``
   * - Report timing
     - ``rpt_data`` and ``rpt_valid`` change only at a rising edge of
       ``rpt_clk``, whose period is two core cycles
   * - Reset
     - ``rpt_valid`` low and ``rpt_clk`` low and still while ``rst_n`` is
       low. ``rpt_clk`` running again within five core cycles of the release
   * - BIST
     - ``rpt_valid`` low from the request to the end
   * - SPI
     - ``spi_miso`` low while ``spi_cs_n`` is high
   * - Watchdog
     - 3 ms of simulated time, 3.5 ms in the ``long`` run

The SPI model starts with ``spi_cs_n`` low for 1 ns. A simulator applies an
asynchronous clear on its edge only, so a chip select held high from time 0
would leave the SPI bit counter at its random start value in the runs from
random starts.

The ``long`` run (below) streams past sample 2\ :sup:`18` and slot 255.
The ten runs take 5 to 8 s together on the RTL, against a limit of 40 s
(``bist_faults`` 0.2 s), and the sign-off bench check takes 17 to 21 s with
the build. All ten also pass on the synthesised and the final netlist of run
14 from three random starts and from all ones (sign-off's ``gatesim`` on that
build, 164 s on 4 threads).

Macro models
------------

Sign-off's bench, gatesim and mutant runs, and ``make -f tests/Makefile
bench``, take both SRAM macros from the model named in the macro entries of
the sign-off configuration. The other own tests keep the kit's models, and
``bist-fault`` its own. The model instantiates the kit's behavioral core
unchanged and lays stuck-at cells over its read data. The cells come from the
list that ``+faults`` names, one row of seven hex digits per cell:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 27:24
     - Kind: 1 stuck at 0, 2 stuck at 1, 0 no cell
   * - 23:20
     - Not 0 where the testbench expects the macro flagged in ``BIST_FAIL``
   * - 19:16
     - Macro, numbered as in ``BIST_FAIL``
   * - 15:8
     - Word address
   * - 7:0
     - Bit

A model takes the rows of the macro whose instance name (``u_cand0`` to
``u_rfifo``) is a segment of its hierarchical path, so that one list serves
the RTL and the flat netlist. The overlay follows the address of the last
read, write-through included, so a cell reads stuck whatever byte mask wrote
it. Without ``+faults``, or with no row for the macro, the output is the
core's own. The own test ``macro-model`` checks this on 20,000 random cycles
of both ports, with write-through, partial masks and switches of
``A_BIST_EN``: the traces of the kit's models and of these, unknown bits
included, are identical. With the list of ``bist_faults`` planted
(``macro-model-bad``) they first differ in cycle 60.

Timing exceptions
-----------------

The constraints hold no multicycle path and no false path inside one
clock. ``spi_miso`` changes after the rising ``spi_sck`` edge, so
``spi_cs_n`` reaches only rising-edge registers and needs no multicycle path.
The testbench still asserts mode 0 on every frame of every run: a falling
edge of ``spi_sck`` after ``spi_cs_n`` falls and before the first rising
edge is an error.

Workload figures
----------------

The ``workload`` run prints these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - Value
   * - ``sample_overruns``
     - ``OVERRUN_COUNT`` after the run
     - 0
   * - ``report_cycles_per_descriptor``
     - Core cycles from byte 0 of the second descriptor of a slot to byte 0
       of its last, per descriptor, while the bank drains ahead
     - 16.00
   * - ``saturated_from_ns``
     - Start of the saturated stream
     - 16,777
   * - ``saturated_to_ns``
     - End of the six loaded slots
     - 78,225

The run receives 533 descriptors with 532 records of 1,369 released peaks,
and 837 peaks dropped at the full queue.

Own tests
---------

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
     - Fails on purpose with
   * - ``make model-test``
     - The model's preamble, rounding, threshold, cluster, filter, fraction
       and field rules, and that every written case agrees with the model run
       again on its stimulus
     - A copy of a case with one SNR field off by one
   * - ``make model``
     - Writes the cases again
     -
   * - ``make -f tests/Makefile bench``
     - Every testbench run, built with Verilator
     - ``bist-faults-bad``, the list of ``bist_faults`` with the cell of
       ``u_chist_even`` expected in ``u_chist_odd``
   * - ``make -f tests/Makefile latency``
     - FIFO output to threshold decision inside the core, at most 11 core
       cycles (7 measured)
     - ``latency-bad``, a limit below the measured value
   * - ``make -f tests/Makefile bist-fault``
     - BIST against stuck-at cells in an own macro model, each failing macro
       flagged in ``BIST_FAIL``
     - ``bist-fault-bad``, a fault list with a wrong flag
   * - ``make -f tests/Makefile macro-model``
     - The macro models of the bench against the kit's, cycle by cycle,
       without ``+faults``
     - ``macro-model-bad``, the list of ``bist_faults`` planted
   * - ``make -f tests/Makefile xprop``
     - Four-state simulation of a plain-Verilog copy of the RTL, no unknown
       control output from the second core cycle after the reset release
     - ``xprop-bad``, no reset
   * - ``make own-tests``, ``make own-tests-bad``
     - The four own tests, and each of them and the ``bist_faults`` run
       failing on its bad input
     -
   * - ``make eco-src``
     - The release 1.2 patch applied to a copy of the sources, and the
       release 1.1 cases written again by the patched generator byte for
       byte as committed
     - ``eco-src-bad``, a copy of the patch whose ``drain.sv`` hunk no longer
       applies

Mutants and coverage
--------------------

The mutant results come from ``signoff run signoff/meilen_bd.toml -j 4
--only mutants``, with the ``--seed`` option named in the first column, and
the coverage from ``--only coverage``. Both include the ``long`` and
``bist_faults`` runs. All four draws and the coverage were run on commit
``ba9a6af`` with the ``bist_faults`` run and the macro models added, before
that change was committed. The sign-off run of run 15 (commit ``6a930b6``)
gave the same default draw and coverage.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 85%)
     - Control logic (bar 70%)
   * - Default
     - 28 of 30
     - 18 of 20
   * - ``--seed 1``
     - 27 of 30
     - 17 of 20
   * - ``--seed 2``
     - 29 of 30
     - 17 of 20
   * - ``--seed 3``
     - 30 of 30
     - 18 of 20

.. list-table::
   :header-rows: 1

   * - Coverage
     - Reached
     - Bar
   * - Lines
     - 986 of 993
     - 90%
   * - Branches
     - 410 of 415
     - 90%

On commit ``ba9a6af`` without ``bist_faults`` and with the kit's macro
models, the default draw caught 28 of 30 and 19 of 20, ``--seed 1`` 27 of 30
and 18 of 20, and ``--seed 2`` 28 of 30 and 16 of 20. ``bist_faults`` catches
the two ``mbist`` survivors of ``--seed 2``. With the kit's models, sign-off
set two mutants aside as changes of a macro's idle pins: ``mbist`` ``wen_q``
never reset in the default draw and ``drain`` ``dropped_q`` loaded in a
restart in ``--seed 1``. With the project's models it sets neither aside, so
both stay survivors, listed below.

The lines and branches not reached are the SNR limits (S = 0, and a result
below 0 or above 255), the hold of a drained record while the report FIFO is
full, and the default arm of the BIST state machine.

Before the runs gained their checks of test mode, of ``rpt_clk`` in reset,
of the read answer across a write, and the cases ``drops``, ``faint``,
``alpha19``, ``stall``, ``bist_edge`` and the new ``window``, the default
draw caught 26 of 30 and 18 of 20, and ``--seed 2`` 21 of 30 and 14 of 20.

The ``--seed 1`` draw then caught 25 of 30, below the bar, and 16 of 20. Its
nine survivors are the first nine rows below. The last two are the ``mbist``
survivors of ``--seed 2``, which the ``bist_faults`` run catches.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Place
     - Mutant
     - Caught by
   * - ``drain.sv``, line 166
     - ``desc_q`` never reset
     - ``resets``, reset in test mode with the clock stopped.
       ``DESC_COUNT`` reads 1
   * - ``est.sv``, line 190
     - Bit 14 of ``pair_q + 1`` inverted, bank 1
     - ``long``. The record of slot 255 has snr 171 instead of 201
   * - ``reset_sync.sv``, line 11
     - First stage of the sample reset synchronizer stuck at 1
     - ``resets``, case ``reset_cut``. One sample is lost after the
       release instead of two
   * - ``mbist.sv``, line 132
     - ``func_hold`` low in the RELEASE state of BIST
     - ``bist``, case ``bist_cut``. The first sample used was taken 46.3 ns
       before ``irq`` rose, against 26.3 ns without the mutant
   * - ``smp_hist.sv``, line 88
     - Macro read while serving from the assembly register
     - Not caught, see below
   * - ``corr_hist.sv``, line 43
     - Bank 0 read for odd entries too
     - Not caught, see below
   * - ``spi_port.sv``, line 57
     - ``data_q`` never reset
     - Not caught, see below
   * - ``est.sv``, line 492
     - ``signal_q`` loaded in every step
     - Not caught, see below
   * - ``regs.sv``, line 145
     - ``DROP_LATE`` counter adds 0
     - Not caught, see below
   * - ``mbist.sv``, line 227
     - Read compare of ``u_shist1`` blind to a 0 in a word of ones
     - ``bist_faults``. ``BIST_FAIL`` reads 0x0044 instead of 0x0064
   * - ``mbist.sv``, line 172
     - Read enable never set
     - ``bist_faults``. ``STATUS`` reads 0x0002 and ``BIST_FAIL`` 0

In the ``resets`` run, ``clk`` is stopped while slot 0 of case ``reset_mid``
drains, ``test_mode`` is raised, and ``rst_n`` is pulsed low for 50 ns with
the clock still stopped, as scan applies it. The clock then runs four cycles
in test mode before ``test_mode`` falls, and every register must read its
reset value. A flip-flop that the reset leaves set reaches a counter in those
four cycles.

In case ``reset_cut`` the samples at the first two ``smp_clk`` edges after
the release of ``rst_n`` must be lost, at all four release phases. The
sample reset passes two flip-flops before the input registers take their
first word, so the third edge is the first that can deliver one. The
interface allows a third sample to be lost, which metastability in the
synchronizer can cause.

In case ``bist_cut`` no sample taken one sample period and four core cycles
(39.1 ns) or more before ``irq`` rises may be used. The restart ends at the
core edge that sets ``bist_done``, one cycle before ``irq`` rises, and the
sample FIFO hands a word to the core at most one sample period and three core
cycles after the edge that takes it. An earlier word therefore reached the
core during BIST. Without the mutant, the sample taken 36.3 ns before ``irq``
is discarded.

The ``long`` run streams 263,934 words at alpha 43, GAP 1, GUARD 0 and
SLOT_LEN 1,024. The testbench drives the first 260,552 as silence, and case
``long`` holds the rest: noise, a burst whose peak is on sample
2\ :sup:`18` + 8, a pause of 40 words after its release, and the samples
that close slot 256. The newest word of the peak's window is word
2\ :sup:`15` + 1 of the sample history, still in the assembly register when
it is read, and the estimator's word count for its bank passes 2\ :sup:`14`
inside the window. The case generator checks that the record would change if
that word came from the macro. All 257 descriptors are compared exactly, so
the run also covers sample indices above 2\ :sup:`18` and slot numbers above
255. It takes about 3 s of the bench's time.

The ``--seed 3`` draw holds bit 18 of the scaled energy 48E at 0 where it
enters row 1 of the threshold sum (``cfar.sv``, line 56). While alpha bit 1
is set, the threshold then falls by 2\ :sup:`19` at every sample where that
bit is set, which first happens for E from 5,462 to 10,922. The mutant used
to survive every case. It moves no threshold decision in the cases at
alpha 43, and in ``alpha19`` it moves five, each within 28 samples of a
crossing, so GAP 63 joins it to a cluster whose peak stays the same.

Case ``loud`` in the ``limits_alpha`` run now catches it. The case streams
noise alone over two slots of 1,024 at alpha 18 (rows 1 and 4), GAP 1 and
GUARD 0, so every crossing is a record of its own. E stays between 4,987 and
11,462, and bit 18 of 48E is set at 98% of the samples. The model gives 56
records, and with the mutant the run receives 78. The case generator checks
that the records change when that bit is lost in row 1. Every other
survivor is listed below.

Survivors that no test at the pins can reach
--------------------------------------------

A mutant listed here changes no pin for any input that the interface
allows, or changes it only by an amount that the interface leaves open.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Draw
     - Mutant
     - Reason
   * - Default
     - ``mbist`` address bit 4 inverted
     - Every March element still visits each word once, and a down element
       still runs the up order backwards, so the test remains March C-. With
       fault-free macros nothing at the pins changes, not even the BIST length
   * - Default
     - ``est`` ``pair_q`` never reset
     - ``pair_q`` is loaded at every take, together with ``active_q``, and
       addresses a window read only while ``active_q`` is set. Outside that it
       reaches a macro address while the macro is disabled and a compare
       whose result is used only with a grant
   * - Default
     - ``mbist`` ``wen_q`` never reset
     - Without its reset it can hold 1 only from power-up or a reset during
       a BIST write until the next clock edge, which loads 0. The reset holds
       ``bist_en`` and ``bist_men`` at 0 all that time, and a BIST write
       needs both
   * - Default
     - ``est`` ``stale_q`` never loaded
     - A record is stale only if a history entry is overwritten before it is
       read, that is 512 samples after its peak. A record is estimated at most
       468 samples after its peak, and the core takes at most one sample per
       cycle, so this holds at every setting and clock ratio
   * - ``--seed 1``
     - ``smp_hist`` reads the macro when serving from the assembly register;
       ``corr_hist`` reads bank 0 for odd entries too
     - An extra read whose data are never selected. Where it meets a write,
       the macro writes through, so the stored word is the same
   * - ``--seed 1``
     - ``spi_port`` ``data_q`` never reset
     - It is loaded at the end of every frame that raises a request, before
       the core takes it
   * - ``--seed 1``
     - ``est`` ``signal_q`` loaded in every step
     - Its input changes only at the latch, so it holds the same value at
       steps 2 to 4, where it is used
   * - ``--seed 1``
     - ``regs`` ``DROP_LATE`` counter adds 0
     - Legal operation never drops a record late
   * - ``--seed 1``
     - ``drain`` ``dropped_q`` loaded at a slot close during a restart
     - It reaches only the data input of the report FIFO, which is not
       written during a restart, and every drain after the restart loads it
       again at its own close
   * - ``--seed 2``
     - ``drain`` drop of a report only during a restart
     - The report FIFO never fills, so ``DROP_REPORT`` is 0 either way
   * - ``--seed 2``
     - ``drain`` ``slot_q`` loaded in every cycle
     - It then follows the slot before the current one, which changes 512 or
       more samples after a close, while a drain ends within 275 core cycles
   * - ``--seed 2``
     - ``peak`` queue entries written during a restart
     - The pointers restart at 0, and every entry is written again before it
       is read
   * - ``--seed 2``, ``--seed 3``
     - ``est`` ``negative_q``, ``slope_q`` or ``final_slot_q`` loaded outside
       their step
     - Their inputs are final before the step and do not change until the
       record is written, because the next peak is taken at least 16 cycles
       after this one
   * - ``--seed 3``
     - ``peak`` ``record_busy`` stuck at 0
     - A record never meets a bank that is still being drained

Not covered
-----------

- Faulty macros have stuck-at cells only, which every March element finds
  in any address order, so no run checks the address order of BIST.
- ``stale``, ``STALE_COUNT``, ``DROP_BANK_BUSY``, ``DROP_LATE`` and
  ``DROP_REPORT`` are never raised, because legal operation never reaches
  their events. Their counters and flags are checked only at 0.
- No case sets alpha bit 6 or 7, so the two largest rows of the threshold
  sum are never exercised. At alpha 128 and above only clean bursts cross,
  and too few of their samples fall near the threshold to show an error in
  a low bit.
- Scan shift through the inserted chains, with ``spi_cs_n`` high, is not
  simulated by the bench. The RTL has no chains, and the runs check only the
  forced-low ``rpt_valid`` and the SPI clear bypass. The gate-level scan
  shift test below shifts the chains of the final netlist.
- The overrun count is checked only for being above 0. An even number of
  overrun events between two core clock edges cancels in the toggle
  synchronizer, which only a held or much slowed core clock can cause.

Release 1.2
-----------

Release 1.2 adds ``CTRL.skip_empty``. It is verified on a patched copy of the
sources, because the release 1.1 RTL stays as it is. ``eco/skip_empty.patch``
changes the RTL, the model, the case generator, the testbench and the list of
runs, and ``make eco-src`` applies it to a copy under
``build/eco/skip_empty/src``. The patched generator then writes every case
again into the copy. The release 1.1 cases must come out byte for byte as
committed, which shows that the patched model gives release 1.1 with the bit
at 0. The new cases, ``skip_slots`` and ``skip_drops``, exist only in the
copy, and the patched testbench reads all its cases from there, since the
bench runs from the project root. ``signoff/meilen_bd_skip_empty.toml``
judges the copy.

The model takes each write of the bit at a sample position. A write at
sample n is taken in the core cycle in which sample n reaches the slot
counter, or after it and before the next sample, so a close at sample n still
sees the value from before the write. In subset mode a slot that the bit
leaves without a descriptor has no entry in the expected file, and the
configuration word 10 of a case gives the number of such slots.

.. list-table::
   :header-rows: 1
   :widths: 12 38 30 20

   * - Run
     - Drives
     - Checks
     - Against
   * - ``skip_empty``
     - Writes of 0x0004, 0xFFF8, 0xFFFC, 0x0006 and 0x0002 to ``CTRL``, a
       reset and a BIST with the bit set. Case ``skip_slots``: twelve slots of
       1,024 at alpha 43, GAP 8 and GUARD 64, bursts in noise in slots 0, 3
       and 10 and silence elsewhere, the bit set in mid-stream between the
       closes of slots 1 and 2, and one write timed to each close of slots 5
       to 9. Case ``skip_drops``: the bit set from the start, full-scale
       samples at alpha 4, GAP 1 and GUARD 0 over the last 200 samples of
       slots 1, 3 and 5, each followed by one peak in the next slot that
       meets a full queue
     - Bit 2 reads back and bits 0, 1 and 15:3 read 0, the bit is 0 after
       reset and kept through BIST. Every descriptor, ``DESC_COUNT`` equal to
       the descriptors received and ``SLOT_COUNT`` to every closed slot. At
       least one slot with count 0 and ``dropped`` set while the bit is 1
     - Model, exact (``skip_slots``) and subset (``skip_drops``), interface
       document

A close cannot be seen at the pins, so the testbench times one from the
sample stream. The stream pauses for 150 words ahead of the closing sample of
each of slots 5 to 9, while the testbench shifts in 23 bits of a ``CTRL``
write. The FIFO write of the closing sample then falls on a known ``smp_clk``
edge, and the drain takes the close at the 11th core edge after the first one
that follows it. A request is taken at the second core edge after the first
one that follows the 24th rising ``spi_sck`` edge. Both numbers were counted
on the RTL with a probe simulation outside the bench. The testbench sends the
24th edge in the middle of a core cycle, so that it never meets a clock edge.

.. list-table::
   :header-rows: 1

   * - Slot
     - Request minus close, core cycles
     - Bit written
     - Bit at the close
     - Descriptor
   * - 5
     - -2
     - 0
     - 0
     - count 0
   * - 6
     - -1
     - 1
     - 1
     - none
   * - 7
     - 0
     - 0
     - 1
     - none
   * - 8
     - +1
     - 1
     - 0
     - count 0
   * - 9
     - +2
     - 0
     - 1
     - none

Slots 6 and 7 decide the rule of the interface document (section Concurrent
events). A drain that sampled the bit one cycle late would report slot 6, and
one that took a write in the cycle of its request would report slot 7. In
case ``skip_drops`` slots 4 and 6 lose their only peak at the full queue and
give count 0 with ``dropped`` set, and slot 2 keeps its record.

The one intended difference at the pins is in the ``spi`` run. It writes
0xFFFC to ``CTRL``, and release 1.1 expects ``CTRL`` to read 0x0000
afterwards. On the release 1.2 RTL the release 1.1 testbench therefore fails
with "register 0x01 reads 0x0004, expected 0x0000" (sign-off run
``eco_bench_base``), and the patched testbench expects 0x0004 there. No other
release 1.1 run changes.

The sign-off runs below were made on commit ``ba9a6af`` with this change
applied, before the ``bist_faults`` run joined both benches, so they count
nine release 1.1 runs and ten release 1.2 runs. The release 1.2 sign-off run
of run 15 (runs/eco_skip_empty.rst) repeated them with all eleven: bench 16 of
16 items, coverage 992 of 999 lines and 414 of 419 branches, mutants 28 of 30
and 18 of 20 in the default draw, and gatesim 22 of 22, every run on the
synthesized and the final ECO netlist from three random starts and from all
ones.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - ``eco_bench``
     - ``signoff run signoff/meilen_bd_skip_empty.toml -j 4 --only lock,design,bench``
     - Lock, design and bench pass, all ten runs in 5.9 s of simulation
   * - ``bench``
     - ``signoff run signoff/meilen_bd.toml -j 4 --only lock,design,bench``
       (release 1.1)
     - Lock, design and bench pass, all nine runs in 5.3 s of simulation
   * - ``eco_coverage``
     - The release 1.2 configuration, ``-j 4 --only coverage``
     - 992 of 999 lines, 414 of 419 branches
   * - ``eco_mutants``
     - The release 1.2 configuration, ``-j 4 --only mutants``
     - 28 of 30 over all modules, 19 of 20 in control logic
   * - ``eco_mutants_seed1``
     - The same with ``--seed 1``
     - 26 of 30, 18 of 20
   * - ``eco_mutants_seed2``
     - The same with ``--seed 2``
     - 28 of 30, 16 of 20
   * - ``eco_mutants_seed3``
     - The same with ``--seed 3``
     - 30 of 30, 18 of 20

The lines and branches not reached are those of release 1.1. Of the changed
logic, the four draws took only ``!skip_empty`` inverted in the drain (default
draw and ``--seed 2``), which the ``workload`` run catches. Every survivor is
of a kind listed under Survivors that no test at the pins can reach, except
``cfar`` ``restart_q`` never reset in the ``--seed 1`` draw. That register
follows ``restart``, which the BIST controller holds at 0 during a reset while
the clock runs, so it is 0 before the reset ends either way.

Since the draws hardly reach the new logic, the ``skip_empty`` run was also
run outside sign-off on altered copies of the release 1.2 RTL, and on the
release 1.1 RTL. It failed on every one.

.. list-table::
   :header-rows: 1

   * - RTL
     - First failure of the ``skip_empty`` run
   * - Release 1.1
     - ``CTRL`` reads 0x0000 after the write of 0x0004
   * - ``skip_empty_q`` without reset
     - ``CTRL`` reads 0x0004 after the reset
   * - ``dropped`` left out of the drain's condition
     - Case ``skip_drops`` misses the descriptor of slot 4
   * - The drain takes a write in the cycle of its request
     - Case ``skip_slots`` receives slot 7
   * - The drain samples the bit one cycle late
     - Case ``skip_slots`` receives slot 6

The release 1.2 testbench ran on the ECO's netlists in that gatesim check. The
own gate-level runs (scan shift on all eight chains, BIST on the netlist and
the four-state reset) passed on the ECO's final netlist too.

Release 2.0
-----------

Release 2.0 keeps release 1.2's function, testbench, cases and workload. Its
sources are release 1.2's copy with ``power/low_power.patch``, which adds the
clock gate wrapper and the gates and changes no model, case or test. ``make
lp-src`` writes them to ``build/low_power/src``, and
``signoff/meilen_bd_low_power.toml`` judges that copy with release 1.2's
eleven runs.

Every gated register must hold the value that it holds in release 1.2 in
every cycle. Before the patch went in, this was compared outside the
committed scripts, with throw-away benches that are not part of the project.
Each changed module (``corr``, ``mbist``, ``regs``) ran beside its release
1.2 copy for 568,004 random cycles with resets, restarts, BIST runs with
faults and saturated counters, and registers and outputs matched in every
cycle. Three copies with a wrong enable (among them a ``mag`` stage one
cycle late) failed. The whole chip also ran beside release 1.2 under all
eleven runs with the kit's cell models, with no difference at the pins.

Every enable is also high while the core reset is asserted. Without that
term the ``spi`` run failed on the first try: the bench holds ``rst_n`` low
from time zero, a two-state simulator sees no falling edge, and a closed gate
never clocked the configuration registers into their reset values (register
0x02 read 0x0000 where 0x002B is expected).

Run 20's sign-off of release 2.0 (``make low-power-signoff``) gave these
figures on the copy.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``bench``
     - 16 of 16 items, all eleven runs pass
   * - ``coverage``
     - 995 of 1,002 lines (99.3%), 412 of 418 branches (98.6%)
   * - ``mutants``
     - 28 of 30 (one more proved equivalent), 18 of 20 in control logic (two
       more proved equivalent), default draw
   * - ``gatesim``
     - 22 of 22, every run on the synthesized and the final netlist from
       three random starts and from all ones
   * - ``equiv``
     - 5,097 of 5,097 registers' next states, clocks and edges, and resets
       proved equal to the synthesized netlist, with ``scan_en`` at 0

The lines not reached are release 1.2's, and one new branch: a counter that
is clocked while saturated at 0xFFFF (``regs.sv``, the counter's hold
branch), which no run reaches, since it would take 65,535 events of one kind.

The four survivors are ``est`` ``pair_q`` never reset, ``mbist`` address bit 4
inverted and ``mbist`` ``wen_q`` never reset, which the list under Survivors
that no test at the pins can reach argues for release 1.1, and ``func_hold``
stuck at 1 as the condition that clears ``step_q`` in the logic of ``est``
``stale_q``. The last rests on the same argument as ``stale_q`` never loaded
in that list (no record can be read stale), which is argued and not proved.
No mutant of this draw lies in the gated logic. The gate-level runs of the
project (scan shift through all eight chains, BIST on the netlist, four-state
reset, latency) passed on release 2.0's final netlist as well.

Release 3.0
-----------

Release 3.0 has release 2.0's sources, testbench, cases and workload, so
``signoff/meilen_bd_compact.toml`` judges the same copy in
``build/low_power/src`` with the same eleven runs, and its bench, coverage and
mutant figures are release 2.0's. What is new is the layout: the compact
outline, the spare cells and the flow changes listed in the specification's
section Release 3.0. The gate-level runs therefore matter most.

- Scan shift runs through all eight chains on release 3.0's final netlist.
  The spare flip-flops (``spare_*``) join no chain, and the chain trace
  counts neither them nor their tie cells as strays.
- The BIST run on the netlist, the four-state reset run and the latency
  check run on the final netlist as for release 2.0.
- Sign-off's ``equiv`` proves the same 5,097 registers as for release 2.0.
  The spare flip-flops have no counterpart in the RTL, and sign-off leaves
  them out without a listing.
- ``make spare-cells`` checks every spare input on a tie net of the spares,
  every spare output open, the supplies connected, the cells locked and kept,
  and the spare area between 0.7% and 1.5% of the standard cells.
  ``spare-cells-bad`` shows it failing with one output on a working net and
  with one input left open.

Gate-level simulations
----------------------

Three own tests run on the final netlist of the layout in Icarus Verilog,
with the kit's pad and SRAM models and a copy of its cell models. The kit's
cell models carry no delays. In such a run every clock buffer still costs one
simulation step, so a register whose clock passes fewer buffers than the next
register on a scan chain updates before that register samples, and a bit
passes both in one edge. ``tests/netlist/q_delay_models.py`` therefore writes
a copy of the cell models into each run's folder with 0.1 ns on the outputs of
every flip-flop and latch, and fails if a register model lacks the output
primitive that it delays (``q-delay-models-bad``). The clock tree stays at
zero delay, so all registers sample at the same time. No SDF is read, so these
runs check connectivity and function and say nothing about timing, which
sign-off's static analysis covers. Each target takes the netlist from ``NETLIST``, which defaults
to ``build/flow/results/ihp-sg13g2/meilen_bd/base/6_final.v``, and fails if the
file is missing. The scan shift test also reads the clock tree log of the same
layout (``SCAN_LOG``, by default ``4_1_cts.log`` in its logs folder) and fails
without it.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
     - Fails on purpose with
   * - ``make -f tests/Makefile scan-shift``
     - Every scan flip-flop on exactly one chain, and each chain shifting
       from ``smp_i[k]`` to ``rpt_data[k]`` in exactly its traced number of
       cycles
     - ``scan-shift-bad``, a copy of the netlist with one flip-flop left out
       of chain 3
   * - ``make -f tests/Makefile bist-netlist``
     - BIST started and read back over SPI, every macro passing
     - ``bist-netlist-bad``, bit 9 of the read data of ``u_chist_odd`` held
       at 0
   * - ``make -f tests/Makefile xprop-netlist``
     - The RTL four-state testbench and settings, on the netlist
     - ``xprop-netlist-bad``, no reset

Scan shift
~~~~~~~~~~

A script traces each chain back from the ``rpt_data[k]`` pad through the
report pin multiplexer, buffers, scan flip-flops (by ``SCD``) and lockup
latches to the ``smp_i[k]`` pad. It fails when a flip-flop or latch of the
netlist is on no chain or on two, when a scan flip-flop takes its scan enable
from anywhere but ``scan_en``, when a clock does not reach ``clk`` in test
mode, or when a chain's flip-flop count differs from the count that the flow
printed when it stitched the chains. The number of shift cycles of a chain
follows from the clock edge of each element. A chain that begins with a
falling-edge flip-flop shifts in one cycle fewer than it has flip-flops,
because that flip-flop takes its bit in the cycle in which it is applied.

The testbench holds ``test_mode``, ``scan_en``, ``rst_n`` and ``spi_cs_n``
high and runs ``clk`` at 25 MHz. The scan inputs change 5 ns after the rising
edge and the outputs are strobed 5 ns before the next one, inside the 10 ns
input and output delays of the scan_shift constraints. Each chain receives its
own maximal-length sequence for twice the longest chain plus 64 cycles. A chain
passes when its output is unknown for exactly its number of shift cycles and
then follows its input bit for bit. ``rpt_valid`` must be low in every cycle.
The specification gives no rule for ``spi_miso`` and ``irq`` in scan shift, so
the run only prints the cycle from which they are known (616 on this netlist).

Results on the final netlist of run 14 (:doc:`../runs/closing_runs`), with
5,091 scan flip-flops, every one on a chain. Run 12's netlist gave the same:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flip-flops
     - Lockup latches
     - Shift cycles
     - Result
   * - 0
     - 634
     - 1
     - 634
     - pass
   * - 1
     - 636
     - 1
     - 636
     - pass
   * - 2
     - 635
     - 2
     - 635
     - pass
   * - 3
     - 635
     - 1
     - 635
     - pass
   * - 4
     - 641
     - 1
     - 641
     - pass
   * - 5
     - 635
     - 1
     - 635
     - pass
   * - 6
     - 638
     - 1
     - 638
     - pass
   * - 7
     - 637
     - 2
     - 637
     - pass

With the kit's zero-delay models, chain 7 of runs 9 and 10 gave its first bit
one cycle early, with 341 of 709 bits wrong. It is the chain of the report
divider ``u_core/u_clk_rst/div_q``, whose clock passes 17 buffers after the
``clk`` pad, while the register after it on the chain
(``u_core/u_rpt_tx/next_data_q[7]``) is clocked through 24. In zero delay the
divider's output therefore changed before its successor sampled it. With the
delayed register outputs the same netlist of run 10 passes all eight chains,
and ``scan-shift-bad`` still fails on chain 3. Sign-off's scan shift hold,
which times that hop with the extracted delays, met at every corner in runs 10
and 14.

The netlist of run 7 passed all eight chains (616 to 624 flip-flops) with
the zero-delay models. In ``scan-shift-bad`` the script writes a copy of the netlist in which the
flip-flop after the middle of chain 3 takes the scan input of the one before
it, and the testbench runs the copy against the lengths of the unbroken
netlist. Chain 3 then gives its first bit one cycle early and 347 of 693 bits
wrong, and the other seven chains pass. The script itself refuses the copy,
with one scan flip-flop on no chain.

Memory BIST
~~~~~~~~~~~

The testbench resets the chip, reads ``ID``, enables ``IRQ_STATUS.bist_done``,
writes ``CTRL.bist_start`` and waits for ``irq``. It then reads ``STATUS``,
``BIST_FAIL`` and ``IRQ_STATUS`` with the SPI host of the main testbench. It
passes with ``STATUS`` 0x0002, ``BIST_FAIL`` 0, ``IRQ_STATUS`` 0x0004, ``irq``
within 20,000 core cycles of the last SPI edge of the request and
``rpt_valid`` low throughout. On the final netlists of runs 12 and 14 ``irq`` rises
17,957 core cycles after the request and every macro passes: ``u_cand0``,
``u_cand1``, ``u_chist_even``, ``u_chist_odd``, ``u_shist0``, ``u_shist1``
and ``u_rfifo``. With the stuck bit of
``bist-netlist-bad``, ``STATUS`` reads 0x0006 and ``BIST_FAIL`` 0x0008, which
flags ``u_chist_odd`` alone.

Four-state reset
~~~~~~~~~~~~~~~~

``xprop-netlist`` compiles the RTL run's testbench and reset setting against
the netlist. Every scan flip-flop starts unknown. From the second core cycle
after the reset release, none of ``rpt_valid``, ``rpt_clk``, ``spi_miso`` and
``irq`` is unknown in 1,190 core cycles. ``rpt_data`` is not judged. Without
a reset, 1,188 of the 1,190 cycles have an unknown control output.

Run times
~~~~~~~~~

Each run uses one thread, and its time includes the Icarus build of about
4 s. The times are from run 14's ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Target
     - Simulated
     - Wall time
   * - ``scan-shift``
     - 1,346 shift cycles
     - 52 s
   * - ``bist-netlist``
     - 144 us
     - 76 s
   * - ``xprop-netlist``
     - 8.8 us
     - 18 s

A scan capture cycle, the functional testbench runs and delays other than
the 0.1 ns on register outputs, including hold in scan shift, are not
simulated on the netlist.
