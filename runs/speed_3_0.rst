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

Power of each change
--------------------

Each set of changes was built alone on the flow of release 3.0 from the same
sources otherwise, routed to the final stage at four threads, and measured by
the sign-off's ``power`` check (typical corner, ``test=full``, 6.25 ns). The
partial states miss timing, so their repair buffers differ from the merged
one's; the differences are the cost of each set as built.

.. list-table:: Lane at full load, 6.25 ns
   :header-rows: 1

   * - State
     - Cells at synthesis
     - Registers
     - Final setup, slow (flow)
     - Power (mW)
   * - release 2.0's RTL
     - 20,271
     - 1,978
     - -0.375 ns
     - 51.337
   * - with the pin registers, ingress register and collar
     - 20,740
     - 2,180
     - -0.036 ns
     - 52.583 (+1.25)
   * - with the datapath changes
     - 19,303
     - 2,147
     - -0.265 ns
     - 50.814 (-0.52)
   * - release 3.0, all changes
     - 19,239
     - 2,353
     - +0.127 ns (sign-off +0.148 ns)
     - 51.376 (+0.04)

The pin registers cost about 1.25 mW: 38 flops and four telemetry flops
clocked every cycle, the configuration taken into the lane ingress register
with every sample, and the larger BIST collars, whose registers are clocked
only in BIST but add area and wire. The datapath changes save about 0.5 mW
although they add flops, because the rounding by a round bit after the shift
removed about 1,000 cells of logic and the store's read select left the
update path. Release 2.0's RTL on the trial flow of commit d6a34f4 measured
51.308 mW. The target of 52.0 mW holds with 0.62 mW to spare.
