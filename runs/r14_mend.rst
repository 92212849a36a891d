Run r14: release 2.1, the pairing and reset mend
===============================================

Run r14 mends three defects of release 2.0's RTL in one patch
(``eco/pairing_resets.patch``, applied after release 2.0's three patches)
and lays the result out anew with release 2.0's floorplan scripts and
settings, in ``build/dense21``. Two defects let partner data meet a receive
symbol 16 indices later, and one let the asynchronous assertion of the
clk_fe reset stop the receive stream for good. The released database comes
from the layout inputs of commit d96d99c with the final patch of this run.

.. image:: ../doc/layout_dense21.png
   :width: 600
   :alt: routed layout of release 2.1 with its 41 spare groups in magenta and their 25 um reach in yellow

Release 2.1's routed database with the spare groups marked (``make
dense21-picture``, ``doc/layout_dense21.png``).

Causes and fixes
----------------

Partner data that waits for a context. A partner symbol whose index has no
live context asks for one, and the receive stream won every request, so
under back-pressure the partners of a missing receive symbol waited at
their ports until the receive symbol 16 indices later opened a context
with their index. The first mend of this run served the requests oldest
first and left the waiting data to the stale timer. The bench showed that
this stops the wrong pairing, but that one leakage sent after its symbol
had left kept every later leakage one symbol late under sustained load
(symbols 43 to 51 left unchanged). The released mend drops instead what
can no longer pair: the sequencer keeps the index of the last receive
symbol that started, and partner data 0 to 7 indices behind it that finds
no context is dropped at its first beat, or its context discarded, and
counted in ERR_STALE. The oldest-first arbitration was taken out again.

Partners while disabled. While CTRL.EN was 0 every partner start was
dropped at once, so the partner streams ran ahead without limit. Partners
now join and open contexts by index as when enabled, with their beats
dropped and a context opened while disabled decided at once.

The clk_fe reset's asynchronous assertion. The reset synchronizers now
sample the pin with two plain flops, so every synchronized reset changes on
an edge of its clock. Three things followed from that and were mended in
the same patch and flow:

* The sides of a crossing now enter reset each on its own clock. In the
  first bench run the core's status source, already in reset, kept
  loading zero counters into the handshake's held word while the APB side
  still took words, which raised IRQ_STATUS and made CLIP_BINS read 0 a
  snapshot early. The source now holds its word while it is in reset.
* The reset pins reach the first stage's D input, an endpoint that the
  layout's constraint check (``check_setup``) called unconstrained at
  global placement, since the pins had no clocked start. Release 2.1's
  constraints add ``resets.sdc`` (an input delay of 0 against clk_core)
  under the existing one-period bound. Synthesis reads SDC files only in
  the given file's own folder after resolving links, so the folder holds
  copies of release 2.0's files rather than links (``tools/logs``).
* From a random start state the reset arrives two edges after its pin, and
  the sequencer's assertion (a decided context holds no buffer) checked
  the random state first, which failed the reset simulation's random start
  1. The three RTL assertion blocks now check from the first edge in reset
  on. Synthesis gave the same netlist, and the layout built again from it
  gave the same final DEF (7d5c6ea3...).

Layout
------

Synthesis of the copy gave 50,449 cells and 10,215 registers (release 2.0:
50,906 and 10,210), with the clock met by synthesis's own estimate. The
first placement filled 70.0% of the core outside the keep-out. The global
route stage ended with 15 gcell edges one track over the adjusted capacity
(release 2.0: 14), and detailed routing was started with them, as in
release 2.0, and ended with 0 violations. The layout tool's final slack
was +16.6 ps setup in func at SS and +7.1 ps hold (shift at FF). The ring
read reach is 39.2 um at worst (bank 2), as in release 2.0. The spare
stage placed 41 groups of 18 cells (16 on the lattice, 23 by query, 2 by
unit), and every logic cell lies within 25 um of one.

Own checks on release 2.1's database (``make dense21-checks``)::

    check_floorplan: build/dense21/detail_place.def, 0 failed
    clock_report: 0 faults
    PASS hold buffers: 2.95%, limit 8%
    PASS SLVT cells: 13.49%, limit 28%
    scan_shift: 8 chains, 2618 shift cycles at 10.0 ns, 0 failed
    reset-sim: 6 of 6 runs passed
    spare_report: pass
    equivalence: PASS, build/dense21/spare/final_cells.v equals the RTL with scan_en held at 0
    reset_edge: 0 reset changes off their edge, 0 split assertions, 3 symbols on ul, 0 errors

Clock trees (``make dense21-skew-schedule``): clk_core insertion 273.3 ps
at SS, skew 30.4 ps at SS, 22.8 ps at TT and 20.3 ps at FF, every
scheduled SRAM pin at most 59.3 ps before the mean and within 7.6 ps of
plan. The first stages of the reset synchronizers are port registers now
(they take a pin), and the clk_core one lies 18.3 ps from the mean at SS,
against 30. The scan chains are eight of 1,276 to 1,277 flops, with the
twelve synchronizer flops on them.

Bench
-----

The bench's new checks, on release 2.1 in the sign-off's own runs::

    counters after receive symbol 42 missing, back to back: SYM_OUT 11, SYM_CANCELLED 11, ERR_RX 0, ERR_PARTNER 0, ERR_STALE 3
    counters after receive symbol 69 missing, paced, ul_tready 3%: SYM_OUT 15, SYM_CANCELLED 15, ERR_RX 0, ERR_PARTNER 0, ERR_STALE 3
    counters after leakage of symbol 44 after it left, paced, ul_tready 3%: SYM_OUT 14, SYM_CANCELLED 11, ERR_RX 0, ERR_PARTNER 3, ERR_STALE 1
    EN cleared and set with the streams back to back: the partner streams led the receive stream by 2 symbols at most, 0 partner symbols more than 3 ahead

On release 2.0's RTL each of these checks fails (``tb/README.rst`` lists
the first failing line of each), and so does the reset edge simulation:
its receive stream stops after the split assertion, with one symbol of
three on ul and ERR_RX still 0.

Sign-off
--------

The whole sign-off of ``signoff/sic_dense21.toml`` with ``--record``
(``runs/r14_signoff_report.txt``) ended::

    PASS  slack        36 of 36 items passed
    PASS  crossings    7 of 7 items passed
    PASS  bench        18 of 18 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       9 of 9 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sic_dense21: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The crossing check accepted the reset pins into the new two-flop
synchronizers under the same entry. The nine planted faults each made
their check fail: REV left at 3, partner data kept waiting and partners
dropped while disabled (the bench, in ``test=workload``, ``test=outage``
and ``test=lead``), the synchronizers asserting at once (the reset edge
simulation), and release 2.0's five floorplan, reach and spare faults on
release 2.1's layout.

The release run that followed (``--release``, nothing open,
``runs/r14_release_report.txt``) ended::

    PASS  faults       9 of 9 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS sic_dense21: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The hand-off views are in ``build/views_dense21`` (``make
dense21-handoff``): the 72 comparisons of the timing models against the
routed block agree within 0.76 ps, and the LEF check passed (224.748 x
149.85 um, 401 pins).

Before and after
----------------

Release 2.0 (run r13) against release 2.1 (run r14), sign-off's figures
unless a project check is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r13)
     - Release 2.1 (r14)
   * - Utilization at the first placement (floorplan check)
     - 70.2%
     - 70.0%
   * - Sign-off's utilization of the routed core
     - 66.0%
     - 65.6%
   * - Wire length, vias
     - 402,512 um, 590,382
     - 398,941 um, 583,599
   * - Setup slack in func at SS, TT, FF
     - +24.0, +180.9, +229.5 ps
     - +24.7, +144.9, +203.4 ps
   * - Hold slack in func at SS, TT, FF
     - +26.9, +15.6, +10.3 ps
     - +26.5, +16.0, +10.2 ps
   * - Worst hold slack in any mode (sign-off's figure)
     - +10.3 ps
     - +4.4 ps (shift at FF, apb_paddr[6] into the register file)
   * - Setup slack in shift at SS
     - +3,456.4 ps
     - +3,611.7 ps
   * - clk_core insertion and skew at SS (clock report)
     - 263.5 ps, 20.5 ps
     - 273.3 ps, 30.4 ps
   * - Scheduled offsets after routing
     - at most 65.0 ps, within 7.7 ps of plan
     - at most 59.3 ps, within 7.6 ps of plan
   * - Cells (synthesis, sign-off's placed count)
     - 50,897, 59,606
     - 50,440, 58,427
   * - Standard-cell area
     - 8,918.8 um2
     - 8,810.8 um2
   * - Hold buffers, SLVT share (cell mix)
     - 3.36%, 12.06%
     - 2.95%, 13.49%
   * - Workload power
     - 72.79 mW
     - 72.56 mW
   * - Static drop, VDD and VSS
     - 2.05%, 1.47%
     - 2.05%, 1.47%
   * - Coverage of lines and branches
     - 99.7%, 99.3%
     - 99.7%, 98.9%
   * - Spare groups
     - 39 (702 cells)
     - 41 (738 cells)

The mend costs little: four more registers in the sequencer and a few gates.
The new layout's clk_core tree is 10 ps longer with 10 ps more skew, and
the worst hold margin is now a shift-mode input path at 4.4 ps.

What failed or went unchecked
-----------------------------

* The global route stage ended with 15 gcell edges one track over, and
  detailed routing was started with them, against the rule; it finished
  with 0 violations, as in release 2.0.
* The oldest-first design was laid out three times. The first run
  stopped at global placement on the unconstrained reset endpoints, the
  second was stopped once synthesis had built for area (it could not read
  the constraints), and the third reached GDS. A sign-off run of its
  checks that need no bench passed slack, crossings, LVS and eight more
  before it was stopped for the replacement, and its IR check had failed
  for want of a bench that expected INFO.REV = 4. None of them is
  released. The released RTL's layout passed the 20 checks that need no
  bench in a run of their own (``--only``) before the whole sign-off.
* The bench's bounds for ERR_STALE and for the orphan's beats use ingress
  figures of the bench's own (80 beats, 16 cycles), which the interface
  does not give. The 20,068-cycle stale leg never decides in its scenarios,
  since the next receive symbol always starts first, and the paced
  scenarios' cancellation check did not fail on release 2.0. The split
  assertion is replayed only for the clk_fe reset in the receive framer,
  not for rst_apb_n at the kernel handshake.
* The reset edge simulation runs from the four-state start only: from a
  random start the synchronizer flops may change at the first edge without
  a pin change, which its edge count would flag.
* The partner rule rests on two properties of the sources that the
  interface states but the block cannot check: every stream sends its
  symbols in the receive stream's order, and receive symbols do not skip
  eight or more indices at once.

Clones
------

Fresh clones with no build checked the result (``runs/r14_clone_report.txt``).
A clone of commit a0108c4 ran ``make dense21-signoff`` (THREADS=8) in
3,473 s: the own checks passed, the whole sign-off of
``signoff/sic_dense21.toml`` ended ``SIGNOFF PASS`` with 30 passed, record
19 of 19 and faults 9 of 9, and its final DEF is 7d5c6ea3..., byte for
byte the released build's. A second clone of a0108c4 ran ``make dense-gds``,
and release 2.0's final DEF came out cdc2e21a..., its recorded hash, so the
targets that release 2.1 shares with release 2.0 left it as it was. A
clone of commit 1f5c046 started ``make signoff`` for all seven releases:
releases 1.0 and 1.1 ended ``SIGNOFF PASS`` (30 and 30 passed), and the
run was stopped during release 1.2, since the rest would not have finished
in the time left. Releases 1.2, 1.3 and 1.4 were not rebuilt in this run.
