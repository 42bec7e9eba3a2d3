Release 3.0: the 160 MHz grade
==============================

Both levels were built from commit ``2bd292f`` with ``clk`` at 6.25 ns
(``make lane-route lane-views top-route top-views`` at eight threads), and
``signoff run signoff/xpc_lane.toml --record`` and then
``signoff run signoff/xpc_top.toml --record`` ran on those layouts, the lane
in 9 min 15 s and the top in 18 min 44 s, six and eight threads.

Both end in ``SIGNOFF OPEN``: 25 checks passed at each level, DRC with the
kit's extra rules included (lane 552 s, top 1,121 s, no marker). Open at each
level are the bench's ``resets`` run, coverage and mutants, which cannot run
while that run fails, and gate-level ``resets`` on both netlists; at the top
also ``levels``, since the lane's run is open. The run fails on any design at
6.25 ns::

   fail run/test=resets: BENCH FAIL: stopped after 10 errors, after: ERROR 23037.5 ns cycle 3686:
   bench: trial due at 21400000 ps starts at 23037000 ps

The locked bench starts its CLEAR trials one common period of ``clk`` and
``pclk`` apart. That period is 7.14 us at 7.14 ns and 0.1 us at 6.25 ns,
while a trial with its sweep takes about 1.7 us. Release 2.0's RTL fails the
same way at 6.25 ns. The same sign-off checks on copies of the design files
with ``clk`` at 6.26 ns, where the period is 6.26 us, pass at both levels
(bench 12 of 12 runs with ``resets``, coverage, mutants, and gate-level
simulation on both netlists).

.. list-table:: Figures of the record runs
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - setup, worst of all modes and corners
     - +0.148 ns
     - +0.753 ns
   * - hold, worst of all modes and corners
     - +0.052 ns
     - +0.084 ns
   * - full-load power, typical (target)
     - 51.376 mW (52.0)
     - 216.13 mW (217.9)
   * - throughput
     - 640 MS/s
     - 640 MS/s
   * - cells at synthesis
     - 19,239
     - 2,003
   * - IR drop, VDD / VSS
     - 0.089% / 0.063%
     - 0.705% / 0.782%

The own checks on the same layouts passed but one. Flat timing gives func
+0.120 ns setup (slow) and +0.031 ns hold (fast), with shift and bist
passing at three corners; flat skew is 0.430 ns and insertion 2.637 ns. The
spine budget check fails on five of 420 lane inputs::

   FAIL input u_lane1/bist_addr[0] outside 3.854 ns, budget 3.600 ns, u_bist.bist_addr[0]$_DFFE_PP0P_/Q -> u_lane1/bist_addr_q[0]$_DFF_P_/D
   FAIL input u_lane3/bist_addr[0] outside 3.851 ns, budget 3.600 ns, u_bist.bist_addr[0]$_DFFE_PP0P_/Q -> u_lane3/bist_addr_q[0]$_DFF_P_/D
   FAIL input u_lane1/in_v_re[2] outside 3.756 ns, budget 3.600 ns, u_ingress1.lane_v_re[2]$_DFF_PP0_/Q -> u_lane1/u_sequencer.ingress_v_re[2]$_DFF_P_/D

The top's BIST controller sits in the west zone and drives the address of
the east lanes across the die. The paths meet timing, since the lane
registers these inputs at its pins and has time to spare inside, but the
split of the period that the lane was signed off with is missed on the
top's side. It stays open in ``signoff/pending``; a split of about 4.0 ns
outside for inputs, or the address rebuffered along the spine, would close it.

Record runs at 6.25 ns with the corrected benches
-------------------------------------------------

The bench's trial schedule and the counter bench's clock were corrected
(*Bench trial schedule at 6.25 ns*), the lane's inputs registered at their
pins were given 4.2 ns outside (*Port budgets across the lane boundary*,
specification), and the final and ECO stages now time every mode. Both levels
were rebuilt from commit ``681688b`` at eight threads (1 min 41 s from
synthesis for both levels, the lane's constraints having changed), and
``signoff run --record`` ran on the lane (eight threads) and then the top.

Both end in ``SIGNOFF FAIL`` with 28 checks passed at each level, DRC with
the kit's extra rules included (lane 562 s, top 1,270 s, no marker). The only
failing check at the lane is ``lock``; at the top it is ``lock`` and
``levels``, which fails because the lane's run fails::

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 2 of 8 locked files are missing or changed: tb/xpc_counter_tb.sv, tb/xpc_tb.sv
   FAIL  levels       0 of 1 items passed, 0 s
           fail xpc_lane: build/signoff/xpc_lane/report.json says FAIL

The sign-off refuses a pending row for the lock ("the lock can't be left
open"), so the two files stand in ``signoff/pending`` under the project's
keys and the runs end in ``FAIL`` rather than ``OPEN``. Every other check
passes, the bench's ``resets`` run, coverage, mutants and gate-level runs
included.

.. list-table:: Figures of the record runs, ``681688b`` against ``2bd292f``
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - setup, worst of all modes and corners
     - +0.219 ns (+0.148)
     - +0.150 ns (+0.753)
   * - hold, worst of all modes and corners
     - +0.068 ns (+0.052)
     - +0.098 ns (+0.084)
   * - full-load power, typical (target)
     - 51.119 mW (51.376; 52.0)
     - 215.35 mW (216.13; 217.9)
   * - cells at synthesis
     - 19,239
     - 1,997 (2,003)
   * - IR drop, VDD / VSS
     - 0.127% / 0.044% (0.089% / 0.063%)
     - 0.709% / 0.778% (0.705% / 0.782%)
   * - coverage, lines and branches
     - 98.5%, 96.4%
     - 98.9%, 97.3%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 26 of 30, 19 of 20

The lane gained setup because its constraints were re-read on resynthesis;
its worst path is still a macro's read into its capture register. The top
lost 0.6 ns of setup: its worst path is now lane 1's ``tel_data[17]`` to the
crossing register in the west zone, where the lane's pin drives 0.21 pF of
spine wire into a ``sg13g2_buf_1`` that the top's slew repair placed, which
drives another 0.25 pF at a slew of 1.6 ns::

   0.902    0.902 ^ u_lane1/clk (xpc_lane)
   3.629    4.531 ^ u_lane1/tel_data[17] (xpc_lane)
   1.502    6.033 ^ load_slew505/X (sg13g2_buf_1)
   1.142    7.175 v _1739_/Y (sg13g2_a22oi_1)
   0.374    7.549 ^ _1740_/Y (sg13g2_nand2_1)
   0.714    8.263 ^ hold2983/X (sg13g2_dlygate4sd3_1)
            8.437   data required time          0.173 slack (MET), flow's final stage

The path meets with 0.150 ns in sign-off and 4.12 ns of the output's 4.8 ns
outside budget. Setup repair after routing stops at zero slack, so nothing
mends it; a larger buffer on that net is the first change to make where the
top needs the margin back. The own checks on the same layouts all pass: flat
func setup +0.147 ns and hold +0.050 ns, flat skew 0.529 ns and insertion
2.874 ns, the spine budget on all 780 lane pins (least margin 0.307 ns, lane
1's ``in_v_re[3]`` at 3.893 ns of 4.2 ns, from the release run of ``598fa06``
in ``runs/release.rst``; an earlier 0.272 ns written here could not be traced
to a surviving run), IR at 1.25 times full load 13.00 mV and 12.80 mV, and
the strict antenna deck at 198.4 against 200.

Flat insertion rose from 2.637 to 2.874 ns and flat skew from 0.430 to
0.529 ns. The lane's tree, built again on the resynthesized netlist, now
reaches its sinks 1.92 ns after the lane's clock pin at the latest, and its
macros lead its last register by 0.455 ns; the top balances its own
registers to the lanes' mean (2.69 ns). Both stay within 5.1 and 0.7 ns.
Which step of the rebuild lengthened the lane's tree was not traced.
