Release 3.0 status
==================

Release 3.0 of Erode-XPC, commit ``8f2c7d5``, is signed off at 160 MHz
(clock 6.25 ns) in the standard outline. This record holds the detail behind
the status and targets in the README. Release 2.0's figures, which the
targets table once gave beside release 3.0's, are in
``runs/targets_2_0.rst``.

Sign-off runs
-------------

Whole runs of ``signoff run --record`` on the layouts of release 3.0, built
at commit ``2913620`` (whose layout sources ``8f2c7d5`` keeps), end in
``SIGNOFF PASS`` at both levels. The lane passed 29 checks and the top 30.
``lock`` passes at both levels and ``levels`` at the top, and DRC with the
kit's extra rules included is clean. The check tables and worst paths are in
``runs/signoff_xpc_lane.rst`` and ``runs/signoff_xpc_top.rst``, the figures
in ``runs/signoff.csv``, and the run record is *Release 3.0 sign-off* in
``runs/release_3_0.rst``.

A fresh clone of ``8f2c7d5``, placed beside the locked copies, ran
``make signoff SIGNOFF_FLAGS=--release`` from an empty build folder with an
empty ``HOME`` in 52 min 43 s and ended with exit 0. Both levels gave
``SIGNOFF PASS`` under the release bars, the lane with 30 checks passed and
the top with 31, ``record`` included. The final DEFs are byte-equal to those
of the record runs, and every own check passed (*Releases*, section
*Release 3.0 sign-off*, in ``runs/release.rst``).

The figures of the README's targets table come from those runs, on the
layouts of ``2913620``. The commits after ``8f2c7d5`` up to ``8fe104f``
change only documents and run records.

The 160 MHz grade
-----------------

Release 3.0 is a 160 MHz grade of both levels and a drop-in for release 2.0,
with the same outline, pins, floorplan and grid. It differs from release 2.0
in these points:

- Every lane input from the top is registered at its pin.
- The read capture registers take the macros' outputs with nothing in front
  of them, and the macros are clocked 0.3 ns ahead of these registers.
- The collar compares a registered word.
- The datapath is retimed inside its cycles (carry-save squares and partly
  resolved products, and a weight store of five entries read one edge
  earlier), since the egress latency and the state loop of 9 cycles are
  fixed at the ports.

Each change is recorded with its slack, cells, flops and power in
``runs/speed_3_0.rst``. The changed plan was reviewed while its first layouts
were built (*Erode-XPC design review*, items G1 to G4, S1 to S6, and B1 to B4
for the split input budgets).

Benches, input budgets and the flow
-----------------------------------

The testbench's ``resets`` run starts each CLEAR trial at the first common
period of ``clk`` and ``pclk`` after the previous trial, and the counter bench
takes its clock period from ``+period_ns``. The locked copies of both files
carry these fixes, and every function check runs at 6.25 ns
(``runs/bench_schedule_3_0.rst``).

The lane's inputs that go straight into a register at their pin take 4.2 ns
outside the lane, while ``in_valid`` and ``in_chan`` keep 3.6 ns. The flow's
final and ECO stages time and repair the func, shift and bist modes at three
corners on extracted wires (``runs/flow_timing_3_0.rst``). The top's flow
keeps every edge within 1.0 ns, and with that bound the flow reads each of
the top's worst paths at least as strictly as sign-off.

The ECO stage repairs hold with spare cells and metal alone, and it stops on
an end that the spares cannot mend. Each level has a case for it
(``make lane-eco-hold`` and ``make top-eco-hold``).

The value of ``apb_prdata`` outside an access is specified (*Erode-XPC
interface*, section *Register file*) and checked in every cycle by the
directed top bench.

The lane's clock tree is one cell deeper than on the first 3.0 layouts
(commit ``2bd292f``). The tree builder made a different choice on the
placement that the split input budgets gave. The deeper tree costs 0.2 ns of
insertion in each lane and in the top, within the limits, and is recorded in
``runs/release_3_0.rst`` (*The lane's longer clock tree*).

Releases
--------

Each release still builds from its own commit.

.. list-table:: Releases
   :header-rows: 1

   * - Release
     - Commit
     - Clock
   * - 1.0
     - ``8deb82a``
     - 140 MHz
   * - 1.1
     - ``a831f6d``
     - 140 MHz
   * - 2.0
     - ``18f8c71``
     - 140 MHz
   * - 3.0
     - ``8f2c7d5``
     - 160 MHz

Spare cells and identification
------------------------------

Each lane holds 16 spare islands (256 cells, 1.2% of its 21,551 cells at
placement), and the top holds one island in each logic zone (32 cells).

The metal revision stays ``0x02``, since the bench reads ``ID`` as
0x58504302. ``RELEASE`` (0x018) reads 0x030000A0, which stands for release
3.0 at 160 MHz.

Fill of the outlines
--------------------

The outlines were sized at the plan's utilization (lane 52%, top 56%) at RTL
freeze and have been frozen since release 1.0. Release 3.0's cells fill the
lane's outline to 53.3% at placement and 55.1% at the final stage. This is
within the plan's three points and 1.2 and 1.5 points above release 2.0's
52.1% and 53.6%.

At placement the speed work added 375 flops (1,978 to 2,353, +23,765 um2) and
5 clock gates, and it removed 902 logic cells (-8,116 um2) and some repair
buffers (-1,296 um2), for +14,448 um2 in all. The final stage adds 35 more
clock buffers and about the same hold repair as before. These counts come
from the utilization check of commit ``681688b``, run on the layouts of both
releases.

The top's figure counts the lanes' outlines, so it stays at 56.9% placed and
57.2% final.

Function checks at 6.25 ns
--------------------------

The function checks come from the same record runs. They take every run of
the bench (``resets`` included), with the directed benches as extra benches.

.. list-table:: Function checks of the record runs of release 3.0
   :header-rows: 1

   * - Level
     - Bench
     - Coverage, lines and branches
     - Mutants caught, all
     - Mutants caught, control
     - Design's own bench alone, all and control
   * - lane
     - 12 runs pass, gate-level runs pass on both netlists
     - 98.5%, 96.4%
     - 30 of 30 (1 proved equivalent, 2 set aside)
     - 19 of 20
     - 96.7%, 75.0%
   * - top
     - 12 runs pass, gate-level runs pass on both netlists
     - 98.9%, 97.3%
     - 26 of 30 (3 set aside)
     - 19 of 20 (1 set aside)
     - 86.7%, 95.0%

The surviving mutants (lane 1, top 5) change no port that the benches can
reach. Each is argued in *Erode-XPC verification*, section *Survivors and
known weaknesses*.

Test command
------------

``make ci``, which CI runs, passed in 623 s (10.4 minutes) in a clean clone
of commit ``8f2c7d5``, placed where the sign-off finds the locked files (so
that its lock check runs), with an empty ``HOME``. It runs these steps:

- the model's tests
- ``signoff run --only lock,design,bench,coverage,mutants`` at both levels at
  6.25 ns
- the bench's ``resets`` run, with the bad case of the earlier trial schedule
- the counter bench on the RTL, with its bad case
- the directed benches, with their ten bad cases
- both levels' layouts and their ECO stage, with the stage's bad case
- the spare hold repair's case at each level, with its bad cases
- the proof of each final netlist against the RTL
- the floorplan checks of the placement, including a bad case that must fail
- the lane's hand-off views and their comparison with its layout, with a bad
  case
- ``signoff run --early`` on both placed levels, which fails on any failed
  check (the lock included)
- the bad cases of the current density check and of the clock activity check

Open items
----------

- The spare hold repair has been run on its two test cases only, not on a
  real metal-only change. The top's case makes its hold miss by moving a
  spare flop's clock, since no end near the top's islands misses hold when
  wired straight (``runs/release_3_0.rst``, *The top's spare hold case*).
- A release run of the sign-off leaves the directed benches out, so the
  survivors that they kill count there again. The lane's ``mutants`` check
  lists six and still passes.
- Six survivors (lane 1, top 5) are argued, not killed.
- The lane's clock tree is one cell deeper than the builder made it on the
  first 3.0 layouts (``2bd292f``). This is recorded, not mended.
- The flat, power and current density figures rest on one nominal
  extraction scaled per corner, and they leave glitch power out.
- Metal fill and density are left to the chip.
