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

Release 3.0 sign-off
--------------------

The locked copies of ``tb/xpc_tb.sv`` and ``tb/xpc_counter_tb.sv`` now equal
the project's files of commit ``0453fe9``, and ``signoff run --only lock``
passes at both levels ("3 of 3 items passed"). The two lock rows of
``signoff/pending``, the file itself (no row is left) and the early runs'
stand-in check with its bad case went in commit ``10f24b2``; the early runs
take the sign-off's own exit status again and CI runs the function checks
with the lock. Four open items of the runs above were then taken up before
the record runs.

Read data outside an access
~~~~~~~~~~~~~~~~~~~~~~~~~~~

*Register file* (interface) now states what ``apb_prdata`` shows when no read
is in its access phase: it changes only at the ``pclk`` edge that raises
``apb_pready``, to the read word for a read that is taken and to zero for a
write or a refused access, and holds that value through idle cycles, setup
phases and a telemetry read's wait; zero from ``presetn`` until the first
response. The RTL already behaves so, and is unchanged. The directed top
bench's new run ``prdata`` (commit ``f850934``) checks it in every ``pclk``
cycle of a window of 53 cycles (27 idle, 10 setup, 10 access, 6 waiting):
reads of ``ID``, ``SNAP`` and ``RELEASE``, writes, back-to-back accesses, a
refused read and write, and a telemetry read. ``make directed`` passes it;
the bad case ``tests/cases/xpc_regfile_prdata_bad.sed`` (the read data
register loaded on every edge, with the word that ``apb_paddr`` decodes to
outside a response) fails it with 7 errors, among them::

   ERROR 2023.3 ns cycle 324: apb_prdata changed from 0x00000000 to 0x0000005a outside a response (psel 0, penable 0, pready 0)
   ERROR 2063.3 ns cycle 330: apb_prdata reads 0x0000005a in idle cycles after a write, expected 0x00000000

``make directed-bad`` now refuses ten cases, and the top's extra bench in
``signoff/xpc_top.toml`` runs ``prdata`` too.

The lane's longer clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0's figures were traced by building commit ``2bd292f`` again in a
worktree of its own (both levels, four threads) beside the present main, and
comparing stage by stage. The synthesized lane netlists are byte-equal (the
RTL did not change between ``2bd292f`` and ``681688b``), so the "resynthesized
netlist" of the paragraph above is not the cause. The first stage that
differs is placement, whose only changed input is
``constraints/xpc_lane.sdc``: the split input budgets give the pin registers
2.05 ns inside in place of 2.65 ns, and the timing-driven placement and its
repair move cells. The tree is built on that placement, and its stage report
(``4_1_cts.log``) already shows the whole rise:

.. list-table:: The lane's tree at the clock tree stage, slow corner
   :header-rows: 1

   * - Figure
     - ``2bd292f``
     - ``681688b`` and later
   * - latency over the registers, the builder's estimate
     - 1.613 to 1.719 ns
     - 1.781 to 1.887 ns
   * - clock buffers, of them at the leaves
     - 517, 407
     - 541, 423
   * - path depth, clock wire
     - 8 to 10, 90.9 mm
     - 9 to 12, 94.7 mm
   * - what the clock port drives
     - the root gate ``u_root_gate`` and the root buffer ``clkbuf_0_clk``
       (``sg13g2_buf_8``), side by side
     - the root buffer ``clkbuf_0_clk`` (``sg13g2_buf_2``) alone, which
       drives the root gate and the rest

Both builds give the clock port the same loads: the root gate, behind which
2,360 of the lane's 2,434 clock pins lie, and 73 pins that the port clocks
without it (the 16 spare flops, the registers at the configuration pins, the
reset synchronizer and the telemetry word gate's registers). On the old
placement the tree builder hung the root gate on the port beside its root
buffer; on the new one it put the gate behind a ``sg13g2_buf_2`` root
buffer, so every gated register is one cell deeper (``scripts/clock_tree_depth.py``
on both ``4_cts.def``: registers at depth 8 and 9 from the port, 1,489 and
847 of them, against 9 and 10, 881 and 1,404), and the port's own 73 pins two
cells deeper (9 and 10 against 11 and 12). The rise of 0.168 ns is the same
at the first and the last register, so it is the root and nothing below it.
The later stages add nothing of their own: flat on the flow's extraction
(``make clock-insertion`` with each level's ``7_eco`` netlist and parasitics
in place of the sign-off folders) the lane's tree reaches its last register
1.742 ns after its clock pin at ``2bd292f`` and 1.942 ns now, and the top,
which balances its registers to the lanes' mean, follows: insertion 2.639 and
2.829 ns, skew 0.435 and 0.477 ns (the top of the present main, after the
slew bound below; 2.872 and 0.530 ns before it).

This is not taken as a defect. The tree stays balanced (skew 105.7 ps and
106.2 ps in the builder's report), both topologies are ones the builder may
choose, and mending the one by hand would either leave the 73 ungated pins
0.17 ns later than the gated registers they feed or need a tree built
again around them. It costs 0.2 ns of insertion inside each lane and the same
in the top's tree, within 5.1 and 0.7 ns, and no timing figure of either
level misses. The ECO stage's hold repair, the hooks and the spare islands
are not its cause: they are the same in both builds, and the rise is there
before any of them runs after placement.

Slow edges on the top's spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's worst setup path above ran through ``load_slew505``, which the
placement's repair had put in as a ``sg13g2_buf_4``; the sizing after the
tree, which takes cells down for area where paths meet, made it a
``sg13g2_buf_1`` driving 0.25 pF at 1.6 ns. That sizing took 1,101 cells
down at once, and on the final layout of ``0245671`` (the layout sources of
``681688b``, rebuilt at the start of this work) 111 pins had an edge
slower than 1.263 ns (the libraries' last table point below their 2.5 ns
limit), 444 slower than 1.0 ns. The two timers agree on the buffer's edge
(1.592 and 1.601 ns) and part on the delays behind it (the flow 1.502 and
1.142 ns, sign-off 1.531 and 1.181 ns).

The flow now keeps every edge of the top within 1.0 ns (``MAX_SLEW_NS`` in
``flow/settings/xpc_top.tcl``, set as a design rule in each stage that
repairs, in every mode, after its constraints; commit ``fe51534``). At
placement no pin was above 1.0 ns already, so the bound binds only where a
later sizing would make such an edge, and there repair buffers or sizes up
instead. The lane sets no bound, and its layouts are unchanged (the lane's
record run below gives the same figures as ``681688b``'s). On the top's final
layout no pin is above 1.0 ns and 42 are above 0.75 ns; ``load_slew505`` is a
``sg13g2_buf_2``, and the former worst path, rebuffered on the spine, now has
+2.628 ns in the flow::

   3.783 v u_lane1/tel_data[17] (xpc_lane)
   4.277 ^ rebuffer2439/Y (sg13g2_inv_2)
   4.596 v rebuffer2440/Y (sg13g2_inv_8)
   5.217 ^ _1739_/Y (sg13g2_a22oi_1)
   5.616 v _1740_/Y (sg13g2_nand2_1)

The top's worst setup path is now the core reset's recovery at the east
egress registers, and the flow is the stricter on it and on every other path
compared (flow's final stage and sign-off, func at the slow corner):

.. list-table:: The top's worst paths after the slew bound, slow corner
   :header-rows: 1

   * - Path
     - Flow's final stage
     - Sign-off
   * - ``u_reset_core.synced`` to ``u_egress3.out_v_im[5]`` ``RESET_B``,
       recovery, through 21 spine buffers
     - +0.536 ns
     - +0.656 ns
   * - ``rst_n`` to ``u_lane1/rst_n``, recovery (sign-off's worst of all
       modes and corners)
     - +0.613 ns
     - +0.639 ns
   * - ``in3_valid`` to ``u_ingress3.u_sample_gate``, the worst path of the
       ``clk`` group
     - +0.648 ns
     - +0.717 ns
   * - ``u_lane1/tel_data[17]`` to ``u_crossing.tel_value[17]``, the former
       worst path
     - +2.628 ns
     - not among sign-off's reported paths

The flow's figures come from its ``7_eco.log`` and from a session of the
flow's timer on ``7_eco`` with its slow parasitics; sign-off's from
``build/signoff/xpc_top/timing/func/slow_1p08V_125C``. The bound cost the top
4,340 um2 of cells (118,232 to 122,572 um2) and 0.49 mW at full load
(215.35 to 215.84 mW, against at most 217.9 mW); the top's wire fell by 0.3%.

The top's spare hold case
~~~~~~~~~~~~~~~~~~~~~~~~~

The lane's case wires a memory pin, which asks 0.3 ns of hold. The top has no
such end near its two islands: its registers are balanced to the lanes' mean
arrival, and on the 3.0 base the worst pair of registers within 200 um of an
island, wired straight together, keeps +0.027 ns at the fast corner; no lane
pin lies within 400 um of an island; and a register fed from a port, wired
straight from the port's buffer past the cells between, came within -0.030 ns
foreseen and met once its new wire was routed (three attempts in the ECO
stage on this base: the pairs and the pins judged by their foreseen figures,
the port path also routed and timed). ``tests/cases/xpc_top_eco_short_path.tcl`` therefore
makes a change that a metal-only revision can make: it takes an island's spare
flop for a new state bit, clocks it from a branch of the tree nearer the root
than its own leaf, and wires the D of the register nearest it from the spare's
Q. The branch is chosen on the base's parasitics at the fast corner for a
foreseen slack nearest -0.15 ns, between -0.25 and -0.08 ns, and the case
stops where no branch gives one. On the base of ``2913620``::

   short path from spare1_sdfrbp_1_0/Q to u_egress2.out_v_re[6]$_DFF_PP0_/D near its island, the spare clocked from clknet_12_3_0_clk_root_net2234 (0.848 ns), hold slack -0.155 ns foreseen at the fast corner
   spare hold repair, round 1: 1 ends miss hold
     u_egress2.out_v_re[6]$_DFF_PP0_/D (net spare1_sdfrbp_1_0_q, -0.052 ns in func fast): spare1_inv_2_0, spare1_inv_2_1, spare1_a21o_1_0 ahead
   spare hold repair, round 1: 6 nets routed again
   PASS base layers: 0 added, 0 removed, 0 resized, 0 moved

After the repair hold is +0.027 ns at the fast corner in every mode and setup
stays +0.536 ns. ``make top-eco-hold`` runs the case and compares every cell
with the base DEF; ``make top-eco-hold-bad`` runs it with ``ECO_HOLD_SPARES=0``
and passes only where the stage stops::

   hold miss at u_egress2.out_v_re[6]$_DFF_PP0_/D (net spare1_sdfrbp_1_0_q, -0.052 ns in func fast): no free spare is left to delay it, and a metal-only change adds no cell

Both are in CI. The miss is made by moving the spare's clock, so it is sure
on any base whose tree has a branch near the island in that window; the case
fails, and CI with it, on a base that has none.

Record runs
~~~~~~~~~~~

Both levels' layouts at commit ``2913620`` (built at eight threads; of what
the lane's layout reads only the flow's scripts changed since ``681688b``, by
a bound that the lane does not set, and every lane figure below equals
``681688b``'s) were
judged by ``signoff run signoff/xpc_lane.toml --record`` and then
``signoff run signoff/xpc_top.toml --record``, eight threads, in 10 min 30 s
and 24 min 10 s. Both end in ``SIGNOFF PASS``: the lane with 29 checks passed
(not applicable: frozen, rebuilt, levels, faults, record), the top with 30
(not applicable: frozen, rebuilt, faults, record), ``lock`` passing at both
and ``levels`` at the top, DRC with the kit's extra rules and no marker (lane
628 s, top 1,448 s). Check tables and worst paths are in
``runs/signoff_xpc_lane.rst`` and ``runs/signoff_xpc_top.rst``, the figures in
``runs/signoff.csv``.

.. list-table:: Figures of the record runs, ``2913620`` against ``681688b``
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - setup, worst of all modes and corners
     - +0.219 ns (+0.219)
     - +0.639 ns (+0.150)
   * - hold, worst of all modes and corners
     - +0.068 ns (+0.068)
     - +0.093 ns (+0.098)
   * - full-load power, typical (target)
     - 51.119 mW (51.119; 52.0)
     - 215.84 mW (215.35; 217.9)
   * - cell area
     - 353,880 um2 (the same)
     - 122,572 um2 (118,232)
   * - IR drop
     - 0.127%
     - 0.780% (0.778%)
   * - coverage, lines and branches
     - 98.5%, 96.4%
     - 98.9%, 97.3%
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 26 of 30, 19 of 20

The lane's figures are unchanged. The top's changed only through the slew
bound: its worst path moved from the spine's slow edge (+0.150 ns) to the
lanes' reset recovery (+0.639 ns), its cells grew by the buffers and larger
drivers that the bound asked for (4,340 um2, 0.49 mW), and its hold moved by
5 ps (shift, fast corner). The directed top bench's new ``prdata`` run is
counted by coverage and mutants as an extra bench and changed neither figure.

Release run
~~~~~~~~~~~

A fresh clone of ``8f2c7d5`` beside the locked copies ran ``make signoff
SIGNOFF_FLAGS=--release`` from an empty build folder with an empty ``HOME``
in 3,163 s and ended with exit 0: ``SIGNOFF PASS`` at both levels under the
release bars, final DEFs byte-equal to the record runs', every own check
passing (``runs/release.rst``, *Release 3.0 sign-off*). CI (``make ci``) passed
in a clean clone of the same commit, placed where the lock check runs, with
an empty ``HOME``, in 623 s.
