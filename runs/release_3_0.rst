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
