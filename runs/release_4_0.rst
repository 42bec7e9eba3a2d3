Release 4.0: the compact outline
================================

Release 4.0 adds a compact outline of both levels beside the standard outline
of release 3.0. It holds the same RTL, bench and synthesized netlists at
6.25 ns in 15.0% less area at the lane and 15.1% less at the top. The
specification derives it (*Compact outline*), and the flow builds it from the
same scripts with ``make OUTLINE=compact``. The compact levels take the
standard levels' synthesis folders as copies, so their netlists are
byte-equal to the standard ones.

The layouts below were built from commit ``10a8458`` at eight threads
(``make OUTLINE=compact lane-route lane-views top-route top-views``), and
``signoff run signoff/xpc_lane_compact.toml --record`` and then
``signoff run signoff/xpc_top_compact.toml --record`` ran on them, eight
threads each, DRC with the kit's extra rules included. Both end in
``SIGNOFF PASS``: the lane with 29 checks passed, the top with 30, ``lock``
and ``levels`` among them. Their check tables and worst paths are in
``runs/signoff_xpc_lane_compact.rst`` and ``runs/signoff_xpc_top_compact.rst``.

The standard outline
--------------------

The shared changes (one settings reader for the flow's Python scripts, the
outline switch, the supply taps on the manufacturing grid and the pin
register band, which only the compact lane's settings name) leave the
standard layouts as they were. Rebuilt at ``10a8458``, the final DEFs are
byte-equal to release 3.0's (``7_eco.def`` md5: lane ``cfbbe38e...``, top
``2e0c1b13...``). Its sign-off configurations now include one shared file per
level with the compact ones, and the whole record runs were repeated on them
(``runs/signoff_xpc_lane.rst``, ``runs/signoff_xpc_top.rst``).

The first compact lane
----------------------

The first compact lane met timing at sign-off (+0.170/+0.110 ns), but its
global route left 1,743 tracks over the adjusted capacity on 623 gcell
edges, against 271 on 175 in the standard lane, and it drew 51.840 mW, so
that four lanes and the top came to 218.3 mW, over the top's target of
217.9 mW. Of the congestion, 1,614 units were vertical in the 40 um strip
between the core's west edge and the macro stack. The nets there were the
ingress data, the power estimator's and the telemetry snapshots, running
between the south area and the channel. The placer had pulled the
registers of the lane's inputs toward their loads in the channel, up to
500 um from their pins::

   in_v_im[7] pin at 206.3 0.0
      input2003 sg13g2_buf_1 [206.4, 15.12]
        -> u_sequencer.ingress_v_im\[7\]$_DFF_P_ D sg13g2_sdfrbpq_1 [31.68, 510.3]

A lower placement density (0.55 and 0.58 for 0.62) left the overflow at
2,114 and 1,927 tracks. A guide that held the power estimator to the east
column stopped global placement, since the other cells no longer fitted
(GPL-0302). The fix holds the 194 registers at the lane's pins (a flop whose
D is an input or whose Q drives an output) to a band along the pin edge
during global placement, ten rows over the pins' extent at half density
(``flow/lane_regions.tcl``). The standard lane keeps these registers at
their pins without it.

.. list-table:: The compact lane before and after the pin register band
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - global route, tracks over the adjusted capacity
     - 1,743 on 623 edges
     - 196 on 128 edges
   * - setup at global route, slow corner, before repair
     - -0.572 ns
     - +0.199 ns
   * - input nets after their buffers, half-perimeter
     - 24,188 um
     - 5,683 um
   * - sign-off setup and hold
     - +0.170 / +0.110 ns
     - +0.224 / +0.114 ns
   * - sign-off power, full load
     - 51.840 mW
     - 51.357 mW

The top's first sign-off failed DRC on 16 markers of
``topmetal2_pin_Offgrid``: the north supply taps at 1/6 and 5/6 of the
compact die's width fell between the points of the 5 nm grid (554.751 and
2,773.089 um). The taps are now put on the manufacturing grid; the standard
outline's shares already fell on it.

The east lanes' supply pins lie 0.24 um off the top's strap grid, since no
channel of 5 to 30 um brings a lane of 1,018.08 um back onto the 50.4 um
pitch. The TopMetal2 straps join them anywhere, and the floorplan check
allows half a site.

Standard and compact outlines
-----------------------------

.. list-table:: Figures of the two outlines
   :header-rows: 1

   * - Figure
     - Lane, standard
     - Lane, compact
     - Top, standard
     - Top, compact
   * - die
     - 1,094.88 x 1,096.20 um, 1,200,207 um2
     - 1,018.08 x 1,001.70 um, 1,019,811 um2
     - 3,612.00 x 2,407.86 um, 8,697,190 um2
     - 3,327.84 x 2,218.86 um, 7,384,011 um2
   * - utilization, placed and final
     - 53.3% and 55.1%
     - 63.0% and 64.9%
     - 56.9% and 57.2%
     - 57.2% and 57.5%
   * - placed cells, cell area
     - 23,061, 353,884 um2
     - 23,039, 353,489 um2
     - 6,431, 122,572 um2
     - 6,198, 119,691 um2
   * - routed wire length
     - 1,221,429 um
     - 1,199,695 um
     - 1,698,044 um
     - 1,588,862 um
   * - sign-off setup and hold
     - +0.219 / +0.068 ns
     - +0.224 / +0.114 ns
     - +0.639 / +0.093 ns
     - +0.279 / +0.115 ns
   * - full-load power, typical (target)
     - 51.119 mW (52.0)
     - 51.357 mW (52.0)
     - 215.84 mW (217.9)
     - 216.17 mW (217.9)
   * - IR drop at full load (share)
     - 0.127% (0.6%)
     - 0.043% (0.6%)
     - 0.780% (1.0%)
     - 0.781% (1.0%)
   * - flat clock insertion and skew
     - 2.821 and 0.469 ns
     -
     -
     - 2.804 and 0.553 ns
   * - sign-off DRC time
     - 628 s
     - 531 s
     - 1,448 s
     - 1,055 s

The standard column comes from the record runs of release 3.0 (layouts of
``2913620``, rebuilt byte-equal here) and the own checks of its release run;
the compact column from the record runs above and the own checks below.
Flat insertion and skew are figures of the whole design, given under the top.
The compact top's worst setup path is the core reset into an ingress sample
gate (+0.279 ns), where the standard top's was the reset into a lane
(+0.639 ns); the compact lane's is the power macro's read into its capture
register, as in the standard lane.

Own checks of the compact outline
---------------------------------

Each own check of the standard outline ran on the compact layouts
(``make OUTLINE=compact`` with the final netlists), and each passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - ``flat-timing``
     - func +0.180 ns setup (slow), +0.043 ns hold (fast); shift hold
       +0.025 ns (fast); bist as func
   * - ``clock-insertion``
     - insertion 2.804 ns, skew 0.553 ns
   * - ``spine-budget``
     - all 780 lane pins within their budgets: ``in_valid`` and ``in_chan``
       at most 1.997 ns of 3.6, registered inputs at most 2.983 ns of 4.2
       (least margin 1.217 ns, ``u_lane0/cfg_step[3]``), outputs at most
       3.306 ns of 4.8
   * - ``power-ratio``
     - idle 8.1% (11.20 of 137.43 mW), quarter 22.6% (49.50 of 219.11 mW)
   * - ``power-tables``
     - lane 43.67 / 52.32 / 65.10 mW, top 183.20 / 219.11 / 271.76 mW
       (slow, typical, fast); IR at 1.25 times full load 12.70 mV VDD and
       12.47 mV VSS of 24 mV
   * - ``current-density``
     - worst 0.236 of the limit (top TopVia2), worst tap 0.426
   * - ``lane-gating``, ``top-gating``
     - 99.0% and 93.1% of flops behind clock gates
   * - ``lane-clock-activity``
     - every rule passes at full, quarter and idle load
   * - ``lane-utilization``, ``top-utilization``
     - lane 63.0% placed (planned 63 +- 3), 64.9% final; top 57.2% placed
       (planned 57 +- 3), 57.5% final
   * - ``bist-netlist``
     - 5,139 cycles on the final netlists, no fail bit
   * - ``lane-scan``, ``top-scan``
     - lane chains 589, 589, 589 and 586 flops, 19 top chains, every bit
       intact
   * - ``lane-xprop``, ``top-xprop``
     - every control output known after the resets
   * - ``lane-views-compare``, ``top-views-compare``, ``top-abstract-check``
     - port arcs within 7 ps, clock arrival within 1 ps, the top's abstract
       equal to its layout
   * - ``top-antenna``
     - strict deck worst 198.8 against 200, no via ratio at or above 10
   * - ``counter-hold-netlist``
     - 145 checks
   * - ``lane-eco-hold``, ``top-eco-hold``
     - the lane's case misses hold by 0.107 ns and is mended with four
       spares of island 4; the top's misses by 0.045 ns and is mended with
       three spares of island 0 in two rounds (hold then +0.037 ns); no base
       cell added, removed, resized or moved

Open
----

The compact lane's own power table reads 52.32 mW at the typical corner on
the top's bench, against the sign-off's 51.357 mW on the lane's own run,
as the standard lane's did (52.06 against 51.119 mW). Shift hold in flat
timing is 0.025 ns at the fast corner, against 0.056 ns in the standard
outline. Metal fill and density stay with the chip, as for the standard
outline.

Release
-------

Release 4.0 is commit ``3500580``. Its release run in a fresh clone signed
off all four levels in 5,890 s with exit 0, with final DEFs byte-equal to the
record runs' and every own check of both outlines passing
(``runs/release.rst``).
