Release 2.0 at 6.25 ns
======================

Release 2.0's RTL was run at the 160 MHz grade's period before any change, to
find where the time is short. The lane went through synthesis, placement and
the clock tree on the flow of commit d6a34f4 (clock at 6.25 ns, OCV, 0.2 ns
setup uncertainty, scan flops and clock gates in, the port budget still the
140 MHz one of 4.5 ns outside), eight threads. The top followed on that
lane's views.

Synthesis gave 20,333 cells with 1,978 registers and estimated the clock
missed by 0.39 ns. Setup at the slow corner:

.. list-table:: Setup after each stage, slow corner
   :header-rows: 1

   * - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - lane
     - placement, after repair
     - -0.396
     - -13.79
     - 139
   * - lane
     - clock tree, after repair
     - -0.705 (flow), -0.723 (groups run)
     - -28.28
     - 217
   * - top
     - clock tree, after repair
     - +0.429
     - 0
     - 0

The lane's failing endpoints at the clock tree fall into these groups
(``scripts/failing_groups.tcl`` on ``4_1_cts``, func mode; bist mode gives
the same list). Stages are counted from the read edge R as in the
specification's pipeline table.

.. list-table:: Lane failing groups at the clock tree, slow corner
   :header-rows: 1

   * - Unit and stage
     - Path
     - Ends
     - Worst (ns)
     - Cells
     - Made of
   * - ingress, port to R - 1
     - ``in_chan`` to the ingress, configuration and marker gates
     - 5
     - -0.723
     - 10
     - channel-enable lookup (a221oi, a21oi, nand2), gate setup 0.31 ns
   * - BIST collar, macro to compare
     - ``A_DOUT``/``B_DOUT`` to ``mismatch_a``/``mismatch_b``
     - 24
     - -0.489
     - 5 to 7
     - macro 5.59 ns, byte reduction (nand4, nor4, or4, o21ai)
   * - read capture, R to R + 1
     - ``A_DOUT`` to ``capture_power``, ``capture_w_vh``, ``capture_w_hv``
     - 80
     - -0.329
     - 3 to 5
     - macro 5.59 ns, forwarding select (a21o), the macro clocked 0.15 ns after its capture registers
   * - BIST collar, port to collar
     - ``bist_read``, ``bist_write``, ``bist_en`` to the collar's gate and registers
     - 13
     - -0.297
     - 5 to 7
     - decode of port, read and write (nand2, nor2b), gate setup
   * - request registers, port
     - ``bist_req`` to the request gate
     - 1
     - -0.285
     - 6
     - comparison of the pins with the registers (xnor2, nand3, nor3)
   * - update, R + 7 to R + 8
     - ``read_slot`` to ``w_hv_write``, ``w_vh_write``, ``saturated``
     - 31
     - -0.269
     - 40 to 42
     - weight store read (6 to 1), leak and update, saturation
   * - power, R to R + 1
     - ``sample_*`` to ``u_squares.sum``
     - 7
     - -0.190
     - 29 to 30
     - four squares, resolved sum
   * - cross weight, R + 1 to R + 2
     - ``capture_*`` to ``u_cross_weight.*.sum``
     - 42
     - -0.182
     - 29 to 33
     - Booth products with the carry-propagate add
   * - telemetry, port
     - ``tel_sel`` to ``tel_data``
     - 28
     - -0.071
     - 8
     - word select
   * - update, R + 7 to R + 8
     - ``leak_q`` to ``w_vh_write``
     - 10
     - -0.063
     - 35
     - leak shift and update
   * - correlator, R + 3 to R + 4
     - ``y_*`` to ``u_correlator.*.sum``
     - 3
     - -0.059
     - 28 to 29
     - products with the carry-propagate add
   * - update, R + 6 to R + 7
     - ``exponent_6`` to ``step_re``/``step_im``
     - 13
     - -0.032
     - 33
     - step shift

The top passed at the clock tree with +0.43 ns, its worst paths the core
reset's synchronizer into the egress gates and the egress registers to the
output ports; no spine path came within 1 ns.

Decisions taken from this table:

- The read capture and the collar compare fail by the macro's access time
  alone. Each capture register takes the macro's output with no logic in
  front, the forwarding select and the byte compare move one stage behind
  it, and the macros are clocked earlier than their capture registers.
- Every lane input from the top is registered at its pin, and no pin
  reaches a gate enable through logic.
- The datapath groups are retimed inside their cycles, since the egress
  latency and the state loop are fixed at the ports.
- The flow's scan-shift repair after the clock tree downsized cells that the
  mission-mode repair had sized (``input3322`` from ``buf_16`` to ``buf_1``),
  which took the lane from -0.705 to -1.59 ns at the end of the stage.
