Interface
=========

This document says what is seen at the canceller's ports and registers.
The arithmetic and the symbol handling that produce it are in
:doc:`specification`. It covers releases 1.0 to 1.4 and 2.0 to 2.3, which
have the same ports. Release 1.1 adds the clipped-bin count CLIP_BINS to the
register map and sets INFO.REV to 1. Release 1.2 is release 1.1 with
clk_core at 1.2 GHz. Release 1.3 is release 1.1 with spare cells added to
its layout, and it has release 1.1's function. Release 1.4 is release 1.3
with CLIP_BINS stopping at 0xFFFF and INFO.REV at 2. Release 2.0 has
release 1.4's function with INFO.REV at 3, laid out in a smaller outline,
release 2.1 is release 2.0 with its symbol pairing and reset
synchronizers mended and INFO.REV at 4. Release 2.2 is release 2.1 with
partner data paired by its place in the stream order and INFO.REV at 5,
and release 2.3 is release 2.2 with every symbol ended at its count and
INFO.REV at 6. The last six sections say what releases 1.2, 1.4, 2.0, 2.1,
2.2 and 2.3 change.

Ports
-----

Every port is registered. The AXI4-Stream ports follow the usual rule: a
beat moves in a cycle where tvalid and tready are both high, and a source
holds tvalid and its data until then. Each input stream has a two-entry
skid buffer, so tready comes from a register too.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Ports
     - Budget
   * - Transmit DFE reference
     - west
     - clk_core
     - ``tx_ref_tvalid``, ``tx_ref_tready``, ``tx_ref_tdata[63:0]``,
       ``tx_ref_tlast``, ``tx_ref_tuser[3:0]``
     - 400 ps in and out
   * - Transmit DFE predicted leakage
     - west
     - clk_core
     - ``tx_lkg_tvalid``, ``tx_lkg_tready``, ``tx_lkg_tdata[63:0]``,
       ``tx_lkg_tlast``, ``tx_lkg_tuser[3:0]``
     - 400 ps in and out
   * - Uplink L1
     - east
     - clk_core
     - ``ul_tvalid``, ``ul_tready``, ``ul_tdata[63:0]``, ``ul_tlast``,
       ``ul_tuser[4:0]``
     - 445 ps in and out
   * - Receive stream
     - south
     - clk_fe
     - ``rx_tvalid``, ``rx_tready``, ``rx_tdata[31:0]``, ``rx_tlast``,
       ``rx_tuser[3:0]``
     - 810 ps in and out
   * - Observation stream
     - south
     - clk_fe
     - ``obs_tvalid``, ``obs_tready``, ``obs_tdata[31:0]``, ``obs_tlast``,
       ``obs_tuser[3:0]``
     - 810 ps in and out
   * - APB3
     - north
     - clk_apb
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``, ``irq``
     - 5 ns in and out
   * - Clocks and resets
     - north
     -
     - ``clk_core``, ``clk_fe``, ``clk_apb``, ``scan_clk``, ``rst_core_n``,
       ``rst_fe_n``, ``rst_apb_n``
     - asynchronous resets
   * - Test
     - north
     - scan_clk
     - ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in func half the period of the clock at the port's end of its
       chain, 5 ns in shift

In shift mode every port is held to 5 ns each way against scan_clk.
scan_mode and scan_en are 0 in functional mode.

Data formats
------------

A bin is 16-bit I in the low half and 16-bit Q in the high half, both two's
complement. A 64-bit beat carries two bins, the lower-numbered one in bits
31:0. Bins are sent in increasing order: receive bins 0 to 791 of the
uplink subband, observation bins 0 to 479 of the downlink tones,
reference bins 0 to 479 of the same tones, and leakage bins 0 to 823,
where leakage bin b lies at uplink bin b - 16.

tuser[3:0] of every input beat is the symbol's index modulo 16, the same on
every beat of a symbol. tlast marks a symbol's last beat. On the output,
ul_tuser[4:1] is the index and ul_tuser[0] is 1 for a cancelled symbol and
0 for one sent unchanged; ul_tlast marks beat 395 of each symbol.

Stream rules
------------

The rules below are what a source sees. :doc:`specification` gives the
reasons.

* The four input streams are paired by index. Each stream sends its
  symbols in the receive stream's order, and any symbol may be missing
  from any stream. Symbols leave in the order of their first receive
  beats.
* In release 2.3 a symbol also ends at the last beat of its count (792
  receive, 480 observation, 240 reference or 412 leakage beats), and the
  next beat starts the stream's next symbol, whatever its index. A symbol
  that follows one of its index that ended at its count without tlast, and
  that ends short of its own count, is the rest of an over-long symbol. On
  the receive stream it is dropped and counted in ERR_RX. A partner symbol
  that follows one of its index that ended at its count without tlast is
  taken and dropped, since it may be such a rest (Release 2.3: symbols end
  at their count).
* Releases 2.2 and 2.3 place every symbol in its stream's order by its index
  (Release 2.2: pairing by stream order). That is right while no receive
  symbol follows the one before it by more than 16 indices except across
  a receive idle, no partner symbol reaches the core more than 12 indices
  behind the last receive symbol that started unless its own receive
  symbol is still in the block (in release 2.3, or was skipped by the last
  receive gap and is at most 32 behind), and a partner symbol that follows
  the one before it in its stream by more than 16 indices, or is its
  stream's first after rst_core_n, rst_fe_n or a receive idle, reaches the
  core at most 3 indices ahead of the last receive symbol that started and
  skips no receive symbol with its index that is still in the block.
  Release 2.3 also needs that no symbol is sent with twice its count of
  beats or more, that no partner symbol without tlast is followed at once
  by its stream's symbol 16 later when either of the two is short of its
  count, and that no partner stream skips more than 16 indices while it is
  still behind a receive gap.
* The transmit DFE may lead the receive stream. Its tready falls while its
  next symbol finds no free ring slot (leakage) or no free buffer
  (reference). At the shortest symbol's cadence, a lead of one symbol is
  taken without wait.
* A receive symbol with the wrong count at tlast (or cut by a change of
  index or a reset) is dropped and counted in ERR_RX.
* If the observation, reference or leakage of a receive symbol is not
  complete 10,034 clk_core cycles after its first receive beat reached the
  core, or has the wrong count, the symbol leaves unchanged with
  ul_tuser[0] = 0 and is counted in ERR_PARTNER. Its partner beats that
  come later are taken and dropped.
* If its estimate is not complete 20,068 cycles after that first beat, the
  symbol leaves unchanged and is counted in ERR_PARTNER.
* Transmit and observation data that find no receive symbol within 20,068
  cycles are dropped and counted in ERR_STALE. While the receive stream is
  idle (after a reset of clk_core or clk_fe, or 20,068 cycles in which the
  receive FIFO holds no beat for the core), observation and transmit beats
  are taken and dropped.
* While CTRL.EN is 0, receive symbols leave unchanged with
  ul_tuser[0] = 0, and observation and transmit beats are taken and
  dropped. What happens to the partners of a symbol when EN changes is
  given under Configuration latching in :doc:`specification`.
* ul_tready may be held low for any time. The block then stops, the input
  streams fill its memories, and their tready falls.

Registers
---------

The APB3 slave decodes a 12-bit byte address, word aligned. Every access
completes without wait states, except a kernel write that is accepted,
which completes when the core has written the word (a few clk_apb cycles).
apb_pslverr is raised, and nothing changes, for an address that is not
mapped or not word aligned, a write to a read-only register, a read of the kernel window, a
kernel write beyond word 197, and a kernel commit while STATUS.IDLE is
clear. An address that is not word aligned is treated as unmapped. A read
that gets apb_pslverr returns 0. The registers end at 0x028
in release 1.0 and at 0x02C in every later release, and every word after them, up
to the kernel window at 0x800, is unmapped. While clk_apb is in reset,
apb_pready is low; an access that starts then completes once the reset
has ended.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - bit 0 EN: cancel receive symbols
   * - 0x004
     - STATUS
     - RO
     -
     - bit 0 IDLE, bit 1 CFG_PENDING, bit 2 CORE_RESET
   * - 0x008
     - IRQ_STATUS
     - RW1C
     - 0
     - bit 0 SYMBOL, bit 1 ERROR
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - bits 1:0, as IRQ_STATUS
   * - 0x010
     - SYM_OUT
     - RO
     - 0
     - bits 15:0, symbols sent
   * - 0x014
     - SYM_CANCELLED
     - RO
     - 0
     - bits 15:0, symbols sent with ul_tuser[0] = 1
   * - 0x018
     - ERR_RX
     - RO
     - 0
     - bits 15:0, receive symbols dropped for their count
   * - 0x01C
     - ERR_PARTNER
     - RO
     - 0
     - bits 15:0, symbols sent unchanged for a missing, late or wrong
       partner or a late estimate
   * - 0x020
     - ERR_STALE
     - RO
     - 0
     - bits 15:0, transmit or observation symbols dropped without a receive
       partner
   * - 0x024
     - EST_CYCLES
     - RO
     - 0
     - bits 15:0, cycles of the last estimate, start to last tap written
   * - 0x028
     - INFO
     - RO
     - 0x51C0_RRLL
     - bits 7:0 LANES, bits 15:8 REV (0 in release 1.0, 1 in releases
       1.1 to 1.3, 2 in release 1.4, 3 in release 2.0, 4 in release 2.1,
       5 in release 2.2, 6 in release 2.3),
       bits 31:16 0x51C0
   * - 0x02C
     - CLIP_BINS
     - RO
     - 0
     - bits 15:0, bins sent on ul that clipped; wraps in releases 1.1 to
       1.3 and stops at 0xFFFF in releases 1.4, 2.0 and 2.1 (unmapped in
       release 1.0)
   * - 0x800 + 8w
     - KERNEL_LO
     - WO
     - 0
     - low 32 bits of a kernel word. One register serves every w: a
       KERNEL_HI write of any word commits it with the value that
       KERNEL_LO last took, and KERNEL_LO keeps that value after the
       commit
   * - 0x804 + 8w
     - KERNEL_HI
     - WO
     -
     - high 32 bits of kernel word w; the write commits the word

Bits that no field names read 0, and writes to them are ignored (CTRL bits
31:1, for example).

CTRL is sent to the core through a handshake. STATUS.CFG_PENDING is set
from the write until the core has the new value. The core has it within
6 clk_apb cycles after the write completes. A second write while one
is pending is sent after it, so the core always ends with the last value
written. The core latches CTRL at each receive symbol's first beat.

STATUS.IDLE is set when CTRL.EN is 0, CFG_PENDING and CORE_RESET are
clear, and the core reports that no symbol left in it will read the kernel memory. Software
loads weights by clearing CTRL.EN, waiting for IDLE, writing the 198
words (each as KERNEL_LO, then KERNEL_HI), and setting CTRL.EN. The new
weights apply from the next receive symbol that starts after EN is set.
Kernel memory content is unknown after power-up and is kept by every reset.

STATUS.CORE_RESET is set while clk_core is in reset, and after a reset of
clk_core or clk_apb until the first status snapshot after it. The counters
and EST_CYCLES count since the last core reset and wrap at 16 bits (except
CLIP_BINS in releases 1.4, 2.0 and 2.1, which stops at 0xFFFF). A read returns
a snapshot taken at most 10 clk_apb cycles before the read completes. The APB side keeps its copy of the snapshot through a
reset of clk_core alone, so until the first snapshot after that reset the
counters and EST_CYCLES still read their values from before it, while
STATUS.CORE_RESET is set. A reset of clk_apb clears the copy, and they read
0 until the first snapshot after it brings the core's values. A reset of
clk_fe leaves them alone.

IRQ_STATUS.SYMBOL is set when SYM_OUT changes and IRQ_STATUS.ERROR when
ERR_RX, ERR_PARTNER or ERR_STALE change. Writing 1 to a bit clears it; a
bit that is set and cleared in the same cycle stays set. irq is
IRQ_STATUS AND IRQ_ENABLE, ORed, from a register on clk_apb. The first
snapshot after a reset of clk_core or clk_apb sets the baseline and sets no
bit.

Clipped-bin count
~~~~~~~~~~~~~~~~~

CLIP_BINS (from release 1.1) shows how often the subtraction of the leakage
estimate clips the cleaned output, so that software can lower the scale of
the kernel weights. A bin counts when out[m] = sat16(rx[m] - Y[m]) (see
Convolution and output in :doc:`specification`) clamped its I part, its Q
part or both, and it counts once in each case. Bins count when the uplink
takes the beat that carries them (ul_tvalid and ul_tready high), and they
are in the count from the clk_core cycle after that beat. A clipped bin
that waits behind a low ul_tready is therefore not counted yet. A symbol
sent unchanged (ul_tuser[0] = 0) carries its receive bins, so it never adds
to the count.

CLIP_BINS is cleared by every reset of clk_core, wraps at 16 bits in
releases 1.1 to 1.3 and stops at 0xFFFF in releases 1.4, 2.0 and 2.1, and
reaches the APB side in the status snapshot with the other counters. A read
returns the count that the core held when that snapshot was taken, the
same moment as the other counters of the snapshot. The resets act on it as
on the other counters. After a reset of clk_core alone, for example, it
reads the count from before the reset until the first snapshot after it,
and from then on the count since the reset. A cancelled symbol whose bins
all clip adds 792, so 83 such symbols wrap the count in releases 1.1 to
1.3, and software that reads it less often cannot tell how many times it
wrapped. In releases 1.4, 2.0 and 2.1 the same symbols take the count to
0xFFFF, where it holds until the next reset of clk_core (see Release 1.4:
CLIP_BINS stops at 0xFFFF).

CLIP_BINS raises no interrupt, and the interrupts are the same in every
release.

Telling the releases apart
~~~~~~~~~~~~~~~~~~~~~~~~~~

Software reads INFO before it touches 0x02C. With REV = 0 (release 1.0),
0x02C is unmapped, and a read or a write of it gets apb_pslverr. With
REV = 1 (releases 1.1, 1.2 and 1.3, which have the same function), a read
of 0x02C returns the count, which wraps at 16 bits, and a write gets
apb_pslverr and changes nothing, as for every read-only register. With
REV = 2 (release 1.4), REV = 3 (release 2.0), REV = 4 (release 2.1),
REV = 5 (release 2.2) or REV = 6 (release 2.3), 0x02C is read and written
the same way, and the count stops at 0xFFFF. At LANES = 6, for example,
INFO reads 0x51C0_0006 in release 1.0, 0x51C0_0106 in releases 1.1 to 1.3,
0x51C0_0206 in release 1.4, 0x51C0_0306 in release 2.0, 0x51C0_0406 in
release 2.1, 0x51C0_0506 in release 2.2 and 0x51C0_0606 in release 2.3.
Software cannot tell releases 1.1, 1.2 and 1.3 apart by their registers
(see Release 1.2: the 1.2 GHz speed grade).
Releases 1.4 and 2.0 behave the same at every port and register except
INFO, so REV is the only way to tell them apart. Release 2.1 differs from
release 2.0 in its stream rules and reset timing as well (see Release 2.1:
pairing and reset mend), release 2.2 differs from release 2.1 in how it
pairs partner data (see Release 2.2: pairing by stream order), and release
2.3 differs from release 2.2 in where a symbol ends (see Release 2.3:
symbols end at their count).

Requests that meet
------------------

Where two requests can reach one memory or one register in the same
period, the outcome is fixed as below, or the order is free and both
complete.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Kernel memory
     - KERNEL_HI commit from APB, shaper reads of a cancelled symbol
     - The commit is accepted only while STATUS.IDLE is set, when no
       symbol left in the core will read the memory; otherwise it gets
       PSLVERR and the memory is unchanged.
   * - Ring bank of a slot
     - Receive and leakage words of the same symbol
     - Both are written, a word at a time, in either order. The
       convolution and the output read the slot only after both streams
       are complete, and late beats of a decided symbol are dropped, never
       written.
   * - Observation/reference buffer
     - Observation and reference words of the same symbol
     - Both are written, in either order. The estimator reads the buffer
       only after both are complete.
   * - Tap register file
     - Estimator writes, shaper reads
     - They always address different slots' regions, on separate ports.
   * - CTRL
     - APB write, a receive symbol starting in the core
     - The symbol takes the value that the core holds at its first
       receive beat. A write reaches the core within the bound given under
       Registers (STATUS.CFG_PENDING meanwhile), so a symbol that starts in
       that window takes the old value.
   * - CTRL
     - Two APB writes while the first is still pending
     - The core ends with the last value written; it may or may not see
       the first.
   * - STATUS and counters (CLIP_BINS from release 1.1)
     - APB read, core events (for CLIP_BINS, a beat taken on ul)
     - The read returns the latest complete snapshot, no older than the
       bound given under Registers, and its fields are consistent with each
       other. CLIP_BINS
       holds the bins of a beat from the clk_core cycle after ul takes
       it. In releases 1.4, 2.0 and 2.1 a beat that meets a count near
       0xFFFF adds only the bins that are left, and the count then
       holds. Under full clipping it reaches 0xFFFF about 0.74 ms after a
       core reset, so software that reads it less often than that sees
       0xFFFF, which means at least 65,535 clipped bins since the last
       core reset.
   * - IRQ_STATUS
     - Write-1-to-clear, a new event in the same clk_apb cycle
     - The bit stays set.
   * - Input streams and reset
     - A beat offered in the cycle a reset of its domain asserts
     - The beat may be taken and is then dropped with everything in
       flight.

Release 1.2: the 1.2 GHz speed grade
------------------------------------

Release 1.2 is the canceller for the DFE SoC's faster part, whose
radio-unit PLL runs clk_core at 1.2 GHz (833.3 ps). It is a new layout of
release 1.1's RTL with the same function, so everything above that holds
for release 1.1 holds for release 1.2, except the times in this section.
clk_fe, clk_apb and scan_clk are unchanged, and so is every port's
external delay in the table under Ports.

Release 1.2 takes release 1.1's place in the SoC's layout without a
change there. Its ports, pin places and pin order, outline, keep-out and
routing layers are release 1.1's. Each functional clock's tree is built to
release 1.1's mean arrival at the registers, within 10 ps at SS and at FF,
so the port budgets count from the same time as in release 1.1 (run r08's
means are under Clocks in :doc:`integration`).

The register map is release 1.1's, and INFO.REV reads 1, as in release
1.1. Release 1.2 adds no register, so software cannot tell release 1.1
from release 1.2 by its registers. Software that needs the deadlines below
in time must take the clk_core frequency from the SoC.

The stream rules count their deadlines in clk_core cycles, and release 1.2
keeps the counts, so in time the deadlines are 6.25% shorter.

.. list-table:: Stream deadlines at both clocks
   :header-rows: 1

   * - Deadline
     - Cycles
     - Release 1.1, 1.125 GHz
     - Release 1.2, 1.2 GHz
   * - Partners complete, after the first receive beat reached the core
     - 10,034
     - 8.92 us
     - 8.36 us
   * - Estimate complete, after that beat
     - 20,068
     - 17.84 us
     - 16.72 us
   * - Transmit or observation data dropped without a receive symbol
     - 20,068
     - 17.84 us
     - 16.72 us
   * - Receive stream idle, without a receive beat
     - 20,068
     - 17.84 us
     - 16.72 us

For the SoC's transmit DFE, this means that a partner that is complete
between 8.36 and 8.92 us after the symbol's first receive beat reached the
core is cancelled by release 1.1 and left uncancelled by release 1.2. The
symbol then leaves unchanged with ul_tuser[0] = 0 and is counted in
ERR_PARTNER. The shortest symbol still lasts 8.92 us (10,703 cycles at
1.2 GHz), so the deadlines stay within one and two shortest symbols, and
the latency bound of :doc:`specification` (Cycle budget), 30,166 cycles,
still holds. At 1.2 GHz it is 25.14 us, against 26.81 us in release 1.1.

Release 1.4: CLIP_BINS stops at 0xFFFF
--------------------------------------

Release 1.4 is release 1.3 with the clipped-bin count changed in the metal
layers, so that it stops at 0xFFFF instead of wrapping. Release 1.3 has
release 1.1's function, so everything above that holds for release 1.1
holds for release 1.4, except CLIP_BINS and INFO.REV. Release 1.4 takes
release 1.3's place in the SoC's layout without a change there: its ports,
pin places and pin order, outline, keep-out, routing layers and clock tree
are release 1.3's.

In release 1.4 the core's count is the smaller of 0xFFFF and the number of
clipped bins accepted on ul since the last reset of clk_core. Once it
reaches 0xFFFF it stays there until clk_core is reset. What counts, when a
bin joins the count, the snapshot and the resets are as under Clipped-bin
count, so a read returns the count of the latest snapshot, and after a
reset of clk_apb alone CLIP_BINS reads 0 until the next snapshot.

A beat taken on ul when fewer than two bins are left below 0xFFFF adds only
what is left. With one left and both bins of the beat clipped, bin 0 is
counted and bin 1 is not, and with none left nothing is counted.
A read of 0xFFFF therefore means at least 65,535 clipped bins since the
last core reset, and a core reset starts the count again from 0. With
every bin of every cancelled symbol clipped, the count reaches 0xFFFF in
the 83rd symbol, about 0.74 ms after the reset at the shortest symbol's
cadence.

INFO.REV reads 2, so INFO reads 0x51C0_0206 at LANES = 6. No register is
added or moved, and every other field, counter and interrupt is release
1.1's.

Release 2.0: the dense derivative
---------------------------------

Release 2.0 is the canceller for the next version of the DFE SoC, which
gives it a smaller slot. It has release 1.4's function, so everything
above that holds for release 1.4 holds for release 2.0, except INFO.REV.
INFO.REV reads 3, so INFO reads 0x51C0_03LL, where LL is LANES
(0x51C0_0306 at LANES = 6). No register is added or moved.

The ports, their clocks, edges, pin layers and budgets are those of the
table under Ports, and clk_core still runs at 1.125 GHz, so the deadlines
in time are release 1.1's. The layout is new. The outline is the slot,
224.748 x 149.85 um, with the keep-out over the monitor at x = 130.4 to
193.0 um and y = 89.9 to 131.8 um from its lower-left corner. Each edge
holds release 1.4's pins in the same order and spacing, and each group of
them is moved as a whole along its edge. The groups' places are given in
:doc:`specification` (Pins, under Release 2.0: the dense derivative).

Release 2.1: pairing and reset mend
-----------------------------------

Release 2.1 is release 2.0 with two stream rules and the reset timing
mended, for the SoC's slot of release 2.0. Everything above that holds for
release 2.0 holds for release 2.1, except what this section says. INFO.REV
reads 4, so INFO reads 0x51C0_04LL (0x51C0_0406 at LANES = 6). No register
is added or moved, and the ports, pins, outline and budgets are release
2.0's.

The stream rules change in two places. The reasons are given in
:doc:`specification` (Release 2.1: pairing and reset mend).

* Observation and transmit data for a receive symbol that has already
  started, and that find no context of it because that symbol is missing
  or has left, are taken and dropped from their first beat and counted in
  ERR_STALE, once for each stream's symbol. Data that opened a context
  before the receive stream passed it is dropped, and counted once, when
  the next receive symbol starts, or 20,068 cycles after the context
  opened if that comes first. So the partners of a missing receive symbol
  are dropped about one receive line after it was due, and the symbols
  behind them are paired as usual, while fewer than eight receive symbols
  are missing in a row, no partner stream is eight or more symbols behind
  and no receive index repeats the one before. Outside those cases partner
  data can meet the receive symbol 16 indices later, and the partners of
  a repeated index are dropped. Data that leads the receive stream still
  waits for a context, also while ul_tready is held low.
* While CTRL.EN is 0, the transmit DFE may lead the receive stream exactly
  as far as while it is 1: its tready falls while its next symbol finds no
  free ring slot (leakage) or no free buffer (reference). Its beats and the
  observation beats are still taken and dropped. A receive symbol whose
  partners started while EN was 0 leaves unchanged, and counts in
  ERR_PARTNER if it latched EN = 1.

Each reset now takes effect on the second rising edge of each domain's
clock after its pin falls, where release 2.0 took it at once. The release
is unchanged, two edges after the pin rises. At the ports this means:

* rx_tready and obs_tready fall at the third rising edge of clk_fe after a
  pin that resets their FIFO falls, and tx_ref_tready, tx_lkg_tready and
  ul_tvalid at the third rising edge of clk_core after rst_core_n falls.
  Each is still high where that edge samples it, so that edge can still
  transfer a beat, and each is low from the fourth edge on. An input beat
  taken up to and at the third edge is dropped with everything in flight,
  and an uplink beat passed at it is the last of its symbol to leave.
* apb_pready falls in the same way, at the third rising edge of clk_apb
  after rst_apb_n falls: an access can still complete at that edge, and
  none completes from the fourth edge on while the reset lasts.
* STATUS.CORE_RESET is set from the second clk_apb edge after rst_core_n
  falls. A read returns the value from the edge before the one that ends
  it, so a read that ends at one of the first three clk_apb edges after the
  pin falls may still return it clear.
* The minimum reset lengths are unchanged.

Release 2.2: pairing by stream order
------------------------------------

Release 2.2 is release 2.1 with partner data paired by its place in the
stream order, for the SoC's slot of release 2.0. Everything above that
holds for release 2.1 holds for release 2.2, except what this section
says. INFO.REV reads 5, so INFO reads 0x51C0_05LL (0x51C0_0506 at
LANES = 6). No register is added or moved, and the ports, pins, outline,
budgets and reset timing are release 2.1's.

The block places each symbol in its stream's order, within the limit
given under Stream rules, and pairs and drops partner data by that place.
The reasons are given in :doc:`specification` (Release 2.2: pairing by
stream order). Within the limit:

* Release 2.1's rule for partner data without a receive symbol holds for
  every pattern of missing symbols. Observation and transmit data whose
  receive symbol has started, and is missing or has left, is taken and
  dropped from its first beat and counted in ERR_STALE, once for each
  stream's symbol. Data that opened a context before the receive stream
  passed it is dropped, and counted once, when a later receive symbol
  starts, or 20,068 cycles after the context opened if that comes first.
  The symbols behind are paired as usual.
* A partner symbol with the index of an earlier one of its stream
  belongs to a later receive symbol and pairs with it.
* The transmit DFE's tready also falls while its next symbol is more than
  16 indices ahead of the last receive symbol that started, until the
  receive stream comes within 16.

A partner symbol sent after a later one of its stream breaks the order
rule. Release 2.2 places it 16 indices later than its own, and the later
symbols of that stream stay 16 too late. They are dropped, go stale or
meet the receive symbol 16 indices after their own, until the receive
stream is idle or the core is reset.

Release 2.2 still frames a symbol sent without tlast together with the
next symbol of its stream when that one has the same index, which it
meets when the fifteen symbols between are missing. The limit does not
exclude this input. The two are dropped or left unchanged as one symbol
of the wrong count, and that stream's later symbols are placed 16 too
low, so they meet other symbols' partners until the receive stream is
idle or the core is reset. Release 2.3 mends this.

Release 2.3: symbols end at their count
---------------------------------------

Release 2.3 is release 2.2 with every symbol ended at its count of beats,
for the SoC's slot of release 2.0. Everything above that holds for release
2.2 holds for release 2.3, except what this section says. INFO.REV reads
6, so INFO reads 0x51C0_06LL (0x51C0_0606 at LANES = 6). No register is
added or moved, and the ports, pins, outline, budgets and reset timing are
release 2.2's.

A symbol ends at its tlast or at the last beat of its count, as given
under Stream rules, and the reasons are in :doc:`specification` (Release
2.3: symbols end at their count). Within the limit given there:

* A receive symbol sent without tlast is dropped, and the next receive
  symbol pairs as usual, also when it has the same index. With receive
  n+2 sent without tlast and receive n+18 next, n+2 is dropped and n+18 is
  cancelled with its own partners.
* A partner symbol sent without tlast leaves its receive symbol unchanged.
  A partner symbol that comes right after it with the same index is
  dropped, so its receive symbol leaves unchanged with ERR_PARTNER too,
  and every later symbol of the stream pairs as usual. With the leakage of
  n+2 sent without tlast and the leakage of n+18 next, receive n+2 and
  n+18 leave unchanged.
* A receive symbol sent with too many beats counts twice in ERR_RX.
  Partner data that reached the core for the next receive symbols before
  its extra beats ended is dropped and counted in ERR_STALE, and those
  symbols leave unchanged. A partner symbol sent with too many beats
  leaves only its own receive symbol unchanged.
* Partner data of receive symbols skipped by a receive gap is dropped and
  counted in ERR_STALE also when it reaches the core up to 32 indices
  behind the receive symbol after the gap.

Out-of-order partner data is placed as in release 2.2.
