Flow timing against sign-off, shift repair and macro clock lead
================================================================

These runs took release 2.0's RTL through the lane flow at 6.25 ns, four
threads, and compared the flow's own final report with ``signoff run
signoff/xpc_lane.toml --only timing``. Endpoints were compared one by one at
each corner (4,877 setup and 4,874 hold ends in func mode). Setup still
misses at the slow corner on this RTL, which the lane RTL work is to close.

Hold disagreement
-----------------

Release 2.0's lane ended with -0.007 ns of hold at the fast corner in the
flow's timer and +0.027 ns in sign-off, on ``B_BIST_REN`` of the second
macro. The same disagreement showed at 6.25 ns: the flow read +0.054 ns at
the fast corner where sign-off read +0.072 ns, on the BIST pins of the first
macro. Three differences were found, each shown by swapping one input of
the flow's session for sign-off's.

- The flow's extraction saw vias of 2 milliohm. The platform's wire values
  for estimates (``set_layer_rc -via``, 2.0e-3) overwrite the cut layers'
  resistance in the technology, and the extraction that follows reads it
  there. Sign-off sets the LEF's 20 ohm (Via1 to Via4), 22 ohm (Cont), 4 and
  2.2 ohm (TopVia1, TopVia2). The flow's parasitics held a median 0.15 of
  sign-off's resistance per net (the clock input net: 418 ohm against 834).
  With the LEF's values the median ratio is 1.004.
- The flow reads the kit's standard-cell Liberty (revision 0.1.4), sign-off
  the flow platform's copy (0.1.3). The newer files give each input pin a
  capacitance range, which the timer reads as a lower early and a higher late
  load. This makes the flow stricter by about 20 ps of hold, and is the main
  part of the disagreement (below).
- The final stages read the constraints before any parasitics, so the
  port budgets counted from a register chosen on unrouted wires, and the
  typical corner was not timed at all.

.. list-table:: Fast-corner hold at two BIST pins of the first macro (ns), build of 08:57
   :header-rows: 1

   * - Session
     - ``A_BIST_ADDR[1]``
     - ``B_BIST_REN``
     - Worst
   * - flow as it was
     - +0.0537
     - +0.0728
     - +0.0537
   * - flow, LEF via resistance
     - +0.0493
     - +0.0690
     - +0.0493
   * - the same, with sign-off's Liberty copy
     - +0.0690
     - +0.0858
     - +0.0690
   * - flow's timer on sign-off's parasitics and Liberty
     - +0.0722
     - +0.0853
     - +0.0722
   * - sign-off
     - +0.0722
     - +0.0853
     - +0.0722

The kit's Liberty is kept, since it is the stricter of the two. The final
stages now extract with the LEF's via resistance, time slow, typical and fast
together, take the port reference on the extracted wires, and repair hold and
setup there, routing again only the nets whose pins changed (the ECO stage
repairs hold only). A hold miss now fails the stage.

.. list-table:: Lane final figures (ns), func mode, commit ``653ecd4``
   :header-rows: 1

   * - Corner
     - Setup, flow
     - Setup, sign-off
     - Hold, flow
     - Hold, sign-off
   * - slow
     - -0.375
     - -0.324
     - +0.286
     - +0.311
   * - typical
     - +0.492
     - +0.601
     - +0.182
     - +0.203
   * - fast
     - +0.763
     - +0.845
     - +0.096
     - +0.119

The flow is stricter at every corner. One end at a time, it is more than
5 ps less strict only where sign-off leaves over 0.55 ns of hold (at most
0.011 ns) or over 1.26 ns of setup (at most 0.149 ns, at the macros' enable
pins). The gate driving such a pin has a second input whose long net carries
no timed path, and sign-off's timer takes the slew of that input's arc too.
The top's final stage ends at -0.135/+1.301/+1.796 ns of setup and
+0.402/+0.205/+0.096 ns of hold, against sign-off's -0.105/+1.331/+1.824 and
+0.444/+0.238/+0.124 ns.

Shift repair
------------

The scan-shift repair after the tree ran setup repair at the 50 ns shift
period, where every path met its margin, and the repair spent that slack on
area: it sized 1,816 cells down, among them cells that mission mode's repair
had just sized up. It now takes no cell smaller and removes no buffer, and it
repairs shift setup only where shift misses its margin.

.. list-table:: Func mode at the clock tree, placement wires
   :header-rows: 1

   * - Stage
     - Before, WNS / TNS (ns)
     - After, WNS / TNS (ns)
   * - ``4_1_cts``, slow setup
     - -0.521 / -28.07
     - -0.521 / -28.07
   * - ``4_cts``, slow setup
     - -1.187 / -132.4
     - -0.521 / -28.03
   * - ``4_cts``, hold slow / fast
     - -0.530 / -0.266
     - +0.288 / +0.100
   * - global route, before its repair
     - -0.983 / -105.6
     - -0.598 / -31.9

Macro clock lead
----------------

The macros' clock pins now stay out of the tree build. Afterwards, a buffer
beside the root gate starts their branch, each macro gets a buffer of its
own, and delay buffers go ahead of each until its clock pins lead the
registers that capture its read data by ``MACRO_CLOCK_LEAD`` (0.3 ns at the
slow corner). The capture registers are found from the macros' ``DOUT``
pins, so the collar's new capture registers join them without a change.
Seven delay buffers were needed for each macro. A first try hung the branch
straight on the root gate, whose weak output then slowed the whole tree by
up to 1.2 ns.

.. list-table:: Arrivals and slack at the slow corner (ns)
   :header-rows: 1

   * - Figure
     - Before, ``4_1_cts``
     - After, ``4_1_cts``
     - Before, ``7_eco``
     - After, ``7_eco``
   * - macros' clock pins
     - 1.787 to 1.803
     - 1.573 to 1.625
     - 1.913 to 1.950
     - 1.703 to 1.745
   * - capture registers (104)
     - 1.790
     - 1.877
     - 1.924
     - 1.973
   * - ``DOUT`` to capture, setup
     - -0.521
     - -0.321
     - -0.541
     - -0.375
   * - func setup, WNS / TNS
     - -0.521 / -28.07
     - -0.321 / -6.31
     - -0.541 / -28.35
     - -0.375 / -12.95
   * - macro inputs, setup (slow) / hold (fast)
     - +1.934 / +0.103
     - +1.648 / +0.102
     - +1.683 / +0.101
     - +1.305 / +0.106
   * - lane arrivals, spread / latest
     - 0.190 / 2.030
     - 0.410 / 2.107
     - 0.224 / 2.156
     - 0.428 / 2.261

Sign-off on the routed lane gives -0.324 ns of setup, and the macros' inputs
keep at least 1.26 ns of setup and 0.12 ns of hold at every corner there. Flat over the top and four lanes (``make clock-insertion``) the
latest arrival is 2.918 ns (limit 5.1) and the skew 0.438 ns (limit 0.7,
release 2.0 0.301).

The lane model's clock tree paths run to its earliest and latest sink, and
the top balances its registers to their midpoint. With the macros leading,
the slow view's min clock tree path fell from 1.758 to 1.516 ns, and the
midpoint moved from 0.014 ns above the registers' mean to 0.048 ns below it
(fast: 0.001 above to 0.014 below). Each view now notes that offset at its
clock pin, and the top adds it. The top's tree then takes two rounds of delay
buffers instead of one, and its clock tree stage ends at -0.740 ns of setup
against -0.846 ns before. The lane's views still match its layout within
0.012 ns.

Every mode in the final stages
------------------------------

The final stage and the ECO stage now time ``func``, ``shift`` and ``bist``
at the slow, typical and fast corners in one session, each mode from its own
SDC. The timer of the place-and-route tool holds several modes (``set_mode``,
``define_scene``): the func mode keeps the three corners' scenes, and shift
and BIST get a scene for each corner. Each mode's constraints are read again
once the wires are extracted, with the port delays cleared and the clocks
propagated, and every scene reads its corner's parasitics. Setup and hold
repair take all nine scenes together, a stage fails on a hold miss in any
scene, and a repair may not take a scene's setup below zero or lower it
there by more than 1 ps. The designs have no generated clock, so the mixing
of corners in a divided clock's latency (sign-off's closing notes) does not
arise.

Two checks were run on the lane's final layout before the merge of
``0a78f26``. The nine scenes of one session gave the same worst setup and
hold, to 0.1 ps, as three sessions of one mode each. A hold repair with a
margin of 0.07 ns in that session found 11 ends (10 in func and BIST at the
macros' BIST pins, one in shift alone at the scan input of
``u_sequencer.ingress_h_re[0]``), and took shift's fast hold from +0.050 to
+0.089 ns. In the builds below no stage needed a repair round, since every
mode met hold on the routed wires.

The figures are those of commit ``926a61c`` (main's ``0a78f26`` merged),
built with ``make THREADS=4 lane-eco top-eco``, against ``signoff run
signoff/xpc_lane.toml --only timing --out build/signoff_timing_lane`` and the
same for the top. BIST mode holds the same case analysis as func and gives
the same figures at both levels.

.. list-table:: Lane, worst slack (ns), flow's ``7_eco`` / sign-off
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, flow / sign-off
     - Hold, flow / sign-off
   * - func, bist
     - slow
     - +0.183 / +0.219
     - +0.222 / +0.248
   * - func, bist
     - typical
     - +0.582 / +0.720
     - +0.119 / +0.140
   * - func, bist
     - fast
     - +0.795 / +0.891
     - +0.052 / +0.068
   * - shift
     - slow
     - +1.251 / +1.308
     - +0.285 / +0.339
   * - shift
     - typical
     - +2.707 / +2.742
     - +0.144 / +0.193
   * - shift
     - fast
     - +3.551 / +3.573
     - +0.069 / +0.105

.. list-table:: Top, worst slack (ns), flow's ``7_eco`` / sign-off
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, flow / sign-off
     - Hold, flow / sign-off
   * - func, bist
     - slow
     - +0.173 / +0.150
     - +0.438 / +0.476
   * - func, bist
     - typical
     - +1.358 / +1.376
     - +0.226 / +0.259
   * - func, bist
     - fast
     - +1.750 / +1.771
     - +0.103 / +0.131
   * - shift
     - slow
     - +4.614 / +4.709
     - +0.307 / +0.336
   * - shift
     - typical
     - +6.606 / +6.670
     - +0.161 / +0.185
   * - shift
     - fast
     - +7.522 / +7.554
     - +0.080 / +0.098

The flow is the stricter in every mode and corner but one. At the top's slow
corner both timers find the same worst setup path, from the lane view's
``u_lane1/tel_data[17]`` through ``load_slew505`` (``sg13g2_buf_1`` into
0.25 pF, 1.6 ns of slew) to ``u_crossing.tel_value[17]``. The flow gives the
``sg13g2_a22oi_1`` behind that buffer 1.142 ns, and sign-off 1.180 ns::

    flow:     0.253    1.592    1.502    6.033 ^ load_slew505/X (sg13g2_buf_1)
              0.048    0.770    1.142    7.175 v _1739_/Y (sg13g2_a22oi_1)
    sign-off: 254.1029 1.6008   1.5307   6.0330 ^ load_slew505/X (sg13g2_buf_1)
              50.0870  0.7970   1.1805   7.2135 v _1739_/Y (sg13g2_a22oi_1)

This is func mode, timed as before, and the path meets timing in both. Why
the two timers part on so slow an edge was not found.

Hold in a metal-only change
---------------------------

A hold miss in the ECO stage was mended with ``repair_timing``, which added
buffers outside the spares. The stage now puts delays from free spares ahead
of each end that misses in any mode, counting one delay for each 0.05 ns of
the miss, routes only the touched nets again, extracts and times every mode,
and repeats for up to three rounds. An inverter pair of the nearest island
is taken first, then an AND-OR, mux or XOR that passes its first input, then
two NAND or NOR gates. An end that no free spare can reach stops the stage
with its name, net and slack. The spares taken go into ``7_eco/eco.json``
(``hold_ends``), and the patch step counts them as used, since their inputs
are no longer tied.

The first run of the positive case showed that the router also changes base
layers. Its antenna cure at the end of detailed routing put a diode
(``ANTENNA_3``) on the new wire and moved fill aside, and the cell comparison
refused the layout (1 cell removed, 3 added). The ECO stage's routes now cure
antennas with metal bridges alone, cells that global routing adds are taken
out again and the base's fill put back, and a cell change after detailed
routing stops the stage.

The case ``tests/cases/xpc_lane_eco_short_path.tcl`` connects the first
memory's ``B_BIST_ADDR[2]`` straight to the register with the earliest clock
within 200 um of the pin (``u_sequencer.forward_w_hv[12]`` in this build),
on the lane's ``6_final``.

.. list-table:: Lane, the short path before and after the spare repair (ns)
   :header-rows: 1

   * - Figure
     - Edit routed
     - After one round
   * - hold, func and bist, slow / typical / fast
     - -0.065 / -0.079 / -0.100
     - +0.227 / +0.122 / +0.053
   * - hold, shift, fast
     - +0.069
     - +0.069
   * - setup, func, slow
     - +0.183
     - +0.183
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0

The stage took ``spare5_inv_2_0``, ``spare5_inv_2_1`` and
``spare5_a21o_1_0`` and routed 6 nets again::

    spare hold repair, round 1: 1 ends miss hold
      g_macro[0].u_sram.u_macro/B_BIST_ADDR[2] (net u_sequencer.forward_w_hv\[12\], -0.100 ns in func fast): spare5_inv_2_0, spare5_inv_2_1, spare5_a21o_1_0 ahead
    spare hold repair, round 1: 6 nets routed again
    PASS base layers: 0 added, 0 removed, 0 resized, 0 moved

``make lane-eco-hold`` runs this case and compares every cell of the result
with the base DEF (``scripts/frozen_cells.py``, since the lane's sign-off
settings have no ``[frozen]`` table). ``make lane-eco-hold-bad`` runs it
with ``ECO_HOLD_SPARES=0`` and passes only if the stage stops::

    hold miss at g_macro[0].u_sram.u_macro/B_BIST_ADDR[2] (net u_sequencer.forward_w_hv\[12\], -0.100 ns in func fast): no free spare is left to delay it, and a metal-only change adds no cell

``make lane-frozen-bad`` passes only if the cell comparison refuses the
positive case's DEF with one spare resized, one moved, one removed and one
buffer added. On the current base both levels' ECO stages still report
``no edits: 0 nets routed again`` and pass. The top has no hold case of its
own, and a real metal-only change has not yet taken this path.

Not checked
-----------

- Until commit ``892ccef`` the final and ECO stages timed func mode alone,
  and shift and BIST were judged only at sign-off. Both stages now time every
  mode (*Every mode in the final stages*, below).
- Until commit ``2deb2c8`` a hold repair in the ECO stage added buffers
  outside the spares. It now takes spares alone (*Hold in a metal-only
  change*, below).
- At the top's slow corner the flow reads func and BIST setup 23 ps less
  strictly than sign-off, on one path (below). The cause is not settled.
- The top's reset recovery at the lanes' ``rst_n`` (-0.105 ns in sign-off,
  -0.14 ns in the flow's timer, -0.19 ns there without the lead) and the
  lane's own setup miss remain for the RTL and constraint work.
- The bench's ``test=resets`` fails on this RTL at 6.25 ns (trial due at
  21,400 ns starts at 23,037 ns), so bench, coverage and mutants fail in the
  lane's function checks. The flow changes touch no RTL.

Since
-----

Two items above were taken up for the release 3.0 sign-off (*Release 3.0
sign-off*, ``runs/release_3_0.rst``): the top's flow now keeps every edge
within 1.0 ns, which removed the slow edge on which the flow read 23 ps less
strictly than sign-off (the flow is the stricter on every top path compared
afterwards), and the top has a spare hold case of its own (``make
top-eco-hold``, ``make top-eco-hold-bad``).
