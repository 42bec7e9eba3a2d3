Erode-XPC specification
=======================

Erode-XPC is the dual-polarization subband cross-polar canceller of a
frequency-reuse transparent satellite processor. It is built in IHP SG13G2 for
a core clock of 160 MHz (6.25 ns), the grade of release 3.0; releases 1.0 to
2.0 ran at 140 MHz (7.14 ns). Four identical lane partitions (``xpc_lane``,
instances ``u_lane0`` to ``u_lane3``) sit under one top (``xpc_top``). Each lane
takes one horizontal (``h``) and one vertical (``v``) complex subband sample per
cycle, serves 16 subbands round-robin, cancels the cross-polar leakage with a
2x2 complex matrix of unit diagonal, and adapts both cross weights by
normalized LMS toward zero output cross-correlation. Four lanes carry
640 MS/s per polarization.

The ports and registers are specified in the interface document
(*Erode-XPC interface*). This document fixes the arithmetic, the pipeline, the
clocking and the floorplan.

Numbers and rounding
--------------------

All samples are two's complement. ``WEIGHT_BITS`` (``W`` below) is the weight
precision, a parameter of ``xpc_lane`` with the value 12. The accepted range is
12 to 16; 12 brings the lane nearest its planned size, and the throughput does
not depend on it.

Two operations are used throughout.

``rnd(x, s)``
   Division of the integer ``x`` by ``2**s`` rounded to nearest, with halves
   rounded away from zero: ``sign(x) * floor((|x| + 2**(s-1)) / 2**s)`` for
   ``s >= 1``, and ``x`` for ``s = 0``. The result is symmetric about zero, so
   repeated updates carry no bias.

``sat(x, m)``
   Clipping of ``x`` to the range ``-m`` to ``+m``.

State formats
-------------

The state address is ``{dwell, chan}`` (8 bits, dwell in the upper half). Each
lane holds 256 words in each of three two-port macros.

.. list-table:: State words
   :header-rows: 1

   * - Macro
     - Bits
     - Content
   * - ``w_hv``
     - ``[W-1:0]`` real, ``[W+15:16]`` imaginary
     - cross weight applied to ``v`` in the ``h`` output
   * - ``w_vh``
     - the same
     - cross weight applied to ``h`` in the ``v`` output
   * - power
     - ``[17:0]`` ``P``, ``[22:18]`` ``e``, ``[31:23]`` ``m``
     - power average and its reciprocal

Unused weight bits are written as zero. A weight component ``w`` stands for
``w / 2**(W-1)`` and is held within ``+-(2**(W-1) - 1)``.

``P`` is an unsigned 18-bit power average in units of four input LSB squared.
The reciprocal ``r = m * 2**-(8 + e)`` is a floating value, with ``e`` an
unsigned 5-bit exponent and ``m`` a signed 9-bit mantissa. A normalized ``r``
has ``m`` from 128 to 255. ``r`` is at its largest (255/256) with ``e = 0,
m = 255`` and at its smallest with ``e = 31, m = 128``.

The clear sweep writes zero weights and ``P = 0, e = 0, m = 255`` to every
address.

Data path of one sample
-----------------------

A sample has ``h = (hr, hi)`` and ``v = (vr, vi)`` with 10-bit components, and
reads ``a = w_hv``, ``b = w_vh`` and ``(P, e, m)`` from its address.

Outputs
   | ``yhr = sat(hr + rnd(ar*vr - ai*vi, W-1), 511)``
   | ``yhi = sat(hi + rnd(ar*vi + ai*vr, W-1), 511)``
   | ``yvr = sat(vr + rnd(br*hr - bi*hi, W-1), 511)``
   | ``yvi = sat(vi + rnd(br*hi + bi*hr, W-1), 511)``

Correlation ``c = y_h * conj(y_v)``
   | ``cr = yhr*yvr + yhi*yvi``
   | ``ci = yhi*yvr - yhr*yvi``

Instantaneous power
   ``p = min((hr*hr + hi*hi + vr*vr + vi*vi + 2) >> 2, 2**18 - 1)``

Power average, with the averaging shift ``avg``
   ``P' = P + rnd(p - P, avg)``

Check of the old reciprocal
   ``q = min(rnd(P * m * 2**2, e), 4095)`` for ``m > 0``, a value of ``P r`` in
   units of 2**-10. Here ``rnd(x * 2**2, e)`` is ``x << (2 - e)`` for ``e < 2``.

Reseed
   When ``P = 0`` the new reciprocal is ``e' = 0, m' = 255`` and the Newton
   step below is skipped. Otherwise, when ``q >= 1536`` (``P r >= 1.5``) or
   ``m <= 0``, the reciprocal is first replaced by ``e = k, m = 128`` with
   ``k = floor(log2 P)``, which is ``2**-(k+1)``, and ``q`` is recomputed from
   it by the same formula.

Newton step ``r' = r (2 - P r)``
   | ``n = rnd(m * (2048 - q), 10)``
   | ``n >= 256``: ``m' = min(rnd(n, 1), 255)`` and ``e' = e - 1``; at ``e = 0``
     instead ``e' = 0, m' = 255``
   | ``n < 128``: ``m' = 2 n`` and ``e' = e + 1``; at ``e = 31`` instead
     ``e' = 31, m' = 128``
   | otherwise ``m' = n, e' = e``

Normalized correlation
   The old reciprocal (as read, before reseed and refinement) scales the
   correlation to Q1.15, each component clipped at +-1.0 in power-normalized
   scale:

   | ``gr = sat(rnd(cr * m * 2**5, e), 32767)``, and ``gi`` alike from ``ci``
   | ``rnd(x * 2**5, e)`` is ``x << (5 - e)`` for ``e < 5``.

   The clip bounds the step of a channel whose power rose sharply since its
   last visit, which the old reciprocal cannot know. Without it a return from
   silence drives the weights into saturation.

Normalized step, with the step shift ``step``
   ``dr = rnd(gr, step + 16 - W)``, ``di = rnd(gi, step + 16 - W)``

Weight update, with the leakage shift ``leak`` (0 turns leakage off)
   | ``a' = sat(a - rnd(a, leak) - d, 2**(W-1) - 1)`` per component, with
     ``d = (dr, di)``
   | ``b' = sat(b - rnd(b, leak) - conj(d), 2**(W-1) - 1)``, so ``br`` takes
     ``- dr`` and ``bi`` takes ``+ di``
   | For ``leak = 0`` the leakage term is zero.

Write-back
   ``a'``, ``b'`` and ``(P', e', m')`` are written to the sample's address.
   With freeze set, the weights are not written and the power word still is.

The Newton step refines the reciprocal against the ``P`` read, not against
the new average ``P'``, and both are written back together.

One correlation estimate drives both weights, so ``a - conj(b)`` keeps its
cleared value of zero apart from leakage. The canceller therefore removes
leakage whose two cross terms are conjugate, ``h = h0 + x v0`` and
``v = v0 + conj(x) h0``, which is the case the bench and the model exercise.
Leakage of another form is reduced only in its conjugate-symmetric part.

A sample saturates when any of the four weight components was clipped in its
update. The saturation counter counts such samples whether or not freeze is
set, and only when the write-back is not dropped. The saturation and hazard
counters hold at all ones rather than wrap, because a wrapped event counter
would read as a few events after a storm of them. The count of accepted
samples wraps. Each counter's clock gate takes the hold, so a held counter's
flops do not switch.

Pipeline and state loop
-----------------------

The state loop runs from the edge at which port A of all three macros latches
the read address (R) to the edge at which port B latches the write (W).
W - R is 9, within the requirement of 12.

.. list-table:: Lane pipeline
   :header-rows: 1

   * - Edge
     - Stage
   * - R - 1
     - lane ingress register, channel enable applied
   * - R
     - read address latched by port A of the three macros
   * - R + 1
     - read data captured in registers at the macro pins, with no logic in
       front of them; the four squares of the sample reduced to a sum and a
       carry
   * - R + 2
     - forwarding select (``k = 9``); cross-weight products; ``P m`` product;
       ``p`` resolved; weights written to the weight store
   * - R + 3
     - outputs ``y`` registered; ``q`` registered
   * - R + 4
     - lane egress register; correlator products; Newton product from the
       registered ``q``; reseed decision registered; power average
   * - R + 5
     - ``c`` registered; reseed or Newton result chosen, refined reciprocal
       registered
   * - R + 6
     - ``c m`` products (old reciprocal)
   * - R + 7
     - ``d`` registered; weights read from the weight store into the update
       register
   * - R + 8
     - leakage, update, saturation; write data registered
   * - R + 9
     - write latched by port B of the three macros

Every multiply has two stages, and no path from one register to the next
passes through more than one multiply. Wide products
use radix-4 Booth recoding, because the kit has no full-adder cell. The first
stage of a multiply reduces the partial products and resolves them with a
carry-propagate add, so its register holds the product as one word rather
than as a sum and a carry. That halves the product registers, which are
clocked with every sample, and it leaves the second stage the rounding, the
clip and the add that follow the product.

At 6.25 ns most multiplies do not fit that split. The four squares of ``p``
are registered as a sum and a carry at R + 1 and resolved at R + 2, where
only the shift and the clip of ``p`` follow. The cross-weight products, the
correlator products and the ``P m`` product resolve only their low bits in
the first stage and keep their upper bits as a sum and a carry, with the
carry out of the low part taken in by one row of full adders. The second
stage adds the upper bits ahead of its rounding, shift or clip.

.. list-table:: Products split between the two stages
   :header-rows: 1

   * - Product
     - Bits
     - Resolved in the first stage
     - Carry-save
   * - four squares of ``p``
     - 21
     - none
     - 21
   * - cross-weight (each of four)
     - ``W + 11``
     - ``W - 1``, the fraction
     - 12
   * - correlator (each of two)
     - 20
     - 12
     - 8
   * - ``P m``
     - 29
     - 21
     - 8

The capture registers at the macro pins take the macro outputs directly,
because the macro's clock-to-output leaves room for little more than a
setup time. The forwarded word of a ``k = 9`` hazard (see *Hazards*) is held
in a register of its own from R + 1, and a select in the next stage puts it
in place of the captured word for the cross-weight products, the weight store
and the power unit.

The power average is formed at R + 4, as soon as the difference ``p - P`` is
registered, and ``P'`` then waits for the write in place of ``P`` and the
difference. The tests of ``P = 0`` and of the old reciprocal still take the
``P`` read, carried as flags from R + 2. The new power word
``(P', e', m')`` is complete at R + 5 and waits for the write register in a
store of three entries, as the weights do (see *Weight store*).

The configuration of a sample (enable, step, leak, averaging shift, freeze,
snapshot address) is taken at the lane ingress register and travels with it,
so a change never alters a sample already accepted.

Weight store
~~~~~~~~~~~~

The weights read at R + 1 are used again by the update at R + 8. They wait in
a store of five entries rather than in a shift register, so that each word is
written once and its flops are clocked once. A slot counter runs from 0 to 4,
is reset to 0 by the core reset and advances on every edge of the root
branch. The selected weights are written at R + 2 into the entry of the
current slot, and that entry has its own clock gate, opened by the stage
valid and the slot. Five edges later, at R + 7, the counter is back at the
same slot, and the update register, clocked only for a valid sample, loads
the entry of the current slot on the edge at which the next sample
overwrites it. The update then starts from a register, and the store's read
select leaves the path from the update register to the write register.

The pipeline never stalls and the root gate stays open while any stage valid
is set, so the distance between the write and the read of an entry is always
five edges, and the read is never later than the next write. The lane
asserts both.

The power word store holds three entries with a counter of three slots: an
entry is written at R + 5 and read by the write register at R + 8, through a
read select register that takes the counter's next value when a valid sample
enters R + 7.

Configuration in flight
~~~~~~~~~~~~~~~~~~~~~~~

The step, leak, averaging shift and freeze of a sample are carried by
registers that are clocked only while a configuration change is in flight,
because at a steady load every sample carries the same values. The lane
ingress register takes ``cfg_step``, ``cfg_leak``, ``cfg_avg``,
``cfg_freeze`` and ``cfg_snap_addr`` with every sample it loads, so these
inputs are registered at their pins like the sample, and the comparisons
that use them run behind it.

A sample of an enabled channel is marked in the lane ingress register when
its configuration differs from the configuration register of R, which holds
the configuration of the last marked sample and loads only on the edge at
which a marked sample enters R. Samples of disabled channels are neither
marked nor compared, since they do not enter the pipeline. The first enabled
sample after a core reset is marked too. A marker bit per stage on the root
branch, reset by the core reset, is set as the marked sample enters R and
follows it, and while any marker is set the configuration registers of R + 1
to R + 7 shift by one stage on every edge. When no marker is set, every
sample in flight carries the configuration of the last marked sample, which
the registers already hold. The lane asserts that the configuration register
of R holds the configuration taken with each sample that enters R.

The snapshot address is compared with the sample's address in the same cycle,
and the result enters R with the sample.

Hazards
~~~~~~~

Channels arrive round-robin, so an address returns every 16 cycles at full
rate and no hazard occurs. Other traffic is handled as follows, with ``k`` the
distance in cycles between the read edges of an earlier sample ``s1`` and a
later sample ``s2`` of the same address.

.. list-table:: Hazard outcomes
   :header-rows: 1

   * - Distance
     - Outcome for ``s2``
   * - ``k >= 10``
     - reads the state that ``s1`` wrote
   * - ``k = 9``
     - the read would meet ``s1``'s write on one edge, so it is not issued to
       that macro; a copy of ``s1``'s write data, taken on the edge at which
       port B latches it, is used in place of the captured word
   * - ``1 <= k <= 8``
     - reads the stored state from before ``s1``; its output is computed from
       it, its write-back is dropped and the hazard counter counts one

Only a sample whose write-back is not dropped counts as ``s1``. With freeze set
the weight macros are not written, so the weight reads of ``s2`` at ``k = 9``
are issued normally. The lane asserts that every write lands exactly 9 edges
after its read.

Channel enables, freeze and clear
---------------------------------

The channel enables, ``cfg_clear`` and ``bist_req`` are registered at the
lane's pins on every edge of the ungated clock, because they also open the
root gate. A clock gate for them would need the pins in its enable. A change
of ``cfg_enable`` applies to samples offered from the next cycle on.

The lane ingress register loads every sample offered while the lane accepts,
and its clock gate is opened by ``in_valid`` alone. The channel enable of the
sample is looked up from ``in_chan`` and the registered enables and taken
into the valid of the lane ingress register on the same edge, so a sample of
a disabled channel is discarded there. It reads and writes no macro, gives no
egress sample and leaves every counter unchanged.

A clear sweep writes the initial state to all 256 addresses through port B. It
runs after the release of the core reset, after BIST and on an APB command.
The lane first lowers ``in_ready``, waits three cycles for the top's ingress
path to empty, then waits until every stage valid is clear, and only then
sweeps. The telemetry counters are cleared when the sweep starts. The lane
raises ``in_ready`` again one cycle after the last sweep write.

Memory BIST
-----------

BIST runs March C- at the core clock on all twelve macros in parallel, first
through port A and then through port B, with the background words
``0x00000000`` and ``0xFFFFFFFF``::

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

The controller in the top stops every lane first (each lane lowers
``in_ready`` and drains as for a clear) and waits until all four report idle.
It then raises ``bist_en`` with no access for one cycle before and after each
change, as the macro's datasheet requires, and broadcasts address, operation,
port and background to the four lanes. Each lane registers these inputs at
its pins behind a clock gate that is open only in its BIST state, and each
collar holds the macro's BIST inputs in registers next to it. Each port's
read data goes into a register of the collar with no logic in front, and the
whole word is compared with the background behind it. A mismatch sets a
sticky fail bit per macro and port (6 bits per lane, 24 in all), and the
lane registers the fail bits again at its pins. The fail bits are cleared at
the start of a BIST. When the March is done, each lane
sweeps and opens again.

.. list-table:: BIST operation, from the edge at which the controller registers it
   :header-rows: 1

   * - Edge
     - Step
   * - ``t``
     - controller output register
   * - ``t + 1``
     - register at the lane's pins
   * - ``t + 2``
     - collar register next to the macro
   * - ``t + 3``
     - operation latched by the macro
   * - ``t + 4``
     - read data registered in the collar
   * - ``t + 5``
     - fail bit set
   * - ``t + 6``
     - fail bits registered at the lane's pins

``bist_en`` takes the same path, with the ``BIST_EN`` register beside each
macro in place of the collar register, so the idle cycles around its changes
reach the macros unchanged.

The controller registers its last read at ``t``, then spends one gap cycle,
one cycle to lower ``bist_en`` and eight drain cycles, and takes the fail
bits at ``t + 11``, on the edge at which it lowers ``bist_req``. The last fail
bit reaches the lane's pins at ``t + 6``, so the bits are complete five edges
before they are taken. The lane asserts that ``bist_req`` stays high for five
edges after a read reaches its pins.

The March takes 10 operations on each of 256 addresses for each port, 5,120
cycles. With the stop, the idle cycles around ``bist_en`` and the hand-over,
a BIST takes at most 5,200 ``clk`` cycles from its start to done when no lane
sweeps at the start. A lane that sweeps then finishes its sweep before it
stops for the BIST, up to 256 sweep cycles and its wake cycle, so the bound
is 5,457 cycles with a sweep under way.

The SRAM wrapper holds ``MEN``, ``BIST_MEN`` and ``BIST_EN`` low while
``test_mode`` is high, so scan shift never accesses a macro. ``A_DLY`` and
``B_DLY`` are tied to 1.

Clocks, gating and reset
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period in ``func`` and ``bist``
     - Period in ``shift``
     - Domain
   * - ``clk``
     - 6.25 ns
     - 50 ns
     - lanes, ingress, egress, BIST, the core side of the crossings
   * - ``pclk``
     - 20.0 ns, asynchronous to ``clk``
     - 50 ns
     - APB register file, the APB side of the crossings

Every flop that follows a valid or an enable sits behind a clock gate, a
wrapper around ``sg13g2_slgcp_1`` with its test enable on ``scan_en``. Each
lane has a root gate that is open while any channel is enabled, a sweep, stop
or BIST is in progress, or any stage valid is set, so the pipeline always
drains. The data registers of each pipeline stage have their own gate, opened
by the valid of the sample they take. The valid flops sit on the root branch,
so a bubble clears them. The telemetry word register has its own gate on the
ungated branch, opened by a telemetry request, so it answers while the root
gate is closed. Each entry of the weight store has its own gate, the
configuration registers of R + 1 to R + 7 share one, opened by the markers,
and the configuration register of R has one opened by a marked sample (see
*Weight store* and *Configuration in flight*). The registers of each BIST
collar share a gate that is open while the lane is in its BIST state, while
the fail bits are cleared, and until the collar's operation and read flags
have returned to zero, and each port's read data register has a gate opened
by its read flag, so in mission mode the collars are not clocked. The
registers at the BIST pins have a gate of their own, open in the lane's BIST
state and when the fail bits are cleared. The collar's flags and fail bits
and the operation and fail bits at the pins have an asynchronous reset. Two small groups have gates that open only when
their registers would change: the clear sweep's address counter (open during
a sweep and on its return to zero) and the configuration markers (open while
a marker is set or a marked sample enters R, the first after a core reset
included). The channel enable, clear and BIST request registers at the
lane's pins sit on the ungated branch with no gate. The ``BIST_EN`` register
beside each macro stays on the root branch, outside the collar's gate. At
least 90% of the flops of each level sit behind a clock gate.

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in each lane and in the top. In ``test_mode`` the reset
ports drive the flops' resets directly.

Scan is full, with mux-D scan flops inserted after the floorplan and stitched
by placement. Each clock domain has chains of its own: four per lane, and at
the top two for ``clk`` and one for ``pclk``. No chain ends on a
synchronizer's first stage. The top's ``clk`` flops are split west and east
over two chains so that no top chain is longer than a lane chain, which sets
the shift time: 589 shifts at 50 ns, 29.45 us for each load.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each, standard outline
     - Flops each, compact outline
   * - lane chains 0, 1, 2 and 3
     - ``clk``
     - 589, 589, 589, 586
     - 589, 589, 589, 586
   * - top chains 0 to 15, lane ``i`` as chains ``4i`` to ``4i+3``
     - ``clk``
     - as the lane's
     - as the lane's
   * - top chain 16 (ingress, west zone)
     - ``clk``
     - 347
     - 347
   * - top chain 18 (egress, east zone)
     - ``clk``
     - 347
     - 347
   * - top chain 17 (register file, APB side of the crossings)
     - ``pclk``
     - 414
     - 414

The lengths are those of the final netlists of release 4.2 (``make lane-scan
top-scan``, with ``OUTLINE=compact`` for the compact outline).

Clock insertion budget
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Insertion at the slow corner
   :header-rows: 1

   * - Segment
     - Budget
   * - ``clk`` port to the lane clock pin (south trunk, top tree)
     - 2.3 ns
   * - lane clock pin to lane registers and macro clock pins
     - 2.3 ns
   * - margin to the 5.1 ns limit
     - 0.5 ns

The top's own registers are balanced to the lanes' mean arrival. Skew is at
most 0.7 ns, measured flat over every ``clk`` register and macro clock pin.

The macros of a lane are clocked 0.3 ns ahead of the registers that capture
their read data, at the slow corner. The macro's clock-to-output of 5.6 ns
with the late derate leaves only a setup time and a short wire in front of a
capture register at 6.25 ns, and the lead gives that path its margin, while
the macros' inputs, which come from registers beside them or from the
sequencer a cycle earlier, have more than a nanosecond to spare. The macros'
clock pins are left out of the tree build and hang afterwards on a branch of
their own from the root gate, a buffer beside the gate and one per macro,
with delay buffers ahead of each until the lead is reached. The lead widens
the spread of the lane's arrivals, and the flat skew over the top and four
lanes stays within the limit (figures in the README). Each lane view gives
the offset of its registers' mean arrival from the midpoint of its earliest
and latest sink, so that the top balances its registers to the lanes'
registers rather than to the earlier macros.

Port budgets across the lane boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane port is registered next to its pin, and so is every top port. A
lane-to-top path therefore runs from a register in one level to a register in
the other across the spine. The budgets count from the mean clock arrival of
the lane's registers, and the period of 6.25 ns is split by what each group
needs inside the lane. An output leaves a register at once. An input that
goes straight into its pin register needs only the port buffer, the wire and
the setup, while ``in_valid`` and ``in_chan`` also pass the channel enable
lookup into the valid register and reach the ingress clock gate's enable.

.. list-table:: Lane port budgets at 6.25 ns
   :header-rows: 1

   * - Ports
     - Outside the lane
     - Inside the lane, before uncertainty
     - What the inside covers
   * - ``in_valid``, ``in_chan``
     - 3.6 ns
     - 2.65 ns
     - port buffer, channel enable lookup into the valid register, ingress
       clock gate enable
   * - every other input (samples, ``in_dwell``, ``cfg_*``, ``tel_req``,
       ``tel_sel``, ``bist_*``)
     - 4.2 ns
     - 2.05 ns
     - port buffer, wire to the register at the pin, setup
   * - every output
     - 4.8 ns
     - 1.45 ns
     - clock-to-output of the register at the pin, port buffer

Release 2.0's RTL laid out at 6.25 ns gave the outside figures that first
set these budgets (own check ``make spine-budget``, flat at the slow corner
with each level's extracted wires): the slowest output was lane 1's
telemetry word to the top's crossing registers in the west zone at 4.66 ns,
which an even split of 3.6 ns each way would have missed (*Release 2.0 at
6.25 ns*, runs). Release 3.0's first layouts then put five inputs at 3.75 to
3.85 ns outside, over a single input budget of 3.6 ns: bits 0 and 6 of the
BIST address from the top's controller in the west zone to the east lanes
1 and 3, and bit 2 of lane 1's ``in_v_re``. Each of them goes straight into
a register at its pin, as do all the inputs of the 4.2 ns group. With 4.2 ns
outside, the lane's sign-off leaves the slowest of them 0.47 ns of setup
slack at the slow corner (``in_h_re[1]`` into the ingress register). On
release 3.0's final layouts the top's side of this group reaches 3.89 ns at
most (lane 1's ``in_v_re[3]``), 0.31 ns within the budget (release run of
``598fa06``, runs). ``in_valid`` and ``in_chan`` keep 3.6 ns: inside the
lane ``in_chan`` leaves 0.40 ns, and outside the slowest of them comes to
2.77 ns on the same layouts. The scan inputs, of which
``scan_en`` reaches the clock gates' test enables and the scan flops'
selects, keep 3.6 ns in shift mode, and ``rst_n`` is bounded by its own
maximum delay. The check measures every pin of every lane of each release's
layout against its group's budget and fails on an input in no group, and the
lane's sign-off holds its constraints to the same split
(``[[timing.port]]``).

.. list-table:: Inputs with logic inside the lane's share
   :header-rows: 1

   * - Inputs
     - Logic
     - Reason
   * - ``in_valid``, ``in_chan``
     - the lane ingress register's clock gate (``in_valid``), and the valid of
       the register with the channel enable lookup
     - the read at R follows the lane ingress register with no cycle between

The telemetry request and select are registered at the pins too. The top's
crossing sends them on the edge that starts its handshake, one edge earlier
than release 2.0 did, so the word still reaches the crossing's held register
on the same edge.

Floorplan
---------

Size
~~~~

The planned sizes are the cell counts of synthesis, before scan, the clock
trees and repair. The lane is planned at about 19,000 cells and synthesizes
to 19,239 at ``WEIGHT_BITS`` of 12 in release 3.0 (19,819 in release 2.0,
19,869 in release 1.0). The top was first estimated at about
11,000 cells without a breakdown. Its planned size is corrected to about
2,000, since it synthesizes to 2,003 cells, 1,107 of them flops, with every
function of the top present: the ingress and egress registers of four lanes,
the APB register file, the crossings between ``pclk`` and ``clk``, and the
BIST controller for the twelve macros. Four lanes and the top come to about
79,000 cells at synthesis.

.. list-table:: Flops of the top by function
   :header-rows: 1

   * - Function
     - Flops
   * - ingress registers, four lanes
     - 200
   * - egress registers, four lanes
     - 196
   * - register file
     - 411
   * - crossings
     - 240
   * - BIST controller
     - 56
   * - reset synchronizers
     - 4

A top of 11,000 cells would hold buffering and checking that this design
keeps elsewhere or does without. Ingress and egress are one register stage
per lane with the handshake passed through, because each lane's ``in_ready``
already gives the back-pressure, so the top holds no FIFO. Telemetry crosses
as one 32-bit word per lane, selected inside the lane (design review, R8).
The BIST compare and the fail bits (six per lane) sit in each collar next to its
macros, so the top's controller only sequences the March. No logic is added
to reach a size.

The sign-off size bar (``cells``: 38,000 for the lane and 22,000 for the
top) is a ceiling on the synthesized count, not a planned size. It is twice
the first estimates because the synthesis settings alone (mapping script,
buffering, scan twins) move the count by up to half, and it only stops a
synthesis that runs away. The planned sizes above are the figures that the
floorplan and the power estimates use.

Lane
~~~~

The lane is near-square, drawn with its pin edge to the south, and routes
Metal1 to Metal5. Its grid is on Metal5 (horizontal straps that cross the
macros' vertical Metal4 supply pins) and TopMetal1 (vertical straps, the
lane's supply pins).

The outline was derived once, at RTL freeze, from the synthesized netlist at
52% utilization, and is frozen since then: the floorplan takes the die, the
core and every pin position as numbers from the lane's settings, so that a
later netlist change moves neither the boundary nor a pin. Flops are counted
at the size of their scan twins.

.. list-table:: Lane outline
   :header-rows: 1

   * - Item
     - Value
   * - standard cells at synthesis, flops as scan flops
     - 317,170 um2
   * - three macros of 702.83 x 136.97 um
     - 288,800 um2
   * - core at 52% of cells and macros
     - 1,165,300 um2, square side 1,079.5 um
   * - core on the site and row grid (0.48 x 3.78 um)
     - 1,079.52 x 1,081.08 um
   * - margins to the die edge
     - 7.68 um west and east, 7.56 um south and north
   * - die
     - 1,094.88 x 1,096.20 um, 1,200,208 um2

The outline has stayed frozen since release 1.0. Release 3.0's cells fill it
to 53.3% at placement and 55.1% at the final stage, within the plan's three
points and above release 2.0's 52.1% and 53.6%. At placement the speed grade
added 375 flops (1,978 to 2,353, 23,765 um2) and 5 clock gates, while the
rounding and the store's read select removed 902 logic cells (8,116 um2) and
repair needed 1,296 um2 fewer buffers, for 14,448 um2 more in all. The final
stage adds 35 more clock buffers and about the same hold repair as release
2.0. These counts come from the utilization check of commit ``681688b``,
run on the layouts of both releases; the top's figure counts the lanes' outlines and stays at
56.9% placed.

.. figure:: figures/xpc_lane.png
   :width: 400

   The routed lane: ``w_hv`` at the north edge, the weight channel, ``w_vh``
   and the power macro back to back, the logic in the south area and the east
   column, the pins on the south edge.

From north to south the lane holds ``w_hv`` against the north edge with its
pins down, a weight channel of about 400 um with both weight macros' capture
and write registers, the cross-weight multipliers, the correlator and the
update, ``w_vh`` facing it with its pins up (MX), the power macro back-to-back
under ``w_vh`` with its pins down, and a south area for the power estimator,
ingress, egress and control. The macros stand at the west side, and the east
column beside them carries the traffic between the two areas. Macros are at
least 40 um apart and from the core edges. Pins are on the south edge:
ingress to the west, egress to the east, and clock, configuration, BIST and
scan in between, with the clock at the centre.

Top
~~~

The top is a 1.5:1 rectangle whose height holds two rows of lanes and the
spine. Its outline, core and pins were derived once, at RTL freeze, and are
frozen as numbers in the top's settings like the lane's.

.. list-table:: Top outline
   :header-rows: 1

   * - Item
     - Value
   * - core height, two lanes of 1,096.20 um and a spine of about 200 um on
       the row grid
     - 2,392.74 um (633 rows)
   * - die height, with margins of 7.56 um
     - 2,407.86 um
   * - die width at 1.5:1, core on the site grid with margins of 7.68 um
     - 3,612.00 um (core 3,596.64 um)
   * - die
     - 3,612.00 x 2,407.86 um, 8,697,190 um2
   * - utilization at synthesis, four lane outlines and 78,970 um2 of cells
     - 56.7%

The lanes form a 2x2 block about a west-east spine of
about 200 um: ``u_lane0`` (north-west) and ``u_lane1`` (north-east) R0, with
pins south, and ``u_lane2`` (south-west) and ``u_lane3`` (south-east) MX, with
pins north, so every pin edge faces the spine. The plain channel between the
west and east pairs is at most 30 um and carries only ``clk``, which enters on
the south edge at the centre. The top's logic lives in the two side zones:
ingress registers in the west, egress registers in the east, and the register
file, crossings and BIST controller in the west zone at the spine's west end.
The ``apb_``, ``scan_``, ``test_mode``, ``pclk`` and ``presetn`` pins sit on
the south edge below the west zone. The top routes Metal1 to Metal5, never
over a lane, and carries power on TopMetal1 (vertical, outside the lanes) and
TopMetal2 (horizontal, across the die, joined to the lanes' TopMetal1 pins).
Supply enters at five TopMetal2 taps per rail, three on the north edge and two
on the south.

.. figure:: figures/xpc_top.png
   :width: 400

   The routed top: four lanes about the spine, the ingress and control logic
   in the west zone, the egress logic in the east zone, ``clk`` entering under
   the channel.

Compact outline
~~~~~~~~~~~~~~~

The standard outline above keeps the floorplan figures of the requirements,
with the partitions at 52% utilization and the top starting at 56%. The
compact outline of release 4.0 departs from the 52% on purpose, for a chip
with less room. It holds the same netlists at the same 6.25 ns clock in at
least 15% less area at each level, and plans the lane at about 63%. Its
levels are ``xpc_lane_compact`` and ``xpc_top_compact``. Both outlines are
built by the same flow scripts, each from the settings of its levels, and the
outline is chosen on the command line (``make OUTLINE=compact top-route``,
for example). The standard outline is the default.

The die-area goals are 1,020,000 um2 for the lane and 7,392,000 um2 for the
top, 85% of the standard dies. The top's goal binds first. At 1.5:1 and
7,392,000 um2 the top is at most 2,219.9 um high. Less the spine (200.34 um
on the row grid) and the margins (15.12 um), each lane may be 1,002.2 um
high, which leaves a core of 987.1 um, or 261 rows of 3.78 um. The lane is
then as wide as its own goal allows on the site grid.

.. list-table:: Compact lane outline
   :header-rows: 1

   * - Item
     - Value
   * - standard cells at synthesis, flops as scan flops
     - 316,228 um2
   * - three macros of 702.83 x 136.97 um
     - 288,800 um2
   * - core on the site and row grid (0.48 x 3.78 um)
     - 1,002.72 x 986.58 um (2,089 sites by 261 rows), 989,263 um2
   * - margins to the die edge, as in the standard outline
     - 7.68 um west and east, 7.56 um south and north
   * - die
     - 1,018.08 x 1,001.70 um, 1,019,811 um2 (85.0% of the standard die)
   * - utilization at synthesis
     - 61.2% of the core (51.8% in the standard outline)
   * - aspect ratio
     - 1.02:1

.. figure:: figures/xpc_lane_compact.png
   :width: 400

   The compact lane, with the three macros at the west side, a weight channel
   of 320 um, the logic in the south area and the east column, and the pins
   on the south edge.

The lane keeps the standard outline's order from north to south at the new
height, with the macros at x 48.0 um, 40 um from the west core edge.

.. list-table:: Macros of the compact lane, north to south
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left corner (um)
   * - ``w_hv``, against the north edge with its pins down
     - R0
     - 48.00, 816.48
   * - ``w_vh``, facing ``w_hv`` across the weight channel with its pins up
     - MX
     - 48.00, 359.10
   * - power macro, back to back under ``w_vh`` with its pins down
     - R0
     - 48.00, 181.44

The core is 94.5 um shorter than the standard core, and the height is taken
from the logic areas according to the cells that each holds. In the
standard layout the south area holds about 72,000 um2 of cells (the
registers at the pins, power estimator, ingress, egress and control) at 52%
of its rows, while the weight channel holds about 144,000 um2 at 48%. A
channel kept at 400 um would leave only about 96 um under the power macro
for the south area. The compact outline therefore narrows the channel to
320 um (320.41 um between the macros). The south area is then 133.9 um high
to the macros' halo (145.2 um in the standard outline), and the east column
of 219.6 um (296.4 um) takes the cells that the two areas cannot hold. The
capture registers stay next to the macros' pins, because the channel and
the south area still face them.

The registers at the lane's pins (194 of them, every flop whose D is an
input or whose Q drives an output) are held to a band along the pin edge
during global placement, ten rows high over the pins' extent and filled to
half. The denser compact lane needs this. Without the band the placer pulled
ingress registers toward their loads in the channel, up to 500 um from their
pins, and their nets crossed the lane in the 40 um strip west of the macros,
where global routing overflowed. The standard outline places them next to
their pins without the band.

The lane has the same 207 pins in the same order on the south edge, 3.36 um
apart, with ``clk`` at the centre (x 508.8 um). The edge is 77 um shorter
than the standard one. As in the standard outline, the pin positions are
frozen as a table in the compact lane's settings.

.. list-table:: Compact top outline
   :header-rows: 1

   * - Item
     - Value
   * - core height, two lanes of 1,001.70 um and a spine of 200.34 um on the
       row grid
     - 2,203.74 um (583 rows)
   * - die height, with margins of 7.56 um
     - 2,218.86 um
   * - die width at 1.5:1, core on the site grid with margins of 7.68 um
     - 3,327.84 um (core 3,312.48 um, 6,901 sites)
   * - die
     - 3,327.84 x 2,218.86 um, 7,384,011 um2 (84.9% of the standard die)
   * - utilization at synthesis, four lane outlines and 78,984 um2 of cells
     - 57.0% (56.7% in the standard outline)

The lanes form the same 2x2 block about the spine as in the standard outline.
``u_lane0`` and ``u_lane1`` are R0 at y 1,209.60 um, and ``u_lane2`` and
``u_lane3`` are MX at y 7.56 um. The west column is at x 604.80 um and the
east column at x 1,637.76 um. The spine is 200.34 um high and the channel
between the west and east lanes 14.88 um wide (at most 30 um). The side
zones are 597.12 um wide in the west (ingress and control) and 664.32 um in
the east (egress).

The west lanes' TopMetal1 supply pins lie on the top's strap grid with no
offset. The grid has a pitch of 50.4 um, with VDD and VSS straps alternating
every 25.2 um. No channel between 5 and 30 um on the site grid puts the east
lanes on the grid as well, because a lane of 1,018.08 um plus the channel
would have to be a multiple of 50.4 um. The east lanes' pins therefore lie
0.24 um (half a site) off the grid. The lanes' supply pins are joined from
the TopMetal2 straps above, which cross them at any position, so the offset
changes no connection. The floorplan check allows an offset of half a site.

The top's grid, supply taps, spare islands and pin groups are those of the
standard outline. The taps stand at the same shares of the die's width (1/6,
1/2 and 5/6 on the north edge, 1/4 and 3/4 on the south), each on the
manufacturing grid of 5 nm. The ingress groups
sit on the west edge level with their lanes, the egress groups on the east
edge, and the APB and test pins on the south edge below the west zone.
``clk`` enters on the south edge under the channel (x 1,630.1 um). The 521
pins are frozen as a table in the compact top's settings.

.. figure:: figures/xpc_top_compact.png
   :width: 400

   The compact top, with four lanes about the spine, the ingress and control
   logic in the west zone, the egress logic in the east zone, and ``clk``
   entering under the channel.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a change made after the base layers
are fixed needs new metal only. The kinds follow the changes that this design
is likely to need. A counter's hold or enable term is a NAND or NOR of a
carry and an event, and it joins a clock gate's enable through an AND-OR. A
register-file decode takes two-input NAND and NOR gates and inverters, a read
selection takes a mux, and a comparison of a word takes XOR gates and a NAND
and NOR tree. A scan flop gives one more state bit. Every spare input is tied,
and the ties left free take the inputs of logic that a change leaves unused.

.. list-table:: Spare island
   :header-rows: 1

   * - Cell
     - Count
     - Inputs
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - tied low
   * - ``sg13g2_inv_2``
     - 2
     - tied low
   * - ``sg13g2_mux2_1``, ``sg13g2_a21o_1``, ``sg13g2_xor2_1``
     - 1 each
     - tied low
   * - ``sg13g2_sdfrbp_1``
     - 1
     - data and scan inputs low, reset high, clock on the clock port of the
       nearest flop
   * - ``sg13g2_tielo``
     - 4
     - three hold the inputs above, one is free
   * - ``sg13g2_tiehi``
     - 2
     - one holds the flop's reset, one is free

An island of 16 cells holds what a change of up to about 30 gates needs when
two or three islands share it. The lane has 16 islands (256 cells, 1.2% of
its 21,570 cells at placement in release 3.0), one for each sixteenth of its logic by cell
area, so that islands stand about 270 um apart and no cell is more than about
200 um from one. The top has two (32 cells), one in the west zone and one in
the east zone, because a channel wider than a fifth of the core parts two
zones of logic and each zone gets an island of its own.

A stage after global placement and scan stitching finds the standard cells
by query, splits them across the longer side into parts of equal cell area
and puts an island at the cell nearest each part's median point. Legalization
then spreads the island's cells. Logic spares and ties are ``dont_touch``, so
that repair neither sizes nor removes them. Spare flops are left free, so that
the tree builder clocks them, and no scan chain holds them. The spares add
3,222 um2 to the lane (53.3% utilization at placement, 53.1% without them) and
403 um2 to the top.

A metal-only change repairs hold with spares and new metal alone. Each end
that misses in any mode gets a delay ahead of it from the nearest island with
free spares: an inverter pair, or else an AND-OR, mux or XOR with its other
inputs left tied low, or else two NAND or NOR gates with their inputs joined.
Such a delay is counted as 0.05 ns at the fast corner. Only the touched nets
are routed again, and the routes cure antennas with metal bridges, not diodes.
Where the free spares cannot close an end, the change fails and names the end,
its net and its slack.

In the placed lane of release 2.0, islands 0, 2, 8 and 9 stand in the south
area, 3 to 7, 12 and 13 in the weight channel, 10, 11, 14 and 15 in the east
column, and 1 in the gap between the power macro and ``w_vh``.

.. figure:: figures/xpc_lane_spares.png
   :width: 500

   The placed lane of release 2.0: spare cells in red, each island ringed
   and numbered, the macros in blue, the other standard cells in grey.

Metal revision
~~~~~~~~~~~~~~

The low byte of ``ID`` is the metal revision. Each of its bits has a
tie-high and a tie-low cell side by side (``xpc_metal_revision``), and metal
connects one of them to the read path, so that a metal-only change can set
the byte. The base layers of release 1.1 carry revision ``0x01``, and the
metal-only change of that release sets ``0x02``. Release 2.0 is a new base
whose ties give ``0x02`` from the start, because the interface fixes ``ID``
at ``0x58504302``. Release 3.0 is again a new base with ``0x02``, for the
same reason, and its ``RELEASE`` register gives the release and the grade
(interface). Releases 4.0, 4.1 and 4.2 keep ``0x02``, and a metal-only
change on release 4.2 would set ``0x03``.

IR drop budget
~~~~~~~~~~~~~~

The static drop limit is 2% (24 mV) at 1.25 times full-load power, so 1.6% at
full load, shared as 0.6% inside each lane and 1.0% in the top's grid.
