Lane placement: BIST compare behind the macro's access time
===========================================================

The first placement of the lane (``make lane-place`` on commit ``aa4e9e6``,
WEIGHT_BITS 14, 8 threads) reached detailed placement with setup at
-0.152 ns (TNS -0.718 ns) at the slow corner with 5% derates and 0.2 ns
uncertainty. Every failing endpoint was a sticky BIST fail bit; every
functional path had at least +0.12 ns.

::

   g_macro[1].u_sram.u_macro/B_CLK -> B_DOUT[1]     5.556 ns (derated)
   and4, nand3, buf, nor2, nand3, nand3, nand2       1.171 ns
   g_macro[1].u_collar.fail[1]/D   arrival 6.727   required 6.576   slack -0.152

The collar compared all 32 read bits with the background and ORed the result
into the fail bit in the cycle after the macro's read, behind its 5.3 ns access
time. The compare now ends at four byte flags registered at ``t + 3``, and the
fail bit takes their OR at ``t + 4``. The top's controller captures the fail
bits eight cycles after the last read, so nothing else changed.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells after synthesis
     - Global placement WNS
     - Detailed placement WNS / TNS
     - Utilization
   * - before (``aa4e9e6``)
     - 21,101
     - -0.191 ns
     - -0.152 / -0.718 ns
     - 52.8%
   * - after (byte compare)
     - 20,864
     - -0.764 ns before repair
     - +0.281 / 0 ns
     - 53%

Both placed netlists were proved equal to their RTL (``make lane-eq``). Hold,
the clock tree and routing were not run.
