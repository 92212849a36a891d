Run r16: release 2.3, symbols end at their count
================================================

Run r16 mends release 2.2's framing in one patch
(``eco/symbol_count.patch``, applied after release 2.2's five patches) and
lays the result out anew with release 2.0's floorplan scripts and settings
and release 2.1's constraints, in ``build/dense23``. The released database
comes from the layout inputs of commit 1736611.

.. image:: ../doc/layout_dense23.png
   :width: 600
   :alt: routed layout of release 2.3 with its spare groups in magenta and their 25 um reach in yellow

Release 2.3's routed database with the spare groups marked (``make
dense23-picture``, ``doc/layout_dense23.png``).

Cause
-----

Release 2.2's framer continued the open symbol with every beat of its
index and ended it only at tlast, a change of index or a cut. A symbol
sent without tlast therefore took in the next symbol of its stream when
that one had the same index, and the stream's position advanced once for
the two. Three inputs within release 2.2's limit show it, each on release
2.2's RTL with the new bench:

* Receive 17 sent without tlast, receive 33 next, the fifteen between
  missing from every stream: 17 and 33 are framed as one symbol, symbol
  33 leaves with all 396 beats wrong, and 49 never leaves.
* Receive 38 sent without tlast, receive 54 next, with the partners of 39
  to 53 sent back to back: receive 54 never leaves, and 55 to 59 leave
  cancelled with 391 to 396 of 396 beats wrong.
* The leakage of 6 sent without tlast, the leakage of 22 next: symbol 7
  leaves cancelled with 389 of 396 beats wrong.

Fix
---

The framer ends a symbol at the last beat of its count as well, and the
next beat starts the stream's next symbol, whatever its index. A symbol
that starts right after one of its index that ended at its count without
tlast is the symbol 16 later or the rest of an over-long symbol, which
only its end tells apart. The design was built in three forms, each run
on the bench and the third read against the rules:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Form
     - Rule
     - What ended it
   * - first
     - Ends at the count. A partner rest gives back its place and closes
       a context that only it had opened. A receive symbol whose partner
       stream has passed it is decided at once.
     - The bench's leakage of 452 beats: the rest waited 15,556 cycles at
       its port for a context while receive and earlier partner starts
       took the free slots, and the next symbol missed its leakage. With
       the partners of skipped receive symbols sent back to back, those
       reaching the core 13 and 14 below the new receive position were
       placed 16 too high, and four symbols left cancelled with other
       symbols' observations.
   * - second
     - A partner symbol that may be a rest is dropped. The sequencer keeps
       the last receive gap and holds partner floors behind it at its
       first position.
     - A reading of the RTL found a receive rest clearing a gap that was
       pending before it (observation stream 16 off, nine symbols
       cancelled with other observations), a gap never forgotten (its
       comparisons wrapped some 80 positions later), and floors saved
       before a receive idle given back after it. The early decision was
       found to change no run's outcome and was taken out.
   * - third (r16)
     - A receive rest puts back the gap pending before it, the gap is
       forgotten once every partner stream has passed it, and saved
       floors follow a receive idle.
     - released

The bench's scenarios were written from the rules and the cases above,
apart from the RTL, in three passes that followed the three forms. The
leakage of n+18 after a leakage sent without tlast now leaves its receive
symbol unchanged, which the bench expects. In ``test=reset_lead`` the
800-beat receive symbol counts twice in ERR_RX, and the partners of the
next symbol, placed before the rest started, once in ERR_STALE; every
outcome there is as before.

Layout
------

Synthesis of the copy gave 52,128 cells and 10,353 registers (release 2.2:
51,565 and 10,269), with the clock met by synthesis's own estimate. The
first placement filled 70.7% of the core outside the keep-out, and the
placed design met its setup with ideal clocks by +5.2 ps (``make
dense23-timing``). The global route stage ended with 10 gcell edges one
track over the adjusted capacity (release 2.2: 15), and detailed routing
was started with them, as in releases 2.0 to 2.2, and ended with 0
violations. The layout tool's final slack was +24.2 ps setup in func at SS
and +10.6 ps hold (FF). The ring read reach is 39.4 um at worst (bank 2).
The spare stage placed 39 groups of 18 cells (16 on the lattice, 22 by
query, 1 by unit), and every logic cell lies within 25 um of one. An
earlier layouts of the first and second forms, through the same flow,
ended at +19.3 and +16.1 ps setup in func at SS by the layout tool's
figure, and were not signed off.

Own checks on release 2.3's database (``make dense23-checks``)::

    check_floorplan: build/dense23/detail_place.def, 0 failed
    check_floorplan: build/dense23/spare/final.def, 0 failed
    clock_report: 0 faults
    PASS hold buffers: 3.24%, limit 8%
    PASS SLVT cells: 17.86%, limit 28%
    scan_shift: 8 chains, 2654 shift cycles at 10.0 ns, 0 failed
    reset-sim: 6 of 6 runs passed
    spare_report: pass
    equivalence: PASS, build/dense23/spare/final_cells.v equals the RTL with scan_en held at 0
    reset_edge: 0 reset changes off their edge, 0 split assertions, 3 symbols on ul, 0 errors

Clock trees (``make dense23-skew-schedule``): clk_core insertion 272.8 ps
at SS, skew 23.0 ps at SS, 17.0 ps at TT and 16.2 ps at FF, every
scheduled SRAM pin at most 61.8 ps before the mean and within 4.4 ps of
plan, and the port registers within 9.8 ps of the mean. The scan chains
are eight of 1,294 to 1,295 flops.

Bench
-----

Some of the new checks, in the sign-off's own runs of release 2.3::

    counters after receive 17 without tlast, then 33: SYM_OUT 4, SYM_CANCELLED 4, ERR_RX 1, ERR_PARTNER 0, ERR_STALE 0
    counters after receive 38 without tlast, then 54 with the partners between: SYM_OUT 8, SYM_CANCELLED 6, ERR_RX 1, ERR_PARTNER 2, ERR_STALE 47
    counters after receive 11 with 832 beats: SYM_OUT 6, SYM_CANCELLED 5, ERR_RX 2, ERR_PARTNER 1, ERR_STALE 3
    counters after receive 22 to 35 missing, then 36 with 800 beats: SYM_OUT 14, SYM_CANCELLED 12, ERR_RX 2, ERR_PARTNER 2, ERR_STALE 46
    counters after leakage 6 without tlast, then 22: SYM_OUT 21, SYM_CANCELLED 4, ERR_RX 0, ERR_PARTNER 17, ERR_STALE 0
    counters after leakage 6 with 452 beats: SYM_OUT 5, SYM_CANCELLED 4, ERR_RX 0, ERR_PARTNER 1, ERR_STALE 0
    counters after reference 6 with 270 beats, no tlast: SYM_OUT 5, SYM_CANCELLED 4, ERR_RX 0, ERR_PARTNER 1, ERR_STALE 0
    counters after leakage 6 with 612 beats while receive 7 and 8 wait: SYM_OUT 5, SYM_CANCELLED 4, ERR_RX 0, ERR_PARTNER 1, ERR_STALE 1

On release 2.2's RTL the scenarios without tlast, the receive symbol of
832 beats, the rest after a gap and ``test=reset_lead``'s counts fail;
the three partner symbols sent too long pass there (``tb/README.rst``
gives each first failing line). Sign-off's own bench check measured the
twelve runs at 43.0 s together, against the 40 s that its guide asks for,
and release 2.2's bench at 41.4 s in the same hour on the same machine
(36 s in run r15).

At LANES = 3, on a copy whose sic_top default was changed (the bench may
not override a parameter), ``test=cut`` passed and ``test=partner``
failed only in the late-partner scenario's 60 us wait, which release
2.2's bench also fails on release 2.2 at LANES = 3. Every new scenario
passed there with no beat wrong. This is a probe and not part of the
bench.

Sign-off
--------

The whole sign-off of ``signoff/sic_dense23.toml`` with ``--record``
(``runs/r16_signoff_report.txt``) ended::

    PASS  slack        36 of 36 items passed
    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 28 (all): ../../var/cache/sic-build/dense23/src/rtl/sequencer.sv:618: u_seq.gap_base[5] inverted in 'gap_base - partner_join_floor', in the logic of u_seq.gap_above_join (Yosys's $sub, pin A, bit 5 of 7)
    PASS  ir           2 of 2 items passed
    PASS  faults       19 of 19 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sic_dense23: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Mutants were caught 29 of 30 and 20 of 20, and the runs reached 99.7% of
the lines and 98.8% of the branches. The surviving mutant inverts bit 5
of the gap's first position where it is compared with the join floor, so
that a partner stream behind a receive gap may be raised only to 32 below
the receive position instead of to the gap's first position or 12 below.
Within the limit such a stream is placed right by its own order either
way, since a stream behind a gap skips no more than 16 symbols, so no
input within the limit tells the two apart. No run was added for it. The
nineteen planted faults each made their check fail: REV left at 5, the
six framing and gap faults and six of release 2.2's pairing faults (the
bench), the synchronizers asserting at once (the reset edge simulation),
and release 2.0's five floorplan, reach and spare faults on release 2.3's
layout.

The release run that followed (``--release``, nothing open,
``runs/r16_release_report.txt``) ended::

    PASS  faults       19 of 19 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS sic_dense23: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The hand-off views are in ``build/views_dense23`` (``make
dense23-handoff``): the 72 comparisons of the timing models against the
routed block agree within 0.71 ps, and the LEF check passed (224.748 x
149.85 um, 401 pins). The final DEF is 9c5bd0c6...
(``runs/released_defs.sha256``). CI (``.ci/run`` with an empty HOME)
passed on a clean clone of commit b45e5f4 in 1,364 s, beside the release
run.

A fresh clone of commit 6487acf, with no build, ran ``make
dense23-signoff`` (THREADS=8) in 3,569 s: the own checks passed, the
sign-off ended ``SIGNOFF PASS`` with 29 passed, faults 19 of 19 and
record 19 of 19, and the final DEF equals 9c5bd0c6...
(``runs/r16_clone_report.txt``). Its lock check was not applicable, since
the clone stood outside the project's folder, where the locked limits are
not found.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (r15)
     - Release 2.3 (r16)
   * - Synthesized cells, registers
     - 51,565, 10,269
     - 52,128, 10,353
   * - Utilization at the first placement (floorplan check)
     - 70.4%
     - 70.7%
   * - Sign-off's utilization of the routed core
     - 66.0%
     - 66.5%
   * - Standard-cell area
     - 8,925.5 um2
     - 9,095.3 um2
   * - Setup slack in func at SS, TT, FF
     - +23.7, +164.9, +219.2 ps
     - +32.9, +155.1, +209.8 ps
   * - Hold slack in func at SS, TT, FF
     - +20.1, +12.0, +7.9 ps
     - +27.1, +15.6, +10.4 ps
   * - Worst hold slack in any mode
     - +2.7 ps (shift at FF, obs_tdata[11] into the observation FIFO)
     - +10.4 ps (func and shift at FF, a scan input in the convolution
       array)
   * - Setup slack in shift at SS
     - +3,606.8 ps
     - +3,656.1 ps
   * - clk_core insertion and skew at SS (clock report)
     - 272.4 ps, 22.0 ps
     - 272.8 ps, 23.0 ps
   * - Scheduled offsets after routing
     - at most 61.7 ps, within 3.4 ps of plan
     - at most 61.8 ps, within 4.4 ps of plan
   * - Hold buffers, SLVT share (cell mix)
     - 2.12%, 16.07%
     - 3.24%, 17.86%
   * - Workload power
     - 73.07 mW
     - 73.19 mW
   * - Static drop, VDD and VSS
     - 2.39%, 2.01%
     - 2.06%, 1.48%
   * - Global route, gcell edges one track over
     - 15
     - 10
   * - Spare groups
     - 39 (702 cells)
     - 39 (702 cells)

Seen and not done
-----------------

* Four inputs that release 2.2 handled well lie outside release 2.3's
  limit, because at the port they look the same as the inputs that
  release 2.3 mends: a symbol sent with twice its count or more (a
  partner stream then stays 16 ahead, and a receive symbol of exactly
  1,584 beats leaves its second half on the uplink), a partner symbol
  without tlast paired at once with a short symbol 16 later, and a
  partner stream that skips more than 16 while it is behind a receive
  gap (FR3, FR4 in ``doc/design_review.rst``). A receive symbol sent
  with too many beats also costs the next one or two symbols their
  partners (FR8), and the leakage of n+18 after a leakage sent without
  tlast is dropped (FR7).
* The global route stage ended with 10 gcell edges one track over, and
  detailed routing, started with them, finished with 0 violations.
* The gap's expiry and the saved floors after a receive idle (FR6, FR9)
  are not run by the bench; FR6 rests on a run of 120 symbols outside it.
  One mutant survives (above).
* The bench's twelve runs took 43.0 s in sign-off's measure, above the
  40 s that its guide asks for; release 2.2's took 41.4 s on the same
  machine in the same hour.
* Release 2.2's fault of a waiting start placed again changes nothing
  that a run can see in release 2.3 and is not planted.
