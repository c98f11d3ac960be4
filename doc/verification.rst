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

In case ``bist_edge`` the words ahead of BIST are full-scale and BIST itself
receives no sample, so only the flush at the end of BIST clears the delay
line. A burst from the first sample after the restart then peaks on the
first sample that can cross, whose M[n-1] reaches one sample before the
restart. In case ``bist_cut`` the length of a BIST is first measured from the
last SPI edge of the request to the rise of ``irq`` (``bist_done``
enabled), and the stream is then timed so that BIST ends 20 symbols into a
preamble. Seven variants allow the first accepted sample to fall three words
either side of the aimed one.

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
The nine runs take 6 to 8 s together on the RTL, against a limit of 40 s,
and the sign-off bench check takes 13 to 20 s with the build. They also pass
on the synthesised netlist from three random starts and from all ones.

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
     -
   * - ``make -f tests/Makefile latency``
     - FIFO output to threshold decision inside the core, at most 11 core
       cycles (7 measured)
     - ``latency-bad``, a limit below the measured value
   * - ``make -f tests/Makefile bist-fault``
     - BIST against stuck-at cells in an own macro model, each failing macro
       flagged in ``BIST_FAIL``
     - ``bist-fault-bad``, a fault list with a wrong flag
   * - ``make -f tests/Makefile xprop``
     - Four-state simulation of a plain-Verilog copy of the RTL, no unknown
       control output from the second core cycle after the reset release
     - ``xprop-bad``, no reset
   * - ``make own-tests``, ``make own-tests-bad``
     - The three own tests, and each of them failing on its bad input
     -

Mutants and coverage
--------------------

The mutant results come from ``signoff run signoff/meilen_bd.toml -j 4
--only mutants``, with the ``--seed`` option named in the first column, and
the coverage from ``--only coverage``. Both include the ``long`` run. The
default draw, ``--seed 1``, ``--seed 3`` and the coverage were run on commit
``70b5810`` with case ``loud`` added to the ``limits_alpha`` run, before that
change was committed (coverage 99.3% of lines and 98.8% of branches). The
``--seed 2`` draw was run on commit ``1b0af44``, before the estimator's read
register.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 85%)
     - Control logic (bar 70%)
   * - Default
     - 28 of 30
     - 19 of 20
   * - ``--seed 1``
     - 27 of 30
     - 18 of 20
   * - ``--seed 2``
     - 28 of 30
     - 15 of 20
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

The lines and branches not reached are the SNR limits (S = 0, and a result
below 0 or above 255), the hold of a drained record while the report FIFO is
full, and the default arm of the BIST state machine.

Before the runs gained their checks of test mode, of ``rpt_clk`` in reset,
of the read answer across a write, and the cases ``drops``, ``faint``,
``alpha19``, ``stall``, ``bist_edge`` and the new ``window``, the default
draw caught 26 of 30 and 18 of 20, and ``--seed 2`` 21 of 30 and 14 of 20.

The ``--seed 1`` draw then caught 25 of 30, below the bar, and 16 of 20. Its
nine survivors are these.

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
   * - ``--seed 2``
     - ``drain`` drop of a report only during a restart
     - The report FIFO never fills, so ``DROP_REPORT`` is 0 either way
   * - ``--seed 2``
     - ``mbist`` read compare of ``u_shist1`` blind to a 0 in a word of ones;
       ``mbist`` read enable never set
     - Only a faulty macro makes a read compare fail. With no reads the
       writes, the length and the result of BIST are unchanged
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

- No run drives a faulty macro, so the read compare of BIST, its address
  order and its read enables are checked only by the own test
  ``bist-fault``, and only against stuck-at cells.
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
