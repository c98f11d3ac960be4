Release 1.0
===========

Release 1.0 is the layout of run 10 (:doc:`closure_by_class`), built from the
checkout at commit ``5a702bd``. On the same build, after its ``make
signoff``, the release run was::

   signoff run signoff/meilen_bd.toml -j 8 -D results=build/flow/results/ihp-sg13g2/meilen_bd/eco \
       -D synthesis=build/flow/results/ihp-sg13g2/meilen_bd/base --out build/signoff/release --release

It ended with::

   SIGNOFF PASS meilen_bd: 30 passed; not applicable: lock, frozen, levels, faults

The record check passed against the figures that run 10 wrote to
``runs/signoff.csv``. The lock check had nothing to compare, since the
checkout had no locked limits beside it. DRC took 15 min (the release bars
leave out the kit's extra rules above 10,000 cells, as sign-off notes) and
the whole run about 25 min on 8 threads. Its notes list 775 markers inside
black boxes, where a bond pad meets its I/O cell, which sign-off does not
count.

What the release does not cover is listed in the README: the gate-level scan
shift test fails on chain 7, the report registers carry 99 hold cells, and
run 10 rebuilt its ECO stage from an earlier routed database rather than
passing one ``make signoff`` end to end.
