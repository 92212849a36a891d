Run scan1: balanced scan chains with lockup latches
===================================================

Until this run each chain held the flops of one clock. Chains 0 to 5 took
1,618 to 1,625 clk_core flops each, chain 6 the 214 clk_fe flops and chain 7
the 433 clk_apb flops, so every shift took 1,625 cycles. The stitch now
shares the 10,372 scan flops out evenly. Chains 6 and 7 start with the
clk_fe and clk_apb flops and pass through a lockup latch (DLLx1, on the
launching clock net, beside the last flop of that clock) into the clk_core
flops nearest to it. Every chain ends on clk_core, so the functional
constraints now time all scan outputs against clk_core.

Run scan1 is the flow on the present RTL at commit b87e9f3, from synthesis
through detailed placement and on to the repaired clock tree
(``make cts_repair``). It was not routed.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - One clock a chain
     - scan1
   * - Longest chain, shift cycles
     - 1,625
     - 1,297
   * - Shortest chain
     - 214
     - 1,296
   * - Lockup latches
     - 0
     - 2

What was run on scan1, and what it gave:

* ``make check-floorplan`` on the placed DEF: every check passed, with
  ``PASS chain_balance  8 chains of 1296 to 1297 flops, spread 1 (limit 4)``
  and both latches found on the launching side.
* ``make scan-sim``: all eight chains flushed, 1,361 of 1,361 bits each,
  in 2,658 shift cycles.
* ``make equiv`` on the placed netlist: equivalent to the RTL with scan_en
  held at 0.
* ``signoff run --early`` on the placed DEF: SIGNOFF PARTIAL with lock,
  placement, exceptions, constrained and sdc passed (25 of 25 sdc items).
* The sign-off command's structure and crossings checks, run alone from a
  copy of the configuration that points at the placed DEF: both passed,
  with the two latches listed. The crossings check holds every scan input
  off by scan_en = 0 in func and does not search shift.
* After the tree, the latches were timed in shift at SS and at FF, one
  corner a session. The specification's scan section gives the slacks.
  The smallest were 35.9 ps of hold into chain 6's latch at FF, and 4,962 ps
  of hold from a latch into its clk_core flop.

The repaired tree closed both modes::

    cts_repair: setup clk_core func_slow WNS     25.2 ps TNS        0.0 ps, 0 ends failing
    cts_repair: hold  func_fast  WNS      8.0 ps TNS        0.0 ps, 0 ends failing
    cts_repair: setup shift_slow WNS   3453.7 ps TNS        0.0 ps, 0 ends failing

In func at SS the scan outputs that were reported (chains 0, 5, 6 and 7)
kept 72.4 to 134.0 ps of setup against clk_core's half period. Chain 6 ends
near the south edge, beside its latch, and has the longest wire to its pin.

Not checked on scan1: routing, extraction and the whole sign-off, so the
signed-off figures of r06 do not yet apply to this layout. The scan shift
simulation runs without delays, so it cannot tell a latch clocked from the
capturing side. A copy of the netlist wired that way still passed it, and
only the floorplan check and the shift timing above catch that fault.
