Integration notes
=================

The canceller is one hard block (``sic_top``), and the DFE SoC places
eight instances of it, one per receive stream. All eight share one layout,
so everything below holds for each instance. Coordinates are in um from the
block's lower-left corner, which is also the LEF origin.

The tables of figures come from ``doc/integration_figures.rst``, which
``make integration-tables RUN=<run>`` writes from a routed build's reports
and sign-off's ``report.json``. Each table names the run that made it. The
rest of this page is written by hand from the pin plan, the floorplan
settings and :doc:`specification`.

Release 1.1
-----------

Release 1.1 adds one read-only register, CLIP_BINS at 0x02C, and sets
INFO bits 15:8 (REV) to 1; :doc:`interface` gives both releases. Software
reads INFO.REV before it touches 0x02C, which release 1.0 answers with
apb_pslverr. Nothing else at the ports changes: the same ports, pins, pin
order, outline, keep-out, layers and supply straps, which release 1.1's
sign-off holds against release 1.0's layout (its [frozen] check). The
block was changed by an ECO on release 1.0's routed database, so every
released cell keeps its place, size and threshold voltage, and the clock
tree keeps its buffers; 70 registers and their logic were added beside
the output stage, the status handshake and the register file.

For the SoC, what moved is timing and test: the tables below come from
the routed database of release 1.1 (run r08), the hand-off views and the
skew schedule were written again from it, and the scan chains are nine
flops longer at most, with six more lockup latches (Test, below).

Release 1.2
-----------

Release 1.2 is the same canceller for the SoC's faster part, whose
clk_core runs at 1.2 GHz (833.3 ps). It is a new layout of release 1.1's
RTL, so its registers, ports and behaviour in clk_core cycles are release
1.1's, and INFO.REV reads 1 as there (:doc:`interface`). clk_fe, clk_apb
and scan_clk, every port's external delay and every uncertainty are
unchanged. Its views come from the layout of run r09, signed off in run
r10 (``make grade-handoff`` writes them into ``build/views_1200``), and its
figure tables are in ``doc/integration_figures_1200.rst`` (``make
grade-integration-tables RUN=r10``, from r10's sign-off of that
database).

The grade drops into the SoC's layout in place of release 1.1 without a
change there. It keeps the outline, every pin's layer, place and size, the
pin order, the keep-out and its opening below M5, the routing layers and
the M9 supply straps, and its LEF is release 1.1's byte for byte. Its
sign-off holds ports, pins, pin order and outline against release 1.1's
final DEF (the [frozen] check of ``signoff/sic_1200.toml``).

The SoC's share of each port budget counts from the block's mean clock
arrival, so the grade's trees were built to release 1.1's. They land
within 6 ps of it at SS and FF, inside the 10 ps that the grade allows:

.. list-table::
   :header-rows: 1

   * - Clock
     - Release 1.1 (r08), SS / FF
     - Release 1.2 (r09), SS / FF
   * - clk_core
     - 261.9 / 172.7 ps
     - 267.5 / 177.9 ps
   * - clk_fe
     - 177.8 / 120.8 ps
     - 178.5 / 123.3 ps
   * - clk_apb
     - 158.7 / 104.6 ps
     - 154.2 / 101.1 ps

At 833.3 ps the block's own share of each clk_core port budget is 55.6 ps
shorter than at release 1.1. A west-edge input leaves the block 408 ps
after the mean (833.3 - 400 - 25) and an uplink input or output 363 ps.
The timing models at SS, TT and FF were written one corner a session from
the grade's routed database, and agree with its own port timing within
0.64 ps (72 comparisons). The scheduled SRAM pins keep release 1.1's
offsets (``signoff/skew_schedule_1200.csv``, shipped with the views).

.. include:: integration_figures_1200.rst
   :start-after: .. part ports
   :end-before: .. end ports

.. include:: integration_figures_1200.rst
   :start-after: .. part signoff_ports
   :end-before: .. end signoff_ports

.. include:: integration_figures_1200.rst
   :start-after: .. part clocks
   :end-before: .. end clocks

The workload power is 77.7 mW against release 1.1's 72.8 mW, and the
static drop is 1.70% on VDD and 1.32% on VSS, with each macro's power scaled by
1.2/1.125 for the faster clock. Both rest on the SRAMs' typical-only
models and are estimates. The supply pins and feed points are unchanged,
so the SoC's grid keeps its connections and its share of the 3% limit.

.. include:: integration_figures_1200.rst
   :start-after: .. part power
   :end-before: .. end power

The sequencer counts its deadlines in clk_core cycles, so at 1.2 GHz they
are 6.25% shorter in time: a partner must be complete within 8.36 us of a
symbol's first receive beat (8.92 us at release 1.1), and the estimate,
stale-context and receive-idle limits are 16.72 us (17.84 us). A partner
that completes between 8.36 and 8.92 us is cancelled by release 1.1 and
passes uncancelled through release 1.2. The transmit DFE must deliver
partners within the shorter time to keep them cancelled. The latency
bound still holds.

For test, the grade's chains are laid out again: eight chains of 1,274 to
1,275 flops with two lockup latches (chains 6 and 7, as in release 1.0),
in the order of ``build/grade_1200/scan_chains.tsv``. The pattern set of
release 1.1 does not apply.

Release 1.3
-----------

Release 1.3 is release 1.1 with spare cells, for the 1.125 GHz part's
production base: a later fix to the function can then be made in the
metal layers alone. Its registers, ports and behaviour are release 1.1's,
and INFO.REV reads 1, so software cannot tell it from release 1.1. The
spares were added by ECO on release 1.1's routed database (run r11), so
every released cell keeps its name, place, size and threshold voltage,
and the scan chains and clock tree stay as they are. It drops into the
SoC's layout in place of release 1.1: the outline, pins, pin order,
keep-out, layers and supply straps are release 1.1's, and its LEF is
release 1.1's byte for byte (``make spare-handoff`` writes its views into
``build/views_spare`` and compares the LEF).

Timing, power and test are release 1.1's within the noise of routing.
Setup slack at SS is +18.8 ps against +19.6 ps (the router laid 73 nets
again, the 44 tie nets and neighbours beside them), hold at FF is +9.9 ps
as before, the clock arrivals and every scheduled offset are release
1.1's to 0.1 ps, and the workload power (72.76 mW) and static drop (1.58%
on VDD, 1.22% on VSS) are unchanged, since tied spares only leak. The
skew schedule shipped with the views is regenerated from release 1.3's
database (``signoff/skew_schedule_spare.csv``). Release 1.1's chains and
pattern set apply unchanged: the spare flops are on no chain, and every
input of theirs is tied low.

The spares come in 44 groups of 18 cells, each with its own tie-low cell.
Their place is chosen so that every logic cell of the block lies within
25 um (Manhattan, cell centre to group centre) of a complete group, and
the groups in the register file, status handshake, sequencer and output
stage lie within 5 um of a sink of an ungated, unscheduled clock leaf of
their unit, which a used spare flop is clocked from. :doc:`specification`
(Release 1.3) gives the rules for using a spare. The project's metal-only
ECO stage (``make metal-edit METAL_EDITS=<list>``) takes a list of edits
onto release 1.3's routed database, changes no cell, and reroutes only the
nets whose pins change; its sign-off keeps the base layers. A fix that
changes the function also changes INFO.REV, in the register read logic,
whose nearest groups are g24, g42 and g37.

.. include:: integration_spares.rst

Release 1.4
-----------

Release 1.4 is release 1.3 with CLIP_BINS stopping at 0xFFFF and INFO.REV
reading 2 (0x51C0_0206 with LANES = 6), so software can tell it from
releases 1.1 to 1.3 by INFO. The fix is wired from 17 spare cells of
groups g40, g11 and g24 in the metal layers alone, on release 1.3's routed
database (run r12): every cell, fill included, keeps its name, master,
place and orientation, and the scan chains and the clock tree are release
1.3's. It drops into the SoC's layout in place of release 1.3. The
outline, pins, pin order, keep-out and supply straps are unchanged, and
its LEF is release 1.3's byte for byte (``make sat-handoff`` writes its
views into ``build/views_sat`` and compares the LEF). Release 1.1's chains
and pattern set apply unchanged, since no flop was added or used.

Timing, power and test are release 1.3's within the noise of routing
(run r12). Setup slack in func at SS is +18.0 ps against +18.8 ps, on the
same path (ul_tready into the output stage's spare entry), hold at FF is
+9.9 ps as before, the clock arrivals and every scheduled offset are
release 1.3's to 0.2 ps, and the workload power (72.76 mW) and static drop
(1.58% on VDD, 1.22% on VSS) are unchanged. In shift mode the worst setup
at SS, +3,541 ps, is now a path through the INFO read logic of the fix.

The masks that the SoC orders again are the routing layers and vias that
the fix touched, listed below from the layer compare of run r12 (``make
sat-layers``). M1 and every layer below it are release 1.3's. The skew
schedule shipped with the views is regenerated from release 1.4's database
(``signoff/skew_schedule_sat.csv``).

The fix also leaves fewer spares for the next one. Group g11, just below
the keep-out, gave nine of its logic roles to it, so a later metal fix
near g11 that needs one of those roles must reach to the next group that
still has one. The spare report's coverage is still met, since every
logic cell lies within reach of a group with an unused spare, and the last
table below gives each role's reach beside release 1.3's (``make
sat-report``).

.. include:: integration_sat.rst

Release 2.0
-----------

Release 2.0 is the dense derivative for the SoC's next version: release
1.4's function, with CLIP_BINS stopping at 0xFFFF, laid out anew in a
smaller slot. INFO.REV reads 3 (0x51C0_0306 with LANES = 6), the only
register-level difference from release 1.4, so software tells the two
apart by INFO alone (:doc:`interface`). Registers, ports, clocks, port
budgets and the behaviour in clk_core cycles are release 1.4's. Everything
physical is new: the outline, the pin places, the keep-out's place, the
supply straps and feed points, the clock trees and their mean arrivals,
the scan chains and the spare groups. Its views come from the layout of
run r13 (``make dense-handoff`` writes them into ``build/views_dense``),
and its figure tables are in ``doc/integration_figures_dense.rst``
(``make dense-integration-tables RUN=r13``, from r13's sign-off).

The die is 224.748 x 149.85 um (4,162 sites by 555 rows, 33,678 um2),
with the core inset by 1.08 um as before. The block routes signals on M2
to M7 and carries its mesh on M8 and M9, and the LEF obstructs M1 to M9
over the outline except in the keep-out below M5, as in release 1.x.

.. list-table:: Keep-out of release 2.0
   :header-rows: 1

   * - Box (x, y), the monitor's rectangle
     - As placed, snapped outwards to sites and rows
     - Blocked inside the box
   * - 130.4 to 193.0, 89.9 to 131.8
     - 130.356 to 193.050, 89.640 to 132.030
     - cells, macros and every wire and grid shape on M1 to M4

Every pin keeps its layer, size, edge and order along the edge from
release 1.x, and each group moved along its edge as a whole, so the SoC's
wiring to a group keeps its order and changes only its offset:

.. list-table:: Pin groups of release 2.0, first to last pin centre along the edge
   :header-rows: 1

   * - Group
     - Edge, layer
     - Ports
     - Release 2.0
     - Release 1.x
   * - Transmit DFE (``tx_ref_*``, ``tx_lkg_*``)
     - west, M4
     - 142
     - 110.12 to 123.66
     - 113.96 to 127.50
   * - Uplink (``ul_*``)
     - east, M4
     - 72
     - 30.01 to 59.87
     - 36.59 to 66.44
   * - Receive (``rx_*``)
     - south, M5
     - 39
     - 101.68 to 105.32
     - 129.90 to 133.55
   * - Observation (``obs_*``)
     - south, M5
     - 39
     - 24.97 to 29.10
     - 39.47 to 43.60
   * - APB (``apb_*``, ``irq``)
     - north, M5
     - 82
     - 155.34 to 195.28
     - 180.97 to 220.91
   * - Clocks, resets and test
     - north, M5
     - 25
     - 70.96 to 90.83
     - 82.76 to 102.64

Each pin's place is in ``flow/dense/pins_release1.tsv`` shifted by its
group's offset, and exactly in the hand-off LEF.

.. list-table:: Macros of release 2.0 (x1, y1 to x2, y2)
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
   * - obs/ref buffer 0 and 1
     - 1.080, 1.104 to 17.800, 85.104 and 36.288, 1.104 to 53.008, 85.104
     - MY and R0
   * - observation FIFO
     - 22.842, 7.584 to 31.202, 35.584
     - R0
   * - ring banks 0 and 1
     - 54.108, 1.104 to 87.358, 85.104 and 135.756, 1.104 to 169.006, 85.104
     - MY and R0
   * - ring bank 2
     - 97.092, 64.752 to 130.342, 148.752
     - R0
   * - receive FIFO
     - 107.352, 1.104 to 115.712, 29.104
     - R0
   * - kernel memory, tap memory
     - 206.948, 106.752 to 223.668, 148.752 and 215.308, 68.832 to 223.668, 102.432
     - R0

The supply grid keeps release 1.x's layers and pitches, fitted to the
outline, and the SoC feeds its M9 straps at 15 points a net on its 40 um
connection pitch, centred on the block (``signoff/power_dense.toml``,
listed in the figure tables). Release 1.x has 24.

The trees were built anew, so the mean clock arrivals, from which every
port budget counts, are release 2.0's own. The SoC times the derivative
from its own abstract. Its mean arrivals, as sign-off reads them, beside
release 1.4's:

.. list-table:: Mean clock arrival at the registers, sign-off's figures in ps
   :header-rows: 1

   * - Clock
     - Release 1.4 (r12), SS / FF
     - Release 2.0 (r13), SS / FF
   * - clk_core
     - 261.1 / 172.4
     - 250.1 / 164.6
   * - clk_fe
     - 179.8 / 122.9
     - 177.7 / 120.3
   * - clk_apb
     - 159.2 / 105.0
     - 148.2 / 98.8

The block's own share of each port budget still counts from these means,
so a west-edge input has 400 ps outside the block and 463.9 ps inside it
less the setup uncertainty, as in release 1.x. The scheduled SRAM pins
keep release 1.x's plan of offsets, achieved anew
(``signoff/skew_schedule_dense.csv``, shipped with the views).

.. include:: integration_figures_dense.rst
   :start-after: .. part ports
   :end-before: .. end ports

.. include:: integration_figures_dense.rst
   :start-after: .. part clocks
   :end-before: .. end clocks

The workload power is 72.8 mW, release 1.4's to 0.03 mW, since the
logic, its activity and the SRAMs are the same; the SRAMs take 56.0 mW of
it. The same power in 24% less area, fed at 15 points a net instead of
24, raises the static drop to 2.05% on VDD and 1.47% on VSS (release 1.4:
1.58% and 1.22%), worst at the tap memory on the east edge, against the
3% limit. That leaves the SoC's grid 0.95% on VDD, against 1.42% at
release 1.4. Both figures rest on the SRAMs' typical-only models and are
estimates.

.. include:: integration_figures_dense.rst
   :start-after: .. part power
   :end-before: .. end power

Release 2.0's scan chains are laid out anew: eight chains of 1,274 to
1,275 flops with two lockup latches (chains 6 and 7), in the order of
``build/dense/scan_chains.tsv``, so release 1.x's pattern set does not
apply. The spare groups follow release 1.3's rules on the new die: 39
groups of 18 cells (16 on the lattice, 22 by query and one by unit), with
every logic cell within 25 um of a group and a group within 5 um of a
clock sink in each of the register file, status handshake, sequencer and
output stage. The table of groups is below (``make
dense-integration-tables RUN=r13``).

.. include:: integration_dense_spares.rst

Release 2.1
-----------

Release 2.1 is release 2.0 with its symbol pairing and reset synchronizers
mended (:doc:`interface`, Release 2.1: pairing and reset mend). INFO.REV
reads 4 (0x51C0_0406 with LANES = 6). Registers, ports and port budgets
are release 2.0's, and so are the outline, pin places, keep-out, macro
places, supply straps and feed points, since the layout is made anew by
release 2.0's floorplan scripts and settings. The clock trees, their mean
arrivals, the scan chains and the spare groups are new. Its views come
from the layout of run r14 (``make dense21-handoff`` writes them into
``build/views_dense21``), and its figure tables are in
``doc/integration_figures_dense21.rst`` (``make dense21-integration-tables
RUN=r14``, from r14's sign-off).

For the SoC, three things change besides INFO:

* Each reset takes effect two edges of each domain's clock after its pin
  falls. A port can still transfer a beat at the third edge and refuses
  transfers from the fourth (:doc:`interface`, Release 2.1: pairing and
  reset mend). The reset pins
  keep their minimum lengths and stay asynchronous, and the block's
  timing of them is still one clk_core period from the pin to the first
  synchronizer stage.
* The transmit DFE may lead the receive stream while CTRL.EN is 0 only as
  far as while it is 1, so its tready can fall while the canceller is
  disabled.
* Partner data whose receive symbol is missing or has left is dropped
  as soon as the receive stream has passed it, and counted in ERR_STALE.

.. include:: integration_figures_dense21.rst
   :start-after: .. part ports
   :end-before: .. end ports

.. include:: integration_figures_dense21.rst
   :start-after: .. part clocks
   :end-before: .. end clocks

.. include:: integration_figures_dense21.rst
   :start-after: .. part power
   :end-before: .. end power

Release 2.1's scan chains are laid out anew: eight chains of 1,276 to
1,277 flops with two lockup latches (chains 6 and 7), in the order of
``build/dense21/scan_chains.tsv``. They hold the twelve reset
synchronizer flops, which release 2.0 kept off its chains. The spare
groups follow release 1.3's rules (``make dense21-integration-tables
RUN=r14``).

.. include:: integration_dense21_spares.rst

Release 2.2
-----------

Release 2.2 is release 2.1 with partner data paired by its place in the
stream order (:doc:`interface`, Release 2.2: pairing by stream order).
INFO.REV reads 5 (0x51C0_0506 with LANES = 6). Registers, ports, port
budgets and reset timing are release 2.1's, and so are the outline, pin
places, keep-out, macro places, supply straps and feed points. The clock
trees, their mean arrivals, the scan chains and the spare groups are new.
Its views come from the layout of run r15 (``make dense22-handoff`` writes
them into ``build/views_dense22``), and its figure tables are in
``doc/integration_figures_dense22.rst`` (``make dense22-integration-tables
RUN=r15``, from r15's sign-off).

For the SoC, two things change besides INFO:

* The sources must keep the limit given under Stream rules in
  :doc:`interface`. Within it, partner data of missing receive symbols is
  dropped for every pattern of missing symbols, and a repeated index
  pairs with the later receive symbol. A partner symbol sent out of its
  stream's order is placed 16 indices late, and its stream stays so until
  the receive stream is idle or the core is reset.
* The transmit DFE's tready also falls while its next symbol is more than
  16 indices ahead of the last receive symbol that started.

.. include:: integration_figures_dense22.rst
   :start-after: .. part ports
   :end-before: .. end ports

.. include:: integration_figures_dense22.rst
   :start-after: .. part clocks
   :end-before: .. end clocks

.. include:: integration_figures_dense22.rst
   :start-after: .. part power
   :end-before: .. end power

Release 2.2's scan chains are laid out anew: eight chains of 1,283 to
1,284 flops with two lockup latches (chains 6 and 7), in the order of
``build/dense22/scan_chains.tsv``. The spare groups follow release 1.3's
rules (``make dense22-integration-tables RUN=r15``).

.. include:: integration_dense22_spares.rst

Release 2.3
-----------

Release 2.3 is release 2.2 with every symbol ended at its count of beats
(:doc:`interface`, Release 2.3: symbols end at their count). INFO.REV
reads 6 (0x51C0_0606 with LANES = 6). Registers, ports, port budgets and
reset timing are release 2.2's, and so are the outline, pin places,
keep-out, macro places, supply straps and feed points. The clock trees,
their mean arrivals, the scan chains and the spare groups are new. Its
views come from the layout of run r16 (``make dense23-handoff`` writes
them into ``build/views_dense23``), and its figure tables are in
``doc/integration_figures_dense23.rst`` (``make dense23-integration-tables
RUN=r16``, from r16's sign-off).

For the SoC, one thing changes besides INFO. The sources must keep the
limit given under Stream rules in :doc:`interface`. Release 2.3 widens it
for partner data of skipped receive symbols and narrows it for symbols
sent with twice their count or more and for two pairs of partner symbols
without tlast. Within it, a symbol sent without tlast costs itself and, on
a partner stream, the symbol 16 later when that one comes right after it.

.. include:: integration_figures_dense23.rst
   :start-after: .. part ports
   :end-before: .. end ports

.. include:: integration_figures_dense23.rst
   :start-after: .. part clocks
   :end-before: .. end clocks

.. include:: integration_figures_dense23.rst
   :start-after: .. part power
   :end-before: .. end power

Release 2.3's scan chains are laid out anew: eight chains of 1,294 to
1,295 flops with two lockup latches (chains 6 and 7), in the order of
``build/dense23/scan_chains.tsv``. The spare groups follow release 1.3's
rules (``make dense23-integration-tables RUN=r16``).

.. include:: integration_dense23_spares.rst

Outline and layers
------------------

The block is 257.58 x 171.72 um, with its core inset by 1.08 um on every
side. It routes signals on M2 to M7 and carries its supply mesh on M8 and
M9, which hold no signals. The SoC may therefore route nothing over the
block on M1 to M9, and the hand-off LEF obstructs all of them over the
whole outline, except in the keep-out below. Only Pad lies above M9 in this kit, and the SoC's supply
connections reach the M9 pins from above.

The block keeps a box clear for the chip's process-and-temperature
monitor:

.. list-table:: Keep-out
   :header-rows: 1

   * - Box (x, y)
     - Share of the core
     - Blocked inside the box
     - Used by the block inside the box
   * - 149.20 to 211.84, 89.91 to 131.76
     - 58% to 82.5% of the width, 52.5% to 77% of the height
     - cells, macros and every wire and grid shape on M1 to M4
     - signal wires on M5 to M7, supply straps on M5 to M9

The monitor and any wiring to it inside the box must stay on M1 to M4,
because the block's own M5 to M9 shapes pass over it. Since every instance
has the box, the monitor can sit under whichever instance the SoC places
over it. The hand-off LEF leaves the box open on M1 to M4 and on the
threshold-voltage implant layers, and obstructs it from M5 up. ``make
handoff`` checks that the box is open there and that no wire of the block
lies in it below M5.

Pins
----

Every signal pin sits on the edge that faces its partner, on M4 on the
west and east edges and on M5 on the north and south edges. Spans are
along the edge, from the south-west corner.

.. list-table:: Pin map
   :header-rows: 1

   * - Interface
     - Edge
     - Span (um)
     - Layer
     - Clock
     - Ports
   * - Transmit DFE (``tx_ref_*``, ``tx_lkg_*``)
     - west
     - 113.94 to 153.94, centred at 78% of the edge
     - M4
     - clk_core
     - 142
   * - Uplink L1 (``ul_*``)
     - east
     - 36.52 to 66.52, centred at 30% of the edge
     - M4
     - clk_core
     - 72
   * - Receive stream (``rx_*``)
     - south
     - 129.89 to 135.89, beside the receive FIFO
     - M5
     - clk_fe
     - 39
   * - Observation stream (``obs_*``)
     - south
     - 39.42 to 45.42, beside the observation FIFO
     - M5
     - clk_fe
     - 39
   * - APB3 and ``irq``
     - north
     - 180.91 to 220.91, centred at 78% of the edge
     - M5
     - clk_apb
     - 82
   * - Clocks, resets and test
     - north
     - 82.73 to 102.73, centred at 36% of the edge
     - M5
     -
     - 25

Port timing
-----------

Every port is registered inside the block. A port's budget counts from the
mean clock arrival of all registers of its clock (the Mean column under
Clocks), so the SoC should balance its own tree to reach its launching and
capturing registers at that time. The external delay is the SoC's share of
the path, and the block's share is what is left of the period. The tables
give the block's worst slack against it. They come from the flow's timer
on the final database at SS and FF with the 5% derates (``make
port-timing``), whose extraction is not sign-off's, so they can differ from
sign-off's figures by a few tens of ps.

.. include:: integration_figures.rst
   :start-after: .. part ports
   :end-before: .. end ports

.. include:: integration_figures.rst
   :start-after: .. part signoff_ports
   :end-before: .. end signoff_ports

The scan ports are timed in functional mode against half the period of the
clock of their chain, and the reset pins are bounded to one clk_core period
into their synchronizers. In shift mode every port has 5 ns each way
against scan_clk.

Clocks
------

clk_core, clk_fe, clk_apb and scan_clk enter on the north edge. Each
functional clock passes a root multiplexer, which selects scan_clk in shift
mode, and then its own tree. The three functional clocks are asynchronous
to each other. The table gives each clock's arrival at the registers,
measured from its port. Mean is what the port budgets count from, and
Spread is the skew between the earliest and the latest register.

.. include:: integration_figures.rst
   :start-after: .. part clocks
   :end-before: .. end clocks

The scheduled pins are SRAM clock pins that the tree reaches early on
purpose, to give the SRAMs' inputs hold margin (planned at SS, listed with
their reasons in ``signoff/skew_schedule.csv``, which ships with the
views). They lie inside the block and need nothing from the SoC, but they
make the timing abstract's clock latency differ from pin to pin. The SoC
balances against the register mean, not against these pins.

Power
-----

The block's supply pins are its M9 mesh straps, 1.6 um wide, alternating
VDD and VSS every 2.7 um, so each net repeats at 5.4 um. The SoC connects
to them with via stacks at its connection pitch of 40 um in both
directions, one for each net at each connection point, on the nearest
strap of that net. The block's static IR analysis feeds the grid at exactly
these points (the ``power.sources`` of the sign-off configuration), never
over whole straps.

.. include:: integration_figures.rst
   :start-after: .. part power
   :end-before: .. end power

The limit of 3% per rail covers the whole path from the SoC's supply to the
block's cells, and the two drops add. The SoC's grid, from its supply down
to the block's M9 pins, may therefore drop at most what the last column
leaves, at the block's workload current.

The workload power already holds the SRAMs, and holds them twice over.
Sign-off counts the kit macros' Liberty power, which is almost all clock
pin energy: 1.345 pJ on each edge of every macro clock pin, with no
condition on the enables, so a macro draws it whether it is read, written
or idle (about 3.0 mW for each pin on clk_core, 34.2 mW for the nine in
release 1.4's sign-off of run r12). The specification's per-macro figures
are meant for IR analysis only, and sign-off adds them on top so that the
static drop sees them. The SRAMs' share in the table above is the sum of
the two. The SoC takes the block's figure as it stands and must not add
power for these SRAMs again, neither from the kit's Liberty nor from the
specification's figures.

Test
----

Scan shift runs on scan_clk at 100 MHz with scan_mode = 1 and scan_en = 1
held for the whole shift. With scan_mode = 1 every root multiplexer passes
scan_clk, so the functional clocks are ignored, and every clock gate is
open. Each chain runs from scan_in[n] to scan_out[n]. Chains 0 to 5 hold
clk_core registers only. Chain 6 starts with every clk_fe register and
chain 7 with every clk_apb register, and each then passes a lockup latch
and goes on through clk_core registers, so all eight chains are within a
few flops of the same length. In release 1.1, nine of the new clk_apb
flops join chain 7 among the other clk_apb registers, and the other 23
run inside chains 2, 3 and 4, each run between a lockup latch clocked by
the clk_core flop before it and one clocked by its own last flop.

.. include:: integration_figures.rst
   :start-after: .. part chains
   :end-before: .. end chains

Every scan flop has only an inverting output, so a chain of an odd number
of flops returns the bits inverted. ``build/eco/scan_chains.tsv`` (release
1.0: ``build/flow/scan_chains.tsv``) lists each chain's flops and latches
in shift order for the pattern generator.
In functional mode each scan port is timed against the clock of the flop
at its end of the chain: scan_in[6] on clk_fe, scan_in[7] on clk_apb, and
every other scan port on clk_core.

The twelve flops of the six reset synchronizers are the only registers off
the chains. In scan mode each synchronizer passes its reset pin straight
through. The scan shift simulation holds all three reset pins high, and
the tester should do the same. A reset pin pulled low during shift would
reach the functional registers' synchronous resets at once, but while
scan_en = 1 every chain flop loads its scan input, so we expect the shift
to be unaffected. That case has not been simulated. In functional mode
scan_mode and scan_en must be tied to 0.

Resets
------

Each reset pin is asynchronous and active low, and is synchronized inside
(asserted at once, released two clock edges after the pin rises). The two
sides of every crossing are reset together, because each side's
synchronizer takes the AND of both domains' reset pins. Release 2.1
asserts each reset two clock edges after its pin falls, each side of a
crossing on its own clock, so its ports can still transfer at the third
edge after the pin falls (Release 2.1, above).

.. list-table:: Reset pins
   :header-rows: 1

   * - Pin
     - Minimum low time
     - Reason
   * - rst_core_n
     - 40 ns
     - three periods of clk_apb (10 ns), the slowest clock that it reaches
       through the handshakes, with margin
   * - rst_fe_n
     - 10 ns
     - three periods of clk_fe (2.03 ns), the slowest clock that it
       reaches, with margin
   * - rst_apb_n
     - 40 ns
     - three periods of clk_apb, with margin

The resets need no order. Each may be applied alone or with the others,
and released in any order, with these results:

* No port takes a transfer while the logic behind it is in reset.
  rx_tready and obs_tready stay low until both sides of their FIFO are out
  of reset, tx_ref_tready, tx_lkg_tready and ul_tvalid stay low while
  clk_core is in reset, and apb_pready stays low while clk_apb is in reset.
* rst_apb_n alone returns the registers to their defaults (CTRL.EN = 0).
  The canceller is disabled from the first receive symbol that starts once
  the core has CTRL again, and stays so until software enables it.
  Symbols in flight, and those that start before the core has CTRL, keep
  the configuration from before the reset.
* rst_core_n alone drops every symbol in flight. The receive symbols that
  it cuts arrive afterwards with the wrong count and are dropped. The APB
  registers and the kernel weights are kept, and CTRL is sent to the core
  again once both sides are out of reset. Receive symbols that start
  before the core has it leave unchanged.
* rst_fe_n alone clears both FIFOs. The open receive and observation
  symbols end with the wrong count when the reset reaches clk_core.

When the core has CTRL again after a reset is given under Clocks, resets
and modes in :doc:`specification`.

Estimates
---------

The SRAMs have typical-only models, and sign-off derates their timing by
10% at every corner. These figures rest on them and are estimates:

* every timing path into or out of an SRAM, and the hold and setup margins
  that the scheduled offsets give,
* the clock arrival at the scheduled SRAM pins, which depends on their
  typical-only pin loads,
* the workload power and the static drop, which take the SRAMs' power from
  their Liberty and the specification's per-macro figures.

The port timing does not rest on them, because every port is registered
and no port path reaches an SRAM.

Hand-off views
--------------

``make handoff`` builds the views from a routed database: GDS, LEF, Liberty
for the slow, typical and fast corners, the netlist, SPEF and the SDC of
each mode. Each corner's Liberty is written in a session of its own, from
an SDC without the driving-cell lines, so the fast view never carries the
slow clock-to-output. The skew schedule is copied in beside them.

The same target checks each corner's Liberty against the routed block.
The model is linked alone, as the SoC would link it, and its setup and
hold at every input and its clock-to-output at every output must agree
with the block's own port timing on extracted parasitics within 2 ps,
interface by interface. Both sides come from the same timer and
parasitics, so only table interpolation separates them (at most 0.7 ps in
run r07). The model's setup and hold include the block's 5% derate, but
its clock-to-output does not, so the SoC's own 5% cell derate must apply
to the model. The reset pins are bounded by a maximum delay in the block
and are not compared. The LEF is checked against the DEF for its size,
pins and obstructions, and for the keep-out left open.
