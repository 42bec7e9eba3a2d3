Power and static IR drop of both levels
=======================================

The power of each level and the static IR drop of each rail were measured on
the signed-off layouts of both levels, at the typical corner (1.20 V, 25 C),
for the bench's full, quarter and idle runs. The figures below come from
``make power-tables power-tables-bad`` at commit ``29d6b08``, with the level
folders and ``SIGNOFF_DIR`` pointed at a copy of the signed-off databases and
sign-off reports, ``POWER_THREADS=4`` and the simulator on 4 threads. The
check confirms that each sign-off report was made on the DEF that the grid
analysis reads. The bench is the one of commit ``29d6b08``.

Method
------

The power runs are those of the power check (``make power-ratio``). Each
workload's activity comes from a gate-level simulation of the final netlists
and is annotated on every pin (100% at both levels). The power is computed
with the extracted typical parasitics and the SDC of the ``func`` mode. The
lane is measured alone, as ``u_lane0`` of the bench with the top's RTL
around it. The top is measured flat through the four lanes' netlists and
parasitics. Every run also writes the power of each cell, which feeds the
grid analysis.

The grid analysis is the router's own static analysis on the final DEF, with
the layers' resistances of the kit's technology LEF. Every cell draws the
power of its run, and the fill cells draw none. The lane is fed over its
supply pins on TopMetal1. The top is fed at the five TopMetal2 taps per rail
of the sign-off settings, each taken as an 8 um square as the sign-off's ir
check takes it. Each lane at the top is a block that draws its own power from
the top's flat run (49.48, 49.19, 49.04 and 49.07 mW at full load). Four
cases are solved at each level: each run's power, and the full run's power
times 1.25. The sign-off's drop at full load is read from its report beside
them.

Figures marked as estimates rest on the SRAMs' Liberty, whose power is a
scalar energy per access, or at the top on the lane's abstract, over whose
pins each lane's current enters the top's grid.

Power
-----

.. list-table:: Lane power at the typical corner
   :header-rows: 1

   * - Workload
     - Total (mW, estimate)
     - Standard cells (mW)
     - SRAMs (mW, estimate)
     - Clock network (mW)
     - Standard-cell leakage (µW)
   * - full
     - 49.367
     - 32.372
     - 16.995
     - 6.545
     - 4.59
   * - quarter
     - 10.925
     - 9.563
     - 1.362
     - 2.574
     - 4.60
   * - idle
     - 0.844
     - 0.833
     - 0.011
     - 0.345
     - 4.39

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
     - 206.155
     - 9.364
     - 196.791
     - 67.910
     - 27.994
     - 19.78
   * - quarter
     - 44.695
     - 5.649
     - 39.046
     - 4.544
     - 11.054
     - 19.82
   * - idle
     - 8.661
     - 5.419
     - 3.242
     - 0.043
     - 2.743
     - 18.99

The clock network is the clock tree's buffers and gates with the nets that
they drive. The registers' own clock power is part of the standard cells.
The lanes as blocks hold their standard cells and SRAMs, and the top's
standard cells are the rest. The sign-off command measured 48.51 mW for the
lane and 203.35 mW for the top at full load, 1.7% and 1.4% below these
figures.

IR drop
-------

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
     - 48.511
     - 49.368
     - 10.925
     - 0.844
     - 61.710
   * - lane
     - VDD (mV)
     - 0.483
     - 0.692
     - 0.850
     - 0.467
     - 0.865
   * - lane
     - VSS (mV)
     - 0.616
     - 0.775
     - 0.718
     - 0.390
     - 0.969
   * - top (estimate)
     - power (mW)
     - 203.349
     - 206.158
     - 44.695
     - 8.661
     - 257.697
   * - top (estimate)
     - VDD (mV)
     - 7.980
     - 8.937
     - 2.440
     - 1.237
     - 11.171
   * - top (estimate)
     - VSS (mV)
     - 8.820
     - 8.808
     - 2.266
     - 1.148
     - 11.011
   * - lane and top
     - VDD (mV)
     - 8.463
     - 
     - 
     - 
     - 12.036
   * - lane and top
     - VSS (mV)
     - 9.436
     - 
     - 
     - 
     - 11.980

At 1.25 times full load the lane's and the top's drops add up to 12.04 mV on
VDD and 11.98 mV on VSS, half of the 24 mV limit. The sign-off's full-load
drops times 1.25 give 10.58 mV and 11.80 mV. The check passes on both sums.
At 1.25 times full load the top takes 0.93% of the supply and the lane at
most 0.08%, far within the lane's planned 0.6%.

The two methods differ at full load by more than their power does. The
router's analysis gives 43% more than the sign-off on the lane's VDD and 26%
more on its VSS, at other pins, while the top's figures are within 12%. A
one-off run of the router's analysis on the sign-off's own instance powers
gave the same spread, so the difference lies in the solvers, as the Tools
document records under Steps.

The lane's worst drop at quarter load (0.850 mV on VDD) is higher than at
full load (0.692 mV), although the lane draws a fifth of the power. It sits
by the sequencer, whose stage valid registers and their buffers draw more at
quarter load than at full load (``u_sequencer.stage_valid[3]`` 14.8 µW
against 5.0 µW), beside a ``sg13g2_buf_16`` clock buffer on the ungated
clock. At idle, with that buffer's 73 µW and little else near it, the drop
there is still 0.47 mV. With 0.84 mW in the whole lane, that drop is local
to the cells' rails.

Bad cases
---------

``make power-tables-bad`` refuses two inputs. In the first, each lane at the
top draws 0.6 W at 1.25 times full load (``tests/cases/xpc_top_grid_overload.txt``).
The check reports that the grid carries 2,411.7 mW instead of 257.7 mW, and
both sums fail at 105.5 mV and 104.0 mV. In the second, the lane's sign-off
report is one of an earlier lane layout
(``tests/cases/xpc_lane_signoff_foreign.json``), which the check refuses
because its DEF is not the analysed one.

Run on the final layouts
------------------------

``make power-tables`` was run again on the layouts of commit ``d1c5e2a``
after their whole sign-off runs (run ``closure``), with the bench of that
commit, whose full run now also reads telemetry under traffic. Full-load
power rose to 51.44 mW for the lane and 214.52 mW for the top (sign-off
50.25 mW and 210.57 mW). At 1.25 times full load the lane's and the top's
drops add up to 12.52 mV on VDD and 12.45 mV on VSS, and the sign-off's
full-load drops times 1.25 to 10.90 mV and 12.19 mV, against 24 mV. The
router's analysis again reads the lane's full-load drop higher than the
sign-off (0.712 against 0.492 mV on VDD). The tables of that run are those of
*Erode-XPC integration notes*, *Power and IR*.

Not covered
-----------

Only the typical corner was analysed, and only static drop. Current density
was not judged. The sign-off's figures are those of its run on the same
layouts.
