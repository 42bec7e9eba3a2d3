Routed layouts and the first whole sign-off
===========================================

Both levels were taken through the clock tree, repair at both corners, global
and detailed routing, antenna repair, fill and the GDS merge (``make
lane-route lane-views top-route``, 8 threads), the top on the routed lane's
views. Each level was then run through ``signoff run`` whole, lane first. The
first whole runs failed on the items below, and each failure led to one fix
before the next run.

.. list-table::
   :header-rows: 1

   * - Report line
     - Cause
     - Fix
   * - lane ``slack``: setup func and bist, slow, -0.429 ns, ``cfg_enable[5]``
       to ``u_root_gate`` GATE
     - the enables reached the root gate through a 16-input OR with the whole
       4.5 ns port budget, against the early clock at the root
     - enables registered at the lane's pins on the ungated clock (``b23293b``)
   * - lane final report: -0.207 ns, ``bist_req`` to ``u_root_gate`` GATE
     - the same for the BIST and clear requests
     - both registered as well (``41765e4``)
   * - lane ``crossings``: ``rst_n reaches u_root_gate.u_cell.GATE, which is no
       flip-flop ... and 369 more``
     - the synchronizer's output was ANDed with the raw reset
     - AND removed; the flops' clears assert the output at once (``b3d68f0``)
   * - top ``slack``: setup shift -9.79 ns on 717 endpoints, ``scan_en`` to the
       lanes' ``scan_en``
     - the 7.14 ns crossing bound from ``pclk`` to ``clk`` also held in shift,
       where ``scan_en`` is timed from both clocks
     - bounds of one destination period in every mode (``57c01ee``)
   * - top ``ir``: VSS 1.0691%, VDD 1.0102%, limit 1.0%
     - TopMetal2 straps of 4 um between the five taps of each rail
     - straps of 8 um (``ac5289b``)
   * - top ``crossings``: 226 unlisted crossings in func and bist, 1,153 in
       shift
     - handshake synchronizers and held words not listed
     - ``[[crossing]]`` entries with reasons (``c83c032``)
   * - top ``gatesim``: ``sram access next to a change of BIST_EN`` at the
       first edge, every run, every start state
     - without a falling edge a simulated flop's asynchronous clear waits for
       its clock, so the lanes' assertions ran from the random start state
     - the bench drops both resets at 0.5 ns (``05b5be4``)
   * - bench ``resets``: ``lane 2: in_ready rose 525 cycles after the core
       reset, time for a second sweep where one is due``
     - a request in flight at a core reset was captured after release as the
       command reference, so a ``CLEAR`` written during the reset ran
     - the request is withdrawn while the core is in reset (``ed03f1c``)
   * - top ``mutants``: 80% of 30 (at least 85)
     - new draw after the RTL changes, six survivors
     - new bench checks (``8e1f888``): 27 of 30
   * - flat timing: shift slow setup -0.072 ns (TNS -0.725), ``rst_n`` to
       lane flops; shift fast hold -0.031 ns, ``scan_in[16]``; func fast hold
       +0.005 ns
     - the 4.5 ns reset bound of mission mode held in shift; the top's
       registers come up to 0.15 ns after the mean over all ``clk``
       registers, which the lanes' views hide
     - reset bound a fifth of the shift period (``f88ce56``), hold margin
       0.2 ns at the top (``eeb5129``)
   * - lane ``slack``: recovery shift slow -0.023 ns on 4 of 383 endpoints,
       ``rst_n`` to ``u_telemetry.snap_w_vh[14]`` RESET_B
     - the lane's 2.6 ns share of the reset bound held in shift
     - 5 ns of the top's 10 ns in shift (``8670f53``)

Final figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - flow's final report, slow setup WNS
     - +0.137 ns
     - +0.444 ns
   * - flow's final report, fast hold WNS
     - +0.047 ns
     - +0.073 ns
   * - sign-off setup, hold slack
     - +0.286 ns, +0.055 ns
     - +0.492 ns, +0.101 ns
   * - global route overflow before detailed routing
     - 27 (cleared by the router)
     - 2
   * - router DRC markers, antenna violations
     - 0, 0
     - 0, 0
   * - cell area, utilization (final)
     - 354,367 um2, 55.1%
     - 111,279 um2 of cells, 57.1% with the lanes
   * - die, core
     - 1,094.88 x 1,096.20 um, 1,079.52 x 1,081.08 um
     - 3,612.00 x 2,407.86 um, 3,596.64 x 2,392.74 um
   * - whole sign-off
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``

Flat timing over both levels passes every mode at both corners (func setup
+0.137 ns slow, hold +0.047 ns fast); clock insertion is 2.741 ns and skew
0.208 ns flat over 9,829 clock pins. The power scripts give 6.2% at idle and
21.7% at quarter load. The top's sign-off reads a static drop of 0.735% (VSS)
and 0.665% (VDD) against 1.0%, and 203.3 mW at full load; both rest on the
lanes' own power of 48.51 mW each, as the lane's sign-off run gave it. The
lane reads 0.051% against 0.6%, fed over its supply pins. DRC ran with the
kit's decks in full (1,391 s at the top); density was not checked.

``make signoff`` in a fresh clone of commit ``6d330aa`` rebuilt both levels
from the RTL to GDS, ran the sign-off command on the lane and then the top
(``SIGNOFF PASS`` at both, with the lane's figures equal to those recorded in
``runs/signoff.csv``) and every own check on the final netlists, in 37 minutes
at 8 threads, with the figures above.
