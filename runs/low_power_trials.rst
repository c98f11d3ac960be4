Release 2.0 trials: clock gates and the tree
============================================

Release 2.0 must bring release 1.2's 87.81 mW at the workload to 80.0 mW or
less. The power breakdown of release 1.2 (power_release_1_2) put 31.42 mW in
the tree builder's 1,094 ``sg13g2_buf_16`` buffers and 25.58 mW in register
clock pins, and bounded the saving of each register group that loads rarely.
These trials judged the measures on tree databases, before routing, with
``make power-estimate``. It reads the database, estimates its parasitics from
placement, and applies release 1.2's sign-off activity by name. The pins
behind a clock gate take the core clock's rate times the duty of the gate's
enable, from the breakdown (0.411 for the correlator's gates, 0 for the BIST
capture gate, 0.0019 and 0.0075 for the register file's). On release 1.1's
tree database (run 16) the estimate gave 87.78 mW against sign-off's
87.81 mW.

Trials 1 and 2 ran in a scratch checkout with a hand patch that gated only
the delay line (on ``shift``) and the BIST capture registers (on
``check1_q``). Run 17 is ``make low-power-signoff`` from a clean checkout
with ``power/low_power.patch`` (18 gates) at 8 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Gates (copies)
     - Tree builder's buffers
     - Insertion, skew (estimate)
     - Setup, hold after the tree
     - Power estimate
   * - Release 1.1, run 16
     - none
     - 1,094 ``buf_16``, 447 dummy loads
     - 3.308 ns, 0.387 ns
     - -0.05 ns, +0.07 ns
     - 87.78 mW
   * - Trial 1
     - 2 (14)
     - ``buf_16``, with dummy loads
     - 3.333 ns, 0.368 ns
     - +0.25 ns, +0.06 ns
     - 75.34 mW
   * - Trial 2, same placement
     - 2 (14)
     - 1,210 ``buf_8``, no dummy loads
     - 3.373 ns, 0.393 ns
     - +0.20 ns, +0.06 ns
     - 63.98 mW
   * - Run 17
     - 18 (45)
     - ``buf_8``, no dummy loads
     - 3.349 ns, 0.401 ns
     - -0.14 ns, +0.05 ns
     - 60.86 mW

Each trial's tree step printed the copies with their registers' arrivals,
for example in run 17::

    clock gate u_core/u_corr/u_line_gate/u_cell_field_0_1   349 sinks 3.119 to 3.287 ns, clock from ...
    clock gate u_core/u_mbist/u_capture_gate/u_cell_channel_0_0   32 sinks 3.207 to 3.217 ns, clock from ...
    core clock: insertion 3.349 ns, skew 0.401 ns over 4758 sinks

In trial 1 the estimate fell by 12.44 mW with two gates, and in trial 2 by
another 11.36 mW with the smaller tree, at 0.04 ns more insertion. The tree
builder chose ``buf_8`` for every buffer once ``buf_16`` was off its list.
Trial 2 was routed through detailed routing with no global route overflow
and no violation left, so the smaller tree costs no routability. With the
correlator's gates at the duty of its saturated interval (0.727, every sample
valid at 100 Msps), run 17's tree database estimates at 65.55 mW.

Run 17's first attempt stopped in the tree step with ``[ERROR CTS-0056] Error
when finding -clk_nets in DB.`` The counters' gates sit in a generate loop,
so their nets' names hold escaped brackets (``gen_count\[8\].count_clk``),
which the tree builder cannot find. The hook now gives every gated net and
its delay buffers a plain name (``gen_count_8_``), and the run went on from
the tree step.

The same scripts leave the base flow alone. Rerun from synthesis in a
scratch checkout at 8 threads, the base flow's tree database had the sha1
``8e33e86a`` of run 16's.

Run 17 went on to sign-off. The power check gave 60.772 mW, and 27 checks
passed, with equivalence, crossings, gate-level simulation, DRC and LVS among
them. Three failed::

    FAIL  electrical   25 of 28 items passed
          slew/func/slow_1p08V_125C: 1 pins over; worst u_core/u_chist_even/u_macro/A_MEN 0.7203 ns (at most 0.5952)
    FAIL  slack        60 of 63 items passed
          hold/scan_shift: u_core/u_spi/req_addr[4] to u_core/u_regs/rd_addr[4], -0.0368 ns (slow), -0.0215 ns (fast)
    ERROR record       runs/signoff.csv has no row for meilen_bd-low_power: run once with --record, and commit it

The hold misses ran from the SPI holding registers, clocked through the SPI
test clock mux in scan shift, into the read registers behind the read gate.
That copy's registers were estimated at 3.206 to 3.211 ns in the tree step
and came out at 3.39 ns in sign-off's timing, 0.18 ns later, the latest sinks
of the chip. Its 15 delay buffers had been stacked behind the gate, and their
wires were missing from the estimate. The slew miss came from a placement
buffer (``sg13g2_buf_2``) that drove 1 mm of wire into the NOR ahead of the
SRAM's enable. The ECO's slew repair ran once, before its rounds on the
extracted route, so nothing repaired it there.

Of the own checks, the scan chain trace stopped at the first clock gate, and
the bad case of the clock-tree check failed on its own delay cells rather
than on insertion. Both scripts now pass through a gate (a gate must be
opened by ``scan_en``, and ``scan-shift-gate-bad`` ties one low), and on run
17's netlist all eight chains shifted (5,097 flip-flops, 1,346 cycles). The
clock-tree check read 3.378 ns of insertion and 0.502 ns of skew at the slow
corner over 4,750 sinks, 2,143 of them behind 45 gates.

Run 19 tried a scan shift hold margin of 0.25 ns in the low_power variants.
The repair then found 6,551 endpoints under it and inserted 5,475 hold
buffers, and global routing stopped with 2,209 overflows
(``GRT-0116``), so the run was stopped. The margin went back to 0.1 ns, and
the gate copies now take their delay buffers ahead of the clock pin, as taps
do. On run 19's placement that tree balanced in three rounds::

    clock balance round 3: 7 clock gates moved or padded
    core clock: insertion 3.378 ns, skew 0.400 ns over 4758 sinks
    [INFO RSZ-0032] Inserted 222 hold buffers.

and the power estimate rose from 60.86 mW to 62.41 mW, for delay buffers
that now run in every cycle. The ECO's rounds in the low_power variants
(``ECO_SLEW_ROUNDS``) also start on a slew miss, size its driver and the
driver of any input over 0.5 ns, and keep the setup repair from removing
buffers. On run 17's parasitics the slew at ``A_MEN`` became 0.582 ns with
the placement buffer sized to ``sg13g2_buf_16``.
