Release 2.0
===========

Release 2.0 is release 1.2's function laid out afresh for power, first from
commit ``8dcbb6d`` with the layout of run 20, and since run 33 from commit
``9bd1dbe`` with the core ring's TopMetal2 sides 5.0 um apart
(:doc:`top_metal2_ring`). Its goal was sign-off's ``power_mw``
at the workload of at most 80.0 mW, with every other target as for release
1.1. Sign-off measured 62.36 mW.

Run 20 was one clean checkout of ``30e12c7`` that ran ``make signoff`` (8
threads) and ``make low-power-signoff`` (6 threads) side by side, and ``make
eco-signoff`` (6 threads) once release 1.1's final database was written.
Releases 1.1 and 1.2 passed with their records compared and every figure
equal to run 16's::

    SIGNOFF PASS meilen_bd: 30 passed; not applicable: lock, frozen, levels, faults
    checks: 12 passed, 0 failed
    SIGNOFF PASS meilen_bd-skip_empty: 31 passed; not applicable: lock, levels, faults
    checks: 14 passed, 0 failed

Release 2.0's post-route ECO stopped in its new slew round::

    eco round 1: u_core/u_cand0/u_macro/A_REN u_core/u_chist_even/u_macro/A_MEN over their slew limit
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_core/u_est/_10024_/Y' and net
    'u_core/u_est/_03050_' at grid (1234800, 2070000): found route to 1 pins, expected 2

The round had called ``repair_design`` on a database whose global routes no
longer matched every net after the sizing. The round now sizes cells only,
as it does for capacitance (``8dcbb6d``). The checkout was fast-forwarded to
that commit, which changes only that round and documents, and ``make
low-power-signoff`` ran again in it from the routed database, in 1 h 25 min.
The ECO's round sized two drivers and ended with no slew, capacitance or
setup miss on its own extraction::

    eco: u_core/u_drain/_0666_ sg13g2_nor2_1 to sg13g2_nor2_2 for the slew at u_core/u_cand0/u_macro/A_REN
    eco: u_core/place8297 sg13g2_buf_2 to sg13g2_buf_16 for the slew at u_core/u_chist_even/u_macro/A_MEN
    eco round 1   slow setup   0.059 ns at u_core/u_est/remainder_q[11]$_DFFE_PN0P_/D

The sign-off run of that target passed every check but the record, which a
new configuration does not have yet, and every own check passed::

    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL meilen_bd-low_power (not signed off): 29 passed; failed: record; not applicable: lock, frozen, levels, faults
    checks: 17 passed, 1 failed

``signoff run --release --record`` is refused (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``),
so the record and the release were two further runs on run 20's build, from a
second checkout of ``8dcbb6d`` whose ``build`` is run 20's, at 7 threads
each::

    signoff run signoff/meilen_bd_low_power.toml -j 7 --record --out build/signoff/low_power_record
    signoff run signoff/meilen_bd_low_power.toml -j 7 --release --out build/signoff/low_power_release

The record run passed and wrote release 2.0's 17 figures to
``runs/signoff.csv``, which this commit holds::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS meilen_bd-low_power: 29 passed; not applicable: lock, frozen, levels, faults, record

The release run had been started 12 minutes later but ended 33 s before the
record run, so it found no row and failed on the record alone (29 passed).
It was run again once the rows existed, at 12 threads:

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS meilen_bd-low_power: 30 passed; not applicable: lock, frozen, levels, faults

Release 2.0 is therefore signed off on run 20's layout at commit ``8dcbb6d``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 20)
     - Release 2.0 (run 20)
   * - Power at the workload, typical
     - 87.81 mW
     - 62.36 mW (goal 80.0 mW)
   * - Clock network, registers, logic, pads, SRAMs
     - 35.65, 29.45, 6.17, 14.46, 2.08 mW
     - 18.99, 21.68, 5.15, 14.46, 2.08 mW
   * - Power at the fast and slow corners
     - 108.9 and 70.4 mW (run 14)
     - 77.08 mW (1.236 times), 50.29 mW (0.806 times)
   * - Setup slack, slow corner
     - +0.205 ns (func, mbist)
     - +0.063 ns (func), +0.174 ns (mbist)
   * - Hold slack, fast corner
     - +0.055 ns (func), +0.016 ns (scan_shift)
     - +0.045 ns (func), +0.016 ns (scan_shift)
   * - Insertion delay, skew (own check, slow)
     - 3.287 ns, 0.457 ns
     - 3.398 ns, 0.473 ns, 2,143 of 4,750 sinks behind 45 gate copies
   * - Clock slew at typical
     - 55 ps
     - 107 ps (bar 150 ps)
   * - IR drop at the workload
     - 0.74%
     - 0.52%
   * - Current density at 1.25 times, worst
     - 81.4% of the bar
     - 40.1% of the bar
   * - Cells after synthesis, placed
     - 46,206, 54,147
     - 43,693, 51,806
   * - Standard cell area, utilization
     - 794,858 um2, 54.74%
     - 754,785 um2, 53.18%
   * - Coverage, mutants
     - 99.3% and 98.8%, 28 of 30 and 18 of 20
     - 99.3% and 98.6%, 28 of 30 and 18 of 20
   * - DRC, LVS, antennas
     - clean
     - clean

The clock slew doubled with the ``buf_8`` tree and stays under its bar. The
setup slack of +0.063 ns at the slow corner is on the path from
``u_mbist.state_q[0]`` into ``u_est.remainder_q[11]``, and is thin. The power split by
group and by unit is in runs/power_release_2_0.rst, and the trials that led
here in runs/low_power_trials.rst.
