Release 4.2: two writes of one command
======================================

Release 4.2 changes the top's register file alone. Both outlines' tops are
laid out again from it; the lanes' layouts are those of releases 4.0 and 4.1.

Two writes that cancel
----------------------

The register file flipped a command's toggle on every ``CTRL`` or ``CLEAR``
write, and the core side carries out a command only when a word's toggle
differs from the word before. Two writes of one command before the word that
carries them was loaded flipped the toggle twice, so that word carried the
old value and the core side saw no command, while ``STATUS`` showed the
command running or the lane busy until the transfer ended and then neither.
The same cancelled a BIST start held through a core reset (release 4.1) when
a second start came before the transfer that carries it.

The register file now leaves the toggle as it is for a command that already
waits for a transfer that has not been loaded (``rtl/top/xpc_regfile.sv``,
``command_flip``): the word that carries the first write serves both. A write
once that word is loaded flips the toggle again and is carried by the next
transfer as a command of its own, as before. The same term decides which
waiting commands a word marks as sent, so a write on the very edge that loads
the word is counted with it.

The directed top bench's new run ``command-twice`` has 14 trials with
traffic on every channel of every lane, on three edges of four. Five write
lane 2's ``ENABLE``, which starts a transfer, then ``CTRL`` = 1 on the next
``pclk`` cycle and again 0, 1, 2, 3 or 6 idle cycles later; five do the same
with two ``CLEAR`` writes of one lane (lanes 1, 2, 3, 0 and 3); four write
``CTRL`` = 1 two ``pclk`` cycles after ``rst_n`` alone falls, read ``STATUS``
back to back from the release until bit 6 reads clear, and write it again 0
to 3 idle cycles later.

.. list-table:: ``command-twice`` on the RTL of release 4.1 and of 4.2
   :header-rows: 1

   * - Trials
     - Release 4.1
     - Release 4.2
   * - two BIST starts, 0 to 3 idle cycles apart
     - no BIST: ``STATUS`` read ``0x00`` 44 to 52 cycles after the first
       write, no lane stopped, no done within 9,000 cycles
     - one BIST, done 5,181 to 5,190 cycles after the first write, ``STATUS``
       showing BIST running in every read until then, each lane stopped once
   * - two BIST starts, 6 idle cycles apart
     - one BIST
     - one BIST
   * - two ``CLEAR`` writes, 0 to 3 idle cycles apart
     - no sweep: ``STATUS`` showed the lane idle by the third or fourth
       read, with ``in_ready`` never low
     - one sweep (``in_ready`` low 269 to 270 cycles) before ``STATUS``
       showed the lane idle; no other lane swept
   * - two ``CLEAR`` writes, 6 idle cycles apart
     - two sweeps (531 cycles)
     - two sweeps (531 cycles)
   * - second start after a core reset, 0 to 3 idle cycles after bit 6 read
       clear (16 to 19 ``pclk`` cycles after the release)
     - no BIST done
     - one BIST, done 5,426 to 5,437 cycles after the release

On the RTL of 4.1, 12 of the 14 trials failed (56 errors); on 4.2 all pass.
A probe of the same bench, not committed, put the second ``CLEAR`` 3 to 13
idle cycles after the first: on 4.2 one sweep with up to four idle cycles,
where the second write lands on the edge that loads the word at four, and two
sweeps from five on. The bad case ``tests/cases/xpc_regfile_command_twice_bad.sed``
takes the logic of 4.1 back and fails the run (``make
directed-bad-command-twice``); the other eleven bad cases still fail their
runs, ``xpc_regfile_bist_hold_bad.sed`` among them. The run is one of the
top's extra bench runs in its sign-off configuration.

On the new RTL the top's function checks, as ``make ci`` runs them
(``signoff run --only lock,design,bench,coverage,mutants``), passed; the
record runs below give their figures.

Record runs
-----------

Both tops were laid out again from commit ``56a2866`` at eight threads
(``make top-route`` and ``make OUTLINE=compact top-route``, with their views
and pictures), in a build folder that held release 4.1's layouts, so that
only the stages whose inputs' content changed ran again: each top from its
synthesis on. The lanes' final DEFs and GDS are those of release 4.1
(``7_eco.def`` md5 ``cfbbe38e...`` and ``cbd29951...``, byte-equal to release
4.0's). The tops are new (md5 ``a198a225...`` and ``c881aa32...``).

Each top was then signed off by ``signoff run --record`` at eight threads,
DRC with the kit's extra rules included. The lanes' sign-off inputs hold the
top's RTL, because the locked bench runs the lane inside the top, so the
top's ``levels`` check takes a lane run only on the current sources. The
standard lane's whole run on ``56a2866`` (without ``--record``; its
``record`` check compared its figures with ``runs/signoff.csv``) ended in
``SIGNOFF PASS`` with 30 checks passed and every figure equal to release
4.1's. The compact top's first run ended in ``SIGNOFF FAIL`` on ``levels``
alone (29 passed), since the compact lane's run on hand was release 4.1's;
the compact lane was signed off again with ``--record`` (``SIGNOFF PASS``,
29 checks, every figure equal) and the compact top's run repeated.

.. list-table:: Verdicts of the runs on ``56a2866``
   :header-rows: 1

   * - Level
     - Verdict
     - Checks
     - Main figures
     - Seconds
   * - ``xpc_lane``
     - ``SIGNOFF PASS``
     - 30 passed, ``record`` compared
     - setup +0.219 ns, hold +0.068 ns, 51.119 mW
     - not timed
   * - ``xpc_top``
     - ``SIGNOFF PASS``
     - 30 passed, ``lock`` and ``levels`` among them
     - setup +0.731 ns, hold +0.068 ns, 215.82 mW, IR 0.780%
     - 3,191
   * - ``xpc_lane_compact``
     - ``SIGNOFF PASS``
     - 29 passed
     - setup +0.224 ns, hold +0.114 ns, 51.357 mW
     - 1,463
   * - ``xpc_top_compact``
     - ``SIGNOFF PASS``
     - 30 passed, ``lock`` and ``levels`` among them
     - setup +0.747 ns, hold +0.095 ns, 216.52 mW of 217.9, IR 0.782%
     - 2,336

The check tables and worst paths are in ``runs/signoff_xpc_top.rst``,
``runs/signoff_xpc_lane_compact.rst`` and ``runs/signoff_xpc_top_compact.rst``,
and the figures in ``runs/signoff.csv``; ``runs/signoff_xpc_lane.rst`` stays
release 4.1's record run, whose figures the new run repeats. The tops' DRC
took 3,182 s and 2,327 s, beside own checks and a trial of ``make ci``.

.. list-table:: The tops of release 4.1 and 4.2
   :header-rows: 1

   * - Figure
     - Top, standard, 4.1
     - Top, standard, 4.2
     - Top, compact, 4.1
     - Top, compact, 4.2
   * - cells at synthesis
     - 1,998
     - 2,007
     - 1,998
     - 2,007
   * - cell area at sign-off
     - 124,192 um2
     - 123,510 um2
     - 120,037 um2
     - 121,013 um2
   * - routed wire length
     - 1,691,134 um
     - 1,695,407 um
     - 1,571,029 um
     - 1,577,007 um
   * - sign-off setup and hold
     - +0.632 / +0.078 ns
     - +0.731 / +0.068 ns
     - +0.614 / +0.098 ns
     - +0.747 / +0.095 ns
   * - full-load power, typical (target 217.9)
     - 215.79 mW
     - 215.82 mW
     - 216.53 mW
     - 216.52 mW
   * - IR drop at full load (limit 1.0%)
     - 0.780%
     - 0.780%
     - 0.783%
     - 0.782%
   * - flat clock insertion and skew
     - 2.900 and 0.567 ns
     - 2.845 and 0.513 ns
     - 2.642 and 0.528 ns
     - 2.667 and 0.426 ns
   * - flat hold, fast corner, func and shift
     - +0.016 and +0.016 ns
     - +0.040 and +0.005 ns
     - +0.062 and +0.040 ns
     - +0.057 and +0.057 ns

The standard top's flat shift hold at the fast corner is +0.005 ns, from
``scan_in[18]`` into the scan input of ``u_ingress3.lane_v_im[8]`` (one
buffer of 0.122 ns after the port's 1.063 ns, capture clock 1.239 ns); it
meets, with the least margin of any own figure. The sign-off, on its own
extraction, gives the top's shift hold at the fast corner +0.068 ns, and the
flow +0.036 ns. Func hold rose from +0.016 to +0.040 ns.

The spare hold repair case (``make top-eco-hold``) on the new standard top:
the short path from the west island's spare flop into ``u_bist.fail[10]``,
foreseen at -0.152 ns at the fast corner, missed by 0.110 ns in func at the
slow corner once routed, and was mended with four spares
(``spare0_inv_2_0``, ``spare0_inv_2_1``, ``spare0_a21o_1_0``,
``spare0_mux2_1_0``), hold +0.074 ns at the fast corner after, setup
unchanged, no base cell added, removed, resized or moved; ``make
top-eco-hold-bad`` stopped naming the end. ``make top-eq`` proved the new
final netlist against the RTL. On the new compact top (``make OUTLINE=compact
top-eco-hold top-eco-hold-bad``) the same case, into ``u_bist.fail[16]``,
foreseen at -0.147 ns, missed by 0.069 ns in func at the fast corner once
routed and was mended with three spares (``spare0_inv_2_0``,
``spare0_inv_2_1``, ``spare0_a21o_1_0``; the layout's hold +0.017 ns at the
fast corner after, setup unchanged), with no base cell changed, and the bad
run stopped naming the end.

Own checks
----------

The own checks ran by ``make -k`` on the final netlists of both outlines,
after their record runs (the checks that read no sign-off run beside the
runs), and each passed. The lane-only checks (``lane-scan``, ``lane-xprop``,
``lane-gating``, ``lane-utilization``, ``lane-clock-activity``) were not run
again: the lanes' layouts and netlists are byte-equal to release 4.1's, whose
record runs ran them (``runs/release_4_1.rst``).

.. list-table::
   :header-rows: 1

   * - Check
     - Standard
     - Compact
   * - ``flat-timing``
     - func +0.191 ns setup (slow), +0.040 ns hold (fast); shift hold
       +0.005 ns (fast); bist as func
     - func +0.180 ns setup (slow), +0.057 ns hold (fast); shift hold
       +0.057 ns (fast); bist as func
   * - ``clock-insertion``
     - insertion 2.845 ns, skew 0.513 ns
     - insertion 2.667 ns, skew 0.426 ns
   * - ``spine-budget``
     - all 780 lane pins within; ``in_valid`` and ``in_chan`` at most
       2.221 ns of 3.6, registered inputs at most 2.987 ns of 4.2, outputs
       at most 2.838 ns of 4.8 (least margin 1.213 ns, ``u_lane3/bist_addr[0]``)
     - all 780 lane pins within; ``in_valid`` and ``in_chan`` at most
       2.178 ns, registered inputs at most 2.681 ns, outputs at most
       3.260 ns (least margin 1.422 ns, ``u_lane3/in_chan[1]``)
   * - ``power-ratio``
     - idle 8.4% (11.55 of 137.26 mW), quarter 22.6% (49.56 of 218.92 mW)
     - idle 8.4% (11.55 of 137.65 mW), quarter 22.7% (49.78 of 219.32 mW)
   * - ``power-tables``
     - lane 43.46 / 52.06 / 64.79 mW, top 183.06 / 218.92 / 271.48 mW (slow,
       typical, fast); IR at 1.25 times full load 13.01 mV VDD, 12.81 mV VSS
     - lane 43.67 / 52.32 / 65.10 mW, top 183.34 / 219.32 / 272.02 mW; IR
       12.90 mV VDD, 12.48 mV VSS
   * - ``current-density``
     - worst 0.213 (top TopMetal2), worst tap 56.4 mA, 0.441
     - worst 0.236 (top TopVia2), worst tap 54.6 mA, 0.426
   * - ``top-gating``
     - 93.1%
     - 93.1%
   * - ``top-utilization``
     - 56.9% placed, 57.2% final
     - 57.2% and 57.5%
   * - ``bist-netlist``
     - 5,139 cycles, no fail bit
     - 5,139 cycles, no fail bit
   * - ``top-scan``
     - 19 chains, lane chains 589, 589, 589, 586, top chains 347, 414 and
       347; every bit intact
     - the same lengths, every bit intact
   * - ``top-xprop``
     - every control output known after the resets
     - the same
   * - ``lane-views-compare``, ``top-views-compare``, ``top-abstract-check``
     - port arcs within 11 ps, clock arrival within 1 ps, abstract equal
     - port arcs within 12 ps, clock arrival within 1 ps, abstract equal
   * - ``top-antenna`` (strict deck)
     - worst 199.7 against 200, 729 nets at or above 100, no via ratio at or
       above 10
     - worst 199.0, 639 nets at or above 100, no via ratio at or above 10
   * - ``counter-hold-netlist``
     - 145 checks
     - 145 checks

No release run was made for 4.2: a release run of all four levels from a
fresh clone takes longer than was left once the record runs had ended.
Release 4.1's release run (``runs/release.rst``) stands for the lanes, whose
layouts are unchanged; the tops of 4.2 have record runs only.

``make ci`` in a clean clone of ``56a2866`` with an empty ``HOME``, placed
where the lock check runs, passed in 1,700 s at low priority beside the
compact record runs.
