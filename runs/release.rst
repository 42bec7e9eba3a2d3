Release 1.0
===========

Release 1.0 is commit ``8deb82a``. A fresh clone of it ran
``make signoff SIGNOFF_FLAGS=--release`` with an empty build folder: both
levels were built from the RTL to GDS with their views, the sign-off command
applied the release bars to the lane and then the top, and every own check
ran on the final netlists. The target ended with exit status 0 after
2,432 s (40.5 minutes).

.. list-table:: Verdicts of the release run
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Main figures
   * - lane
     - ``SIGNOFF PASS``
     - 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
     - setup +0.286 ns, hold +0.055 ns, 50.25 mW, IR 0.052%, drc 267 s
   * - top
     - ``SIGNOFF PASS``
     - 30 passed; not applicable: lock, frozen, rebuilt, faults
     - setup +0.712 ns, hold +0.099 ns, 210.57 mW, IR 0.761%, drc 1,258 s

The release run's figures equal those of the ``--record`` runs on the layouts
of ``d1c5e2a`` (run ``closure``), and its record check passed at both levels.
``lock`` is not applicable in a clone that stands alone. In the project's
checkout ``signoff lock`` passes.

The sign-off command noted what it left out at the release bars: the kit's
extra DRC rules were not run, since the design has over 10,000 cells, and
metal density was not checked. Both are left to the chip, as the integration
notes say (*Erode-XPC integration notes*, *Metal fill and density*).

.. list-table:: Own checks of the release run
   :header-rows: 1

   * - Check
     - Result
   * - ``lane-scan``, ``top-scan``
     - 4 and 19 chains shift intact, longest 570 flops
   * - ``lane-xprop``, ``top-xprop``
     - no control output unknown after reset
   * - ``lane-gating``, ``top-gating``
     - 99.1% and 93.2% of flops behind clock gates
   * - ``flat-timing``
     - every mode passes at three corners, func setup +0.176 ns (slow), hold
       +0.047 ns (fast)
   * - ``clock-insertion``
     - 2.803 ns, skew 0.202 ns
   * - ``power-ratio``
     - idle 6.1%, quarter 20.8% of full load
   * - ``power-tables``
     - 12.52 mV (VDD) and 12.45 mV (VSS) for lane and top at 1.25 times full
       load, against 24 mV
   * - ``lane-utilization``, ``top-utilization``
     - 53.1% and 56.9% at placement
   * - ``bist-netlist``
     - all twelve macros pass in 5,139 cycles
   * - ``top-antenna``
     - worst ratio 199.8 against 200
   * - ``top-abstract-check``, ``top-views-compare``
     - LEF equal to the final DEF; every port's Liberty arc within 10 ps
