Release 1.1
===========

Release 1.1's first layout was that of run 14 (:doc:`closing_runs`), built
by one ``make signoff`` from a clean checkout of commit ``f00f64d``. It is
replaced by the layout of run 31, since its grid fails the current bar at
sustained 100 Msps (:doc:`peak_load_release_1_1`), and that one by run 32's
at ``9bd1dbe``, with the core ring's TopMetal2 sides 5.0 um apart
(:doc:`top_metal2_ring`). On run 14's build, after
its ``make signoff``, the release run was::

   signoff run signoff/meilen_bd.toml -j 8 -D results=build/flow/results/ihp-sg13g2/meilen_bd/eco \
       -D synthesis=build/flow/results/ihp-sg13g2/meilen_bd/base --out build/signoff/release --release

It ended with::

   SIGNOFF PASS meilen_bd: 30 passed; not applicable: lock, frozen, levels, faults

The record check compared the run with the figures that run 14 wrote to
``runs/signoff.csv``. The lock check had nothing to compare, since the
checkout had no locked limits beside it. DRC took 16 min and LVS 20 min,
side by side, and the whole run about 20 min on 8 threads. Its notes list 775
markers inside black boxes, where a bond pad meets its I/O cell, which
sign-off does not count.

What the release does not cover is listed in the README: the mutants argued
unobservable, the thin scan shift hold margin at the fast corner, one unloaded
clock-tree buffer, and the absence of ATPG patterns.

Run 15 rebuilt release 1.1 from a clean checkout of ``6a930b6``, whose
sign-off configuration adds the bench run ``bist_faults`` and the macro models
that plant its faults. The same release command on that build, at 8 threads,
ended after 16 min with::

   SIGNOFF PASS meilen_bd: 30 passed; not applicable: lock, frozen, levels, faults

Its record check passed 19 of 19 figures against run 14's, and the notes again
list the 775 markers where a bond pad meets its I/O cell.
