Run r11: release 1.3, spare cells on release 1.1's routed database
===================================================================

Run r11 adds 44 groups of spare cells by ECO to release 1.1's routed
database (run r08), so that a later fix to the 1.125 GHz part can be made
in the metal layers alone, and signs the result off as release 1.3. No
released cell moved, the scan chains and clock tree are release 1.1's,
and the function is release 1.1's. The layout is that of commit c3e4768.

.. image:: ../doc/layout_spare.png
   :width: 600
   :alt: routed layout of release 1.3 with each spare group marked in magenta and its 25 um reach outlined in yellow

Release 1.3's routed database with each group marked and its 25 um reach
drawn as a diamond (``make spare-picture``, ``doc/layout_spare.png``).

The spare plan as built
-----------------------

The first build placed groups of 16 cells (the plan's mix). The released
netlist of the four units that software-visible fixes touch was then
counted by cell function (``scripts/unit_cell_mix.py`` on release 1.1's
DEF), and AND-OR and OR-AND gates turned out to be a third of their logic
(33% of the register file's, 36% of the status handshake's, 33% of the
sequencer's and 38% of the output stage's cells), with no such gate in the
mix. An AO21 and an OA21 were added, so a group now has 18 cells, and the
layout was built again before any sign-off of it. That first sign-off run
was stopped after five minutes.

.. code-block:: text

   spare_insert: lattice phase 6/10 of a group pitch and 5/10 of a row pitch
   spare_insert: lattice of 24.84 um rows and 49.896 um along a row, 26 points on free core area
   spare_insert: 5014 logic cells beyond 25.0 um of the lattice's groups
   spare_insert: 44 groups (26 on the lattice, 18 by query), 792 cells, 775 fillers taken out
   spare_insert: 0 wiring faults
   spare_insert: 0 released cells changed, 0 removed
   spare_finish: 898 fill cells added in the gaps
   spare_finish: 792 spare cells, each dont_touch
   spare_finish: 257 near-critical cells on 89 output stage paths under 60 ps

Two faults of the insertion were found on the way and fixed. A group added
by query in the status handshake was pulled towards a clock sink that lay
28 um off and covered none of its cells, and the query placed the same
group again and again. The cells there sit in the strip between ring bank
2's halo and the keep-out, where no register lies within 25 um, so the
unit vote had taken registers 35 to 38 um away. A group's unit now counts
only registers within 25 um, a group added by query that cannot keep the
clock rule goes to a nearby point on a 2 um grid that can, and a group
that covers no cell stops the stage. The spare report and the insertion
also ranked registers at equal distances differently, so group g41 (now
g42) was placed as a sequencer group and reported as a status handshake
group; both now rank equal distances in the order of the DEF's
components, and they agree on every group.

The spare report (``make spare-report``, ``build/spare/reports/spare_report.txt``):

.. code-block:: text

   PASS groups every group holds the 18 roles of the mix with their cells
   PASS cell_share 792 of 63566 standard cells, 1.25% (target 0.75% to 1.5%)
   PASS area_share 90.45 um2 of 8998.16 um2 standard-cell area, 1.01% (max 2.0%)
   PASS connections 44 tie nets each driven by its own tie cell, 1936 spare inputs tied, 748 spare outputs open
   PASS coverage worst 24.92 um from _070111_ at (27.43, 84.65) to g05, 0 of 57712 logic cells beyond 25.0 um
   PASS clock_reach worst 3.50 um (g23 in u_seq) over 6 groups in u_regs, u_status_hs, u_seq, u_out (max 5.0 um)
   spare_report: near-critical worst 24.91 um (eco_93 to g06) over 257 cells
   spare_report: read logic: 143 cells within 3 levels of 32 registers (u_regs.prdata_q*), centroid (179.64, 163.69)
   spare_report: read logic nearest groups: g24 1.93 um, g42 16.47 um, g37 28.60 um

The six groups of the four units are g04 (output stage, 3.48 um from an
ungated, unscheduled sink), g05 and g23 (sequencer, 0.70 and 3.50 um), g20
and g42 (status handshake, 3.49 and 0.04 um) and g24 (register file,
0.75 um). The planted fault spare_group_removed took out g14, which left
3,635 logic cells beyond 25 um (worst 39.12 um), and the report failed on
reach. The planted fault spare_flop_untied moved g07's first flop's SE onto
the scan enable net, and the floorplan check failed spare_flops and
chain_cover. Both pass in the faults check of the sign-off runs below.

Before and after
----------------

Release 1.1's figures are those of its sign-off in run r10 on run r08's
database (``build/signoff/sic_clip``), the same layout as r08's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r08)
     - Release 1.3 (r11)
   * - Setup slack, func at SS / TT / FF
     - +19.6 / +134.8 / +196.0 ps
     - +18.8 / +134.8 / +195.9 ps
   * - Hold slack, func at SS / TT / FF
     - +27.0 / +15.6 / +9.9 ps
     - +27.0 / +15.6 / +9.9 ps
   * - Setup slack, shift at SS / TT / FF
     - +3,546.5 / +3,922.9 / +4,128.6 ps
     - +3,546.4 / +3,922.8 / +4,128.3 ps
   * - Hold slack, shift at SS / TT / FF
     - +27.0 / +15.6 / +9.9 ps
     - +27.0 / +15.6 / +9.9 ps
   * - clk_core insertion at SS, skew at SS / TT / FF
     - 269.3 ps, 18.4 / 18.8 / 21.1 ps
     - 269.3 ps, 18.4 / 18.8 / 21.1 ps
   * - clk_fe and clk_apb skew at SS
     - 6.2 and 5.1 ps
     - 6.3 and 5.1 ps
   * - Scheduled offsets at SS, farthest from plan
     - 6.0 ps (observation FIFO read clock)
     - 6.0 ps (the same), every offset within 0.1 ps of r08's
   * - Port registers from the mean, clk_core SS / FF
     - 10.1 / 12.6 ps
     - 10.1 / 12.6 ps
   * - Standard cells, fill and taps aside (cell mix)
     - 57,712
     - 58,504 with the 792 spares
   * - Cell area (sign-off), utilization (floorplan check)
     - 8,760.1 um2, 53.0%
     - 8,850.6 um2, 53.2%
   * - Hold buffers, SLVT cells
     - 3.36%, 12.22%
     - 3.33%, 12.06% (the spares add to the totals)
   * - Workload power at TT
     - 72.76 mW
     - 72.76 mW
   * - Static IR drop, VDD and VSS
     - 1.58% and 1.22%
     - 1.58% and 1.22%
   * - Wire length (sign-off)
     - 406,901 um
     - 407,424 um

Every slack is within 0.75 ps of r08's, inside the 3 ps that the plan
allows. The largest change, setup at SS (-0.75 ps), is on r08's worst path,
ul_tready into the output stage's spare entry. None of that path's nets
is among the 73 that the router laid again (44 tie nets and 29
neighbours; none of them a clock net). The cause of sign-off's 0.75 ps
was not traced further.

Sign-off
--------

The frozen check held ports, pins, pin order, outline, placement and the
clock tree against release 1.1's final DEF, with the 88 spare flops as
its only exceptions: cells added 792, removed 0, resized 0, moved 0, nets
rerouted 73. The equivalence check compared release 1.3 with release
1.1's final netlist, chains included (10,220 registers).

The whole sign-off with ``--record`` (``runs/r11_signoff_report.txt``)::

    PASS  frozen       7 of 7 items passed, 173 s
    PASS  slack        45 of 45 items passed, 223 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       2 of 2 items passed, 13 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sic_spare: 30 passed; not applicable: antenna, rebuilt, levels, record

The release run that followed on the same database
(``runs/r11_release_report.txt``, 22.5 minutes)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sic_spare: 31 passed; not applicable: antenna, rebuilt, levels

The project's own checks on release 1.3's database (``make spare-checks``):
floorplan check 0 failed (88 spare flops exempted, 10,198 scan flops on
the eight chains, spread 1), clock report 0 faults, cell mix passed, scan
shift simulation and the reset simulations passed, spare report passed.
The equivalence checker proved release 1.3's final netlist equal to the
patched RTL (``make spare-equiv``, ``tools/logs/r11_spare_equiv.txt``).
``make spare-handoff`` wrote the views into ``build/views_spare``: 72
abstract comparisons within 0.69 ps, the LEF check passed, and the LEF is
release 1.1's byte for byte.

The metal-only stage, tried
---------------------------

The trial list (``eco/metal_trial.tsv``) puts the two inverters of group
g24 in series on net ``_017666_``, which drives pin C of ``_060788_``:

.. code-block:: text

   join     spare_cell_g24_inv1  A  _017666_
   new_net  metal_trial_inverted  spare_cell_g24_inv1  Y
   join     spare_cell_g24_inv3  A  metal_trial_inverted
   new_net  metal_trial_restored  spare_cell_g24_inv3  Y
   move     _060788_  C  metal_trial_restored

The net was chosen by query: of the nets of one load with every pin within
5 um of g24's centre, the one with the largest worst hold slack through it
(138.5 ps at FF, and at least 9.1 ns of setup). The stage's log
(``make metal-gds``):

.. code-block:: text

   eco_metal: dont_touch cleared and set again on spare_cell_g24_inv1, spare_cell_g24_inv3
   eco_metal: 158751 cells, every one as it was (name, master, place, orientation, status)
   eco_metal: 4 of 4 nets of the edits rerouted (_017666_, metal_trial_inverted, metal_trial_restored, spare_cell_g24_tie)
   eco_metal: 0 other nets rerouted
   eco_metal: 0 wiring faults, 0 routing violations
   eco_metal: before, hold through _060788_/C (func_slow, func_fast, shift_slow, shift_fast): 300.4, 138.5, 300.4, 138.5 ps
   eco_metal: after, hold through _060788_/C (func_slow, func_fast, shift_slow, shift_fast): 328.6, 152.3, 328.6, 152.3 ps
   eco_metal: after, setup through _060788_/C (func_slow, func_fast, shift_slow, shift_fast): 9098.2, 9414.7, 9098.2, 9414.7 ps

The scratch sign-off of the trial (``make metal-trial-signoff``,
``runs/r11_trial_report.txt``) passed the frozen check with the base
layers kept (0 changes of cells or fill), equivalence with release 1.1's
netlist (10,220 registers), routing and slack::

    PASS  equiv        6 of 6 items passed, 75 s
    PASS  frozen       5 of 5 items passed, 119 s
    PASS  slack        45 of 45 items passed, 311 s
    PASS  routing      5 of 5 items passed, 379 s
    SIGNOFF PARTIAL sic_spare_trial (not signed off): 4 passed

One run of it with goals added judged the trial's own goals: cells added,
removed, resized and moved 0 each, nets rerouted 4 of at most 8; the
locked goals on the bench and the die area had no figure with
``--only``, so that run failed goals and the target was set back. ``make
metal-refusal`` gave the stage a list whose second line makes a released
cell (``_060788_``) drive a new net::

    eco_metal: refused, line 4 (new_net): _060788_ is not a spare, so it may not drive the new net metal_trial_inverted
    PASS metal-refusal: tests/cases/metal_eco/not_spare_driver.tsv refused, nothing written

A fresh clone
-------------

A fresh clone of commit e388e83, with no build, ran ``make signoff
THREADS=8`` in 6,919 s (``runs/r11_clone_report.txt``). Releases 1.0,
1.1, 1.2 and 1.3 ended ``SIGNOFF PASS`` with 30, 30, 31 and 31 checks
passed, their own checks passed, and all four final DEFs matched
``runs/released_defs.sha256`` (release 1.3's: e32c6561...).

Not done or not checked
-----------------------

* The metal-only stage does not enforce the rules for a used spare flop
  (its clock leaf and its stitching); a fix's own checks must.
* The stage finds rerouted nets by each net's wire length, shape count and
  extent, so a reroute that keeps all three would go unseen; sign-off's
  count agreed with it on the trial (4 nets).
* The query that chose the trial's net was run once by hand; the rule is
  written in the list's comment, not kept as a script.
* The cause of sign-off's 0.75 ps less setup slack at SS was not traced.
* As at earlier releases, the DRC deck judged a drawn share of the
  windows, and timing through the SRAMs, power and IR drop are estimates.
