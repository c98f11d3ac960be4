TopMetal2 space at the core ring (runs 32 to 34)
=================================================

The rule and the two places
---------------------------

The kit asks for 5.0 um between TopMetal2 lines where one of them is wider
than 5.0 um and they run side by side for more than 50 um (TM2.bR, IHP SG13G2
design rules, section 5.25). The core ring is 10 um wide on each net, on
TopMetal1 for its west and east sides and on TopMetal2 for its south and
north sides, and its two nets stood 3.0 um apart on both layers. On the south
side the outer line ran from y = 335.38 to 345.38 um and the inner one from
348.38 to 358.38 um, side by side for 1,256.84 um (x = 345.02 to
1,601.86 um); the north side likewise at y = 2,463.94 to 2,466.94 um. Those
are the two places that break TM2.bR in release 1.1's chip, centred at
(973.44, 346.88) and (973.44, 2,465.44) um. TopMetal1 has no such rule.

Sign-off's run of the kit's decks on every release passed with no marker.
Two decks were run here on a case of two 10 um TopMetal2 lines
3.0 um apart over 100 um: the kit's deck ``ihp-sg13g2.drc`` with its
TopMetal2 table alone and the recommended rules on, and the flow's
``sg13g2_maximal.lydrc`` with the density rules off. Neither reported TM2.bR
on it, nor on the same lines with pad-connection stubs. Both run the rule as a
separation between the metal and its own wide part. So the project checks the
rule itself: ``make top-metal2`` (Sign-off checks, section TopMetal2 space).

On a layout of the floorplan's TopMetal2 supply wires alone (ring, straps and
pad connections, without the pads' own metal), drawn with the old ring, the
check printed::

    TM2.bR place: centre (973.44, 346.88) um, box (345.02, 345.38) (1601.86, 348.38) um
    TM2.bR place: centre (973.44, 2465.44) um, box (345.02, 2463.94) (1601.86, 2466.94) um
    FAIL: TM2.bR at 2 places in meilen_bd

and on the same wires with the new ring it passed.

The change
----------

``9bd1dbe`` sets the ring's spacing per layer in ``flow/pdn.tcl``: 3.0 um
on TopMetal1 as before and 5.0 um on TopMetal2. The inner lines stay 4.5 um
outside the core and the outer TopMetal2 lines move 2.0 um out, to
y = 333.38 to 343.38 um on the south side (13.38 um from the pad cells' inner
edge at 320 um) and 2,468.94 to 2,478.94 um on the north side. The change
touches nothing inside the core. Every release uses this grid script, so all
four were built again. The same commit adds ``top-metal2`` to each release's own checks
and ``top-metal2-bad`` to CI; ``481b496`` lists KLayout among the tools
that CI needs.

Runs 32 to 34
-------------

Three clean checkouts of ``9bd1dbe``, each with ``build/`` linked to an
empty folder, started together at 08:00 UTC with ``SIGNOFF_THREADS=4`` and
``SIGNOFF_RECORD=--record``:

- run 32: ``make signoff`` at 8 threads (release 1.1, ended 10:35 UTC), then
  ``make eco-signoff`` at 6 threads in the same checkout (release 1.2, ended
  12:01 UTC);
- run 33: ``make low-power-signoff`` at 6 threads (release 2.0, ended 10:40 UTC);
- run 34: ``make compact-signoff`` at 6 threads (release 3.0, ended 10:28 UTC).

Each sign-off run wrote its record, and ``runs/signoff.csv`` came out the
same byte for byte as the committed rows (``git status`` showed no change in
any of the three checkouts). The ECO rounds stopped at the same figures as
before (release 1.1: +0.197 ns slow setup at ``u_core/u_est/record[31]``,
+0.046 ns fast hold), release 3.0's spare table matched the committed one,
and sign-off's slack, power, drop and skew figures are those of the earlier
builds (run 31 for releases 1.1 and 1.2, runs 20 and 26 for 2.0, run 26 for
3.0). The own checks gave the same figures but on VDD at 1.25 times the fast
sustained power, where the outer TopMetal2 line of the ring now lies 2 um
further out:

.. list-table::
   :header-rows: 1

   * - Release
     - Item
     - Before
     - Runs 32 to 34
   * - 1.1 and 1.2
     - VDD worst current (Metal1 at 346.26, 774.90)
     - 73.9%
     - 74.0%
   * - 1.1
     - VDD drop at 1.25 times
     - 13.43 mV
     - 13.44 mV
   * - 2.0
     - VDD worst current (Metal1 at 346.18, 782.46), drop at 1.25 times
     - 69.5%, 11.41 mV
     - 69.6%, 11.42 mV
   * - 3.0
     - VDD drop at 1.25 times
     - 10.22 mV
     - 10.23 mV

The worst of each release at 1.25 times is as before: releases 1.1 and 1.2
on VDD (74.0%), release 2.0 on VSS (71.8%) and release 3.0 on VSS (93.5%).

.. list-table::
   :header-rows: 1

   * - Release
     - Sign-off
     - Own checks
     - ``top-metal2``
   * - 1.1 (run 32)
     - ``SIGNOFF PASS meilen_bd: 29 passed`` with the record written
     - 14 of 14; ``make peak`` 107.54 mW typical, 133.78 mW fast, 74.0% (VDD)
       and 71.8% (VSS) of the current bar and 1.02% drop at 1.25 times the
       fast figure
     - 0 places (332 TopMetal2 polygons, 251 wide parts)
   * - 1.2 (run 32)
     - ``SIGNOFF PASS meilen_bd-skip_empty: 30 passed`` with the record
       written; 13 cells added, none moved, removed or resized, 70 nets
       rerouted
     - 16 of 16; worst paths through the new cells +0.413 ns setup and
       +0.276 ns hold; ``make eco-peak`` 107.55 mW typical, 133.79 mW fast,
       74.0% and 71.8% of the current bar and 1.02% and 0.89% drop at 1.25
       times the fast figure
     - 0 places (332 TopMetal2 polygons, 251 wide parts)
   * - 2.0 (run 33)
     - ``SIGNOFF PASS meilen_bd-low_power: 29 passed`` with the record written
     - 25 of 25; ``make lp-peak-typ`` and ``lp-peak-fast`` 85.05 mW and
       105.63 mW, 69.6% (VDD) and 71.8% (VSS) of the current bar and 0.86%
       and 0.74% drop at 1.25 times the fast figure; 45.0% and 36.2% at 1.25 times the fast and slow corners'
       own power
     - 0 places (332 TopMetal2 polygons, 251 wide parts)
   * - 3.0 (run 34)
     - ``SIGNOFF PASS meilen_bd-compact: 29 passed`` with the record written
     - 21 of 21; ``make cp-peak`` 83.80 mW typical, 104.05 mW fast; current
       density at the workload 59.1% of the bar, 66.0% at the fast corner
     - 0 places (298 TopMetal2 polygons, 210 wide parts)

Release runs
------------

Each release run had its own ``--out`` on its run's build, in that run's
checkout, and compared the record with the committed rows:

.. list-table::
   :header-rows: 1

   * - Release
     - Command
     - Time (UTC)
     - Verdict
   * - 1.1
     - ``signoff run signoff/meilen_bd.toml -j 4 --release --out
       build/signoff/release_1_1`` on run 32's build
     - 10:39 to 11:08
     - ``SIGNOFF PASS meilen_bd: 30 passed``, record 19 of 19
   * - 1.2
     - ``signoff run signoff/meilen_bd_skip_empty.toml -j 6 --release --out
       build/signoff/release_1_2`` on run 32's build, after its own checks
     - 12:00 to 12:25
     - ``SIGNOFF PASS meilen_bd-skip_empty: 31 passed``, record 19 of 19
   * - 2.0
     - ``signoff run signoff/meilen_bd_low_power.toml -j 4 --release --out
       build/signoff/release_2_0`` on run 33's build
     - 10:49 to 11:22
     - ``SIGNOFF PASS meilen_bd-low_power: 30 passed``, record 19 of 19
   * - 3.0
     - ``signoff run signoff/meilen_bd_compact.toml -j 4 --release --out
       build/signoff/release_3_0`` on run 34's build
     - 10:28 to 10:52
     - ``SIGNOFF PASS meilen_bd-compact: 30 passed``, record 19 of 19

Pictures
--------

The drop and current maps under ``runs/``, ``runs/skip_empty/``,
``runs/low_power/`` and ``runs/compact/`` now come from runs 32, 33 and 34.
They differ from the earlier ones only along the ring (ImageMagick ``compare
-metric AE`` counted 3,972 and 48 pixels on release 1.1's VDD and VSS current
maps at the workload, for example), and their worst items are the same. The
unit and route pictures of release 1.1, made again from run 32's final
database, and release 1.2's region pictures (``make eco-image``) are the same
pixel for pixel and were left as they were.

CI
--

A clean clone of ``481b496`` ran ``.ci/run`` with an empty HOME at its
default 8 threads, beside runs 32 and 33, from 10:14 to 10:45 UTC::

    === top-metal2-bad passed in 5 s
    checks: 26 passed, 0 failed
