Erode-XPC integration notes
===========================

Erode-XPC is delivered as one hardened top, ``xpc_top``, that holds four
copies of the hardened lane ``xpc_lane``. The processor ASIC places two copies
of the top, one per feeder link, and connects their supply taps, ports and
test controls. This document says what the block expects of its neighbours
and how its views are built.

This is release 1.1, whose layouts are a change in metal on the base layouts
of commit ``44d56b5`` (*Spare cells and metal-only changes* below). The
figures below come from the layouts built from commit ``ebba203``, signed off
at both levels in the whole runs of run ``eco_1_1`` (run record *Release 1.1:
the metal-only change*), and from the own checks on those layouts.

Views
-----

``make views`` builds the views of both levels from the final layout (the
change of release 1.1 on the base), in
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

Each Liberty model gives its delays without on-chip variation and its checks
with the block's own, at every corner and at both levels:

.. list-table:: On-chip variation in each Liberty model
   :header-rows: 1

   * - Part of the model
     - Liberty timing types
     - The block's 5% derates
     - At the parent
   * - clock-to-output and combinational arcs
     - ``rising_edge``, ``combinational``
     - not held, nominal
     - the parent's cell delay derate applies
   * - clock latency inside the block
     - ``min_clock_tree_path``, ``max_clock_tree_path``
     - not held, nominal
     - read as given, with no derate
   * - setup, hold and recovery checks, minimum period and pulse width
     - ``setup_rising``, ``hold_rising``, ``recovery_rising``,
       ``minimum_period``, ``min_pulse_width``
     - held, early 0.95 and late 1.05 on cells and wires
     - left alone by a cell delay derate

The parent must derate cell delays by 5% (``set_timing_derate -cell_delay``,
early 0.95 and late 1.05), as the top does for the lanes and as the sign-off
requires at every level. The delays are nominal so that this derate counts
the block's variation once. A model that held it would be derated twice at
the parent, at the slow corner up to 0.17 ns too pessimistic at the lane's
outputs and 0.34 ns at the top's, and without the parent's derate the same
outputs read optimistic by as much. A check holds the block's derates
because it joins a late and an early path inside the block into one figure,
which no derate at the parent can rebuild. The latency is the layout's
nominal clock arrival at its earliest and latest register, macros included.
It serves latency reports only, since every port arc holds the arrival of
its own register, and a parent that needs a derated insertion must derate
the block's share itself.

The sign-off command does not judge a block's Liberty against its layout, and
no sign-off level reads the top's own LEF and Liberty, so ``make signoff``
compares each level's views with its routed layout (run records *The top's
hand-off views against its routed layout* and *On-chip variation in the
views*). ``make lane-views-compare`` and ``make top-views-compare`` time the
routed level at each corner with its extracted wires and its macros' views,
and then the model of that corner alone in a wrapper. Both sessions apply
the parent's 5% derates to cells and wires and give every port a zero delay,
a 0.1 ns input transition and a 10 fF load. Every port's setup, hold and
clock-to-output arc must agree within 20 ps, and the earliest and latest
clock arrival at a register, taken without derates, within 0.1 ns.

The views for the figures of this document were built by ``make views`` from
the layouts of commit ``ebba203``. On them, ``make top-abstract-check`` found
the outline and all 523 pins of the top's LEF equal to the final DEF, and both
levels' models agree with their layouts at every corner:

.. list-table:: Models against layouts, largest port arc difference and nominal clock arrival (layout and model within 1 ps)
   :header-rows: 1

   * - Corner
     - Lane port arcs
     - Lane ``clk``
     - Top port arcs
     - Top ``clk``
     - Top ``pclk``
   * - slow
     - 11 ps
     - 1.650 to 1.918 ns
     - 8 ps
     - 2.137 to 2.439 ns
     - 0.943 to 1.060 ns
   * - typical
     - 10 ps
     - 1.071 to 1.229 ns
     - 7 ps
     - 1.383 to 1.558 ns
     - 0.608 to 0.686 ns
   * - fast
     - 9 ps
     - 0.728 to 0.838 ns
     - 6 ps
     - 0.941 to 1.065 ns
     - 0.418 to 0.473 ns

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
     - 2,299
     - 0.713 to 0.720 ns
     - 2.408 to 2.417 ns
     - 2.549 to 2.558 ns
     - 2.617 to 2.627 ns
   * - top's own registers
     - 699
     - 
     - 2.486 ns
     - 2.594 ns
     - 2.669 ns

Insertion is 2.669 ns, 0.72 ns to a lane pin and 1.91 ns inside the lane, and
the spread is 0.261 ns over all 9,895 ``clk`` register and SRAM clock pins,
the spare flops included. These figures come from ``make clock-insertion`` on
the sign-off netlists and parasitics of the layouts of ``ebba203``.

The neighbours exchange data system-synchronously, so the insertion of their
own clock must match the arrival at the block's port registers, which the
port budgets count from. The top's sign-off gives the mean arrival over its
own registers at each corner:

.. list-table:: Mean clock arrival at the top's registers (sign-off of the layout of ``ebba203``)
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
   * - ``clk``
     - 2.595 ns
     - 1.634 ns
     - 1.094 ns
   * - ``pclk``
     - 1.082 ns
     - 0.682 ns
     - 0.457 ns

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
     - 495, 495, 495, 493
   * - 16, the top's ``clk`` flops of the west zone
     - ``clk``
     - 349
   * - 18, the top's ``clk`` flops of the east zone
     - ``clk``
     - 348
   * - 17, the ``pclk`` flops
     - ``pclk``
     - 413

These are the lengths of the final netlists, from ``make top-scan`` on the
layouts of ``ebba203``, where every chain shifts intact. No chain holds a
spare flop. The longest chain
sets the load time, 495 shifts or 24.75 us.

Memory BIST tests all twelve macros at 140 MHz in mission mode (``test_mode``
low). It is started by writing 1 to bit 0 of ``CTRL``. ``STATUS`` bit 4 shows
it running and bit 5 done, and ``BIST_FAIL`` then holds a fail bit for each
macro and port (24 bits). The lanes stop and drain first and sweep after. A
BIST takes at most 5,200 ``clk`` cycles (about 37 us) from the start to done,
and the gate-level run of the final netlists took 5,139 (*Erode-XPC
verification*, *Memory BIST*).

Spare cells and metal-only changes
----------------------------------

Both levels carry spare islands (*Erode-XPC specification*, *Spare cells*):
16 in the lane (256 cells) and two in the top (32 cells). Each island holds
two NAND2, two NOR2 and two inverters, a mux, an AND-OR, an XOR, a scan flop
and its ties. Spare flops take the clock of the nearest flop's domain and sit
on no scan chain. The low byte of ``ID`` is the metal revision.

Release 1.1 was built as a change in metal on the base layouts of commit
``44d56b5``. The Makefile fetches that commit's sources with ``git archive``
into ``build/base`` and builds the base there with its own Makefile, so a
clone with the project's history rebuilds both the base and the change. Each
level's final layout (``build/xpc_lane/7_eco`` and ``build/xpc_top/7_eco``)
is the change on the base's routed database, and every view is written from
it.

``make lane-eco`` and ``make top-eco`` run the stage. It synthesizes the
current RTL, compares it with the base's netlist at every register, clock
gate, macro and port, and rebuilds only the difference. The difference is
expressed over nets that the base already has, synthesized onto the spare
cells' kinds alone and placed on the nearest islands. Logic that no longer
drives anything is cut from its inputs, which go to free ties, and the
revision's ties are reconnected where their value changes. Before any
routing, the patched base is simulated against the new netlist on 5,120 random
patterns, with biased blocks so that wide ANDs take both values, at every
register, clock gate, macro and port, and a difference stops the stage
(``make lane-eco-bad`` shows it on a broken patch). Only the touched nets are
then routed again. ``make lane-eq`` and ``make top-eq`` prove each changed
netlist against the RTL, and the sign-off's ``equiv`` and ``rtl`` checks
compare it with the new synthesis and the RTL. A later change on these layouts can take the same
stage with ``build/xpc_lane/7_eco`` and ``build/xpc_top/7_eco`` as its base.

.. list-table:: The change of release 1.1
   :header-rows: 1

   * - Level
     - Change
     - Cells used
     - Cells tied off
     - Nets routed again
   * - lane
     - hazard and saturation counters hold at all ones (their clock
       gates' enables)
     - 8 spares (6 NAND2, 1 NOR2, 1 AND-OR) from islands 3, 5 and 6
     - 4
     - 30
   * - top
     - ``ID`` revision 0x01 to 0x02
     - 2 revision ties moved
     - 0
     - 2

No cell was added, moved, resized or removed at either level. Base layers,
pins and outline are those of the base, as the sign-off's frozen check holds.
Spares left after the change: lane 248 (26 NAND2, 31 NOR2, 32 inverters,
16 muxes, 15 AND-OR, 16 XOR, 16 flops and the ties), top all 32.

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

The currents are those of full-load power (212 mW at 1.2 V) in the top's
sign-off run on the layout of ``ebba203``, and they add up to 176.6 mA per
rail.
The IR limit applies at 1.25 times full load, where each tap carries 1.25
times its current.

Power and IR
------------

The tables come from ``make power-tables`` on the layouts of ``ebba203``,
after their sign-off runs, at the typical corner (1.20 V, 25 C). The method is
described in the run record *Power and static IR drop of both levels*. Each
workload's activity comes from a gate-level run of the bench on the final
netlists, and the power from those netlists with their extracted wires. The
drops other than the sign-off's come from the router's own static analysis on
the same grid and taps. Figures marked as estimates rest on the SRAMs' Liberty
or, at the top, on the lane's abstract.

.. list-table:: Lane power at the typical corner
   :header-rows: 1

   * - Workload
     - Total (mW, estimate)
     - Standard cells (mW)
     - SRAMs (mW, estimate)
     - Clock network (mW)
     - Standard-cell leakage (µW)
   * - full
     - 51.809
     - 33.917
     - 17.892
     - 6.993
     - 4.61
   * - quarter
     - 11.540
     - 10.181
     - 1.359
     - 3.150
     - 4.61
   * - idle
     - 1.298
     - 1.288
     - 0.011
     - 0.720
     - 4.41

.. list-table:: Top power at the typical corner
   :header-rows: 1

   * - Workload
     - Total (mW, estimate)
     - Top's standard cells (mW)
     - Lanes as blocks (mW, estimate)
     - SRAMs in the lanes (mW, estimate)
     - Clock network, both levels (mW)
     - Standard-cell leakage, both levels (µW)
   * - full
     - 215.837
     - 9.486
     - 206.351
     - 71.489
     - 29.719
     - 19.95
   * - quarter
     - 47.283
     - 5.592
     - 41.690
     - 4.537
     - 13.354
     - 19.97
   * - idle
     - 10.465
     - 5.386
     - 5.078
     - 0.043
     - 4.223
     - 19.14

.. list-table:: Static IR drop, at most 24 mV per rail for both levels together at 1.25 times full load
   :header-rows: 1

   * - Level
     - Rail
     - Full, sign-off
     - Full
     - Quarter
     - Idle
     - 1.25 times full
   * - lane
     - power (mW)
     - 50.627
     - 51.809
     - 11.540
     - 1.298
     - 64.761
   * - lane
     - VDD (mV)
     - 0.558
     - 0.786
     - 0.693
     - 0.367
     - 0.983
   * - lane
     - VSS (mV)
     - 0.604
     - 0.784
     - 0.774
     - 0.312
     - 0.980
   * - top (estimate)
     - power (mW)
     - 211.929
     - 215.841
     - 47.284
     - 10.464
     - 269.801
   * - top (estimate)
     - VDD (mV)
     - 8.290
     - 9.371
     - 2.542
     - 1.185
     - 11.714
   * - top (estimate)
     - VSS (mV)
     - 9.200
     - 9.237
     - 2.361
     - 1.082
     - 11.546
   * - lane and top
     - VDD (mV)
     - 8.848
     - 
     - 
     - 
     - 12.697
   * - lane and top
     - VSS (mV)
     - 9.804
     - 
     - 
     - 
     - 12.526

At 1.25 times full load the lane's and the top's drops add up to 12.70 mV on
VDD and 12.53 mV on VSS, against 24 mV per rail. The sign-off's full-load drops
times 1.25 give 11.06 mV and 12.26 mV. The router's analysis reads the lane
higher than the sign-off does, as the run record explains.

Power at the corners
--------------------

The chip's supply budget takes the worst corner, so ``make power-tables`` also
gives full-load power at the slow and fast corners, with the full-load
activity of the typical run. Each corner's run reads that corner's cell and
SRAM Liberty and the extracted parasitics, whose wire capacitance is scaled by
1.12 at the slow corner and 0.88 at the fast one. The SRAM's fast view is
characterized at -55 C. The fast corner sets the supply budget.

.. list-table:: Lane power at full load at each corner
   :header-rows: 1

   * - Corner
     - Total (mW, estimate)
     - Internal (mW)
     - Switching (mW)
     - Leakage (µW)
     - Standard cells (mW)
     - SRAMs (mW, estimate)
     - Clock network (mW)
   * - slow (1.08 V, 125 C)
     - 43.173
     - 32.460
     - 10.690
     - 23.34
     - 28.166
     - 15.007
     - 5.702
   * - typical (1.20 V, 25 C)
     - 51.809
     - 38.867
     - 12.937
     - 5.09
     - 33.917
     - 17.892
     - 6.993
   * - fast (1.32 V, -40 C)
     - 64.263
     - 48.779
     - 15.473
     - 11.56
     - 41.370
     - 22.893
     - 8.502

.. list-table:: Top power at full load at each corner
   :header-rows: 1

   * - Corner
     - Total (mW, estimate)
     - Internal (mW)
     - Switching (mW)
     - Leakage (µW)
     - Top's standard cells (mW)
     - Lanes as blocks (mW, estimate)
     - SRAMs in the lanes (mW, estimate)
     - Clock network, both levels (mW)
   * - slow (1.08 V, 125 C)
     - 180.210
     - 133.006
     - 47.104
     - 100.26
     - 8.254
     - 171.955
     - 59.971
     - 24.220
   * - typical (1.20 V, 25 C)
     - 215.837
     - 159.224
     - 56.591
     - 21.86
     - 9.486
     - 206.351
     - 71.489
     - 29.719
   * - fast (1.32 V, -40 C)
     - 266.938
     - 199.766
     - 67.122
     - 49.35
     - 11.112
     - 255.826
     - 91.416
     - 36.142

Current density
---------------

``make current-density`` takes the sign-off ``ir`` run's currents in every
grid wire and via at full load, times 1.25, and holds each against the
technology LEF's DC limit of its layer (per um of width) or cut (per cut). The
tables of the worst wire and via of each layer, and of the top's ten taps, are
generated into ``runs/current_density_xpc_lane.rst`` and
``runs/current_density_xpc_top.rst``. On the layouts of ``ebba203`` the worst
ratio is 0.218 in the lane (a Metal1 rail) and 0.210 in the top (TopMetal2
beside a VSS tap), and the worst tap carries 55.5 mA, 0.433 of the limit of
its 8 um strap. Metal2 to Metal4 carry no grid wire, only stacked vias. The
lane's TopMetal1 straps are the sources of its own run, so they are judged
only at the top, where the lanes' current enters by their pins. Peak and RMS
currents and the temperature of the limits are not checked.

Metal fill and density
----------------------

The block's GDS carries filler cells but no metal fill, and metal density was
not checked at either level. Fill and the density checks are left to the chip,
over the block's area too, in every layer from Metal1 to TopMetal2. The
block's timing was extracted without fill.

Not checked
-----------

- the abstract in a router at a parent level, and the chip's connection to
  the supply taps
- the recovery arcs of ``rst_n`` and ``presetn`` in both levels' Liberty
  against the layouts
- metal fill and density, and the fill's effect on timing
- the kit's extra DRC rules, which the sign-off leaves out above 10,000 cells
- peak and RMS current density

Figures that rest on the macros' Liberty are estimates where that Liberty is
the kit's only view: the macro timing is characterized at the three corners,
and the macro's internal power is taken as the kit states it.
