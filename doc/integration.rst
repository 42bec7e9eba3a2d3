Erode-XPC integration notes
===========================

Erode-XPC is delivered as one hardened top, ``xpc_top``, that holds four
copies of the hardened lane ``xpc_lane``. The processor ASIC places two copies
of the top, one per feeder link, and connects their supply taps, ports and
test controls. This document says what the block expects of its neighbours
and how its views are built.

The figures below come from the layout of commit ``8670f53`` (run
``routed_signoff``), which has 18 scan chains. The RTL has since gained chain
18, and its layout is being rebuilt. Every view and table named here must be
built again from that layout before hand-off (see *Views*).

Views
-----

``make views`` builds the views of both levels from the final layout, in
``build/xpc_lane/7_views`` and ``build/xpc_top/7_views``. ``make lane-views``
and ``make top-views`` build one level each. The views are built, not
committed.

.. list-table:: Views of each level (``NAME`` is ``xpc_lane`` or ``xpc_top``)
   :header-rows: 1

   * - View
     - File
     - Written from
   * - GDS
     - ``NAME.gds``
     - the final layout with the cells' and macros' GDS
   * - LEF abstract
     - ``NAME.lef``
     - the final layout, every used layer blocked over the outline
   * - Liberty, slow, typical and fast
     - ``NAME_slow_1p08V_125C.lib``, ``NAME_typ_1p20V_25C.lib``,
       ``NAME_fast_1p32V_m40C.lib``
     - the final layout with that corner's extracted wires, in a session with
       that corner alone
   * - netlist
     - ``NAME.v``
     - the final layout, without fill cells
   * - SPEF, one per corner
     - ``NAME_slow_1p08V_125C.spef`` and the others
     - the final extraction, scaled to the corner
   * - SDC, one per mode
     - ``NAME_func.sdc``, ``NAME_shift.sdc``, ``NAME_bist.sdc``
     - the mode's constraints read on the routed tree with its wires and
       written out whole

Each Liberty model is written from the mission-mode constraints without
their driving cells and case analysis, so one model serves every mode of a
parent that sets the test controls itself. The crossing bounds between
``clk`` and ``pclk`` are left out, as they change no arc at a port. The
resets (``rst_n``, and ``presetn`` at the top) have recovery arcs and no
removal arcs. Each SDC holds its clocks, port budgets, driving cells, loads,
derates, case analysis and exceptions, and sources no other file.

The top's flow and sign-off read the lane's LEF and Liberty from
``build/xpc_lane/7_views``, so ``make top-route`` builds the lane's views
first. ``make signoff`` builds both levels and runs the sign-off command and
the own checks, and the runs table (*Runs*) says which commit each result
comes from. The tools that build each view are named in the tool notes
(*Tools*, in the ``tools`` folder).

The views for the figures of this document were built by ``make views`` at
commit ``d1f04ec`` from the layout of ``8670f53``. No sign-off level reads
the top's own LEF and Liberty. They were compared once with the routed top
(run record *The top's hand-off views against its routed layout*):
``make top-abstract-check`` found the outline and all 521 pins of the LEF
equal to the final DEF, and ``make top-views-compare`` found every port's
setup, hold and clock-to-output arc of each corner's model within 13 ps of
the routed top's own timing.

The model's clock-to-output arcs hold no on-chip variation, while its setup
and hold checks hold the layout's 5% derates. The parent must therefore
derate cell delays by 5% (``set_timing_derate -cell_delay``, early 0.95 and
late 1.05), as the top does for the lanes. Without that derate the outputs
read up to 0.30 ns optimistic at the slow corner in both setup and hold.

Outline and pins
----------------

The top is 3,612.00 x 2,407.86 um. Its pins are 0.2 x 1.0 um, on Metal3 on the
west and east edges and on Metal4 on the south edge, at a pitch of 3.36 um.
Ingress pins are on the west edge level with their lanes, egress pins on the
east edge, and the APB, test, ``pclk``, ``rst_n`` and ``presetn`` pins on the
south edge below the west zone. ``clk`` is on the south edge at the centre.
Every port is registered next to its pin. The LEF abstract blocks Metal1 to
TopMetal2 over the whole outline, so nothing of the chip is routed over the
block.

.. include:: top_pins.rst

Clocks
------

``clk`` enters on the south edge at the centre of the top and climbs the
plain channel between the west and east lane pairs to the root at the spine's
centre. The top's tree then reaches the four lane clock pins, which sit at the
centre of each lane's pin edge, so the four branches mirror each other.
Insertion is budgeted at 2.3 ns from the ``clk`` port to a lane pin and 2.3 ns
inside a lane at the slow corner, within the specification's 5.1 ns.

.. list-table:: ``clk`` arrival at the slow corner, flat over both levels, midway between early and late
   :header-rows: 1

   * - Part
     - Clock pins
     - At the lane pin
     - First
     - Mean
     - Last
   * - each lane
     - 2,283
     - 0.709 to 0.711 ns
     - 2.617 ns
     - 2.711 ns
     - 2.817 ns
   * - top's own registers
     - 697
     - 
     - 2.620 ns
     - 2.684 ns
     - 2.752 ns

Insertion is 2.817 ns, 0.71 ns to a lane pin and 2.11 ns inside the lane, and
the spread is 0.200 ns over all 9,829 ``clk`` register and SRAM clock pins.
These figures come from ``make clock-insertion`` at commit ``589057b`` on the
sign-off netlists and parasitics of run ``routed_signoff``.

The neighbours exchange data system-synchronously, so the insertion of their
own clock must match the arrival at the block's port registers, which the
port budgets count from. The top's sign-off gives the mean arrival over its
own registers at each corner:

.. list-table:: Mean clock arrival at the top's registers (sign-off of run ``routed_signoff``)
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - 2.685 ns
     - 1.684 ns
     - 1.129 ns
   * - ``pclk``
     - 1.185 ns
     - 0.739 ns
     - 0.487 ns

``pclk`` is asynchronous to ``clk``. All crossings are inside the top, bounded
to one period of the receiving clock.

Port budgets
------------

Each budget is the share of the period outside the block, counted from the
mean arrival of the clock at the block's registers. Every minimum delay is
0 ns. ``clk`` runs at 7.14 ns and ``pclk`` at 20.0 ns in ``func`` and
``bist``, and both at 50 ns in ``shift``.

.. list-table:: Port budgets outside the block
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` and ``bist``
     - ``shift``
   * - ``in{i}_*`` inputs
     - ``clk``
     - 2.9 ns
     - 2.9 ns
   * - ``in{i}_ready``
     - ``clk``
     - 2.9 ns
     - 2.9 ns
   * - ``out{i}_*``
     - ``clk``
     - 3.6 ns
     - 3.6 ns
   * - ``apb_*``
     - ``pclk``
     - 9.0 ns
     - 9.0 ns
   * - ``scan_in`` and ``scan_out`` of chains 0 to 16 and 18
     - ``clk``
     - ``scan_out`` 1.428 ns, ``scan_in`` held at 0
     - 10.0 ns
   * - ``scan_in[17]`` and ``scan_out[17]``
     - ``pclk``
     - ``scan_out`` 4.0 ns, ``scan_in`` held at 0
     - 10.0 ns
   * - ``scan_en``
     - ``clk`` and ``pclk``
     - held at 0
     - 10.0 ns
   * - ``test_mode``
     - 
     - held at 0
     - held at 1
   * - ``rst_n``, bound from the port inside the block
     - 
     - 4.5 ns
     - 10.0 ns
   * - ``presetn``, bound from the port inside the block
     - 
     - 9.0 ns
     - 9.0 ns

The sign-off times every port with a ``sg13g2_buf_4`` driving it and a load of
10 fF.

Resets
------

Both resets are asynchronous, active low and released inside the block through
two-flop synchronizers, in the top and in every lane for ``rst_n``, so the chip
may release them at any time. Removal is not checked. Either reset may be
applied alone, and the interface document (*Erode-XPC interface*, *Meeting
requests*) gives every outcome.

.. list-table:: After each reset is released
   :header-rows: 1

   * - Reset
     - Sequence
     - First access allowed
   * - ``rst_n``
     - each lane sweeps its state (256 cycles), the register file is sent
       again and ``STATUS`` bit 6 falls, then ``in{i}_ready`` rises
     - a sample once ``in{i}_ready`` is high; an APB access at any time, since
       no APB access waits on the core side (a telemetry read during the
       reset ends with ``apb_pslverr``)
   * - ``presetn``
     - the reset values are sent to the lanes, which lowered ``in{i}_ready``
       while the reset was seen, then ``in{i}_ready`` rises
     - an APB access in the first cycle, served after up to two wait states

A sample offered in the first cycle after ``rst_n`` is released is not
transferred. A ``CLEAR`` or a BIST start written while ``rst_n`` is asserted
is dropped.

Test
----

Scan is full, with mux-D scan flops. ``test_mode`` must be high for the whole
scan test, so that the resets come straight from ``rst_n`` and ``presetn``
(which the tester holds high while shifting) and the macros stay idle.
``scan_en`` is high to shift and low to capture. Both clocks shift at 50 ns
(20 MHz), and each chain shifts on one clock.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - ``4i`` to ``4i+3``, through lane ``i`` as its chains 0 to 3
     - ``clk``
     - 570, 570, 570, 567
   * - 16, the top's ``clk`` flops of the west zone
     - ``clk``
     - 349
   * - 18, the top's ``clk`` flops of the east zone
     - ``clk``
     - 348
   * - 17, the ``pclk`` flops
     - ``pclk``
     - 413

These lengths are those of the placed netlist in the specification
(*Erode-XPC specification*, *Clocks, gating and reset*). The exact lengths of
the final netlist come from ``make top-scan``. The longest chain sets the load
time, 570 shifts or 28.5 us.

Memory BIST tests all twelve macros at 140 MHz in mission mode (``test_mode``
low). It is started by writing 1 to bit 0 of ``CTRL``. ``STATUS`` bit 4 shows
it running and bit 5 done, and ``BIST_FAIL`` then holds a fail bit for each
macro and port (24 bits). The lanes stop and drain first and sweep after. A
BIST takes at most 5,200 ``clk`` cycles (about 37 us) from the start to done,
and the gate-level run of the final netlists took 5,139 (*Erode-XPC
verification*, *Memory BIST*).

Power
-----

The top carries its grid on TopMetal1 (vertical, outside the lanes) and
TopMetal2 (horizontal, across the die), joined to each lane's TopMetal1
straps. The static IR drop budget is 1.0% in the top's grid and 0.6% inside
each lane at full-load power. Supply enters at five TopMetal2 taps per rail,
three on the north edge and two on the south, on the outermost straps of each
rail. The sign-off takes each tap as an ideal source. The chip must feed each
tap from TopMetal2 or from above, since the abstract blocks the rest of
TopMetal2 over the block.

.. include:: top_taps.rst

The currents are those of full-load power (203 mW at 1.2 V) in the top's
sign-off run of run ``routed_signoff``, and they add up to 169 mA per rail.
The IR limit applies at 1.25 times full load, where each tap carries 1.25
times its current.

Power and IR
------------

The power of the three workloads and the static IR drop of each rail at both
levels are measured in the run record *Power and static IR drop of both
levels*. Its tables of power by workload and of drop by rail belong in this
section, with the run that made them.

Metal fill and density
----------------------

The block's GDS carries filler cells but no metal fill, and metal density was
not checked at either level. Fill and the density checks are left to the chip,
over the block's area too, in every layer from Metal1 to TopMetal2. The
block's timing was extracted without fill.

Not checked
-----------

- the views of the rebuilt layout with 19 scan chains, and the tables of this
  document from it
- the abstract in a router at a parent level, and the chip's connection to
  the supply taps
- the recovery arcs of ``rst_n`` and ``presetn`` in the top's Liberty against
  the layout
- metal fill and density, and the fill's effect on timing

Figures that rest on the macros' Liberty are estimates where that Liberty is
the kit's only view: the macro timing is characterized at the three corners,
and the macro's internal power is taken as the kit states it.
