On-chip variation in the views
==============================

The release run of 1.1 (*Releases*) ended with exit status 2 on one item of
``make top-views-compare``: the top's slow model gave a ``clk`` latency of
2.137 to 2.439 ns, and the routed top 2.111 to 2.561 ns. The latest arrival
differs by exactly the late derate (2.561 / 2.439 = 1.050), so one side held
the block's on-chip variation and the other did not. These runs were made on
the layouts of ``ebba203``, before the change with the reading of
``5910d4e`` and after it with the scripts of ``d0de13c``.

Cause
-----

The view writer gives each model's delay arcs and clock tree paths from
nominal delays, and its checks from the timing under the constraints'
derates. The top's slow model was written twice, once without the derates in
its constraints. The ``rising_edge``, ``combinational`` and clock tree path
tables came out equal, and every setup, hold, recovery, minimum period and
pulse width table changed (setup by up to 0.41 ns).

Both sessions of the comparison apply the parent's 5% derates to cells and
wires. At the ports that is right: the cell delay derate scales the model's
nominal delay arcs as the layout's paths are scaled, and leaves its checks
alone. The timer reads the latency inside a Liberty cell as its tables give
it, with no derate, in the router's timer and in OpenSTA alike. The model side
therefore read the nominal latency, and the layout side the derated arrival
at its own registers. The latest is an ingress register
(``u_ingress3.lane_valid``), 2.439 ns nominal and 2.561 ns late. The earliest
lies in a lane, where the top's tree to the lane pin is derated and the
lane's share, from its model, is not. Without derates the routed top gives
2.137 to 2.439 ns, the model's figures. The lane's models hold the same
mismatch, which no check compared. Read as before, the lane's slow corner
comes within the tolerance only because its latency is shorter (96 ps).

Fix
---

The models keep what the writer gives, and the integration notes (*Views*)
now state it: delay arcs and clock latency nominal, checks with the block's
derates, and a 5% cell delay derate at the parent. The top's sign-off derates
the lanes' arcs in this way, so a model whose arcs held the derate would be
counted twice there. Without the parent's derate the outputs read
optimistic at the slow corner by up to 0.17 ns at the lane and 0.34 ns at
the top, which is as much as a second derate would add. Checks cannot be
left nominal, since each joins a late and an early path inside the block.

The comparison now removes the derates before it reports the clock arrival,
in both sessions, and labels the arrival nominal. A report without that label
fails. Port arcs are still compared under the parent's derates, and both
tolerances are unchanged. ``make lane-views-compare`` applies the same check
to the lane. Each bad case also sets the model's latest ``clk`` arrival to
4 ns.

.. list-table:: Clock arrival at the earliest and latest register, ns
   :header-rows: 1

   * - Level, clock, corner
     - Layout, derated (before)
     - Layout, nominal (after)
     - Model
     - Verdict before, after
   * - top ``clk``, slow
     - 2.111 to 2.561
     - 2.137 to 2.439
     - 2.137 to 2.439
     - FAIL (122 ps), PASS
   * - top ``clk``, typical
     - 1.347 to 1.619
     - 1.383 to 1.558
     - 1.383 to 1.557
     - PASS (62 ps), PASS
   * - top ``clk``, fast
     - 0.905 to 1.091
     - 0.941 to 1.065
     - 0.941 to 1.064
     - PASS (36 ps), PASS
   * - top ``pclk``, slow
     - 0.896 to 1.113
     - 0.943 to 1.060
     - 0.943 to 1.060
     - PASS (53 ps), PASS
   * - top ``pclk``, typical
     - 0.578 to 0.720
     - 0.608 to 0.686
     - 0.608 to 0.686
     - PASS (34 ps), PASS
   * - top ``pclk``, fast
     - 0.397 to 0.497
     - 0.418 to 0.473
     - 0.418 to 0.473
     - PASS (24 ps), PASS
   * - lane ``clk``, slow
     - 1.567 to 2.014
     - 1.650 to 1.918
     - 1.650 to 1.918
     - PASS (96 ps), PASS
   * - lane ``clk``, typical
     - 1.017 to 1.291
     - 1.071 to 1.229
     - 1.071 to 1.229
     - PASS (62 ps), PASS
   * - lane ``clk``, fast
     - 0.691 to 0.880
     - 0.728 to 0.838
     - 0.728 to 0.838
     - PASS (42 ps), PASS

The port arcs did not change. The largest difference, model minus layout,
is 8, 7 and 6 ps at the top and 11, 10 and 9 ps at the lane at the slow,
typical and fast corner, in each case an input's setup (``apb_pwdata[0]`` at
the top, ``test_mode`` at the lane).

Bad cases
---------

Each bad case is refused:

.. code-block:: text

   make top-views-compare-bad
   FAIL slow_1p08V_125C in0_valid: setup timed in one view only
   FAIL slow_1p08V_125C output setup: 253 ports, largest difference +12.856 ns (out0_valid), tolerance 0.02 ns
   FAIL slow_1p08V_125C clk arrival: nominal, layout 2.137 to 2.439 ns, model 2.137 to 4.000 ns, largest difference 1.561 ns, tolerance 0.1 ns
   PASS slow_1p08V_125C pclk arrival: nominal, layout 0.943 to 1.060 ns, model 0.943 to 1.060 ns, largest difference 0.000 ns, tolerance 0.1 ns

   make lane-views-compare-bad
   FAIL slow_1p08V_125C in_valid: setup timed in one view only
   FAIL slow_1p08V_125C output setup: 94 ports, largest difference -3.570 ns (out_valid), tolerance 0.02 ns
   FAIL slow_1p08V_125C output hold: 94 ports, largest difference +3.570 ns (out_valid), tolerance 0.02 ns
   FAIL slow_1p08V_125C clk arrival: nominal, layout 1.650 to 1.918 ns, model 1.650 to 4.000 ns, largest difference 2.082 ns, tolerance 0.1 ns

The bad cases of the abstract check and the pin table had not been refused
since the base of release 1.1, because their edits named ``test_mode`` at its
pin of release 1.0 (x 435.36 um, now 432.0 um) and matched nothing. They now
name its present pin, and ``make top-abstract-check-bad`` and ``make
top-pin-table-bad`` pass.

``make views`` wrote every view of both levels again in 24 s, since the
writer's script had changed, and each came out byte for byte as before. Each
comparison took 2 s for three corners and each bad case under 1 s.

Not checked
-----------

``make signoff`` was not run whole, so the release run's exit status with
this change is not shown. The recovery arcs of the resets are still not
compared.
