Release 1.1: the metal-only change
==================================

The change of release 1.1 holds the lanes' hazard and saturation counters at
all ones and sets the metal revision of ``ID`` to 0x02. It was made on the
routed base layouts of commit ``44d56b5`` (*Base layouts of release 1.1*) by
the ECO stage, ``make lane-eco`` and then ``make top-eco``, and nothing else
of the layouts changed. Whole runs of ``signoff run signoff/xpc_lane.toml
--record`` and then ``signoff run signoff/xpc_top.toml --record`` on the
changed layouts, built from commit ``ebba203``, ended in ``SIGNOFF PASS`` at
both levels with the frozen check holding base layers, pins and outline
(check tables in *Lane sign-off* and *Top sign-off*, figures in
``runs/signoff.csv``).

Lane
----

Synthesis of the new RTL differed from the base's netlist at two points, the
enables of the clock gates of ``g_counter[1]`` (hazards) and ``g_counter[2]``
(saturations). The new synthesis builds each counter's all-ones term as its
own tree of 32 inputs. The stage instead found in the base the incrementer's
carry into bit 31, which is the AND of bits 0 to 30, and the event and reset
terms, so the patch needs only the carry, bit 31 and the events. Synthesized
onto the spare kinds with each input's arrival taken from its depth in the
base, it took eight cells, with the late carry two or three cells from each
enable.

.. code-block:: text

   2 inputs of registers, clock gates, macros or ports differ after 0 metal moves
     changed: u_telemetry.g_counter[1].u_gate.u_cell/GATE
     changed: u_telemetry.g_counter[2].u_gate.u_cell/GATE
   patch: 2 outputs over 8 base nets, 4 nets of the new logic found in the base
   a part of 3 cells of the patch goes to spare3
   a part of 5 cells of the patch goes to spare5, spare6
   8 spares used (1 sg13g2_a21o_1, 6 sg13g2_nand2_1, 1 sg13g2_nor2_1), 4 cells left unused and tied off, 0 metal moves, 28 nets touched
   PASS patched base equals the new netlist at every register, clock gate, macro and port

The four cells of the old enables that no longer drive anything were cut from
their inputs, which went to the free ties of islands 3 and 5. The router
routed 24 nets again (the other four touched nets only lost a pin) with no
violation and no antenna, and the refill placed no cell.

.. list-table:: Lane before and after the change (sign-off, whole runs)
   :header-rows: 1

   * - Figure
     - Base
     - Changed
   * - setup slack, worst of every mode and corner (ns)
     - +0.322
     - +0.322
   * - hold slack (ns)
     - +0.063
     - +0.063
   * - setup slack at the two changed gate enables, the flow's timer at the
       slow corner (ns)
     - +1.727, +1.711
     - +0.251, +0.123
   * - full-load power, typical (mW)
     - 50.62
     - 50.63
   * - static IR drop
     - 0.050%
     - 0.050%
   * - clock insertion and skew (ns)
     - 1.877, 0.204
     - 1.879, 0.209
   * - wire length (um), vias
     - 1,230,804, 173,405
     - 1,233,699, 173,532
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - nets routed again (sign-off's count)
     - 
     - 30

The flow's timer reads the changed enables lower than the sign-off's, whose
worst setup slack over the whole lane, these paths included, is +0.322 ns.

Top
---

The new synthesis differed from the base's netlist in no register input: the
revision's ties were the only difference. Bits 0 and 1 of the revision moved
between their ties, the tie left behind keeping an idle net as its twin had
in the base.

.. code-block:: text

   metal move: _0595_ from u_regfile.u_revision.g_bit[0].u_high to u_regfile.u_revision.g_bit[0].u_low
   metal move: _0617_ from u_regfile.u_revision.g_bit[1].u_low to u_regfile.u_revision.g_bit[1].u_high
   0 inputs of registers, clock gates, macros or ports differ after 2 metal moves
   0 spares used (), 0 cells left unused and tied off, 2 metal moves, 6 nets touched
   PASS patched base equals the new netlist at every register, clock gate, macro and port

The top's change reads the lanes' changed views and GDS.

.. list-table:: Top before and after the change (sign-off, whole runs)
   :header-rows: 1

   * - Figure
     - Base
     - Changed
   * - setup slack, worst of every mode and corner (ns)
     - +1.368
     - +1.142
   * - hold slack (ns)
     - +0.086
     - +0.086
   * - full-load power with the lanes, typical (mW)
     - 211.90
     - 211.93
   * - static IR drop
     - 0.767%
     - 0.767%
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - nets routed again (sign-off's count)
     - 
     - 2

Only the slow corner's setup moved. Its worst path is the bound of 4.5 ns from
``rst_n`` to the lanes' ``rst_n`` pins, and the lane's model now gives that
pin a recovery time of 2.306 ns where the base's gave 1.981 ns, since the
changed counter enables take the reset term through their patch. The typical
and fast corners are unchanged.

Own checks on the changed layouts
---------------------------------

``make -k`` of the own checks of ``make signoff`` on the final netlists, after
the record runs, passed every check but one:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, four-state reset, clock gating
     - pass; chains of 570, 570, 570 and 567 flops in each lane and 349, 413
       and 348 at the top; gating 99.1% and 93.2%
   * - flat timing, clock insertion
     - pass; func setup +0.167 ns (slow), hold +0.054 ns (fast); insertion
       2.669 ns, skew 0.261 ns
   * - power ratios and tables
     - pass; idle 7.2%, quarter 21.9%; full load lane 43.2 / 51.8 / 64.3 mW
       and top 180.2 / 215.8 / 266.9 mW at slow / typical / fast; IR at 1.25
       times full load 12.70 mV on VDD and 12.53 mV on VSS
   * - current density
     - pass; worst 0.218 in the lane, 0.210 in the top, worst tap 0.433
   * - memory BIST, counter bench on the netlists
     - pass; 5,139 cycles; 145 checks, and the base netlists refused
   * - strict antennas
     - pass; worst 199.8 against 200
   * - the top's abstract and views against its layout
     - the abstract passes and every port arc lies within 8 ps, but the
       model's ``clk`` latency at the slow corner (2.137 to 2.439 ns) falls
       122 ps short of the latest register arrival (2.561 ns, an ingress
       register), against the check's 0.1 ns: fail

The latency figure fails the project's own check and is listed as open. It
comes from the view writer's clock tree model of the top, which no option
changes, and serves latency reports only.

Flat timing needed one fix of the own script: the unused spares' outputs have
no net, and the script took such a driver for an unannotated loaded net. It
now passes them over, and its bad cases are still refused.
