The top's hand-off views against its routed layout
==================================================

The processor ASIC places ``xpc_top`` as a hardened block, so the top's LEF
abstract and its Liberty model at each corner are hand-off views. No sign-off
level reads them, so they were compared once with the routed top that they
were written from.

The layout was that of commit ``8670f53`` (run ``routed_signoff``, 18 scan
chains), with the constraints of that commit. Its views were written by
``make views`` at commit ``d1f04ec``, and compared by ``make
top-abstract-check`` and ``make top-views-compare`` at commit ``589057b``.

First views of the top
----------------------

The top's Liberty could not be written before ``d1f04ec``. The model stopped
on the crossing bounds between ``clk`` and ``pclk``::

   [ERROR LPN-0006] write_timing_model leaves out path exceptions with -through or -to: the model may be too tight.

These bounds set the requirement of paths from one clock's registers to the
other's, and no arc at a port depends on them. The view's copy of the
constraints now leaves out exceptions with ``-to`` or ``-through``, as the
model does, and the top's resets get recovery arcs in place of setup arcs, as
the lane's ``rst_n`` does. The lane's LEF and Liberty came out byte for byte
as before the change.

Abstract
--------

``make top-abstract-check`` reads the LEF and the final DEF:

.. code-block:: text

   PASS outline: LEF 3612.0 x 2407.86 um, DEF die (0.0, 0.0, 3612.0, 2407.86)
   PASS pins missing from the LEF: 0
   PASS pins of the LEF alone: 0
   PASS pins whose direction, layer or shape differ: 0
   521 pins in the DEF, 521 in the LEF

The abstract blocks Metal1 to TopMetal2 over the whole outline. Its signal
pins carry the antenna areas of the nets behind them.

Liberty
-------

``make top-views-compare`` times the routed top at each corner with its
extracted wires and the lanes' views of that corner, and then the top's model
of that corner alone in a wrapper. Both sessions use the same constraints: a
zero input and output delay on each clock at every port, 0.1 ns input
transition, a 10 fF load, 5% derates on cell and net delays, no uncertainty,
and paths between ``clk`` and ``pclk`` left out. A port's slack then reads as
the model's setup, hold or clock-to-output arc. ``rst_n`` and ``presetn`` are
not compared, since their model arcs come from the bound in the constraints
and not from a clocked check.

The first comparison ran the model without derates. Every input check agreed
within 11 ps, but every output was optimistic in both setup and hold, by 5%
of its clock-to-output time:

.. list-table:: Slow corner, model slack minus layout slack
   :header-rows: 1

   * - Check
     - Model without derates
     - Model under the 5% cell delay derate
   * - input setup (248 ports)
     - +0.011 ns (``scan_en``)
     - +0.011 ns (``scan_en``)
   * - input hold (248 ports)
     - +0.000 ns
     - +0.000 ns
   * - output setup (252 ports)
     - +0.304 ns (``scan_out[7]``)
     - -0.005 ns (``scan_out[12]``)
   * - output hold (252 ports)
     - +0.253 ns (``scan_out[6]``)
     - -0.005 ns (``scan_out[14]``)

The model's setup and hold checks hold the layout's derates, and its
clock-to-output arcs hold none. A parent that derates cell delays by 5%, as
the top's own constraints do for the lanes, times the block as the layout
does. A cell delay derate leaves checks alone. This is stated in the
integration notes.

With the derate, every corner passes:

.. list-table:: Largest slack difference, model minus layout
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - slow
     - +0.011 ns
     - +0.000 ns
     - -0.005 ns
     - -0.005 ns
   * - typical
     - +0.012 ns
     - -0.000 ns
     - -0.005 ns
     - -0.001 ns
   * - fast
     - +0.013 ns
     - -0.000 ns
     - -0.001 ns
     - -0.000 ns

The largest input difference is always at ``scan_en``, whose paths reach
both clocks. The clock arrival that the model gives as its clock tree path
lies within the spread of the routed top's register arrivals:

.. list-table:: Earliest and latest arrival at a register, ns
   :header-rows: 1

   * - Corner
     - ``clk``, layout
     - ``clk``, model
     - ``pclk``, layout
     - ``pclk``, model
   * - slow
     - 2.273 to 2.687
     - 2.333 to 2.592
     - 0.990 to 1.237
     - 1.042 to 1.178
   * - typical
     - 1.429 to 1.693
     - 1.481 to 1.634
     - 0.634 to 0.791
     - 0.667 to 0.754
   * - fast
     - 0.964 to 1.134
     - 0.980 to 1.086
     - 0.428 to 0.537
     - 0.450 to 0.512

The model's range is narrower by up to 95 ps at the slow corner. It serves
only latency reports, since every port arc already holds the arrival of its
own register. The 0.1 ns bound on it was set after these figures were seen.
The model's minimum ``clk`` period is 6.697 ns at the slow corner, 4.163 ns at
the typical and 2.769 ns at the fast.

Bad cases
---------

Each check refused its bad case (``make top-views-compare-bad``, ``make
top-abstract-check-bad``, ``make top-pin-table-bad``): a slow model with one
input's setup arc turned into a hold arc and one output moved to ``pclk``
(``in0_valid`` timed in one view only, output setup off by 12.857 ns), an
abstract 12 um narrower with ``test_mode`` moved by one pin pitch, a DEF with
``test_mode`` 90 um inside the die, and a tap list with one tap off its pin
and one missing.

Not checked
-----------

The views of the rebuilt layout with 19 scan chains were not built here, and
``make views``, ``make top-abstract-check`` and ``make top-views-compare``
must be run on it once it signs off. The recovery arcs of ``rst_n`` and
``presetn`` and the lanes' own views were not compared. The abstract was not
read by a router at a parent level.
