Power, IR drop and current density at the fast and slow corners
================================================================

Release 1.1's IR drop and current density rest on the typical corner's power
at the workload (87.8 mW in run 14), scaled by 1.25. These runs measure the
other two corners on run 14's layout, so that the factor is checked against a
figure.

Sign-off's power and IR checks were run with the configuration variant
``signoff/meilen_bd_power.toml``, which includes the chip's configuration and
sets only ``[power] corner``, at 4 threads each on run 14's build::

    signoff run signoff/meilen_bd_power.toml -j 4 --only power,ir -D power_corner=fast_1p32V_m40C \
      -D results=RUN14/eco -D synthesis=RUN14/base --out build/signoff/power_fast_1p32V_m40C
    signoff run signoff/meilen_bd_power.toml -j 4 --only power,ir -D power_corner=slow_1p08V_125C \
      -D results=RUN14/eco -D synthesis=RUN14/base --out build/signoff/power_slow_1p08V_125C

Both ended ``SIGNOFF PARTIAL`` with power and ir passed (109 s and about
220 s each). The current density check (``scripts/check_current_density.py``)
then read each run's ``ir/`` folder, at 1.25 times the corner's own currents
and with the corner's supply (``DENSITY_SUPPLY_VOLTS`` 1.32 and 1.08). Both
printed ``CURRENT DENSITY PASSED``.

.. list-table::
   :header-rows: 1

   * - Figure
     - typ_1p20V_25C (run 14)
     - fast_1p32V_m40C
     - slow_1p08V_125C
   * - Power at the workload
     - 87.8 mW
     - 108.9 mW
     - 70.4 mW
   * - Ratio to typical
     - 1
     - 1.240
     - 0.802
   * - Internal, switching, leakage
     - 64.5, 23.3, 0.01 mW
     - 80.8, 28.0, 0.03 mW
     - 51.3, 19.0, 0.06 mW
   * - Clock network, pads, SRAMs
     - 35.7, 14.5, 2.1 mW
     - 44.8, 18.1, 3.0 mW
     - 28.2, 11.4, 1.7 mW
   * - IR drop at the corner's power (bar 1.6%)
     - 0.74% (8.9 mV)
     - 0.76% (10.0 mV)
     - 0.74% (7.9 mV)
   * - IR drop at 1.25 times (bar 2%)
     -
     - 0.95% VDD, 0.91% VSS
     - 0.92% VDD, 0.88% VSS
   * - Worst current at 1.25 times, of the 70% bar
     - 81.4% (VSS Metal1)
     - 91.4% (VSS Metal1 rail at 381.8, 1769.0)
     - 73.1% (VSS Metal1 rail at 381.8, 1769.0)

The fast corner's power is 99.2% of 1.25 times the typical figure, so the
typical analysis covers it with 0.9 mW to spare. Its core current (the power
less the pads' share, over the supply) is 68.7 mA against 61.1 mA, 1.12 times
the typical one, which matches the worst rail's rise from 81.4% to 91.4% of the
bar when the fast corner is itself scaled by 1.25. No corner is over a bar, and nothing is open from these runs.

Not run: a fast or slow corner with switching from a simulation with cell
delays (glitch power is left out, as sign-off notes), and the split of the
pad power between the core and I/O supplies.
