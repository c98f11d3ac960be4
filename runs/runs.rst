Runs
====

Figures are for functional mode at the slow corner. Hold is read with ideal
clocks before the clock tree, and after it as the worst of the slow and fast
corners, with scan shift added for the sign-off runs. Area is standard cells
after placement, with pads, SRAMs and fill left out, except where the row says
routed. The figures of runs 5 to 16 and of the ECO trials are sign-off's.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`flow_bringup`
     - placement
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - :doc:`outline_from_synthesis`, planned outline
     - placement
     - -7.09
     - -16.09
     - -0.72
     - not run
     - not run
     - 763,351 (59.7%)
   * - :doc:`placed_timing`, outline from synthesis
     - placement with setup repair
     - -0.27
     - -1.56
     - -0.70
     - not run
     - not run
     - not read
   * - :doc:`placed_timing`, revised estimator
     - placement with setup repair
     - -0.01
     - -0.02
     - -0.70
     - not run
     - not run
     - 758,617 (50.7%)
   * - :doc:`placed_timing`, correlator region
     - placement with setup repair
     - 0.00
     - 0.00
     - -0.71
     - not run
     - not run
     - 760,308 (50.8%)
   * - :doc:`span_choice`, SPAN 48
     - placement with setup repair
     - +0.011
     - 0.00
     - not read
     - not run
     - not run
     - 695,055
   * - :doc:`span_choice`, SPAN 48, core 1,227.84 by 2,086.56 um
     - placement with setup repair
     - +0.002
     - 0.00
     - not read
     - not run
     - not run
     - 695,440 (50.9%)
   * - :doc:`clock_tree_and_scan`, SPAN 48, flow's own repair
     - clock tree with setup and hold repair
     - -2.57
     - -2.78
     - +0.06
     - not run
     - not run
     - not read
   * - :doc:`signoff_first`, run 1 (first whole sign-off run)
     - GDS with seal ring and fill
     - -2.27
     - -29.96
     - -1.15 (func), -3.11 (scan_shift)
     - 0
     - 0 router, 70 KLayout rules
     - 790,740
   * - :doc:`signoff_first`, run 2 (:doc:`routing`, Metal5 estimate)
     - GDS with seal ring and fill
     - -1.69
     - -5.88
     - -0.11 (func), -2.35 (scan_shift)
     - 0
     - 0 router, 14 KLayout rules
     - not read
   * - :doc:`signoff_first`, run 4
     - GDS with seal ring and fill
     - -1.68
     - -1.77
     - +0.01 (func), -2.33 (scan_shift)
     - 0
     - 0 router, 12 KLayout rules (7,338 markers)
     - 799,274 (54.9%)
   * - :doc:`signoff_closure`, run 5
     - GDS with seal ring and fill
     - not recorded (51 endpoints)
     - not recorded
     - -0.09 (scan_shift)
     - 0
     - 0 router, 2 KLayout markers (NW.b1)
     - not read
   * - :doc:`signoff_closure`, run 6
     - GDS with seal ring and fill
     - -1.205
     - -64.41
     - -0.004 (scan_shift)
     - 0
     - 0
     - not read (54.7% routed)
   * - :doc:`signoff_closure`, run 7 (run 6 after the ECO)
     - GDS with seal ring and fill
     - -0.125
     - not read
     - -0.133 (scan_shift)
     - 0
     - 0
     - not read
   * - :doc:`closure_by_class`, run 8 (clean checkout of ``db9d49c``)
     - GDS with seal ring and fill
     - -4.21 (after its ECO; -0.78 before it)
     - -116.5
     - -0.42 (func), -0.40 (scan_shift)
     - 0
     - 0
     - not read
   * - :doc:`closure_by_class`, run 9 (read register, ``1d40f39`` to ``5d12b61``)
     - GDS with seal ring and fill
     - +0.051
     - 0
     - +0.057 (func), -0.101 (scan_shift)
     - 0
     - 0
     - 795,170 (54.75% routed)
   * - :doc:`closure_by_class`, run 10 (ECO again on run 9's route, ``5a702bd``)
     - GDS with seal ring and fill, SIGNOFF PASS
     - +0.135
     - 0
     - +0.057 (func), +0.019 (scan_shift)
     - 0
     - 0
     - 795,346 (54.76% routed)
   * - :doc:`closing_runs`, run 12 (clean checkout of ``70b5810``)
     - GDS with seal ring and fill, one electrical miss
     - +0.259
     - 0
     - +0.046 (func), +0.007 (scan_shift)
     - 0
     - 0
     - 795,466 (54.77% routed)
   * - :doc:`closing_runs`, run 13 (clean checkout of ``e756a33``)
     - ECO, stopped
     - -0.278 (ECO's extraction)
     - not read
     - not read
     - 0
     - 0 router
     - not read
   * - :doc:`closing_runs`, run 14 (clean checkout of ``f00f64d``)
     - GDS with seal ring and fill, SIGNOFF PASS, own checks pass
     - +0.208
     - 0
     - +0.055 (func), +0.016 (scan_shift)
     - 0
     - 0
     - 794,636 (54.73% routed)
   * - :doc:`eco_skip_empty`, run 15 (clean checkout of ``6a930b6``), release 1.1
     - GDS with seal ring and fill, SIGNOFF PASS, own checks pass
     - +0.208
     - 0
     - +0.055 (func), +0.016 (scan_shift)
     - 0
     - 0
     - 794,636 (54.73% routed)
   * - :doc:`eco_skip_empty`, ECO trial 1 on run 14's database
     - ECO, sign-off with electrical and setup misses on ``close``
     - -1.003
     - -4.884
     - not read
     - 0
     - 0 router, decks not finished
     - not read
   * - :doc:`eco_skip_empty`, ECO trial 2
     - ECO, GDS, sign-off electrical, slack, frozen, equiv and decks pass;
       floorplan check finds the register on no scan chain
     - +0.206
     - 0
     - +0.016 (scan_shift)
     - 0
     - 0
     - not read
   * - :doc:`eco_skip_empty`, ECO trials 3 and 4
     - ECO; trial 3 over the scan enable fanout limit, trial 4 passes
       electrical, slack, frozen and equiv
     - +0.205
     - 0
     - +0.016 (scan_shift)
     - 0
     - 0 router
     - not read
   * - :doc:`eco_skip_empty`, run 15, release 1.2 (``make eco-signoff`` at ``bd88cc3``)
     - ECO, GDS with seal ring and fill, SIGNOFF PASS, own checks pass
     - +0.205
     - 0
     - +0.055 (func), +0.016 (scan_shift)
     - 0
     - 0
     - 794,858 (54.74% routed)
   * - :doc:`eco_skip_empty`, run 16 (clean checkout of ``f295a5c``), both releases
     - GDS of release 1.1 and of the ECO, SIGNOFF PASS for both with the
       record compared, own checks pass
     - +0.208 (1.1), +0.205 (1.2)
     - 0
     - +0.055 (func), +0.016 (scan_shift)
     - 0
     - 0
     - 794,636 (1.1), 794,858 (1.2)
   * - :doc:`low_power_trials`, trials 1 and 2 (two gates, stock tree and ``buf_8`` tree)
     - tree step, power estimates 75.34 and 63.98 mW; trial 2 routed
     - +0.25, +0.20 (tree step)
     - 0
     - +0.06 (tree step)
     - 0 (trial 2)
     - 0 router (trial 2)
     - not read
   * - :doc:`low_power_trials`, run 17 (clean checkout, release 2.0)
     - GDS, sign-off 60.772 mW with slew, scan shift hold and record misses
     - +0.191
     - 0
     - -0.037 (scan_shift, slow), -0.022 (scan_shift, fast)
     - 0
     - 0
     - not read
   * - :doc:`low_power_trials`, run 19 (scan hold margin 0.25 ns)
     - stopped at global route, 5,475 hold buffers
     - not read
     - not read
     - not read
     - 2,209
     - not run
     - not read
   * - :doc:`release_2_0`, run 20 (clean checkout of ``30e12c7``, release 2.0 from ``8dcbb6d``), all three releases
     - GDS of releases 1.1, 1.2 and 2.0; SIGNOFF PASS for 1.1 and 1.2 with the record compared; 2.0 passes every
       check but the record, which a run of its own writes; own checks pass
     - +0.208 (1.1), +0.205 (1.2), +0.063 (2.0)
     - 0
     - +0.055, +0.055, +0.045 (func); +0.016 (scan_shift)
     - 0
     - 0
     - 794,636 (1.1), 794,858 (1.2), 754,785 (2.0)
   * - :doc:`floorplan_study_3_0`, outline a (1,780 x 2,612 um, ``a8c454a``)
     - global route, failed
     - +0.27 after the tree
     - not read
     - +0.05 after the tree
     - 40
     - not run
     - 674,229 placed
   * - :doc:`floorplan_study_3_0`, outline b (1,852 x 2,510 um, ``a8c454a``)
     - global route, failed after repair
     - -1.33 after the tree (scan link between unrelated clocks)
     - not read
     - -1.66 after the tree (the same link)
     - 0, then 4 after repair
     - not run
     - 674,296 placed
   * - :doc:`floorplan_study_3_0`, outline c (1,916 x 2,426 um, ``a8c454a``)
     - global route
     - +0.282 after repair at global route
     - 0
     - +0.07 after the tree
     - 0
     - not run
     - 673,070 placed
   * - :doc:`release_3_0`, run 21 (``2d93861``), release 3.0 in a full build of all four releases
     - global route of release 3.0, failed (``GRT-0232`` after repair, 3 gcells in the sample history channel beside
       a spare cell group); the build was stopped
     - +0.28 after the tree (3.0)
     - not read
     - +0.05 after the tree (3.0)
     - 3 after repair
     - not run
     - not read
   * - :doc:`release_3_0`, run 22 (``ed220ea``, spares outside the stack)
     - global route of release 3.0, failed (``GRT-0232`` after repair, 23 gcells of horizontal congestion in the
       sample history channel); the build was stopped
     - +0.31 after the tree (3.0)
     - not read
     - +0.06 after the tree (3.0)
     - 23 after repair
     - not run
     - not read
   * - :doc:`release_3_0`, run 23 (clean checkout of ``bed61d3``, release 3.0's ECO on from ``6c6ce6e``), all four releases
     - GDS of releases 1.1, 1.2, 2.0 and 3.0; SIGNOFF PASS for 1.1, 1.2 and 2.0 with the record compared (1.1 and 1.2
       after an out-of-memory stop, rerun); 3.0 passes every check but the record, which a run of its own wrote;
       3.0's peak-load current density fails
     - +0.208 (1.1), +0.205 (1.2), +0.063 (2.0), +0.261 (3.0)
     - 0
     - +0.060 (3.0, func and scan_shift); 1.1 to 2.0 as run 20
     - 0
     - 0
     - 761,908 (3.0, spares included)
   * - :doc:`release_3_0`, run 24 (clean checkout of ``f2c9396``, grid of run 23), all four releases
     - release 3.0 signed off from one commit: ``SIGNOFF PASS meilen_bd-compact: 30 passed`` with run 23's record
       compared; peak load failed as in run 23 (101.3% on a VSS Metal1 rail); the other releases were stopped in
       detailed routing for run 25
     - +0.261 (3.0)
     - 0
     - +0.060 (3.0)
     - 0
     - 0
     - 761,908 (3.0, spares included)
   * - :doc:`release_3_0`, run 25 (clean checkout of ``e612b55``, vertical pitch 68.73 um), all four releases
     - release 3.0's ECO stopped (``RSZ-3009``, the hold repair on scan_en's pad net); the build was stopped
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
   * - :doc:`release_3_0`, run 26 (clean checkout of ``62ee192``), all four releases
     - GDS of releases 1.1, 1.2, 2.0 and 3.0; SIGNOFF PASS for 1.1 (30), 1.2 (31) and 2.0 (30) with the record
       compared; 3.0 passed every check but the record (run 23's rows), which a run of its own rewrote, and its release
       run passed (30); 3.0's peak load passes (93.5% of the current density bar)
     - +0.208 (1.1), +0.205 (1.2), +0.063 (2.0), +0.076 (3.0)
     - 0
     - +0.084 (3.0, func), +0.067 (3.0, scan_shift); 1.1 to 2.0 as run 20
     - 0
     - 0
     - 762,012 (3.0, spares included)
   * - :doc:`peak_load_release_1_1`, run 27 (clean checkout of ``ba9f3e6``), release 1.1
     - release 1.1's layout rebuilt (SIGNOFF PASS, 30, record compared; own checks 12 of 12); at the fast corner's
       sustained 133.23 mW its grid failed the current bar (112.9% on a VSS Metal1 rail)
     - +0.208
     - 0
     - +0.055 (func), +0.016 (scan_shift)
     - 0
     - 0
     - as run 14
   * - :doc:`peak_load_release_1_1`, run 28 (clean checkout of ``6059d7c``, vertical pitch 54.57 um), release 1.1
     - global route failed after repair (``GRT-0232``, the sample history channel); stopped
     - not read
     - not read
     - not read
     - 1 to 2 tracks in about ten gcells
     - not run
     - not read
   * - :doc:`peak_load_release_1_1`, run 29 (clean checkout of ``ee23931``, channel of 24 rows; moved to ``edf3246``
       after detailed routing for the ECO and everything after it), release 1.1
     - GDS; ``SIGNOFF PASS meilen_bd: 29 passed`` with the record written; own checks 13 of 13; 73.9% of the current
       bar at 1.25 times the fast sustained 133.78 mW
     - +0.197
     - 0
     - +0.046 (func), +0.038 (scan_shift)
     - 0
     - 0
     - 794,988 (routed)
   * - :doc:`peak_load_release_1_1`, run 30 (clean checkout of ``576d59f``), release 1.1
     - detailed routing; the routed database equals run 29's (sha1 ``0ec6434d``); stopped before the ECO
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
   * - :doc:`peak_load_release_1_1`, run 31 (clean checkout of ``71760b0``, 8 threads), release 1.1
     - GDS; ``SIGNOFF PASS meilen_bd: 29 passed`` with the record written; own checks 13 of 13; routed database,
       record rows and figures equal to run 29's; release run ``SIGNOFF PASS meilen_bd: 30 passed``
     - +0.197
     - 0
     - +0.046 (func), +0.038 (scan_shift)
     - 0
     - 0
     - 794,988 (routed)
   * - :doc:`peak_load_release_1_1`, run 31, release 1.2 (ECO at ``71760b0``, 6 threads)
     - GDS; sign-off failed electrical on one pin's fanout (``u_core/u_regs/place9825/X``, 9 against 8); own checks
       stopped
     - +0.157
     - 0
     - +0.038 (worst; the modes' figures were not kept)
     - 0
     - 0
     - 795,242 (routed)
   * - :doc:`peak_load_release_1_1`, run 31, release 1.2 (ECO at ``44bb500``, 6 threads)
     - GDS; ``SIGNOFF PASS meilen_bd-skip_empty: 30 passed`` with the record written; own checks 15 of 15;
       73.9% of the current bar at 1.25 times the fast sustained 133.79 mW
     - +0.157
     - 0
     - +0.047 (func), +0.038 (scan_shift)
     - 0
     - 0
     - 795,242 (routed)
   * - :doc:`top_metal2_ring`, run 32 (clean checkout of ``9bd1dbe``, 8 threads), release 1.1
     - GDS; ``SIGNOFF PASS meilen_bd: 29 passed`` with the record written, rows unchanged; own checks 14 of 14, TM2.bR
       at no place; figures as run 31's but VDD at 1.25 times the fast sustained power (74.0% of the bar, was
       73.9%); release run ``SIGNOFF PASS meilen_bd: 30 passed``
     - +0.197
     - 0
     - +0.046 (func), +0.038 (scan_shift)
     - 0
     - 0
     - 794,988 (routed)
   * - :doc:`top_metal2_ring`, run 32, release 1.2 (ECO at ``9bd1dbe``, 6 threads, same checkout)
     - GDS; ``SIGNOFF PASS meilen_bd-skip_empty: 30 passed`` with the record written, rows unchanged; own checks 16
       of 16, TM2.bR at no place; figures as run 31's ECO at ``44bb500`` but 74.0% on VDD at peak (was 73.9%);
       release run ``SIGNOFF PASS meilen_bd-skip_empty: 31 passed``
     - +0.157
     - 0
     - +0.047 (func), +0.038 (scan_shift)
     - 0
     - 0
     - 795,242 (routed)
   * - :doc:`top_metal2_ring`, run 33 (clean checkout of ``9bd1dbe``, 6 threads), release 2.0
     - GDS; ``SIGNOFF PASS meilen_bd-low_power: 29 passed`` with the record written, rows unchanged; own checks 25 of
       25, TM2.bR at no place; figures as run 20's but 69.6% on VDD at peak (was 69.5%); release run ``SIGNOFF PASS
       meilen_bd-low_power: 30 passed``
     - +0.063
     - 0
     - +0.045 (func), +0.016 (scan_shift)
     - 0
     - 0
     - as run 20
   * - :doc:`top_metal2_ring`, run 34 (clean checkout of ``9bd1dbe``, 6 threads), release 3.0
     - GDS; ``SIGNOFF PASS meilen_bd-compact: 29 passed`` with the record written, rows unchanged; own checks 21 of 21,
       TM2.bR at no place; figures as run 26's (VDD drop at peak 10.23 mV, was 10.22 mV); release run ``SIGNOFF PASS meilen_bd-compact: 30 passed``
     - +0.076
     - 0
     - +0.084 (func), +0.067 (scan_shift)
     - 0
     - 0
     - 762,012 (spares included)
