Run r09: release 1.2, the 1.2 GHz speed grade
=============================================

Run r09 is the first layout of the 1.2 GHz grade: release 1.1's RTL (the
released ``rtl/`` with ``eco/clip_bins.patch``, as ``make eco-src`` writes
it) synthesized and laid out anew with clk_core at 833.3 ps, in release
1.1's footprint. It ran ``make grade-gds``, the grade's own checks (``make
grade-checks``) and the sign-off of ``signoff/sic_1200.toml``. It met
timing at the first pass of the released flow, so no stage setting of the
grade differs from release 1.0's.

The releases stay as they were
------------------------------

The grade runs the released Makefile and stage scripts in a work folder of
its own (``build/grade_1200/work``), where ``flow/settings`` and
``constraints`` hold the grade's files. Only the constraints, the
synthesis script, the pins stage and the design description are the
grade's; every stage setting is linked from the released ones. No file
that a released stage reads changed. Release 1.0 and release 1.1 were
rebuilt from the committed files (``make gds``, ``make eco-gds``) before
the grade's first stage, and their final DEFs are recorded in
``runs/released_defs.sha256``, which ``make signoff`` checks:

.. list-table::
   :header-rows: 1

   * - Release
     - Final DEF
     - SHA-256
   * - 1.0 (r07)
     - ``build/flow/final.def``
     - a39005279123dd683f304ebfe56c0168bfc92e7d3e2c4112e47eb3f775771fb5
   * - 1.1 (r08)
     - ``build/eco/final.def``
     - 35c03fe6278ec312beb157a88f45d5a2b9e52d973cba55f145c08476b463000d

The hashes were first taken in this run, since r07 and r08 recorded none.
The rebuilt release 1.1 repeats r08's recorded figures exactly (the ECO's
final setup of +16.5 ps, 94,396 fillers put back, 525 displaced and 657
new).

Synthesis and placement
-----------------------

Synthesis at 833.3 ps (``tools/synth_1200.tcl``) gave 49,889 cells, 10,210
of them registers (sign-off counts 49,777 of the 102,000 allowed), against
49,837 for release 1.0 at 888.9 ps. With the period alone the CLIP_BINS
counter came out as a ripple of up to 17 logic levels; a path margin of
500 ps on its registers gives a carry network of at most 7. The pins are
copied from release 1.1's final DEF (399 signal pins, each equal in layer,
place and size), and the macros stay where release 1.0 put them, because
no macro path is near critical (below). The first placement fills 51.9% of
the core outside the keep-out (8,490 um2 of cells, against the 8,925 um2
that 53% allows).

Placed setup at SS with ideal clocks, by path class (``make
grade-path-classes``), before the tree:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst slack
     - Path
   * - CLIP_BINS counter
     - +222.5 ps
     - u_out.accepted_clip[0] to u_out.clip_bins[15]
   * - ul_tready into the output stage
     - +69.3 ps
     - ul_tready to u_out.spare_user[3]
   * - Shaped-tap broadcast
     - +14.6 ps
     - u_shaper.shaped_tap[56] to u_conv.g_lane[2].u_lane.product_i[25]
   * - Lane accumulate-and-saturate loop
     - +67.5 ps
     - u_conv.g_lane[1].u_lane.acc_q[0] to acc_q[23]
   * - Ring read loop, read data
     - +379.4 ps
     - u_ring.u_ring_bank1 rd_out[28] to u_ring.lkg_word[28]
   * - Ring read loop, address and write side
     - +157.9 ps
     - u_ring.write_from_rx to u_ring.u_ring_bank1 wd_in[6]
   * - Macro inputs, with the planned early clock
     - +98.6 ps at the least (ring bank 1, 50 ps early)
     - u_ring.write_from_rx to u_ring.u_ring_bank1 wd_in[6]

The worst clk_core endpoint overall was +6.7 ps, in the estimator's lane 0
multiplier (u_est.u_lane0.ref_im_q[2] to product_ri_q[30]), and 15
endpoints had less than 20 ps. At 888.9 ps the same comparison on release
1.0's placement reads -69.5 ps on the tap broadcast, so the gain is
synthesis at the grade's period, which sized and mapped the near-critical
logic for it. The macro input paths keep at least 98 ps after their early
clocks, and the read paths at least 379 ps, so no macro was moved.

Clock tree and skew schedule
----------------------------

Each offset is the hold margin into a macro at FF. On the placed
database with ideal clocks and no offset, the worst hold path into each
macro reads -5.3 to +9.5 ps against the macros' 50 ps hold, so every
offset is still needed, and the setup cost above leaves at least 98 ps.
The grade therefore keeps release 1.1's offsets (25 to 60 ps early), and
``signoff/skew_schedule_1200.csv`` lists each with its placed and routed
slack. After routing every offset lies within 4.4 ps of plan at SS.
No register group is scheduled late, so the insertion delay is the
latest register, 280.4 ps.

The tree builder with the released settings landed each functional
clock's mean arrival within 6 ps of release 1.1's:

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean at SS (r09 / r08)
     - Mean at FF (r09 / r08)
   * - clk_core
     - 267.5 / 261.9 ps (+5.6)
     - 177.9 / 172.7 ps (+5.2)
   * - clk_fe
     - 178.5 / 177.8 ps (+0.7)
     - 123.3 / 120.8 ps (+2.5)
   * - clk_apb
     - 154.2 / 158.7 ps (-4.5)
     - 101.1 / 104.6 ps (-3.5)

Routed results
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r08)
     - Grade (r09)
   * - clk_core period
     - 888.9 ps
     - 833.3 ps
   * - Setup, func at SS (flow's extraction)
     - +16.5 ps
     - +19.6 ps
   * - Hold, func at FF (flow's extraction)
     - +9.9 ps
     - +10.7 ps
   * - clk_core skew at SS, TT and FF
     - 18.4, 18.8, 21.1 ps
     - 21.0, 13.9, 14.0 ps
   * - clk_core insertion at SS
     - 269.3 ps
     - 280.4 ps
   * - Port registers from the mean, clk_core SS and FF
     - 10.1, 12.6 ps
     - 7.5, 4.5 ps
   * - Standard-cell area
     - 8,760.1 um2
     - 8,780.4 um2
   * - Hold buffers
     - 3.36%
     - 3.31%
   * - SLVT share of cells
     - 12.22%
     - 20.68%

The project's own checks passed on the routed database: the floorplan
check (0 failed), the clock report (0 faults) and the mean arrivals
against release 1.1's, the cell mix, the scan shift simulation (8 chains
of 1,274 to 1,275 flops, 2 lockup latches, 0 failed) and the reset
simulations (6 of 6). The hand-off LEF is byte for byte release 1.1's.

The floorplan check's routed rule for the scan enable had not been seen to
fail. One enable buffer of a copy of release 1.1's routed DEF was made an
inverter of the same drive (``tests/faults/invert_scan_enable.tcl``), and
the check said::

    FAIL scan_enable    10181 of 10198 SE pins reached through buffers and inverter pairs, 17 other or inverted loads; routed, widest fanout 45, judged by sign-off's electrical check

The same plant on the grade's routed DEF is now a [[fault]] of
``signoff/sic_1200.toml``.

Bench at the grade's clock
--------------------------

The bench ran at 0.833333 ns. Ten of its twelve runs pass. The workload
gives 7,964 cycles a symbol and a latency of 13,593 cycles (limits
10,034 and 30,166). Two runs fail, and stay in as listed misses
(``tb/pending``). In reset_transfer (60 errors) and partner (1 error),
symbols that pass through uncancelled leave 2,347 or 2,348 clk_core cycles
after their first receive bin, against the bench's deadline of 2,337. The
deadline counts the receive line (792 bins on clk_fe) as 1,813 clk_core
cycles, its length at 1.125 GHz. At 833.3 ps the line lasts 1,934 cycles.
The same symbols leave 2,227 cycles (1,980 ns) after their first bin at
1.125 GHz and 1,956 ns at 1.2 GHz, so the design is no later in time,
and every error in both runs is of this one kind. The bench is held as
released, so the constant was not changed. Because coverage and mutants
start from a bench that passes, both stop at these runs.

Sign-off
--------

The first whole run of ``signoff/sic_1200.toml`` ended ``SIGNOFF FAIL``
with 26 checks passed: bench (the two runs above), gatesim (the same two
runs on the synthesized and final netlists, from every start), coverage
and mutants (stopped by those runs), and record (no row yet). With the
bench's misses and their consequences listed in ``tb/pending``, the run
with ``--record`` ended (``runs/r09_signoff_report.txt``)::

    PASS  slack        45 of 45 items passed
    PASS  frozen       4 of 4 items passed
    PASS  faults       1 of 1 items passed
    SIGNOFF OPEN sic_1200 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, record

The release run that followed (``--release``,
``runs/r09_release_report.txt``) passed the record check (19 of 19
figures within 2%), goals and faults, and ended ``SIGNOFF FAIL sic_1200:
27 passed; failed: bench, coverage, mutants, gatesim``, because a release
run accepts no open row.

Its figures: setup +26.1 ps in func at SS (u_obsref.beat_data_q[17] to
square_q[1][22]), hold +10.5 ps at FF, shift setup +3,448 ps at SS, static
drop 1.70% on VDD and 1.32% on VSS, workload power 77.7 mW, 0 router and
0 deck violations. The frozen check held ports, pins, pin order and
outline against release 1.1's final DEF, and the planted inverted scan
enable failed the floorplan check in the project's copy as it should. The
rtl check settled 826 of 32,392 compare points (lane products) by 20,000
random cycles, not by proof, as at release 1.0.

A fresh clone of commit 29dd3ac, with no build, ran ``make signoff``.
Release 1.0 ended ``SIGNOFF PASS sic: 30 passed``, release 1.1 ``SIGNOFF
PASS sic_clip: 30 passed``, both final DEFs matched
``runs/released_defs.sha256``, the grade's final DEF came out byte for
byte as r09's with its own checks passing, and its sign-off ended
``SIGNOFF OPEN sic_1200 (not signed off): 27 passed; open: bench,
coverage, mutants, gatesim`` (record 19 of 19).

Not done or left open
---------------------

* The grade is not signed off while the two bench runs fail. Coverage
  and mutants were not measured at 1.2 GHz.
* The observation FIFO's write clock lands 15.7 ps after the clk_fe mean
  at SS (31 ps at release 1.1). It is not scheduled and counts against
  the clk_fe skew limit (10.3 ps with it at FF).
* The equivalence checker was not run on the grade's netlist (``make
  grade-equiv``); sign-off's equiv and rtl checks passed.
* Two earlier tries of this run stopped in the clock tree stage when
  another make call laid the work folder anew underneath it. The folder is
  now laid in place and never removed; the placement that followed was
  identical to the first (the same DEF hash).
