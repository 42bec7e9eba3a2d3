Releases
========

Release 2.0
-----------

Release 2.0 is commit ``18f8c71``. A fresh clone of it ran
``make signoff SIGNOFF_FLAGS=--release`` with an empty build folder. The
Makefile synthesized both levels from the current sources, built each to
GDS, ran the ECO stage on each routed base (no difference, no net touched),
built every view, applied the release bars to the lane and then the top, and
ran every own check on the final netlists. The sign-off passed at both
levels and every own check passed, so the target ended with exit status 0
after 3,093 s (51.5 minutes). The final DEFs are byte-equal to those of the
record runs of ``release_2_0`` (SHA-256 ``75e132be3c64`` for the lane,
``bbd8b78be1bf`` for the top).

.. list-table:: Verdicts of the release run of 2.0
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Main figures
   * - lane
     - ``SIGNOFF PASS``
     - 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
     - setup +0.078 ns, hold +0.027 ns, 43.22 mW, IR 0.041%, drc 287 s
   * - top
     - ``SIGNOFF PASS``
     - 30 passed; not applicable: lock, frozen, rebuilt, faults
     - setup +0.923 ns, hold +0.104 ns, 182.50 mW, IR 0.660%, drc 1,423 s

The figures equal those of the ``--record`` runs, and the record check passed
at both levels. ``lock`` is not applicable in a clone that stands alone, and
``frozen`` has no table in a new base. At the lane the command noted that the
kit's extra rules were not run, since a release of over 10,000 cells leaves
them out, although the lane's configuration sets ``extra_rules = true``. The
record run of the same layout, which is not a release, ran them and found no
marker (586 s). At the top, whose own cells are under 10,000, the release
ran them and found none. No density rule was checked.

.. list-table:: Own checks of the release run of 2.0
   :header-rows: 1

   * - Check
     - Result
   * - ``lane-scan``, ``top-scan``
     - 4 and 19 chains shift intact, longest 495 flops, no spare on a chain
   * - ``lane-xprop``, ``top-xprop``
     - no control output unknown after reset
   * - ``lane-gating``, ``top-gating``
     - 99.9% and 93.2% of flops behind clock gates
   * - ``flat-timing``, ``clock-insertion``
     - every mode passes at three corners, func setup +0.017 ns (slow), hold
       +0.010 ns (fast); insertion 2.595 ns, skew 0.301 ns
   * - ``power-ratio``, ``power-tables``
     - idle 8.2%, quarter 20.6% of full load; 11.14 mV (VDD) and 10.63 mV
       (VSS) for lane and top at 1.25 times full load; corner power lane
       36.93 / 44.17 / 55.01 mW, top 155.53 / 185.70 / 230.43 mW
   * - ``current-density``
     - every layer and tap within its limit, worst 0.180, worst tap 0.373
   * - ``lane-utilization``, ``top-utilization``
     - 52.1% and 56.9% at placement
   * - ``bist-netlist``, ``counter-hold-netlist``
     - all twelve macros pass in 5,139 cycles; the counter bench passes its
       145 checks on the final netlists
   * - ``top-antenna``
     - worst ratio 197.9 against 200
   * - ``top-abstract-check``
     - LEF equal to the final DEF
   * - ``lane-views-compare``, ``top-views-compare``
     - every port arc within 13 ps and the nominal clock arrival within 1 ps
       at every corner at both levels
   * - ``lane-clock-activity``
     - 14 rules pass at the full, quarter and idle runs

Release 1.1
-----------

Release 1.1 is commit ``a831f6d``. A fresh clone of it ran
``make signoff SIGNOFF_FLAGS=--release`` with an empty build folder. The
Makefile fetched the sources of the base commit ``44d56b5`` into
``build/base`` and built both base layouts there with that commit's own
Makefile. It then made the metal-only change on each level, built every view,
applied the release bars to the lane and then the top, and ran every own
check on the final netlists. The sign-off passed at both levels, and one own
check failed, so the target ended with exit status 2 after 2,788 s
(46.5 minutes).

.. list-table:: Verdicts of the release run of 1.1
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Main figures
   * - lane
     - ``SIGNOFF PASS``
     - 30 passed; not applicable: lock, rebuilt, levels, faults
     - setup +0.322 ns, hold +0.063 ns, 50.63 mW, IR 0.050%, frozen with 0
       cells added, removed, resized or moved and 30 nets routed again, drc
       271 s
   * - top
     - ``SIGNOFF PASS``
     - 31 passed; not applicable: lock, rebuilt, faults
     - setup +1.142 ns, hold +0.086 ns, 211.93 mW, IR 0.767%, frozen with 0
       cells added, removed, resized or moved and 2 nets routed again, drc
       1,314 s

The figures equal those of the ``--record`` runs of run ``eco_1_1``, and the
record check passed at both levels. ``lock`` is not applicable in a clone that
stands alone. The sign-off command noted that it ran none of the kit's extra
DRC rules, since the design has over 10,000 cells, and checked no density.

.. list-table:: Own checks of the release run of 1.1
   :header-rows: 1

   * - Check
     - Result
   * - ``lane-scan``, ``top-scan``
     - 4 and 19 chains shift intact, longest 570 flops, no spare on a chain
   * - ``lane-xprop``, ``top-xprop``
     - no control output unknown after reset
   * - ``lane-gating``, ``top-gating``
     - 99.1% and 93.2% of flops behind clock gates
   * - ``flat-timing``, ``clock-insertion``
     - every mode passes at three corners, func setup +0.167 ns (slow), hold
       +0.054 ns (fast); insertion 2.669 ns, skew 0.261 ns
   * - ``power-ratio``, ``power-tables``
     - idle 7.2%, quarter 21.9% of full load; 12.70 mV (VDD) and 12.53 mV
       (VSS) for lane and top at 1.25 times full load; corner power lane
       43.2 / 51.8 / 64.3 mW, top 180.2 / 215.8 / 266.9 mW
   * - ``current-density``
     - every layer and tap within its limit, worst 0.218, worst tap 0.433
   * - ``lane-utilization``, ``top-utilization``
     - 53.4% and 56.9% at placement
   * - ``bist-netlist``, ``counter-hold-netlist``
     - all twelve macros pass in 5,139 cycles; the counter bench passes on
       the final netlists
   * - ``top-antenna``
     - worst ratio 199.8 against 200
   * - ``top-abstract-check``
     - LEF equal to the final DEF
   * - ``top-views-compare``
     - every port arc within 8 ps; fails on the model's ``clk`` latency at
       the slow corner, 2.137 to 2.439 ns against the layout's 2.111 to
       2.561 ns, 122 ps over the check's 0.1 ns

The failing item is open, as the integration notes and *Release 1.1: the
metal-only change* say.

Release 1.0
-----------

Release 1.0 is commit ``8deb82a``. A fresh clone of it ran
``make signoff SIGNOFF_FLAGS=--release`` with an empty build folder: both
levels were built from the RTL to GDS with their views, the sign-off command
applied the release bars to the lane and then the top, and every own check
ran on the final netlists. The target ended with exit status 0 after
2,432 s (40.5 minutes).

.. list-table:: Verdicts of the release run of 1.0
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

.. list-table:: Own checks of the release run of 1.0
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

Release 3.0, first release run
------------------------------

A fresh clone of commit ``2bd292f`` with an empty build folder and an empty
``HOME`` ran ``make signoff SIGNOFF_FLAGS=--release`` at the default eight
threads. It rebuilt both levels to GDS and their views, ran the sign-off at
both levels and then every own check, in 44 min 32 s, and ended with exit 2.
The final DEFs of both levels are byte-equal to those of the record runs.

Under the release bars both levels end in ``SIGNOFF FAIL``, with 25 checks
passed at each. The failures are exactly the pending items, which a release
may not leave open: the locked bench's ``resets`` run at 6.25 ns, coverage
and mutants behind it, gate-level ``resets`` on both netlists, and at the top
``levels``. Every own check passed but the spine budget, which missed on the
same five lane inputs as on the record layouts (worst 3.854 ns against
3.6 ns). The gate-level runs on copies of the design files at 6.26 ns passed
at both levels. The check that the project's copies of the locked files are
unchanged printed N/A in the clone, which has no locked copy beside it; it
passes in the working checkout.

Release 3.0 with the bench fixes
--------------------------------

A fresh clone of commit ``598fa06``, placed beside the locked copies of the
specification's files so that ``lock`` compares them, ran
``make signoff SIGNOFF_FLAGS=--release`` with an empty build folder and an
empty ``HOME`` at the default eight threads. It rebuilt both levels to GDS
and their views, ran the sign-off at the lane and then the top, and then
every own check on the final netlists, in 2,383 s (39 min 43 s), and ended
with exit 2. Later commits change only this record and the README. The build
folder of the record runs on ``681688b`` was lost with its machine, so the
final DEFs could not be compared byte for byte; the sources of the layouts
are the same in both commits (``git diff 681688b 598fa06`` touches only
documents, records and pictures), every figure below equals the record runs'
to the last digit printed, and the sign-off's ``record`` check, which
compares the figures with the record runs' and is not applicable in a record
run, passed at both levels; it is the 29th passed check at each level beside
the record runs' 28.

.. list-table:: Verdicts of the release run of 598fa06
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Main figures
   * - lane
     - ``SIGNOFF FAIL``
     - 29 passed; failed: lock; not applicable: frozen, rebuilt, levels,
       faults
     - setup +0.219 ns, hold +0.068 ns, 51.119 mW, 19,239 cells at synthesis
   * - top
     - ``SIGNOFF FAIL``
     - 29 passed; failed: lock, levels; not applicable: frozen, rebuilt,
       faults
     - setup +0.150 ns, hold +0.098 ns, 215.35 mW, 1,997 cells at synthesis

At each level ``lock`` printed ``fail files: 2 of 8 locked files are missing
or changed: tb/xpc_counter_tb.sv, tb/xpc_tb.sv``, exactly the two items of
``signoff/pending``; its other two items passed. At the top ``levels`` fails
only because the lane's report says FAIL. Every other check passed under the
release bars, ``bench`` (15 items at the lane), ``coverage``, ``mutants`` and
``gatesim`` (24 items) included, at 6.25 ns. The release run has no directed
benches, so the lane's ``mutants`` check lists six survivors (11, 94, 95, 97,
99, 109) and still passes; 94 is killed by the directed benches of the record
runs. The sign-off noted that the kit's extra DRC rules were not run at the
lane under the release bars (a release of over 10,000 cells) and that metal
density was not checked; the record runs ran the extra rules, clean.

.. list-table:: Own checks of the release run of 598fa06
   :header-rows: 1

   * - Check
     - Result
   * - ``lane-scan``, ``top-scan``
     - 4 lane chains (589, 589, 589, 586 flops) and 19 top chains shift
       intact; no chain ends on a synchronizer's first stage
   * - ``lane-xprop``, ``top-xprop``
     - no control output unknown after reset
   * - ``lane-gating``, ``top-gating``
     - 99.0% (2,329 of 2,353) and 93.1% (1,031 of 1,107) of flops behind
       clock gates
   * - ``flat-timing``
     - every mode passes at three corners; func setup +0.147 ns (slow), hold
       +0.050 ns (fast); shift hold +0.043 ns (fast); bist as func
   * - ``clock-insertion``
     - 2.874 ns against 5.1 ns, skew 0.529 ns against 0.7 ns
   * - ``power-ratio``
     - idle 8.3% (11.402 of 137.084 mW), quarter 22.6% (49.334 of
       218.753 mW)
   * - ``power-tables``
     - full load lane 43.457 / 52.059 / 64.787 mW and top 182.982 /
       218.753 / 271.251 mW at slow / typical / fast; drop at 1.25 times full
       load 12.998 mV (VDD) and 12.799 mV (VSS) against 24 mV
   * - ``current-density``
     - worst 0.213 of the limit (top TopMetal2), worst tap 0.440
   * - ``lane-utilization``, ``top-utilization``
     - 53.3% and 56.9% at placement
   * - ``bist-netlist``
     - all twelve macros pass in 5,139 cycles
   * - ``top-antenna``
     - worst ratio 198.4 against 200 (Metal4 and up), 658 nets at or above
       100, no via at or above 10
   * - ``top-abstract-check``, ``lane-views-compare``, ``top-views-compare``
     - LEF equal to the final DEF; every port's Liberty arc within 16 ps,
       clock arrival within 1 ps
   * - ``counter-hold-netlist``
     - passes on the final netlists
   * - ``lane-clock-activity``
     - every rule passes at full, quarter and idle load
   * - ``spine-budget``
     - 780 lane pins within their outside budgets: ``in_valid`` and
       ``in_chan`` at most 2.766 ns against 3.6 ns, the other inputs at most
       3.893 ns against 4.2 ns (least margin 0.307 ns, lane 1
       ``in_v_re[3]``), outputs at most 4.122 ns against 4.8 ns

The spine budget's figures differ from those written earlier for the record
layouts (least margin 0.272 ns at lane 1's ``in_valid``, registered inputs
at most 3.854 ns). Every other figure of this run equals the record runs',
and the earlier spine figures could not be traced to a run whose output
survives, so this run's replace them in the README and in
``runs/release_3_0.rst``.

Before this run, a start of the same target in a clone that stood alone, with
no locked copies beside it, printed ``SIGNOFF PASS`` for the lane with
``lock`` not applicable; it was stopped there, since a release run must
compare the lock, and its figures are not used.


Release 3.0 sign-off
--------------------

Release 3.0 is commit ``8f2c7d5``. A fresh clone of it, placed beside the
locked copies of the specification's files so that ``lock`` compares them
(and with the locked bench files now equal to the project's), ran
``make signoff SIGNOFF_FLAGS=--release`` with an empty build folder and an
empty ``HOME`` at the default eight threads. It rebuilt both levels to GDS and
their views, ran the sign-off at the lane and then the top, and then every
own check on the final netlists, in 3,163 s (52 min 43 s), and ended with
exit 0. The final DEFs of both levels are byte-equal to those of the record
runs on ``2913620`` (``7_eco.def``: lane ``cfbbe38e...``, top
``2e0c1b13...``); between the two commits only records, the top's picture,
the integration notes and a report script changed.

.. list-table:: Verdicts of the release run of 8f2c7d5
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Main figures
   * - lane
     - ``SIGNOFF PASS``
     - 30 passed; not applicable: frozen, rebuilt, levels, faults
     - setup +0.219 ns, hold +0.068 ns, 51.119 mW, 19,239 cells at synthesis
   * - top
     - ``SIGNOFF PASS``
     - 31 passed; not applicable: frozen, rebuilt, faults
     - setup +0.639 ns, hold +0.093 ns, 215.84 mW, 1,997 cells at synthesis

``lock`` passed at both levels (3 of 3 items), ``levels`` at the top, and
``record`` at both (16 of 16 figures within 2% of ``runs/signoff.csv``), with
every figure equal to the record runs'. ``bench`` (15 items at the lane, 16
at the top), ``coverage``, ``mutants`` and ``gatesim`` (24 items) passed at
6.25 ns. A release run leaves the directed benches out, so the lane's
``mutants`` check lists six survivors (11, 94, 95, 97, 99, 109) and still
passes; the record runs, with the directed benches, kill all but one. The
sign-off noted that the kit's extra DRC rules were not run at the lane under
the release bars (a release of over 10,000 cells) and that metal density was
not checked at either level; the record runs ran the extra rules, clean.

.. list-table:: Own checks of the release run of 8f2c7d5
   :header-rows: 1

   * - Check
     - Result
   * - ``lane-scan``, ``top-scan``
     - 4 lane chains (589, 589, 589, 586 flops) and 19 top chains shift
       intact; no chain ends on a synchronizer's first stage
   * - ``lane-xprop``, ``top-xprop``
     - no control output unknown after reset
   * - ``lane-gating``, ``top-gating``
     - 99.0% and 93.1% of flops behind clock gates (98.4% with the lanes')
   * - ``flat-timing``
     - every mode passes at three corners: func setup +0.191 ns (slow), hold
       +0.050 ns (fast); shift hold +0.056 ns (fast); bist as func
   * - ``clock-insertion``
     - 2.821 ns, skew 0.469 ns; each lane 1.929 ns inside its clock pin at the
       latest
   * - ``power-ratio``
     - idle 8.5% (11.657 of 137.299 mW), quarter 22.7% (49.606 of
       218.968 mW)
   * - ``power-tables``
     - lane 43.46 / 52.06 / 64.79 mW, top 183.10 / 218.97 / 271.54 mW (slow,
       typical, fast); at 1.25 times full load 13.01 mV (VDD) and 12.82 mV
       (VSS) for lane and top, against 24 mV
   * - ``current-density``
     - worst 0.213 of the limit (top TopMetal2), worst tap 0.441
   * - ``lane-utilization``, ``top-utilization``
     - 53.3% placed, 55.1% final; 56.9% placed, 57.2% final
   * - ``bist-netlist``
     - all twelve macros pass in 5,139 cycles (limit 5,200)
   * - ``top-antenna``
     - strict deck worst 198.6 against 200 (Metal4 and up), 752 nets at or
       above 100, no via ratio at or above 10
   * - ``top-abstract-check``, ``lane-views-compare``, ``top-views-compare``
     - LEF equal to the final DEF; every port arc within 13 ps, clock arrival
       within 1 ps
   * - ``counter-hold-netlist``
     - 145 checks, none failed
   * - ``lane-clock-activity``
     - every rule passes at full, quarter and idle load (weight store entries
       0.164 edges a cycle)
   * - ``spine-budget``
     - all 780 lane pins: ``in_valid``, ``in_chan`` at most 2.280 ns of 3.6;
       registered inputs at most 2.969 ns of 4.2 (least margin 1.231 ns, lane 3
       ``bist_data``); outputs at most 3.306 ns of 4.8

Against the release run of ``598fa06`` the lane's figures are the same. The
top's changed through the flow's slew bound (*Slow edges on the top's
spine*, ``runs/release_3_0.rst``): the buffers and larger drivers on the
spine took the registered inputs' worst outside part from 3.893 to
2.969 ns and raised flat setup from +0.147 to +0.191 ns, full load at the
typical corner from 218.75 to 218.97 mW in the own power run, and insertion
and skew fell from 2.874 and 0.529 ns to 2.821 and 0.469 ns.


Release 4.0 sign-off
--------------------

Release 4.0 is commit ``3500580``. A fresh clone of it beside the locked
copies ran ``make signoff SIGNOFF_FLAGS=--release`` with an empty build
folder and an empty ``HOME`` at the default eight threads. It built and
signed off the standard outline and then the compact one, each level to GDS
with its views, the sign-off at the lane and then the top, and then every own
check on the final netlists, in 5,890 s (98 min 10 s), and ended with exit 0.
The final DEFs of all four levels are byte-equal to those of the record runs
(``7_eco.def`` md5: lane ``cfbbe38e...``, top ``2e0c1b13...``, compact lane
``cbd29951...``, compact top ``06c33c03...``), and the standard ones to
release 3.0's.

.. list-table:: Verdicts of the release run of 3500580
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Main figures
   * - ``xpc_lane``
     - ``SIGNOFF PASS``
     - 30 passed; not applicable: frozen, rebuilt, levels, faults
     - setup +0.219 ns, hold +0.068 ns, 51.119 mW
   * - ``xpc_top``
     - ``SIGNOFF PASS``
     - 31 passed; not applicable: frozen, rebuilt, faults
     - setup +0.639 ns, hold +0.093 ns, 215.84 mW
   * - ``xpc_lane_compact``
     - ``SIGNOFF PASS``
     - 30 passed; not applicable: frozen, rebuilt, levels, faults
     - setup +0.224 ns, hold +0.114 ns, 51.357 mW, die 1,019,811 um2
   * - ``xpc_top_compact``
     - ``SIGNOFF PASS``
     - 31 passed; not applicable: frozen, rebuilt, faults
     - setup +0.279 ns, hold +0.115 ns, 216.17 mW, die 7,384,011 um2

``lock``, ``record`` and, at the tops, ``levels`` passed at every level. As in
release 3.0, the release bars leave the directed benches out, so each lane's
``mutants`` check lists six survivors and still passes, and the kit's extra
DRC rules were not run at the lanes (a release of over 10,000 cells); the
record runs ran them, clean at all four levels. Metal density was not checked.

The standard outline's own checks gave the figures of release 3.0's release
run (flat func +0.191/+0.050 ns, shift hold +0.056 ns, insertion 2.821 ns,
skew 0.469 ns, idle 8.5%, quarter 22.7%, spine budget least margin 1.231 ns).
The compact outline's gave those of ``runs/release_4_0.rst``: flat func
+0.180 ns setup (slow) and +0.043 ns hold (fast), shift hold +0.025 ns;
insertion 2.804 ns and skew 0.553 ns; idle 8.1% and quarter 22.6%; power
tables lane 43.67 / 52.32 / 65.10 mW and top 183.20 / 219.11 / 271.76 mW; IR
at 1.25 times full load 12.70 mV (VDD) and 12.47 mV (VSS) of 24 mV; current
density 0.236 of the limit, tap 0.426; gating 99.0% and 93.1%; utilization
63.0% and 64.9% (lane), 57.2% and 57.5% (top); BIST 5,139 cycles; scan
through every chain; views within 7 ps and 1 ps; strict antenna 198.8 of
200; counter bench 145 checks; spine budget for all 780 pins (least margin
1.217 ns). No own check failed in either outline.

``make ci`` in a clean clone of ``3500580`` beside the locked copies, with an
empty ``HOME``, passed in 677 s while the release run went on beside it.

Release 4.1 sign-off
--------------------

Release 4.1 is commit ``31487d0``; the later commits change only documents.
A fresh clone of it, beside the locked copies, with an empty build folder and
an empty ``HOME``, ran ``make signoff SIGNOFF_FLAGS=--release`` at eight
threads. It built both standard levels, their views and the top's picture,
and signed off the lane and then the top; the lane's verdict came 17 minutes
after the start and the top's 70 minutes after it (the top's DRC took
3,046 s, part of it beside the compact record run's own checks). The final DEFs are byte-equal to the
record runs' (md5 ``cfbbe38e...`` for the lane, ``30332d3d...`` for the
top), although the clone holds the spare hold repair's fix, which changes the
ECO stage's script.

.. list-table:: Verdicts of the release run of 4.1, standard outline
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Main figures
   * - ``xpc_lane``
     - ``SIGNOFF PASS``
     - 30 passed; not applicable: frozen, rebuilt, levels, faults
     - setup +0.219 ns, hold +0.068 ns, 51.119 mW
   * - ``xpc_top``
     - ``SIGNOFF PASS``
     - 31 passed; not applicable: frozen, rebuilt, faults
     - setup +0.632 ns, hold +0.078 ns, 215.79 mW

``lock``, ``record`` (16 figures each) and, at the top, ``levels`` passed.
The run was then stopped before its own checks, which the record runs had
run on byte-equal layouts (``runs/release_4_1.rst``), so that the compact
outline's release sign-off could follow within the session.

The compact outline's release sign-off, ``make OUTLINE=compact signoff-outline
SIGNOFF_FLAGS=--release`` in the same clone, built both compact levels and
signed them off: ``xpc_lane_compact`` ``SIGNOFF PASS`` with 30 checks passed
(setup +0.224 ns, hold +0.114 ns, 51.357 mW) and
``xpc_top_compact`` ``SIGNOFF PASS`` with 31 checks passed (setup
+0.614 ns, hold +0.098 ns, 216.53 mW), ``lock``, ``record``
and ``levels`` passing. Their final DEFs are byte-equal to the record runs'
(md5 ``cbd29951...`` and ``49b5fe4e...``). The run was stopped before the
compact own checks, which the record runs had run on the same layouts.

