Power measures of release 2.0, one at a time
=============================================

The lane's full-load power was measured after each power measure of release
2.0, added one at a time to the RTL of release 1.1. Six RTL states were built,
each from synthesis to the routed layout and its ECO stage, with the flow and
settings of commit ``99b698a`` at ``THREADS=8``. Only the lane's RTL differs
between the states. In every state the ECO stage found no difference, so the
measured layout is the routed base.

.. list-table::
   :header-rows: 1

   * - State
     - Lane RTL
     - Cells
     - Flops
   * - S0
     - release 1.1 (``ebba203``)
     - 19,995
     - 2,277
   * - S1
     - S0 with the weight store and the reset of the update unit from
       ``c09b2fa``
     - 20,269
     - 2,283
   * - S2
     - S1 with the sequencer and the power unit from ``c09b2fa``
       (configuration markers, power average at R + 4)
     - 20,181
     - 2,246
   * - S3
     - S2 with the gate of the BIST collars, which is exactly the RTL of
       ``c09b2fa``
     - 20,212
     - 2,246
   * - S4
     - the RTL of ``4fb4e4d`` with every ``RESOLVED (1'b1)`` setting removed,
       so that all products keep their carry-save register
     - 20,278
     - 2,250
   * - S5
     - the RTL of ``99b698a`` (that of ``4fb4e4d``)
     - 19,819
     - 1,978

Cells and flops are the synthesis summary's. The bench (``make lane-function
FUNCTION_CHECKS=design,bench``) passed in all six states.

Method
------

Each state was measured in three ways at the typical corner on the bench's
full workload. The sign-off figure is ``power_mw`` of ``signoff run
signoff/xpc_lane.toml --only power`` on the final layout. The project's own
routed power is ``make build/checks/power/xpc_lane/full.json``, and its power at
the clock-tree stage is ``make lane-stage-power STAGE=4_cts``, which takes the
stage's netlist with wires estimated from placement. Setup WNS at the slow
corner and hold WNS at the fast corner are the final stage's own timing
lines, for example in S5::

   6_final, slow: setup wns 0.032 ns, tns 0.000 ns, hold wns 0.077 ns, tns 0.000 ns
   6_final, fast: setup wns 1.555 ns, tns 0.000 ns, hold wns -0.007 ns, tns -0.007 ns

Results
-------

Placement power was taken afterwards in the same way for every state, with
``make lane-stage-power STAGE=3_place`` on the state's placed lane (ideal
clock, so no clock tree and the clock's wire alone). The placed layouts are
those of the builds above, since the flow repeats exactly.

.. list-table:: Power at placement, ideal clock (mW)
   :header-rows: 1

   * - State
     - Total
     - Registers
     - Logic
     - Clock
   * - S0
     - 45.913
     - 16.132
     - 10.664
     - 1.225
   * - S1
     - 44.632
     - 14.705
     - 10.899
     - 1.136
   * - S2
     - 43.772
     - 13.984
     - 10.822
     - 1.074
   * - S3
     - 43.331
     - 13.421
     - 10.971
     - 1.047
   * - S4
     - 42.834
     - 13.037
     - 10.881
     - 1.023
   * - S5
     - 41.049
     - 11.278
     - 10.998
     - 0.881

At placement the steps save 1.28, 0.86, 0.44, 0.50 and 1.79 mW. The markers
and the collar gate save more once the tree is built, because the leaf
buffers of the groups they gate then stop too, which placement cannot show.

Each row sets a state against the state before it, and the last row sets
release 1.1 against the full set. Powers are in mW and WNS in ns.

.. list-table::
   :header-rows: 1

   * - Step
     - Measure
     - Flops
     - Sign-off power
     - Own routed power
     - Clock-tree stage power
     - Setup WNS after
     - Fast hold WNS after
   * - S0 → S1
     - weight store in place of the weight shift register
     - 2,277 → 2,283
     - 49.612 → 48.589
     - 50.699 → 49.686
     - 50.948 → 49.573
     - 0.166
     - 0.051
   * - S1 → S2
     - configuration markers, power average at R + 4
     - 2,283 → 2,246
     - 48.589 → 47.352
     - 49.686 → 48.432
     - 49.573 → 48.379
     - 0.174
     - 0.075
   * - S2 → S3
     - BIST collars gated outside BIST
     - 2,246 → 2,246
     - 47.352 → 46.231
     - 48.432 → 47.280
     - 48.379 → 47.290
     - 0.203
     - 0.082
   * - S3 → S4
     - power word store, gates on the pin requests, the sweep counter and
       the markers
     - 2,246 → 2,250
     - 46.231 → 45.735
     - 47.280 → 46.758
     - 47.290 → 46.526
     - 0.156
     - 0.009
   * - S4 → S5
     - products resolved ahead of their first register
     - 2,250 → 1,978
     - 45.735 → 43.217
     - 46.758 → 44.166
     - 46.526 → 44.257
     - 0.032
     - -0.007
   * - S0 → S5
     - all measures
     - 2,277 → 1,978
     - 49.612 → 43.217
     - 50.699 → 44.166
     - 50.948 → 44.257
     - 0.032
     - -0.007

Together the measures take 6.39 mW (12.9%) off the sign-off figure and
6.53 mW (12.9%) off the own routed figure. Of the own routed saving, 4.76 mW
is in the registers and 2.01 mW in the clock tree, while the combinational
logic gains 0.24 mW. The macros stay at 17.89 mW in every state.

The weight store saves 1.01 mW at routing. Each sample's weights are written
once into one of six entries instead of moving through six registers, so
register power falls by 1.33 mW, and the store's read multiplexer adds 0.35 mW
of logic. The configuration markers and the earlier power average save 1.25
mW, and they remove 37 flops and 0.55 mW of clock. The gate of the BIST
collars saves 1.15 mW with no change of flops, about half of it in the clock
tree. The power word store with the three small gates saves 0.52 mW, the
smallest step and close to the layout's variation given below. Resolving the
products removes 272 flops and saves 2.59 mW, the largest single step, of
which 1.76 mW is in the registers and 0.62 mW in the clock tree.

The own routed run stands 0.95 to 1.10 mW above the sign-off figure on the
same layout, mostly in the combinational group, so the two are compared by
their changes. Those agree within 0.08 mW at every step.

Variation between builds
------------------------

The flow gives the same layout for the same RTL. S5 reproduced the main build
exactly (routed DEF ``sha256`` ``75e132be…``, own routed power 44.166 mW in
both). Any change of the netlist, however, moves placement and the clock tree,
and every per-measure figure above includes that variation. It can be seen
between the two stages of one build: the routed figure differs from the
clock-tree figure by -0.25 to +0.23 mW across the six builds, and the change
of a step at the two stages disagrees by up to 0.36 mW (S0 → S1, 0.24 mW at
S3 → S4, 0.32 mW at S4 → S5). A step of a few tenths of a milliwatt is
therefore within the layout's variation, while the S0 → S5 total of about
6.5 mW carries it only once.

The same variation moves the timing. Setup WNS fell to 0.032 ns at S5 on the
port path from ``bist_write`` to the operation gate of the first collar, which
passes through no multiplier. Hold at the fast corner went to -0.007 ns at S5
on ``B_BIST_REN`` of the second macro, with three more BIST pins of that macro
at 0.00 ns. The main build shows the same figures.

Not checked
-----------

- The hold miss of -0.007 ns at the fast corner in S5, which is also that of
  main, was not repaired, and the sign-off slack check was not run on any
  state.
- Only the power, design and bench checks of sign-off were run. Equivalence,
  the clock activity check, the four-state reset check and the quarter and
  idle loads were not run on any state.
- S4 is no commit. Its RTL passed the bench but was not reviewed.
- The measures within S2 and within S4 were not separated.
- Each state was built once. The variation was read from the two stages of
  each build and not from builds with a neutral change of the netlist.
