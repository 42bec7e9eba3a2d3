Weight precision against cell count
===================================

The lane was synthesized once for each accepted value of ``WEIGHT_BITS``,
at the slow corner (1.08 V, 125 C) with a 7.14 ns clock, 4.5 ns port delays,
registers kept as written and the same-polarity rule, on the RTL of commit
``aa4e9e6``. The script and its inputs are those of ``make lane-synth`` with
the parameter set on the command line of the synthesis script. Cells include
the three macros; area includes the macros' 288,800 um2.

.. list-table::
   :header-rows: 1

   * - ``WEIGHT_BITS``
     - Lane cells
     - Registers
     - Lane area (um2)
     - Four lanes and the top (1,957 cells)
   * - 12
     - 20,004
     - 2,235
     - 572,310
     - 81,973
   * - 13
     - 20,377
     - 2,281
     - 578,499
     - 83,465
   * - 14
     - 20,803
     - 2,327
     - 584,166
     - 85,169
   * - 15
     - 21,439
     - 2,373
     - 592,799
     - 87,713
   * - 16
     - 21,782
     - 2,419
     - 597,492
     - 89,085

Every value met the clock in the synthesis estimate. The top is far below its
planned 11,000 cells, because telemetry leaves each lane as one 32-bit word
and the crossings move one transfer word, so no value reaches both the lane's
19,000 and the 87,000 in all. ``WEIGHT_BITS = 12`` is nearest the lane's
planned size (5.3% over) and gives the smallest summed deviation from both
figures (5.3% and 5.8%), so it was chosen. Nothing was padded or cut to reach
a size. The model's convergence test was rerun at 12 bits before the change
(see the run table).
