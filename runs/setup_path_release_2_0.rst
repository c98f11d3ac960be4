Worst setup path of release 2.0
===============================

Release 2.0's worst setup path at the slow corner (func) runs from
``u_mbist.state_q[0]`` into ``u_est.remainder_q[11]`` with +0.063 ns. Release
1.1's worst path is another one (``u_shist.assembly_q[70]``, +0.208 ns), and
its copy of this path has +1.266 ns. Almost all of the 1.203 ns lost is in the
data path, which is longer in release 2.0's placement and was slowed further
by the ECO's slew round. The clocks cost 0.046 ns of it, so the gated tree is
not what made this path worse.

Both paths were timed by OpenSTA on the final databases of run 20's build
(``low_power_eco`` and ``eco``), with sign-off's slow-corner parasitics of
that build, ``constraints/func.sdc`` and propagated clocks, and the SPEF read
as the clock-tree check reads it. Release 2.0's path came out as in
sign-off's ``setup.rpt`` to the last digit (data arrival 9.5617 ns, slack
0.0625 ns). Release 1.1's path is not among sign-off's reported paths.

Logic
-----

``state_q`` is the BIST controller's state register. Its bit 0 takes part in
the decode of ``func_hold``, which is high in ``TAKE`` and ``RELEASE`` and
while a test runs, and which leaves the controller as ``restart``. Restart
goes to every datapath unit. In ``u_est`` it has priority over the division
steps, so it sits in the enable and next-value logic of ``remainder_q``, which
is loaded in step 1 and shifted by the restoring division in steps 2 to 5.
The path is an ordinary single-cycle path and has no exception.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Part (ns)
     - Release 1.1
     - Release 2.0
     - Effect on slack
   * - Launch clock at ``state_q[0]/CLK`` (late)
     - 3.242
     - 3.342
     - -0.100
   * - Capture clock at ``remainder_q[11]/CLK`` (early, edge removed)
     - 2.741
     - 2.873
     - +0.132
   * - Clock reconvergence pessimism removed
     - 0.116
     - 0.038
     - -0.078
   * - Setup time
     - 0.367
     - 0.359
     - +0.008
   * - Data path, CLK to D
     - 5.054
     - 6.219
     - -1.166
   * - Slack
     - +1.266
     - +0.063
     - -1.203

Clocks
~~~~~~

Both launch registers hang on tap ``channel_2_1``, reached over the north
trunk. Release 2.0's launch clock is 0.100 ns later. Of this, 0.033 ns is on
the trunk, 0.022 ns in the feeders, 0.043 ns in the tap's six delay buffers and
-0.011 ns in the tap, which together bring the tap's output to 2.735 ns against
2.649 ns, and 0.014 ns is in the ``buf_8`` tree below the tap, where release
1.1 had ``buf_16``. The
capture register moved from tap ``east_0``, fed from the north trunk, to tap
``field_2_2``, fed from the south trunk. It is clocked 0.132 ns later, which
helps, but the two clock paths now part at ``clock_south_1`` in place of
``clock_north_7``, so 0.078 ns less pessimism is removed. The net skew
against the path is 0.431 ns in release 2.0 and 0.385 ns in release 1.1.
Neither register is behind a clock gate.

Data path
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage (ns)
     - Release 1.1
     - Release 2.0
   * - ``state_q[0]`` CLK to Q
     - 0.620
     - 0.523
   * - Decode (``u_mbist/_0950_``, ``o21ai_1``)
     - 0.372
     - 0.591
   * - Three restart buffers
     - 1.856
     - 1.887
   * - From the third buffer to ``remainder_q[11]/D``
     - 2.206 (6 cells)
     - 3.219 (9 cells)

``state_q[0]`` sits in the same place in both layouts (at 911, 1784 um and at
923, 1780 um). ``remainder_q[11]`` sits at (1206, 1115 um) in release 2.0 and
at (1203, 1554 um) in release 1.1, 439 um further south, and its distance from
the launch register grew from 507 to 964 um. Restart reaches ``u_est``'s
logic near the top of the block in both (y 2098 and 2155 um), so from there
the path runs 956 um south in release 2.0 against 609 um, through one
``buf_1`` that drives 144 fF with 0.91 ns of slew (0.807 ns) and two more
``buf_1`` repeaters.

The decode gate ``u_mbist/_0950_`` (``o21ai_1``) drives ``func_hold`` into two
buffers. The ECO's slew round sized one of them, ``u_core/place8297``, from
``buf_2`` to ``buf_16`` for the slew at ``u_chist_even``'s A_MEN, which adds
13.5 fF of input pin. With a longer wire as well, the gate drives 35 fF
against 12 fF in release 1.1, so the decode takes 0.591 ns against 0.372 ns
and passes a 0.56 ns slew to the path's next buffer. The ECO read
its worst slow setup at +0.126 ns on another path before that round and at
+0.059 ns on this one after it. Its rounds stop once the slow setup is at
least half their 0.1 ns margin, so the path was left there.

Release 2.0 was placed afresh from a different netlist, and the clock tree
is built after placement, so the tree does not explain where the estimator's
registers went.

Not checked
-----------

- Why global placement put ``u_est``'s remainder registers further south was
  not examined.
- The path's slack before the ECO's slew round was not read, only that it
  was at least +0.126 ns, the worst of that timing.
- The fast and typical corners, and the path's hold, were not compared.
