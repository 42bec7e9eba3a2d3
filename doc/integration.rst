Erode-XPC integration notes
===========================

Erode-XPC is delivered as one hardened top, ``xpc_top``, that holds four
copies of the hardened lane ``xpc_lane``. The processor ASIC places two copies
of the top, one per feeder link, and connects their supply taps, ports and
test controls. This document says what the block expects of its neighbours
and how its views are built.

This is release 4.2, the 160 MHz grade (``clk`` at 6.25 ns), in two
outlines built from the same netlists and flow scripts: the standard outline
of releases 1.0 to 3.0 (levels ``xpc_lane`` and ``xpc_top``) and the compact
outline of release 4.0 (levels ``xpc_lane_compact`` and ``xpc_top_compact``),
which holds the same design in at least 15% less area (*Erode-XPC
specification*, *Compact outline*). Each outline keeps the outline, pins,
supply taps and grid of its first release, so either is a drop-in for its
own earlier releases. Release 4.2 changes the top's register file, so that
two writes of one command before a transfer has carried the first no longer
cancel (*Erode-XPC interface*, *Crossings* and *Meeting requests*); both tops
are new layouts, and the lanes' layouts are those of releases 4.0 and 4.1.
The figures below come from the layouts built at commit ``56a2866``, signed
off by whole sign-off runs that end in ``SIGNOFF PASS`` at all four levels
(run record *Release 4.2*), and from the own checks on those layouts. Each
table names its outline.

Inside each lane the macros are clocked 0.3 ns ahead of the registers that
capture their read data. The lane's Liberty carries this in its earliest
clock tree path, and a comment at its clock pin gives how far its registers'
mean arrival lies from the midpoint of its earliest and latest sink, which
the top's tree uses to balance its own registers to the lanes' registers. A
parent that balances to a lane model must do the same. ``RELEASE`` (0x018)
reads 0x030000A0 in both outlines, as in releases 3.0 to 4.1.

Views
-----

``make views`` builds the views of both levels from the final layout
(*Spare cells and metal-only changes*), in ``build/xpc_lane/7_views`` and
``build/xpc_top/7_views``, and ``make OUTLINE=compact views`` those of the
compact outline, in ``build/xpc_lane_compact/7_views`` and
``build/xpc_top_compact/7_views``. ``make lane-views`` and ``make top-views``
build one level each. The views are built, not committed. The compact levels'
views carry the same design names, ``xpc_lane`` and ``xpc_top``.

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
the parent, and without the parent's derate the outputs would read
optimistic by the same amount. On the layouts of release 1.1 that amount was
up to 0.17 ns at the lane's outputs and 0.34 ns at the top's at the slow
corner (run record *On-chip variation in the views*), and it was not measured
again since. A check holds the block's derates because it joins a
late and an early path inside the block into one figure, which no derate at
the parent can rebuild. The latency is the layout's nominal clock arrival at
its earliest and latest register, macros included. It serves latency reports
only, since every port arc holds the arrival of its own register, and a
parent that needs a derated insertion must derate the block's share itself.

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

The views for the figures of this document were built from the layouts of
``56a2866``, in both outlines (``make top-views``, with ``OUTLINE=compact``
for the compact one). On them, ``make
top-abstract-check`` found the outline and every pin of each top's LEF equal
to its final DEF, and both levels' models agree with their layouts at every
corner:

.. list-table:: Models against layouts, largest port arc difference and nominal clock arrival (layout and model within 1 ps)
   :header-rows: 1

   * - Outline
     - Corner
     - Lane port arcs
     - Lane ``clk``
     - Top port arcs
     - Top ``clk``
     - Top ``pclk``
   * - standard
     - slow
     - 4 ps
     - 1.505 to 2.012 ns
     - 11 ps
     - 2.153 to 2.698 ns
     - 1.148 to 1.218 ns
   * - standard
     - typical
     - 2 ps
     - 0.976 to 1.305 ns
     - 11 ps
     - 1.396 to 1.750 ns
     - 0.738 to 0.787 ns
   * - standard
     - fast
     - 2 ps
     - 0.672 to 0.908 ns
     - 9 ps
     - 0.961 to 1.218 ns
     - 0.495 to 0.536 ns
   * - compact
     - slow
     - 5 ps
     - 1.436 to 1.825 ns
     - 12 ps
     - 2.071 to 2.522 ns
     - 1.026 to 1.095 ns
   * - compact
     - typical
     - 3 ps
     - 0.944 to 1.234 ns
     - 10 ps
     - 1.357 to 1.663 ns
     - 0.662 to 0.717 ns
   * - compact
     - fast
     - 2 ps
     - 0.655 to 0.873 ns
     - 10 ps
     - 0.941 to 1.173 ns
     - 0.454 to 0.492 ns

Outline and pins
----------------

The standard top is 3,612.00 x 2,407.86 um and the compact top 3,327.84 x
2,218.86 um. In both, the pins are 0.2 x 1.0 um, on Metal3 on the west and
east edges and on Metal4 on the south edge, at a pitch of 3.36 um, in the
same groups. Ingress pins are on the west edge level with their lanes,
egress pins on the east edge, and the APB, test, ``pclk``, ``rst_n`` and
``presetn`` pins on the south edge below the west zone. ``clk`` is on the
south edge under the channel between the west and east lanes. Every port is
registered next to its pin. The LEF abstract blocks Metal1 to TopMetal2 over
the whole outline, so nothing of the chip is routed over the block.

.. include:: top_pins.rst

.. include:: top_pins_compact.rst

Clocks
------

``clk`` enters on the south edge under the channel between the west and east
lane pairs and climbs the channel to the root at the spine's centre. The
top's tree then reaches the four lane clock pins, which sit at the centre of
each lane's pin edge, so the four branches mirror each other. Insertion is
budgeted at 2.3 ns from the ``clk`` port to a lane pin and 2.3 ns inside a
lane at the slow corner, within the specification's 5.1 ns.

.. list-table:: ``clk`` arrival at the slow corner, flat over both levels, midway between early and late
   :header-rows: 1

   * - Outline
     - Part
     - Clock pins
     - At the lane pin
     - First
     - Mean
     - Last
   * - standard
     - each lane
     - 2,375
     - 0.862 to 0.875 ns
     - 2.331 to 2.349 ns
     - 2.670 to 2.687 ns
     - 2.786 to 2.804 ns
   * - standard
     - top's own registers
     - 695
     - 
     - 2.726 ns
     - 2.768 ns
     - 2.845 ns
   * - compact
     - each lane
     - 2,375
     - 0.836 to 0.839 ns
     - 2.241 to 2.247 ns
     - 2.500 to 2.505 ns
     - 2.585 to 2.591 ns
   * - compact
     - top's own registers
     - 695
     - 
     - 2.513 ns
     - 2.570 ns
     - 2.667 ns

Insertion is 2.845 ns in the standard outline and 2.667 ns in the compact
one, and the spread over all 10,195 ``clk`` register and SRAM clock pins, the
spare flops included, is 0.513 ns and 0.426 ns. Inside a lane the
latest register is reached 1.93 ns (standard) and 1.75 ns (compact) after
the lane pin. These figures come from
``make clock-insertion`` on the sign-off netlists and parasitics of the
layouts of ``56a2866``.

The neighbours exchange data system-synchronously, so the insertion of their
own clock must match the arrival at the block's port registers, which the
port budgets count from. The top's sign-off gives the mean arrival over its
port registers at each corner, in its ``clocks`` check:

.. list-table:: Mean clock arrival at the top's port registers, ``func`` (sign-off of the layouts of ``56a2866``)
   :header-rows: 1

   * - Outline
     - Clock
     - Slow
     - Typical
     - Fast
   * - standard
     - ``clk``
     - 2.769 ns
     - 1.741 ns
     - 1.168 ns
   * - standard
     - ``pclk``
     - 1.264 ns
     - 0.788 ns
     - 0.516 ns
   * - compact
     - ``clk``
     - 2.571 ns
     - 1.611 ns
     - 1.072 ns
   * - compact
     - ``pclk``
     - 1.150 ns
     - 0.722 ns
     - 0.477 ns

``pclk`` is asynchronous to ``clk``. All crossings are inside the top, bounded
to one period of the receiving clock.

Port budgets
------------

Each budget is the share of the period outside the block, counted from the
mean arrival of the clock at the block's registers. Every minimum delay is
0 ns. ``clk`` runs at 6.25 ns and ``pclk`` at 20.0 ns in ``func`` and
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
     - ``scan_out`` 1.25 ns, ``scan_in`` held at 0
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
     - each lane sweeps its state (256 cycles); ``STATUS`` bit 6 falls and
       two ``pclk`` edges later the register file is loaded and sent again;
       then ``in{i}_ready`` rises
     - a sample once ``in{i}_ready`` is high; an APB access at any time, since
       no APB access waits on the core side. A telemetry read while ``rst_n``
       is asserted or ``STATUS`` bit 6 is set ends with ``apb_pslverr``. A
       BIST start written from the fall of ``rst_n`` on runs once after the
       release. A ``CLEAR`` written before the re-sent word is loaded is
       performed by the sweep after the reset; once a read has shown
       ``STATUS`` bit 6 clear, a ``CLEAR`` gets a sweep of its own
   * - ``presetn``
     - the reset values are sent to the lanes, which lowered ``in{i}_ready``
       while the reset was seen, then ``in{i}_ready`` rises
     - an APB access in the first cycle, served after up to two wait states

A sample offered in the first cycle after ``rst_n`` is released is not
transferred.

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
     - Flops, standard
     - Flops, compact
   * - ``4i`` to ``4i+3``, through lane ``i`` as its chains 0 to 3
     - ``clk``
     - 589, 589, 589, 586
     - 589, 589, 589, 586
   * - 16, the top's ``clk`` flops of the west zone
     - ``clk``
     - 347
     - 347
   * - 18, the top's ``clk`` flops of the east zone
     - ``clk``
     - 347
     - 347
   * - 17, the ``pclk`` flops
     - ``pclk``
     - 414
     - 414

These are the lengths of the final netlists, from ``make lane-scan top-scan``
and ``make OUTLINE=compact lane-scan top-scan`` on the layouts of ``56a2866``,
where every chain shifts intact. No chain holds a spare flop. The longest
chain sets the load time, 589 shifts or 29.45 us.

Memory BIST tests all twelve macros at the core clock in mission mode (``test_mode``
low). It is started by writing 1 to bit 0 of ``CTRL``. ``STATUS`` bit 4 shows
it running and bit 5 done, and ``BIST_FAIL`` then holds a fail bit for each
macro and port (24 bits). The lanes stop and drain first and sweep after. A
BIST takes at most 5,200 ``clk`` cycles (about 33 us) from the start to done
with no sweep under way at the start. A lane that sweeps at the start finishes
its sweep first, which adds up to 257 cycles (5,457 cycles, about 34.1 us).
The gate-level run of the final netlists took 5,139 (*Erode-XPC
verification*, *Memory BIST*).

Spare cells and metal-only changes
----------------------------------

Both levels carry spare islands (*Erode-XPC specification*, *Spare cells*):
16 in the lane (256 cells) and two in the top (32 cells). Each island holds
two NAND2, two NOR2 and two inverters, a mux, an AND-OR, an XOR, a scan flop
and its ties. Spare flops take the clock of the nearest flop's domain and sit
on no scan chain. The low byte of ``ID`` is the metal revision.

Each level's final layout (``build/xpc_lane/7_eco`` and
``build/xpc_top/7_eco``) is the ECO stage run on its own routed layout
(``6_final``), and every view is written from it; the compact levels' are in
``build/xpc_lane_compact`` and ``build/xpc_top_compact``. As release 4.2 is
a new base for both tops, and the lanes' layouts are release 4.1's, built
from their own sources, the stage reports ``no difference`` and ``0 nets touched`` at all four levels, the router reports ``no edits:
0 nets routed again``, and ``7_eco`` equals ``6_final``. Every spare is
unused, and ``ID`` reads 0x58504302 (revision 0x02).

``make lane-eco`` and ``make top-eco`` run the stage. It synthesizes the
current RTL, compares it with the base's netlist at every register, clock
gate, macro and port, and rebuilds only the difference. The difference is
expressed over nets that the base already has, synthesized onto the spare
cells' kinds alone and placed on the nearest islands. Logic that no longer
drives anything is cut from its inputs, which go to free ties, and the
revision's ties are reconnected where their value changes. Before any
routing, the patched base is simulated against the new netlist on 5,120
random patterns, with biased blocks so that wide ANDs take both values, at
every register, clock gate, macro and port, and a difference stops the stage.
Only the touched nets are then routed again. ``make lane-eq`` and
``make top-eq`` prove each final netlist against the RTL, and the sign-off's
``equiv`` and ``rtl`` checks compare it with the new synthesis and the RTL.
``make lane-eco-bad`` sets the stage's empty patch against the new netlist
with one NAND turned into a NOR, and passes only if the stage refuses it.

The stage times ``func``, ``shift`` and ``bist`` at the slow, typical and
fast corners on the extracted wires, as the final stage does, and fails on a
hold miss in any of them. It mends such a miss with free spares only
(*Erode-XPC specification*, *Spare cells*), and adds, removes, resizes and
moves no cell. The spares it takes are listed under ``hold_ends`` in
``7_eco/eco.json``, and they are no longer free for a later change. ``make
lane-eco-hold`` routes a short path into the first memory's BIST address on
the lane's base and must see it mended with the base's cells unchanged.
``make lane-eco-hold-bad`` runs the same change with no spare to take and
passes only if the stage stops and names the end. ``make lane-frozen-bad``
passes only if the cell comparison refuses a layout with one cell added,
removed, resized and moved. The top's registers are balanced to the lanes'
mean clock arrival, so no two of them near a spare island miss hold when
wired straight together; ``make top-eco-hold`` therefore takes an island's
spare flop, clocks it from a branch of the tree nearer the root, and wires the
nearest register's D from its Q, and must see the miss mended with spares
and the base's cells unchanged. ``make top-eco-hold-bad`` runs it with no
spare to take and passes only if the stage stops and names the end.

A later metal-only change on release 4.2 takes the same stage with the routed
layouts of 4.2 (``build/xpc_lane/6_final`` and ``build/xpc_top/6_final``, or
the compact levels' folders) as its base. That base must stay the layout of
``56a2866`` while the RTL changes, because a build of changed sources routes
``6_final`` again from the new synthesis.

Release 1.1 was a change in metal on the base layouts of commit ``44d56b5``,
which its Makefile built from that commit's own sources in a folder of its
own. The lane's hazard and saturation counters were made to hold at all ones
with 8 spares and 4 cells tied off, and 30 nets were routed again. At the top
two revision ties were moved to set the ``ID`` revision to 0x02. No cell was
added, moved, resized or removed (run record *Release 1.1: the metal-only
change*). Release 1.1 stays buildable from commit ``a831f6d`` and release 1.0
from commit ``8deb82a``.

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

.. include:: top_taps_compact.rst

The currents are those of full-load power in each top's sign-off run on the
layouts of ``56a2866``: 215.82 mW at 1.2 V in the standard top, 179.9 mA a
rail, and 216.52 mW in the compact top, 180.4 mA a rail. The IR limit
applies at 1.25 times full load, where each tap carries 1.25 times its
current.

Power and IR
------------

The sign-off's ``power`` check gives full-load power at the typical corner,
and it counts each lane in the top at the power of the lane's own run.

.. list-table:: Full-load power at the typical corner, sign-off ``power`` check (record runs of the layouts of ``56a2866``)
   :header-rows: 1

   * - Level
     - Standard (mW)
     - Compact (mW)
     - Target (mW)
   * - lane
     - 51.119
     - 51.357
     - 52.0
   * - top with its four lanes
     - 215.82
     - 216.52
     - 217.9

The tables below come from ``make power-tables`` and ``make OUTLINE=compact
power-tables`` on the layouts of ``56a2866``, after their sign-off runs, at
the typical corner (1.20 V, 25 C). The method is described in the run record
*Power and static IR drop of both levels*. Each workload's activity comes
from a gate-level run of the bench on the final netlists, and the power from
those netlists with their extracted wires. The drops other than the
sign-off's come from the router's own static analysis on the same grid and
taps. Figures marked as estimates rest on the SRAMs' Liberty or, at the top,
on the lane's abstract. The lane's own table reads the lane in the top's
bench, so its full load lies above the sign-off's figure of the lane's own
run.

.. list-table:: Lane power at the typical corner, standard outline
   :header-rows: 1

   * - Workload
     - Total (mW, estimate)
     - Standard cells (mW)
     - SRAMs (mW, estimate)
     - Clock network (mW)
     - Standard-cell leakage (µW)
   * - full
     - 52.059
     - 31.600
     - 20.459
     - 5.461
     - 4.51
   * - quarter
     - 11.791
     - 10.213
     - 1.578
     - 2.845
     - 4.51
   * - idle
     - 1.256
     - 1.244
     - 0.013
     - 0.600
     - 4.33

.. list-table:: Top power at the typical corner, standard outline
   :header-rows: 1

   * - Workload
     - Total (mW, estimate)
     - Top's standard cells (mW)
     - Lanes as blocks (mW, estimate)
     - SRAMs in the lanes (mW, estimate)
     - Clock network, both levels (mW)
     - Standard-cell leakage, both levels (µW)
   * - full
     - 218.924
     - 11.426
     - 207.498
     - 81.671
     - 24.349
     - 19.76
   * - quarter
     - 49.555
     - 6.949
     - 42.606
     - 5.262
     - 12.853
     - 19.77
   * - idle
     - 11.601
     - 6.689
     - 4.912
     - 0.050
     - 4.363
     - 19.02

.. list-table:: Static IR drop, at most 24 mV per rail for both levels together at 1.25 times full load, standard outline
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
     - 51.119
     - 52.059
     - 11.791
     - 1.256
     - 65.074
   * - lane
     - VDD (mV)
     - 1.520
     - 0.910
     - 0.610
     - 0.481
     - 1.137
   * - lane
     - VSS (mV)
     - 0.526
     - 0.885
     - 0.868
     - 0.441
     - 1.107
   * - top (estimate)
     - power (mW)
     - 215.817
     - 218.927
     - 49.555
     - 11.601
     - 273.658
   * - top (estimate)
     - VDD (mV)
     - 8.440
     - 9.501
     - 2.831
     - 1.435
     - 11.876
   * - top (estimate)
     - VSS (mV)
     - 9.360
     - 9.365
     - 2.485
     - 1.156
     - 11.707
   * - lane and top
     - VDD (mV)
     - 9.960
     - 
     - 
     - 
     - 13.013
   * - lane and top
     - VSS (mV)
     - 9.886
     - 
     - 
     - 
     - 12.814

.. list-table:: Lane power at the typical corner, compact outline
   :header-rows: 1

   * - Workload
     - Total (mW, estimate)
     - Standard cells (mW)
     - SRAMs (mW, estimate)
     - Clock network (mW)
     - Standard-cell leakage (µW)
   * - full
     - 52.318
     - 31.859
     - 20.459
     - 5.657
     - 4.51
   * - quarter
     - 11.928
     - 10.350
     - 1.578
     - 2.959
     - 4.51
   * - idle
     - 1.318
     - 1.305
     - 0.013
     - 0.682
     - 4.32

.. list-table:: Top power at the typical corner, compact outline
   :header-rows: 1

   * - Workload
     - Total (mW, estimate)
     - Top's standard cells (mW)
     - Lanes as blocks (mW, estimate)
     - SRAMs in the lanes (mW, estimate)
     - Clock network, both levels (mW)
     - Standard-cell leakage, both levels (µW)
   * - full
     - 219.319
     - 11.175
     - 208.145
     - 81.671
     - 25.058
     - 19.72
   * - quarter
     - 49.780
     - 6.692
     - 43.089
     - 5.262
     - 13.210
     - 19.73
   * - idle
     - 11.595
     - 6.430
     - 5.165
     - 0.050
     - 4.613
     - 18.97

.. list-table:: Static IR drop, at most 24 mV per rail for both levels together at 1.25 times full load, compact outline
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
     - 51.357
     - 52.319
     - 11.928
     - 1.318
     - 65.398
   * - lane
     - VDD (mV)
     - 0.520
     - 0.932
     - 0.629
     - 0.322
     - 1.165
   * - lane
     - VSS (mV)
     - 0.459
     - 0.607
     - 0.564
     - 0.402
     - 0.758
   * - top (estimate)
     - power (mW)
     - 216.516
     - 219.321
     - 49.781
     - 11.595
     - 274.151
   * - top (estimate)
     - VDD (mV)
     - 8.480
     - 9.389
     - 2.724
     - 1.912
     - 11.736
   * - top (estimate)
     - VSS (mV)
     - 9.390
     - 9.376
     - 2.545
     - 1.313
     - 11.720
   * - lane and top
     - VDD (mV)
     - 9.000
     - 
     - 
     - 
     - 12.901
   * - lane and top
     - VSS (mV)
     - 9.849
     - 
     - 
     - 
     - 12.478

At 1.25 times full load the lane's and the top's drops add up to 13.01 mV on
VDD and 12.81 mV on VSS in the standard outline, and to 12.90 mV and 12.48 mV
in the compact one, against 24 mV per rail.

Power at the corners
--------------------

The chip's supply budget takes the worst corner, so ``make power-tables`` also
gives full-load power at the slow and fast corners, with the full-load
activity of the typical run. Each corner's run reads that corner's cell and
SRAM Liberty and the extracted parasitics, whose wire capacitance is scaled by
1.12 at the slow corner and 0.88 at the fast one. The SRAM's fast view is
characterized at -55 C. The fast corner sets the supply budget: 271.48 mW in
the standard top and 272.02 mW in the compact top.

.. list-table:: Lane power at full load at each corner, standard outline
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
     - 43.457
     - 32.789
     - 10.645
     - 22.92
     - 26.297
     - 17.160
     - 4.433
   * - typical (1.20 V, 25 C)
     - 52.059
     - 39.116
     - 12.938
     - 4.99
     - 31.600
     - 20.459
     - 5.461
   * - fast (1.32 V, -40 C)
     - 64.787
     - 49.231
     - 15.545
     - 11.35
     - 38.609
     - 26.177
     - 6.656

.. list-table:: Top power at full load at each corner, standard outline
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
     - 183.062
     - 135.235
     - 47.727
     - 99.76
     - 9.838
     - 173.224
     - 68.510
     - 19.754
   * - typical (1.20 V, 25 C)
     - 218.924
     - 161.382
     - 57.520
     - 21.68
     - 11.426
     - 207.498
     - 81.671
     - 24.349
   * - fast (1.32 V, -40 C)
     - 271.477
     - 202.972
     - 68.455
     - 48.90
     - 13.418
     - 258.058
     - 104.436
     - 29.701

.. list-table:: Lane power at full load at each corner, compact outline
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
     - 43.666
     - 33.010
     - 10.632
     - 22.93
     - 26.506
     - 17.160
     - 4.557
   * - typical (1.20 V, 25 C)
     - 52.318
     - 39.394
     - 12.920
     - 4.99
     - 31.859
     - 20.459
     - 5.657
   * - fast (1.32 V, -40 C)
     - 65.101
     - 49.573
     - 15.517
     - 11.34
     - 38.924
     - 26.177
     - 6.957

.. list-table:: Top power at full load at each corner, compact outline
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
     - 183.341
     - 136.052
     - 47.190
     - 99.59
     - 9.632
     - 173.709
     - 68.510
     - 20.193
   * - typical (1.20 V, 25 C)
     - 219.319
     - 162.394
     - 56.903
     - 21.64
     - 11.175
     - 208.145
     - 81.671
     - 25.058
   * - fast (1.32 V, -40 C)
     - 272.024
     - 204.219
     - 67.756
     - 48.81
     - 13.125
     - 258.899
     - 104.436
     - 30.810

Current density
---------------

``make current-density`` takes the sign-off ``ir`` run's currents in every
grid wire and via at full load, times 1.25, and holds each against the
technology LEF's DC limit of its layer (per um of width) or cut (per cut). The
tables of the worst wire and via of each layer, and of the top's ten taps, are
generated into ``build/checks/current_density`` (and
``build/checks_compact/current_density``). On the layouts of ``56a2866`` the
worst ratio in the standard outline is 0.163 in the lane (a Metal1 rail) and
0.213 in the top (TopMetal2 beside a VSS tap), and the worst tap carries
56.4 mA, 0.441 of the limit of its 8 um strap. In the compact outline the worst
ratio is 0.175 in the lane (a Metal1 rail) and 0.236 in the top (a TopVia2
array beside a VDD tap), and the worst tap carries 54.6 mA, 0.426 of the
limit. Metal2 to Metal4
carry no grid wire, only stacked vias. The lane's TopMetal1 straps are the
sources of its own run, so they are judged only at the top, where the lanes'
current enters by their pins. Peak and RMS currents and the temperature of
the limits are not checked.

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
- peak and RMS current density

Figures that rest on the macros' Liberty are estimates where that Liberty is
the kit's only view: the macro timing is characterized at the three corners,
and the macro's internal power is taken as the kit states it.
