Power of release 2.0 against release 1.2
========================================

Both columns come from ``make power-breakdown`` on run 20's sign-off power
inputs, release 1.2 from ``build/signoff/skip_empty`` and release 2.0 from
``build/signoff/low_power``. Each ended with its cells equal to sign-off's
figure::

    POWER BREAKDOWN PASSED: 87.814 mW in 14 groups against sign-off's 87.814 mW
    POWER BREAKDOWN PASSED: 62.362 mW in 14 groups against sign-off's 62.362 mW

Release 2.0 takes 25.45 mW (29.0%) less at the workload, 17.64 mW of it in the
tree builder's buffers and dummy loads and 7.83 mW in register clock pins.
The delay buffers grew from 0.78 to 2.41 mW, because each gate copy's delay
buffers sit ahead of its clock pin and run in every cycle. Pads and SRAMs are
unchanged.

By group (mW)
-------------

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2
     - Release 2.0
     - Change
   * - Trunk and taps
     - 0.957
     - 0.835
     - -0.122
   * - Feeders
     - 1.398
     - 1.512
     - +0.114
   * - Delay buffers
     - 0.783
     - 2.409
     - +1.626
   * - Tree builder's buffers
     - 31.421 (1,094 ``buf_16``)
     - 14.032 (1,258 ``buf_8``)
     - -17.389
   * - Tree builder's dummy loads
     - 1.045 (447)
     - 0
     - -1.045
   * - Clock gates (45 copies)
     - 0
     - 0.155
     - +0.155
   * - Test clock muxes and other clock-path cells
     - 0.050
     - 0.048
     - -0.002
   * - Register clock pins
     - 25.580
     - 17.754
     - -7.826
   * - Registers, data and leakage
     - 3.866
     - 3.926
     - +0.060
   * - Logic
     - 6.173
     - 5.154
     - -1.019
   * - Pads
     - 14.456
     - 14.456
     - 0
   * - SRAMs
     - 2.084
     - 2.083
     - -0.001
   * - Total
     - 87.814
     - 62.362
     - -25.452

The logic fell by 1.02 mW, mostly in the correlator, where the delay line's
1,152 enable multiplexers went. The registers' data power rose a little in the
correlator (2.41 to 2.58 mW), whose gated registers take a whole stage's new
data on one clock.

By unit (mW)
------------

The clock tree is the trunk, feeders, taps, delay buffers, gates and the tree
builder's cells. A unit's column holds its registers' clock pins, their data
pins and its logic.

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.2
     - Release 2.0
     - Change
   * - Clock tree
     - 35.654
     - 18.990
     - -16.664
   * - Pad ring
     - 14.456
     - 14.456
     - 0
   * - ``u_corr``
     - 12.786
     - 7.548
     - -5.238
   * - ``u_est``
     - 7.675
     - 7.644
     - -0.031
   * - ``u_peak``
     - 3.440
     - 3.440
     - 0
   * - ``u_mbist``
     - 2.653
     - 0.380
     - -2.273
   * - ``u_regs``
     - 1.255
     - 0.068
     - -1.187
   * - ``u_shist``, ``u_smp_fifo``, ``u_cfar``, ``u_drain``, ``u_energy``
     - 6.239
     - 6.174
     - -0.065
   * - SRAMs with their wrappers
     - 2.130
     - 2.126
     - -0.004
   * - Other units and top level
     - 1.526
     - 1.536
     - +0.010
   * - Total
     - 87.814
     - 62.362
     - -25.452

In release 2.0 the register clock pins of the BIST controller take 0.293 mW
(2.492 before), those of the register file 0.064 mW (1.248) and those of the
correlator 3.151 mW (7.557). The gated groups' own clock pins read 0 mW where
their enable is never high at the workload (BIST capture) and 0.411 of
release 1.2's where it is high in 0.411 of the cycles (delay line and adder
tree).
