Run r10: release 1.2 signed off, with the bench's receive line from the clock periods
=====================================================================================

Run r10 signs off the 1.2 GHz grade from its r09 layout, with no new
layout. Run r09 had met every layout, timing and power target of the
grade, but two bench runs failed at 833.3 ps on a constant of the bench,
and with them the gate-level runs, coverage and mutants. This run
corrects the bench, signs releases 1.0 and 1.1 off again with it, and
then signs off and hands over the grade.

.. image:: ../doc/layout_1200.png
   :width: 600
   :alt: routed layout of the 1.2 GHz grade: the SRAMs where release 1.0 placed them, the keep-out north-east of centre

The grade's routed database of run r09, drawn by ``make grade-picture``
(``doc/layout_1200.png``).

Cause and fix
-------------

A symbol that passes uncancelled without waiting for partners (the core
disabled, or a symbol sent again after a reset) must leave within the
receive line, its 396 output beats with 64 cycles of slack, and the
64-entry FIFO's depth, counted from its first receive bin to its last ul
beat. The bench counted the receive line, 792 bins on clk_fe at
491.52 MHz, as a constant 1,813 clk_core cycles, which is its length at
1.125 GHz (792 x 1,125 / 491.52 = 1,812.7). The line's length is set by
clk_fe, so at 1.2 GHz it is 1,934 cycles (1,933.6), and the deadline of
2,337 cycles fell 121 cycles short of the 2,458 that the specification's
cycle budget gives.

The bench package now works the line's length out from the clk_fe period
and the run's clk_core period, rounded up as the constant was. The
deadline is 2,337 cycles at 0.888889 ns, exactly as released, and 2,458 at
0.833333 ns. Nothing else of the bench changed: no other constant,
tolerance, check, stimulus or run. The sequencer's deadlines and the
throughput and latency limits are counted in cycles by the design and stay
as they are. The diff of ``tb/``: the bench package +7/-1 lines, the tests
+59/-5 (the deadline, and keeping each symbol that has one so that the run
can print its worst margin), the bench's README +14/-1, and the pending
list of the bench, whose eight rows were all the grade's, removed.

The release 1.1 patch (``eco/clip_bins.patch``) was refreshed only where
its context moved: the line numbers of its hunks in the three bench files,
and the one hunk whose context changed (the end of the run task, where
both the patch and the fix add a call). The patched copy's ``rtl/`` and
``model/`` are byte for byte as before. Hashes below are the SHA-256 of
the sorted ``sha256sum`` listing of each folder in ``build/eco/src``,
taken before and after the refresh:

.. list-table::
   :header-rows: 1

   * - Folder
     - Before and after
   * - ``rtl/``
     - a768410c0a887f616206f4c9dc73c1ba37ddd34e0c2bbdedda7b0c465dc3c874
   * - ``model/``
     - 2c421d0c5a0930d8a77eb006b64f2452d05293986a025023c24f6fddbcd3d064

The bench's figures before and after
------------------------------------

Each run now prints every pass-through deadline with the number of its
symbols that left and the worst margin among them. The latest
pass-through symbol leaves at the same cycle before and after the fix;
only the deadline moved, and only at 1.2 GHz.

.. list-table:: Receive-line deadline, reset_transfer (60 symbols) and partner (1 symbol)
   :header-rows: 1

   * - Clock and design
     - Receive line
     - Deadline
     - Latest symbol
     - Worst margin before
     - Worst margin after
   * - 1.125 GHz, release 1.0's RTL (``signoff/sic.toml``)
     - 1,813
     - 2,337
     - 2,227
     - 110
     - 110 (both runs)
   * - 1.125 GHz, release 1.1's RTL (``signoff/sic_clip.toml``)
     - 1,813
     - 2,337
     - 2,227
     - 110
     - 110 (reset_transfer), 111 (partner)
   * - 1.2 GHz, release 1.1's RTL (``signoff/sic_1200.toml``)
     - 1,934 (1,813 before)
     - 2,458 (2,337 before)
     - 2,348
     - -11 (60 errors in reset_transfer, 1 in partner)
     - 110 (reset_transfer), 111 (partner)

The partner run's other deadline, for symbols whose partners never come
(the partner deadline in place of the receive line, 10,558 cycles), has a
worst margin of 111 cycles at both clocks, as before. The check is
therefore as tight as it was: about 110 cycles of margin at each clock.
The worst lines of the grade's bench, in the sign-off's copies of the
runs::

    pass-through deadline 2458 cycles (receive line 1934 + output 460 + FIFO 64, clk_core 0.833333 ns, clk_fe 2.034505 ns): 60 of 60 symbols left, worst margin 110 cycles
    pass-through deadline 2458 cycles (receive line 1934 + output 460 + FIFO 64, clk_core 0.833333 ns, clk_fe 2.034505 ns): 1 of 1 symbols left, worst margin 111 cycles
    pass-through deadline 10558 cycles (partner deadline 10034 + output 460 + FIFO 64): 6 of 6 symbols left, worst margin 111 cycles

The workload's figures are unchanged: 7,964 cycles a symbol and a latency
of 13,516 cycles at 1.125 GHz, 13,593 at 1.2 GHz (limits 10,034 and
30,166).

The check fails on a late symbol
--------------------------------

``tests/faults/late_pass_through.patch`` (a deliberate test bug) holds ul
back for 200 clk_core cycles once a symbol with a pass-through deadline
starts to leave, past the margin of about 110. It is a [[fault]] of
``signoff/sic.toml`` and of ``signoff/sic_1200.toml`` (where ``make
eco-src`` lays the patched copy anew from the faulty bench), and both
catch it in reset_transfer:

* release 1.0 at 1.125 GHz: ``caught by bench:run/test=reset_transfer:
  BENCH FAIL, after: [22990.670 ns] ERROR: symbol 0 (index 0, case c0)
  left 2427 cycles after its first receive bin, later than 2337``
* the grade at 1.2 GHz: ``caught by
  bench:run/test=reset_transfer,cases=cases: BENCH FAIL, after:
  [22956.241 ns] ERROR: symbol 0 (index 0, case c0) left 2547 cycles
  after its first receive bin, later than 2458``

Run directly on release 1.0's RTL, the faulty bench fails reset_transfer
with 60 errors and partner with 7 at both clocks, every one of them a symbol that left later
than its deadline. The sign-off command names the bench item in a
fault's copy as ``run/test=reset_transfer`` for ``signoff/sic.toml`` and
as ``run/test=reset_transfer,cases=cases`` for ``signoff/sic_1200.toml``.
The first whole sign-off of release 1.0 named the second form and so
failed its faults check with the fault caught under the other name; each
configuration now names the form that its fault run uses.

Releases 1.0 and 1.1 with the corrected bench
---------------------------------------------

Both releases' final DEFs, as make kept them in the checkout and as the
fresh clone below rebuilt them from nothing, match
``runs/released_defs.sha256``. Their whole sign-offs in the checkout
(``runs/r10_releases_report.txt``):

* ``signoff/sic.toml``: every check passed except faults, on the name of
  the new fault's bench item above (``SIGNOFF FAIL sic: 29 passed;
  failed: faults``); with the name corrected, ``--only faults`` passed 5
  of 5, and the fresh clone below ran the whole sign-off to ``SIGNOFF
  PASS``. The record check passed, 19 of 19 figures within 2%.
* ``signoff/sic_clip.toml``: ``SIGNOFF PASS sic_clip: 30 passed``, record
  19 of 19.

Bench, gate-level runs, coverage and mutants passed for both, with the
figures of r07 and r08: release 1.0 reached 1,300 of 1,304 lines and 597
of 601 branches, release 1.1 1,314 of 1,318 and 604 of 608 (99.7% and
99.3% each), and each caught 30 of 30 mutants and 20 of 20 control
mutants.

The grade signed off
--------------------

No layout changed. ``make grade-gds`` rebuilds the r09 final DEF, whose
hash now stands in ``runs/released_defs.sha256``::

    aed3a2f8ae59a577b974c954ce41fe9ae1fb3d04b9ce64162cc7e5d611e34056  build/grade_1200/final.def

``make signoff`` checks all three hashes after it has built the grade.

The grade's bench ran at 0.833333 ns on the patched copy: all twelve runs
pass, and with them the gate-level runs on the synthesized and final
netlists from every start. Coverage and mutants were measured at 1.2 GHz
with the same bars as the releases:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 at 1.125 GHz (r08)
     - Grade at 1.2 GHz (r10)
     - Bar
   * - Lines covered
     - 99.7%
     - 99.697% (1,314 of 1,318)
     - 90%
   * - Branches covered
     - 99.3%
     - 99.342% (604 of 608)
     - 90%
   * - Mutants caught, all
     - 30 of 30
     - 30 of 30
     - 85%
   * - Mutants caught, control
     - 20 of 20
     - 20 of 20
     - 70%

No mutant survived, so no test was added. The lines not reached are the
18-bit clamp of est_norm (lines 106 to 109), and the branches not taken
are that clamp's two, the arm of the APB register file that keeps a
kernel write waiting while the kernel is busy (line 192 of the patched
copy, 186 of release 1.0's) and the scan-mode arm of reset_sync
(``coverage/uncovered.txt`` of the sign-off run). They are the same
places as at 1.125 GHz, where the patched copy has the same counts
(1,314 of 1,318 lines, 604 of 608 branches).

The equivalence checker proved the grade's placed netlist
(``build/grade_1200/detail_place.v``) equal to the patched RTL with
scan_en held at 0 (``make grade-equiv``): ``equivalence: PASS``, verdict
EQUIVALENT by a checked certificate (``tools/logs/r10_grade_equiv.txt``).

The project's own checks passed on the grade's database (``make
grade-checks``): the floorplan check, the clock report (0 faults) with
the mean arrivals against release 1.1's, the cell mix, the scan shift
simulation and the reset simulations (6 of 6).

The whole sign-off with ``--record`` (``runs/r10_signoff_report.txt``)::

    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  faults       2 of 2 items passed
    SIGNOFF PASS sic_1200: 30 passed; not applicable: antenna, rebuilt, levels, record

Its figures equal r09's, so ``runs/signoff.csv`` did not change: setup
+26.1 ps in func at SS, hold +10.5 ps at FF, 77.7 mW, 49,880 cells by
sign-off's count.

The release run that followed (``--release``, nothing open,
``runs/r10_release_report.txt``) passed every check, the record check's 19
figures within 2% of ``runs/signoff.csv``::

    PASS  frozen       4 of 4 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS sic_1200: 31 passed; not applicable: antenna, rebuilt, levels

Both runs were made at commit ec15916, which is release 1.2.

Hand-off
--------

``make grade-handoff`` rebuilt the grade's views in ``build/views_1200``.
The abstract check passed its 72 comparisons, all within 0.64 ps, and the
LEF equals release 1.1's byte for byte. ``make grade-integration-tables
RUN=r10`` wrote ``doc/integration_figures_1200.rst``, whose header now
names that target.

Fresh clone
-----------

A fresh clone of commit ec15916, with no build folder, ran ``make signoff
THREADS=8``. It took 6,080 s (101 minutes), of which the first quarter
of an hour ran beside the grade's release run in the checkout. It built
and signed off release 1.0, then release 1.1, then built the grade,
checked all three final DEFs against ``runs/released_defs.sha256`` and
signed the grade off, each in its own build folder and with its own
``--out`` (``runs/r10_clone_report.txt``)::

    SIGNOFF PASS sic: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS sic_clip: 30 passed; not applicable: antenna, rebuilt, levels, faults
    build/flow/final.def: OK
    build/eco/final.def: OK
    build/grade_1200/final.def: OK
    SIGNOFF PASS sic_1200: 31 passed; not applicable: antenna, rebuilt, levels

The project's own checks passed on each database (clock report 0 faults,
scan shift and the six reset simulations), and each record check passed
19 of 19. Release 1.0's whole sign-off, with the late pass-through fault
planted among its five, is the ``SIGNOFF PASS`` that the checkout's first
run missed on the fault's item name.

CI (``.ci/run`` with an empty HOME) passed on a clean clone of commit
ec15916 in 651 s, with the grade's bench among its checks (its twelve runs
in 33 s).

Not done or left open
---------------------

* The observation FIFO's write clock lands 15.7 ps after the clk_fe mean
  at SS, as at r09; it is not scheduled.
* The rtl check settled 826 of 32,392 compare points (lane products) by
  20,000 random cycles, not by proof, and the DRC deck judged a drawn
  share of the windows, as at the releases.
* No new mutant was drawn for the grade's own files; the mutant draw is
  the sign-off command's, on the patched RTL.
