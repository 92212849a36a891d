Run r15: release 2.2, pairing by stream order
=============================================

Run r15 mends release 2.1's pairing of partner data in one patch
(``eco/pairing_order.patch``, applied after release 2.1's four patches)
and lays the result out anew with release 2.0's floorplan scripts and
settings and release 2.1's constraints, in ``build/dense22``. The released
database comes from the layout inputs of commit d3dbb16.

.. image:: ../doc/layout_dense22.png
   :width: 600
   :alt: routed layout of release 2.2 with its spare groups in magenta and their 25 um reach in yellow

Release 2.2's routed database with the spare groups marked (``make
dense22-picture``, ``doc/layout_dense22.png``).

Cause
-----

Release 2.1 kept the index of the last receive start and took partner
data 0 to 7 indices behind it as passed. Three inputs that the stream
rules allow defeat that test, each shown by the bench on release 2.1:

* Nine receive symbols missing in a row (receive 6 to 14, back to back):
  the partners of 6 are 9 behind receive 15, read as 7 ahead, wait at
  their ports, and meet receive 22, which leaves with every beat wrong.
* The leakage held back until receive 18 has started: the leakage of 7
  is 11 behind, waits, and receive 23 leaves with its bins wrong.
* Receive 20 after receive 4 with the fifteen between missing: the
  leakage of 20, which follows that of 4, finds no context in which its
  stream has not started, reads as passed and is dropped, so 20 leaves
  unchanged.

Fix
---

Each symbol start takes a position modulo 128 whose low four bits are its
index, at or above its stream's floor (one past the stream's last start),
and pairing, drops and discards compare positions. The design was built
in three steps, each laid out and judged:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Layout
     - Rule
     - What ended it
   * - r15a
     - Floors held to at least 12 below the receive position; a partner
       joins only the context at its exact position.
     - A review of the rule showed that with indices 16 apart and the
       reference 2,500 cycles behind its receive symbol, the first
       reference after a reset joins the receive symbol 16 later, and the
       specification's own repeat case (partners up to 2,000 cycles after
       their receive symbol) failed on a bench run. The bench's late legs
       of ``test=partner`` also failed: they sent the late partner after
       the next symbol's on the same port, against the stream order.
   * - r15b
     - A partner also joins the oldest live context with its index down
       to a join floor 32 below the receive position, where its floor was
       raised.
     - A second review showed a waiting partner start placed again when
       the receive position jumped past it (13 receive symbols missing),
       and, after an fe reset, a partner joining a context that had
       started before the idle.
   * - r15
     - Floors stay put while a start waits, and during a receive idle the
       join floor is one past the receive position.
     - Released.

The bench's late legs of ``test=partner`` were rewritten to keep the
stream order, with the same hazard checks (late beats taken at once and
dropped while the next symbol's other stream goes into the buffer that
the late one gave up). They pass on release 2.1 as well.

Layout
------

Synthesis of the copy gave 51,565 cells and 10,269 registers (release 2.1:
50,449 and 10,215), with the clock met by synthesis's own estimate. The
first placement filled 70.4% of the core outside the keep-out, and the
placed design met its setup with ideal clocks by +8.1 ps (``make
dense22-timing``). The global route stage ended with 15 gcell edges one
track over the adjusted capacity (r15a: 12, r15b: 14, release 2.1: 15),
and detailed routing was started with them, as in releases 2.0 and 2.1,
and ended with 0 violations. The layout tool's final slack was +16.3 ps
setup in func at SS and +4.1 ps hold (shift at FF), against +25.6 and
+8.8 ps for r15a and +26.6 and +10.4 ps for r15b, whose RTL differed only
in the sequencer's floors. The ring read reach is 39.2 um at worst (bank
2), as in release 2.0. The spare stage placed 39 groups of 18 cells (16
on the lattice, 22 by query, 1 by unit), and every logic cell lies within
25 um of one.

Own checks on release 2.2's database (``make dense22-checks``)::

    check_floorplan: build/dense22/detail_place.def, 0 failed
    check_floorplan: build/dense22/spare/final.def, 0 failed
    clock_report: 0 faults
    PASS hold buffers: 2.12%, limit 8%
    PASS SLVT cells: 16.07%, limit 28%
    scan_shift: 8 chains, 2632 shift cycles at 10.0 ns, 0 failed
    reset-sim: 6 of 6 runs passed
    spare_report: pass
    equivalence: PASS, build/dense22/spare/final_cells.v equals the RTL with scan_en held at 0
    reset_edge: 0 reset changes off their edge, 0 split assertions, 3 symbols on ul, 0 errors

Clock trees (``make dense22-skew-schedule``): clk_core insertion 272.4 ps
at SS, skew 22.0 ps at SS, 19.8 ps at TT and 21.1 ps at FF, every
scheduled SRAM pin at most 61.7 ps before the mean and within 3.4 ps of
plan, and the port registers within 9.7 ps of the mean. The scan chains
are eight of 1,283 to 1,284 flops.

Bench
-----

The bench first had three runs more (``test=gap``, ``test=behind`` and
``test=repeat``). The first sign-off with ``--record`` failed its design
check alone, on "bench/runs: 15 runs (at most 12)", the sign-off's limit
for a bench; every other check passed, faults 14 of 14. The scenarios
were moved into ``test=outage``, ``test=partner`` and ``test=cut`` with
every check kept, and the whole sign-off ran again. The twelve runs took
36 s together in the sign-off's own bench check, against its 40 s.

Some of the new checks, in the sign-off's own runs of release 2.2::

    counters after receive symbols 6 to 14 missing, back to back: SYM_OUT 21, SYM_CANCELLED 20, ERR_RX 0, ERR_PARTNER 1, ERR_STALE 27
    counters after symbols 6 to 14 missing from every stream, back to back: SYM_OUT 21, SYM_CANCELLED 21, ERR_RX 0, ERR_PARTNER 0, ERR_STALE 0
    counters after receive symbols 11 to 23 missing, back to back: SYM_OUT 18, SYM_CANCELLED 17, ERR_RX 0, ERR_PARTNER 1, ERR_STALE 40
    counters after leakage of symbol 7 held until receive 16 started, back to back: SYM_OUT 36, SYM_CANCELLED 28, ERR_RX 0, ERR_PARTNER 8, ERR_STALE 8
    counters after leakage of 6 to 25 missing, 26 held until receive 24 started: SYM_OUT 32, SYM_CANCELLED 12, ERR_RX 0, ERR_PARTNER 20, ERR_STALE 0
    counters after index 0 5 times in a row from symbol 16: SYM_OUT 5, SYM_CANCELLED 5, ERR_RX 0, ERR_PARTNER 0, ERR_STALE 0
    counters after index 5 across an fe reset that cuts symbol 21: SYM_OUT 5, SYM_CANCELLED 4, ERR_RX 1, ERR_PARTNER 1, ERR_STALE 0

On release 2.1's RTL the receive gaps, the held-back leakage and the
repeated indices each fail (``tb/README.rst`` lists the first failing
line of each); the leakage gap of 20 passes there.

Sign-off
--------

The whole sign-off of ``signoff/sic_dense22.toml`` with ``--record``
(``runs/r15_signoff_report.txt``) ended::

    PASS  slack        36 of 36 items passed
    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  faults       14 of 14 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sic_dense22: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Mutants were caught 30 of 30 and 20 of 20, and the runs reached 99.7% of
the lines and 98.7% of the branches. The coverage check's list of what
was not reached names one new line, the join floor's clamp to 32 below
the receive position. The fourteen planted faults each made their check
fail: REV left at 4 and seven pairing faults (the bench), the
synchronizers asserting at once (the reset edge simulation), and release
2.0's five floorplan, reach and spare faults on release 2.2's layout.

The release run that followed (``--release``, nothing open,
``runs/r15_release_report.txt``) ended::

    PASS  faults       14 of 14 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS sic_dense22: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The hand-off views are in ``build/views_dense22`` (``make
dense22-handoff``): the 72 comparisons of the timing models against the
routed block agree within 0.71 ps, and the LEF check passed (224.748 x
149.85 um, 401 pins). The final DEF is 62c8c20f...
(``runs/released_defs.sha256``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (r14)
     - Release 2.2 (r15)
   * - Synthesized cells, registers
     - 50,449, 10,215
     - 51,565, 10,269
   * - Utilization at the first placement (floorplan check)
     - 70.0%
     - 70.4%
   * - Sign-off's utilization of the routed core
     - 65.6%
     - 66.0%
   * - Standard-cell area
     - 8,810.8 um2
     - 8,925.5 um2
   * - Setup slack in func at SS, TT, FF
     - +24.7, +144.9, +203.4 ps
     - +23.7, +164.9, +219.2 ps
   * - Hold slack in func at SS, TT, FF
     - +26.5, +16.0, +10.2 ps
     - +20.1, +12.0, +7.9 ps
   * - Worst hold slack in any mode
     - +4.4 ps (shift at FF, a port input)
     - +2.7 ps (shift at FF, obs_tdata[11] into the observation FIFO)
   * - Setup slack in shift at SS
     - +3,611.7 ps
     - +3,606.8 ps
   * - clk_core insertion and skew at SS (clock report)
     - 273.3 ps, 30.4 ps
     - 272.4 ps, 22.0 ps
   * - Scheduled offsets after routing
     - at most 59.3 ps, within 7.6 ps of plan
     - at most 61.7 ps, within 3.4 ps of plan
   * - Hold buffers, SLVT share (cell mix)
     - 2.95%, 13.49%
     - 2.12%, 16.07%
   * - Workload power
     - 72.56 mW
     - 73.07 mW
   * - Static drop, VDD and VSS
     - 2.05%, 1.47%
     - 2.39%, 2.01%
   * - Global route, gcell edges one track over
     - 15
     - 15
   * - Spare groups
     - 41 (738 cells)
     - 39 (702 cells)

Seen and not done
-----------------

* The static drop rose to 2.39% on VDD, at a clock buffer by the
  keep-out's south-west corner, and the worst hold slack fell to +2.7 ps,
  on a port input in shift at FF. Both are within their limits, and no
  layout was run to move them.
* The limit for sources rests on when a receive symbol starts in the core
  and whether it is still in the block. Partner data 13 or more indices
  behind whose receive symbol has left, a receive symbol without tlast
  followed by its own index, and partner data out of its stream's order
  place a stream 16 off until a receive idle or a core reset (SO7 in
  ``doc/design_review.rst``). A receive idle with back-to-back partner
  sources (SO8) and a partner context going stale while ul_tready holds
  its receive symbol back (SO9) are left as in release 2.0.
* The join floor's clamp to 32 below the receive position is never
  reached by the bench, and the probe that holds the reference join's
  keep term at 1 is no longer caught by any run, since the late legs of
  ``test=partner`` keep the stream order. Each of the faults
  pairing_floor_unheld, pairing_wait_moves and pairing_idle_join_low is
  caught by one scenario shape only (``tb/README.rst``).
* No clone ran ``make signoff`` for all releases in this run. A fresh
  clone of commit 1cac0ee ran ``make dense22-signoff`` (THREADS=8) in
  2,615 s: own checks passed, ``SIGNOFF PASS`` with 30 passed, faults 14
  of 14, record 19 of 19, and the final DEF equal to 62c8c20f...
  (``runs/r15_clone_report.txt``). CI passed on another clean clone of
  1cac0ee in 998 s.
