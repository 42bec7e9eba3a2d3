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

Not checked
-----------

- Shift and BIST modes are not timed in the final stages. Sign-off's shift
  hold is +0.119 ns (lane) and +0.090 ns (top) at the fast corner.
- On a real metal-only change, a hold repair in the ECO stage adds cells
  outside the spares.
- The top's reset recovery at the lanes' ``rst_n`` (-0.105 ns in sign-off,
  -0.14 ns in the flow's timer, -0.19 ns there without the lead) and the
  lane's own setup miss remain for the RTL and constraint work.
- The bench's ``test=resets`` fails on this RTL at 6.25 ns (trial due at
  21,400 ns starts at 23,037 ns), so bench, coverage and mutants fail in the
  lane's function checks. The flow changes touch no RTL.
