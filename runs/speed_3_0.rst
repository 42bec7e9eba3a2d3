Speed work of release 3.0
=========================

Release 2.0's RTL missed 6.25 ns by 0.72 ns at the clock tree (*Release 2.0
at 6.25 ns*). The changes below were made side by side, each judged at the
clock tree of the lane at the slow corner in the flow's own timer
(``4_1_cts``, func mode), and then merged. The egress latency and the state
loop are fixed at the ports by the testbench, so every change stays inside
the existing cycles.

Changes and the slack they gained
---------------------------------

.. list-table:: Datapath, clock tree stage of the lane, slow corner
   :header-rows: 1

   * - Change
     - Group
     - Before (ns)
     - After (ns)
     - Flops
   * - capture registers take the macro outputs with nothing in front; the
       distance-9 select moves to R + 2 with a held copy of the forwarded word
     - macro to ``capture_w_vh`` / ``capture_power`` / ``capture_w_hv``
     - -0.469 / -0.300 / -0.224
     - -0.049 / -0.104 / -0.033
     - +80 (clocked only on a forward), +6 select flops
   * - the four squares registered as sum and carry, resolved at R + 2
     - squares into ``p``
     - -0.054
     - +0.292
     - +20
   * - cross-weight products keep their upper 12 bits in carry-save;
       correlator and ``P m`` their upper 8
     - cross-weight stage 1 (with the select in front) / correlator /
       ``P m`` check
     - +0.003 / -0.070 / +0.069
     - +0.069 / +0.167 / +0.227
     - +44, +14, +7
   * - weight store of five entries read at R + 7 into the update register;
       rounding of step and leakage by a round bit after the shift
     - ``read_slot`` to ``saturated`` and the write registers
     - +0.081
     - path gone; ``leak_q`` to ``w_vh_write`` +0.226
     - +48 update register, -48 store, -3 read select

.. list-table:: Ports and BIST collar, clock tree stage of the lane, slow corner
   :header-rows: 1

   * - Change
     - Group
     - Before (ns)
     - After (ns)
     - Flops
   * - channel enable, clear and BIST request registered at the pins on
       every edge, the request gate removed
     - ``bist_req`` to the request gate
     - -0.285 (trial)
     - +1.206 to ``bist_request``
     - 18 now clocked every cycle
   * - lane ingress register gated by ``in_valid`` alone, taking the
       configuration and snapshot address with every sample; marking and the
       snapshot compare behind it
     - ``in_chan`` to the ingress / configuration / marker gates
     - -0.723 (trial); -0.223 / -0.087 / +0.023 on the 3.6 ns budget
     - gone; ``in_valid`` to the ingress gate +0.925
     - +6, 21 clocked with every sample
   * - BIST inputs and fail bits registered at the pins behind a BIST-only
       gate; each port's read data registered in the collar, the whole word
       compared one edge later
     - macro to the collar's compare / ``bist_read`` to the collar /
       ``fail`` to ``bist_fail``
     - -0.488 / -0.297 / -0.138
     - +0.024 to ``word_a`` / +1.22 / +0.296
     - +196, clocked only in BIST
   * - telemetry request and select registered at the pins; the top's
       crossing sends them one edge earlier
     - ``tel_sel`` to ``tel_data``
     - -0.071 (trial)
     - register to register
     - +4 clocked every cycle

.. list-table:: Flow, lane on release 2.0's RTL, slow corner
   :header-rows: 1

   * - Change
     - Figure
     - Before
     - After
   * - scan-shift repair keeps mission mode's sizes
     - func setup at the end of the clock tree stage
     - -1.187 ns
     - -0.521 ns, equal to the figure before the shift repair
   * - macros clocked 0.3 ns ahead of their capture registers
     - macro output to capture
     - -0.521 ns
     - -0.321 ns (lead 0.25 to 0.30 ns at the clock tree)
   * - extraction with the LEF's via resistance, final stages timing and
       repairing three corners on extracted wires (run record *Flow timing
       against sign-off*)
     - lane hold at the fast corner, flow against sign-off
     - -0.007 against +0.027 ns in release 2.0
     - the flow stricter at every corner

Merged result
-------------

With all changes in, the lane synthesizes to 19,242 cells with 2,353
registers (release 2.0's RTL at 6.25 ns: 20,333 and 1,978). The clock tree
stage ended at -0.008 ns before the macro lead was merged, with only the
macro outputs below +0.11 ns; with it the routed lane ends at +0.127 ns setup
(slow) and +0.032 ns hold (fast) in the flow's timer, and the sign-off gives
+0.148 ns and +0.052 ns.
