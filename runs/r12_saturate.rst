Run r12: release 1.4, CLIP_BINS stops at 0xFFFF, in metal on release 1.3
=========================================================================

Run r12 wires 17 spare cells of release 1.3 (run r11) in the metal layers
alone, so that the clipped-bin count stops at 0xFFFF and INFO.REV reads 2,
and signs the result off as release 1.4. No cell was created, moved, sized
or removed, fill included. The edit list is ``eco/clip_sat.tsv`` and the
RTL, model and bench change is ``eco/clip_sat.patch``, applied after
``eco/clip_bins.patch`` to a copy in ``build/sat/src``.

.. image:: ../doc/layout_sat.png
   :width: 600
   :alt: routed layout of release 1.4 with each spare group in magenta, its 25 um reach in yellow, and the 17 used spares in cyan

Release 1.4's routed database with the spare groups marked and the used
spares in cyan: g24 by the read data registers at the top, g40 in the
middle and g11 below it (``make sat-picture``, ``doc/layout_sat.png``).

Before the fix
--------------

The router's own commands that the stages named (``check_wiring``,
``begin_trial``, ``end_trial``, ``finish_route`` and
``repair_routed_timing``) now stand as procedures in
``tools/layout_route.tcl``, which ``flow/corners.tcl`` sources (commits
9e7507a and 13d1f5e). The first rebuild after that commit, in this run's
build folder, remade every back-end stage of releases 1.0, 1.1 and 1.3
(the grade was not due), and all three final DEFs came out equal to
``runs/released_defs.sha256``. A fresh clone of commit 13d1f5e with no
build then ran ``make signoff`` in 7,696 s: releases 1.0, 1.1, 1.2 and 1.3
ended ``SIGNOFF PASS`` (30, 30, 31 and 31 passed) and all four final DEFs
matched their hashes (``runs/r12_refactor_clone_report.txt``), so the
change is neutral. The metal-only stage now refuses an edit of
any pin of a spare flop, and ``make metal-refusal`` saw it refuse
``tests/cases/metal_eco/spare_flop_pin.tsv`` with nothing written.

The counter's own setup at SS on release 1.3's database, before any edit
(``make sat-counter-timing``, the layout tool's timing on extracted wires)::

    accepted_clip[0] to clip_bins   45.1 ps     clip_bins[0] to clip_bins   17.1 ps
    accepted_clip[1] to clip_bins   48.2 ps     clip_bins[1] to clip_bins   16.5 ps
    clip_bins[2] to clip_bins      109.4 ps     clip_bins[5] to clip_bins  193.4 ps
    ul_tready to accepted_clip     173.6 ps     ul_tready to any register   19.5 ps

The ripple from count bits 1:0 is the block's closest clk_core path in
this timing (16.5 ps), just under ul_tready into the spare entry. Both
were left alone, as the plan asks.

The edit list
-------------

The room below 0xFFFF is the complement of S = count + accepted flags. It
is below 2 when count bits 15:2 are all ones and S[1] is one, and 0 when
S[0] is one too. The trim cuts the port's flags in front of the released
AND3 cells ``eco_204`` and ``eco_205``, whose ul_tready input stays. For
REV, read bit 8 is cleared and bit 9 set when INFO is read.

.. list-table::
   :header-rows: 1

   * - Group
     - Spares
     - Reads
     - Distance
   * - g40
     - NAND4, NAND2, OR2: count bits 15:10 not all ones
     - count bits 15:10 at their inverters
     - 1.4 to 1.9 um from the inverters, 44 um to g11
   * - g11
     - NAND4, AND4, NAND2, OR4: the room of 2 or more; INV1, OA21,
       NOR2, OR2, AND2: the trimmed flags
     - count bits 9:2 at their inverters, S[1:0], the port's flags
     - 5.1 to 6.7 um from the inverters, 11 um to the AND3 cells
   * - g24
     - NAND4, AND2, AND4, NOR2, AO21: read bits 8 and 9
     - paddr[5:2], the read's load enable, the APB reset, the old
       values
     - 4.5 to 20.7 um, all within the register read logic

The first list read the count bits at their registers' QN outputs, with a
NOR4 in g06 driving a 50 um wire. Its dry run on placement estimates
(``make sat-dry``) gave the worst new path 3.8 ps at SS: the NOR4xp25 took
299 ps into that wire, with a 565 ps slope. That list was also routed, and
the layout tool then read the ripple from count bit 1 at 12.5 ps against
16.5 ps, on a path none of whose nets was touched. Every stage of the
ripple's OR2 chain was 0.1 to 0.3 ps slower. Each OR2's side input is a
count bit's QN, and the timer carries the worst slope of a cell's inputs
to its output, so the slower slope of every loaded QN went down the chain.
A second list buffered each partial term before its long wire and was
only priced (worst new path 189 ps on estimates), since it still loaded
every QN. The list that was released reads count bits 15:2 at the
inverters that feed only the status snapshot and the last stage of each
bit's next state, and touches no QN.

The dry run of the released list, each tapped driver's setup at SS in ps:
routed before the edit, on placement estimates before and after, and the
routed figure foreseen (``build/sat/dry/edit.log``)::

    price eco_18/Y   (count bit 2)  1 branch  6.3 um: 383.8 | 388.5 | 248.8 | 244.1
    price eco_21/Y   (count bit 5)  1 branch  6.6 um: 349.9 | 332.9 | 215.7 | 232.7
    price eco_26/Y   (count bit 10) 1 branch  1.8 um: 357.8 | 351.4 | 125.6 | 132.0
    price eco_165/Y  (S[1])         1 branch 33.5 um: 453.6 | 444.1 | 208.9 | 218.5
    price eco_203/Y  (S[0])         2 branches 41.4, 39.1 um: 430.9 | 424.0 | 188.9 | 195.7
    price eco_79/Y   (bin 0's flag) 2 branches 61.9, 61.5 um: 529.8 | 517.3 | 389.1 | 401.7
    worst new path: through spare_cell_g40_nand4/Y, 119.9 ps on estimates

A driver's figure after the edit is its worst path, which is now the new
trim path through the spares, so the price shows what the new logic
leaves, not the load's cost on the released paths alone; those are in the
table of touched paths below. The edit list's netlist was proved equal to
the patched RTL before routing (``make sat-dry-equiv``, EQUIVALENT).

The metal-only stage
--------------------

``make sat-final`` ran the stage on release 1.3's final database in
``build/sat`` (29 s at 8 threads)::

    eco_metal: 67 edits read from eco/clip_sat.tsv
    eco_metal: list accepted, 17 new nets, 17 spares named
    eco_metal: routed: overflow 0.0 edges 0 violations 0 setup 14.70 hold 10.31 tns 0.0
    eco_metal: 158751 cells, every one as it was (name, master, place, orientation, status)
    eco_metal: 48 of 48 nets of the edits rerouted
    eco_metal: 2 other nets rerouted (_024408_, net4174)
    eco_metal: 0 wiring faults, 0 routing violations

Timing of the counter and of the touched and re-laid nets, setup at SS in
ps (``build/sat/reports/counter_timing_spare.tsv`` and
``counter_timing_sat.tsv``):

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.3
     - Release 1.4
   * - clip_bins[0] to the count (not touched)
     - 17.1
     - 14.8
   * - clip_bins[1] to the count (not touched)
     - 16.5
     - 15.1
   * - clip_bins[2] to the count
     - 109.4
     - 107.5
   * - clip_bins[11] to the count (through its inverter eco_43, touched)
     - 402.1
     - 397.2
   * - accepted_clip[0] and [1] to the count
     - 45.1, 48.2
     - 44.9, 46.7
   * - ul_tready to the accepted flags, and to any register
     - 173.6, 19.5
     - 173.5, 19.5
   * - port_clip[0] and [1] to the accepted flags (touched)
     - 529.8, 542.8
     - 395.3, 468.4
   * - count bits 15:0 to the accepted flags (new)
     - none
     - 140.5 to 251.9
   * - through S[1] and S[0] (eco_165/Y, eco_203/Y, touched)
     - 453.6, 430.9
     - 214.6, 191.4
   * - through the INFO read nets (touched)
     - 3,919 and more
     - 3,870 and more
   * - through the re-laid neighbours _024408_ and net4174
     - see the tsv
     - see the tsv

In the layout tool, the counter's ripple from count bit 0 lost 2.3 ps,
from 17.1 to 14.8 ps, although none of its nets was touched. The path
starts at that register's QN, which now carries 14.5 fF, and the S[0] tap,
the D net of the same register, gained two 40 um branches beside its
wiring. That coupling is the likely cause, but it was not traced further.
Sign-off's figures follow.

The layer compare and the spare report
--------------------------------------

``make sat-layers`` (KLayout XOR against release 1.3's GDS, 65 to 89 s)::

    changed    20/0 M2 drawing   293 polygons   4.3954 um2
    changed    21/0 V1 drawing   160 polygons   0.0518 um2
    ...        M3, V2, V3, M4, V4, M5, V5, M6, V6
    changed    70/0 M7 drawing    71 polygons  27.9880 um2
    unchanged 31 layers: ... 19/0 19/251 ... (M1 and every layer below it)
    gds_layers: PASS, 12 of 43 layers changed, 0 failing

M1 did not change, so every new connection came down through V1 onto the
pins. The compare failed, as it must, on a copy of the GDS with one
inverter moved by three sites (sign-off fault ``sat_gds_cell_moved``). A
first run of it stopped on the read data register's D pin, because the
flop's layout carries no label for D, SE or SI; the window of such a pin
is now checked against the placed cell's M1 drawing instead.

``make sat-report`` with the edit list::

    spare_report: 792 spare cells, 44 groups found, 41 complete, 3 partly used, 0 with every logic spare used
    PASS connections ... (every listed pin on its net, every other spare pin tied or open)
    PASS coverage worst 24.92 um ..., over the 44 groups with unused spares
    PASS clock_reach worst 3.50 um (g23 in u_seq) over 6 groups with unused spares
    spare_report:   role   release worst beyond | baseline worst beyond
    spare_report:   nand4     41  39.30   426   |    44  24.92      0
    spare_report:   inv3      44  24.92     0   |    44  24.92      0
    spare_report: pass

The reach by role shows what the fix used up: for each of the nine roles
that g11 gave away, 409 to 426 logic cells now lie beyond 25 um of an
unused spare of that role (39.30 um at worst), where release 1.3 had none.
The planted removed group still fails coverage (sign-off fault
``sat_spare_group_removed``), and a list with one pin on the wrong net
fails connections (``sat_edit_list_wrong_net``).

Before and after
----------------

Release 1.3's figures are those of its release run in run r11
(``build/signoff/sic_spare``), release 1.4's of the run below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r11)
     - Release 1.4 (r12)
   * - Setup slack, func at SS / TT / FF
     - +18.8 / +134.8 / +195.9 ps
     - +18.0 / +134.7 / +195.9 ps
   * - Hold slack, func at SS / TT / FF
     - +27.0 / +15.6 / +9.9 ps
     - +27.1 / +15.6 / +9.9 ps
   * - Setup slack, shift at SS / TT / FF
     - +3,546.4 / +3,922.8 / +4,128.3 ps
     - +3,541.4 / +3,917.4 / +4,124.3 ps
   * - Hold slack, shift at SS / TT / FF
     - +27.0 / +15.6 / +9.9 ps
     - +27.1 / +15.6 / +9.9 ps
   * - clk_core insertion at SS, skew at SS / TT / FF
     - 269.3 ps, 18.4 / 18.8 / 21.1 ps
     - 269.3 ps, 18.4 / 18.8 / 21.1 ps
   * - Port registers from the mean, clk_core SS / FF
     - 10.1 / 12.6 ps
     - 10.2 / 12.6 ps
   * - Scheduled offsets
     - every one within 6.0 ps of plan
     - release 1.3's to 0.2 ps (obs_fifo read clock)
   * - Cells, cell area (sign-off)
     - 58,504, 8,850.6 um2
     - 58,504, 8,850.6 um2
   * - Hold buffers, SLVT cells
     - 3.33%, 12.06%
     - 3.33%, 12.06%
   * - Workload power at TT
     - 72.76 mW
     - 72.76 mW
   * - Static IR drop, VDD and VSS
     - 1.58% and 1.22%
     - 1.58% and 1.22%
   * - Wire length and vias (sign-off)
     - 407,424 um, 581,627
     - 407,693 um, 581,836

Func setup at SS fell 0.88 ps, on the same path (ul_tready into the output
stage's spare entry, whose nets the fix did not touch). Shift setup at SS,
TT and FF fell 4.0 to 5.5 ps, more than the plan's 3 ps, but the worst
scan_clk path of release 1.4 is a new one through touched nets: rst_apb_n
through ``net2002`` and the spares ``g24 and4`` and ``g24 ao21`` into
``u_regs.prdata_q[9]``, +3,541.4 ps at SS. The path that was worst in
release 1.3, rst_apb_n into ``u_status_hs.dst_data[13]``, reads
+3,547.3 ps (+0.9 ps). Every other slack is within 0.2 ps.

Sign-off
--------

The frozen check held ports, pins, pin order, outline, placement, the
clock tree and the base layers against release 1.3's final DEF with no
exception, and the goals held: cells added, removed, resized and moved 0,
nets rerouted 50 (at most 96, twice the 48 that the list touches).
Equivalence compared with the synthesis of the patched copy.

The whole sign-off with ``--record`` (``runs/r12_signoff_report.txt``)::

    PASS  frozen       7 of 7 items passed, 223 s
    PASS  slack        45 of 45 items passed, 252 s
    PASS  bench        18 of 18 items passed, 280 s
    PASS  mutants      2 of 2 items passed, 1484 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       7 of 7 items passed, 168 s
    SIGNOFF PASS sic_sat: 30 passed; not applicable: antenna, rebuilt, levels, record

The release run that followed on the same database
(``runs/r12_release_report.txt``, 28 minutes)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sic_sat: 31 passed; not applicable: antenna, rebuilt, levels

Mutants and coverage were measured on the patched copy: 30 of 30 and 20
of 20 mutants caught, 99.70% of lines and 99.35% of branches. The seven
planted faults were each caught: the wrapping counter of release 1.3, a
trim that stops at 0xFFFE and a room that leaves out the flags not yet
added (each by the kernel run), REV left at 1 (by every run), the removed
spare group, the edit list with a pin on the wrong net and the GDS with a
cell moved.

The project's own checks on release 1.4's database (``make sat-checks``):
floorplan check 0 failed, clock report 0 faults, cell mix passed, scan
shift simulation passed on all eight chains, the reset simulations passed
(6 of 6, after a first pass that ran them on a wrong netlist was redone,
below), the spare report and the layer compare passed. The equivalence
checker proved the final netlist equal to the patched RTL (``make
sat-equiv``). ``make sat-handoff`` wrote the views into
``build/views_sat``; the abstract and LEF checks passed, and the LEF is
release 1.3's byte for byte.

``make sat-equiv-negative`` runs the same check on release 1.3's final
netlist, which must differ from the patched RTL, and fails unless the
checker finds a difference (``tools/logs/r12_sat_equiv.txt``). It passed
after a search of 14 minutes, and failed in 31 s when given release 1.4's
own netlist (``SAT_NEGATIVE_NETLIST=build/sat/final_cells.v``)::

    equivalence: PASS, build/spare/final_cells.v differs from the RTL with scan_en held at 0, first at apb_prdata[8]
    equivalence: FAIL, build/sat/final_cells.v equals the RTL, where it must differ

A fresh clone
-------------

A fresh clone of commit 134643f, with no build, ran ``make signoff
THREADS=8`` in 9,054 s (``runs/r12_clone_report.txt``)::

    SIGNOFF PASS sic: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS sic_clip: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sic_1200: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS sic_spare: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS sic_sat: 31 passed; not applicable: antenna, rebuilt, levels
    build/sat/final.def: OK

Every release's own checks passed, and all five final DEFs matched
``runs/released_defs.sha256``.

What failed or went unchecked
-----------------------------

* A first list was laid out and a second one priced, and both were
  dropped before sign-off, for the reasons above. Only the released list
  was signed off.
* A first ``make sat-checks`` ran the reset simulations of release 1.4 on
  a netlist that its nested make had synthesized from release 1.0's RTL
  into ``build/sat/synth``, since that netlist was not held. The rule now
  holds it, and the simulations were run again on the patched copy's
  synthesis. Two makes run at once on the same build also raced on their
  signature files and rebuilt releases 1.1, 1.3 and 1.4 in place; every
  final DEF came out equal to its hash.
* The layout tool reads the ripple from count bit 0 2.3 ps slower, on
  untouched nets; sign-off reads the block's func setup 0.88 ps lower.
  The cause of either was not traced.
* The dry run's price is the driver's worst path after the edit, which
  is the new logic's, not the released paths' share of the new load.
* Which flag of a beat of two is kept at 0xFFFE cannot be seen at the
  ports, so a counter that kept bin 1's flag would pass the bench. The
  bench's cover points follow its own count of the beats taken, so they
  show that the stimulus reached each state, and only the exact reads
  show the design's count there.
* The metal-only stage still does not check a used spare flop's clock
  leaf or stitching; it now refuses any edit of a flop pin, and release
  1.4 uses no flop.
* ``make sat-equiv-negative`` passes on any difference that the checker
  finds, and its pass named apb_prdata[8] (a bit of INFO.REV) as the
  first difference. Whether the check also sees the saturating count
  alone was not tried.
