Bench trial schedule at 6.25 ns
===============================

The testbench's ``resets`` run measures the fall of ``in_ready`` after a
CLEAR, then places a short core reset pulse in each of the three cycles
before that fall, for each lane. Every trial must start at the same phase of
``clk`` and ``pclk``, so that its CLEAR reaches the lane in the same cycle.
The bench's earlier revision started trial n at the first common period after
the run began plus n common periods. At 7.14 ns the common period of ``clk``
and ``pclk`` (20 ns) is 7.14 us and a trial with its sweep takes about
1.7 us, so every trial started on time. At 6.25 ns the common period is
0.1 us, the second trial was due before the first had ended, and the run
failed on any design::

  ERROR 23037.5 ns cycle 3686: bench: trial due at 21400000 ps starts at 23037500 ps
  BENCH FAIL: stopped after 10 errors

The fix takes, for each trial, the first common-period boundary after the
previous trial has ended, as the bench's BIST and ``presetn`` trials already
do. The first trial, the measured fall cycle, the three pulse positions, every
check and the 20 us guard are unchanged. The counter bench fixed its clock
at 7.14 ns by a localparam. It now takes ``+period_ns`` as the main bench
does, with the design's 6.25 ns as its default, and ``mk/counter_hold.mk``
passes the design's ``CLK_PERIOD``.

Both files differ from their earlier revision, which is the locked copy, in
exactly these lines (``git diff 18f8c71 0453fe9 -- tb/xpc_tb.sv
tb/xpc_counter_tb.sv``)::

  --- a/tb/xpc_counter_tb.sv
  +++ b/tb/xpc_counter_tb.sv
  @@ -4,7 +4,7 @@ module xpc_counter_tb;
     timeprecision 1ps;

     localparam int LANES = 4;
  -  localparam real CLK_NS = 7.14;
  +  real period_ns = 6.25;
     localparam real PCLK_NS = 20.0;
     localparam real PCLK_PHASE_NS = 3.31;
     localparam real WATCHDOG_US = 150.0;
  @@ -394,8 +394,10 @@ module xpc_counter_tb;
       logic [31:0] id;
       bit ok;

  +    if ($value$plusargs("period_ns=%f", period_ns)) begin
  +    end
       fork
  -      forever #(CLK_NS / 2.0) clk = ~clk;
  +      forever #(period_ns / 2.0) clk = ~clk;
         begin
           #(PCLK_PHASE_NS);
           forever #(PCLK_NS / 2.0) pclk = ~pclk;
  --- a/tb/xpc_tb.sv
  +++ b/tb/xpc_tb.sv
  @@ -1070,7 +1070,8 @@ module xpc_tb;
       trial = 1;
       for (int lane = 0; lane < LANES; lane++)
         for (int ahead = 1; ahead <= 3; ahead++) begin
  -        clear_trial(lane, first_ps + trial * common_ps, fell_at - ahead, fall);
  +        first_ps = (longint'($rtoi($realtime * 1000.0)) / common_ps + 1) * common_ps;
  +        clear_trial(lane, first_ps, fell_at - ahead, fall);
           trial++;
         end
       set_test_mode(0);

Runs
----

.. list-table:: Runs of the fixed bench against the earlier revision
   :header-rows: 1

   * - Design and period
     - Bench
     - Run
     - Result
   * - Release 2.0 (``18f8c71``, own worktree and build folder), 7.14 ns
     - earlier revision, then fixed
     - ``signoff run --only bench`` at both levels, every run (12 at each
       level)
     - both pass every run; each run's log is equal line for line but for
       the line number of ``$finish`` and the wall time
   * - Release 3.0, 6.25 ns
     - fixed
     - ``signoff run --only design,bench,coverage,mutants`` at both levels
     - pass, ``resets`` included (lane 15 of 15 items, top 16 of 16)
   * - Release 3.0 netlists, 6.25 ns
     - fixed
     - ``signoff run --only gatesim`` at both levels
     - pass, 24 of 24 items at each level, ``resets`` on the synthesized
       and final netlists with four start states each
   * - Release 3.0, 6.25 ns
     - earlier revision (``make bench-schedule-bad``)
     - ``resets`` by the simulator
     - fails with ``bench: trial due at``, as it must
   * - Release 3.0, 6.25 ns
     - counter bench, fixed (``make counter-hold counter-hold-bad``)
     - RTL, and the wrapping counters
     - 145 checks pass in 29.4 us simulated (35.0 us at 7.14 ns); the bad
       case is refused

The notes that both revisions print on release 2.0 are equal, among them:

.. list-table::
   :header-rows: 1

   * - Note
     - Release 2.0 at 7.14 ns, both revisions
     - Release 3.0 at 6.25 ns, fixed bench
   * - ``in_ready`` fell after the first CLEAR
     - 14 cycles
     - 16 cycles
   * - BIST done, and the new ``BIST_FAIL``, after the CTRL write
     - 1841 and 1842 ``pclk`` cycles
     - 1612 and 1613 ``pclk`` cycles
   * - Throughput (``+test=full``)
     - 560.2 MS/s
     - 640.0 MS/s

The ``lock`` check of the sign-off now fails on exactly these two files. The
sign-off takes no pending row for the lock, so the two items stand in
``signoff/pending`` under the project's keys ``lock-bench-schedule`` and
``lock-counter-period``, and CI runs the function checks without the lock
until the locked copies carry the fix.

The locked copies have since been replaced by these two files of commit
``0453fe9``: ``signoff run --only lock`` passes at both levels ("3 of 3 items
passed" at the lane), the two rows and the early runs' stand-in check are
gone, and CI runs the function checks with the lock again.
