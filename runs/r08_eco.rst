Run r08: release 1.1, the clipped-bin counter by ECO on run r07
===============================================================

Run r08 is release 1.1. It starts from release 1.0's routed database (run
r07, rebuilt byte for byte by make from the frozen inputs) and adds the
clipped-bin counter (CLIP_BINS at 0x02C, INFO.REV = 1) by the ECO stages
of ``flow/eco_clip/``: ``make eco-final``, then the project's own checks
(``make eco-checks``) and the sign-off of ``signoff/sic_clip.toml``. The
change to RTL, model and bench is the one patch ``eco/clip_bins.patch``,
applied to a copy in ``build/eco/src``.

Delta
-----

The patched copy was synthesized with release 1.0's script, constraints
and settings (50,716 cells, 10,210 registers, against 49,837 and 10,140).
``scripts/eco_delta.py`` walked back from the inputs of the new registers
and of the released registers that the change may alter, and took each
net of the new synthesis from release 1.0's final netlist where a net
there has the same values on 16,384 weighted random patterns and the
prover (Z3) shows the two equal. In the first round 17 of 73 such matches
were refuted (the new read of 0x02C is rare on random addresses); their
counterexamples joined the patterns, and the second round proved all 102.

.. list-table::
   :header-rows: 1

   * - Delta
     - Count
   * - New registers: 16 counter, 2 accepted flags, 2 port flags, 2 spare
       flags, 16 handshake source, 16 handshake destination, 16 snapshot
     - 70
   * - New logic cells
     - 284
   * - New nets
     - 355
   * - Released nets reused, each proved equal
     - 102
   * - Released registers with a new next state: prdata_q[15:0], pslverr_q
     - 17
   * - Listed ones proved unchanged: prdata_q[31:16]
     - 16
   * - Released cells removed (the old cones of those 17 inputs)
     - 84

The plan's estimate was about 55 registers and 300 cells; the registers
are 70 because the accepted flags, the port and spare flags and the
snapshot's 16 bits come on top of the counter and the handshake's 32.
The script stops on any released register outside the list whose next
state differs on the patterns: with pslverr_q left out of the list it
stopped in its second round ("next state differs on registers not listed
as changed: u_regs.pslverr_q"). The equivalence checker proved the
ECO's final netlist equal to the patched RTL with scan_en held at 0
(``make eco-equiv``: EQUIVALENT, exit 0), and sign-off's equiv and rtl
checks passed (below).

Placement, clocks and scan
--------------------------

``flow/eco_clip/apply.tcl`` removed the 84 cells, created the new ones
(registers as scan flops) and placed each at the mean place of the cells
that it connects to, a load by the driver of each net it reads. Every
released cell was locked while the router's session placed the new cells
on free sites and routed the 658 nets that the edits touched, and no
released cell moved (frozen check, below).

The router's own command for taking a routed design onto a changed
netlist was not used: it takes a whole netlist and repairs as it goes,
and the ECO had to keep every released cell's name, size, Vt, scan and
clock connection, which a script of database edits holds exactly. What
the router's incremental session (``tools/layout_eco.tcl``) did: it
legalized the new cells on free sites (taking every filler out, which the
last stage puts back), routed the 658 touched nets and the neighbours it
took up, with 0 overflow and 0 violations left after its detailed route,
and in the repair stage routed the repair's new buffers the same way.

Each new register takes the clock leaf that clocks registers of its own
unit on the same clock net in release 1.0 (u_out for the counter and the
flags, u_status_hs source and destination, u_regs for the snapshot), the
leaf with a released sink nearest to it, never one that reaches a macro,
at most eight new sinks a leaf. A register more than 5 um from that sink
moves beside it and its logic follows. Two earlier builds of this run
decided this: with every counter flop on the nearest leaf the skew of
clk_core grew from 18.4 to 30.7 ps at SS, and with the leaves chosen but
the flops left where the cone put them (up to 66 um from every u_out
leaf) sign-off's clocks check failed on 71 ps of clock slew at TT against
60. As built, clk_core skew is 18.4 / 18.8 / 21.1 ps at SS / TT / FF and
insertion 269.3 ps at SS, as at release 1.0 within 0.2 ps.

The new flops joined the chains in one run a chain, at the link between
two released flops of the run's clock that it lengthens least. Chain 7
took nine new clk_apb flops among its own; the other 23 clk_apb flops run
inside chains 2, 3 and 4, each run between a lockup latch clocked by the
clk_core flop before it and one clocked by its own last flop (six
latches, ``scan_lockup_eco_0`` to ``_5``). A flop whose scan hop is longer
than 15 um hands it to a buffer beside it (13 buffers), so that no long
scan wire loads a functional output. The chains hold 1,274 or 1,275
flops (1,266 at release 1.0), a spread of 1 against the limit of 4.

Repair and fill
---------------

``flow/eco_clip/repair.tcl`` repaired setup and hold on extracted wires in
every mode at SS and FF, with every released cell held in size, Vt and
place: one buffer for a slew, ten resized cells and 54 hold buffers, in
two rounds, from -160.3 ps of setup at SS after placement to +16.5 ps.
``flow/eco_clip/finish.tcl`` put back 94,396 of release 1.0's fillers by
name and place; the other 525 stood where new cells now are, and 657 new
fill cells close the gaps around the new cells. No antenna violation, no
wiring fault, no wire below M5 in the keep-out.

Frozen check and goals
----------------------

The [frozen] table (``signoff/sic_clip_frozen.toml``, written by
``make eco-frozen``) keeps ports, pins, pin order, outline, placement and
the clock tree of release 1.0's final DEF. Its exceptions are the 84
removed cone cells and the 76 new clock sinks (70 flops, 6 latches). The
check counts no fill: a first try that also listed the 581 displaced
fillers of an earlier build failed on them as names that match no change,
so the displaced fillers are counted here and not listed there.

The goals are set from the delta: cells added at most 500 (the 354 cells
of the delta, 6 latches, a scan buffer and a repair buffer for each new
register at most), cells removed at most 84, cells moved 0, nets rerouted
at most 1,316 (twice the 658 nets that the edits touch, for the
neighbours that the router takes up).

Sign-off
--------

The whole sign-off of ``signoff/sic_clip.toml`` with ``--record`` on the
ECO's database ended ``SIGNOFF PASS sic_clip: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record`` (the record check wrote the
run's figures to ``runs/signoff.csv``, where release 1.1 had none yet).
The frozen check passed 7 of 7 items: ports, pins, pin order, outline,
placement and clock tree unchanged but for the listed exceptions, with
cells_added = 428, cells_removed = 84, cells_resized = 0, cells_moved = 0
and nets_rerouted = 916, within the goals (the run read the goals of the
configuration at its start, 514 cells added and 1,310 nets, before they
were restated from the final build's delta as 500 and 1,316). The
project's own checks passed on the same database: floorplan check (0
failed), clock report (skew 18.4 / 18.8 / 21.1 ps at SS / TT / FF,
insertion 269.3 ps, every offset within 0.2 ps of release 1.0's, port
registers 10.1 ps from the mean on clk_core, 3.3 ps on clk_fe, 2.6 ps on
clk_apb), cell mix (hold buffers 3.36%, SLVT 12.22%), scan shift
simulation through the eight chains of the ECO's chain table, and the
reset simulations on the patched RTL and its synthesis.

Worst paths of the signed-off database (sign-off's reports)::

    func SS setup  clk_core   +19.6 ps  ul_tready (port)                  -> u_out.spare_data[10]
    func SS setup  clk_fe    +663.6 ps  obs_tvalid (port)                 -> u_obs_fifo.spare_q[12]
    func SS setup  clk_apb  +3909.7 ps  apb_paddr[3] (port)               -> u_regs.prdata_q[4]
    func FF hold   clk_core    +9.9 ps  u_conv.g_position[37].bin[10]     -> u_conv.g_position[37].bin[27]
    func FF hold   clk_fe     +14.7 ps  u_obs_fifo.spare_q[21]            -> u_obs_fifo.spare_q[11]
    func FF hold   clk_apb    +14.9 ps  u_kernel_hs.held_q[4]             -> u_kernel_hs.held_q[17]
    shift SS setup scan_clk +3546.5 ps  rst_apb_n (port)                  -> u_status_hs.dst_data[13]
    shift FF hold  scan_clk    +9.9 ps  u_conv.g_position[37].bin[10]     -> u_conv.g_position[37].bin[27]

Setup at SS is now bound by ul_tready into the output stage's spare entry:
the ECO hangs the two accepted-flag registers on the net behind
ul_tready's input buffer, and that released path lost 6.5 ps against
release 1.0's worst (+26.1 ps, the shaped-tap broadcast). Hold is where it
was. The shift mode's setup is bound by the reset pins' 5 ns budget, now
into a new destination register of the status handshake.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - r07 (release 1.0)
     - r08 (release 1.1)
   * - Synthesized cells, registers (sign-off's count)
     - about 51,000 planned
     - 49,828, 10,140
     - 50,707, 10,210
   * - Placed cells
     -
     - 57,368
     - 57,712
   * - Cell area
     -
     - 8,711.0 um2
     - 8,760.1 um2
   * - Setup slack, func at SS
     - not negative
     - +26.1 ps
     - +19.6 ps
   * - Hold slack, FF
     - not negative
     - +9.9 ps
     - +9.9 ps
   * - Setup slack, shift at SS (sign-off's figure)
     - not negative
     - +3,579.0 ps
     - +3,546.5 ps
   * - clk_core skew, SS / TT / FF (clock report)
     - at most 80 ps
     - 18.4 / 18.8 / 21.1 ps
     - 18.4 / 18.8 / 21.1 ps
   * - clk_core insertion at SS
     - at most 350 ps
     - 269.1 ps
     - 269.3 ps
   * - Chains
     - balanced within 4
     - 8 x 1,266, 2 latches
     - 1,274 to 1,275, 8 latches
   * - Hold buffers, SLVT cells
     - 8%, 28%
     - 3.33%, 12.28%
     - 3.36%, 12.22%
   * - IR drop VDD / VSS
     - 3%
     - 1.58% / 1.22%
     - 1.58% / 1.22%
   * - Workload power (estimate)
     -
     - 72.7 mW
     - 72.8 mW
   * - Mutants, coverage of lines and branches
     - 85% / 70%, 90%
     - 30/30, 20/20; 99.7%, 99.3%
     - 30/30, 20/20; 99.7%, 99.3%
   * - Bench, all twelve runs on the RTL
     - under 40 s
     - 16.0 s
     - 20.6 s

Checks seen to fail
-------------------

* ``scripts/eco_delta.py`` with ``u_regs.pslverr_q*`` left out of the
  changed registers stopped in its second round: "next state differs on
  registers not listed as changed: u_regs.pslverr_q".
* The floorplan check on a copy of r08's final DEF in which
  ``scan_lockup_eco_0`` takes the clk_apb leaf of ``scan_lockup_eco_1``
  failed chain 4: "latch scan_lockup_eco_0 is clocked by clk_apb, not by
  the clock net of u_shaper.shaped_tap[44]" (1 failed).
* The rule that an inverted scan enable fails on a routed database was
  not tried on a bad input.

Seen and left alone
-------------------

* The counter is the ripple adder that the release's synthesis settings
  give, and the repair met it on the ECO's cells alone. It does not set
  the worst setup path of clk_core. In sign-off's reports that path is
  ul_tready into the output stage's spare entry (u_out.spare_data[10],
  +19.6 ps at SS), so every counter path has at least +19.6 ps there,
  and the tables above give no slack for the counter's own paths. The
  +16.5 ps at the end of the repair is the design's WNS on the flow's
  own extraction and names no path.
* The new flops take their scan enable from the nearest released flop's
  net (two new loads a net at most); the enable tree's widest net has 45
  loads, as at release 1.0's routed database, and is judged by sign-off's
  electrical check.
* The bench's clipping phase and first reads after resets are described,
  with their weaknesses, in the patched ``tb/README.rst``.
