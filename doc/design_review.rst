Erode-XPC design review
=======================

The plan was reviewed before design work by reviewers who had no part in it,
each hunting one kind of fault: ordinary operation, limits and mode changes,
and the budgets. A second reading of the plan against the requirements added
C1 to C3. Each row gives the failing case, its severity, the fix that the
specification now carries and the test or run that covers it. Test names are
the bench runs (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The update rounded by arithmetic shift. Decorrelation holds
       ``w_hv - conj(w_vh)`` only by leakage, so the downward bias of 1 LSB
       per visit walked both imaginary parts into saturation and left the
       output XPD worse than the input.
     - serious
     - One rounded step ``d`` applied as ``-d`` and ``-conj(d)``; rounding
       of step and leakage with halves away from zero; saturation symmetric
       at ``+-(2**(W-1) - 1)``.
     - ``converge`` (XPD improves, no weight at saturation); model test of
       convergence
   * - R2
     - The Newton step ``r (2 - P r)`` diverges once ``P r`` reaches 2. A
       carrier 20 dB above the floor with an averaging shift of 4 drove ``r``
       negative, which flips the step's sign until the next clear.
     - serious
     - Reseed ``r`` from the leading one of ``P`` when ``P r >= 1.5`` or
       ``m <= 0``, then refine and clamp; ``P = 0`` keeps ``r`` at its
       maximum.
     - ``powerstep`` against the model; model test of the power step
   * - R3
     - The root gate closed when the last channel was disabled and froze the
       samples in flight: write-backs were lost and a frozen egress valid
       repeated one sample.
     - serious
     - The root gate stays open while any stage valid is set; configuration
       takes effect only at the lane ingress register.
     - ``disable`` (every accepted sample leaves once and its state is
       written)
   * - R4
     - Valid flops behind their own stage gate could not be cleared by a
       bubble, so the egress repeated samples at quarter load and the hazard
       logic fired every round.
     - serious
     - Valid flops on the root branch; only data registers behind stage
       gates.
     - the scoreboard of every run (exactly one egress sample per accepted
       enabled sample); quarter-load power
   * - R5
     - An APB clear swept at once while write-backs were still in the loop,
       so swept addresses took old weights and a sweep write met a sample's
       write.
     - serious
     - A clear lowers ``in_ready``, waits for the top's ingress path and the
       lane to drain, then sweeps.
     - ``clear`` (every address restarts from the initial state)
   * - R6
     - A core reset alone returned the lanes' configuration to defaults while
       the register file still read the old enables; an APB reset alone left
       the opposite mismatch.
     - serious
     - On the release of either reset the register file is sent again;
       ``in_ready`` stays low until the re-send and the sweep are done.
     - ``resets`` (each reset alone in mid-traffic, an access in the first
       cycle after each release)
   * - R7
     - In scan shift the macro enables and ``BIST_EN`` come from shifting
       flops, break the idle-cycle rule around ``BIST_EN`` and write at
       random. ``BIST_EN`` has no timing arc.
     - minor
     - The SRAM wrapper holds ``MEN``, ``BIST_MEN`` and ``BIST_EN`` low while
       ``test_mode`` is high; ``BIST_EN`` passes a register next to each
       macro.
     - assertion in the SRAM wrapper; scan shift simulation
   * - R8
     - The lanes and the spine fill the top's height, so the south centre has
       no room for the register file, crossings or BIST controller, and about
       670 nets would climb the 30 um channel.
     - serious
     - APB and test pins on the south edge below the west zone; register
       file, crossings and BIST controller in the west zone; one 32-bit
       telemetry word per lane; only ``clk`` in the channel.
     - the floorplan check (pin sides, channel width); global route of the
       top with no overflow
   * - R9
     - The reciprocal's two multiplies shared two stages, so one stage held
       a carry-propagate add and a full partial-product reduction.
     - minor
     - ``P m`` at R+2 and R+3, the Newton product at R+4 and R+5, reseed and
       average at R+6; radix-4 Booth for wide products; W - R stays 9.
     - placed timing at the slow corner, stage by stage
   * - C1
     - A channel that carried only noise (``P`` about 1, ``r`` near its
       maximum) returns at 128 rms per component. The update uses the old
       reciprocal, so ``r c`` is thousands of times too large, and the
       weights clip on this visit and again on the next, before the reseed
       has taken hold. Steady Gaussian runs never show it.
     - serious
     - Each component of the normalized correlation is clipped at +-1.0 in
       power-normalized scale (Q1.15) before the step shift, so a step never
       exceeds ``2**-step`` of full scale.
     - ``powerstep`` (silence, then return, no weight saturates); model test
       of the return from silence
   * - C2
     - With every channel disabled and the pipeline drained the root gate is
       closed. A telemetry read changes ``tel_sel``, but ``tel_data`` gets
       no clock edge, so every read returns the last word captured.
     - serious
     - ``tel_data`` has its own clock gate on the lane's ungated branch,
       opened by ``tel_req``, which the top raises for each read.
     - ``disable`` (every telemetry word read after all channels are
       disabled)
   * - C3
     - An APB reset that falls while the core side copies a crossing
       configuration resets the held registers inside the capture window,
       so the lanes can store a mixture (for example ``step = 0``) and adapt
       with it while nothing lowers ``in_ready``.
     - serious
     - The configuration crosses from transfer registers that have no reset
       and load only while no request is pending; ``presetn`` resets the
       register file and the request control, the core side lowers
       ``in_ready`` on seeing the APB reset, and the reset values are sent
       after release.
     - ``resets`` (APB reset alone in mid-traffic); assertion that the
       transfer registers hold while a request is pending

Also noted in the first review: SRAM inputs need about 1.0 ns of hold at the
slow corner, so every macro input carries delay cells, and the lane's 2.3 ns
share of clock insertion is tight.

The reviewers found sound: the throughput of 560.2 MS/s, the 16-cycle
round-robin spacing against the 9-cycle loop, forwarding at the write edge,
the SRAM read capture (about 6.5 ns of 7.14 ns with OCV, uncertainty and
setup), the lane area and outline, the macro and pin edges, the top outline,
an insertion of about 4.6 ns, the IR split, idle power of about 5% and
quarter-load power of about 28% of full load, and gating well over 90%.

Review of the power measures of release 2.0
-------------------------------------------

The weight store, the configuration markers, the gate of the BIST collars and
the earlier power average changed the microarchitecture, so the changed plan
was reviewed by two reviewers who had no part in it and got only the
requirements and the plan. The review ran while the first trial layouts were
built, and its fixes went into the RTL before the layouts of the release. One hunted faults in operation,
limits and mode changes, the other in the budgets and in test. A third read
the second set of measures (the power word store and three small gates) the
same way. Rows P1 to P9 hold what they showed and what was done.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - P1
     - The plan marked a sample whose configuration differed from the sample
       accepted before it. A change that first reaches a disabled channel's
       sample, which is discarded at ingress, would be marked there and lost,
       and the enabled samples after it would carry the old step or freeze.
     - serious
     - Only samples of enabled channels, which enter the pipeline, are
       marked and compared, and the comparison is against the ingress
       configuration register, which holds the configuration of the last
       marked sample. The mark after a core reset stays until an enabled
       sample takes it.
     - ``converge`` (freeze and step changed in mid-traffic, every sample
       compared with the model) and ``resets``; the change while only
       disabled samples are at ingress in the ``disabled`` runs of the
       directed benches, at the lane's pins and through the register file
   * - P2
     - The plan did not say which ``BIST_EN`` the collar's gate follows. A
       gate that waits for the macro's ``BIST_EN`` register never opens, and
       one that closes while that register is still high leaves the macros
       on their BIST ports in mission mode.
     - serious
     - The gate is open while the lane is in its BIST state, during the
       clear of the fail bits and until the collar's registers are zero. The
       ``BIST_EN`` register beside each macro stays on the root branch,
       outside the collar's gate.
     - ``bist`` and ``faults`` runs; memory BIST on the final netlists
       (``make bist-netlist``)
   * - P3
     - Once ``P'`` replaces ``P`` from R + 4 on, a test of ``P = 0`` at
       R + 5 on the held word would take the new average and skip the
       reseed to ``e = 0, m = 255``.
     - minor
     - The tests of ``P = 0`` and of the old reciprocal take flags of the
       ``P`` read, carried from R + 2; stated in the plan.
     - model comparison in every bench run; the return from silence in
       ``powerstep``
   * - P4
     - With no reset, the slot counter, the markers and the collar's
       registers stay unknown in four-state simulation, and so do the store's
       gates and every weight.
     - minor
     - The slot counter, the read select, the markers and every register of
       the collar (but its address and background) have the core reset.
     - the four-state reset check (``make lane-xprop``)
   * - P5
     - The update read the store through a select that moved on every edge,
       so at quarter load the update's logic switched in empty cycles, which
       the shift register had not done.
     - minor
     - The read select is a register that loads only when a valid sample
       enters R + 7.
     - quarter-load power (``make power-ratio``)
   * - P6
     - A gate held open, or a store entry clocked on every edge, keeps the
       function right, so neither the bench nor the mutants can see it.
     - minor
     - The own clock activity check bounds the clock edges per cycle of the
       store's entries, the stage configuration registers and the collars at
       each workload.
     - ``make lane-clock-activity`` and its bad case
   * - P7
     - The scan chain table and the shift time change with the flop count.
     - minor
     - The table is renewed from the placed netlist of release 2.0.
     - ``make lane-check``, ``make lane-scan``
   * - P8
     - A second reading covered the power word store and the gates of the
       request registers, the sweep counter and the markers. A marker gate
       opened only by a changed sample stays shut for the first sample after
       a core reset when the unreset ingress configuration happens to match,
       so the stage configuration keeps its power-up contents, and in
       four-state simulation the markers and freeze turn unknown.
     - serious
     - The marker gate opens while a marker is set or a marked sample
       enters, and the first sample after a core reset is marked.
     - ``resets``; the four-state reset check (``make lane-xprop``)
   * - P9
     - A read select loaded with the counter's present value at R + 7
       points one slot back, so every update would use the weights of the
       sample before it.
     - serious
     - The read select takes the counter's next value, which is the slot
       the sample wrote; stated in the plan for both stores.
     - every bench run compares each sample with the model

A fourth reading covered the products resolved ahead of their first register.
Its delay estimates, from 0.56 ns for each level of 3:2 compressors, were
set against the placed and routed lane of release 2.0.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - P10
     - Read as placing the reseed choice ahead of the Newton product at
       R + 4, the stage would hold the reseed test, a 21-way select, Booth
       recoding, four compressor levels and a 20-bit add, about 6.56 ns
       against 6.37 ns.
     - serious as read; none in the design
     - The Newton product starts from ``q`` registered at R + 3, and the
       reseed decision is only registered at R + 4; the choice between the
       reseed and the Newton result is made at R + 5. The plan's table now
       says so. The product register has +0.553 ns in the flow's timer.
     - setup of ``u_power.u_newton`` at the slow corner in sign-off
   * - P11
     - The four squares were in no row of the table, and summed in one tree
       of about 20 rows they were estimated at 7.12 ns.
     - serious as estimated
     - The squares are summed in the stage from R to R + 1 and the table now
       lists them. Their register has +0.246 ns in the flow's timer, since
       synthesis builds the tree with fewer levels than the estimate counts.
     - setup of ``u_power.u_squares`` at the slow corner in sign-off
   * - P12
     - "No stage holds more than one multiply" was not true as written: R + 2
       and R + 4 hold two products side by side.
     - minor
     - The plan now says that no path from one register to the next passes
       through more than one multiply.
     - wording only

The reviewers also worked these cases and found them sound: the store's six
entries against the distance of six edges between its write and its read,
bubbles, a channel disabled in mid-traffic with the root gate held open by
the stage valids, hazards at distances 1 to 9 with forwarding and freeze,
two configuration changes within the loop, a clear or BIST in mid-traffic,
each reset alone, scan shift with every gate forced open, the state loop of
9 edges, and the flops behind gates well over 90%. The plan's wording of the
forwarding at distance 9 was made exact: the copy of the write data is taken
on the edge at which port B latches it.

Review of the 160 MHz grade
---------------------------

The plan for the 160 MHz grade was first reviewed as a whole, against the
140 MHz run records and the kit's Liberty, and the limits and the plan
carried its fixes (G1 to G4). The changed microarchitecture was then
reviewed by two reviewers who had no part in it and got the requirements,
the plan and the changed specification. One read the datapath (the read
capture, the stores, the carry-save products, the port budget split and the
earlier macro clock), the other the registers at the lane's pins, the lane
ingress register and the BIST collar. They worked cases cycle by cycle and
ran a cycle model of the marking against random configuration changes,
bubbles and resets. The reviews ran while the first layouts of the changed
RTL were built, and every fix went in before the layouts of the release.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - With 4.5 ns outside the lane, 1.75 ns were left inside, and the worst
       140 MHz lane path, ``bist_write`` into a collar's clock-gate enable
       through eight cells, missed by 0.81 ns.
     - serious
     - Every lane input from the top is registered at its pin, with no pin
       in a gate enable (the ingress group into the ingress register, whose
       gate follows ``in_valid`` alone). The budget is split by direction,
       3.6 ns outside an input and 4.8 ns outside an output, from the spine
       figures. The input budget was later split by group (B1 to B4).
     - the lane's sign-off ``slack`` at 6.25 ns; ``make spine-budget``;
       the top's sign-off and ``make flat-timing``
   * - G2
     - The read capture had the forwarding select in front of it, and the
       collar's byte compare sat behind the macro's output; with the macro's
       5.56 ns access, both missed.
     - serious
     - Capture registers with nothing in front; the select moves to R + 2,
       the collar compares a registered word one edge later; the macros are
       clocked 0.3 ns ahead of their capture registers.
     - setup of every macro output at the slow corner in ``func`` and
       ``bist``; ``bist`` and ``faults`` runs; ``make bist-netlist``;
       ``make clock-insertion``
   * - G3
     - Bringing every carry-save register back would put the lane at
       52.25 mW, over its target.
     - serious
     - Carry-save registers only where a product no longer fits; values that
       wait go into gated stores.
     - the sign-off's ``power`` at both levels (``test=full``)
   * - G4
     - Top port budgets scaled with the clock would have missed at the chip.
     - serious
     - The budgets stay in ns as the requirements give them.
     - the top's sign-off port budgets; ``make flat-timing``
   * - S1
     - The plan allowed an earlier macro clock but stated no amount, and
       with nothing in front of the capture registers the read still missed
       by 0.14 ns, since the tree clocked the macros 0.15 ns after them.
     - serious
     - The macros' clock pins hang on a branch of their own from the root
       gate, 0.3 ns ahead of their capture registers at the slow corner
       (*Clock insertion budget*); the flat skew keeps within 0.7 ns.
     - setup of the capture registers in sign-off; ``make clock-insertion``
   * - S2
     - The top balanced its registers to the midpoint of the lane model's
       earliest and latest sink, which the earlier macros pull down, so the
       top's capture clock moved early and each lane output's outside part
       grew.
     - minor
     - Each lane view notes how far its registers' mean lies from that
       midpoint, and the top's tree adds it.
     - ``make spine-budget``; ``make top-views-compare``
   * - S3
     - The register of ``bist_en`` at the pins had no stated reset, so a core
       reset in the middle of BIST could leave the macros on their BIST ports.
     - serious if built so
     - The register has the asynchronous reset, and the macros' ``BIST_EN``
       also takes the lane's BIST state.
     - ``bist`` and ``resets`` runs; the directed ``collar`` run
   * - S4
     - A compare one edge later must carry the expected value and a compare
       flag of its own, or element boundaries give false fails and two-step
       elements skip their reads.
     - minor
     - The read flag, the expected value and the read data are registered
       together, and the fail bit takes the compare of the whole word.
     - ``bist`` and ``faults`` runs
   * - S5
     - The interface still gave release 2.0's BIST timing.
     - minor
     - The interface gives the operation at the pins at ``t + 1``, the
       collar at ``t + 2``, the macro at ``t + 3``, the registered word at
       ``t + 4`` and the fail bit at ``t + 5``.
     - wording
   * - S6
     - A transfer that carries both ``ENABLE`` and ``ADAPT`` reached the lane
       with ``ADAPT`` one edge ahead of ``ENABLE``, so one sample could take
       the new freeze with the old enable, a combination that the register
       file never held. Release 2.0 had the same skew; the bench always
       writes ``ADAPT`` first.
     - minor
     - The top's crossing sends ``ADAPT`` and ``SNAP_ADDR`` one edge after
       ``ENABLE``, so that every sample sees a transfer whole.
     - the directed ``enables`` and ``disabled`` runs at both levels

The reviewers also worked these cases and found them sound: the weight store
of five entries against its write at R + 2 and its read at R + 7 (the read
is on the edge of the next write, never after it), bubbles, a channel enabled
or disabled alone, an all-disabled drain, each reset alone, clear sweeps and
BIST in mid-traffic; the forwarded word at ``k = 9`` from traffic of period
9, which needs the held copy as a second register; hazards at ``k`` of 1, 8,
9 and 10 with freeze; the exact widths of the carry-save splits; the marking
behind the lane ingress register, a change that meets only disabled samples
(P1), changes in the same cycle as a sample and the first sample after a
reset; the idle cycles around each change of ``BIST_EN``; the fail bits
complete six edges before the controller takes them; the macros' input setup
and hold with the earlier clock; and the split of the period between the
lane and the top.

Review of the split input budgets
---------------------------------

Release 3.0's first layouts left five lane inputs over the single input
budget of 3.6 ns, and the inputs registered straight at their pins were
given 4.2 ns outside, while ``in_valid`` and ``in_chan`` kept 3.6 ns
(*Port budgets across the lane boundary*, specification). One reviewer who
had no part in the change got the requirements, the plan, the changed
budget section, the lane's constraints and sign-off settings and the RTL of
the lane and of the top's drivers, and read them without running a layout.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The specification argued the split from the lane view's setup at
       its tables' last input slew (0.34 ns for ``in_dwell``). With the
       lane's mean latency of 1.78 ns that gives 3.93 ns outside, less than
       the 4.2 ns chosen.
     - minor
     - The split is argued from the lane's sign-off slack at 4.2 ns (+0.47 ns
       on the slowest registered input) and the spine's slowest input
       (3.85 ns).
     - the lane's sign-off ``slack``; ``make spine-budget``
   * - B2
     - The spine check put every input other than ``in_valid`` and
       ``in_chan`` under 4.2 ns, so an input added later with logic inside
       would have been held to the looser budget; and its summary printed
       the largest outside figure (``bist_addr[0]``, 0.35 ns margin) where
       ``in_valid`` had the least margin (0.27 ns).
     - minor
     - Both groups are listed, an input in neither fails the check, and the
       summary gives the least margin of each direction.
     - ``make spine-budget``, which fails on 56 pins when the BIST inputs
       are left out of the list
   * - B3
     - The shift constraints gave the scan inputs the variable now described
       as the budget of ``in_valid`` and ``in_chan``. ``scan_en`` reaches the
       clock gates' test enables and the scan flops' selects, so it must not
       join the 4.2 ns group.
     - minor
     - The scan inputs keep 3.6 ns, with the reason beside them.
     - the lane's sign-off ``slack`` in shift mode
   * - B4
     - No lane sign-off had yet timed the 2.05 ns inside share, and the
       README and G1 still gave the single input budget.
     - minor
     - The lane's sign-off timing ran on the new constraints, whose
       effective copy carries 4.2 ns on those inputs, and the documents
       give the split.
     - the record runs of release 3.0

The reviewer also worked these cases and found them sound: every input of
the 4.2 ns group reaches a register at its pin with no gate enable, select or
reset on the way, and the BIST pin registers' gate takes registered
enables alone; every port has exactly one input or output delay; func, shift
and bist source the same split; each share adds up to 6.25 ns; the sign-off
entries name the same ports as the constraints and only tighten the default;
every lane input is driven from a ``clk`` register of the top; the telemetry
handshake still spans one full cycle; the minimum delays and the port hold
are unchanged; and the top's own port budgets are untouched. Whether the
slew at a lane pin after a long spine wire raises the lane's inside need is
covered only by flat timing.

Review of the compact outline
-----------------------------

The compact outline of release 4.0 (*Compact outline*, specification) was
read by one reviewer who had no part in it, with the requirements, the whole
plan, the standard outline's specification, settings, run records and
layout pictures, the lane's ports and pin table, and the macro's LEF. The
reviewer recomputed the outlines, the macro stack, the pin edge, the density
of the free rows, IR drop, current density, the clock and the spine. Two
findings were taken into the plan. The ids are this review's own.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan counted about 550 nets at the spine's busiest cut. The lane
       has 157 ports from the west zone (``in_``, ``cfg_``, ``tel_``,
       ``bist_``, scan, ``rst_n``, ``test_mode``), 628 nets for four lanes
       before the top's own. A 200 um spine has about 858 Metal3 and Metal5
       tracks after the layer adjustments.
     - minor
     - About 630 nets are planned, which the spine still holds at 200 um.
     - The compact top's global route and congestion report: 592 routed
       nets cross the lanes' west edge (593 in the standard outline), and
       the route ends with one track over the adjusted capacity on one gcell
       edge and no edge short of tracks, as in the standard outline.
   * - C2
     - With a 400 um weight channel the south area under the power macro
       falls from about 190 um to about 96 um, while it holds the pins'
       registers, the power estimator, ingress, egress and control.
     - moderate
     - The channel is 320 um and the south area 134 um to the macros' halo
       (145 um in the standard outline). The east column, 220 um wide, takes
       what the two areas cannot. The registers at the lane's pins are held
       to a band along the pin edge during global placement, since the first
       compact placement pulled ingress registers up to 500 um from their
       pins and overflowed global routing in the strip west of the macros.
     - The compact lane's placement by area (cells over rows: south area
       52.3%, channel 57.0%, east column 48.7%, against 46.8%, 45.6% and
       34.0% in the standard outline), its global route (196 tracks over the
       adjusted capacity, 271 in the standard lane), its picture, and its
       worst setup paths: +0.153 ns at placement (+0.155 ns standard) and
       +0.224 ns at sign-off (+0.219 ns standard).
