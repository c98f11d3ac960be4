Release 1.2
===========

Release 1.2 is release 1.1 with ``CTRL.skip_empty``. Its first layout was
the ECO layout of run 15 (:doc:`eco_skip_empty`), built by ``make
eco-signoff`` at commit ``bd88cc3`` in the checkout where run 15 had rebuilt
release 1.1. It is replaced by the ECO on release 1.1's new layout, run 31
(:doc:`peak_load_release_1_1`), since release 1.1's first grid fails the
current bar at sustained 100 Msps, and that one by run 32's ECO at
``9bd1dbe`` (:doc:`top_metal2_ring`). On run 15's build, after the ECO's
sign-off run and own checks, the release run was::

   signoff run signoff/meilen_bd_skip_empty.toml -j 6 --out build/signoff/release_1_2 --release

It ended after 19 min with::

   SIGNOFF PASS meilen_bd-skip_empty: 31 passed; not applicable: lock, levels, faults

The record check passed 19 of 19 figures against those that the ECO's
sign-off run wrote to ``runs/signoff.csv``. The frozen check passed 6 of 6
against release 1.1's final database, with the new register as its one
allowed change, and the goals passed 6 of 6 (13 cells added, none moved or
removed). The lock check had nothing to compare, since the checkout had no
locked limits beside it. DRC took 14 min and LVS 19 min, side by side; the
release run leaves out the kit's extra DRC rules on a design of over 10,000
cells, which the ECO's full sign-off run had passed. The notes list the same
775 markers inside black boxes where a bond pad meets its I/O cell, which
sign-off does not count.

Release 1.2 has the bit; release 1.1 reads 0 at ``CTRL`` bit 2. With the bit
at 0 every release 1.1 bench run passes on release 1.2 except the one
intended difference, the ``CTRL`` read-back in run ``spi``. What the release
does not cover is listed in the README.
