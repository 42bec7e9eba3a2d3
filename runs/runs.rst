Runs
====

Every run that decided something, newest last. Setup figures are at the slow
corner (1.08 V, 125 C) with 5% derates and 0.2 ns uncertainty; placed runs
use estimated wires. Hold was not analysed before the clock tree. Area is the
placement tool's design area, macros and lanes included.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area, utilization
   * - WEIGHT_BITS counts (``weight_bits``)
     - ``aa4e9e6``
     - lane
     - synthesis, 12 to 16 bits
     - 
     - 
     - 
     - 
     - 
     - 20,004 to 21,782 cells
   * - first lane placement (``lane_place_bist_compare``)
     - ``aa4e9e6``
     - lane
     - detailed placement
     - -0.152
     - -0.718
     - not run
     - not run
     - not run
     - 21,101 cells, 52.8%
   * - byte compare in the BIST collar (``lane_place_bist_compare``)
     - ``1361c2a``
     - lane
     - detailed placement
     - +0.281
     - 0
     - not run
     - not run
     - not run
     - 20,864 cells, 632,603 um2, 53%
   * - WEIGHT_BITS 12
     - ``6cf1fa1``
     - lane
     - detailed placement
     - +0.387
     - 0
     - not run
     - not run
     - not run
     - 19,984 cells, 619,855 um2, 53%
   * - first top placement (``top_place``)
     - ``b80232f``
     - top, on the 14-bit lane's views
     - detailed placement
     - +0.541
     - 0
     - not run
     - not run
     - not run
     - 1,969 cells, 5,002,297 um2, 57.0%
   * - top on the 12-bit lane's views (``top_place``)
     - ``b6af26a``
     - top
     - detailed placement
     - +0.619
     - 0
     - not run
     - not run
     - not run
     - 1,973 cells, 4,897,909 um2, 57%
   * - first routed lane and top, whole sign-off (``routed_signoff``)
     - ``ca5f0ca``
     - lane, top
     - GDS, sign-off
     - lane -0.429 (sign-off), top -9.79 (shift)
     - 
     - met
     - 
     - 0
     - lane 19,984 cells; top IR 1.07%
   * - routed lane after the fixes (``routed_signoff``)
     - ``8670f53``
     - lane
     - GDS, whole sign-off: PASS
     - +0.286 (sign-off)
     - 0
     - +0.055
     - 27, cleared by the router
     - 0
     - 354,367 um2, 55.1%
   * - routed top after the fixes (``routed_signoff``)
     - ``8670f53``
     - top
     - GDS, whole sign-off: PASS
     - +0.492 (sign-off)
     - 0
     - +0.101
     - 2, cleared by the router
     - 0
     - 111,279 um2 of cells, 57.1% with the lanes
   * - top with the scan split and the frozen outline
     - ``94c9074``
     - top
     - GDS, flow report
     - +0.720
     - 0
     - +0.078
     - 1, cleared by the router
     - 0
     - 56.9% placed with the lanes
   * - closure, whole sign-off with ``--record`` (``closure``)
     - ``d1c5e2a``
     - lane
     - GDS, whole sign-off: PASS
     - +0.286 (sign-off)
     - 0
     - +0.055
     - 27, cleared by the router
     - 0
     - 354,367 um2, 55.1%
   * - closure, whole sign-off with ``--record`` (``closure``)
     - ``d1c5e2a``
     - top
     - GDS, whole sign-off: PASS
     - +0.712 (sign-off)
     - 0
     - +0.099
     - 1, cleared by the router
     - 0
     - 114,583 um2 of cells, 57.1% with the lanes
   * - the top's views against its layout (``top_views``)
     - ``589057b``
     - top
     - views of the layout of ``8670f53``
     - 
     - 
     - 
     - 
     - 
     - LEF equal to the DEF, Liberty within 13 ps
   * - release 1.0, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone (``release``)
     - ``8deb82a``
     - lane and top
     - GDS, release sign-off: PASS at both levels, every own check passes
     - +0.286, +0.712 (sign-off)
     - 0
     - +0.055, +0.099
     - 
     - 0
     - 2,432 s in all
   * - base of release 1.1, whole sign-off with ``--record`` (``base_1_1``)
     - ``44d56b5``
     - lane
     - GDS, whole sign-off: PASS
     - +0.322 (sign-off)
     - 0
     - +0.063
     - 
     - 0
     - 357,321 um2, 55.4%, 256 spare cells
   * - base of release 1.1, whole sign-off with ``--record`` (``base_1_1``)
     - ``44d56b5``
     - top
     - GDS, whole sign-off: PASS
     - +1.368 (sign-off)
     - 0
     - +0.086
     - 
     - 0
     - 115,209 um2 of cells, 57.1% with the lanes, 32 spare cells
   * - release 1.1, metal-only change, whole sign-off with ``--record`` (``eco_1_1``)
     - ``ebba203``
     - lane
     - GDS, whole sign-off: PASS, frozen base layers
     - +0.322 (sign-off)
     - 0
     - +0.063
     - 
     - 0
     - 8 spares used, 30 nets routed again
   * - release 1.1, metal-only change, whole sign-off with ``--record`` (``eco_1_1``)
     - ``ebba203``
     - top
     - GDS, whole sign-off: PASS, frozen base layers
     - +1.142 (sign-off)
     - 0
     - +0.086
     - 
     - 0
     - 2 revision ties moved, 2 nets routed again
   * - release 1.1, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone (``release``)
     - ``a831f6d``
     - lane and top
     - base and change to GDS, release sign-off: PASS at both levels; own checks pass but one item of ``top-views-compare``
     - +0.322, +1.142 (sign-off)
     - 0
     - +0.063, +0.086
     - 
     - 0
     - 2,788 s in all
   * - on-chip variation in the views (``views_derate``)
     - ``d0de13c``
     - lane and top
     - views of the layouts of ``ebba203``, compared at three corners
     - 
     - 
     - 
     - 
     - 
     - port arcs within 11 ps, nominal clock arrival within 1 ps
   * - power measures one at a time (``power_measures_2_0``)
     - ``99b698a`` flow, RTL states S0 to S5
     - lane
     - routed layout of each state, sign-off ``power`` alone
     - +0.166 to +0.032 (flow's timer)
     - 0
     - +0.051 to -0.007 (flow's timer, fast)
     - 
     - 
     - sign-off power 49.612 to 43.217 mW, flops 2,277 to 1,978
   * - release 2.0, whole ``signoff run --record`` (``release_2_0``)
     - ``99b698a``
     - lane and top
     - new base to GDS, ECO stage with no difference; SIGNOFF PASS at both levels with the extra DRC rules
     - +0.078, +0.923 (sign-off)
     - 0
     - +0.027, +0.104
     - 
     - 0
     - lane 43.217 mW, top 182.50 mW; lane 53.6%, top 57.1% final
   * - release 2.0, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone (``release``)
     - ``18f8c71``
     - lane and top
     - RTL to GDS, ECO stage, views, release sign-off: PASS at both levels; every own check passes, exit 0
     - +0.078, +0.923 (sign-off)
     - 0
     - +0.027, +0.104
     - 
     - 0
     - 3,093 s in all; final DEFs equal to the record runs'
   * - flow against sign-off, shift repair, macro clock lead (``flow_timing_3_0``)
     - ``653ecd4``
     - lane and top
     - release 2.0's RTL at 6.25 ns to GDS and views; sign-off ``timing`` alone
     - -0.375, -0.135 (flow); -0.324, -0.105 (sign-off)
     - -12.64, -0.32 (flow)
     - +0.096, +0.096 (flow, fast); +0.119, +0.124 (sign-off)
     - 
     - 
     - flat clock skew 0.438 ns, latest arrival 2.918 ns
   * - release 2.0's RTL at 6.25 ns (``speed_trial_3_0``)
     - ``d6a34f4``
     - lane and top
     - clock tree, then final stage
     - -0.705 lane at the clock tree; -0.472 lane, +0.199 top final (flow)
     - -28.28 lane at the clock tree
     - 
     - 
     - 
     - lane 20,333 cells at synthesis, 51.308 mW
   * - speed work, one set of changes at a time (``speed_3_0``)
     - ``2bd292f``
     - lane
     - final stage, sign-off ``power``
     - -0.375, -0.036, -0.265, +0.127 (flow)
     - 
     - 
     - 
     - 
     - 51.337, 52.583, 50.814, 51.376 mW
   * - release 3.0, whole ``signoff run --record`` (``release_3_0``)
     - ``2bd292f``
     - lane and top
     - GDS, sign-off
     - +0.148, +0.753
     - 0, 0
     - +0.052, +0.084
     - 
     - none, extra rules included
     - SIGNOFF OPEN at both levels, 25 checks passed each
   * - bench trial schedule at 6.25 ns (``bench_schedule_3_0``)
     - ``18f8c71``, ``0453fe9``
     - lane and top
     - bench on RTL and netlists
     - 
     - 
     - 
     - 
     - 
     - release 2.0 logs equal under both schedules; 3.0 resets passes
   * - split lane input budgets, 4.2 ns for pin registers (``release_3_0``)
     - ``0a78f26``
     - lane and top
     - GDS
     - +0.183, +0.173
     - 0, 0
     - +0.052, +0.103
     - 
     - 
     - spine budget 780 of 780 pins
   * - every mode in the final and ECO stages (``flow_timing_3_0``)
     - ``926a61c``
     - lane and top
     - GDS, sign-off timing
     - +0.183, +0.173
     - 0, 0
     - +0.052, +0.103
     - 
     - 
     - flow stricter but top slow setup by 23 ps
   * - release 3.0, whole ``signoff run --record`` (``release_3_0``)
     - ``681688b``
     - lane and top
     - GDS, sign-off
     - +0.219, +0.150
     - 0, 0
     - +0.068, +0.098
     - 
     - none, extra rules included
     - SIGNOFF FAIL on the lock alone, 28 checks passed each; lane 55.1% final
   * - release 3.0, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone (``release``)
     - ``598fa06``
     - lane and top
     - GDS, sign-off, own checks
     - +0.219, +0.150
     - 0, 0
     - +0.068, +0.098
     - 
     - none (lane without the extra rules under the release bars)
     - SIGNOFF FAIL on the lock alone (top: levels behind it), 29 checks passed each; own checks all pass; 2,383 s, exit 2
   * - ``apb_prdata`` outside an access, directed top bench ``prdata`` (``release_3_0``)
     - ``f850934``
     - top
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - passes; bad case fails with 7 errors
   * - top slew bound of 1.0 ns in the flow (``release_3_0``)
     - ``fe51534``
     - top
     - GDS
     - +0.536 (flow's final stage)
     - 0
     - +0.065 (flow)
     - 
     - 
     - 0 pins above 1.0 ns (444 before); +4,340 um2 of cells
   * - spare hold case at the top (``release_3_0``)
     - ``2913620``
     - top
     - ECO stage on the routed base
     - +0.536
     - 0
     - -0.052 before, +0.027 after
     - 
     - 
     - 3 spares taken, no base cell changed
   * - release 3.0, whole ``signoff run --record`` (``release_3_0``)
     - ``2913620``
     - lane and top
     - GDS, sign-off
     - +0.219, +0.639
     - 0, 0
     - +0.068, +0.093
     - 
     - none, extra rules included
     - SIGNOFF PASS at both levels, 29 and 30 checks passed
   * - release 3.0, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone (``release``)
     - ``8f2c7d5``
     - lane and top
     - GDS, sign-off, own checks
     - +0.219, +0.639
     - 0, 0
     - +0.068, +0.093
     - 
     - none (lane without the extra rules under the release bars)
     - SIGNOFF PASS at both levels, 30 and 31 checks passed; own checks all pass; DEFs byte-equal to the record runs'; 3,163 s, exit 0
   * - first compact lane, settings of the compact outline (``release_4_0``)
     - ``766ef79``
     - compact lane
     - GDS, sign-off
     - +0.170
     - 0
     - +0.110
     - 1,743 tracks on 623 edges
     - none, extra rules included
     - 1,019,811 um2, 65.2% final; 51.840 mW, top 218.3 mW over 217.9
   * - compact lane with the pin register band, compact top with taps on the grid (``release_4_0``)
     - ``10a8458``
     - compact lane and top
     - GDS, sign-off
     - +0.224, +0.279
     - 0, 0
     - +0.114, +0.115
     - 196 tracks on 128 edges (lane), 1 track (top)
     - none, extra rules included
     - SIGNOFF PASS, 29 and 30 checks passed; 51.357 and 216.17 mW; standard levels repeated, SIGNOFF PASS
   * - release 4.0, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone (``release``)
     - ``3500580``
     - both outlines, lane and top
     - GDS, sign-off, own checks
     - +0.219, +0.639, +0.224, +0.279
     - 0
     - +0.068, +0.093, +0.114, +0.115
     - 
     - none (lanes without the extra rules under the release bars)
     - SIGNOFF PASS at all four levels; own checks all pass; DEFs byte-equal to the record runs'; 5,890 s, exit 0
   * - release 4.1 record runs, standard outline, BIST start held through a core reset (``release_4_1``)
     - ``a2d5e99``
     - lane and top
     - GDS, sign-off, own checks
     - +0.219, +0.632
     - 0, 0
     - +0.068, +0.078
     - 
     - none, extra rules included
     - SIGNOFF PASS, 29 and 30 checks passed; 51.119 and 215.79 mW; lane DEF byte-equal to 4.0's
   * - release 4.1 record runs, compact outline (``release_4_1``)
     - ``a2d5e99``
     - compact lane and top
     - GDS, sign-off, own checks
     - +0.224, +0.614
     - 0, 0
     - +0.114, +0.098
     - 
     - none, extra rules included
     - SIGNOFF PASS, 29 and 30 checks passed; 51.357 and 216.53 mW; lane DEF byte-equal to 4.0's
   * - release 4.1, ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone, then ``OUTLINE=compact signoff-outline`` in it (``release``)
     - ``31487d0``
     - both outlines, lane and top
     - GDS, sign-off
     - +0.219, +0.632, +0.224, +0.614
     - 0
     - +0.068, +0.078, +0.114, +0.098
     - 
     - none (lanes without the extra rules under the release bars)
     - SIGNOFF PASS at all four levels (30, 31, 30, 31 checks); DEFs byte-equal to the record runs'; stopped before the own checks, which the record runs ran
   * - release 4.2 record runs, standard outline, two writes of one command (``release_4_2``)
     - ``56a2866``
     - top (lane signed off again without ``--record``)
     - GDS, sign-off, own checks
     - +0.731
     - 0
     - +0.068
     - 
     - none, extra rules included
     - SIGNOFF PASS, 30 checks passed (lane 30); 215.82 mW; lane DEF byte-equal to 4.1's
   * - release 4.2 record runs, compact outline (``release_4_2``)
     - ``56a2866``
     - compact lane and top
     - GDS, sign-off, own checks
     - +0.224, +0.747
     - 0, 0
     - +0.114, +0.095
     - 
     - none, extra rules included
     - SIGNOFF PASS, 29 and 30 checks passed (a first top run failed ``levels`` on the lane run of 4.1's sources); 51.357 and 216.52 mW; lane DEF byte-equal to 4.1's
