Closure by violation class
==========================

Run 7 of :doc:`signoff_closure` left two misses: setup in func and mbist at
the slow corner (-0.125 ns on 26 endpoints, after the ECO) and scan shift
hold (-0.133 ns on ``smp_i[2]``). This record takes each class to its cause.

Run 8 was built from a clean checkout of commit ``db9d49c`` by ``make
signoff``, with the ECO fixes of ``9b2d6c6``, ``cb57ba8`` and ``7f34c87``
taken into the checkout before its ECO stage started. Run 9 started as a
clean checkout of ``1d40f39`` with ``FLOW_THREADS=8 SIGNOFF_THREADS=8 make
signoff``. Its ECO stage stopped with EST-0104 (see below), and the checkout
was brought to ``5d12b61`` and ``make signoff`` run again, which rebuilt the
ECO, the chip GDS and every check from the routed database of the first
invocation. Run 10 repeated that from the same routed database with the
checkout at ``5a702bd``.

.. list-table::
   :header-rows: 1

   * - Stage of run 9
     - Wall time
   * - Synthesis
     - 36 s
   * - Floorplan, macros, rows, grid
     - 8 s
   * - Placement and repair
     - 4 min 8 s
   * - Clock tree, with its repair
     - 2 min 3 s
   * - Scan shift hold step
     - about 7 min
   * - Global route with repair
     - 5 min 37 s
   * - Detailed route
     - 21 min 58 s
   * - ECO (second invocation)
     - about 15 min
   * - Chip GDS with seal ring and fill
     - about 13 min
   * - Sign-off run (DRC 30 min of it)
     - 30 min 29 s
   * - Own checks and views
     - about 11 min

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
     - Run 10
   * - Setup slack, func and mbist, slow (ns)
     - -4.21 (after a damaging ECO)
     - +0.051
     - +0.135
   * - Hold slack, func, fast (ns)
     - -0.40
     - +0.057
     - +0.057
   * - Hold slack, scan_shift, fast (ns)
     - -0.40
     - -0.101
     - +0.019
   * - Port skew, scan_shift (ns)
     - 1.33 (fail)
     - 0.80
     - 0.81
   * - Clock slew at typical (ps)
     - not read
     - 56
     - 56
   * - Pins over slew
     - not read
     - 15 (one net)
     - 0
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - Placed cells, utilization
     - not read
     - 54,171, 54.75%
     - 54,182, 54.76%
   * - Power at the workload, IR drop
     - not read
     - 87.8 mW, 0.74%
     - 87.8 mW, 0.74%
   * - Checks passed
     - 25
     - 27
     - 29, SIGNOFF PASS

Run 9 failed slack (scan shift hold), electrical (slew) and record (the
recorded figures were those of run 4). Run 10 gave SIGNOFF PASS with 29 checks
passed (lock, frozen, levels, faults and record not applicable, the last since
the run recorded its own figures with ``--record``)::

   SIGNOFF PASS meilen_bd: 29 passed; not applicable: lock, frozen, levels, faults, record

Its own checks passed except the gate-level scan shift test, so ``make
signoff`` ended with ``checks: 10 passed, 1 failed``. The ECO of run 10 took
43 cells (7 of them at synchronizer inputs and 3 ahead of the divider) and
routed 261 nets again, with no router violation. Sign-off took 31 min 54 s,
the ECO about 15 min and the own checks with the views about 9 min.

Setup at the slow corner
------------------------

Every failing endpoint of runs 5 to 8 is a word register of the estimator
(``word_sum_q``, ``word_carry_q``, ``word_re_q``, ``word_im_q``). Its data
leaves the capture registers at the sample-history pins, in the channel
between ``u_shist0`` and ``u_shist1`` (x = 402 to 1,165 um), and crosses to
the squaring trees in the east column (x = 1,120 to 1,540 um) in the same
cycle as the lane masks and the trees themselves. At placement estimates the
path met timing (+0.19 ns after the tree). Detailed routing took the nets
around the macros, and extraction read far worse. On the first layout of
this session a lane control drove 0.50 pF with a 3.1 ns slew::

   5    0.496    3.119    2.345    5.592 ^ u_core/u_est/lane_b_q[3]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)

Three fixes were tried.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - Placement region of 388 x 420 um at the channel's east mouth for the
       squaring trees, two logic levels ahead of them and the word
       registers (6,101 cells)
     - Placement WNS -5.2 ns against -0.15 ns without it. The detailed
       placer keeps every other cell out of a region, and it moved the
       estimator's remaining cells away from the trees. Dropped
   * - 2
     - ECO repairs setup by sizing before buffering, with scan enable low as
       in sign-off, and leaves setup into the divided report clock alone
       (see below)
     - Extracted setup of the estimator paths went from -2.48 ns to
       +0.08 ns or better on this session's first layout (a sample FIFO
       crossing was left at -0.23 ns), but from -0.78 ns to
       -4.21 ns on run 8's, where the routes of 812 changed nets came out
       longer than their global routes and nine pins ended over their
       capacitance limit
   * - 3
     - One register on the window data at the estimator (``1d40f39``), the
       lane controls a cycle later and the accumulator's latch a cycle
       later
     - Run 9: slow setup +0.074 ns before the ECO and +0.051 ns at
       sign-off, in func and mbist. The worst path is now
       ``u_mbist/fail[4]``, not the estimator

With the register the long wires from the channel have a cycle of their own,
and the masks and trees start from registers next to them. The estimator is
not on the threshold path, and the latency test still gives 7 cycles. Every
bench run passes, a record still comes well within the 468 samples that the
slot budget allows, and the estimator still takes one peak per 16 cycles.

The flow and the ECO load both corners in one session, where the divided
report clock's fast latency strobes slow setup. The report registers' scan
data input, behind its lockup latch, read -0.36 ns there and +0.80 ns at the
slow corner alone, and it led every setup repair. Setup into ``rpt_div_clk``
is now left to sign-off in those sessions (``flow/cts_post.tcl``,
``flow/eco.tcl``).

Report register hold
--------------------

The divider register hung on a tap of the core clock like any other
register, and its output passes a buffer, the test clock mux and a tree of
its own. The report registers were clocked 1.7 ns after the core registers
that launch into them, and ``flow/report_hold.tcl`` gave each of their D and
RESET_B pins delay cells counted from its slack (40 cells in run 2 of
:doc:`signoff_first`). The divider's clock pin now hangs on the trunk node
within 350 um that arrives earliest (``clock_north_11``, 1.87 ns against the
tap's 3.15 ns), and the delay cells are gone. From the tree step's log::

   report clock: divider on clock_north_11_out with 0 delay buffers, 9 report registers at a mean of 3.659 ns (4.860 before), target 2.915 ns

In run 9 the divider hung on ``clock_north_12``, and sign-off read the
report registers at 3.82 ns against the core registers' 2.99 ns at the slow
corner (0.83 ns late, from 1.7 ns). The buffer, the mux and the report tree
take 1.6 ns after the divider, so no trunk node brings them closer. The hold
that is left was handed to the normal repair, which runs with both corners
loaded and reads the divided clock's fast latency from the slow corner. It
overshot: run 9 has 8 delay cells ahead of each report register's D and 3
ahead of each RESET_B, 99 in all against the 40 of the counted cells before.
Sign-off's func hold at the fast corner passed with +0.057 ns. The count is
not closed: the report registers' hold should be repaired in a session of
one corner, which was not done.

In scan shift every flop is a port register, and sign-off holds them within
1.2 ns of their mean. The divider alone failed that in run 8 (1.33 ns,
clocked at 1.64 ns against a mean of 2.97 ns). The tree step and the ECO now
keep it within 0.9 ns of the core registers' mean with delay buffers ahead of
its clock pin, and run 9 passed with a port skew of 0.80 ns (the divider at
2.27 ns).

Scan shift hold
---------------

The ECO had removed one delay cell of the scan hold chain of ``smp_i[2]``.
The chains are dont_touch in the ECO since ``b380899``, and their length is
counted from each pin's measured slack at both corners. Run 9 met hold on
every tester pin. It missed by 0.101 ns at the fast corner on one internal
path, from ``u_smp_fifo/overrun_toggle_q`` into the first stage of its
synchronizer::

   fail hold/scan_shift/fast_1p32V_m40C: -0.10078 ns (at least 0), u_core/u_smp_fifo/overrun_toggle_q$_DFFE_PN0P_/Q to u_core/u_smp_fifo/u_overrun_sync/stage1_q$_DFF_PN0_/D; 1 of 16143 endpoints miss

In scan shift every domain shifts on ``clk``, and the crossing's hold is
checked, while the func constraints that every repair reads leave it out.
The ECO now puts one delay cell ahead of each synchronizer's first stage that
is fed from a register (run 10).

Slew on test_mode
-----------------

The fanout buffer of ``test_mode`` was a ``buf_1`` driving 1.3 mm of wire to
the test clock muxes and reset synchronizers, at 3.17 ns of slew against
2.51 ns. The net is held constant by case analysis in every mode, so repair
passed over it, while sign-off judges its slew. The ECO's slew repair now
runs with ``test_mode`` free (run 10).

ECO stop in run 9
-----------------

The first invocation's ECO added the divider's delay buffers before
``repair_design``, which stopped with EST-0104 (inconsistent parasitics
state) on the nets made outside the resizer. The buffers now go in after the
repairs.

Clock tree figures
------------------

``make clock-tree`` failed on the ECO layout because the scan hold chains
behind the sample pads are longer than the three cells that it followed to
find the port registers. It now follows up to 16. The divider register's
early clock is reported apart and left out of the core clock's insertion and
skew, since it belongs to the report clock's tree, and it is asked for after
the registers, since asking before the timer had built its graph crashed it
on run 8. Run 9, with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Sinks
     - Insertion (ns)
     - Earliest (ns)
     - Skew (ns)
     - Divider (ns)
   * - slow
     - 4,744
     - 3.282
     - 2.828
     - 0.454
     - 2.272
   * - typical
     - 4,744
     - 2.053
     - 1.789
     - 0.264
     - 1.442
   * - fast
     - 4,744
     - 1.415
     - 1.226
     - 0.188
     - 0.990

The insertion delay leaves 0.22 ns under the 3.5 ns bar at the slow corner,
and the skew 0.15 ns under 0.6 ns. On run 8's layout after its ECO the check read
4.04 ns, with one net of the trunk's reach buffers at 0.55 pF. Why that net
grew was not traced.

Not done
--------

- Chain 7 of the gate-level scan shift test fails on the netlists of runs 9
  and 10 (see the verification document, section Gate-level simulations).
- Run 10 is not one ``make signoff`` from a clean checkout: its ECO and later
  stages were rebuilt from the routed database of run 9's first invocation.
- The report registers' hold cells were not cut (99 against 40).

All three were taken up in :doc:`closing_runs`: the chain 7 failure was a
race of the zero-delay cell models, the report registers' hold is repaired
one corner at a time, and runs 12 and 14 are whole ``make signoff`` runs from
clean checkouts.
