Clock parasitics of release 2.0
===============================

Release 2.0's own clock-tree check and the flow's ECO read the parasitics of
every net but the clock nets that the flow added for the nine counter gates of
the register file (``u_regs/gen_count[0]`` to ``gen_count[8]``). The figures below were read on
run 20's final database (``low_power_eco``) with sign-off's parasitics of run
20 (``build/signoff/low_power/parasitics``), by the clock-tree check of this
change, except where a row says otherwise.

Cause
-----

The tree hook copies each clock gate into the tap zones of its registers and
the balance step puts delay buffers ahead of each copy's clock pin. Both name
the new cells and nets after the gate, with brackets, dots and backslashes
replaced but the slashes kept, and both create them in the top module. The
database is hierarchical (69 module instances), and the timer looks a SPEF
name up through the module instances along its slashes. For the correlator's
gates that path exists (``u_core/u_corr/u_fold_gate``), and the leaf is then
found under its flat name. For the counters it does not, because the module
instance is ``gen_count[8].u_count_gate`` while the names read
``gen_count_8__u_count_gate``::

    [WARNING STA-1650] .../slow_1p08V_125C.spef line 212367, net u_core/u_regs/gen_count_8__u_count_gate/u_cell_delay_1_6_out not found.
    [WARNING STA-1648] .../slow_1p08V_125C.spef line 1885763, instance u_core/u_regs/gen_count_8__u_count_gate/u_cell_delay_2_1:X not found.

This hit 264 instances (the seven extra copies of the counter gates and 257
delay buffers) and 273 nets, in run 20's clock-tree check at each corner and
in the flow's readings of its own extraction (``5_4_eco.log``,
``6_report.log``). Spelling the name with escaped slashes in the SPEF does not
help, since the database name holds bare slashes. How sign-off reads the
names was not examined.

Fix
---

The own checks (clock-tree and macro-pins) now read a SPEF through
``scripts/read_parasitics.tcl``. It renames, in the session only, every
instance and net whose slash path names no module instance to the same name
with escaped slashes, which the timer finds as one top-level name, reads the
file and restores the names. On release 2.0 it escapes 537 names and the
timer reports no SPEF name as missing. Releases 1.1 and 1.2 have none.

Without a new variable the flow names as before. With ``CLOCK_FLAT_NAMES=1`` the tree hook
and the balance step also replace the slashes, so the copies and their delay
buffers have top-level names such as
``u_core_u_regs_gen_count_8__u_count_gate_u_cell_field_2_1``. The flow
configuration sets it for ``low_power_compact`` variants only, which are
release 3.0's. The CTS step was run at 3 threads on release 2.0's placed
database into a scratch work area, as ``low_power`` with and without this
change and as ``low_power_compact`` with it, on ``b7323da``:

.. list-table::
   :header-rows: 1

   * - Variant
     - ``4_1_cts.odb``
     - Names the timer cannot reach
     - Balance
   * - ``low_power``
     - bit-identical to run 20's (SHA-1 ``a35b0678``) in both runs
     - 537
     - 3.378 ns, skew 0.400 ns (estimate)
   * - ``low_power_compact``
     - new names, one buffer removed (see below)
     - 0
     - 3.378 ns, skew 0.400 ns (estimate)

Nets without parasitics
-----------------------

When a SPEF is read, the clock-tree check now fails at a corner where a net
with a load has no parasitics or only part of them
(``report_parasitic_annotation``), or where the SPEF names an object that the
layout does not have (STA-1640 to STA-1657 in the corner's log). Special nets
(supplies and the pads' bond side, 37 in every release) and nets without a
load are not counted. ``make clock-tree-parasitics-bad`` renames the clock
root's net after extraction and fails as expected::

    FAIL: slow_1p08V_125C SPEF names not found in the layout: 1 (STA-1640 to STA-1657), see ...
    FAIL: slow_1p08V_125C nets with a load and no parasitics: 1, among them case_renamed_net

The same check with a plain ``read_spef`` in place of the escaping fails on
release 2.0 itself. The 288 nets are the 273 named above and 15 whose driver
is extracted but whose loads include a delay buffer or a gate copy's enable
or scan enable pin::

    FAIL: slow_1p08V_125C SPEF names not found in the layout: 1543 (STA-1640 to STA-1657), see ...
    FAIL: slow_1p08V_125C nets with a load and no parasitics: 288, among them clock_reach_field_2_1_1_out ...

Release 2.0's clock tree
------------------------

The first column is run 20's own check, which the previous script gives again
to the digit on the same inputs.

.. list-table::
   :header-rows: 1

   * - Corner
     - Run 20, counter nets missed
     - Counter nets read
   * - slow_1p08V_125C
     - 3.398 ns, skew 0.473 ns
     - 3.472 ns, skew 0.547 ns
   * - typ_1p20V_25C
     - 2.112 ns, skew 0.276 ns
     - 2.151 ns, skew 0.314 ns
   * - fast_1p32V_m40C
     - 1.433 ns, skew 0.184 ns
     - 1.435 ns, skew 0.186 ns

The latest sink is now ``u_core/u_regs/count_q[19]`` behind a counter gate
copy at every corner, where it was ``u_corr/fold_im_q[9]`` and
``u_drain/read_addr_q[2]``. The earliest sinks, the macro figures and the
sinks (4,750, 2,143 behind 45 gates) are unchanged. The check passes, with
0.028 ns left to the 3.5 ns insertion bar at the slow corner.

Unloaded clock buffer
---------------------

``clkbuf_1_0__f_clock_tap_channel_0_1_out`` drives no load in releases 1.1,
1.2 and 2.0. The tree builder separates macro sinks from registers, and tap
``channel_0_1`` has one macro, ``u_rfifo``. Its A_CLK and A_BIST_CLK are two
sinks, and the builder's H-tree hung each on its own leaf buffer
(``clkbuf_1_0__f`` and ``clkbuf_1_1__f``, path depth 2, in ``4_1_cts.log`` of
both ``base`` and ``low_power``). The balance step then joins A_BIST_CLK to
A_CLK's net, since the SRAM's Liberty times A_DOUT from A_CLK alone (``macro
BIST clock pins joined to A_CLK: 1``), and leaves the emptied leaf buffer in
place. In the final database both pins sit on ``clkbuf_1_1__f``'s net and
``clkbuf_1_0__f``'s net has no pin but its driver. The order of the two
events was read from the logs and the script, not replayed.

The clock-tree check now fails on every cell of a clock network with an
output that drives nothing, except the tree builder's dummy loads
(``clkload*``). ``CLOCK_UNLOADED_KNOWN`` lists cells that a target lets pass.
Release 2.0's targets set it to this one buffer (``LP_UNLOADED_KNOWN``), and
the check fails if a listed cell is not found unloaded.
``make clock-tree-unloaded-bad`` hangs a ``buf_8`` with no load on the clock
root's net of release 2.0 and fails on it alone::

    FAIL: slow_1p08V_125C case_unloaded_buffer is on a clock network and drives no load
    note: slow_1p08V_125C clkbuf_1_0__f_clock_tap_channel_0_1_out drives no load, a known exception (CLOCK_UNLOADED_KNOWN)

With ``CLOCK_PRUNE_UNLOADED=1``, set for ``low_power_compact`` only, the
balance step removes tree buffers that the join leaves without a load, and
their parents if they become unloaded too. The trial above removed this one
buffer (``clock tree buffers without a load removed: 1``), balanced as
before, and passed the clock-tree check on placement estimates with no
unloaded cell.

Results
-------

Release 2.0's targets ran through ``make low-power-checks`` with
``LP_CHECKS`` cut to the five that this change touches, in a work folder of
their own on run 20's build::

    === clock-tree passed in 54 s
    === clock-tree-gate-bad passed in 56 s
    === clock-tree-parasitics-bad passed in 54 s
    === clock-tree-unloaded-bad passed in 32 s
    === macro-pins passed in 11 s
    checks: 5 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Target, layout
     - Result
   * - ``clock-tree``, release 2.0
     - passed, figures above, the known buffer noted at each corner
   * - ``clock-tree-gate-bad``, release 2.0
     - failed on insertion as expected, and now also on its own delay
       cells' nets, which have no parasitics
   * - ``clock-tree-bad``, release 1.1's tree database
     - failed on the macro clock as expected, and now also on the unloaded
       buffer
   * - ``macro-pins``, release 2.0
     - passed, no SPEF warning
   * - ``clock-tree``, release 1.1 (``eco``) and 1.2 (``skip_empty``)
     - failed on ``clkbuf_1_0__f_clock_tap_channel_0_1_out`` at every corner,
       all other figures as recorded (3.287 ns, skew 0.457 ns at the slow
       corner) with complete parasitics

The failure on releases 1.1 and 1.2 stays a listed miss. Their layouts are
fixed, and the exception is given to release 2.0's targets alone.

Not checked
-----------

- No release 3.0 layout exists. The new names and the pruning were run up to
  the CTS step only, so the ECO's reading of the new names and routing after
  the pruning are untested.
- ``make low-power-signoff`` was not run as a whole, only the five targets
  above.
- The ECO of release 2.0 timed the counter registers without these nets. Its
  results were not examined, since sign-off passed.
- The views (``scripts/write_views.tcl``), the power breakdown and
  ``eco/report_paths.tcl`` still read a SPEF with plain ``read_spef`` and
  were not checked for missing names.
