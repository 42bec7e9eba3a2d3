Base layouts of release 1.1
===========================

Release 1.1 changes the block in metal alone, so its base layers come from a
layout of their own, built at commit ``44d56b5``. That commit adds to release
1.0 the spare islands of both levels (*Erode-XPC specification*, *Spare
cells*) and the metal-programmable revision byte of ``ID``, still at 0x01.
Outline, pins, floorplan, grid and clock structure are those of release 1.0,
and the RTL is 1.0's apart from the revision wrapper.

A checkout of ``44d56b5`` built both levels with ``make lane-route lane-views
top-route top-views`` in its own build folder, and ran
``signoff run signoff/xpc_lane.toml --record`` and then
``signoff run signoff/xpc_top.toml --record`` there. Both ended in
``SIGNOFF PASS`` (lane 29 passed, top 30 passed). The check tables and worst
paths are in *Base of release 1.1, lane sign-off* and *Base of release 1.1,
top sign-off*, and the recorded figures in ``runs/base_signoff.csv``. The
Makefile of the current commit rebuilds the same base from that commit's
sources into ``build/base``, and its DEF came out byte for byte equal to the
one signed off.

.. list-table:: Base against release 1.0 (both from whole sign-off runs)
   :header-rows: 1

   * - Figure
     - Lane 1.0
     - Lane base
     - Top 1.0
     - Top base
   * - cells at synthesis
     - 19,869
     - 19,869
     - 1,968
     - 1,991
   * - placed cells, fill left out
     - 
     - 23,998
     - 
     - 5,757
   * - setup slack, worst mode and corner (ns)
     - +0.286
     - +0.322
     - +0.712
     - +1.368
   * - hold slack (ns)
     - +0.055
     - +0.063
     - +0.099
     - +0.086
   * - full-load power, typical (mW)
     - 50.25
     - 50.62
     - 210.57
     - 211.90
   * - static IR drop at full load
     - 0.052%
     - 0.050%
     - 0.761%
     - 0.767%
   * - clock insertion and skew (ns)
     - 
     - 1.877, 0.204
     - 
     - 2.595, 0.183
   * - utilization, final
     - 55.1%
     - 55.4%
     - 57.1%
     - 57.1%
   * - coverage, lines and branches
     - 98.3%, 96.2%
     - 98.3%, 96.2%
     - 98.8%, 97.1%
     - 98.8%, 97.1%
   * - mutants, all and control
     - 30/30, 17/20
     - 30/30, 17/20
     - 27/30, 18/20
     - 26/30, 18/20

The spares take 3,222 um2 in the lane (53.4% utilization at placement, 53.1%
without them) and 403 um2 in the top. The top's 23 extra cells at synthesis
include the 16 revision ties. Spares changed where the placer put the logic,
so the worst paths moved, and both levels kept positive slack at every
corner. The top's mutant draw left four survivors: ``background``,
``cfg_avg`` (never reset), ``ingress_valid`` in the sequencer and
``apb_reset_seen``. The base's bench lacked the ``presetn`` trials that catch
the last of them.

Not run on the base: the own checks of ``make signoff`` (scan shift, reset,
clock gating, flat timing, power tables, antennas, views). They ran on the
final layouts, which keep the base's cells, places and clock tree
(*Release 1.1: the metal-only change*).
