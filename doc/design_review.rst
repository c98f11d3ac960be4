Design review
=============

The plan was reviewed against the requirements before design work. Each
failing case below was worked through by hand from the plan, with the fix
that the specification now carries and the test or run that covers it.
Where that test or run does not exist yet, the last column says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - SPI with ``spi_cs_n`` or ``rst_n`` released through a synchronizer on
       ``spi_sck`` loses the first two bits of a frame, since SCK runs only in
       frames. A host that raises ``spi_cs_n`` 25 ns after the last edge
       clears the write request before the core has taken it. In scan shift
       ``spi_cs_n`` high would hold the SPI flip-flops in reset.
     - serious
     - ``spi_cs_n`` clears only the bit counter and shift register, timed as
       recovery. Request toggle and holding registers on ``rst_n`` only, held
       until the last bit of the next frame, taken by a toggle synchronizer.
       Minimum ``spi_cs_n`` high time of 50 ns. Clear bypassed in test mode.
     - Bench run ``spi``: first frame after ``rst_n``, back-to-back frames at
       50 ns, a write with ``spi_cs_n`` rising 25 ns after the last edge with
       the core phase swept, each read back. Bench run ``resets``: in test
       mode ``spi_cs_n`` high clears nothing. The gate-level test
       ``scan-shift`` shifts every chain of the final netlist with
       ``spi_cs_n`` high.
   * - DR-2
     - A preamble that starts near the end of a slot peaks in the next slot,
       so binning by the peak's slot reports it a slot late or wraps a
       negative offset, and the collision count goes to the wrong slot.
     - serious
     - Slots are counted on the window's first sample t, so slot and offset
       come from one counter value. A bank closes a fixed time after its
       slot ends.
     - Bench run ``slots``: first samples at offsets L-10, L-1, 0 and 125,
       against the model for slot, offset and ``collided``.
   * - DR-3
     - Without a cluster limit, clusters on noise at alpha = 12 last hundreds
       of samples and history reads go stale. At alpha = 0 a cluster never
       closes and the report bus goes silent.
     - serious
     - A cluster closes at 64 samples. A held peak is released at most
       GUARD + 64 + GAP samples after its index. Late records are dropped
       and counted.
     - Bench run ``limits_alpha``, cases ``alpha0`` and ``alpha12`` with
       GAP 63 and GUARD 255: descriptors slot by slot and no ``stale`` flag.
   * - DR-4
     - The macros' Liberty times A_DOUT from A_CLK only, so a separate BIST
       clock is never timed. Functional accesses next to an A_BIST_EN change
       break the datasheet's rule. Testing ``u_rfifo`` would send March
       patterns on the report bus.
     - serious
     - One net drives A_CLK and A_BIST_CLK. Functional enables held low from
       one cycle before BIST to one cycle after. ``rpt_valid`` low during
       BIST, and the detector restarts empty.
     - Bench run ``bist`` in mid-traffic with the wrapper assertion of the
       access rule and ``rpt_valid`` watched. The layout check
       ``make macro-pins`` that each macro's two clock pins share one net.
       The tree builder had hung ``u_rfifo``'s two pins on two leaf buffers,
       so the clock tree step now joins them.
   * - DR-5
     - At one record per 16 cycles a 4,095-sample slot gives 351 records for
       a 256-entry bank. The address wraps over the first records and an
       8-bit count cannot say 256.
     - serious
     - A full bank is a drop case, counted and flagged. The count is 9 bits.
     - Bench run ``limits_bank``, case ``bank``: slot length 4,095 with
       GUARD 0, 256 descriptors per slot with count 256, drops counted, first
       records intact.
   * - DR-6
     - ``u_rfifo`` with its pins towards the north core edge has no rows in
       front of them, so A_DOUT needs about 774 um of unbuffered wire.
     - serious
     - A 60 um channel with rows under the north core edge. Every macro pin
       edge faces at least 60 um of rows.
     - Floorplan check in CI. The layout check ``make macro-pins`` for the
       maximum capacitance and distance from each A_DOUT pin to its register,
       with no logic between. Repair had put buffers on A_DOUT of
       ``u_shist0`` and ``u_shist1``, so the capture registers are now placed
       in front of their pins and the read data nets are dont_touch.
   * - DR-7
     - Report outputs on ``core_clk`` with a half-rate enable leave 0.77 ns of
       the 6.5 ns budget, and padding the 0 ns hold breaks setup. The 5 pF
       load is above the output pads' Liberty limit.
     - serious
     - Output registers on the divided clock ``rpt_div_clk``, forwarded as
       ``rpt_clk``. Pad outside pins listed as macro pins.
     - Timing in func at slow and fast on ``rpt_*`` and sign-off's port
       budget items, met after routing in run 14 (clean runs record).
   * - DR-8
     - About 5,000 scan flip-flops at 63.5 um2 leave 8.2 um2 for each other
       cell in a core of 0.54 mm2 of cells.
     - minor
     - Core raised to about 2.3 mm2, taken again from the first synthesis
       with scan flip-flops.
     - Cell area and flip-flop count of the first synthesis with scan, in
       the runs record.
   * - DR-9
     - About nine sample pads face a macro stack flush with the west edge,
       with up to 700 um of unbuffered input wire, and the ``smp_clk`` port
       registers spread beyond 300 ps.
     - minor
     - A 40 um column of rows between the west core edge and the stack.
       ``smp_clk`` in the middle of the sample pads.
     - Floorplan check prints each sample pad's distance to the nearest row.
       Sign-off's port-register spread for ``smp_clk`` on the routed
       layout (its ``clocks`` check).
   * - DR-10
     - With GUARD 0 and GAP 2, a peak in lane 0 of a sample-history word is
       estimated before the word is written, and the window returns a sample
       2,048 samples old.
     - minor
     - Reads of the word being filled are served from the assembly register.
     - Bench run ``limits_bank``, case ``window``: GAP 1, GUARD 0 and a pause
       in ``smp_valid`` right after each release, on peaks of both parities
       in both banks.
   * - DR-11
     - The slot closing time of about 520 samples leaves out GAP. With SPAN
       64, GUARD 255 and GAP 63 a record can need 576 samples, so a valid
       burst late in a slot is dropped.
     - serious
     - The closing time is counted on t, which already trails by 2 (SPAN-1)
       samples, and is 512 samples against a worst case of 468.
     - Bench run ``slots``, case ``late``: a preamble on the last sample of a
       slot with GUARD 255, GAP 63 and a weaker cluster 254 samples after its
       peak, and ``DROP_LATE`` read back as 0.
   * - DR-12
     - Starting BIST in mid-descriptor cuts it short, and a receiver that
       counts eight bytes misframes every later descriptor.
     - serious
     - BIST waits for the descriptor in progress. The first valid byte after
       ``rpt_valid`` was low is always byte 0.
     - Bench run ``bist`` starts BIST while a descriptor is on the bus.
   * - DR-13
     - ``rst_n`` released within the recovery window of an SPI frame's last
       edge can write a partly loaded address or value.
     - serious
     - A flip-flop that ``rst_n`` clears and a frame's first bit sets
       enables the request toggle and the holding registers.
     - Bench runs ``spi`` and ``resets``: ``rst_n`` released during a frame
       and near its last edge, then every register read back.
   * - DR-14
     - A burst 3/16 sample before a slot boundary gets a negative fraction
       on offset 0, which wraps the 12.4 field to the end of the slot.
     - serious
     - The reported time carries a constant half-sample offset and the
       fraction is limited to half a sample.
     - Bench run ``slots``: a burst 3/16 sample before a boundary, with an
       arrival below one sample.
   * - DR-15
     - A preamble cut by reset or BIST still crosses the threshold and is
       reported in a slot before slot 0, with SNR from unwritten history.
     - serious
     - No crossing for the first 2 (SPAN-1) samples after a restart, since
       slots are counted from t = 0.
     - Bench runs ``resets`` (case ``reset_cut``) and ``bist`` (case
       ``bist_cut``): reset and BIST ending 20 symbols into a preamble, no
       record before slot 0.
   * - DR-16
     - Scan capture (``test_mode`` 1, ``scan_en`` 0) is in no mode, so
       captures between domains that share the ``clk`` pad in test mode are
       untimed.
     - serious
     - The scan_shift constraints leave ``scan_en`` free, so shift and
       capture are both timed on ``scan_clk``, with no functional crossing
       exceptions.
     - Sign-off timing in scan_shift after routing. Run 9 of the closure
       record missed hold by 0.10 ns into a synchronizer's first stage, which
       the ECO now delays, and runs 10 and 14 met it.
   * - DR-17
     - Release 1.2, ``CTRL.skip_empty``. A host write that reaches the core in
       the cycle of a slot's close could apply to that slot or to the next,
       so a host that counts descriptors cannot tell which slot first left
       out its empty descriptor.
     - minor
     - The drain samples the bit in the core cycle of the close, and a write
       taken in that cycle applies from the next slot (interface document,
       section Concurrent events).
     - Release 1.2 bench run ``skip_empty``, case ``skip_slots``: writes
       timed 2 and 1 cycles before, in, and 1 and 2 cycles after the closes
       of slots 5 to 9.
   * - DR-18
     - Release 1.2. An empty slot whose only record was dropped at a full
       queue gives no descriptor once empty slots are skipped, so the host
       loses the only sign of the drop in that slot.
     - serious
     - A slot with count 0 and ``dropped`` set always gives its descriptor.
     - Release 1.2 bench run ``skip_empty``, case ``skip_drops``: slots 4
       and 6 lose their only peak and give count 0 with ``dropped`` set.
   * - DR-19
     - Release 1.2. ``bist_start`` and ``clear_counters`` are written to the
       same register as ``skip_empty``, so a write of either that leaves bit
       2 at 0 turns skipping off.
     - minor
     - Every write to ``CTRL`` sets the bit to its bit 2, as the interface
       document states, so software repeats it.
     - Release 1.2 bench run ``skip_empty``: writes of 0xFFF8, 0xFFFC,
       0x0006 and 0x0002, and a BIST with the bit set, each read back.
   * - DR-20
     - Release 2.0, clock gate stage. ``sg13g2_slgcp_1`` takes 0.32 to 0.35 ns
       from CLK to GCLK at the slow corner with 0.27 ns output slew, about
       0.4 ns more than a buffer path. Sinks arrive at 2.828 to 3.287 ns, so
       a gated register later than 3.10 ns breaks the 3.5 ns insertion limit
       and one later than 3.03 ns the 0.6 ns skew limit. The balance step
       stopped at a gate's clock pin and the clock-tree check failed on any
       gate cell, so neither would see it. At the fast corner the gate's
       stage (0.15 ns) lands between chain neighbours, where scan-shift hold
       has 0.016 ns.
     - serious
     - A gate copy in each tap zone, fed ahead of the tap's delay buffers,
       early copies padded ahead of the gate and late ones moved one trunk
       buffer up. A zone of gated registers only gets no tap. The balance
       step and the clock-tree check count the registers behind each gate.
     - The clock-tree check at three corners over every register behind a
       gate, and ``clock-tree-gate-bad`` (a gate behind four delay cells).
       Sign-off's scan-shift hold at the fast corner. Gate-level scan shift
       through every chain of the final netlist.
   * - DR-21
     - Release 2.0, power budget. Gating the delay line, the BIST controller
       and the SPI registers alone bounds the saving at about 3.6 mW of the
       8.8 mW needed. The BIST capture registers load every cycle, and the
       SPI registers already stop between frames.
     - serious
     - The power breakdown of release 1.2 by group, unit and enable duty
       came first. It showed 31.4 mW in the tree builder's ``buf_16``
       buffers and 1.0 mW in its dummy loads, so the tree is built from
       ``buf_8`` without dummy loads, and the BIST capture registers, the
       adder tree stages, the configuration and read registers and the
       counters are gated in the RTL patch.
     - The power breakdown record, the power estimates of the trial tree
       databases, and sign-off's ``power_mw`` on the release 2.0 layout
       against the 80.0 mW goal.
   * - DR-22
     - Release 2.0, trunk sizing. Going from ``buf_16`` to ``buf_8`` on about
       14 trunk stages adds about 0.028 ns a stage, 0.39 ns in all against
       0.213 ns of insertion margin, for about 0.24 mW.
     - serious
     - The trunk keeps its ``buf_16`` repeaters. Only the tree builder's
       buffers below the taps and gates change.
     - The clock-tree check at three corners.
   * - DR-23
     - Release 2.0, cluster-maximum loop. Gating ``best_q`` would make the
       26-bit compare a gate enable, which loses the subtree delay below the
       gate from its period. No recorded slack shows that it fits.
     - minor
     - Not gated.
     - Sign-off's gating slack at the slow corner, and the worst path report
       of the placed design.
   * - DR-24
     - Release 2.0, workload duty. The correlator's gates are open in 0.411
       of the workload's cycles, which is 56.5 Msps at 137.5 MHz, while the
       required sustained rate of 100 Msps needs ``shift`` in 0.727 of them.
       Gated, the power depends on the sample rate, so a figure from a run
       that is partly idle understates the power at the sustained rate,
       which sets the IR drop and current density bars.
     - serious
     - The 0.411 is the average over the whole workload run, whose activity
       sign-off counts from reset to the end of the drain, and the stimulus
       is valid in every sample within its saturated interval. The
       specification gives both duties, and the power estimate of the
       release 2.0 tree database is repeated with the correlator's gates at
       0.727. IR drop and current density of release 2.0 at 1.25 times must
       hold for the higher of the two figures.
     - ``make power-estimate`` with the sustained duties on run 17's tree
       database, and sign-off's ``ir`` check with the own current density
       check on the release 2.0 layout (runs record of release 2.0).
   * - DR-25
     - Release 2.0. The correlator zones are thought to be the latest, so a
       gate copy there, 0.2 ns slower than a tap buffer, would put its
       registers at about 3.53 to 3.57 ns, over the 3.5 ns insertion limit.
       The trial that set the tree's figures had two gates, not 18 with
       their zone copies.
     - serious
     - The latest taps are the upper channel zones. The correlator's field
       zones carry 8 to 14 delay buffers of about 0.1 ns in release 1.1, so
       their copies are early and take delay buffers ahead of the gate. A
       late copy moves up the trunk, as DR-20 says. The trial with all 18
       gates and their 45 copies was built before routing.
     - Run 17's tree step (estimated insertion 3.349 ns, skew 0.401 ns over
       4,758 sinks, every copy between 3.10 and 3.29 ns), and the clock-tree
       check at three corners on the final layout.
   * - DR-26
     - Release 2.0, saving bounds. Each bound counts the register's whole
       share of the release 1.2 tree, with the dummy loads that release 2.0
       drops, the trunk and taps that keep running above a gate and the
       ``buf_16`` buffers that the new tree replaces. On the new tree the
       six groups bound about 8.9 mW, not 17.2 mW, and the read registers'
       bound is missing.
     - minor
     - The bounds stand as upper bounds of release 1.2's tree only. The
       plan rests on the power estimates of the trial tree databases, which
       count both measures together, and on sign-off's figure.
     - The power estimates of the release 2.0 trials in the runs records, and
       sign-off's ``power_mw`` on the release 2.0 layout (62.36 mW in run 20).
   * - DR-27
     - Release 2.0, reset in the gate enables. The enables are high while
       the core reset is asserted, and the core reset asserts without
       regard to the clock, so a gate's latch can see its enable change
       near a rising edge and pass a short clock pulse.
     - minor
     - Every gated register has an asynchronous reset on the same core
       reset, so a pulse at its assertion meets a register that is being
       cleared. The release of the reset is synchronous to ``core_clk`` and
       is timed to each gate's enable like any core path. No change.
     - Bench run ``resets`` on the release 2.0 copy (a reset from a random
       state, one in mid-traffic, releases at three phases of the core
       clock), gate-level simulation on the final netlist from random
       states, and sign-off's gating checks at the slow and fast corners.
   * - DR-28
     - Release 3.0, pad ring fit. Each end of a pad row takes 70 um of
       seal-ring offset, 70 um of bond pad and a 180 um corner cell. An
       outline 2,200 um tall leaves 1,560 um for the west side's 22 pads of
       80 um, which need 1,760 um.
     - serious
     - Every outline of the study lies in a window of 1,760 to 1,937 um in
       width and 2,400 to 2,642 um in height, and is placed with the whole
       pad ring.
     - The floorplan study's three outlines, each placed with all 57 pads;
       the floorplan check's window bars on the placed and final databases;
       ``make compact-pin-list`` against release 1.1's list, and
       ``compact-pin-list-bad`` failing on two swapped pads.
   * - DR-29
     - Release 3.0, outline bars. Holding every target of release 2.0 would
       keep 53% utilization and a 320 um east column, and the floorplan
       check would fail a compact layout at about 67% and 371 um.
     - serious
     - Release 3.0 replaces the outline requirements with its own, and the
       floorplan check takes release 3.0's bars with ``FLOORPLAN_BARS`` set
       to ``compact``. Every other release keeps release 1.1's bars.
     - The floorplan check on release 3.0's placed and final databases,
       ``check-floorplan-compact-bad`` failing on a die grown by 100 um, and
       the check on release 2.0's layout with its own bars.
   * - DR-30
     - Release 3.0, variant name. A variant named ``compact`` misses the
       ``low_power%`` settings, so it would build the ungated RTL with a
       ``buf_16`` tree and dummy loads, about 87.8 mW, and a netlist that
       differs from release 2.0's design.
     - serious
     - Variants ``low_power_compact`` and ``low_power_compact_eco``, with the
       outline under a condition of their own.
     - Sign-off's equivalence and ``power_mw`` on release 3.0's layout, and
       the clock-tree check's count of registers behind gates.
   * - DR-31
     - Release 3.0, spare flip-flops and kept cells. The scan chain script
       collects every ``sg13g2_sdf*`` instance by its clock net, so a spare
       flop with a tied clock would become a domain at the end of a chain
       that never shifts. Kept cells are skipped by the grid's connect step,
       which left supply pins on no net in an earlier run.
     - serious
     - Spares are named ``spare_`` and the scan chain script, the flow's
       checks and the floorplan check skip that prefix. Their supplies are
       connected before they are marked ``dont_touch``.
     - Gate-level scan shift through all eight chains on the final netlist,
       the flow's supply check, LVS, and ``make spare-cells`` (each input
       tied, each output open) with ``spare-cells-bad``.
   * - DR-32
     - Release 3.0, IR bar. A plan that holds IR drop to 1.6% at 1.25 times
       the power is stricter than the limit, which is 1.6% at the measured
       power and 2% at 1.25 times it.
     - minor
     - The specification states the limit as 1.6% at the measured power.
     - Sign-off's IR drop and the corner runs.
   * - DR-33
     - Release 3.0, peak load. An estimate of the sustained rate that counts
       only the correlator's clock pins misses its data and logic power,
       which rises with the gates' duty from 0.411 to 0.727.
     - minor
     - Power at sustained 100 Msps is measured over the workload's saturated
       interval at the typical and fast corners for releases 2.0 and 3.0, and
       IR drop and current density are run at the fast corner's figure.
     - ``make lp-peak-typ``, ``lp-peak-fast`` and ``cp-peak``, recorded in
       the run records Peak load of release 2.0 and Release 3.0.
   * - DR-34
     - Release 3.0, plan figures. There are six history and candidate
       macros, not five, and the standard-cell density outside the macros is
       about 54%, not 60%. A rotated macro turns its Metal4 supply pins
       parallel to the Metal5 straps.
     - minor
     - The figures are corrected, and the macros stay in R0 or MX.
     - The floorplan study's record and the floorplan check's orientation
       test.
   * - DR-35
     - Release 3.0, spare flip-flops in the timing checks. A spare scan
       flip-flop has its clock on a tie cell, so the timer could report about
       45 unclocked register pins in every mode and corner and fail sign-off's
       ``constrained`` check. Every spare gate with tied inputs also has a
       constant output, which the netlist's structure check rejects unless it
       is listed.
     - serious
     - The flip-flop stays, held in reset with its clock low, and each tie
       cell drives at most eight inputs. Sign-off's ``constrained``,
       ``structure``, ``equiv`` and ``rtl`` checks are run with the spares in
       place before the layout is built, and anything they reject is listed
       with its reason or the group is changed.
     - Sign-off's logic checks and ``constrained`` on a copy of release 2.0's
       final layout with spares inserted (all passed with no listing), and
       the same checks on release 3.0's layout.
   * - DR-36
     - Release 3.0, current density basis. The plan compared the measured
       power with 70% of the DC limit, which at 1.25 times is a bar of 56%.
       Release 2.0's worst rail stood at 71.8% of the bar at the fast
       corner's sustained 105.63 mW. The compact core raises power per area
       by 1.26 times, the current per horizontal strap by about 1.22 times
       and the cells per Metal1 rail by about 1.4 times, which puts release
       3.0's fast sustained case near or over the bar.
     - serious
     - The plan states the bar with the currents scaled by 1.25, drops the
       claim that the grid stays well inside it, and has the fast sustained
       case measured on the first routed layout, with the vertical pitch
       over the densest rows tightened if it fails.
     - ``make current-density``, ``cp-corner-fast`` and ``cp-peak`` on
       release 3.0's final layout. Run 23's layout, with a vertical pitch of
       77.9 um, failed ``cp-peak`` with a VSS Metal1 rail at 101.3% of the
       bar. The pitch was tightened to 68.73 um, and run 26's layout passes
       at 93.5% (record Release 3.0).
   * - DR-37
     - Release 3.0, macro rows. The first core had 449 rows, so ``u_rfifo``,
       18 rows under the north edge, sat on row 399 and the other MX macros
       on rows 317, 235 and 153. The rows in front of their pins were then
       MX rows, with the cells' NWell 1.7 um from the SRAM's against NW.b1's
       1.8 um.
     - minor
     - A core of 450 rows, which puts every MX macro on an even row.
     - The floorplan check fails a north pin edge that faces an MX row, as
       it does on the study's outline c (four failures); sign-off's DRC on
       release 3.0's layout.
   * - DR-38
     - Release 3.0, area sum. 754,785 um\ :sup:`2` of cells and
       607,602 um\ :sup:`2` of macros make 1,362,387 um\ :sup:`2`, not
       1,362,405 um\ :sup:`2`.
     - minor
     - Corrected. The utilization of about 67% is unchanged.
     - The floorplan check's utilization on release 3.0's layouts.
   * - DR-39
     - Releases 1.1 and 1.2, peak load. Their IR drop and current density
       were judged at the workload run's average power only, 87.8 mW
       typical and 108.9 mW fast, which already put a VSS Metal1 rail at
       91.4% of the current bar at 1.25 times the fast figure. Release 2.0
       draws 1.36 times its average at sustained 100 Msps, so the bars were
       not shown to hold at peak load.
     - serious
     - Both releases are measured at sustained 100 Msps at the typical and
       fast corners on their final layouts, with the drop and current bars
       at 1.25 times the fast figure, and the grid is mended where a bar
       fails.
     - ``make peak`` and ``make eco-peak`` (in ``make signoff`` and ``make
       eco-signoff``). Release 1.1's first layout (run 27) drew 133.23 mW
       and failed at 112.9% of the current bar; with vertical straps 54.57 um
       apart and a wider sample history channel, release 1.1's layout
       (runs 29 and 31) passes at 73.9%, and release 1.2's ECO on it (run
       31) at 73.9% with 133.79 mW (record Releases 1.1 and 1.2 at
       sustained 100 Msps). With the core ring's TopMetal2 sides 5.0 um
       apart (run 32) both pass at 74.0% (record TopMetal2 space at the core
       ring).
