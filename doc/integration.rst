Erode-XPC integration notes
===========================

Erode-XPC is delivered as one hardened top, ``xpc_top``, that holds four
copies of the hardened lane ``xpc_lane``. Chip integration places the top and
connects its supply taps, ports and test controls. This document says what the
block expects of its neighbours and how its views are built.

Deliverables
------------

Every view is built by make from a clean checkout, with the installed tools
named in the tool notes (``tools/README.rst``).

.. list-table::
   :header-rows: 1

   * - View
     - Lane
     - Top
   * - netlist after synthesis
     - ``make lane-synth``
     - ``make top-synth``
   * - placed database and DEF
     - ``make lane-place``
     - ``make top-place``
   * - routed database, GDS, netlist, SPEF per corner, SDC
     - ``make lane-route``
     - ``make top-route``
   * - LEF abstract, Liberty per corner (slow, typical, fast), netlist, SPEF,
       SDC of the routed layout
     - ``make lane-views``, one corner a session
     - 

The top's timing reads the lane's views, so ``make top-route`` builds the lane
first. ``make signoff`` builds both levels and runs the sign-off command and
the own checks. The runs table (``runs/runs.rst``) says which commit each
result comes from.

Clocks
------

``clk`` enters on the south edge at the centre of the top and climbs the
plain channel between the west and east lane pairs to the root at the spine's
centre. The top's tree then reaches the four lane clock pins, which sit at the
centre of each lane's pin edge, so the four branches mirror each other.
Insertion is budgeted at 2.3 ns from the ``clk`` port to a lane pin and 2.3 ns
inside a lane at the slow corner, within the specification's 5.1 ns. The
routed layout takes 0.69 ns to each lane pin and 2.05 ns inside, 2.74 ns in
all, with a spread of 0.21 ns over every ``clk`` register and SRAM clock pin
(``make clock-insertion``). The
neighbours exchange data system-synchronously, so their own insertion must
match the block's mean arrival, which the port budgets count from.

``pclk`` is asynchronous to ``clk``. All crossings are inside the top, bounded
to one period of the receiving clock.

Ports
-----

.. list-table:: Port budgets outside the block
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``in{i}_*``
     - ``clk``
     - 2.9 ns
     - 2.9 ns (``in{i}_ready``)
   * - ``out{i}_*``
     - ``clk``
     - 
     - 3.6 ns
   * - ``apb_*``
     - ``pclk``
     - 9.0 ns
     - 9.0 ns

Every port is registered next to its pin. Ingress pins are on the west edge,
egress pins on the east edge, and the APB, test, ``pclk`` and ``presetn`` pins
on the south edge below the west zone.

Resets
------

Both resets are asynchronous, active low and released inside the block, so
they need no timing at the chip level beyond a bound. Either reset may be
applied alone; the interface document (*Erode-XPC interface*, *Meeting
requests*) gives the outcome. After ``rst_n`` is released, each lane sweeps its
state (256 cycles) and the register file is sent again before ``in{i}_ready``
rises.

Test
----

Scan is full, with 18 chains: 0 to 15 through the lanes, 16 through the top's
``clk`` flops and 17 through its ``pclk`` flops. ``test_mode`` must be high for
the whole scan test, so that the resets come straight from the ports and the
macros stay idle. Memory BIST is started and read over APB (``CTRL`` and
``BIST_FAIL``) and runs at 140 MHz in about 5,200 cycles.

Power
-----

The top carries its grid on TopMetal1 (vertical, outside the lanes) and
TopMetal2 (horizontal, across the die), joined to each lane's TopMetal1
straps. The static IR drop budget is 1.0% in the top's grid and 0.6% inside
each lane at full-load power. Supply enters at five TopMetal2 taps per rail,
three on the north edge and two on the south.

Figures that rest on the macros' Liberty are estimates where that Liberty is
the kit's only view: the macro timing is characterized at the three corners,
and the macro's internal power is taken as the kit states it.
