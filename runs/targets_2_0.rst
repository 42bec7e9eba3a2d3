Release 2.0 against the targets
===============================

Release 2.0, commit ``18f8c71``, runs at 140 MHz in the standard outline. The
table gives its measured figures for the targets that the README lists with
release 3.0's figures. The limits of that table are release 3.0's. The one
limit of release 2.0 that it gave is the throughput, at least 560 MS/s per
polarization.

The figures of sign-off checks come from the record runs of release 2.0
(run ``release_2_0``, whole ``signoff run --record`` on the layouts of commit
``99b698a``). The figures of ``make`` targets come from the release run of
commit ``18f8c71`` (run ``release``, *Releases*, section *Release 2.0*),
whose sign-off figures equal those of the record runs. That run reports
utilization at placement only, so the final utilization figures (53.6% and
57.1%) are those of the record runs in the run table (``runs/runs.rst``).
Each row names the check that made its figure. The lane port budgets over the
spine and the strict antenna deck of the top had no release 2.0 figure.

.. list-table:: Release 2.0 at 140 MHz against the targets
   :header-rows: 1

   * - Target
     - Release 2.0 at 140 MHz
     - Run
   * - Full-load power, typical corner
     - lane 43.217, top 182.50 mW
     - sign-off, ``power`` (``test=full``)
   * - Full-load power, slow / typical / fast
     - lane 36.93 / 44.17 / 55.01, top 155.53 / 185.70 / 230.43
     - ``make power-tables``
   * - Throughput per polarization
     - 560.2 MS/s
     - sign-off ``bench``, ``+test=full``
   * - Setup and hold, every mode, three corners
     - lane +0.078, +0.027, top +0.923, +0.104
     - sign-off, ``slack``
   * - Flat setup and hold across the hierarchy
     - +0.017, +0.010
     - ``make flat-timing``
   * - Clock insertion and skew, flat
     - 2.595, 0.301 ns
     - ``make clock-insertion``
   * - State loop W - R
     - 9
     - sign-off ``bench``
   * - Idle standard-cell power
     - 8.2%
     - ``make power-ratio``
   * - Quarter-load power with macros
     - 20.6%
     - ``make power-ratio``
   * - Static IR drop at full load
     - lane 0.041%, top 0.660%
     - sign-off, ``ir``
   * - Static IR drop at 1.25 times full load
     - 11.14, 10.63 mV
     - ``make power-tables``
   * - Current density at 1.25 times full load
     - 0.180, tap 0.373
     - ``make current-density``
   * - Flops behind clock gates
     - 99.9%, 93.2%
     - ``make lane-gating top-gating``
   * - Clock activity of the gated groups
     - 14 rules
     - ``make lane-clock-activity``
   * - Lane utilization
     - 52.1%, 53.6%
     - ``make lane-utilization``
   * - Top utilization counting lanes
     - 56.9%, 57.1%
     - ``make top-utilization``
   * - Cells at synthesis, ``WEIGHT_BITS`` 12
     - 19,816, 1,990
     - sign-off, ``size``
   * - Scan shift through every chain
     - 495 to 493
     - ``make lane-scan top-scan``
   * - Memory BIST on all twelve macros, final netlists
     - 5,139
     - ``make bist-netlist``
   * - Each level's Liberty against its layout
     - 13 ps, 1 ps
     - ``make lane-views-compare top-views-compare``
   * - DRC with the kit's extra rules
     - none
     - sign-off, ``drc``
