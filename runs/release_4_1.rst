Release 4.1: a BIST start held through a core reset
===================================================

Release 4.1 changes the top's register file alone. Both outlines' tops are
laid out again from it; the lanes' sources are those of release 4.0.

The lost BIST start
-------------------

A ``CTRL`` write of 1 while ``rst_n`` alone was asserted completed in its
first access cycle with ``apb_pslverr`` low, and the BIST never ran:
``STATUS`` showed BIST running for a while, then neither running nor done.
The register file flipped the command toggle on every ``CTRL`` or ``CLEAR``
write whatever the core side's state, and after a core reset the core side
takes the first word that it captures only as the reference of its toggles,
so every toggle written from the fall of ``rst_n`` until the re-sent word was
taken was absorbed. The same cause dropped a start written up to about 12
``pclk`` cycles after the release, before the re-sent word was loaded.

The register file now holds a BIST start that is still waiting out of its
first transfer after it has seen a core reset (and after ``presetn``), and
sends it with the transfer that follows (``rtl/top/xpc_regfile.sv``,
``reference_due`` and ``command_hold``). A ``CLEAR`` in the same span is
left to the sweep that follows every core reset, as before, which the locked
testbench's ``resets`` run expects.

The directed top bench's new run ``bist-reset`` writes ``CTRL`` = 1 with
traffic on every channel of every lane, on the first ``pclk`` edge after the
fall of ``rst_n``, six ``pclk`` cycles after it, and in each of the 16 ``pclk``
cycles after the release, 18 trials, each with a release 20 to 60 cycles
after the fall. On the RTL of release 4.0 it failed in the first three
trials that it was written with (no BIST done). With the hold, all 18 pass:
the write completes without ``apb_pslverr``, done is read 5,412 to 5,441
cycles after the release, ``BIST_FAIL`` reads zero, each lane stops once for
a March and no second BIST follows. Its bad case
``tests/cases/xpc_regfile_bist_hold_bad.sed`` removes the hold (the logic of
release 4.0) and loses the start in the 15 trials that write from the fall up
to 12 ``pclk`` cycles after the release (``make directed-bad-bist-hold``).
The run is one of the top's extra bench runs in its sign-off configuration.

On the new RTL the top's function checks (``make top-function``) passed:
lock, design, bench (16 items), coverage (lines 98.6%, branches 97.0% by the
design's own bench) and mutants (86.7% of ``all`` and 95.0% of ``control``
by the own bench, with the same survivors as release 4.0).

A second way to lose a command
------------------------------

A probe of the same bench, not committed, found a second way to lose a BIST
start, outside the span of a core reset: a write of ``SNAP_ADDR`` that starts
a transfer, then two ``CTRL`` writes of 1 back to back while that transfer is
pending. Both toggles flip before the next word is loaded, so the next word
carries no change, no BIST runs, and ``STATUS`` shows BIST running for a
while and then neither running nor done (read for 8,000 cycles). By the same
reasoning, two ``CLEAR`` writes of one lane while a transfer is pending
cancel. The interface's row "BIST start while BIST runs: ignored" does not
cover it. It is left open, since release 4.1 changes nothing but the span of
the core reset.

The spare hold repair on the new top
------------------------------------

``make top-eco-hold`` stopped with a division by zero on the new standard
top. Its short path (the west island's spare flop, clocked from an earlier
branch, into ``u_reset_core.synced``) was foreseen at -0.148 ns at the fast
corner and missed by 0.322 ns at the slow corner once routed. The repair
counts one stage of 0.05 ns for each 0.05 ns of the worst miss, took all six
stages that the west island's spares give, and then computed the emptied
island's mean place. An emptied island is now passed over
(``flow/eco_route.tcl``); the seventh stage comes from the east island, the
miss is mended with 11 spares (hold +0.055 ns at the fast corner, setup kept
at +0.095 ns in ``bist`` at the slow corner), and no base cell is added,
removed, resized or moved.

Record runs
-----------

The layouts were built from commit ``a2d5e99`` at eight threads, by ``make
signoff SIGNOFF_FLAGS=--record`` for the standard outline and ``make
OUTLINE=compact signoff-outline SIGNOFF_FLAGS=--record`` for the compact one,
each in a clone of its own with an empty build folder. Each ran ``signoff run
--record`` on the lane and then on the top, DRC with the kit's extra rules
included, and then the own checks. All four end in ``SIGNOFF PASS``: the
lanes with 29 checks passed, the tops with 30, ``lock`` and ``levels`` among
them. The check tables and worst paths are in ``runs/signoff_xpc_lane.rst``,
``runs/signoff_xpc_top.rst``, ``runs/signoff_xpc_lane_compact.rst`` and
``runs/signoff_xpc_top_compact.rst``, and the figures in
``runs/signoff.csv``. The compact outline's run went beside the standard
outline's own checks, and a trial of ``make ci`` went beside both, so the
runs' seconds are longer than a run alone takes.

The lanes' final DEFs are byte-equal to release 4.0's (``7_eco.def`` md5:
lane ``cfbbe38e...``, compact lane ``cbd29951...``), and their figures are
unchanged. The tops are new (md5 ``30332d3d...`` and ``49b5fe4e...``).

.. list-table:: The tops of release 4.0 and 4.1
   :header-rows: 1

   * - Figure
     - Top, standard, 4.0
     - Top, standard, 4.1
     - Top, compact, 4.0
     - Top, compact, 4.1
   * - cells at synthesis
     - 1,997
     - 1,998
     - 1,997
     - 1,998
   * - cell area at sign-off
     - 122,572 um2
     - 124,192 um2
     - 119,691 um2
     - 120,037 um2
   * - routed wire length
     - 1,698,044 um
     - 1,691,134 um
     - 1,588,862 um
     - 1,571,029 um
   * - sign-off setup and hold
     - +0.639 / +0.093 ns
     - +0.632 / +0.078 ns
     - +0.279 / +0.115 ns
     - +0.614 / +0.098 ns
   * - full-load power, typical (target 217.9)
     - 215.84 mW
     - 215.79 mW
     - 216.17 mW
     - 216.53 mW
   * - IR drop at full load (limit 1.0%)
     - 0.780%
     - 0.780%
     - 0.781%
     - 0.783%
   * - flat clock insertion and skew
     - 2.821 and 0.469 ns
     - 2.900 and 0.567 ns
     - 2.804 and 0.553 ns
     - 2.642 and 0.528 ns
   * - flat hold, fast corner, func and shift
     - +0.050 and +0.056 ns
     - +0.016 and +0.016 ns
     - +0.043 and +0.025 ns
     - +0.062 and +0.040 ns

The register file gained one flop and the hold's logic; placement and the
tree were built anew around it, which moved the tops' figures by more than
the change itself. The standard top's flat hold at the fast corner fell to
+0.016 ns, at ``u_ingress0.lane_v_re[9]``, a top register, in func and shift;
it meets, with less margin than before.

Own checks
----------

``make signoff`` ran every own check on the final netlists of both outlines
after their record runs, and each passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Standard
     - Compact
   * - ``flat-timing``
     - func +0.191 ns setup (slow), +0.016 ns hold (fast); shift hold
       +0.016 ns (fast); bist as func
     - func +0.182 ns setup (slow), +0.062 ns hold (fast); shift hold
       +0.040 ns (fast); bist as func
   * - ``clock-insertion``
     - insertion 2.900 ns, skew 0.567 ns
     - insertion 2.642 ns, skew 0.528 ns
   * - ``spine-budget``
     - all 780 lane pins within; ``in_valid`` and ``in_chan`` at most
       2.269 ns of 3.6, registered inputs at most 2.606 ns of 4.2, outputs
       at most 3.206 ns of 4.8 (least margin 1.331 ns, ``u_lane3/in_chan[1]``)
     - all 780 lane pins within; ``in_valid`` and ``in_chan`` at most
       2.215 ns, registered inputs at most 3.071 ns, outputs at most
       3.190 ns (least margin 1.129 ns, ``u_lane1/bist_addr[0]``)
   * - ``power-ratio``
     - idle 8.3% (11.42 of 137.23 mW), quarter 22.6% (49.42 of 218.90 mW)
     - idle 8.4% (11.54 of 137.69 mW), quarter 22.7% (49.76 of 219.36 mW)
   * - ``power-tables``
     - lane 43.46 / 52.06 / 64.79 mW, top 183.04 / 218.90 / 271.46 mW (slow,
       typical, fast); IR at 1.25 times full load 13.02 mV VDD, 12.82 mV VSS
     - lane 43.67 / 52.32 / 65.10 mW, top 183.39 / 219.36 / 272.08 mW; IR
       12.71 mV VDD, 12.48 mV VSS
   * - ``current-density``
     - worst 0.213 (top TopMetal2), worst tap 56.4 mA, 0.441
     - worst 0.236 (top TopVia2), worst tap 54.6 mA, 0.426
   * - ``lane-gating``, ``top-gating``
     - 99.0% and 93.1%
     - 99.0% and 93.1%
   * - ``lane-clock-activity``
     - 16 rules on three workloads
     - 16 rules on three workloads
   * - ``lane-utilization``, ``top-utilization``
     - lane 53.3% placed, 55.1% final; top 56.9% and 57.2%
     - lane 63.0% and 64.9%; top 57.2% and 57.5%
   * - ``bist-netlist``
     - 5,139 cycles, no fail bit
     - 5,139 cycles, no fail bit
   * - ``lane-scan``, ``top-scan``
     - lane chains 589, 589, 589, 586; top chains 16, 17 and 18 of 347,
       414 and 347; every bit intact
     - the same lengths, every bit intact
   * - ``lane-xprop``, ``top-xprop``
     - every control output known after the resets
     - the same
   * - ``lane-views-compare``, ``top-views-compare``, ``top-abstract-check``
     - port arcs within 12 ps, clock arrival within 1 ps, abstract equal
     - port arcs within 15 ps, clock arrival within 1 ps, abstract equal
   * - ``top-antenna`` (strict deck)
     - worst 199.7 against 200, 759 nets at or above 100, no via ratio at or
       above 10
     - worst 199.5, 654 nets at or above 100, no via ratio at or above 10
   * - ``counter-hold-netlist``
     - 145 checks
     - 145 checks

``make ci`` in a clean clone of ``35438bf`` with an empty ``HOME``, placed
where the lock check runs, passed in 1,555 s at low priority beside the
record runs. Its first trial, on ``a2d5e99``, stopped at ``make
top-eco-hold`` (the division by zero above).
