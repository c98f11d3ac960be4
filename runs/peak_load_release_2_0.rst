Release 2.0 at sustained 100 Msps
=================================

Sign-off's power figure of release 2.0 (62.36 mW at the typical corner, run
20) averages the testbench run ``workload`` from reset to the end of the
drain, 139,601 ns, and its IR drop and current density are judged at that
figure. The correlator's gates are open in 0.411 of the core cycles over that
run. With a sample on every ``smp_clk`` edge they are open in 0.727, and the
grid must hold at that load too. These runs measure the power over the part of
the workload run in which samples arrive at the full rate, on run 20's final
layout (``low_power_eco``), and repeat IR drop and current density at the fast
corner's figure.

Window
------

The workload run drives the 7,894 words of the workload case on consecutive
``smp_clk`` edges, and every word of the case has its valid bit set. The run
prints the start of the stream and the edge of word 6,144, the end of the six
loaded slots of full-scale samples::

    FIGURE saturated_from_ns 16777.0
    FIGURE saturated_to_ns 78225.0

The window is set to these two figures by name, 61,448 ns. The 1,750 valid
zero words after the last loaded slot are left out, so the window holds
full-scale samples only. Sign-off's activity over the window confirms the
load:

.. list-table::
   :header-rows: 1

   * - Signal
     - Whole run
     - Window
   * - ``smp_valid`` high
     - 0.565
     - 0.9998
   * - Correlator gate clocks, toggles against ``clk``
     - 1.133e8 / 2.750e8 (0.412)
     - 1.998e8 / 2.750e8 (0.727)
   * - ``rpt_valid`` high
     - 0.444
     - 0.732

The 0.0002 of the window with ``smp_valid`` low is the wait for the first
``smp_clk`` edge and the input delay ahead of the first word.

Runs
----

``signoff/meilen_bd_low_power_peak.toml`` repeats release 2.0's settings
without its power goal, which is set on the whole run at the typical corner,
and adds the window and the corner. The targets of ``power/peak.mk`` ran at 3
threads on run 20's build::

    make lp-peak-typ
    make lp-peak-fast
    make lp-peak-power
    make lp-peak-power-bad

``lp-peak-fast`` runs the current density check on the fast run's ``ir/``
folder at 1.25 times its currents with a 1.32 V supply, as ``lp-corner-fast``
does at the workload. Both sign-off runs ended ``SIGNOFF PARTIAL`` with power
and ir passed (115 and 198 s typical, 102 and 185 s fast). The typical run
printed::

    PASS  power        5 of 5 items passed, 115 s
            note: activity is counted from 16777 to 78225 ns of the run's 139601
    figures: power_mw=85.053

The fast run printed the following, and its report's ir items follow it::

    PASS  power        5 of 5 items passed, 102 s
            note: activity is counted from 16777 to 78225 ns of the run's 139601
    figures: power_mw=105.63

    drop/VSS  0.59295 % (at most 1.6), 7.83 mV at macro_diode_1323 (1000.56, 1519.56)
    drop/VDD  0.69152 % (at most 1.6), 9.13 mV at u_core/hold11204 (881.476, 1167.7)

The current density check on the fast run ended::

    worst strap: 69.5% of the bar on Metal1 at 346.18,782.46 to 360.33,782.46, 0.44 um wide
    worst strap: 71.8% of the bar on Metal1 at 352.69,786.24 to 360.38,786.24, 0.44 um wide
    VDD drop at 1.25 times the current: 11.41 mV (0.86%)
    VSS drop at 1.25 times the current: 9.78 mV (0.74%)
    CURRENT DENSITY PASSED

``lp-peak-power`` read both reports against the workload's::

    workload 62.36 mW over 139601 ns, 1.25 times 77.95 mW
    build/signoff/low_power_peak_typ/report.json: 85.05 mW over 61448 ns, 1.364 times the workload, above 1.25 times
    build/signoff/low_power_peak_fast/report.json: 105.63 mW over 61448 ns, 1.694 times the workload, above 1.25 times
    PEAK POWER PASSED

``lp-peak-power-bad`` passed, since the check failed on a report without
``power_mw`` and on the workload's own report, which has no window.

The current density check was also run by hand, without pictures, on the
typical window's ``ir/`` folder and again on the fast workload run of
``lp-corner-fast``, for the last row of the table::

    DENSITY_LEF=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
      DENSITY_ODB=build/flow/results/ihp-sg13g2/meilen_bd/low_power_eco/6_final.odb \
      DENSITY_IR=build/signoff/low_power_peak_typ/ir DENSITY_SUPPLY_VOLTS=1.2 \
      openroad -python -no_splash -exit scripts/check_current_density.py

The second run read ``build/signoff/low_power_fast_1p32V_m40C/ir`` at 1.32 V.
Both printed ``CURRENT DENSITY PASSED``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Typical, workload (run 20)
     - Typical, sustained
     - Fast, workload
     - Fast, sustained
   * - Power
     - 62.36 mW
     - 85.05 mW
     - 77.08 mW
     - 105.63 mW
   * - Internal, switching, leakage
     - 43.80, 18.56, 0.01 mW
     - 58.83, 26.21, 0.01 mW
     - 54.90, 22.15, 0.02 mW
     - 74.29, 31.32, 0.02 mW
   * - Clock network, registers, logic, pads, SRAMs
     - 18.99, 21.68, 5.15, 14.46, 2.08 mW
     - 20.84, 27.50, 11.16, 18.69, 6.87 mW
     - 23.51, 26.17, 6.30, 18.14, 2.96 mW
     - 25.82, 33.19, 13.65, 23.45, 9.52 mW
   * - IR drop at the run's power (bar 1.6%)
     - 0.52% VDD, 0.45% VSS
     - 0.68% VDD, 0.58% VSS
     - 0.53% VDD, 0.46% VSS
     - 0.69% VDD, 0.59% VSS
   * - Worst current at 1.25 times, of the 70% bar
     - 40.1% (VSS Metal1)
     - 64.3% (VSS Metal1 at 352.69, 786.24)
     - 45.0% (VSS Metal1 at 385.63, 1821.96)
     - 71.8% (VSS Metal1 at 352.69, 786.24)

Findings
--------

At sustained 100 Msps the typical power is 85.05 mW, 1.364 times the
workload's figure and above the factor of 1.25 on which release 2.0's grid
checks at the workload rest. The sign-off of release 2.0 therefore did not
cover the sustained rate. The tree database's estimate with the correlator's
gates at 0.727 (65.55 mW, Release 2.0 trials: clock gates and the tree)
raised only the gate duties. Over the window the logic takes 2.2 times its
whole-run power and the pads 1.3 times, since the whole run also holds the
configuration, the drain and the idle time after the last descriptor.

The SRAMs take 3.3 times their whole-run power, and their energy over the
window (422 nJ) is more than over the whole run (290 nJ). Their Liberty power
is conditioned on several enables (``A_MEN`` with ``A_WEN`` or ``A_REN``).
The likely cause is that the analysis combines the enables' duties as if they
were independent, so the same accesses spread over a longer run count for
less than in proportion. This was not traced further.

Measured directly, every bar holds. The fast corner's sustained drop is
0.69% against 1.6%, and its worst current at 1.25 times is 71.8% of the bar,
which leaves 28% of the bar. It lies on the VSS Metal1 rail of the row at
y 786.24 um, in its stretch between the core's west edge (x 359.52 um) and the
core ring. The cells near that end of the row are correlator registers and the
``smp_q`` hold buffers. At the workload the worst rail was beside the sample
history SRAM ``u_shist1``.

The goal of 80.0 mW is set on the whole workload run and is not judged here.
The window alone takes 85.05 mW at the typical corner.

Not run or not checked: shorter stretches inside the window (a single slot
or a burst), the slow corner at the sustained rate, glitch power (the
activity comes from a run without cell delays, as sign-off notes), and the
pads' own current, which the IR check leaves out. The drop at 1.25 times was
printed for the fast sustained run only.
