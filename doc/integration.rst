Integration notes
=================

These notes are for the owner of the DFE SoC's top level, which carries
eight canceller instances, one per receive stream.

Hand-off views
--------------

``make handoff`` builds the views from a routed database: GDS, LEF, Liberty
for the slow, typical and fast corners, the netlist, SPEF and the SDC of
each mode. Each corner's Liberty is written in a session of its own, from
an SDC without the driving-cell lines, so the fast view never carries the
slow clock-to-output. The skew schedule (``signoff/skew_schedule.csv``)
lists each intentional clock offset inside the block.

Power
-----

The block's VDD and VSS pins are the M9 straps of its mesh, 1.6 um wide,
alternating VDD and VSS every 2.7 um. The SoC connects to them through via
stacks at its connection pitch of 40 um in both directions, one for each
net at each connection point, on the nearest strap of that net.
Static IR analysis of the block feeds it at exactly these points (the
``power.sources`` of the sign-off configuration), never over whole straps.
The block's own drop is held to 3% of the supply, and it adds to the
drop of the SoC's grid above it.

Clocks and resets
-----------------

clk_core, clk_fe, clk_apb and scan_clk enter on the north edge, and each
functional clock passes a root multiplexer that selects scan_clk in shift
mode. The three functional clocks are asynchronous to each other. Each
reset pin is asynchronous, active low, and must stay low for at least its
minimum length (40 ns for rst_core_n and rst_apb_n, 10 ns for rst_fe_n).
The resets may be applied in any order and alone.

Test
----

Eight scan chains run from scan_in[7:0] to scan_out[7:0], shifted by
scan_clk with scan_mode = 1 and scan_en = 1. Both are 0 in functional mode.
A shift loads or unloads every chain in 1,297 scan_clk cycles.

.. list-table:: Chains of run scan1, the placed design of the present RTL
   :header-rows: 1

   * - Chain
     - Flops
     - Clocks, from scan_in
     - Inverts end to end
   * - 0, 2, 4
     - 1,296
     - clk_core
     - no
   * - 1, 3, 5
     - 1,297
     - clk_core
     - yes
   * - 6
     - 1,296
     - clk_fe, then clk_core through a lockup latch
     - no
   * - 7
     - 1,297
     - clk_apb, then clk_core through a lockup latch
     - yes

Every scan flop has only an inverting output, so a chain of an odd number
of flops returns the bits inverted. The lengths and inversions follow the
layout, and ``build/flow/scan_chains.tsv`` lists each chain's flops and
latches in shift order for the pattern generator. In functional mode each
scan port is timed against the clock of the flop at its end of the chain:
scan_in[6] on clk_fe, scan_in[7] on clk_apb, and every other scan port on
clk_core.
