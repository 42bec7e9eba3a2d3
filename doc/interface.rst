Erode-XPC interface
===================

This document gives every port and register of ``xpc_top`` and of the lane
partition ``xpc_lane``, and the outcome wherever two requests can meet. Times
are in cycles of the clock named. The arithmetic is in the specification
(*Erode-XPC specification*, sections *Data path of one sample* and *Hazards*).

Top ports
---------

``i`` runs from 0 to 3. Every port is registered next to its pin.

.. list-table:: Top ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 160 MHz (6.25 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``in{i}_valid``
     - in
     - 1
     - ``clk``
     - ingress sample valid
   * - ``in{i}_ready``
     - out
     - 1
     - ``clk``
     - ingress ready, registered
   * - ``in{i}_h_re``, ``in{i}_h_im``, ``in{i}_v_re``, ``in{i}_v_im``
     - in
     - 10 each
     - ``clk``
     - sample components, two's complement
   * - ``in{i}_chan``
     - in
     - 4
     - ``clk``
     - subband channel
   * - ``in{i}_dwell``
     - in
     - 4
     - ``clk``
     - beam-hop dwell
   * - ``out{i}_valid``
     - out
     - 1
     - ``clk``
     - egress sample valid
   * - ``out{i}_h_re``, ``out{i}_h_im``, ``out{i}_v_re``, ``out{i}_v_im``
     - out
     - 10 each
     - ``clk``
     - cancelled outputs ``y_h`` and ``y_v``
   * - ``out{i}_chan``, ``out{i}_dwell``
     - out
     - 4 each
     - ``clk``
     - the sample's channel and dwell
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - transfer done
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - transfer error
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``
     - in
     - 19
     - shift
     - chains ``4i`` to ``4i+3`` enter lane ``i`` as its chains 0 to 3; 16
       and 18 are the top's ``clk`` chains and 17 its ``pclk`` chain
   * - ``scan_out``
     - out
     - 19
     - shift
     - chain outputs, in the same order

Ingress and egress
~~~~~~~~~~~~~~~~~~

A sample is transferred at a ``clk`` edge where ``in{i}_valid`` and
``in{i}_ready`` are both high. Channels may arrive in any order; the hazard
rules of the specification apply when an address returns within 8 cycles.
``in{i}_ready`` is low while the core reset is asserted, for the clear sweep
that follows its release, for a clear, during BIST, and from the moment the
core side sees an APB reset until the register file has been sent again. It
is high at all other times, including while every channel is disabled.

The egress link has a valid and no ready. A transfer at edge ``T`` gives
``out{i}_valid`` high for exactly one cycle after edge ``T + 7``, unless the
sample's channel was disabled, in which case nothing leaves. Egress samples
leave in the order of their transfers. The output data ports hold their last
value between samples and are zero after reset.

Register file
~~~~~~~~~~~~~

The register file is in the ``pclk`` domain. Accesses follow APB3: the setup
phase has ``apb_psel`` high and ``apb_penable`` low, and the access phase ends
at the edge where ``apb_penable`` and ``apb_pready`` are both high. Every
access completes with ``apb_pready`` in the first access cycle, except a
telemetry read, which waits for the core side (about 12 ``pclk`` cycles), and an
access that starts in the first two cycles after ``presetn`` is released.

An access to an address that the map does not list, to an address with
``apb_paddr[1:0]`` not zero, or a write to a read-only register completes
with ``apb_pslverr`` high, changes nothing and reads zero.

``apb_prdata`` is a register that changes only at the ``pclk`` edge that
raises ``apb_pready``. For a read that is taken it then holds the register's
word through the access phase; a write, a refused access and a telemetry read
cut off by a core reset load zero. Outside the access phase of a read, in
idle cycles, setup phases and a telemetry read's wait, the port therefore
shows the word of the last response, and zero from ``presetn`` until the
first. It never shows a register that no read has addressed. The directed
top bench's ``prdata`` run checks this in every ``pclk`` cycle of a window
of idle cycles, reads, writes, refused accesses and a telemetry read.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x58504302``: ``[31:8]`` ``0x585043``, ``[7:0]`` the metal revision
   * - ``0x004``
     - ``CTRL``
     - W
     - bit 0 starts BIST; reads zero
   * - ``0x008``
     - ``STATUS``
     - RO
     - ``[3:0]`` lane busy; ``[4]`` BIST running, from the ``CTRL`` write
       that starts one; ``[5]`` BIST done, set when a BIST ends, clear from
       the next ``CTRL`` write that starts one and after a core reset;
       ``[6]`` core in reset, set within three ``pclk`` cycles of the fall of
       ``rst_n`` and until 32 ``clk`` cycles after the core side's reset
       synchronizer releases, plus the synchronizer to ``pclk``; it falls two
       ``pclk`` edges before the register file is loaded into the re-sent
       transfer word (later only in the first eight ``pclk`` cycles after
       ``presetn`` is released); ``[7]`` configuration transfer pending
   * - ``0x00C``
     - ``BIST_FAIL``
     - RO
     - ``[6i+5:6i]`` lane ``i``: bit 0 ``w_hv`` port A, 1 ``w_hv`` port B, 2
       ``w_vh`` A, 3 ``w_vh`` B, 4 power A, 5 power B
   * - ``0x018``
     - ``RELEASE``
     - RO
     - ``[31:24]`` release major, ``[23:16]`` release minor, ``[15:0]`` the
       grade's ``clk`` frequency in MHz; ``0x030000A0`` in releases 3.0 to
       4.2

``ID`` reads the same in every release of one base and metal revision, so
software tells grades apart by ``RELEASE``, and releases up to 3.0. Releases
4.0, 4.1 and 4.2 read as 3.0, so no register tells whether a BIST start is
held through a core reset (release 4.1) or whether two writes of one command
can cancel (mended in release 4.2). Releases 1.1 and 2.0
have no ``RELEASE`` and refuse its address. ``0x010`` and ``0x014`` are not
listed and stay refused. The standard and compact outlines are built from the
same netlists (*Erode-XPC specification*, section *Compact outline*), so with
the RTL unchanged ``RELEASE`` reads the same on both.

.. list-table:: Lane registers, at ``0x100 + 0x40 * i``
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x00``
     - ``ENABLE``
     - RW
     - 0
     - ``[15:0]`` channel enables; other bits are ignored on writes and read
       zero
   * - ``0x04``
     - ``ADAPT``
     - RW
     - ``0x00000408``
     - ``[3:0]`` step, ``[7:4]`` leak (0 is off), ``[11:8]`` averaging
       shift, ``[16]`` freeze; other bits are ignored on writes and read
       zero
   * - ``0x08``
     - ``CLEAR``
     - W
     - 
     - bit 0 starts a clear sweep; reads zero
   * - ``0x0C``
     - ``SNAP_ADDR``
     - RW
     - 0
     - ``[7:0]`` address whose state the snapshot takes; other bits are
       ignored on writes and read zero
   * - ``0x10``
     - ``TEL_ACCEPTED``
     - RO
     - 
     - samples of enabled channels accepted since the last sweep started
   * - ``0x14``
     - ``TEL_HAZARDS``
     - RO
     - 
     - dropped write-backs since the last sweep started
   * - ``0x18``
     - ``TEL_SATURATIONS``
     - RO
     - 
     - saturated updates since the last sweep started
   * - ``0x1C``
     - ``TEL_SNAP_WHV``
     - RO
     - 
     - ``w_hv`` word last written at ``SNAP_ADDR``
   * - ``0x20``
     - ``TEL_SNAP_WVH``
     - RO
     - 
     - ``w_vh`` word last written at ``SNAP_ADDR`` (with freeze, the stored
       word)
   * - ``0x24``
     - ``TEL_SNAP_POWER``
     - RO
     - 
     - power word last written at ``SNAP_ADDR``

``TEL_ACCEPTED`` wraps at 2**32. ``TEL_HAZARDS`` and ``TEL_SATURATIONS``
hold at ``0xFFFFFFFF`` once they reach it, until the next sweep starts, so a
storm of events never reads as a small count. The snapshot words are zero
after a sweep starts and take the write data of the next sample at
``SNAP_ADDR`` whose write-back is not dropped. With freeze set, the weight words of the snapshot are the
weights read, which are the weights kept.

Crossings
~~~~~~~~~

The held registers (``ENABLE``, ``ADAPT``, ``SNAP_ADDR`` of every lane, and a
command toggle for each lane's clear and for BIST) cross to ``clk`` together
as one transfer word. The word is loaded into transfer registers that have no
reset, only while no transfer is pending, and a four-phase request and
acknowledge handshake moves it. The core side copies it on the edge after it
sees the request and answers with the acknowledge. It drives the lanes'
``cfg_enable`` from that copy and ``ADAPT`` and ``SNAP_ADDR`` one edge later,
because a lane registers its enables at its pins but takes the other fields
with each sample, so every sample sees either all of a transfer or none of
it. A write sets the register at once and marks the word for sending; a write while a transfer is pending is
sent by the next transfer. The lanes therefore take each write within two
transfers, at most 16 ``pclk`` cycles after the write's access phase, outside
resets.

The core side carries out a command when the toggle in a word differs from
the word before. A write of a command flips its toggle, except while the same
command waits for a transfer that has not yet been loaded, whose word then
carries one command for both writes. After a core reset it takes the first word that it captures
only as the reference of its toggles, so the register file holds a BIST start
that is still waiting out of its first transfer after ``presetn`` is released
and after it has seen a core reset, and sends the start with the transfer that
follows. A BIST start written at any time is therefore carried out once.

A telemetry read sends the lane and word to the core side by a second
handshake. On the edge that starts it, the core side sets ``tel_sel`` of that
lane and raises ``tel_req`` for one cycle. It takes ``tel_data`` three cycles
later into a held register, and acknowledges. The read completes with that word.

``STATUS`` bits come through two-flop synchronizers and may lag the core side
by three ``pclk`` cycles. A lane is busy from the ``CLEAR`` write until its
sweep ends, and whenever the lane is stopped; the top's closure of
``in_ready`` for a re-send after an APB reset does not set it. ``BIST_FAIL`` is loaded from the
core side when BIST done rises and holds until the core side starts the next
BIST, about 10 ``pclk`` cycles after the ``CTRL`` write. ``STATUS`` shows BIST
running from the ``CTRL`` write on. The APB side starts no handshake until no
acknowledge has been seen for four ``pclk`` cycles, so an answer to a request
cut off by ``presetn`` is never taken for the next one.

Meeting requests
~~~~~~~~~~~~~~~~

.. list-table:: Outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - two samples of one address within 8 cycles
     - the later one uses the old state and its write-back is dropped (the
       specification's hazard table)
   * - a read on the edge of its own address's write
     - not issued; the write data is forwarded
   * - enable changed while samples are in flight
     - takes effect at the lane ingress register; every sample already
       accepted completes with its write-back and egress sample
   * - ``CLEAR`` or BIST start during traffic
     - the lane lowers ``in_ready``, drains, then sweeps; no write-back is
       lost and no sweep write meets a sample's write
   * - ``CLEAR`` while a sweep or BIST runs
     - the request waits and a second sweep follows, with ``in_ready`` low
       through both
   * - ``CLEAR`` written again before the transfer that carries the first is
       loaded
     - one sweep serves both; written once that transfer is loaded, the
       next transfer carries it and a second sweep follows
   * - BIST start while a lane sweeps
     - the lane finishes the sweep, then stops for the BIST
   * - ``CLEAR`` and BIST start carried by one transfer
     - the BIST runs, then the lane sweeps twice (for the BIST and for the
       ``CLEAR``)
   * - BIST start while BIST runs
     - ignored
   * - ``CLEAR`` of several lanes in one transfer
     - each lane sweeps on its own
   * - APB write while a transfer is pending
     - the register takes the value at once; the next transfer carries it
   * - APB telemetry read while the core reset is asserted or ``STATUS``
       bit 6 is set
     - completes at once with ``apb_pslverr`` high and zero data; after that
       the read is answered as at any other time
   * - ``rst_n`` alone in mid-traffic
     - the lanes, ingress and egress registers and the core side of the
       crossings are reset; egress valid falls at once, samples in flight are
       lost, ``in_ready`` is low; after release each lane sweeps, the register
       file is sent again (``STATUS`` bit 6 falls), and ``in_ready`` rises
       once both are done
   * - ``presetn`` alone in mid-traffic
     - the register file and the APB side of the handshakes are reset, the
       transfer registers keep their contents, and the lanes hold their
       configuration; the core side lowers ``in_ready`` within three ``clk``
       cycles of seeing the reset, samples in flight complete, and after
       release the reset values are sent and ``in_ready`` rises; a command in
       flight is carried out or dropped as *APB reset against a command*
       gives
   * - access in the first cycle after ``presetn`` is released
     - served normally, after up to two wait states while the APB side's
       reset synchronizer releases
   * - ``CLEAR`` or BIST start written from the fall of ``rst_n`` until the
       re-sent word is loaded, two ``pclk`` edges after ``STATUS`` bit 6
       falls
     - completes without an error. A BIST start is held and runs once after
       the release, after the lanes' sweep; ``STATUS`` bit 4 stays set from
       the write until it ends. A ``CLEAR`` is performed by the sweep that
       follows the core reset. A command written once a read has shown
       ``STATUS`` bit 6 clear is carried out by a transfer after the re-sent
       word, as at any other time; a BIST start written while a held one
       waits runs with it, once
   * - configuration transfer in flight when the core reset asserts
     - the APB side withdraws its request once it sees the reset. After the
       release it loads the current word two ``pclk`` edges after ``STATUS``
       bit 6 falls and sends it; the core side takes that word as the
       reference of its command toggles. A BIST start that no finished
       transfer has carried is held out of that word and runs once, carried
       by the next; a ``CLEAR`` is performed by the sweep after the reset
   * - BIST running when the core reset asserts, its transfer finished
     - stopped by the reset; after the release ``STATUS`` bits 4 and 5 read
       clear, and the BIST must be started again
   * - telemetry read pending when the core reset asserts
     - completes with ``apb_pslverr`` high and zero data, or with the word if
       the core side answered before the reset reached the APB side
   * - sample offered in the first cycle after ``rst_n`` is released
     - not transferred, since ``in_ready`` is low until the sweep and the
       re-send are done

APB reset against a command
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``CLEAR`` or BIST start is carried out only if the core side has taken it
before it sees the APB reset. Three edges of the write decide the outcome.
Edge A ends the setup phase, and the register file takes the write there.
Edge B ends the access phase. Edge C is the second rising edge of ``clk``
after the request of the transfer that carries the command rises. With no
transfer pending, the request rises at the ``pclk`` edge after B, so C comes
more than one and at most two ``clk`` periods after that edge. A write of
``CTRL`` or ``CLEAR`` has no wait states, except up to two in the first
cycles after a release of ``presetn``.

The table assumes an APB master that ``presetn`` resets as well, which
leaves the bus idle as soon as ``presetn`` falls.

.. list-table:: Command cut off by presetn
   :header-rows: 1

   * - ``presetn`` falls
     - Command
     - Registers after the release
     - Core side
   * - before the setup phase, or in it before A
     - not carried out
     - reset values
     - ``in_ready`` low until the reset values have been sent, no sweep
   * - between A and B, with ``apb_pready`` high
     - not carried out, since the reset undoes the write taken at A
     - reset values
     - as above
   * - in a wait state after a release of ``presetn``
     - not carried out, since the register file takes the write only at the
       end of the last wait state
     - reset values
     - as above
   * - between B and C
     - not carried out
     - reset values
     - as above; if ``presetn`` falls in the ``clk`` cycle before C, the
       lanes take the register values sent with the command until the reset
       values arrive
   * - after C
     - carried out once
     - reset values; ``STATUS`` shows the lane busy, or BIST running, until
       the sweep or BIST ends
     - ``in_ready`` low as above, and for one sweep of the lane, or for BIST
       and the sweep after it

After every release ``STATUS`` bit 7 is set until the reset values have been
sent. A read that starts after the fourth ``pclk`` edge following the release
finds ``STATUS`` and ``BIST_FAIL`` following the core side again.
``BIST_FAIL`` then holds the bits of the last BIST that finished, or zero
while one runs. The reset clears the command toggles on both sides, so no
command is carried out twice. A fall of ``presetn`` close to C can give
either outcome in silicon, because the request and the reset each pass
through a synchronizer.

A master that ``presetn`` does not reset may keep its transfer up through the
reset. A write cut off before B is then served again after the release: it
completes on the same edge as an access whose setup phase is the first cycle
after the release, after three wait states. The command is carried out once,
a ``CLEAR`` by the transfer that sends the reset values and a BIST start by
the transfer after it (*Crossings*), and ``in_ready`` can open for a few cycles before the lane
stops for the sweep.

Lane ports
----------

.. list-table:: xpc_lane ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock and raw core reset
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - scan chains
   * - ``in_valid``
     - in
     - 1
     - sample valid from the top's ingress register
   * - ``in_ready``
     - out
     - 1
     - registered; low while the lane is in reset, stopping, sweeping or in
       BIST
   * - ``in_h_re``, ``in_h_im``, ``in_v_re``, ``in_v_im``, ``in_chan``,
       ``in_dwell``
     - in
     - 10, 10, 10, 10, 4, 4
     - sample
   * - ``out_valid``, ``out_h_re``, ``out_h_im``, ``out_v_re``, ``out_v_im``,
       ``out_chan``, ``out_dwell``
     - out
     - 1, 10, 10, 10, 10, 4, 4
     - egress sample, registered; the data hold between samples and are zero
       after reset
   * - ``cfg_enable``
     - in
     - 16
     - channel enables, registered at the pins on every edge of the ungated
       clock
   * - ``cfg_step``, ``cfg_leak``, ``cfg_avg``
     - in
     - 4 each
     - step, leakage and averaging shifts
   * - ``cfg_freeze``
     - in
     - 1
     - keep the weights
   * - ``cfg_snap_addr``
     - in
     - 8
     - snapshot address
   * - ``cfg_clear``
     - in
     - 1
     - one-cycle request for a clear sweep, registered at the pins on every
       edge of the ungated clock
   * - ``tel_sel``
     - in
     - 3
     - word select, 0 to 5 in the order of the lane registers ``0x10`` to
       ``0x24``; 6 and 7 read zero; registered at the pins on every edge of
       the ungated clock
   * - ``tel_req``
     - in
     - 1
     - one-cycle request, registered at the pins on every edge of the
       ungated clock; ``tel_data`` takes the selected word on the second edge
       after the request
   * - ``tel_data``
     - out
     - 32
     - registered telemetry word
   * - ``tel_busy``
     - out
     - 1
     - the lane is stopping, stopped or sweeping
   * - ``bist_req``
     - in
     - 1
     - level, registered at the pins on every edge of the ungated clock; the
       lane stops, drains and hands its macros to the collar
   * - ``bist_idle``
     - out
     - 1
     - the lane is stopped and its macros belong to the collar
   * - ``bist_en``
     - in
     - 1
     - the macros' ``BIST_EN``, through a register at the pins and a register
       next to each macro
   * - ``bist_port``
     - in
     - 1
     - 0 port A, 1 port B
   * - ``bist_write``, ``bist_read``
     - in
     - 1 each
     - operation of this cycle
   * - ``bist_addr``
     - in
     - 8
     - address
   * - ``bist_data``
     - in
     - 1
     - background, expanded to all 32 bits; the expected read data alike
   * - ``bist_fail``
     - out
     - 6
     - sticky fail bits, in the order of ``BIST_FAIL``; cleared when
       ``bist_req`` rises

The lane takes every sample that ``in_valid`` presents. ``in_ready`` tells the
top whether it may take new ones, and the lane accepts samples for three
cycles after lowering it. ``cfg_*`` are static between transfers and sampled
with each sample at the lane ingress register. The lane's configuration ports
see every lane register's value within two ``clk`` cycles of the top's
transfer capture.

A sample taken at edge ``t`` gives ``out_valid`` high for exactly one cycle
after edge ``t + 5``, unless its channel was disabled. A sample taken on the
last of the three edges after ``in_ready`` falls completes with its write-back
before a sweep or BIST starts.

A BIST operation presented at edge ``t`` is registered at the lane's pins at
``t + 1``, reaches the macro's pins through the collar register at ``t + 2``
and is latched by the macro at ``t + 3``. Read data is registered at ``t + 4``,
the fail bit is set at ``t + 5`` and ``bist_fail`` shows it from ``t + 6``.
The BIST inputs are registered only while the lane shows ``bist_idle``, so
operations start after its rise, and ``bist_req`` falls no earlier than
``t + 7`` for the last read at ``t``.
