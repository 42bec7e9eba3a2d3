Release 2.0: lower full-load power on a new base
=================================================

Release 2.0 brings the full-load power of both levels down by more than the
10% asked, on a new base layout that keeps the outline, pin plan, floorplan,
grid and spare islands of release 1.1. The lane's RTL carries the measures,
which the run record *Power measures of release 2.0, one at a time* takes
one by one. The layouts of both levels were built from commit ``99b698a``
(no later commit changes an input of the layout) with ``THREADS=8``, and
whole runs of ``signoff run --record`` gave ``SIGNOFF PASS`` at both levels
with the kit's extra DRC rules (check tables in ``runs/signoff_xpc_lane.rst``
and ``runs/signoff_xpc_top.rst``, figures in ``runs/signoff.csv``).

Full-load power
---------------

.. list-table:: Sign-off power at the typical corner, workload ``test=full``
   :header-rows: 1

   * - Level
     - Release 1.1 (mW)
     - Release 2.0 (mW)
     - Change
     - Target (mW)
   * - lane
     - 50.627
     - 43.217
     - -14.6%
     - at most 45.5
   * - top with its four lanes
     - 211.93
     - 182.50
     - -13.9%
     - at most 190.7
   * - the top's own cells
     - 9.42
     - 9.63
     - +2.2%
     -

The top counts each lane with the power of the lane's own run. The four
lanes save 29.64 mW, a little more than the top's whole saving of 29.43 mW,
because the top's own cells had no measure and came out 0.21 mW higher on
the new layout. At the slow and fast corners the project's power tables
(``make power-tables``, full run's activity, each corner's cells, memories
and parasitics) give the lane 36.93 and 55.01 mW (release 1.1: 43.2 and
64.3 mW) and the top 155.53 and 230.43 mW (release 1.1: 180.2 and
266.9 mW). Those tables read 44.17 and 185.70 mW at the typical corner,
where the sign-off reads 43.22 and 182.50 mW, the same difference as in
release 1.1.

In the lane's own power runs the flops' clock pins fell from 8.26 to
4.83 mW and flop data from 7.67 to 6.18 mW, and the sign-off's clock network
power fell from 6.80 to 3.89 mW, while the macros stay at 17.9 mW (41% of the
lane). The lane's power breakdown of release 2.0
(``runs/power_breakdown_lane_2_0.rst``) has the tables by unit, kind and
register group.

Slack given away
----------------

The measures put a carry-propagate add ahead of each product's first
register, and the lane's worst path is now a port path from ``bist_write``
to a collar's operation gate, whose logic did not change. Every mode passes
at every corner at both levels and across the hierarchy.

.. list-table:: Lane slack in ns, release 1.1 and 2.0
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 1.1
     - Setup 2.0
     - Hold 1.1
     - Hold 2.0
   * - ``func``
     - slow
     - +0.322
     - +0.078
     - +0.288
     - +0.118
   * - ``func``
     - typical
     - +1.110
     - +1.025
     - +0.144
     - +0.066
   * - ``func``
     - fast
     - +1.555
     - +1.535
     - +0.063
     - +0.027
   * - ``shift``
     - slow
     - +1.487
     - +1.842
     - +0.320
     - +0.335
   * - ``shift``
     - typical
     - +2.793
     - +3.062
     - +0.192
     - +0.193
   * - ``shift``
     - fast
     - +3.539
     - +3.760
     - +0.081
     - +0.100
   * - ``bist``
     - slow
     - +0.322
     - +0.078
     - +0.288
     - +0.118
   * - ``bist``
     - typical
     - +1.110
     - +1.025
     - +0.144
     - +0.066
   * - ``bist``
     - fast
     - +1.555
     - +1.535
     - +0.063
     - +0.027

.. list-table:: Top slack in ns, release 1.1 and 2.0
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 1.1
     - Setup 2.0
     - Hold 1.1
     - Hold 2.0
   * - ``func``
     - slow
     - +1.142
     - +0.923
     - +0.458
     - +0.489
   * - ``func``
     - typical
     - +2.376
     - +2.234
     - +0.232
     - +0.240
   * - ``func``
     - fast
     - +2.764
     - +2.670
     - +0.110
     - +0.109
   * - ``shift``
     - slow
     - +6.544
     - +4.664
     - +0.322
     - +0.350
   * - ``shift``
     - typical
     - +7.479
     - +6.593
     - +0.174
     - +0.195
   * - ``shift``
     - fast
     - +8.014
     - +7.659
     - +0.086
     - +0.104
   * - ``bist``
     - slow
     - +1.142
     - +0.923
     - +0.458
     - +0.489
   * - ``bist``
     - typical
     - +2.376
     - +2.234
     - +0.232
     - +0.240
   * - ``bist``
     - fast
     - +2.764
     - +2.670
     - +0.110
     - +0.109

.. list-table:: Flat slack in ns across the hierarchy, release 1.1 and 2.0
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 1.1
     - Setup 2.0
     - Hold 1.1
     - Hold 2.0
   * - ``func``
     - slow
     - +0.167
     - +0.017
     - +0.270
     - +0.093
   * - ``func``
     - typical
     - +2.194
     - +2.047
     - +0.132
     - +0.045
   * - ``func``
     - fast
     - +2.648
     - +2.557
     - +0.054
     - +0.010
   * - ``shift``
     - slow
     - +5.379
     - +4.613
     - +0.285
     - +0.305
   * - ``shift``
     - typical
     - +7.069
     - +6.554
     - +0.150
     - +0.169
   * - ``shift``
     - fast
     - +8.007
     - +7.624
     - +0.068
     - +0.080
   * - ``bist``
     - slow
     - +0.167
     - +0.017
     - +0.270
     - +0.093
   * - ``bist``
     - typical
     - +2.194
     - +2.047
     - +0.132
     - +0.045
   * - ``bist``
     - fast
     - +2.648
     - +2.557
     - +0.054
     - +0.010

The lane's worst setup path moved with the layout, not with a measure: the
collar's operation gate is unchanged RTL. Flat hold at the fast corner fell
from +0.054 to +0.010 ns, inside a lane (``make flat-timing``).

What the runs found on the way
------------------------------

The first build of the top with the new lane missed setup by 0.156 ns in the
flow's timer, from ``u_lane1/tel_data[6]`` to the crossing's telemetry
register. The lane's port buffers had been left beside their drivers, up to
more than 100 um from their pins, so the lane's Liberty showed 41.6 fF of inner
wire on the output pin and the top drove it with two small inverters. The
clock tree stage now places each port's buffer at its pin before
legalization (commit ``99b698a``). The pin's capacitance fell to 2.3 fF and
the top's flow then met setup by 0.939 ns.

The equivalence proof of the routed lane gave no answer on 49 points in a
clean clone. Synthesis codes the stores' slot counters anew, and without a
reset the checker found no relation between the counters. Started from the
core reset held for four cycles, the proof passes in 30 s. The sign-off's
``rtl`` check reports the same 49 points as resting on 20,000 random cycles,
not proved.

The sign-off's frozen check refused a start layout equal to the final one, so
release 2.0 has no frozen table. The ECO stage's own report (no difference,
0 nets touched, no edits) and the byte-equal DEF of ``7_eco`` and
``6_final`` stand for it, and the stage's bad case stays in CI.

Findings of the release review of 1.1
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Outcome
   * - The views' check set a derated layout arrival against a nominal model
     - Done. The check reads the clock arrival nominal on both sides, the
       integration notes state what each model holds, and the lane has the
       same check (run record *On-chip variation in the views*). On 2.0 the
       model's arrival equals the layout's within 1 ps at every corner at
       both levels.
   * - The kit's extra DRC rules had never run
     - Done. ``extra_rules = true`` in both configurations. On the layouts of
       release 1.1 they found nothing (lane drc 551 s, top 1,569 s), and on
       release 2.0 nothing either (lane 586 s, top 1,306 s).
   * - The pictures did not show the spare islands
     - Done. ``make lane-spare-picture`` draws the placed lane with its 16
       islands numbered, beside the spare plan in the specification.

Not checked
-----------

Glitch power is left out at both levels, since the activity comes from runs
without cell delays. The power at slow and fast corners rests on the typical
corner's activity and on one nominal extraction scaled per corner. The top's
own cells had no measure. The locked bench changes no configuration while a
disabled channel's sample is at ingress, and changes no single channel's
enable alone (design review, P1; verification notes, survivors).
