Power of release 1.2 by group, by unit and by enable duty
=========================================================

Sign-off puts release 1.2 at 87.81 mW at the typical corner with the
workload's activity. This record splits that figure by the kind of cell, by
unit and by register group, and bounds what clock gating of the groups that
load rarely could save. The figures come from run 16, release 1.2 final
layout, sign-off power check inputs (the ``signoff/skip_empty`` folder that
``make eco-signoff`` wrote), with RUN16 standing for run 16's build folder::

    make power-breakdown POWER_SIGNOFF_OUT=RUN16/signoff/skip_empty

The target took 46 s on one thread and ended with::

    POWER BREAKDOWN PASSED: 87.814 mW in 13 groups against sign-off's 87.814 mW

``scripts/power_breakdown.tcl`` reads the final database, the typical
parasitics, the Liberty files, the port loads and the activity file that
sign-off's power check read, and computes the power of every cell again. All
160,897 cells match sign-off's ``instances.tsv`` in internal, switching and
leakage power, so the groups add up to sign-off's ``power_mw``. Sign-off's
own clock, sequential, combinational, pad and macro figures are reproduced by
the groups as well (35.654, 29.446, 6.173, 14.456 and 2.084 mW).

The clock network is traced back from every register and SRAM clock pin to
the ``clk``, ``smp_clk`` and ``spi_sck`` pads. The test clock muxes are
followed through A0, since ``test_mode`` is low in the workload, and the
report divider register is taken as the root of the report clock. Every other
load on those nets is then added, which brings in the dummy loads, the test
clock path of the SPI mux and the ``rpt_clk`` output.

The register clock pin power comes from a second power calculation on the
same loaded design, with every pin of every register other than its clock at
a toggle rate of 0 and its duty kept. A register's internal power then reduces to the
internal power of the Liberty's clock pin, whose states are weighted by the
same duties. This gives 25.58 mW of the registers' 28.56 mW internal power.

By group
--------

.. csv-table::
   :header-rows: 1

   Group, Cells, Internal (mW), Switching (mW), Leakage (mW), Total (mW), Share
   Trunk and taps, 43, 0.624, 0.333, 0.000, 0.957, 1.1%
   Feeders, 92, 0.928, 0.470, 0.000, 1.398, 1.6%
   Delay buffers, 211, 0.560, 0.223, 0.000, 0.783, 0.9%
   Tree builder's buffers, "1,094", 21.311, 10.108, 0.002, 31.421, 35.8%
   Tree builder's dummy loads, 447, 1.045, 0.000, 0.000, 1.045, 1.2%
   Test clock muxes, 3, 0.004, 0.019, 0.000, 0.024, 0.0%
   Other clock-path cells, 4, 0.017, 0.009, 0.000, 0.026, 0.0%
   Register clock pins, "5,102", 25.580, 0.000, 0.000, 25.580, 29.1%
   "Registers, data and leakage", "5,102", 2.983, 0.879, 0.004, 3.866, 4.4%
   "Logic, buffers and delay cells", "5,067", 0.393, 1.341, 0.001, 1.736, 2.0%
   "Logic, gates and inverters", "148,713", 1.660, 2.773, 0.004, 4.437, 5.1%
   Pads, 114, 7.370, 7.086, 0.000, 14.456, 16.5%
   SRAMs, 7, 2.064, 0.020, 0.001, 2.084, 2.4%
   Total, "160,897", 64.541, 23.261, 0.012, 87.814, 100%

The delay buffers are the ``sg13g2_buf_2`` cells ahead of the taps and the
two ``report_divider_delay`` buffers. The dummy loads are the tree builder's
``clkload`` cells (269 ``sg13g2_inv_1``, 57 ``inv_2``, 61 ``inv_4``, 35
``buf_8`` and 25 ``buf_16``). The other clock-path cells are the report
divider's ``u_rpt_div_buf``, a repair buffer behind the SPI clock mux and the
two delay cells on that mux's test input. Those delay cells, the tree
builder's two buffers of the ``rpt_clk`` output and
``clkbuf_1_0__f_clock_tap_channel_0_1_out``, a tree builder's buffer whose
output drives nothing, reach no register and take 0.059 mW together.
Logic cells count as buffers when they are ``sg13g2_buf`` or
``sg13g2_dlygate`` cells off the clock network. The pads are the 57 pad
cells with their bond pads.

The clock network and the register clock pins take 61.2 mW, 69.7% of the
total. The largest group is the tree builder's buffers. Every one of the
1,094 is an ``sg13g2_buf_16``, although its buffer list also holds
``sg13g2_buf_4`` and ``sg13g2_buf_8``, and the 840 that drive sinks have 6.1
sinks each on average. Most of the pad power is in the report outputs
(7.63 mW in ``u_pad_rpt_clk`` and 6.69 mW in the eight ``rpt_data`` pads),
at the 5 pF port load.

Lines of sign-off's ``instances.tsv`` for the trunk, a tap with one of its
delay buffers, a leaf buffer of that tap's tree and a delay line register on
it (W)::

    instance                                 cell              internal_w             switching_w            leakage_w               total_w
    clock_root                               sg13g2_buf_16     1.9729783161892556e-5  6.008818218106171e-6   1.3853883595871253e-9   2.573998790467158e-5
    clock_tap_field_1_1                      sg13g2_buf_8      1.0034946171799675e-5  3.5286409456602996e-6  6.926906825910351e-10   1.35642803797964e-5
    clock_tap_field_1_1_delay_1_0            sg13g2_buf_2      2.6508407700021053e-6  8.641919748697546e-7   1.8154483472088145e-10  3.5152143027517013e-6
    clkbuf_leaf_51_clock_tap_field_1_1_out   sg13g2_buf_16     1.9877108570653945e-5  7.320722033909988e-6   1.3853883595871253e-9   2.7199217583984137e-5
    u_core/u_corr/line_i_q[105]$_DFFE_PN0P_  sg13g2_sdfrbpq_1  6.218668204382993e-6   2.419540692244482e-7   6.932815432847406e-10   6.4613159338478e-6

In the second run the register's internal power is 4.92 uW, so 1.30 uW of
its 6.22 uW goes with its data. The leaf buffer drives seven registers and a
dummy load.

By unit
-------

Units are the first two levels of the hierarchy. Every clock network cell,
the test clock muxes of ``u_core/u_clk_rst`` among them, counts as the
clock tree. The top level holds the scan lockup latches, the scan hold cells,
the tap, fill and antenna cells and the buffers outside the core.

.. csv-table::
   :header-rows: 1

   Unit, Registers, Clock pins (mW), Register data (mW), Other cells (mW), SRAMs (mW), Total (mW)
   Clock tree, 0, , , 35.654, , 35.654
   Pad ring, 0, , , 14.456, , 14.456
   u_core/u_corr, "1,527", 7.557, 2.406, 2.823, , 12.786
   u_core/u_est, "1,053", 5.510, 0.503, 1.662, , 7.675
   u_core/u_peak, 602, 3.156, 0.081, 0.204, , 3.440
   u_core/u_mbist, 465, 2.492, 0.146, 0.015, , 2.653
   u_core/u_shist, 269, 1.336, 0.233, 0.281, , 1.850
   u_core/u_smp_fifo, 332, 1.237, 0.156, 0.329, , 1.722
   u_core/u_regs, 216, 1.248, 0.003, 0.004, , 1.255
   u_core/u_cfar, 158, 0.851, 0.136, 0.134, , 1.121
   u_core/u_drain, 147, 0.764, 0.008, 0.012, , 0.784
   u_core/u_energy, 78, 0.388, 0.139, 0.235, , 0.762
   u_core/u_shist0, 0, , , 0.015, 0.598, 0.613
   u_core/u_shist1, 0, , , 0.012, 0.599, 0.611
   u_core/u_rpt_fifo, 91, 0.469, 0.008, 0.004, , 0.481
   u_core/u_chist, 76, 0.407, 0.008, 0.031, , 0.446
   u_core/u_chist_even, 0, , , 0.009, 0.417, 0.426
   u_core/u_chist_odd, 0, , , 0.007, 0.406, 0.413
   u_core/u_rpt_tx, 22, 0.088, 0.026, 0.070, , 0.183
   u_core (own level), 0, , , 0.180, , 0.180
   Top level, 10, 0.039, 0.003, 0.133, , 0.176
   u_core/u_clk_rst, 5, 0.025, 0.008, 0.007, , 0.039
   u_core/u_rfifo, 0, , , 0.002, 0.036, 0.038
   u_core/u_spi, 51, 0.013, 0.004, 0.002, , 0.018
   u_core/u_cand0, 0, , , 0.000, 0.015, 0.015
   u_core/u_cand1, 0, , , 0.000, 0.014, 0.014

Clock gating candidates
-----------------------

A candidate's share of the tree is found by dividing each of the tree
builder's buffers, with the dummy loads on its output, equally over the sinks
below it, and adding the parts along each register's path up to its tap. The
leaf column keeps only the buffer that drives the register's own net, and
the network column adds the trunk, taps, feeders, delay buffers and muxes.

The duty is the fraction of the group's own clock cycles in which its
registers must load. It is read from the workload's activity, which gives
each pin a toggle rate in transitions per second and a duty as the fraction
of time high:

- Delay line (``line_i_q``, ``line_q_q`` with the ``newest`` and ``oldest``
  taps that synthesis renames): the duty of ``u_core/shift`` at its driver.
  ``restart_q`` never toggles in the workload, so this is ``in_valid``.
- Adder tree (``group``, ``block``, ``fold``, ``negative``, ``square`` and
  ``mag_q``, named ``out_mag``): these registers load every cycle, but their
  inputs change only in the cycle after a shift, so the duty is that of
  ``shift``.
- BIST capture (``capture_*_q``): the duty of ``check1_q``, which is 0
  because BIST does not run in the workload. The registers still load the
  macros' read data and change in 2.9% of cycles.
- Configuration (``alpha``, ``gap``, ``guard``, ``slot_len``,
  ``irq_enable_q``): SPI requests per core cycle, from the toggle rate of
  ``req_seen_q``. Reads count too, so this is an upper bound.
- Event counters (``count_q``): each counter's bit 0 toggle rate per cycle.
  Three of the nine counters count in the workload.
- Sample FIFO words (``word_q`` on ``smp_clk``): pushes per ``smp_clk``
  cycle (the toggle rate of ``wr_bin_q[0]``, 0.565 of the cycles) over 16,
  since a push writes one word of 16.

The Q changes column is the registers' mean output toggle rate per cycle. It
is lower than the duty because a load often leaves a bit unchanged. The
saving bound adds, for each register, one minus its duty times its clock pin
power and its tree share. It leaves out the gating cells and their enable
logic, and it assumes that the tree builder's buffers shrink in proportion
to the sinks that they no longer clock.

.. csv-table::
   :header-rows: 1

   Candidate, Unit, Registers, Clock pins (mW), Data (mW), Leaf buffers (mW), Tree (mW), Network (mW), Duty, Q changes, Saving bound (mW)
   Delay line, u_core/u_corr, "1,152", 5.657, 1.815, 4.853, 7.053, 7.567, 0.411, 0.143, 7.486
   Adder tree, u_core/u_corr, 368, 1.867, 0.573, 1.506, 2.227, 2.385, 0.411, 0.138, 2.412
   BIST capture, u_core/u_mbist, 416, 2.200, 0.143, 1.901, 2.731, 3.142, 0, 0.029, 4.931
   Configuration, u_core/u_regs, 38, 0.225, 0.000, 0.178, 0.271, 0.289, 0.0019, 0.0000, 0.496
   Event counters, u_core/u_regs, 144, 0.831, 0.002, 0.762, 1.024, 1.363, 0.0075, 0.0010, 1.839
   Sample FIFO words, u_core/u_smp_fifo, 256, 0.919, 0.033, 0.752, 1.096, 1.101, 0.0353, 0.0137, 1.944

The six bounds add up to 19.1 mW. Gating the BIST capture registers would
also remove their 0.143 mW of data power, which the bound does not count.

The check was shown to fail on a bad input. ``make power-breakdown-bad``
applies ``tests/cases/power_breakdown_root_slow.tcl``, which sets
``clock_root`` to half the core clock's toggle rate, and the summary stopped
with::

    FAIL: clock_root total 1.287069e-05 W against sign-off's 2.573999e-05 W
    FAIL: 4 figures differ from sign-off's power table

Not run: no layout with clock gates was built, so every saving above is a
bound and none is measured. The breakdown covers the typical corner only, and
like sign-off's power check it has no glitch power, since the activity comes
from a run without cell delays. The target needs a sign-off folder and is not part of ``make ci``.
