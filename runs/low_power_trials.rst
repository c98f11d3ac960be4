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
