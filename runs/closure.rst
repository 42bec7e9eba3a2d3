Closure after RTL freeze
========================

Both levels had signed off on the layouts of commit ``8670f53``. A reading of
that result found nine weak points, which were closed from commit ``4df863e``
on. Both levels were then rebuilt and signed off again in whole runs
(``signoff run ... --record``) on the layouts of commit ``d1c5e2a``: lane
``SIGNOFF PASS`` with 29 checks passed, top ``SIGNOFF PASS`` with 30. The check
tables and worst paths of those runs are in *Lane sign-off, check table and
worst paths* and *Top sign-off, check table and worst paths*.

Frozen outline
--------------

The floorplan used to size each die from the synthesized area on every run,
so a netlist change moved the boundary and every pin. The die, the core and a
table of every pin's shape now stand as numbers in each level's settings. The
pin tables were written once by ``scripts/freeze_pins.py`` from the pins that
the placement rules gave on the signed-off outlines. The lane's floorplan DEF
came out byte for byte as before. The locked goal on ``die_area_um2`` passes at
both levels (lane 1,200,207 um2 against 1,201,000, top 8,697,190 um2 against
8,698,000), and ``make lane-check`` and ``make top-check`` hold every placed
pin to its table (207 and 521 pins).

Size bar and the top's planned size
-----------------------------------

``signoff/pending`` held one row saying that the locked ``cells`` (38,000 and
22,000) were twice the planned sizes. That bar is a ceiling on synthesis, so
the row was no miss and was removed. The specification's new *Size* section
says how the bar relates to the planned sizes, and corrects the top's planned
size from about 11,000 to about 2,000 cells (1,968 at sign-off, 1,110 flops).

Scan chain lengths
------------------

The top's one ``clk`` chain held 697 flops against 570 in a lane chain, so it
set the shift time. Its flops now form two chains, west and east, through a
new scan bit 18 (``scan_in`` and ``scan_out`` widen to 19 bits).

.. list-table::
   :header-rows: 1

   * - Chain
     - Before (``8670f53``)
     - After (``d1c5e2a``, ``make top-scan``)
   * - 16, top ``clk``
     - 697
     - 349
   * - 18, top ``clk``
     - none
     - 348
   * - 17, top ``pclk``
     - 413
     - 413
   * - longest chain, shifts at 50 ns
     - 697, 34.9 us
     - 570 (a lane chain), 28.5 us

Flat timing
-----------

The flat check used one nominal extraction of each level, scaled per corner,
at two corners. It now reads each level's own parasitics of its sign-off run
(maximum RC at slow, minimum at fast) and the sign-off netlists, adds the
typical corner, and lists the five worst setup and hold paths of each mode
and corner.

.. list-table:: Worst flat slack, ``make flat-timing``
   :header-rows: 1

   * - Mode
     - Before, setup slow
     - Before, hold fast
     - After, setup slow, typical, fast
     - After, hold slow, typical, fast
   * - ``func``
     - +0.137 ns
     - +0.047 ns
     - +0.176, +2.017, +2.526 ns
     - +0.209, +0.118, +0.047 ns
   * - ``shift``
     - pass
     - pass
     - +4.898, +6.778, +7.850 ns
     - +0.288, +0.143, +0.062 ns
   * - ``bist``
     - pass
     - pass
     - +0.176, +2.017, +2.526 ns
     - +0.209, +0.118, +0.047 ns

Flat clock insertion is 2.803 ns (0.695 ns to each lane pin, 2.107 ns inside)
with a spread of 0.202 ns, against 2.741 ns and 0.208 ns before
(``make clock-insertion``).

Antennas across the lane boundary
---------------------------------

The strict copy of the kit's antenna deck, which counts no diode, was run on
the top's GDS of commit ``94c9074`` and again in ``make top-antenna`` on the
layout of ``d1c5e2a``. No ratio passes its limit: the worst is 199.8 on
Metal2 to TopMetal2 (cumulative) against 200, on a net inside ``u_lane2`` at
(1,056.7, 686.6) um, with 746 nets at or above 100 and no via ratio at or
above 10. The diodes that the top's clock tree stage puts beside each lane
input already cover the boundary nets, so no fix was needed.

Bench and mutants
-----------------

The bench grew a twelfth run, ``faults``, which injects one fault into one
macro per BIST through a model of the SRAM with fault hooks and expects
exactly that macro's fail bits. Telemetry is now read under full traffic, the
refusal of telemetry words 6 and 7 is checked on every lane, the timing of
``BIST_FAIL`` against ``STATUS`` is checked over four BISTs, and a second
vector file plays a second configuration and then freeze. Coverage is
unchanged.

.. list-table:: Mutants caught at sign-off
   :header-rows: 1

   * - Level
     - Before, all
     - Before, control
     - After, all
     - After, control
   * - lane
     - 30 of 30
     - 17 of 20
     - 30 of 30
     - 17 of 20
   * - top
     - 27 of 30
     - 16 of 20
     - 27 of 30
     - 18 of 20

Every survivor has a written argument in *Erode-XPC verification* except the
top's ``apb_reset_seen``, a command whose transfer ``presetn`` cuts off, for
which the interface gives no outcome. That one stays open.

Pictures and excerpts
---------------------

The README shows the routed top, and the specification both levels. The
check table and the worst setup and hold path of each mode and corner of
both whole runs are in runs/, written by ``scripts/signoff_excerpt.py``.

Not covered
-----------

Counter wrap (2^32 samples) and ``apb_prdata`` outside an access are not
tested. The flat check and the power tables use the sign-off's extraction,
which scales one nominal extraction by 1.12 and 0.88 for the slow and fast
corners.
