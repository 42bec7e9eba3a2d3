Erode-XPC verification
======================

The design is verified by a bit-exact Python model, a self-checking top-level
testbench written from the specification, assertions in the RTL and the
sign-off command's function checks. The lane is tested where it stands, as
the four lanes of the top's bench.

Reference model
---------------

``model/xpc_model.py`` implements the specification's arithmetic, the hazard
table, the telemetry and the register map. Its 40 unit tests run with
``make model-test``. The convergence test (R1) drives Gaussian samples at
128 rms per component with -20 dB of conjugate-symmetric leakage and gives an
XPD of 19.95 dB at the input and 33.46 dB at the output after 800 to 1,000
visits at ``WEIGHT_BITS = 12``, with no weight at saturation.
``model/make_vectors.py`` writes ``tests/cases/lane_vectors.txt`` (3,027
samples with a power step, a silent interval, a return and same-address
bursts at every distance from 1 to 16), which the bench replays.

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
       through a general complex matrix; prints ``FIGURE throughput_msps``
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
       cycle after ``presetn`` is released
   * - ``hazard``
     - same-address samples at distances 1, 8, 9, 10 and 16 on all lanes, two
       with freeze; the model's vector file on all four lanes
   * - ``apb``
     - reset values, every read-write register, read-only writes, 31 bad and
       unaligned addresses, ``pready``, writes while a transfer is pending
   * - ``bist``
     - BIST with ``test_mode`` high (every fail bit set, since the wrapper
       keeps the macros idle), then in mid-traffic (every fail bit clear),
       the sweep after it and traffic afterwards

The eleven runs take about 2 s of simulation together; building the bench
takes most of the bench check's time.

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
``signoff run --only lock,design,bench,mutants`` at each level; coverage was
run with them on the RTL of commit ``6cf1fa1`` and the configurations of ``be79fb7``.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Coverage
     - Mutants caught, all
     - Mutants caught, control
   * - lane
     - 11 runs pass
     - passes
     - at least 26 of 30 (1 survivor)
     - at least 14 of 20 (4 survivors)
   * - top
     - 11 runs pass
     - passes
     - at least 26 of 30 (4 survivors)
     - at least 14 of 20 (5 survivors)

Survivors and known weaknesses
------------------------------

The surviving mutants below still want a better test. Most change only power
or the inside of a macro that the ideal SRAM model hides.

.. list-table::
   :header-rows: 1

   * - Place
     - Mutant
     - Why the bench does not see it
   * - ``xpc_lane_update.sv``, clip of ``b_re``
     - the high clip of one weight component lost
     - no run drives that component into positive saturation
   * - ``xpc_lane_sequencer.sv``, ``pipeline_empty``
     - the ingress valid left out of the drain condition
     - no run places a sample in the ingress register on the cycle the drain
       ends; a clear test that does is wanted
   * - ``xpc_lane_sequencer.sv``, egress gate enable
     - reset term inverted in the gate enable
     - changes only when the gate opens during reset
   * - ``xpc_lane_sequencer.sv``, root gate enable
     - stage valids stuck at 1
     - keeps the root gate open; power only
   * - ``xpc_lane_sequencer.sv``, ``read_weight``
     - reads issued without a valid sample
     - reads that no output uses; power only
   * - ``xpc_lane.sv`` and ``xpc_sram.sv``, ``bist_en`` and ``test_mode``
     - BIST enable or test-mode hold forced on one macro
     - shows only under ``test_mode`` with traffic, which no run drives
   * - ``xpc_lane_bist.sv``, background and ``a_write``
     - background inverted, or a read turned into a write-through
     - consistent on a fault-free macro; no fault can be injected from the
       ports
   * - ``xpc_reset_sync.sv``
     - first synchronizer stage stuck
     - only the synchronizer's depth changes
   * - ``xpc_crossing.sv``, ``apb_reset_seen``; ``xpc_regfile.sv``,
       ``done_last``
     - command after an APB reset; BIST done edge
     - no run starts BIST or a clear right after an APB reset, or reads
       ``BIST_FAIL`` while a second BIST runs

Other known weaknesses: fail bits are tested only all clear and all set;
telemetry is read only while the lane is quiet; telemetry selects 6 and 7,
counter wrap and ``apb_prdata`` outside an access are not tested; the XPD
check is statistical (lowest seen 9.3 dB against a bar of 6 dB); the bench's
model is checked against the Python model on one configuration only, without
freeze.

Not run yet: gate-level simulation of the synthesized and final netlists, the
scan shift simulation and the four-state reset simulation.
