Erode-XPC verification
======================

The design is verified by a bit-exact Python model, a self-checking top-level
testbench written from the specification, two directed testbenches, assertions
in the RTL and the sign-off command's function checks. The lane is tested
where it stands, as the four lanes of the top's bench, and alone at its pins
for the cases that the top cannot reach.

Reference model
---------------

``model/xpc_model.py`` implements the specification's arithmetic, the hazard
table, the telemetry and the register map. Its 48 unit tests run with
``make model-test``. The convergence test (R1) drives Gaussian samples at
128 rms per component with -20 dB of conjugate-symmetric leakage and gives an
XPD of 19.95 dB at the input and 33.46 dB at the output after 800 to 1,000
visits at ``WEIGHT_BITS = 12``, with no weight at saturation.
``model/make_vectors.py`` writes the two vector files that the bench replays:
``tests/cases/lane_vectors.txt`` (3,027 samples with a power step, a silent
interval, a return and same-address bursts at every distance from 1 to 16)
and ``tests/cases/lane_vectors_freeze.txt`` (2,698 samples in a second
configuration, step 3, leak 7 and averaging 2, then freeze with averaging 6 on
the weights it reached). Two model tests hold both files to the generator.

Testbench runs
--------------

Every run checks, through its scoreboard, that exactly one egress sample
leaves for each accepted sample of an enabled channel, in order, at the
seven-cycle latency and bit-exact against the bench's own model, that none
leaves for a disabled channel, and that the output data hold while
``out{i}_valid`` is low (R4). Around an APB write the scoreboard accepts
either configuration for a sample inside a window of 72 ``clk`` cycles, two
transfers as the interface gives them, and is exact outside it.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``full``
     - all 64 channels, Gaussian samples at about 128 rms with -20 dB leakage
       through a general complex matrix; prints ``FIGURE throughput_msps``;
       every telemetry word of every lane read under full traffic, which must
       be a value that the lane held between 12 ``clk`` cycles before the
       read started and its end, since the counters and the snapshot trail
       the transfers that change them by up to 12 cycles
   * - ``quarter``
     - 4 of 16 channels per lane, all traffic offered, enables changed in
       mid-run
   * - ``idle``
     - no channel enabled while traffic is offered; no egress, telemetry zero
   * - ``converge``
     - R1: output cross-correlation falls and XPD improves through the
       snapshot words, no weight pinned, no saturation
   * - ``powerstep``
     - R2 and C1: a +20 dB step, silence and the return, against the model;
       no saturation, the reciprocal settles
   * - ``disable``
     - R3 and C2: all channels off and on in mid-traffic, then every
       telemetry word of every lane read with every channel disabled
   * - ``clear``
     - R5: clears in mid-traffic, on two lanes in one transfer and during a
       sweep; every address restarts from the initial state
   * - ``resets``
     - R6 and C3: each reset alone in mid-traffic, a sample offered in the
       first cycle after ``rst_n`` is released and an APB write in the first
       cycle after ``presetn`` is released; a ``CLEAR`` written during a core
       reset while a transfer is in flight, which must be dropped; twelve
       reset pulses shorter than a ``clk`` period under ``test_mode`` against
       a ``CLEAR``, each giving exactly one sweep; after every core reset all
       four lanes open in the same cycle, within two sweeps of the release;
       ``presetn`` against a ``CLEAR`` and a BIST start, one ``clk`` cycle
       later in each trial, from before the setup phase to the end of the
       handshake for the ``CLEAR`` and to three cycles past edge C for the
       BIST start (*Erode-XPC interface*, *APB reset against a command*),
       then in both wait states of a release and with a master that holds
       its transfer through the reset; every trial starts at the same phase
       of ``clk`` and ``pclk`` and must give the outcome of that section in
       the sweeps and ``in_ready`` of every lane, in ``STATUS`` and
       ``BIST_FAIL`` read from the fourth ``pclk`` edge after the release,
       and in the lane registers; a read data bit held in one macro keeps
       ``BIST_FAIL`` non-zero, so that its reload after each release shows
   * - ``hazard``
     - same-address samples at distances 1, 8, 9, 10 and 16 on all lanes, two
       with freeze; both vector files of the model on all four lanes
   * - ``apb``
     - reset values, every read-write register, read-only writes, 36 bad and
       unaligned addresses (``0x28`` and ``0x2C`` of every lane among them,
       where telemetry words 6 and 7 would be), ``pready``, writes while a
       transfer is pending
   * - ``bist``
     - with ``test_mode`` high, like samples at two addresses that hold
       different words must give the same egress and snapshot words, since
       no macro is read; four BISTs with ``test_mode`` high (every fail bit
       set, since the wrapper keeps the macros idle), each started at the
       same phase of ``clk`` and ``pclk``, with ``STATUS`` and ``BIST_FAIL``
       read in turn and each trial one ``pclk`` cycle later than the one
       before: ``BIST_FAIL`` is cleared when the BIST starts and holds the new
       bits no later than one ``pclk`` cycle after ``STATUS`` first shows
       done; then BIST in mid-traffic (every fail bit clear), the sweep after
       it and traffic afterwards
   * - ``faults``
     - four BISTs, each with one fault in one macro's model: a read data bit
       held on port A of ``w_hv`` in lane 0, a stuck cell of the power macro
       in lane 1, a read data bit held on port B of ``w_vh`` in lane 2 and a
       stuck cell of ``w_hv`` in lane 3; ``BIST_FAIL`` must hold exactly the
       fail bit of that macro and port, or both ports of the macro for a
       cell, and all others clear; traffic before and after, with the
       telemetry of every lane

The vector files come from ``model/make_vectors.py``. The first,
``tests/cases/lane_vectors.txt``, holds one configuration. The second,
``tests/cases/lane_vectors_freeze.txt``, holds 2,698 samples in two blocks,
each after its own configuration line: step 3, leakage 7 and averaging 2,
then freeze with averaging 6 on the weights the first block reached, both
with same-address returns at every distance from 1 to 12 and 16. Each file
starts from a cleared state, and the bench lets every write-back land before
it changes the configuration between blocks.

The ``faults`` run needs ``tb/xpc_sram_fault.sv`` as the model of the SRAM
macro, given as the macro's ``model`` in each level's sign-off
configuration. It wraps the kit's behavioural model and adds hooks through
which the bench holds one read data bit of one port, or one cell, at a
value. With the kit's model alone the run fails, since it finds no hooks.

The twelve runs take about 4 s of simulation together, 1.1 s of it in
``resets``; building the bench takes most of the bench check's time. Both
resets fall 0.5 ns after time 0, so that every asynchronous clear acts from
whatever state a gate-level run starts in.

Directed benches
----------------

The top's bench is locked, so the cases that it leaves open are tested by two
benches of their own: ``tb/xpc_directed_lane_tb.sv`` drives one lane at its
pins, and ``tb/xpc_directed_top_tb.sv`` drives the top through its ports and
the register file. Both import the model of the top's bench
(``tb/xpc_tb_model.sv``) and check every egress sample against it, bit-exact
and at the latency of the level (five edges at the lane, seven at the top).
They also check that no sample of a disabled channel leaves and that the
egress data hold while ``out_valid`` is low. A configuration change is exact
for the samples taken after it has settled, which is four edges at the
lane's pins and the configuration window of the top's bench at the top (81
cycles at 6.25 ns). The benches take no sample of an enabled channel before
then.

.. list-table:: Lane runs
   :header-rows: 1

   * - Run
     - Checks
   * - ``enables``
     - each channel's enable raised and lowered alone with every other
       channel off, then lowered and raised alone with every other channel
       on; all 16 channels offered after each of the 64 changes
   * - ``disabled``
     - channels 0 to 7 enabled; step, leakage, averaging and freeze changed
       twice, each time while only samples of channels 8 to 15 are taken,
       from three edges before the change to eight after it; the enabled
       samples after it must follow the new values at egress and in the
       snapshot (design review, P1)
   * - ``late``
     - a sample at ``cfg_snap_addr`` taken on the third edge after
       ``in_ready`` falls for a clear; its egress sample leaves, and after
       the sweep every telemetry word reads zero
   * - ``egress``
     - a core reset after traffic; the egress data are zero from the reset
       until the next sample
   * - ``collar``
     - with ``test_mode`` high, the lane in BIST and every collar holding a
       port A read, a core reset pulse shorter than a ``clk`` period; the
       BIST that follows with no operation must leave ``bist_fail`` zero
   * - ``early``
     - port A reads of ones presented at the BIST pins while the lane runs
       traffic and again while it stops for BIST, withdrawn in the cycle after
       ``bist_idle`` rises; ``bist_fail`` must stay zero for twelve cycles
       into the BIST state. The pins are quiet on the edge that clears the
       fail bits, which the specification lets through the pin gate
   * - ``sticky``
     - port A and port B reads of ones after the sweep set all six fail bits,
       which must hold through the sweep after BIST and in mission mode, and
       read zero from the second edge after ``bist_req`` rises again through
       the stop and the first cycles of the next BIST

.. list-table:: Top runs
   :header-rows: 1

   * - Run
     - Checks
   * - ``release``
     - ``RELEASE`` reads ``0x030000A0`` and refuses a write that would change
       it, ``ID`` still reads ``0x58504302``, and ``0x010``, ``0x014``,
       ``0x01C``, ``0x020``, ``0x058`` and the unaligned ``0x019`` to ``0x01B``
       are refused for reads and writes
   * - ``enables``
     - ``ENABLE`` of every lane changed in one channel alone, as in the
       lane's run, with a different channel in each lane
   * - ``disabled``
     - ``ADAPT`` of every lane written twice while only disabled channels
       stream, for the whole configuration window; enabled traffic after it
       and every telemetry word of every lane
   * - ``prdata``
     - in every ``pclk`` cycle of a window of idle cycles, reads, writes,
       back-to-back accesses, refused accesses and a telemetry read with its
       wait, ``apb_prdata`` changes only at the edge that raises
       ``apb_pready``, loads zero for a write or a refused access, and holds
       the last response's word in between (*Register file*, interface); zero
       before the first access in a run of its own
   * - ``bist-reset``
     - with traffic on every channel of every lane, ``rst_n`` alone asserted
       and released 20 to 60 cycles later, and a ``CTRL`` write of 1 on the
       first ``pclk`` edge after the assertion, six ``pclk`` cycles after it,
       or in each of the 16 ``pclk`` cycles after the release (18 trials):
       the write completes without ``apb_pslverr``, ``STATUS`` shows BIST
       running or the core reset until done is read within 9,000 cycles of
       the release, ``BIST_FAIL`` reads zero, each lane stops once for a March
       (``in_ready`` low for at least 4,000 cycles), and no BIST follows
       (*Meeting requests*, interface)
   * - ``command-twice``
     - with traffic on every channel of every lane, a write of lane 2's
       ``ENABLE`` that starts a transfer, then two writes of one command, the
       second 0, 1, 2, 3 or 6 idle ``pclk`` cycles after the first: two
       ``CTRL`` writes of 1 give exactly one BIST, with ``STATUS`` (read every
       three ``pclk`` cycles) showing BIST running until it shows done and
       each lane stopping once for a March; two ``CLEAR`` writes of one lane
       (lanes 1, 2, 3, 0 and 3) sweep that lane, once with up to three idle
       cycles and twice with six (``in_ready`` low for under or over 400
       cycles), before ``STATUS`` shows it idle, and no other lane. Also four
       trials of a ``CTRL`` write two ``pclk`` cycles after ``rst_n`` alone
       falls, ``STATUS`` read back to back from the release until bit 6 reads
       clear, and a second write 0 to 3 idle cycles later: one BIST, checked
       as in ``bist-reset`` (*Crossings* and *Meeting requests*, interface)

``make directed`` runs both benches through the simulator at the core clock's
period, the top's in about 15 seconds. ``make directed-bad`` runs them on twelve copies of
the RTL, each with one file edited by a sed file under ``tests/cases``, and
passes only if each copy fails its named check.

.. list-table:: Bad cases of the directed benches
   :header-rows: 1

   * - Case
     - Edit
     - Run that fails
   * - ``xpc_lane_request_bad.sed``, at the lane and at the top
     - bit 9 of the channel enable registers at the pins held at 1
     - ``enables`` of both benches: channel 9 stays enabled when it is
       lowered alone
   * - ``xpc_lane_config_mark_bad.sed``
     - the configuration register of R loads for every offered sample whose
       configuration differs, while only enabled samples are marked, as P1
       found in the plan
     - ``disabled``: the enabled samples keep the old step and freeze
   * - ``xpc_lane_drain_bad.sed``
     - the ingress valid left out of ``pipeline_empty``
     - ``late``: ``TEL_SNAP_POWER`` reads ``0x7F800000`` after the sweep
   * - ``xpc_lane_egress_gate_bad.sed``
     - the reset term inverted in the egress gate's enable
     - ``egress``: the data show the cross-weight outputs after the reset
   * - ``xpc_lane_collar_reset_bad.sed``
     - the collar's ``a_read`` without reset
     - ``collar``: ``bist_fail`` reads ``0b010101``
   * - ``xpc_regfile_release_bad.sed``
     - the grade written as 140 MHz
     - ``release``: ``RELEASE`` reads ``0x0300008C``
   * - ``xpc_regfile_prdata_bad.sed``
     - the read data register loaded on every ``pclk`` edge, outside a
       response with the word that ``apb_paddr`` decodes to
     - ``prdata``: ``apb_prdata`` changes in idle cycles, setup phases and a
       telemetry wait, and shows the written ``SNAP`` after a write
   * - ``xpc_lane_bist_pin_gate_bad.sed``
     - the enable of the BIST pin gate tied high
     - ``early``: ``bist_fail`` reads ``0b010101``
   * - ``xpc_lane_fail_clear_bad.sed``
     - bit 4 of the value loaded into ``bist_fail`` at the start of a BIST
       set
     - ``sticky``: ``bist_fail`` reads ``0b010000`` after ``bist_req`` rises
   * - ``xpc_regfile_bist_hold_bad.sed``
     - the register file holds no BIST start out of its first transfer after
       a core reset
     - ``bist-reset``: no BIST done in the 15 trials that write up to 12
       ``pclk`` cycles after the release
   * - ``xpc_regfile_command_twice_bad.sed``
     - every write of a command flips its toggle, also while the same command
       waits for a transfer that has not been loaded
     - ``command-twice``: no BIST done and no sweep in the trials with up to
       three idle cycles, and no BIST done in the four trials after a core
       reset

Each level's sign-off configuration names its directed bench as an extra
bench (``[[extra_bench]]``), the lane's seven runs and the top's six, so
that its coverage and mutant checks count them. The sign-off's bench check
runs only the design's bench, whose twelve runs are the most that it takes,
and a release run (``--release``) leaves extra benches out. At a release the
mutants in the table of killed survivors below, and any drawn in
``RELEASE``, therefore count as survivors again.

Assertions
----------

The lane asserts that every write lands exactly nine edges after its read.
The SRAM wrapper asserts that no access is issued in the cycle before or after
a change of ``BIST_EN`` and that the enables are low under ``test_mode`` (R7).
The top asserts that the transfer registers hold while a request is pending,
that ``cfg_stale`` follows an APB reset, that the BIST controller keeps the
idle cycles, and the APB handshake rules.

Function checks
---------------

``make lane-function`` and ``make top-function`` run
``signoff run --only lock,design,bench,coverage,mutants`` at each level at
the design's period of 6.25 ns, and CI runs both. The locked copies of
``tb/xpc_tb.sv`` and ``tb/xpc_counter_tb.sv`` carry the two fixes of
*Bench trial schedule at 6.25 ns* (runs), and the lock passes. The ``resets``
run now starts each CLEAR trial at the first common period of ``clk`` and
``pclk`` after the previous trial; the earlier schedule put trial n at n
common periods after the first, 0.1 us apart at 6.25 ns, shorter than a trial,
and failed on any design. ``make bench-schedule-bad`` keeps that schedule as
a bad case that must fail with ``bench: trial due at``.

The figures below come from the whole sign-off runs of release 3.0 on the
layouts of commit ``681688b`` (``signoff run --record``), on the RTL with the
power measures, with each level's sign-off configuration taking
``tb/xpc_sram_fault.sv`` as the SRAM macro's model and the directed runs as
extra benches. Gate-level simulation of all twelve runs, ``resets`` included,
passed at both levels on the synthesized and the final netlists, from three
random start states and all ones.

.. list-table:: Release 3.0 at 6.25 ns
   :header-rows: 1

   * - Level
     - Bench
     - Coverage, lines and branches
     - Mutants caught, all
     - Mutants caught, control
     - Design's bench alone, all and control
   * - lane
     - 12 runs pass
     - 98.5%, 96.4%
     - 30 of 30 (1 proved equivalent, 2 set aside)
     - 19 of 20
     - 96.7%, 75.0%
   * - top
     - 12 runs pass
     - 98.9%, 97.3%
     - 26 of 30 (3 set aside)
     - 19 of 20 (1 set aside)
     - 86.7%, 95.0%

Release 2.0's figures at 7.14 ns were lane 98.4% and 96.1%, 29 of 30 and 17
of 20, and top 98.8% and 97.0%, 26 of 30 and 19 of 20.

At the lane, the directed ``early`` run catches the BIST pin gate's enable
stuck at 1 (mutant 94), which every other run left alive, and the lane's
last control survivor is ``bist_request`` without reset (109). The directed
runs also catch the three control mutants of the earlier survivors that the
draw picks again (``late`` the egress gate's reset term and
``pipeline_empty``, ``collar`` the read flag without reset). The top's
survivors are the collar's background in lane 3 (0), bit 4 of the fail-bit
clear value in lane 3 (11), the start condition of ``element`` (14),
``read_weight`` in lane 0 (25) and, in the control draw, ``bist_en_q``
without reset in lane 1 (100). No top port shows any of them, for the
reasons in the next section, so no top run was added.

Of the survivors of earlier draws, the read turned into a write-through in a
collar (``a_write``) is caught by the ``faults`` run, the inverted BIST done
edge (``done_last``) by the ``bist`` run, and the command taken in the cycle
of an APB reset (``apb_reset_seen``) by the ``resets`` run, at the fall of
``presetn`` in the ``clk`` cycle before C. The missing reset of ``cfg_avg`` in
the crossing survived the draw of the base of release 1.1 and is not drawn in
release 1.1's.

Survivors and known weaknesses
------------------------------

The surviving mutants of the draw at each level are listed below. None
changes a port, a register or a telemetry word that the benches of its level
can reach, for the reasons given.

.. list-table::
   :header-rows: 1

   * - Place
     - Mutant
     - Why no port, register or telemetry word shows it
   * - ``xpc_lane_update.sv``, saturation flag of ``b_re`` (lane)
     - a high clip of ``b_re`` no longer raises the saturation flag; the
       clipped value is still written
     - The real parts of both cross weights take the same step and the same
       leakage, and every sweep clears both, so ``b_re`` equals ``a_re`` at
       every address after every write-back. Whenever ``b_re`` clips high,
       ``a_re`` clips high in the same update and raises the flag.
   * - ``xpc_lane_bist.sv``, background
     - background inverted on one collar
     - It is inverted alike on write and compare, and March C- runs both
       backgrounds, so a stuck or transition fault fails the same macro and
       port either way. The sweep after every BIST rewrites each word the
       March wrote.
   * - ``xpc_lane_sequencer.sv``, ``read_weight``
     - reads issued without a valid sample
     - The extra reads go to the held ingress address, and their data is
       captured only with a sample's stage valid; power only. They break the
       datasheet rule on accesses next to a change of ``BIST_EN``, which the
       SRAM wrapper's assertion reports in the lane's ``sticky`` run on a
       copy of the RTL with this change, but the mutant runs leave assertions
       out and the kit's model ignores the rule.
   * - ``xpc_lane.sv``, clear value of ``bist_fail`` (top, lane 3)
     - bit 4 of the value loaded at the start of a BIST set
     - The lane's ``bist_fail[4]`` reads 1 from the start of a BIST until the
       first edge of its BIST state, after which the register follows the
       collars again. The top's controller takes the fail bits only as it
       lowers ``bist_req`` at the end of the March, so no top port or
       register shows it. The lane's ``sticky`` run catches the same change
       at the lane's pins (``xpc_lane_fail_clear_bad.sed``), but a mutant
       drawn inside the top's lanes is judged by the top's benches alone.
   * - ``xpc_lane.sv``, ``bist_request`` (lane, control)
     - the BIST request register at the pins without reset
     - The register takes ``bist_req`` on every edge of the ungated clock,
       in reset too. At the top the controller is reset from the same
       ``rst_n`` through a synchronizer of its own, so ``bist_req`` is low
       through every core reset and the register reads low at the release
       either way. At the lane alone, a request held through a
       core reset is seen one edge earlier after the release. The lane still
       stops, drains and raises ``bist_idle`` on the same edge, and the fail
       bits are already zero from the reset. What moves is the edge on which
       the fail-bit clear opens the pin gate, one edge before the unmutated
       lane's, and both lie before ``bist_idle`` rises, where the interface
       starts no operation. A test would have to present an operation on
       exactly the one edge between them, which is fixed by the register
       inside rather than by a port, so the mutant is not killed.
   * - ``xpc_bist.sv``, ``element`` (top)
     - the start condition inverted in the logic of ``element``, so that
       ``element`` is cleared while the controller waits and not when a
       March starts
     - ``element`` is already zero whenever the controller waits: reset
       clears it, and every March ends by wrapping it to zero at the last
       element of port B. Clearing it again at the start, or on every idle
       edge instead, leaves it zero either way.
   * - ``xpc_crossing.sv``, ``cfg_avg`` (top, base's draw)
     - the copied averaging shifts without reset
     - Every core reset clears the copied enables, and a lane reads the
       shifts into its ingress register only with a sample of an enabled
       channel. The first capture after the reset loads the enables and the
       shifts together, so no sample meets the shifts from before the reset.
   * - ``xpc_sram.sv``, ``bist_en_q``
     - the BIST enable register without reset
     - The register takes ``bist_en`` on every edge and the root gate is open
       in reset, so ``BIST_EN`` stays high for at most the first edge of a
       core reset, while the collar's enables are already reset and no
       access is made either way. Under ``test_mode`` the wrapper holds
       ``BIST_EN`` low.
   * - ``xpc_lane.sv``, BIST enable of a macro (release 2.0's draw)
     - the top's ``bist_en`` stuck at 1 where the lane passes it to a
       macro only in its BIST state
     - The lane's BIST state then raises the macro's ``BIST_EN`` a few
       cycles before the top does, while the collar makes no access, and the
       March and its compare run as before. Outside the BIST state the term
       is still low, so mission mode is unchanged.
   * - ``xpc_lane_sequencer.sv``, root gate enable
     - stage valids stuck at 1
     - The root gate stays open while the lane is idle. Every register
       behind it holds by its own enable or reloads its value, so only
       power changes.

The survivors below are killed by the directed benches, each shown by its bad
case above. They stay survivors of the top's bench alone.

.. list-table::
   :header-rows: 1

   * - Place
     - Mutant
     - Run that kills it, and what the ports show
   * - ``xpc_lane.sv``, gate of the request registers (top's draw of
       release 2.0)
     - one bit of ``cfg_enable`` inverted in the comparison that opens the
       gate
     - ``enables`` at the lane and at the top. A change of that channel's
       enable alone leaves the gate shut, so the channel keeps its old
       enable and its samples leave, or are dropped, against the model. The
       runs change each of the 16 bits alone, so every bit's mutant is
       caught, wherever the registers sit.
   * - ``xpc_lane_sequencer.sv``, ``pipeline_empty`` (lane)
     - the ingress valid left out of the drain condition
     - ``late`` at the lane. The top's ingress register empties before the
       lane drains, so only the lane alone, which takes samples for three
       cycles after lowering ``in_ready``, can hold a sample at ingress when
       the drain condition is first evaluated. The sweep then starts at
       once, and the sample's write-back, nine edges later, takes the sweep's
       word into the snapshot (``TEL_SNAP_POWER`` ``0x7F800000`` after the
       sweep, where zero is due).
   * - ``xpc_lane_sequencer.sv``, egress gate enable (lane)
     - reset term inverted in the gate enable
     - ``egress`` at the lane. The egress register loads the held
       cross-weight outputs on every edge out of reset, so the lane's data
       ports show them after a core reset while ``out_valid`` is low. The
       top's egress register loads the lane's data only with ``out_valid``,
       so no top port shows it.
   * - ``xpc_lane_bist.sv``, ``a_read`` of a collar (release 2.0's draw)
     - the collar's read flag without reset
     - ``collar`` at the lane. In mission mode the reset synchronizer holds
       the lane's reset for two edges, on which the open gate loads the flag
       low, as argued before. Under ``test_mode`` the reset comes straight
       from the pin, and a pulse between two edges leaves the flag set. The
       next BIST start opens the collar's gate, the stale flag starts a
       compare with no read, and ``bist_fail`` rises with no operation.
   * - ``xpc_lane.sv``, BIST pin gate (lane, control)
     - the gate's enable stuck at 1
     - ``early`` at the lane. The registers at the BIST pins then take the
       pins on every edge, so an operation present on the edge at which
       ``bist_idle`` rises reaches the collars in the first cycle of the
       BIST state. The read compares the macro's idle output with a
       background of ones, and ``bist_fail`` reads ``0b010101``. The top's
       controller presents operations only after every lane is idle, so no
       top port shows it.

Other known weaknesses: the sign-off's bench reaches no counter near all
ones, so a mutant of the counters' hold survives there and only the counter
bench below catches it. Telemetry words 6 and 7 of
the lane cannot be selected from the top, since the register file refuses
offsets ``0x28`` and ``0x2C``, and only that refusal is tested. The interface
gives no value of ``apb_prdata`` outside a read's completing cycle, so none
is checked. The XPD check is statistical (lowest seen 9.3 dB against a bar of
6 dB). The injected faults are read data bits and stuck cells, one macro at a
time, in four of the twelve macros. The trials of ``presetn`` against a
command run without traffic, so the register values that the lanes take from
a word copied in the ``clk`` cycle before C are not checked at egress. A fall
of ``presetn`` close enough to C for a synchronizer to resolve either way
cannot be simulated at the RTL.

Telemetry counters near all ones
--------------------------------

``TEL_HAZARDS`` and ``TEL_SATURATIONS`` hold at 0xFFFFFFFF and ``TEL_ACCEPTED``
wraps at 2**32. Reaching all ones with samples alone would take 2**32 of them
and no port can preset a counter, so ``make counter-hold`` runs a bench of its
own, ``tb/xpc_counter_tb.sv``, that deposits a value into the three counter
registers of every lane a few events below all ones. The deposit is the bench's
one white-box step. Each register is forced and released within one low phase
of ``clk``, where no edge of its gated clock falls, and the deposit is read back
over APB. Every later event comes through the ports. Bursts of one address on
consecutive cycles drop write-backs, and with step 0, no leakage, averaging
shift 15 and freeze every write-back that is not dropped saturates, so the
expected counts follow from the transfers alone.

.. list-table:: Counter bench
   :header-rows: 1

   * - Counter
     - Checked over APB
   * - ``TEL_HAZARDS``
     - reaches 0xFFFFFFFF and reads it again after 16 and 32 further hazards
   * - ``TEL_SATURATIONS``
     - reaches 0xFFFFFFFF and reads it again after 32 and 18 further
       saturations
   * - ``TEL_ACCEPTED``
     - reads 0xFFFFFFFF, 0x00000000 and 0x00000001 on single samples, then
       counts on
   * - all three
     - zero after a ``CLEAR``, then counting again

The bench also reads ``ID`` as 0x58504302. ``make counter-hold-bad`` runs it on
a copy of the RTL whose hazard and saturation counters wrap, and passes only if
the bench fails there at the held steps while ``ID`` and the accepted counter
pass. ``make counter-hold-netlist`` runs the same bench on the final netlists of
the top and the lanes. The kit's flop models keep their state in a primitive
that force and release cannot set, so at gate level each counter flop instead
takes its bit through its D pin on one edge of its own clock gate, held open
for that edge. The gate-level run therefore checks the hold, the wrap, the
telemetry path and ``ID`` of the netlists, but it loads the deposit through the
flops' data path and not into their state. Release 1.1 ran it on the
netlists of its base layouts, which had to fail on ``ID`` and on the wrap.
Release 2.0 is a new base with the hold already in it, so the gate-level run
has no bad case of its own and the RTL bad case stands for both. The
sign-off command runs neither bench, and the bench runs in the simulator only,
not in Verilator.

Own checks of the netlists and the layout
-----------------------------------------

The checks below cover what the sign-off command does not measure. Each
refuses a bad case under ``tests/cases`` (its ``-bad`` target), and ``make
signoff`` runs them on the final netlists.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
   * - ``lane-scan``, ``top-scan``
     - scan shift simulation through every chain at the shift period, with
       ``test_mode`` and ``scan_en`` high; every bit leaves intact, every scan
       flop is on a chain, and no chain ends on a synchronizer's first stage
   * - ``lane-xprop``, ``top-xprop``
     - four-state simulation from all-X through the resets in mission mode;
       no control output is unknown after the release
   * - ``lane-gating``, ``top-gating``
     - share of flops behind a clock gate, at least 90%
   * - ``flat-timing``
     - the routed top with each lane's own final netlist, from the sign-off
       runs of both levels, every mode at the three corners (see Flat timing
       below)
   * - ``clock-insertion``
     - from the same timing at the slow corner in ``func``, the ``clk``
       arrival at every register and SRAM clock pin, lanes included: at most
       5.1 ns, spread at most 0.7 ns, with the split at each lane's clock pin
   * - ``power-ratio``
     - gate-level runs ``full``, ``quarter`` and ``idle`` on the final
       netlists of the top and the lanes give each net's activity; power at
       the typical corner from the extracted parasitics: idle standard-cell
       power at most 15% of full load's, quarter-load power with the SRAMs at
       most 40% of full load's, with at least 95% of the pins annotated
   * - ``lane-utilization``, ``top-utilization``
     - utilization at placement within three points of the plan (cells and
       macros over the core at the lane, lanes counted at the top), and the
       final figure reported
   * - ``bist-netlist``
     - memory BIST over APB in a gate-level run of the final netlists of the
       top and the lanes (see Memory BIST below)
   * - ``lane-views-compare``, ``top-views-compare``
     - each corner's Liberty model against the routed level: every port's
       setup, hold and clock-to-output arc within 20 ps under the parent's 5%
       derates, and the earliest and latest clock arrival at a register,
       without derates, within 0.1 ns (integration notes, *Views*)
   * - ``lane-clock-activity``
     - the power measures that the bench cannot see, on the final lane's
       full, quarter and idle runs: clock edges per cycle of each gated
       register group within its bound (``constraints/xpc_lane_clock_activity.txt``,
       one rule a line with its reason), each macro's reads no more than
       the accepted samples, and the root gate still at idle. Its bad case
       edits copies of the three runs (a counter's gate held open, the macro
       read enables inverted, the root gate toggling at idle). The resolved
       products have no rule of their own, since they change no gate; the
       sign-off's record check holds the lane's power within 2% of its
       recorded 43.217 mW, and undoing them adds about 2.5 mW

The flat timing and power checks leave out crosstalk and glitch power. The
parasitics are one nominal extraction with the
capacitance scaled for each corner. The power tool attaches no parasitics to
a net that crosses from the top into a lane, so such a net is taken as the
lumped capacitance of both sides and its resistance is left out. Nets that
stay unknown for a whole run count as quiet. The fast SRAM view is the one at
-55 C.

Power before routing
~~~~~~~~~~~~~~~~~~~~

``make lane-stage-power STAGE=3_place`` and ``STAGE=4_cts`` judge the lane's
power at placement and after the clock tree, before it is routed. The netlist
is written from the stage's database in ``build/xpc_lane`` and runs in the
bench's ``full`` test exactly as in ``power-ratio``, as ``u_lane0`` with the
top's RTL around it. The power tool reads the DEF saved beside the database,
estimates the wires from placement with the flow's wire values and takes the
typical corner. The clock is propagated from ``4_cts`` on. At ``3_place`` it
stays ideal, so the tree's buffers and wires are missing from the figure. The
simulation has no delays, so the activity does not depend on the clock. The
run writes ``full.json`` and a one-line ``summary.txt`` into
``build/checks/stage_power/xpc_lane/STAGE`` and fails when a file is missing
or fewer than 95% of the pins are annotated. ``make lane-stage-power-bad``
must see it refuse the foreign activity case and a missing database.
``lane_STAGE_DIR`` points the run at another build's stages, such as the base
layout's in ``build/base/build/xpc_lane``.

On release 1.1 the two stages compare with the final run's ``full.json`` as
follows (mW, typical corner). The sign-off command's figure of the final lane
is 50.63 mW.

.. list-table::
   :header-rows: 1

   * - Group
     - ``3_place``, ideal clock
     - ``4_cts``, propagated clock
     - Final, extracted
   * - Sequential
     - 16.273
     - 16.061
     - 15.930
   * - Combinational
     - 10.493
     - 10.657
     - 10.994
   * - Clock
     - 1.225
     - 7.213
     - 6.993
   * - Macro
     - 17.892
     - 17.892
     - 17.892
   * - Total
     - 45.882
     - 51.822
     - 51.809

The placed stage is 11.4% low, almost all of it the missing clock tree
(5.77 mW). After the tree the total is within 0.1% of the final run, because
the estimated wires give 0.34 mW less combinational power and 0.22 mW more
clock power than the extracted ones. The base layout's stages give the same
figures.

Flat timing
~~~~~~~~~~~

``make flat-timing`` links the top's final netlist to the lane's for all four
instances and times the design flat. Netlists and parasitics are those that
each level's sign-off run wrote: ``xpc_top/layout/final.v`` and
``xpc_lane/layout/final.v``, with ``parasitics/CORNER.spef`` of each level,
the lane's file read once for each instance. The sign-off folder is
``SIGNOFF_DIR`` (``build/signoff`` by default) and the constraints folder is
``FLAT_SDC_DIR`` (``constraints`` by default), so that an earlier sign-off
run can be timed with the constraints of its own commit.

The sign-off run extracts each level once with the kit's extraction rules and
writes the three corners' files from that extraction. They differ only in
the capacitance unit, which is 1.12 pF at the slow corner (maximum RC), 1 pF
at the typical corner and 0.88 pF at the fast corner (minimum RC).
Resistance is the same in all three.

Each mode (``func``, ``shift`` and ``bist``) is timed at each corner in a
session of its own, with only that corner's cell and SRAM views loaded. A
session fails on any of the following:

- a missing netlist, view, constraint or parasitics file
- a parasitics file of another level than the instance it is read for, or
  with a capacitance unit other than the rest of the session's
- a loaded net without parasitics
- an unconstrained endpoint
- negative setup or hold slack

The log and the report of each session (``MODE_CORNER.log`` and ``.rpt`` in
``build/checks/flat_timing``) give the worst and total negative slack of
setup and of hold, the five worst paths of each to distinct endpoints, and
the worst path through a lane's pins. The last line is PASS or FAIL for the
mode and corner. Each path is a line that gives its slack in ns, its
startpoint and its endpoint, then these fields in order:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - check
     - setup, hold, recovery or removal, marked ``(bound)`` under a
       maximum or minimum delay and ``(output budget)`` at an output
   * - group
     - the path group (a clock, ``asynchronous`` or ``path delay``)
   * - level
     - ``top``, the lane instance, or where the path leaves and enters
   * - start
     - the startpoint's cell and the arrival there, which holds the launch
       clock and the clock-to-output delay, or the input budget
   * - cells
     - cells between startpoint and endpoint, with their delay and the
       wires'
   * - largest
     - the largest single step on the path, a cell or a wire
   * - capture clock
     - the capture clock's arrival at the endpoint

``make flat-timing-bad`` runs three bad cases in ``func`` at the slow
corner, and each is refused. In the first
(``tests/cases/xpc_top_lane_parasitics_bad.txt``), one lane is given the fast
corner's file, another the top's, and the fourth none. The second names a
lane parasitics file that does not exist. The third is a copy of the lane's
netlist with its clock tree built of the smallest buffer
(``tests/cases/xpc_lane_clock_bad.sed``).

Results
^^^^^^^

These figures come from ``make flat-timing`` on the layouts of commit
``d1c5e2a`` and their whole sign-off runs (run ``closure``). Slack is in ns.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typical
     - Setup, fast
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - ``func``
     - 0.176
     - 2.017
     - 2.526
     - 0.209
     - 0.118
     - 0.047
   * - ``shift``
     - 4.898
     - 6.778
     - 7.850
     - 0.288
     - 0.143
     - 0.062
   * - ``bist``
     - 0.176
     - 2.017
     - 2.526
     - 0.209
     - 0.118
     - 0.047

Every session passed. The worst setup path at the slow corner in ``func``
and ``bist`` is the same in all four lanes, from ``u_update.u_re.carry[2]``
through 40 cells to ``u_update.step_re[1]``. At the typical and fast corners
the top's output budgets at the egress ports bind instead. The worst hold
paths run from an SRAM collar register into the macro's BIST pins behind
delay cells, except in ``shift``, where they are the lanes' scan links
between adjacent flops. Alone, the lane signed off at 0.286 ns setup and
0.055 ns hold, so the flat figures are 0.110 ns and 0.008 ns lower. Across a
lane's pins the worst setup path is the bound on ``rst_n`` into the lanes'
reset synchronizers (3.047 ns at slow in ``func``), and the worst hold path
runs from the crossing's configuration register into a lane's sequencer
(0.302 ns at fast).

Memory BIST
~~~~~~~~~~~

``make bist-netlist`` simulates the top's final netlist with the lanes' final
netlist and the kit's SRAM models in four states from all-X, with
``test_mode`` and ``scan_en`` low and the ingress idle. Both resets are
asserted for 20 ``pclk`` cycles and released between clock edges. Once
``STATUS`` shows no lane busy and no transfer pending, BIST is started by a
write of 1 to ``CTRL``, and ``STATUS`` is read until done is set and running
is clear. The check passes only if all of the following hold:

- ``ID`` reads 0x58504302, so the register file answers
- done is set and running is clear
- every bit of ``BIST_FAIL`` is clear (one line for each macro)
- the pins of every lane see 1,280 writes and 1,280 reads on each port while
  ``bist_en`` is high, and no unknown value
- ``bist_req`` at the lanes' pins rises once and stays high for at most 5,200
  ``clk`` cycles, which is the run from start to done in the core
- every lane opens again after its sweep (``in{i}_ready`` high and ``STATUS``
  0x20)

The limit is the specification's (*Erode-XPC specification*, *Memory
BIST*). The March alone takes 5,120 cycles. ``make bist-netlist-bad`` holds bit 9 of the port A read data of
lane 2's ``w_vh`` macro at 0 and passes only if the check then fails with
that macro's port A bit set, ``BIST_FAIL`` at 0x004000, and the run otherwise
complete.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - run from start to done in the core
     - 5,139 ``clk`` cycles
   * - done read in ``STATUS`` after the ``CTRL`` write
     - 5,159 ``clk`` cycles
   * - ``BIST_FAIL``
     - 0x000000
   * - wall time of the check
     - 2.2 s

These came from ``make bist-netlist`` with ``TOP_NETLIST`` and
``LANE_NETLIST`` on the final netlists of the layouts of commit ``d1c5e2a``,
which gave the same figures as the netlists of ``8670f53`` before them.
