Self-interference canceller: specification
==========================================

The canceller sits in the receive path of a full-duplex radio unit, one
instance per receive stream. For every OFDM symbol it estimates how the
transmitter's phase noise has spread the transmit leakage over neighbouring
subcarriers, rebuilds that leakage in the 792-bin uplink subband and
subtracts it from the received bins. The block is flat (level ``sic``, top
module ``sic_top``), built in ASAP7, and runs its datapath on clk_core at
1.125 GHz.

The ports, the register map and what software and the neighbouring blocks
see are in :doc:`interface`. This document gives the arithmetic, the
symbol handling, the clocks and resets, and the sizes and margins that the
implementation is held to. The reference model (``model/sic_model.py``)
follows this document bit for bit, and the RTL follows the model. Release
1.1 adds a clipped-bin counter, built as an ECO on release 1.0's layout.
Release 1.2 is release 1.1's RTL laid out again for clk_core at 1.2 GHz.
Release 1.3 adds spare cells to release 1.1's layout, and release 1.4
wires some of them in metal so that the clipped-bin count stops at 0xFFFF.
Release 2.0 lays release 1.4's function out anew in a smaller outline for
the next version of the DFE SoC. The last five sections say what each of
them changes.

Symbol pipeline
---------------

A symbol is handled in three steps.

1. Its four spectra arrive and are stored: the receive bins (792, from the
   converter-side DFE on clk_fe), the observation bins (480 downlink tones,
   also on clk_fe), the transmit reference (480 bins) and the predicted
   leakage (824 bins, the 792 uplink bins plus 16 on each side), both from
   the transmit DFE on clk_core.
2. Once the observation and the reference are complete, the estimator
   correlates them over 33 lags and writes 33 normalized taps.
3. Once the taps are written, the convolution array applies them, shaped
   by the kernel weights of each bin's group, to the stored leakage, and the
   output stage subtracts the result from the stored receive bins and sends
   the cleaned bins to the uplink L1.

Steps of consecutive symbols overlap: while symbol n is convolved, symbol
n+1 is estimated and symbol n+2 arrives. The three ring slots and the two
observation/reference buffers below are what allow that overlap.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Work per symbol
     - Clock
   * - Receive and observation ingress
     - ``fe_ingress`` (two)
     - 792 and 480 bins through a 64-entry two-clock FIFO each
     - clk_fe to clk_core
   * - Transmit ingress
     - ``tx_ingress``
     - 240 reference beats and 412 leakage beats, two bins a beat
     - clk_core
   * - Sequencer
     - ``sequencer``
     - framing and pairing of the four streams, slot and buffer ownership,
       deadlines, start of each unit, error counts
     - clk_core
   * - Ring controller
     - ``ring_ctrl``
     - packs bins into 8-bin words, three slots in three banks, reads for
       the window and for the output
     - clk_core
   * - Observation and reference buffers
     - ``obsref_buf``
     - packs 4-bin words, two buffers, reference energy
     - clk_core
   * - Estimator
     - ``estimator``
     - two complex MAC lanes, 7,920 MAC cycles, reciprocal of the energy,
       33 normalized taps
     - clk_core
   * - Tap shaper
     - ``tap_shaper``
     - shaped tap = tap x group weight, registered beside each lane
     - clk_core
   * - Convolution array
     - ``conv_array``, ``conv_lane``
     - LANES complex MAC lanes over a (32 + LANES)-bin window
     - clk_core
   * - Output stage
     - ``canceller_out``
     - cleaned = saturate(receive - leakage estimate), 396 beats, and in
       release 1.1 the clip flags and the clipped-bin count
     - clk_core
   * - Registers
     - ``apb_regs``
     - APB3 slave, configuration, status, kernel load, interrupt
     - clk_apb

Arithmetic
----------

All bins are complex with 16-bit two's-complement I and Q. ``>>`` is an
arithmetic shift (rounding toward minus infinity), so ``(x + 2^(n-1)) >> n``
rounds half up. ``satN(x)`` clamps x to the N-bit two's-complement range.
Real and imaginary parts are computed separately with the same rule.

Reference energy
~~~~~~~~~~~~~~~~

E is the sum over the 480 reference bins of I^2 + Q^2, accumulated exactly
as the reference arrives. It is a 40-bit unsigned number (the largest sum,
480 x 2^31, fits).

Correlation
~~~~~~~~~~~

For each lag k from -16 to 16::

    C[k] = sum over i of obs[i] * conj(ref[i - k])

over the tones i with 0 <= i <= 479 and 0 <= i - k <= 479. With
``o = obs[i]`` and ``r = ref[i - k]`` each term is
``(oI rI + oQ rQ) + j (oQ rI - oI rQ)``. The sums are exact in 41-bit
two's complement and never overflow.

Reciprocal and normalized taps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

If E is 0, every tap J[k] is 0. Otherwise, with s the number of leading
zeros of E in 40 bits (0 to 39), the energy is normalized and inverted::

    N = E << s                      (bit 39 set)
    R = floor((2^63 - 1) / N)       (24 bits, 2^23 <= R <= 2^24 - 1)
    J[k] = sat16((C[k] * R + 2^(48 - s)) >> (49 - s))

J is in Q1.14, so 16384 stands for 1.0, and its range is [-2, 2). The
product C[k] * R is exact in 65 bits. R is computed once per symbol and may
take up to 48 cycles, sequentially.

Kernel weights and shaped taps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 792 output bins fall into 22 kernel groups of 36 bins, group
g = floor(m / 36) for bin m. Each group has 33 real weights w_g[k], signed
16-bit in Q1.14. The shaped tap is::

    S_g[k] = sat12((J[k] * w_g[k] + 2^17) >> 18)

in Q1.10 (1024 stands for 1.0).

Convolution and output
~~~~~~~~~~~~~~~~~~~~~~

For each output bin m from 0 to 791, with t = k + 16 running from 0 to 32
in that order::

    p_t     = S_g[t - 16] * L[m + 32 - t]          (exact, 29 bits)
    acc_0   = 0
    acc_t+1 = sat30(acc_t + p_t)
    Y[m]    = sat16((acc_33 + 2^9) >> 10)
    out[m]  = sat16(rx[m] - Y[m])

L is the 824-bin leakage spectrum, so bin m uses L[m] to L[m + 32]. The
accumulator saturates on every step, in the order of t, so the order is
part of the result. An uncancelled symbol (see below) leaves with
out[m] = rx[m].

Streams and framing
-------------------

Each input stream carries one symbol as a run of beats ended by tlast, and
tuser[3:0] carries the symbol's index modulo 16 on every beat.

.. list-table:: Symbol sizes
   :header-rows: 1

   * - Stream
     - Bins
     - Beats
     - Bins a beat
   * - rx (receive)
     - 792
     - 792
     - 1
   * - obs (observation)
     - 480
     - 480
     - 1
   * - tx_ref (reference)
     - 480
     - 240
     - 2
   * - tx_lkg (predicted leakage)
     - 824
     - 412
     - 2
   * - ul (cleaned output)
     - 792
     - 396
     - 2

A stream's symbol starts at its first beat after a tlast, after a reset,
or at a beat whose index differs from that of the open symbol. It ends at
its tlast, at such a change of index, or when its stream is reset (for rx
and obs, when the reset of the two-clock FIFO reaches clk_core). It is
complete when it ends by tlast on exactly its count of beats. Otherwise it
has the wrong count: beats past the count are taken and dropped until the
symbol ends, and a beat with a new index starts the next symbol from a
count of zero. A partial symbol is never joined to the next one. Release
2.3 ends a symbol at its count as well (Release 2.3: symbols end at their
count).

Pairing
-------

The sequencer pairs the four streams by index, never by order of arrival.
A symbol's state is held in a context, and there are three contexts, one
for each ring slot.

* A beat that starts a symbol on stream S with index x joins the oldest
  live context with index x in which S has not started. If there is none,
  it opens a new context. A new context needs a free ring slot and a free
  observation/reference buffer. Until both are free, the stream waits: its
  beats stay in its FIFO or skid buffer and tready falls at the port.
* The order in which contexts leave is the order of their first receive
  beats.
* A context holds its ring slot until its last output beat is accepted, or
  until it is discarded. It holds its buffer until its estimate completes,
  or until it is decided uncancelled or discarded.

The transmit DFE may therefore lead the receive stream by as much as the
free slot and buffer allow, and this is the lead limit: symbol n+1's
reference is taken once the estimate that last used its buffer is done,
and its leakage once the ring has a free slot. At the shortest symbol's
cadence with aligned streams, a lead of one symbol is taken without wait
(see Cycle budget). Release 2.1 holds the lead limit while the canceller
is disabled too, and drops partner data whose receive symbol has already
started at once (Release 2.1: pairing and reset mend). Release 2.2 places
every start in its stream's order and pairs by that place rather than by
the index alone (Release 2.2: pairing by stream order).

Receive time and deadlines
~~~~~~~~~~~~~~~~~~~~~~~~~~

A context's receive time T0 is the clk_core cycle in which its first
receive beat leaves the receive FIFO.

* Partner deadline: the observation, the reference and the leakage must be
  complete by T0 + 10,034. A partner that is missing, incomplete, or
  complete with the wrong count by then makes the symbol uncancelled.
* Estimate deadline: the estimate must be complete by T0 + 20,068.
  Otherwise the symbol is uncancelled and the estimate's result is not used.
  An estimate that has started runs to its end, also when its symbol is
  decided uncancelled meanwhile, since the next estimate waits for it.
* Stale context: a context that has held transmit or observation data for
  20,068 cycles without a receive beat is discarded.

Partner beats that arrive for a context that has been decided uncancelled
are taken and dropped. The deadlines keep every cleaned symbol within the
latency bound, and keep a missing stream from holding the ring.

Receive idle
~~~~~~~~~~~~

The receive stream is idle after a reset of clk_core or of clk_fe, and
after 20,068 clk_core cycles in which no receive beat waits at the receive
FIFO's output or leaves it. A receive symbol that waits for a slot
therefore keeps the stream from going idle, but it does not end an idle
that has begun. Only the first receive beat that leaves the receive FIFO
ends it, so after a reset of clk_fe a receive stream that is held back by
full slots stays idle, and the leading partners of its next symbol are
dropped. While the receive stream is idle, observation and transmit beats
are taken and dropped, and every context without receive data is
discarded. This keeps the transmit DFE running in step with time during a
receive outage, so that its symbols are never paired with a receive
symbol 16 indices later. After an outage, the first symbol whose transmit
spectra led the receive stream leaves uncancelled. Beats dropped while the
receive stream is idle open no context and are not counted, and up to
release 2.0 neither are those dropped while the canceller is disabled
(see Release 2.1: pairing and reset mend). ERR_STALE
counts contexts discarded as stale or in receive idle that held data. A
context discarded with its receive symbol of the wrong count counts only in
ERR_RX (see Outcome of a symbol).

Outcome of a symbol
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Condition
     - Output
     - ul_tuser[0]
     - Counted in
   * - Receive complete, enabled, partners complete in time, estimate in
       time
     - cleaned bins
     - 1
     - SYM_OUT, SYM_CANCELLED
   * - Receive complete, disabled at T0
     - receive bins unchanged
     - 0
     - SYM_OUT
   * - Receive complete, a partner missing, late or with the wrong count
     - receive bins unchanged
     - 0
     - SYM_OUT, ERR_PARTNER
   * - Receive complete, estimate late
     - receive bins unchanged
     - 0
     - SYM_OUT, ERR_PARTNER
   * - Receive with the wrong count
     - nothing
     -
     - ERR_RX
   * - Context discarded as stale, or in receive idle
     - nothing
     -
     - ERR_STALE

A symbol leaves only once its receive bins are complete, so a damaged
receive symbol never reaches the uplink L1. The output keeps the order of
the receive symbols. ul_tuser[4:1] carries the symbol's index.

Configuration latching
~~~~~~~~~~~~~~~~~~~~~~

The configuration (CTRL) that the core holds is latched into a context at
its first receive beat and travels with it, so a register write never
splits a symbol. While CTRL.EN is 0 in the core, receive symbols pass
through uncancelled and observation and transmit beats are taken and
dropped. A partner symbol that started while EN was 1 is kept when EN
falls, and one that starts while EN is 0 is dropped, also when its receive
symbol latched EN = 1. That receive symbol then leaves unchanged and
counts in ERR_PARTNER.

Memories
--------

All nine memories are kit macros behind wrappers. The fakeram macros have a
typical-only timing model (218 ps clock-to-output, 50 ps setup and hold),
so every timing figure that rests on them is an estimate, and sign-off
derates them by 10%.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - ``u_ring/u_ring_bank0..2``
     - fakeram7_256x256
     - one ring slot each: leakage in words 0 to 102, receive bins in words
       128 to 226, 8 bins a word, bin j of a word in bits 32j+31:32j
   * - ``u_obsref/u_obsref_buf0..1``
     - fakeram_256x128
     - one buffer each: observation in words 0 to 119, reference in words
       128 to 247, 4 bins a word
   * - ``u_kernel_mem``
     - fakeram_256x64
     - kernel weights, word 9g + floor(t / 4) holds w_g[t - 16] in bits
       16(t mod 4)+15:16(t mod 4); 198 words
   * - ``u_tap_mem``
     - fakeregfile_128x64
     - taps, one region of 33 words per ring slot at word 40s + t; word
       bits 15:0 hold J_I and 31:16 hold J_Q; write port on the estimator,
       read port on the shaper, both on clk_core
   * - ``u_rx_fifo/u_mem``, ``u_obs_fifo/u_mem``
     - fakeregfile_64x64
     - 64 entries of {tuser, tlast, bin}; written on clk_fe, read on
       clk_core

The tap memory is split by ring slot rather than by symbol parity, so an
estimate never writes a region that a convolution still reads: a region
belongs to its slot's context until that context leaves.

Requests that can meet on one memory:

* A ring bank is written by the receive and leakage ingress of its own
  context only, and read by the convolution and output only once both are
  complete. Receive and leakage writes to one bank are arbitrated a word at
  a time, and the order between them is free.
* A buffer is written by the observation and reference ingress of its own
  context, arbitrated the same way, and read by the estimator only once both
  are complete.
* The tap memory's write port and read port always address different
  regions.
* The kernel memory is written from APB only while STATUS.IDLE is set, when
  no context will read it. A kernel write at any other time is answered with
  PSLVERR and dropped.

Cycle budget
------------

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles (clk_core)
   * - Receive symbol at the clk_fe line rate (the receive line, 792
       clk_fe periods, rounded up to whole cycles)
     - 792 x 1,125 / 491.52 = 1,813 at 1.125 GHz; 792 x 1,200 / 491.52 =
       1,934 at 1.2 GHz (release 1.2)
   * - Estimate, start to last tap written (EST_CYCLES)
     - 16 x 480 + 240 = 7,920 MAC cycles, at most 8,000 in all
   * - Convolution and output of a symbol, no back-pressure
     - 792 x 33 / LANES + at most 64 (6,598 at LANES = 4)
   * - Uncancelled symbol's output, no back-pressure
     - 396 + at most 64
   * - Pass-through deadline, first receive bin to last beat, of a symbol
       that leaves uncancelled without waiting for partners: the receive
       line, the output above and the 64-entry FIFO
     - 1,813 + 460 + 64 = 2,337 at 1.125 GHz; 1,934 + 460 + 64 = 2,458 at
       1.2 GHz
   * - Shortest symbol (4,096 + 288 samples at 491.52 MHz)
     - 10,034
   * - Latency bound, first receive bin to last cleaned beat
     - 3 x 10,034 + 64 = 30,166

The estimator runs 16 lag pairs over the 480 tones, both lanes taking the
same obs[i] and adjacent reference bins, and then splits the 33rd lag
(k = 16) by tone halves across the two lanes. It starts as soon as a
context's observation and reference are complete and the estimator is
free. At the shortest symbol's cadence with aligned streams, the receive
symbol is complete 1,813 cycles after T0, the estimate about 9,800 cycles
after T0, and the last cleaned beat about 16,400 cycles after T0, well
inside 30,166. The estimate of one symbol and the convolution of the one
before overlap, so with input offered back to back a symbol leaves every
8,000 cycles at most (the estimator's budget) at LANES = 4, and every 8,776
at most at LANES = 3.

LANES is 3, 4 or 6, which divide the 36-bin group, so a window step never
straddles two groups and one broadcast tap serves every lane. Elaboration
fails for any other value. Three lanes still fit the shortest symbol with
13% to spare.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Mode
   * - clk_core
     - radio-unit PLL
     - 888.889 ps
     - 25 / 8 ps
     - func
   * - clk_fe
     - converter-side DFE
     - 2,034.505 ps
     - 60 / 8 ps
     - func
   * - clk_apb
     - control fabric
     - 10 ns
     - 300 / 8 ps
     - func
   * - scan_clk
     - tester
     - 10 ns
     - 300 / 8 ps
     - shift

The three functional clocks are asynchronous to each other. In shift mode,
scan_mode = 1 switches every domain's root mux to scan_clk, scan_en = 1,
and each reset synchronizer passes its reset pin straight through.

Each domain has an active-low asynchronous reset pin, synchronized inside
(asserted at once, released two clock edges after the pin rises; release
2.1 asserts it two clock edges after the pin falls, see Release 2.1:
pairing and reset mend).
Functional registers use synchronous reset, because the kit's scan flops
have no reset pin. The two sides of every crossing (both FIFOs, every
handshake) are reset together: each side's synchronizer takes the AND of
both domains' reset pins.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - What it clears
     - What stays
     - Minimum length
   * - rst_core_n
     - every context and symbol in flight, both FIFOs (both sides), the
       transmit skid buffers, the output stage, the core side of every
       handshake and the APB side of every handshake, the core's copy of
       the configuration, the counters
     - APB registers (CTRL, IRQ_ENABLE, IRQ_STATUS), kernel weights
     - 40 ns
   * - rst_fe_n
     - both FIFOs (both sides); the open receive and observation symbols
       end with the wrong count when the reset reaches clk_core
     - everything else
     - 10 ns
   * - rst_apb_n
     - APB registers to their defaults (CTRL.EN = 0), the APB side and the
       core side of every handshake
     - symbols in flight, which finish with the configuration they latched
     - 40 ns

The minimum length covers three periods of the slowest clock that the
reset reaches (clk_apb, 10 ns, for rst_core_n and rst_apb_n; clk_fe for
rst_fe_n) with margin, so every synchronizer and handshake that it clears
sees it.

After a reset, no port takes a transfer while the logic behind it is in
reset: rx_tready and obs_tready stay low until both sides of their FIFO are
out of reset, tx_ref_tready, tx_lkg_tready and ul_tvalid stay low while
clk_core is in reset, and apb_pready stays low while clk_apb is in reset.
Once both sides of the configuration handshake are out of reset, the APB
side sends CTRL again, and the core has it within 10 clk_apb cycles after
the reset pin rises (the later pin where both resets overlap), with
STATUS.CFG_PENDING set until then. A receive symbol that starts before
then takes the value that the core holds: EN = 0 after a core reset, and
the value from before the reset after an APB reset alone. A core reset
alone drops every symbol in flight, and the receive symbols cut by it
arrive afterwards with the wrong count and are dropped.

The status that the APB side reads (STATUS.IDLE, the counters and
EST_CYCLES, and CLIP_BINS in release 1.1) is a snapshot that the core
sends continuously through a handshake. The first snapshot after a reset of either side sets the
baseline and raises no interrupt.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - FIFO write pointer, clk_fe to clk_core, and read pointer back
     - Gray code, two-flop synchronizer, compared only after
       synchronization
   * - FIFO read data
     - qualified by the synchronized write pointer
   * - Configuration, clk_apb to clk_core
     - ``cdc_handshake``: toggle request synchronized, data held stable
   * - Kernel-weight writes, clk_apb to clk_core
     - ``cdc_handshake`` with a 64-bit held word and its address
   * - Status and counters, clk_core to clk_apb
     - ``cdc_handshake``, snapshot held stable (99 bits in release 1.0,
       115 in release 1.1)
   * - Resets
     - ``reset_sync`` in each domain, fed by both domains' pins at each
       crossing

Every crossing is bounded by set_max_delay of one clk_core period
(888.889 ps) with its hold check false. No clock group or blanket false path
hides a crossing.

Two-clock FIFOs
~~~~~~~~~~~~~~~

Each ingress FIFO (``fe_ingress``) keeps a binary and a Gray copy of its
write pointer on clk_fe and of its read pointer on clk_core, both 7 bits
wide for 64 entries. The Gray copy is registered from the binary counter's
next value, and only the Gray copy crosses, through ``sync_2ff``. Empty is
decided on clk_core from the local read pointer and the synchronized write
pointer, and full on clk_fe from the local write pointer and the
synchronized read pointer. The register file is addressed by the low six
bits of the binary pointers.

Two reference documents informed this design: the article "Async FIFO
Design: Gray Codes, Full/Empty Flags, and Gotchas" and the newsgroup thread
"async fifo design". We checked each of their points against the RTL, and
follow most of them but not all.

.. list-table:: Reference points and the design
   :header-rows: 1
   :widths: 34 26 40

   * - Point
     - Source
     - In the design
   * - Only the pointers cross, and the data is read only once the
       synchronized pointer shows it.
     - article, "Why an async FIFO at all"
     - Followed. A read is issued only when the synchronized write pointer
       shows a word, so the read data is qualified by it.
   * - A pointer that crosses must change one bit at a time, so it is Gray
       coded, and Gray coding helps only a counter that steps by one.
     - article, "The gray-code trick"; thread, reply by Peter Alfke
     - Followed. Both pointers step by one.
   * - Empty is decided in the read domain and full in the write domain,
       with the write pointer one revolution ahead.
     - article, "The gray-code trick"
     - Followed. The pointers carry one bit more than the address, and in
       Gray code the revolution shows as the two top bits inverted.
   * - The Gray code is formed from the binary counter's next value and
       registered, so the two copies never disagree and the crossing
       pointer comes straight from a flop.
     - thread, reply by Peter Alfke
     - Followed.
   * - The Gray pointer passes two register stages before it is used.
     - thread, reply by C. G.; article, "If you're asked to code it"
     - Followed (``sync_2ff``, 7 bits).
   * - Both edges of a flag must be synchronous to the clock of the logic
       that uses it.
     - thread, replies by Peter Alfke and Hal Murray
     - Followed. Full and empty are formed only from registers of the
       using clock.
   * - Almost-full and almost-empty are made locally from the synchronized
       pointers.
     - article, "The gotchas", item 2
     - There are no such flags. tready is formed on clk_fe from full and
       the skid buffer.
   * - The depth must be at least twice the synchronizer latency.
     - article, "The gotchas", item 3
     - Followed. 64 entries are far more than the pointers' round trip.
   * - Full when the write pointer plus one meets the read pointer, leaving
       one entry unused.
     - thread, opening post
     - Not followed. The extra pointer bit lets all 64 entries be used.
   * - The flags are compared on binary pointers converted back from the
       synchronized Gray code.
     - article, "If you're asked to code it"; thread, reply by C. G.
     - Not followed. Both operands of each compare are registers of the
       comparing clock, and two Gray codes are equal exactly when their
       counts are, so the compare is made on the Gray codes and no
       Gray-to-binary converter is needed.
   * - A multi-bit bus should never cross with a handshake.
     - article, "The gotchas", item 1
     - Not followed. The configuration, the kernel words and the status
       cross through ``cdc_handshake``, which holds the word stable from
       the request until the acknowledge and loads it only after the
       synchronized request has changed.
   * - FIFO depth from the burst length, the clock ratio and the
       synchronizer latency.
     - article, "The depth math nobody remembers"
     - Not used. The reader takes a word every clk_core cycle and is faster
       than the writer, and back-pressure stops the writer at the port, so
       the depth only has to cover the pointers' round trip.

Scan
----

Every flop outside the reset synchronizers becomes a scan flop of the same
strength and Vt (the kit's SDFH cells) once the floorplan is made. Eight chains run from
scan_in[7:0] to scan_out[7:0], shifted by scan_clk with scan_mode = 1 and
scan_en = 1. They are stitched by location after the first global
placement. Within its area each chain runs as a snake, down the west half
in rows of 5.4 um and back up the east half, so that both of its ends lie
toward the north edge with the test pins. scan_en has a buffer tree of its
own, at most 24 loads a buffer, built from its sinks at the same step.

The chains share the scan flops evenly, so a full shift takes as many
scan_clk cycles as the longest chain holds flops. Only clk_core has enough
flops to fill chains of its own. clk_fe has 214 and clk_apb 433, and chains
of those alone would leave the clk_core chains at 1,581 flops each. Chain 6
therefore starts with every clk_fe flop and chain 7 with every clk_apb
flop. Each passes through a lockup latch and goes on into the clk_core
flops nearest to where its first part ends. Chains 0 to 5 share the rest of
clk_core in strips from west to east. A synchronizer's first stage may feed
only its second stage, so it never ends a chain or a chain's first part.

.. list-table:: Chains of run r07
   :header-rows: 1

   * - Chain
     - From scan_in
     - Lockup latch
     - Then, to scan_out
     - Flops
   * - 0 to 5
     - clk_core
     -
     -
     - 1,266 each
   * - 6
     - 214 clk_fe flops
     - ``scan_lockup_6``, on clk_fe
     - 1,052 clk_core flops
     - 1,266
   * - 7
     - 433 clk_apb flops
     - ``scan_lockup_7``, on clk_apb
     - 833 clk_core flops
     - 1,266

Run r07 holds 10,128 scan flops, so a shift takes 1,266 cycles. One chain
per clock would have taken 1,581 (and took 1,625 before the framers lost
their second queue entry). The chains may differ by at most 4 flops: one
for the rounding of the total over eight chains, and the rest because a
synchronizer's two stages stay together where a chain is cut.

These are release 1.0's chains. Release 1.1 adds its new flops to them, and
in release 1.1 some clk_apb flops also sit inside clk_core chains, each run
of them between two lockup latches (see Scan of the new flops).

A chain changes clock only through a lockup latch. The latch is the kit's
DLLx1, which is transparent while its clock is low. It is clocked from the
same net as the flop before it (the launching side) and placed beside that
flop. In shift all three trees carry scan_clk, but with different insertion
delays. Without the latch, a capturing clk_core flop whose clock arrives
later than the launching flop's clock-to-output would take the new bit in
the same edge, and the chain would lose a bit. The latch is closed while
scan_clk is high, so the bit launched at a rising edge leaves it only at
the following falling edge, half a period (5 ns) later. The capturing flop
takes it at the next rising edge. Hold into the capturing flop thus has
half a period of margin, setup keeps half a period, and the latch adds no
shift cycle.

On the clock tree of run scan1, clk_core reached the capturing flops in
shift 14.5 ps (chain 6) and 25.4 ps (chain 7) after the launching side at
SS, and 6.1 and 20.6 ps after it at FF. Through the latches the slacks
against scan_clk were:

.. list-table:: Lockup latch slack in shift, run scan1 after the tree
   :header-rows: 1

   * - Path
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - Chain 6, clk_fe flop to latch
     - 4,602.6 ps
     - 83.9 ps
     - 4,644.6 ps
     - 35.9 ps
   * - Chain 6, latch to clk_core flop
     - 4,580.9 ps
     - 4,996.5 ps
     - 4,643.1 ps
     - 4,978.8 ps
   * - Chain 7, clk_apb flop to latch
     - 4,587.8 ps
     - 96.1 ps
     - 4,636.1 ps
     - 42.4 ps
   * - Chain 7, latch to clk_core flop
     - 4,594.4 ps
     - 4,984.1 ps
     - 4,660.6 ps
     - 4,962.0 ps

In functional mode scan_en = 0, so no flop loads its SI and nothing that a
latch holds reaches the design. The latch's own timing paths run to a
clk_core SI pin and are bounded like every other crossing, by one clk_core
period.

Timing plan
-----------

At the slow corner (SS, 0.63 V, 100 C) every register-to-register path in
clk_core has 888.889 ps, less 25 ps of setup uncertainty and the 5% late
derate on cells and nets, which leaves about 820 ps of logic and wire. The
fakeram models are typical-only and are derated by 10%, so their 218 ps
clock-to-output counts as 240 ps. The hard paths are settled in the RTL:

* Ring read: address register, macro, 3:1 bank select, window register.
  The bank select is one gate, so this stage has about 500 ps to spare;
  the loop (address register, macro, window load, stall) takes two cycles.
* Shaped-tap broadcast: the shaper registers each shaped tap once per
  lane, and each copy is placed beside its lane.
* Lane and estimator MACs: each multiplier ends in a register, so the
  one-cycle accumulate loop holds only the adder and the saturation.
* The reciprocal and the normalization run sequentially, once a symbol,
  and are off the critical path.

Port budgets count from the mean clock arrival of all registers of the
port's clock. With the transmit DFE's 400 ps, the input path to the first
register has about 420 ps; with the uplink's 445 ps, the output register's
clock-to-output and wire have about 400 ps. Every port is registered.

The clk_core tree is built on M5 and above with a non-default rule. Its
insertion delay, with the scheduled groups included, is at most 350 ps at
SS, and skew outside the scheduled groups at most 80 ps. Intentional
offsets are at most 120 ps each and within 15 ps of plan after routing.
They are taken early, from higher in the tree, because a late group adds to
the insertion delay and moves the mean arrival against which the port
registers are held (within 30 ps of it at every corner). The first
candidates are the macros' clock pins, up to 100 ps early, which also
gives the 50 ps of hold that fakeram inputs need. Each offset is listed in
the skew schedule with its planned and achieved arrival.

The two FIFO macros' write clocks are not scheduled. They are hung on the
clk_fe tree as near its mean arrival as the tree allows, and count as
clk_fe sinks against the same 80 ps skew limit. In run r07 the observation
FIFO's write clock lands about 30 ps after the clk_fe mean, because the
leaves beside that FIFO arrive at the mean and the pin's own buffer adds
its delay. That costs 30 ps of hold on the FIFO's write inputs at a clock
period of 2 ns, which the hold repair covers.

Floorplan
---------

The die is a 1.5:1 rectangle of 257.58 x 171.72 um, with a core of
255.42 x 169.56 um (43,309 um2). It was sized from the first synthesis at
LANES = 6. At the first placement 8,900 um2 of standard cells (scan flops,
taps and buffers included) and 12,639 um2 of macros fill 53% of the core
outside the keep-out (21,539 um2 of 40,686 um2).

The keep-out over the process-and-temperature monitor covers 58% to 82.5%
of the width and 52.5% to 77% of the height (149.2 to 211.8 um by 89.9 to
131.8 um, 2,623 um2, 5.9% of the die). It holds no cells or macros, and no
routing or power grid below M5.

The fakeram pins all lie on one vertical edge, so each macro faces its
logic across a channel and sits flush with a core edge, where rows under
14 um get no tap.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
   * - obs/ref buffer 0
     - south-west corner, flush south and west
     - MY (pins east)
   * - obs/ref buffer 1
     - south edge, 30 um east of buffer 0, the observation FIFO between
       them
     - R0 (pins west)
   * - ring banks 0 and 1
     - south edge, either side of the ring hub (48.6 um wide)
     - MY and R0 (pins facing the hub)
   * - ring bank 2
     - flush north, in the hub column west of the keep-out
     - R0 (pins west, toward the hub)
   * - receive and observation FIFOs
     - flush south, in the channels of their consumers
     - R0
   * - kernel memory, tap memory
     - flush east, north of the uplink pins, facing the shaper
     - R0

Pins sit on the edges that the interface table gives: transmit DFE west,
uplink east, receive and observation south beside their FIFOs, APB,
clocks, resets and test north. Signals route on M2 to M7, and M1 holds
only the cells' own pins.

The macros and pins follow the data flow, and the placed design shows it
(picture below). The transmit streams enter on the west edge, where their
skid buffers sit. The reference turns south into the logic of the
observation/reference buffers, which runs up the west edge beside and
above buffer 0, and the leakage runs east into the ring hub. Receive and
observation bins enter on the south edge beside their FIFOs. The receive
FIFO stands in the ring hub between ring banks 0 and 1, and the
observation FIFO in the 30 um channel between the two obs/ref buffers. The
estimator, which reads both buffers, lies north of them, between the west
edge and the ring hub, and only about a sixth of its cells sit in the
channel between the buffers. The lanes and the output stage fill the
south-east quarter below the keep-out. The shaper stands east of the
keep-out, between it and the tap and kernel memories on the east edge,
and reaches down to the lanes from there. The uplink pins sit low on the
east edge, level with the output stage, and the registers and handshakes
lie under the APB pins on the north edge.

The transmit pins are centred at 78% of the west edge because buffer 0 is
flush with that edge from the south-west corner up to 85 um, which closes
the lower half of the edge to pins. At 78% the 40 um group (113.9 to
153.9 um) sits in the open upper part, level with ring bank 2 (86.6 to
170.6 um) and the sequencer. The wide leakage stream then runs straight
east into the ring, and the reference has a short way down to the buffers'
logic.

.. figure:: placement_units.png
   :width: 100%
   :alt: placed design with each unit in its own colour, macros outlined, the keep-out hatched

   The placed design of run r06 after detailed placement, each unit in its
   own colour (``make unit-picture RUN=r06``). Units are the top's instance
   prefixes. Synthesis names most logic cells by number only, so each of
   those takes the unit most common among the cells that share a net with
   it, spreading outward from the named registers. Clock, scan and enable
   pins and nets of more than 32 pins take no part in that. The reset
   synchronizers and clock multiplexers share one colour, and so do the
   three handshakes.

Power grid
----------

The grid has M1 and M2 rails under the rows, and M5 and M6 straps at a
pitch of 5.4 um for each net. A macro's supply pins are M4 stripes across
its width, and the 8.4 um wide register files would meet only one pair of
the core's M5 straps, so over each macro M5 straps run every 1.08 um
instead and meet every stripe seven or more times. M7 straps, 0.288 um
wide at 5.4 um, tie every M6 strap to the mesh within 2.7 um. The mesh is
1.6 um straps on M8 and M9 at 5.4 um, which hold no signals, and its M9
straps are the block's supply pins. Rails and straps below M5 stop at the
keep-out.

The macros draw 56 of the block's 73 mW in the workload, so the grid is
sized for them. With one strap pair over each register file and M7 ties
every 21.6 um, the first routed grid dropped 6.44% on VDD at the
observation FIFO on the south edge and 5.65% on VSS at the tap memory on
the east edge (run r03). The present grid drops 1.59% on VDD and 1.28% on
VSS, worst at the tap memory and beside the observation FIFO (run r06),
against the 3% limit. The M7 ties take about 11% of M7's tracks, where
signals used 10% of them.

Release 1.1: clipped-bin counter
--------------------------------

Software on the DFE SoC needs to see when the subtraction clips the
cleaned output, so that it can lower the scale of the kernel weights.
Release 1.1 adds one read-only register for this, CLIP_BINS at 0x02C, and
sets INFO.REV to 1 (0 in release 1.0). What software sees is given in
:doc:`interface` (Clipped-bin count, and Telling the releases apart).
Release 1.0 was signed off in run r07 and handed over, so release 1.1 is
built as an ECO on release 1.0's routed database. Everything above holds for
both releases unless it names one.

Clip flags and the count
~~~~~~~~~~~~~~~~~~~~~~~~

A bin's clip flag is 1 when the subtraction in out[m] = sat16(rx[m] - Y[m])
leaves the 16-bit range in I or in Q, so that sat16 clamps it. An
uncancelled symbol subtracts nothing (Y[m] = 0 in the output stage), so its
flags are always 0. The reference model gives the flag of every cleaned
bin next to the bin.

``canceller_out`` forms both flags of a pair from the 17-bit differences in
the same cycle as the cleaned pair. The flags travel with the pair into the
port register and into the spare entry behind it. When ul takes a beat
(ul_tvalid and ul_tready high), its two flags are loaded into a register of
accepted flags, and in the next clk_core cycle a 16-bit counter adds 0, 1
or 2 and wraps. A reset of clk_core clears the register of accepted flags
and the counter.

We count at acceptance rather than when a pair is formed because a formed
pair can wait. With ul_tready low, up to two pairs sit in the port register
and the spare entry, and a count taken at formation would show bins that
the uplink has not yet received. The extra cycle keeps the 16-bit adder off
the uplink's input path. ul_tready reaches only the register of accepted
flags, beside the port registers that it already drives, so the input
budget of 445 ps is not spent on the adder.

The count reaches clk_apb in the status snapshot, next to the other
counters, so all of them come from the same clk_core cycle. The snapshot
grows from 99 to 115 bits, and ``apb_regs`` decodes 0x02C and the new INFO
value. The new held bits of ``u_status_hs`` fall under the qualified
crossing of its held word, like the bits that were there before.

.. list-table:: Status snapshot fields
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - core idle (for STATUS.IDLE)
   * - 2:1
     - configuration sequence count (for STATUS.IDLE)
   * - 18:3
     - SYM_OUT
   * - 34:19
     - SYM_CANCELLED
   * - 50:35
     - ERR_RX
   * - 66:51
     - ERR_PARTNER
   * - 82:67
     - ERR_STALE
   * - 98:83
     - EST_CYCLES
   * - 114:99
     - CLIP_BINS (release 1.1 only)

The RTL adds 70 flops. The output stage has 22 (the flags in the port
register, in the spare entry and in the register of accepted flags, and
the counter), the status handshake 32 (16 held bits on clk_core and 16
destination bits on clk_apb), and the register file 16 (its copy of the
count on clk_apb). So 38 new flops are on clk_core and 32 on clk_apb, and
none of them is behind a clock gate.

Source of the ECO
~~~~~~~~~~~~~~~~~

The RTL, reference model and testbench in the repository stay as release
1.0 froze them, so make still rebuilds release 1.0's database from them.
The change to all three is one patch in ``eco/``. ``make eco-src`` applies
it without fuzz to a copy under the build folder, and the copy's own case
generator then writes its symbol cases, with the clip flags, a weight set
C of full-scale weights and a case c6 that clips every bin under it. Each
ECO step below is a make target, and each works from the one before it.

.. list-table:: ECO steps
   :header-rows: 1
   :widths: 18 82

   * - Target
     - What it does
   * - ``eco-synth``
     - Synthesizes the patched copy with release 1.0's script,
       constraints and settings. This netlist is never placed. It is the
       source of the delta and the reference for equivalence.
   * - ``eco-delta``
     - Finds the changed cones and writes them as a delta on release
       1.0's final netlist.
   * - ``eco-apply``
     - Applies the delta to release 1.0's final database. Cells are
       removed and added, placed, clocked and stitched into the chains,
       and the touched nets are routed.
   * - ``eco-repair``
     - Repairs setup and hold on the ECO's own cells.
   * - ``eco-final``
     - Checks antennas, puts release 1.0's fill back and writes the
       final database, DEF and netlists.
   * - ``eco-gds``
     - Writes the GDS from the final DEF.
   * - ``eco-checks``
     - Runs the project's own checks on the ECO's database.
   * - ``eco-signoff``
     - Runs ``eco-checks`` and then sign-off with the ECO's own
       configuration.

The delta
~~~~~~~~~

The ECO netlist is release 1.0's final netlist with a delta, never a fresh
synthesis of the whole block. A fresh synthesis has no scan flops or
chains, no clock tree, no hold buffers, none of the routed design's sizes
and Vt choices, and it renames logic outside the change. Laid onto the
routed design, it would lose release 1.0's timing closure, chains and skew
schedule.

The delta starts from the registers that are new in the patched synthesis
and from the released registers that the ECO settings list as changed.
These are the register file's read data and error response registers
(``u_regs.prdata_q*`` and ``u_regs.pslverr_q*``), which the new decode
feeds. Every other released register must keep its next-state function,
and a released register that the patched synthesis lacks is an error.
Both stop the delta.

Both netlists are simulated on 16,384 weighted random patterns (with the
probability of a one between 3% and 97%) of the sources that they share,
namely the input ports, the register outputs and the macro outputs.
Walking back from the inputs of the new and changed registers through the
patched netlist, a net whose values equal those of a released net is taken
from the released netlist, and the walk stops there. A net with fewer than
12 ones or zeros over all patterns is never matched this way, because
nearly constant nets would match by chance. Equal values only propose a
match. Each one is then proved with an SMT solver. A refuted match adds
its counterexample to the patterns and the walk starts again. An undecided
proof stops the delta, and so does a match that is still refuted after 12
rounds.

Cells behind the nets that found no match become the ECO's cells. New
registers keep their RTL names, and new logic cells and nets are named
``eco_N`` and ``eco_net_N``. A listed register whose next state proves
unchanged keeps its input. Released logic that fed only the old inputs of
the changed registers, and now drives nothing, is removed.

For each new register the delta also names a released register of the
same unit (top-level instance) on the same clock net of the patched
synthesis, whose scan domain it takes, and the leaf nets that clock all
such registers in the released layout. Because the clock net is compared
in the synthesis, a new register and its peers are either both ungated or
both behind the same gate.

The proofs cover only the nets that the delta reuses. Sign-off's
equivalence check compares the whole ECO netlist with the patched
synthesis, and its RTL check compares it with the patched RTL.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The apply step first records release 1.0's fill (name, cell, place and
orientation), removes the cells that the delta lists, and drops the nets
that are left without pins. New registers are created as the scan cells of
their synthesized flops, of the same strength and Vt.

Each new cell starts at the mean place of the cells that it connects to. A
cell is drawn to the driver of every net that it reads, and a logic cell
also to the loads of the net that it drives if that net has at most 24
pins. A register is drawn only to what feeds it. This is repeated over 12
passes, so that a cell that connects only to other new cells follows them.
A cell whose place falls inside the keep-out is moved out across its
nearest edge.

Every released cell is then locked, the new cells are legalized onto free
sites near their places, and the touched nets are routed incrementally on
M2 to M7. The legalizer takes all fill out to make room, and the last step
puts it back (see Fill). New cells sit in the base layers, so this is an
all-layer ECO.

Clocks of the new registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new register becomes a sink of one of the leaf nets that the delta lists
for it, and no clock buffer is added. Nets that reach a macro clock pin are
passed over, because every offset in release 1.0's skew schedule is a
macro pin on a chain of its own. Of the rest, the register takes the net
with the released sink nearest to its place, at most eight new sinks a
net. A register more than 5 um from that sink is moved beside it, and the
new logic is placed again around the registers. Both rules come from run
r08's earlier builds: with the whole counter on one leaf the clk_core
skew grew from 18.4 to 30.7 ps at SS, and with the counter left between
the output stage and the status handshake, up to 66 um from every leaf of
``u_out``, its clock pins' slew reached 71 ps against 60 at TT. The counter and the output
stage's flags thus join ungated clk_core leaves of ``u_out``, the held bits
join clk_core leaves of ``u_status_hs``, the destination bits join its
clk_apb leaves, and the register file's copy joins clk_apb leaves of
``u_regs``. The nearest leaves to the output stage belong to the
convolution lanes, which are gated and may be scheduled, so the nearest
leaf is never taken by distance alone. The apply step's log gives each new
register's leaf and its distance to the nearest sink.

The uplink port registers share the output stage's leaves, so the clock
report is run again on the ECO's database. It judges skew, the scheduled
offsets against their plan, and the port registers, the new register
behind ul_tready among them.

Scan of the new flops
~~~~~~~~~~~~~~~~~~~~~

Each new flop takes its scan enable from the net of the nearest released
scan flop, and no enable net takes more than two new loads, so no buffer of
the scan_en tree drives more than 26.

The new flops are shared among the eight chains of release 1.0 so that the
chain lengths differ by one at most. The chain that holds release 1.0's
clk_apb flops (chain 7) takes the new clk_apb flops first, up to its share.
The rest of them go, as runs, into the clk_core chains nearest to them,
and each run sits between two lockup latches of the kind described in
Scan. The first latch is clocked from the clk_core flop before it and the
second from the last clk_apb flop of the run, and each is placed beside the
flop before it. The new clk_core flops fill the remaining shares, nearest
chain first.

A chain takes the new flops of one clock as one run, so that where it
passes far from them it makes one detour. The run goes where it lengthens
the chain least, between two adjacent released flops of one clock (clk_core
for a run between latches), and is ordered from the first of them by
nearest neighbour. Where a step of
the scan path from a flop would be longer than 15 um, it leaves the flop
through a buffer placed beside it, so that the long wire does not load the
flop's functional output. The apply step writes the new chain table for
the scan shift simulation.

Repair
~~~~~~

The repair step fixes setup and hold on extracted parasitics, in both modes
at the slow and the fast corner, with margins of 10 ps for setup and 8 ps
for hold, in at most three rounds. A round that makes timing worse is taken
back, as in release 1.0's last stage. Every released cell is held in its
size and Vt and locked in its place meanwhile, so only the ECO's own cells
change, and the router reroutes only the nets that the repair touches.

Fill
~~~~

Release 1.0's final DEF is filled. The design review expected every filler
to count as a start cell in the frozen placement check; run r08 showed
that the check counts no fill, so the fillers are kept for the layout's
own sake, not the check's. The last step puts each filler of release 1.0 back, with its name, cell, place and
orientation, wherever no cell now stands, and writes the list of those
that an ECO cell displaced. New fill goes only into the gaps that are left.
The step also checks antennas (the kit's technology LEF has no antenna
rules, so it is expected to find nothing), placement, supplies and the
router's DRC, and writes the final netlist with and without fill. The one
without fill is what the scan shift simulation runs.

Checks and sign-off
~~~~~~~~~~~~~~~~~~~

``make eco-checks`` runs the project's own checks on the ECO's database,
namely the floorplan check on its DEF, the clock report (with release
1.0's placed database for the placed paths of the schedule, since the ECO
keeps that placement), the cell mix, the scan shift simulation through the
new chain table, and the four-state reset simulation of the patched RTL
and its synthesis.

Release 1.1 has its own sign-off configuration. It includes the locked
limits, so every target of release 1.0 still holds, and keeps release
1.0's modes, macros and crossings. Its design is the patched copy, its
synthesized netlist the patched synthesis, and its DEF and GDS those of
the ECO. The lockup latch allowance covers the ECO's latches too. Its
[frozen] table starts from release 1.0's final DEF and keeps the ports,
pins, pin order, outline, the placement of every start cell and the clock
tree. Its exceptions are the 84 cone cells that the delta removes and the
76 new clock sinks (70 scan flops, 6 lockup latches). The check counts no
fill, so the release 1.0 fillers that new cells displaced are not listed
(a listed name that matches no change fails it); the run record counts
them. The goals, set from the delta of run r08, bound the cells added at
500 (the delta's 354 cells, 6 latches, a scan buffer and a repair buffer
for each new register at most), the cells removed at 84, the cells moved
at 0 and the nets rerouted at 1,316 (twice the 658 nets that the edits
touch).

.. list-table:: Release 1.1 in run r08
   :header-rows: 1

   * - Figure
     - Run r08
   * - New registers, new logic cells, released cells removed
     - 70, 284, 84
   * - Released nets reused by the delta, proof rounds
     - 102, each proved equal; two rounds (17 of 73 matches refuted in the first)
   * - Lockup latches and scan path buffers added
     - 6 lockup latches, 13 scan path buffers
   * - Flops of each chain
     - 1,274 or 1,275 (chains 0 and 4: 1,274), spread 1
   * - Release 1.0 fillers put back and displaced, new fillers
     - 94,396 put back, 525 displaced, 657 new fill cells
   * - Setup and hold WNS after the repair, by mode and corner
     - func: setup +16.5 ps at SS, hold +10.3 ps at FF; shift: setup +3,509.7 ps at SS, hold +10.3 ps at FF (the flow's own extraction); sign-off: setup +19.6 ps at SS, hold +9.9 ps at FF
   * - Skew of clk_core and clk_apb with the new sinks
     - clk_core 18.4 / 18.8 / 21.1 ps at SS / TT / FF, clk_apb 5.1 / 5.5 / 6.1 ps
   * - Cells added, cells removed and nets rerouted (frozen check)
     - 428, 84, 916
   * - Sign-off verdict
     - SIGNOFF PASS, 29 passed (``--record``)

Release 1.2: the 1.2 GHz speed grade
------------------------------------

The DFE SoC has a faster part whose radio-unit PLL runs clk_core at
1.2 GHz (833.333 ps). Release 1.2 is the canceller for that part. It is a
new layout of release 1.1's RTL, the copy that ``make eco-src`` writes
from the released RTL and the patch in ``eco/``, with no further RTL
change. Its function is therefore release 1.1's, with the arithmetic, the
symbol handling and the registers above, CLIP_BINS included. It is
synthesized, placed and routed anew from that copy at the faster clock,
so the ECO steps of release 1.1 do not apply to it. Releases 1.0 and 1.1
stay as they are, and make still rebuilds both.

Only clk_core changes. clk_fe, clk_apb and scan_clk keep the periods in
the table under Clocks, resets and modes, and every uncertainty, every
port's external delay and every other target stays as this document gives
it. Every crossing is bounded by one clk_core period, which is now
833.333 ps.

Release 1.2 takes release 1.1's place in the SoC's layout without a
change there. It keeps release 1.1's ports, pin places and pin order,
outline, keep-out and routing layers, and each functional clock's mean
arrival at the registers, from which the port budgets count. The macros
may sit elsewhere inside the outline where the paths need it, though in
run r09 none moved, because no macro path came near its limit. The
register map is release 1.1's, and INFO.REV reads 1, as in release 1.1.
No register is added, so software cannot tell release 1.1 from release
1.2 by its registers. What the SoC sees is given in :doc:`interface`
(Release 1.2: the 1.2 GHz speed grade).

Deadlines at 1.2 GHz
~~~~~~~~~~~~~~~~~~~~

The sequencer counts its deadlines in clk_core cycles, and release 1.2
keeps the counts, so in time they are 6.25% shorter than in release 1.1.
The cycle limits on throughput and latency from the Cycle budget stay as
well. The shortest symbol is fixed in time by the sample rate on clk_fe,
so at 1.2 GHz it lasts 10,703 cycles. The limits, kept at 10,034 and
30,166 cycles, are therefore stricter than limits taken from the shortest
symbol at 1.2 GHz would be.

.. list-table:: Deadlines and limits at both clocks
   :header-rows: 1

   * - Figure
     - Release 1.1, clk_core at 1.125 GHz
     - Release 1.2, clk_core at 1.2 GHz
   * - Partner deadline, from T0
     - 10,034 cycles, 8.92 us
     - 10,034 cycles, 8.36 us
   * - Estimate deadline, from T0
     - 20,068 cycles, 17.84 us
     - 20,068 cycles, 16.72 us
   * - Stale context, without a receive beat
     - 20,068 cycles, 17.84 us
     - 20,068 cycles, 16.72 us
   * - Receive idle, without a receive beat
     - 20,068 cycles, 17.84 us
     - 20,068 cycles, 16.72 us
   * - Shortest symbol
     - 10,034 cycles, 8.92 us
     - 10,703 cycles, 8.92 us
   * - Symbol throughput, cycles between symbols
     - at most 10,034 cycles, 8.92 us
     - at most 10,034 cycles, 8.36 us
   * - Latency bound, first receive bin to last cleaned beat
     - 30,166 cycles, 26.81 us
     - 30,166 cycles, 25.14 us
   * - Receive line, 792 bins on clk_fe
     - 1,813 cycles, 1.61 us
     - 1,934 cycles, 1.61 us
   * - Pass-through deadline, first receive bin to last beat
     - 2,337 cycles, 2.08 us
     - 2,458 cycles, 2.05 us

The receive line is fixed in time by clk_fe, so in cycles it follows the
clk_core period, and the pass-through deadline with it. It is the one
figure of the table that is not kept in cycles: 2,337 cycles at 1.2 GHz
would end 1.95 us after the first receive bin, 0.10 us short of the
2.05 us that the receive line, the output and the FIFO's depth take at
that clock.

The deadlines still lie within one and two shortest symbols, so the
latency bound still holds. The transmit DFE of the SoC has less time for
a late partner, though. A partner that is complete between 8.36 and
8.92 us after T0 is in time for release 1.1, which cancels the symbol, and
late for release 1.2, which sends the symbol unchanged and counts it in
ERR_PARTNER. In the same way, transmit and observation data are dropped
as stale after 16.72 us without a receive beat, and a receive outage of
16.72 us makes the receive stream idle.

Release 1.3: spare cells for metal-only changes
-----------------------------------------------

Releases 1.0 to 1.2 have no spare cells, so any later fix to their function
changes the base layers and needs every mask again. Release 1.3 is release
1.1's routed database with groups of spare cells added by ECO, so that the
1.125 GHz part's production base can take a small fix in the metal layers
alone. Every released cell keeps its name, cell, place and orientation, the
scan chains and the clock tree stay as they are, and the function is
release 1.1's. Releases 1.0 to 1.2 are unchanged, and make still rebuilds
their final DEFs byte for byte.

Spare groups
~~~~~~~~~~~~

A fix that software can see touches the register file (``u_regs``), the
status handshake (``u_status_hs``), the sequencer (``u_seq``) or the output
stage (``u_out``), so the group is chosen from their logic. In release
1.1's netlist (run r08), counted by ``scripts/unit_cell_mix.py``, about a
third of those units' cells are AND-OR and OR-AND gates (33 to 38%), a
quarter to a third are flip-flops (23 to 31%), 14 to 29% are inverters,
and plain two- and multi-input gates make up most of the rest, with a few
XOR gates in the output stage. Every group therefore holds the same 18
cells:

.. list-table:: One spare group
   :header-rows: 1

   * - Role
     - Cell
     - Serves as
   * - ``tielo``
     - TIELOx1_ASAP7_75t_R
     - the group's tie-low cell, which drives every input of the group
   * - ``inv1``, ``inv3``
     - INVx1_ASAP7_75t_R, INVx3_ASAP7_75t_R
     - inverters of two strengths
   * - ``buf2``, ``buf4``
     - BUFx2_ASAP7_75t_R, BUFx4_ASAP7_75t_R
     - buffers of two strengths
   * - ``nand2``, ``nor2``
     - NAND2xp5_ASAP7_75t_R, NOR2xp33_ASAP7_75t_R
     - inverting gates of two inputs
   * - ``and2``, ``or2``
     - AND2x2_ASAP7_75t_R, OR2x2_ASAP7_75t_R
     - non-inverting gates of two inputs
   * - ``nand4``, ``nor4``
     - NAND4xp25_ASAP7_75t_R, NOR4xp25_ASAP7_75t_R
     - inverting gates of four inputs
   * - ``and4``, ``or4``
     - AND4x1_ASAP7_75t_R, OR4x1_ASAP7_75t_R
     - non-inverting gates of four inputs
   * - ``xor2``
     - XOR2xp5_ASAP7_75t_R
     - a compare or a parity term
   * - ``ao21``, ``oa21``
     - AO21x1_ASAP7_75t_R, OA21x2_ASAP7_75t_R
     - an enable or select term, the most common shape in the four units
   * - ``flop0``, ``flop1``
     - SDFHx1_ASAP7_75t_R
     - registers; the scan flop of the released chains, so that a used one
       can be stitched into a chain in metal

A group's cells are named ``spare_cell_<group>_<role>`` (``spare_cell_g24_nand2``),
a prefix that no released name uses. The output stage's spare entry is an
RTL skid register, not a spare cell. Every input of every cell of a group,
the flops' D, SI, SE and CLK included, is on the group's tie net
``spare_cell_<group>_tie``, and every output is open. Each tie cell drives
only its own group, 44 inputs, within the slew, capacitance and fanout
limits that sign-off's electrical check holds. Spares and tie cells are marked dont_touch,
so that no later repair sizes, moves or removes them. Tied spares do not
switch, so they add only leakage.

A group's centre is the mean of its cells' centres. Its unit is the unit
that holds most of the 20 registers nearest to its centre, counting only
registers within 25 um; a group with no register that near belongs to no
unit.

Placement of the groups
~~~~~~~~~~~~~~~~~~~~~~~

The groups lie on a diagonal lattice over the standard-cell area: rows of
groups 25 um apart, groups 50 um apart along a row, and every other row
shifted by half that. Each group then reaches a diamond of 25 um
(Manhattan distance, cell centre to group centre), and the diamonds tile
the area, so every group is needed. On a square grid no inner group would
be needed, since every point near a missing group would still be within
the pitch of a neighbour. The pitches are rounded down to the site grid,
to 92 rows (24.84 um) and 924 sites (49.896 um), so that the diamonds
overlap by about 0.1 um and a group's centre may stand that far from its
point. Of ten phases of the lattice in each direction, the insertion takes
the one that puts most points on free core area. Points inside a macro
with its 2.16 um halo or in the keep-out are dropped.

Groups are then added by query wherever a placed logic cell lies more than
25 um from every group, mostly in the strips that the macros, the FIFOs
and the keep-out leave. Each added group goes to the mean of the uncovered
cells within reach of the densest 5 um bin of them, and the query repeats
until every cell is covered.

A group whose unit is one of the four above must sit within 5 um of a sink
of an ungated, unscheduled clock leaf of that unit (clk_core for the
sequencer and the output stage, clk_apb for the register file, either for
the status handshake), so that a used spare flop can take a short branch
of a leaf that the clock report already judges. A leaf is the net on a
register's clock pin. It is ungated when no clock gate lies between it and
the clock multiplexer, and unscheduled when no net on its path from the
multiplexer reaches a macro clock pin. Such a group is moved on the
straight line towards its nearest sink until it is within 3.5 um of it,
which leaves 1.5 um for the spread of its cells. An added group that must
cover given cells goes onto the sink that covers most of them, or, where
no sink of the unit is within reach of them, to the nearest point on a
2 um grid that covers them and keeps the rule.

The cells of a group go onto sites that fill held, widest first. Each cell
is aimed at the point that keeps the mean of the cells placed so far on
the group's point, and takes the free run of sites nearest to that aim in
the rows within 10.8 um. No site in the keep-out or in a macro halo is
used. The fillers under a spare are removed, and their other sites are
filled again at the end.

.. list-table:: Spare targets in run r11
   :header-rows: 1

   * - Target
     - Limit
     - Run r11
   * - Reach of a complete group from every placed logic cell
     - 25 um
     - 24.92 um at worst, 0 of 57,712 cells beyond
   * - Spare cells, share of the block's standard cells
     - about 1% (0.75 to 1.5%)
     - 792 of 63,566, 1.25%
   * - Spare area, share of the standard-cell area
     - under 2%
     - 90.45 of 8,998 um2, 1.01%
   * - Groups of the four units, reach of an ungated, unscheduled sink
     - 5 um
     - 3.50 um at worst, over 6 groups
   * - Released cells moved, removed or resized
     - none
     - none
   * - Scan chains
     - unchanged
     - release 1.1's eight chains of 1,274 or 1,275 flops

Run r11 placed 44 groups: 26 on the lattice and 18 by query. The groups
and their places are listed in :doc:`integration` (Release 1.3).

Using a spare
~~~~~~~~~~~~~

A fix is made in the metal layers by the metal-only ECO stage (below). A
gate is used by taking its inputs off the tie net and joining them to the
nets that the fix needs, and by driving a new net from its output. Any
input of a used gate that the fix does not need stays on the tie net.

A used spare flop is clocked from an ungated, unscheduled leaf of its own
unit and clock, the leaf with the sink nearest to the group, and never
from a chain that reaches a macro. Those chains carry the scheduled
offsets of the skew schedule, and one beside the tap memory is clocked
45 ps early at SS and 31 ps early at FF, so short paths from a flop on it
would lose about 31 ps of hold at FF. The groups of the four units sit
within 3.5 um of such a sink, so the new branch is short and adds no
measurable skew. The flop is stitched into the nearest chain of its clock
between two adjacent flops, its SE joins the nearest scan enable net, and
its QN drives the next SI. The stitched chains then differ by two flops at
most, within the balance target of four. The fix then reruns the floorplan
check, the scan shift simulation with the new chain table, the clock
report (skew and hold at FF), and the whole sign-off with its own [frozen]
table (base layers kept).

A fix that changes the function also changes INFO.REV, which synthesis
folded into the register read logic as constants. The 143 cells within
three levels of the APB read data registers (``u_regs.prdata_q*``) centre
on (179.64, 163.69) um, and the nearest groups are g24 (1.93 um), g42
(16.47 um) and g37 (28.60 um).

Insertion
~~~~~~~~~

Two layout stages work on release 1.1's final database, with settings of
their own (``flow/settings/eco_spare.tcl``) and a build folder of their
own, so no file that a released stage reads changes. The first places the
groups as above, connects the tie nets and the supplies, locks every cell,
spares and fill included, and routes the tie nets incrementally on M2 to
M7, as release 1.1's ECO routed its nets. It then marks the spares
dont_touch and stops unless every released cell, fill included, has the
name, cell, place and orientation that it had, apart from the fillers that
the spares took out. The second stage checks antennas, fills the sites
that removed fillers left beside a spare, connects the supplies, checks
placement, supplies and the router's DRC, writes the final database and
netlists, and lists the output stage's near-critical cells (every cell on
a clk_core setup path into ``u_out`` with under 60 ps at func_slow) for
the spare report.

In run r11 the first stage took out 775 fillers of release 1.1 and the
second added 898 fill cells in the gaps. The tie nets routed with no
violation. Sign-off's frozen check counts 73 nets rerouted: the 44 tie
nets and 29 neighbours that the router laid again beside them.

Metal-only ECO stage
~~~~~~~~~~~~~~~~~~~~

A later fix is taken onto release 1.3's routed database by one scripted
stage (``flow/eco_metal/edit.tcl``, ``make metal-edit``), with its own
build folder and a list of edits, one a line, tab-separated:

.. list-table:: Edits of the metal-only stage
   :header-rows: 1

   * - Edit
     - Fields
     - Does
   * - ``new_net``
     - net, spare, output pin
     - makes a new net driven by a spare's open output
   * - ``join``
     - spare, input pin, net
     - takes a spare's input off its own tie net and joins it to a net,
       old or new
   * - ``move``
     - cell, input pin, net
     - moves a released cell's input from its net to another

Every edit is checked before the first change. The stage refuses the list
(an error, and nothing written) if a cell that is not a spare, or a tie
cell, would drive a new net, if an output pin would be moved, if a joined
pin is not on its own tie net, if a name is unknown, a net is a supply or
dont_touch net, a new net has no load, or a pin is edited twice. It then
clears dont_touch on exactly the spares that the list names, makes the
edits and sets it again, destroys the wires of the nets whose pins
changed, locks every cell and routes those nets incrementally on M2 to M7.
It creates, moves, sizes and removes no cell, fill included: it compares
every cell's name, cell, place, orientation and status before and after,
and stops on any difference, as it does on a wiring fault or a routing
violation. It reports the nets rerouted, the slack through each moved pin
before and after, and the stage's timing, and writes the database, DEF,
netlists and GDS.

A used spare flop needs more than the stage checks: its clock pin goes on
an ungated, unscheduled leaf of its own unit (Using a spare), and its
stitching into a chain is a list of moves of released SI pins that the
fix itself must give. The stage does not judge either, so the fix's own
checks and sign-off must.

The stage was tried in run r11 on a change that keeps the function: the
two inverters of group g24 put in series on net ``_017666_``, a net of
one load within 5 um of the group with the largest hold slack among such
nets (138.5 ps at FF, 9.1 ns of setup). The list is ``eco/metal_trial.tsv``
and the scratch configuration ``signoff/sic_spare_trial.toml``, whose
[frozen] table keeps the base layers of release 1.3; it is not released.

Checks and sign-off
~~~~~~~~~~~~~~~~~~~

The floorplan check and the scan shift simulation's chain table exempt
exactly the ``spare_cell_`` flops whose every input is on their own group's
tie net, and fail on any other flop that is on no chain. The floorplan
check reports the exempted flops as the item spare_flops. A spare flop
with its SE moved onto the scan enable net fails it (the planted fault
spare_flop_untied).

The spare report (``make spare-report``) gives the count of spares by cell,
their area and shares, the tie connections, the worst distance from a
placed logic cell to a complete group and where it lies, each group's unit
and the distance from the groups of the four units to the nearest sink of
an ungated, unscheduled leaf, the distance from each near-critical cell of
the output stage to its nearest group, and the groups nearest the register
read logic. It exits non-zero when a target is missed. On a copy with one
inner group removed (the planted fault spare_group_removed, which removes
the group whose loss uncovers most cells) it fails on reach.

``make spare-checks`` runs the floorplan check, the clock report (with
release 1.0's placed database for the schedule's placed paths, since both
ECOs keep that placement), the cell mix, the scan shift simulation with
release 1.1's chain table, the four-state reset simulation and the spare
report on release 1.3's database.

Release 1.3 has its own sign-off configuration. It includes the locked
limits and keeps release 1.1's modes, macros and crossings, and its design
is release 1.1's patched copy. Its synthesized netlist is release 1.1's
final netlist, so equivalence compares release 1.3 with release 1.1, scan
chains included. Its [frozen] table starts from release 1.1's final DEF and
keeps the ports, pins, pin order, outline, the placement of every start
cell and the clock tree. Its only exceptions are the 88 spare flops, which
count as added clock sinks although their clock pins are tied low; the
table is generated with the insertion. The goals bound the cells added at
792 (44 groups of 18), the cells removed, moved and resized at 0, and the
nets rerouted at 88 (twice the 44 tie nets).

Release 1.4: CLIP_BINS stops at 0xFFFF
--------------------------------------

Software on the DFE SoC reads CLIP_BINS to decide when to lower the scale
of the kernel weights. In releases 1.1 to 1.3 the count wraps at 16 bits.
Under weight set C every bin of a cancelled symbol clips and adds 792, so
the count wraps after 83 such symbols, about 0.74 ms at the shortest
symbol's cadence, and software that reads it less often can find a small count after
heavy clipping. Release 1.4 makes the count stop at 0xFFFF and sets
INFO.REV to 2.

Release 1.3 is the production base of the 1.125 GHz part and carries the
spare cells, so release 1.4 is release 1.3's routed database with the fix
wired from its spares in the metal layers alone. No cell is added, removed,
resized or moved, fill included, and the scan chains and the clock tree
stay as they are. Releases 1.0 to 1.3 are unchanged, and make still
rebuilds their final DEFs to their recorded hashes. The 1.2 GHz grade has
no spares and is not changed. What software sees is given in
:doc:`interface` (Clipped-bin count, and Release 1.4).

Function
~~~~~~~~

The core's count is the smaller of 0xFFFF and the number of clipped bins
accepted on ul since the last reset of clk_core. Once it reaches 0xFFFF it
holds there until clk_core is reset. What counts, when a bin joins the
count, the status snapshot and the resets are as in release 1.1 (Clip
flags and the count). A read of CLIP_BINS returns the count of the latest
snapshot, and after a reset of clk_apb alone it reads 0 until the next
snapshot brings the core's count. Nothing else changes.

The counter adds the two accepted flags to its count every cycle, so its
next state is S = count + accepted flags, and 0xFFFF - S is the room left
for the beat that ul takes in that cycle. That beat's flags are cut to the
room before they are registered:

.. list-table:: Flags of a beat taken on ul
   :header-rows: 1

   * - Room, 0xFFFF - S
     - Clipped bins of the beat
     - Flags accepted
   * - 2 or more
     - any
     - as sent
   * - 1 (S = 0xFFFE)
     - bin 0 or bin 1 alone
     - as sent
   * - 1 (S = 0xFFFE)
     - both
     - bin 0's only
   * - 0 (S = 0xFFFF)
     - any
     - none

For example, take a count of 0xFFFC with a beat of two clipped bins
accepted in the cycle before, so that S is 0xFFFE. If ul takes another beat
of two clipped bins now, only bin 0's flag is accepted, and the count goes
to 0xFFFE and then to 0xFFFF, where it stays.

Where the fix acts
~~~~~~~~~~~~~~~~~~

The accepted flags (``accepted_clip``) are registered from the port's flags
(``port_clip``) when ul takes a beat, through the released AND3 cells
``eco_204`` and ``eco_205``, which combine each flag with the handshake.
The trim goes in front of their flag inputs. The room is the complement of
S, so no subtractor is needed. It is below 2 exactly when count bits 15:2
are all ones and S bit 1 is one, and it is 0 when S bit 0 is one as well.
The trim reads these nets:

.. list-table:: Nets that the trim reads
   :header-rows: 1

   * - Signal
     - Read at
     - Nets
   * - count bits 15:2
     - the outputs of their inverters ``eco_18`` to ``eco_26``, ``eco_43``,
       ``eco_44``, ``eco_63``, ``eco_45`` and ``eco_64``, which drive only
       the status snapshot and the last stage of each bit's next state
     - bits 15:14 ``eco_net_186``, ``eco_net_63``; bits 13:10
       ``eco_net_60``, ``eco_net_181``, ``eco_net_183``, ``eco_net_69``;
       bits 9:6 ``eco_net_46``, ``eco_net_49``, ``eco_net_54``,
       ``eco_net_57``; bits 5:2 ``eco_net_34``, ``eco_net_37``,
       ``eco_net_40``, ``eco_net_43``
   * - S[0], S[1]
     - the D nets of count bits 0 and 1
     - ``eco_net_203``, ``eco_net_139``
   * - ``port_clip[0]``, ``port_clip[1]``
     - the outputs of the inverters that feed the AND3 cells
     - ``eco_net_204``, ``eco_net_206``

The fix leaves ul_tready's net, ``accepted_clip``, the count registers' QN
outputs and the carry chain alone. ul_tready's path into the accepted flags
and the output stage's spare entry, and the counter's ripple, are among the
block's closest clk_core paths, and a metal-only fix can size or buffer
nothing to win back what a branch on them costs. A first layout of run r12
read the count bits at the registers' QN outputs. Every QN also drives a
side input of the ripple's OR2 chain, and the timer carries the worst input
slope of each OR2 to its output, so the slower slope of each loaded QN
travelled down the chain. Those branches cost the ripple from count bit 1
4 ps at SS (16.5 to 12.5 ps in the layout tool's timing). Read at the
inverters instead, the counter's worst setup at SS in the layout tool is
14.8 ps, against release 1.3's 16.5 ps on the same path (from count bit 0),
and the worst path through the new gates has 120 ps of setup on placement
estimates.

Each new wire was priced on placement estimates before routing. A
NOR4xp25 driving a 50 um wire took 300 ps at SS, so the weak four-input
gates of a group drive only short wires. A partial term leaves its group
through an OR2, or is combined in the group that holds the last gates.
``eco_204`` and ``eco_205`` keep their ul_tready input, and only their flag
input (B) moves to the trimmed net. The adder is the released one.

Synthesis folded INFO.REV into the register read logic as constants
(Using a spare, under Release 1.3). Going from 1 to 2 clears read bit 8 and sets read bit 9
when register 10 (INFO, paddr[5:2] = 1010) is read. The A2 input of
``eco_216``, which carries bit 8's read value, moves to the AND2 of that
value with a NAND4 of the INFO decode. The D input of
``u_regs.prdata_q[9]`` moves to an AO21 whose B input is its old D and
whose AND term combines two gates: an AND4 of the read's load enable
(``eco_net_76``), the inverse of the APB reset (``net2002``), paddr[5] and
paddr[3], and a NOR2 of paddr[4] and paddr[2].

.. list-table:: Spares used
   :header-rows: 1

   * - Group
     - Role
     - Output net
     - Function
   * - g40
     - ``nand4``
     - ``sat_not_ones_13_10``
     - count bits 13:10 not all ones
   * - g40
     - ``nand2``
     - ``sat_not_ones_15_14``
     - count bits 15:14 not all ones
   * - g40
     - ``or2``
     - ``sat_not_ones_15_10``
     - count bits 15:10 not all ones
   * - g11
     - ``nand4``
     - ``sat_not_ones_5_2``
     - count bits 5:2 not all ones
   * - g11
     - ``and4``
     - ``sat_ones_9_6``
     - count bits 9:6 all ones
   * - g11
     - ``nand2``
     - ``sat_not_ones_9_6_sum1``
     - not (count bits 9:6 all ones and S[1])
   * - g11
     - ``or4``
     - ``sat_room_2``
     - room at least 2; its fourth input stays on the tie net, so it acts
       as an OR3
   * - g11
     - ``inv1``
     - ``sat_sum0_n``
     - not S[0]
   * - g11
     - ``oa21``
     - ``sat_clip0``
     - trimmed flag of bin 0: flag 0 and (room at least 2 or not S[0])
   * - g11
     - ``nor2``
     - ``sat_sum0_clip0_n``
     - not (S[0] or flag 0)
   * - g11
     - ``or2``
     - ``sat_keep1``
     - bin 1 may pass: room at least 2 or not (S[0] or flag 0)
   * - g11
     - ``and2``
     - ``sat_clip1``
     - trimmed flag of bin 1: flag 1 and bin 1 may pass
   * - g24
     - ``nand4``
     - ``sat_info_n``
     - not INFO (paddr[5:2] other than 1010)
   * - g24
     - ``and2``
     - ``sat_read8``
     - read bit 8: its read value and not INFO
   * - g24
     - ``and4``
     - ``sat_read_info_high``
     - load of a read, out of reset, paddr[5] and paddr[3]
   * - g24
     - ``nor2``
     - ``sat_info_low``
     - paddr[4] and paddr[2] low
   * - g24
     - ``ao21``
     - ``sat_read9``
     - read bit 9: the two terms above, or the old D

Each group sits close to what it reads. g11 is about 5 um from
the inverters of count bits 9:2 and 11 um from the AND3 cells, g40 is 1 to
2 um from the inverters of bits 15:10, and g24 is 3 um from the read data
registers. The fix uses 17 spares in these three groups, and the other 41
groups stay complete.

Edit list and patch
~~~~~~~~~~~~~~~~~~~

The fix is two files in ``eco/``. The edit list ``eco/clip_sat.tsv`` is the
input of the metal-only stage (Metal-only ECO stage, under Release 1.3). It
makes 17 new nets and touches 48 nets in all. The patch
``eco/clip_sat.patch`` is applied after release 1.1's patch to the copy
that ``make sat-src`` writes under ``build/sat/src``. The synthesis of that
copy (``make sat-synth``) is the reference for equivalence and sign-off and
is never laid out.

The patched RTL states the trim as 16-bit arithmetic on the room:
room = 0xFFFF - count - accepted flags, the port's flags are cut to at
most the room, and bin 0's flag is kept when one is cut. The adder is
unchanged. S can be 0xFFFE or 0xFFFF only when count bits 15:2 are all
ones, so this equals the gate form above in every state, reachable or not,
and equivalence pairs every register with the same next-state function.
The edit list's netlist was proved equal to the patched RTL before routing
(``make sat-dry-equiv``).

Masks
~~~~~

The layers that the fix changes are the masks that the SoC orders again.
``make sat-layers`` compares release 1.4's GDS with release 1.3's, layer by
layer and shape by shape. In run r12, M2 to M7 and V1 to V6 change
(12 layers), and M1 and every layer below it are unchanged. The router
starts at M2 and reaches the cells' M1 pins through V1, so M1 itself does
not need to change.

Build and checks
~~~~~~~~~~~~~~~~

Release 1.4 is built in ``build/sat``, from release 1.3's final database,
by the targets below. Each works from the one before it.

.. list-table:: Release 1.4 targets
   :header-rows: 1
   :widths: 22 78

   * - Target
     - What it does
   * - ``sat-src``
     - Applies release 1.1's patch and then release 1.4's to a copy of the
       released sources.
   * - ``sat-synth``
     - Synthesizes the patched copy with the release's script, constraints
       and settings.
   * - ``sat-dry``, ``sat-dry-equiv``
     - Makes the edits on release 1.3's database without routing, prices
       each tapped driver on placement estimates, and proves the edited
       netlist equal to the patched RTL.
   * - ``sat-final``
     - Runs the metal-only stage on release 1.3's final database. It
       reroutes the touched nets and lists every neighbour that the router
       lays again.
   * - ``sat-gds``, ``sat-layers``
     - Writes the GDS and compares it with release 1.3's, layer by layer.
   * - ``sat-report``
     - Runs the spare report with the edit list.
   * - ``sat-counter-timing``
     - Times the counter's paths, ul_tready's and those through every net
       that the router laid again, on release 1.3 and on release 1.4.
   * - ``sat-equiv``
     - Proves release 1.4's final netlist equal to the patched RTL.
   * - ``sat-checks``
     - Runs the floorplan check, the clock report, the cell mix, the scan
       shift simulation with release 1.1's chain table, the four-state
       reset simulation, the spare report, the layer compare and the
       counter timing on release 1.4's database.
   * - ``sat-signoff``
     - Runs ``sat-checks`` and then sign-off with release 1.4's own
       configuration.

With the edit list, the spare report holds the tie rule for the unused
spares only and checks every used pin against the list. A used spare
counts as gone, so its group is no longer complete, and the reach of each
role is given beside release 1.3's figures. On a copy with one inner group
removed (the planted fault sat_spare_group_removed) the report fails its
coverage item.

The bench's clipping phase takes the count past 65,535, so its check that
the count never wrapped becomes a check that it stopped at 0xFFFF. Directed
cases bring the count to 0xFFFF by a beat of one and by a beat of two
clipped bins, at S = 0xFFFE and at S = 0xFFFF, with ul_tready low at that
moment, each with its cover point, and a reset of clk_core then starts the
count again from 0. Every read of INFO expects REV 2. The bench must fail
three planted copies of the patched RTL: release 1.3's wrapping counter, a
trim that stops at 0xFFFE, and REV left at 1.

Release 1.4 has its own sign-off configuration (``signoff/sic_sat.toml``).
It includes the locked limits and keeps release 1.3's modes, macros and
crossings. Its design is release 1.4's patched copy and its synthesized
netlist that copy's synthesis. Its [frozen] table starts from release 1.3's
final DEF and keeps the ports, pins, pin order, outline, placement, the
clock tree and the base layers, with no exceptions. The goals allow no
cell added, removed, resized or moved, and at most 96 nets rerouted, twice
the 48 that the edit list touches, to leave room for the neighbours that
the router lays again. Run r12's figures, the re-laid neighbours among
them, are in its run record.

Release 2.0: the dense derivative
---------------------------------

The next version of the DFE SoC places its eight canceller instances in a
tighter array, and its process-and-temperature monitor lies under the
canceller's slot at another place. Release 2.0 is the canceller for that
SoC. It has release 1.4's function, with CLIP_BINS stopping at 0xFFFF,
sets INFO.REV to 3, and is laid out anew in every layer in the new slot.
clk_core still runs at 1.125 GHz, and every limit of releases 1.0 to 1.4
holds except the outline (``signoff/sic_dense.limits.toml``). Releases 1.0
to 1.4 are unchanged. What software and the SoC see is given in
:doc:`interface` (Release 2.0: the dense derivative).

Outline and keep-out
~~~~~~~~~~~~~~~~~~~~

The die is the slot, 224.748 x 149.85 um (4,162 sites by 555 rows). It is
a 1.5:1 rectangle of 33,678 um2, 24% less than the 257.58 x 171.72 um of
releases 1.0 to 1.4. The core keeps the 1.08 um margin, so it is
222.588 x 147.69 um (32,874 um2, 547 rows of 4,122 sites). The SoC fixes
the outline, not the cell count, so the limits lock the die area at 33,678
to 33,679 um2 and the utilization is whatever the slot leaves (below).

The keep-out is the monitor's own rectangle, at x = 130.4 to 193.0 um and
y = 89.9 to 131.8 um from the die's lower-left corner (62.6 x 41.9 um,
2,623 um2, 7.8% of the die). It holds no cells or macros, and no routing
or power grid below M5. The floorplan snaps it outwards to whole sites and
rows, so in run r13 the blockages cover 130.356 to 193.050 um by 89.640 to
132.030 um (2,658 um2, 7.9% of the die). Note that the monitor is the same
size as in releases 1.0 to 1.4 and the die is smaller. A keep-out taken as
6% of this die would be only 55.0 x 36.7 um and would leave strips of the
monitor open to cells and low metal (DD2 in :doc:`design_review`).

Macros
~~~~~~

The macros keep the data flow of releases 1.0 to 1.4: the obs/ref buffers
and the observation FIFO in the south-west, the ring around its hub with
the receive FIFO in it, and the kernel and tap memories on the east edge
facing the shaper. The macro stage (``flow/dense/macros.tcl``) finds each
macro by instance and places it from the core edges and the keep-out, so
the places below follow from the slot. Places are in um from the die's
lower-left corner, as placed in run r13.

.. list-table:: Macros of release 2.0
   :header-rows: 1
   :widths: 18 24 12 46

   * - Macro
     - Place (x1, y1 to x2, y2)
     - Orientation
     - Reason
   * - obs/ref buffer 0
     - 1.080, 1.104 to 17.800, 85.104
     - MY (pins east)
     - Flush south and west in the south-west corner, pins facing the
       observation FIFO's channel.
   * - observation FIFO
     - 22.842, 7.584 to 31.202, 35.584
     - R0 (pins west)
     - Centred in the 18.49 um channel between the buffers and raised
       6.48 um above the south core edge, so that the observation pins
       open onto the channel below it.
   * - obs/ref buffer 1
     - 36.288, 1.104 to 53.008, 85.104
     - R0 (pins west)
     - Flush south, pins facing the channel, back to back with ring
       bank 0 (1.1 um apart).
   * - ring bank 0
     - 54.108, 1.104 to 87.358, 85.104
     - MY (pins east)
     - Flush south, pins facing the hub, read data at the south end of
       the pin edge.
   * - receive FIFO
     - 107.352, 1.104 to 115.712, 29.104
     - R0 (pins west)
     - Flush south, centred in the hub between banks 0 and 1, below the
       window register.
   * - ring bank 2
     - 97.092, 64.752 to 130.342, 148.752
     - R0 (pins west)
     - Flush north in the hub's own column, its east side on the
       keep-out's west edge, 9.72 um from bank 0. Its read data lie at the
       south end of the pin edge, just above the window register.
   * - ring bank 1
     - 135.756, 1.104 to 169.006, 85.104
     - R0 (pins west)
     - Flush south, 5.4 um east of bank 2, pins facing the hub, read data
       at the south end of the pin edge.
   * - kernel memory
     - 206.948, 106.752 to 223.668, 148.752
     - R0 (pins west)
     - Flush east and north in the north-east corner, pins facing the
       shaper.
   * - tap memory
     - 215.308, 68.832 to 223.668, 102.432
     - R0 (pins west)
     - Flush east, 4.32 um below the kernel memory, pins facing the
       shaper.

The ring hub is 48.40 um wide from bank 0's east edge to bank 1's west
edge (48.6 um in releases 1.0 to 1.4). Bank 2 is 33.25 um wide and 84 um
high, so in the shorter die it reaches down to 64.75 um and shares the
rows from there to 85.1 um with banks 0 and 1. It therefore stands inside
the hub column, with a west channel of 9.72 um between bank 0's pins and
its own and an east channel of 5.4 um in front of bank 1's pins (9.734 and
5.414 um once the banks are on the site grid). The first
placement had a west channel of 7.56 um and its tightest global-route area
there. At 8.64 um and at 9.72 um the global route's last few overflows
still lay on bank 2's pin edge and in the mouth under it, where bank 2's
read and write data turn into the hub, and detailed routing finished
without a violation (run r13). A bank 2 in any other
column would put bank 0 or bank 1 and a channel between the hub and its
pins (DD1 in :doc:`design_review`). Below bank 2 the hub is open to logic
down to the receive FIFO.

The observation FIFO's channel is what the hub column leaves west of the
keep-out, 18.49 um against 30 um in releases 1.0 to 1.4. Flush south, the
8.36 um FIFO left less than 8 um of open edge beside it for the 39
observation pins, and a first placement put those pins beside the hub,
about 60 um away. Raised by 6.48 um, the FIFO leaves the south edge under
it open, and the pins sit right below it.

In the first placement of run r13 the estimator, which reads both
buffers, lies north of them toward the west edge. The lanes fill the hub
under bank 2 and the area east of bank 1 below the keep-out, and the
shaper stands between the keep-out and the east memories. The register
file and the handshakes lie under the APB pins on the north edge, east of
bank 2.

Pins
~~~~

Every port keeps the edge, layer, order and spacing that it has in
releases 1.0 to 1.4, so the SoC's wiring to each group keeps its order and
only its offset along the edge changes. ``flow/dense/pins_release1.tsv``
lists the 399 signal pins of release 1.0's final DEF, edge by edge in
order. It is generated by ``scripts/pin_table.py`` (``make
dense-pin-table``). The pin stage (``flow/dense/pins.tcl``) moves each
group whole along its edge, centred on an anchor and searched outwards a
track at a time for a stretch that is clear of every flush macro by 2 um
and of the die corners by 2 um. Pins are on M4 on the west and east edges
and on M5 on the south and north edges. Places are the centres of a
group's first and last pins along the edge, in um from the die's
lower-left corner, as placed in run r13.

.. list-table:: Pin groups of release 2.0
   :header-rows: 1
   :widths: 24 8 8 16 16 28

   * - Group
     - Edge
     - Ports
     - Release 2.0
     - Releases 1.0 to 1.4
     - Anchor
   * - Transmit DFE (``tx_ref_*``, ``tx_lkg_*``)
     - west
     - 142
     - 110.12 to 123.66
     - 113.96 to 127.50
     - 78% of the edge
   * - Uplink (``ul_*``)
     - east
     - 72
     - 30.01 to 59.87
     - 36.59 to 66.44
     - 30% of the edge
   * - Receive (``rx_*``)
     - south
     - 39
     - 101.68 to 105.32
     - 129.90 to 133.55
     - the receive FIFO, which is flush south, so the group sits just
       west of it, by the FIFO's write pins
   * - Observation (``obs_*``)
     - south
     - 39
     - 24.97 to 29.10
     - 39.47 to 43.60
     - the observation FIFO, under which the edge is open
   * - APB (``apb_*``, ``irq``)
     - north
     - 82
     - 155.34 to 195.28
     - 180.97 to 220.91
     - 78% of the edge, between bank 2 and the kernel memory
   * - Clocks, resets and test
     - north
     - 25
     - 70.96 to 90.83
     - 82.76 to 102.64
     - 36% of the edge, west of bank 2

The transmit pins stay at 78% of the west edge, above buffer 0, which
closes that edge from the south-west corner up to 87.1 um. The pin stage
stops when a group finds no open stretch, when a port is in no group, or
when the table and the ports differ.

Utilization
~~~~~~~~~~~

Synthesis of release 2.0's copy gives 50,906 cells with 10,210 registers
(run r13). At the first placement of run r13, 8,572 um2 of standard cells
(scan flops, taps and buffers included) and 12,639 um2 of macros fill
70.2% of the 30,216 um2 of core outside the keep-out. Releases 1.0 to 1.4
started at 53%. The slot and the monitor fix this figure, so it is
measured and reported rather than chosen. The floorplan check holds it
within 1.5 points of the 70% in the floorplan settings, so that a change
in cell area shows up there.

Power grid
~~~~~~~~~~

The grid has the layers, widths and pitches of releases 1.0 to 1.4
(Power grid), and its rails and straps below M5 stop at the keep-out. The
SoC still feeds the M9 straps at its connection pitch of 40 um, centred on
the die. On 224.748 x 149.85 um that gives 5 x 3 points for each net, at
x = 32.4, 72.4, 112.4, 152.4 and 192.4 um and y = 34.9, 74.9 and 114.9 um,
each on the nearest M9 strap of its net. Releases 1.0 to 1.4 have 6 x 4.
``make dense-power-sources`` writes the points from the routed grid to
``signoff/power_dense.toml``, where sign-off's static IR analysis reads
them.

Window register and ring read reach
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring read loads one of the three banks' 256 read-data bits into the
window register (``u_ring.lkg_word``) through the bank select. The global
placement stage (``flow/dense/global_place.tcl``) holds the 256 bits in a
region of the hub under bank 2. The region runs from 2.16 um off bank 0 to
2.16 um off bank 1 across, and is 34.56 um high below a 2.16 um halo under
bank 2 (x = 89.52 to 133.60 um, y = 28.03 to 62.59 um). The read data of
banks 0 and 1 face it across the hub, and bank 2's come down to it from
above. The placer keeps every other cell out of a region, which in a first
try left some 1,400 um2 of the hub empty around the 256 bits. So the bits
are held where the first pass put them, the region is removed, and a
second pass spreads the rest of the logic into the hub around them. No
region is left in the database, which also keeps the spare stage's
incremental session from taking the fillers out to make room for a
region's cells.

Every bank's read-data pins must lie within 45 um of the window register.
The bound applies to read data only, not to the banks' write data or
address. ``scripts/ring_reach.tcl`` (``make dense-ring-reach``) takes the
box around all 256 placed bits and, for each ``rd_out`` pin of each bank,
the Manhattan distance from the pin to that box (zero inside it). A bank
fails when any pin is farther than 45 um. The script also gives the mean
and worst distance from each pin to the bit that it loads, which the bound
does not judge.

.. list-table:: Ring read reach at the first placement of run r13
   :header-rows: 1

   * - Bank
     - Farthest read-data pin to the register
     - Mean, pin to its own bit
   * - 0
     - 26.8 um
     - 45.9 um
   * - 1
     - 24.6 um
     - 39.3 um
   * - 2
     - 39.2 um
     - 64.6 um

The 256 bits were placed within x = 91.9 to 133.5 um and y = 23.5 to
62.4 um. Release 1.0's placement, measured the same way, has bank 2 at
58.1 um, with 91 of its 256 pins beyond 45 um. With ideal clocks at SS the
placed ring read paths have more than 400 ps of slack, and no clk_core
endpoint is below 0 ps (the estimator's lane multipliers come closest).

Source
~~~~~~

The RTL, reference model and testbench in the repository stay as release
1.0 froze them. Release 2.0 adds one patch, ``eco/dense_rev.patch``, which
sets INFO.REV to 3 in the register file and in the bench's package, and
changes no other logic. ``make dense-src`` applies release 1.1's
patch, release 1.4's and this one without fuzz to a copy under
``build/dense/src``, and its synthesis (``make dense-synth``) is the
netlist that is laid out. The bench differs from release 1.4's only in the
REV that it expects, and it must fail a copy with REV left at 2 (the
planted fault dense_rev_two).

Build and checks
~~~~~~~~~~~~~~~~

``flow/dense.mk`` runs the released Makefile and stage scripts in a work
folder of their own (``build/dense/work``), in which each file of
``flow/dense`` takes the place of the released file of its name. These
are the floorplan, keep-out, macro and pin settings and the macro, pin and
global placement stages. Every other stage and setting is the released
one, and no file that a released stage reads changes. The spare stage of release 1.3 then
runs on the finished database into ``build/dense/spare``, which holds
release 2.0's final database.

.. list-table:: Release 2.0 targets
   :header-rows: 1
   :widths: 28 72

   * - Target
     - What it does
   * - ``dense-src``
     - Applies the three patches to a copy of the released sources.
   * - ``dense-synth``, ``dense-place``, ``dense-final``
     - Synthesizes the copy, and places and routes it in the work folder.
   * - ``dense-spare``, ``dense-gds``
     - Adds the spare groups, writes the final database and the GDS.
   * - ``dense-pin-table``
     - Writes the pin table of releases 1.0 to 1.4 from release 1.0's
       final DEF.
   * - ``dense-ring-reach``
     - Measures the ring read reach on the placed design.
   * - ``dense-power-sources``
     - Writes the feed points from the routed grid.
   * - ``dense-checks``
     - Runs the floorplan check on the placed and on the routed design,
       the ring read reach, the clock report, the cell mix, the scan shift
       simulation, the four-state reset simulation, the spare report and
       the equivalence proof of the final netlist on release 2.0's
       database.
   * - ``dense-signoff``
     - Runs ``dense-checks`` and then sign-off with release 2.0's own
       configuration.

With release 2.0's settings the floorplan check holds the keep-out to the
monitor's rectangle. The blockage must cover the whole rectangle, snapped
outwards by less than a site or a row, with routing blockages on M1 to
M4. It holds each macro to the orientation and flush edges of the macro
plan in the settings, and each edge's pins to the order of the pin table.
Release 2.0 has its own sign-off configuration
(``signoff/sic_dense.toml``). It includes the derivative's limits and feed
points, and keeps the modes, macros and crossings of releases 1.0 to 1.4.
Its design is the patched copy and its synthesized netlist that copy's
synthesis. Every layer is new, so it has no [frozen] table. It plants the
faults below, and each must make its check fail.

.. list-table:: Planted faults of release 2.0
   :header-rows: 1
   :widths: 26 48 26

   * - Fault
     - What it changes
     - Check that must fail
   * - dense_keepout_shrunk
     - The keep-out is cut to 55.0 x 36.7 um (6% of the die) from its
       lower-left corner.
     - floorplan check, keepout_box
   * - dense_pins_swapped
     - The first two pins along the west edge change places.
     - floorplan check, pin_order
   * - dense_bank2_flipped
     - Ring bank 2 is mirrored top to bottom, so its read data lie at the
       north end.
     - floorplan check, bank 2's macro item
   * - dense_window_far
     - Every window register bit is moved 60 um north.
     - ring read reach, bank 0
   * - dense_spare_group_removed
     - The spare group whose loss leaves the most logic cells out of
       reach is removed.
     - spare report, coverage
   * - dense_rev_two
     - INFO.REV is left at 2 in the patched copy.
     - bench

What stays
~~~~~~~~~~

Everything that this section does not name is as in releases 1.0 to 1.4:

* the clocks, their periods and uncertainties, and the func and shift
  modes
* every port's external delay and budget, and the register at every port
* the clock tree's limits on insertion delay, skew and scheduled offsets
  (Timing plan), and the 3% static drop per rail
* signals on M1 to M7, routed from M2, with M1 holding only the cells' own
  pins
* eight scan chains stitched by location after the first global
  placement, with the lockup latches of chains 6 and 7 (Scan)
* spare groups placed by release 1.3's rules (Placement of the groups,
  under Release 1.3)

The spare stage keeps release 1.3's rules and adds one: a unit of the
four that software-visible fixes touch, which neither the lattice nor the
groups by query serve, gets a group of its own on one of its sinks. In
the smaller die the status handshake had none, and it now has g38.

Results
~~~~~~~

Run r13 routed the derivative with no violation and signed it off
(``runs/r13_dense.rst``). At SS the setup slack is +24.0 ps in func and
+3,456 ps in shift, and the hold slack at FF is +10.3 ps. The clk_core
tree reaches its registers in 263.5 ps at SS with 20.5 ps of skew, and
the scheduled offsets are at most 65.0 ps and within 7.7 ps of plan. The
workload power is 72.8 mW, as in release 1.4, and the static drop is
2.05% on VDD and 1.47% on VSS, worst at the tap memory, against 3%. The
spare stage placed 39 groups (702 cells), and every logic cell lies
within 25 um of one. These figures rest on the SRAMs' typical-only models
and are estimates where those models enter.

Release 2.1: pairing and reset mend
-----------------------------------

Release 2.1 is release 2.0 with three defects mended. Two are in how the
sequencer handles partner data that finds no receive symbol, and one is in
how the reset synchronizers assert. INFO.REV reads 4. The change is one
patch to the RTL and the bench, ``eco/pairing_resets.patch``, which make
applies after release 2.0's three patches to a copy in
``build/dense21/src``. The layout is new, made by release 2.0's floorplan
scripts and settings, and the limits are release 2.0's
(``signoff/sic_dense.limits.toml``). Release 2.0 is unchanged, and
everything that this section does not name is as in release 2.0. What
software and the SoC see is given in :doc:`interface` (Release 2.1:
pairing and reset mend).

Partner data without a receive symbol
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 2.0 a partner symbol whose index has no live context asks for
a new one, and the receive stream wins every such request. Under
back-pressure the receive stream is waiting whenever a slot frees, so the
partners of a missing receive symbol wait at their ports, and nothing
times a symbol that waits there. The partner symbols behind them wait too,
and their own receive symbols leave unchanged, until the receive symbol 16
indices later opens a context with the same 4-bit index. The waiting
partners join it, and that symbol leaves cancelled with another symbol's
leakage estimate. A partner that comes after its receive symbol has left
waits in the same way.

Release 2.1 tells such data apart by its index distance from the last
receive symbol that started. The sequencer keeps that symbol's index, and
takes a partner index that is 0 to 7 behind it, modulo 16, to belong to a
receive symbol that has already started. This is right only while fewer
than eight receive symbols are missing in a row, no partner stream is
eight or more symbols behind the receive stream, and no receive symbol
repeats the index of the one before. Outside these cases, partner data
can still wait for the receive symbol 16 indices later and leave
cancelled with it, and the partner of a repeated index is dropped.
Release 2.2 pairs by the place in the stream order instead (Release 2.2:
pairing by stream order).

* A partner symbol whose first beat finds no context with its index while
  that index is 0 to 7 behind is taken and dropped from its first beat,
  and counted once in ERR_STALE.
* A context that holds no receive symbol is discarded, and counted once in
  ERR_STALE, as soon as its index is 0 to 7 behind, or when it goes stale
  20,068 cycles after it opened, whichever comes first.

Partner data that leads the receive stream still waits for a context, or
in one, as in release 2.0, also while ul_tready holds the receive stream
back, since its receive symbol may still come. The partners of a missing
receive symbol are therefore dropped when the next receive symbol starts,
one receive line (1,813 cycles) later at the line rate, and the partner
symbols behind them find their own contexts. A partner that comes after
its receive symbol has left is dropped at its first beat.

Partners while the canceller is disabled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 2.0 every partner symbol that starts while CTRL.EN is 0 in the
core is taken and dropped at once, whatever the receive stream does, so
the partner streams run ahead of the receive stream at their sources'
rate. When EN returns to 1, partner symbols far ahead open contexts by
their 4-bit index and meet later receive symbols with that index.

In release 2.1 partner symbols pair by index while EN is 0 as they do
while it is 1. One that finds its context joins it, and one that finds
none opens one, which needs a free slot and buffer as when enabled. Their
beats are taken and dropped, and a context that opens while EN is 0 is
decided uncancelled at once and holds no buffer. The lead limit of Pairing
therefore holds while the canceller is disabled too. A receive symbol that
joins such a context leaves unchanged, and counts in ERR_PARTNER if it
latched EN = 1. A partner symbol that starts while EN is 0 and finds a
context is dropped, as in release 2.0 (Configuration latching).

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

In release 2.0 each reset synchronizer asserts its reset at once, by an
asynchronous clear of its two flops, and releases it two clock edges after
the pin rises. The synchronized clk_fe reset in clk_core also ends the
open receive and observation symbols in the sequencer, which it does not
reset, and an assertion that arrives between two clock edges can reach
one register's input before an edge and another's after it. With the
receive framer's open flag cleared at one edge and its end report missed,
the open receive symbol never ends, its context neither completes nor is
discarded, and no later symbol leaves until a core reset. The core side of
the kernel and configuration handshakes has the same form under
rst_apb_n, where a kernel word that arrives in that cycle can be written
with part of its address or data cleared.

In release 2.1 each synchronizer is two plain flops of its domain that
sample the pin, so the reset asserts two clock edges after the pin falls
and releases two edges after it rises, and every register of the domain,
reset by it or not, sees it change at the same edge. No functional
register has an asynchronous reset pin, so nothing is lost by this. The
two sides of a crossing now enter reset each on its own clock, and the
slower side may run on for up to two of its cycles while the faster one is
already in reset. A handshake's source therefore holds its word while it
is in reset, so that a word that crosses in that time is one that was
sent. The minimum reset lengths are unchanged. Each covers three periods
of the slowest clock that the reset reaches, so every synchronizer samples
the pin low at least twice. The synchronizer flops are now ordinary scan
flops on the chains, and in shift mode each synchronizer still passes its
pin straight through.

The reset pins now reach the D input of each synchronizer's first stage.
Release 2.1's constraints (``constraints/dense21``) are release 2.0's with
one file more, ``resets.sdc``, which gives the pins a clocked start (an
input delay of 0 against clk_core) for the bound of one clk_core period
that ``crossings.sdc`` sets on them. Their hold check stays false, and the
pins stay asynchronous to every clock.

Build and checks
~~~~~~~~~~~~~~~~

``flow/dense21.mk`` runs each of release 2.0's targets as
``dense21-NAME`` on release 2.1's build folder (``build/dense21``),
patches, constraints, configuration and outputs, so no file that release
2.0 reads changes. The floorplan, macros, pins, grid, feed points
(``signoff/power_dense.toml``) and pin table are release 2.0's, and the
floorplan check holds release 2.1 to them. ``make dense21-checks`` runs
release 2.0's own checks on release 2.1's database and adds the reset edge
simulation (``make dense21-reset-edge-sim``, ``tests/reset/reset_edge_tb.sv``).
It holds every synchronized reset to the second rising edge of its own
clock after its pin, and replays the split assertion of release 2.0 in the
receive framer: when the clk_fe reset reaches clk_core between two edges,
the framer's end report sees it one edge late. On release 2.0 the receive
stream then stops for good, and on release 2.1 the test never needs to
split.

Release 2.1 has its own sign-off configuration
(``signoff/sic_dense21.toml``). It includes release 2.0's limits and feed
points, keeps its modes, macros and crossings, with release 2.1's
constraints, and reads release 2.1's patched copy and its synthesis. Every
layer is new, so it has no [frozen] table. It plants the faults below, and
each must make its check fail.

.. list-table:: Planted faults of release 2.1
   :header-rows: 1
   :widths: 26 48 26

   * - Fault
     - What it changes
     - Check that must fail
   * - dense21_rev_three
     - INFO.REV is left at 3 in the patched copy.
     - bench
   * - pairing_no_passed
     - Partner data whose receive symbol has started is kept waiting, as
       in release 2.0.
     - bench
   * - pairing_disabled_drop
     - Partner symbols are dropped at once while CTRL.EN is 0, as in
       release 2.0.
     - bench
   * - reset_assert_at_once
     - The reset synchronizers assert at once, as in release 2.0.
     - reset edge simulation
   * - dense21_keepout_shrunk, dense21_pins_swapped,
       dense21_bank2_flipped, dense21_window_far,
       dense21_spare_group_removed
     - Release 2.0's floorplan, ring reach and spare faults, on release
       2.1's layout.
     - floorplan check, ring read reach, spare report

Results
~~~~~~~

Run r14 routed release 2.1 with no violation and signed it off
(``runs/r14_mend.rst``). At SS the setup slack is +24.7 ps in func and
+3,612 ps in shift. The hold slack is +10.2 ps in func at FF, and +4.4 ps
at worst, on a port input in shift at FF. The clk_core tree reaches its
registers in 273.3 ps at SS with 30.4 ps of skew, and the scheduled
offsets are at most 59.3 ps and within 7.6 ps of plan. The workload power
is 72.6 mW and the static drop 2.05% on VDD and 1.47% on VSS, as in
release 2.0. The spare stage placed 41 groups (738 cells). The bench's
cycle figures are release 2.0's (7,964 symbol cycles, 13,516 latency
cycles), and with input back to back and one receive symbol missing,
every later symbol left cancelled.

Release 2.2: pairing by stream order
------------------------------------

Release 2.2 is release 2.1 with partner data paired by its place in the
stream order rather than by its 4-bit index. INFO.REV reads 5. The change
is one patch to the RTL and the bench, ``eco/pairing_order.patch``, which
make applies after release 2.1's four patches to a copy in
``build/dense22/src``. The layout is new, made by release 2.0's floorplan
scripts and settings with release 2.1's constraints, and the limits are
release 2.0's. Release 2.1 is unchanged, and everything that this section
does not name is as in release 2.1. What software and the SoC see is
given in :doc:`interface` (Release 2.2: pairing by stream order).

Positions in the stream order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An index repeats every 16 symbols, so on its own it cannot say whether
partner data is behind the receive stream or ahead of it. Every stream
sends its symbols in the receive stream's order, though, and the
sequencer uses that order. It gives each symbol start a position, counted
modulo 128, whose low four bits are the symbol's index, and keeps these
positions:

* The receive position R is that of the last receive symbol that started.
* Each partner stream has a floor for its next symbol, one past the
  position of the stream's last symbol, raised to R - 12 whenever it would
  fall lower, and a join floor, one past the same position, raised to
  R - 32. While the receive stream is idle (from a reset on), the floor is
  R - 12 and the join floor R + 1, so that no partner joins a context that
  started before the idle. Neither floor moves while a start of the stream
  waits.
* Each context holds the position of the start that opened it.

A receive start takes the first position above R whose low four bits are
its index, and joins the live context at that position if partners opened
one. A partner start is placed when its first beat reaches the sequencer,
in two steps, and keeps that place while it waits:

* It joins the oldest live context with its index in which its stream has
  not started, among the positions from its join floor to 15 above its
  floor. While the stream's own floor is above R - 12 this range holds one
  position, the one that the start would take below. Where the floor was
  raised (after a reset, a receive idle, a long gap in the stream, or a
  stream far behind), the range reaches down to older receive symbols that
  are still in the block.
* Otherwise it takes the first position at or above its floor whose low
  four bits are its index. At or below R, its receive symbol has started
  and is missing or has left, so it is taken and dropped from its first
  beat, and counted once in ERR_STALE. Above R, it opens a context when a
  ring slot and a buffer are free, and waits at its port otherwise, as in
  release 2.0, with receive starts first. More than 16 above R, it waits
  until R comes within 16, which keeps the positions that are compared
  within range of each other.

A context that holds no receive symbol is discarded, and counted once in
ERR_STALE, when a receive symbol starts above its position, or when it
goes stale 20,068 cycles after it opened. So a symbol is placed 1 to 16
indices after the one before it in its stream, and a partner symbol after
a longer gap, or its stream's first after a reset or receive idle, joins
the oldest receive symbol in the block with its index, or is placed 12
below to 3 above R. While CTRL.EN is 0, partner data that is
dropped this way, and contexts that are discarded, count in ERR_STALE as
while it is 1.

Four examples, each with input back to back and consecutive indices from
n on:

* Receive symbols n+2 to n+10 are missing, and their partners are sent.
  The partners of n+2 open a context at position n+2 while receive n+1 is
  in the block, and receive n+11 is placed at n+11. That context is then
  discarded, the partners of n+3 to n+10 are placed 1 to 8 below R and
  dropped, and the partners of n+11 join its context. With the partners
  missing too, the leakage of n+11 follows that of n+1 and is placed at
  n+11, ahead of R = n+1, so it waits for or opens the context of n+11.
* The leakage source holds back from n+3 on until receive n+14 has
  started. The leakage floor is n+3, so the leakage of n+3 is placed at
  n+3, 11 below R, and dropped, as are those up to the first whose receive
  symbol is still in the block.
* Receive n and n+16 have one index, with the fifteen symbols between
  missing from every stream. The leakage of n+16 follows that of n and is
  placed at n+16, above R = n, so it opens a context of its own, which
  receive n+16 joins.
* The same, with the first leakage after a reset coming after receive
  n+16 has started. Its floor is R - 12 = n+4 and its join floor is below
  n, so it joins receive n, the oldest receive symbol in the block with
  its index, and the leakage of n+16 then follows at n+16.

This holds for every input within the limit for sources that the
interface gives under Stream rules. A receive symbol with the index of
the one before it is taken as the one 16 later. A partner symbol more than
12 indices behind R whose receive symbol has left (dropped with the wrong
count, or passed through while CTRL.EN is 0) is placed 16 too high, and a
symbol after a gap longer than the rule allows is placed 16 too low.
Either can then meet another symbol's context, as in release 2.1, and the
later symbols of its stream stay 16 off. Data sent out of the stream
order is placed 16 indices later than its own. In each case the stream
stays 16 off until the receive stream is idle or the core is reset, when
the floors are set again.

One input within the limit also goes wrong in release 2.2. A symbol sent
without tlast runs on into the next symbol of its stream when that one has
the same index, which it has when the fifteen between are missing, and
the two are framed as one symbol of the wrong count. That stream then has
one start fewer than the others and stays 16 off in the same way. Release
2.3 mends this (Release 2.3: symbols end at their count).

Build and checks
~~~~~~~~~~~~~~~~

``flow/dense22.mk`` runs each of release 2.0's targets as
``dense22-NAME`` on release 2.2's build folder (``build/dense22``),
patches, configuration and outputs, with release 2.1's constraints
(``constraints/dense21``), so no file that release 2.0 or 2.1 reads
changes. ``make dense22-checks`` runs release 2.0's own checks on release
2.2's database and the reset edge simulation.

The bench keeps its twelve runs. ``test=outage`` gains receive gaps of 9
to 15 symbols, with and without their partners and with partners waiting
at their ports across the gap, ``test=partner`` a leakage stream held
back by 9 and 11 receive symbols and one with a gap of 20, and
``test=cut`` repeated indices and an fe reset across a receive idle. Each
of these scenarios fails on release 2.1. The late legs of
``test=partner`` now send the late partner of a symbol ahead of the next
symbol's on the same port, as the stream order requires.

Release 2.2 has its own sign-off configuration
(``signoff/sic_dense22.toml``). It includes release 2.0's limits and feed
points, keeps release 2.1's modes, constraints, macros and crossings, and
reads release 2.2's patched copy and its synthesis. It plants the faults
below, and each must make its check fail.

.. list-table:: Planted faults of release 2.2
   :header-rows: 1
   :widths: 26 48 26

   * - Fault
     - What it changes
     - Check that must fail
   * - dense22_rev_four
     - INFO.REV is left at 4 in the patched copy.
     - bench
   * - pairing_window_only
     - Partner floors ignore the stream's own last symbol, so every
       partner symbol is placed as after a reset.
     - bench
   * - pairing_floor_unheld
     - Partner floors are not raised with the receive position.
     - bench
   * - pairing_join_exact
     - A partner joins only the context at the position that it would
       take, never an older receive symbol with its index.
     - bench
   * - pairing_passed_waits
     - Partner data at or below the receive position waits for a context,
       as in release 2.0.
     - bench
   * - dense22_disabled_drop
     - Partner symbols are dropped at once while CTRL.EN is 0, as in
       release 2.0.
     - bench
   * - dense22_reset_assert_at_once
     - The reset synchronizers assert at once, as in release 2.0.
     - reset edge simulation
   * - dense22_keepout_shrunk, dense22_pins_swapped,
       dense22_bank2_flipped, dense22_window_far,
       dense22_spare_group_removed
     - Release 2.0's floorplan, ring reach and spare faults, on release
       2.2's layout.
     - floorplan check, ring read reach, spare report

Results
~~~~~~~

Run r15 routed release 2.2 with no violation and signed it off
(``runs/r15_order.rst``). At SS the setup slack is +23.7 ps in func and
+3,607 ps in shift. The hold slack is +7.9 ps in func at FF, and +2.7 ps
at worst, on a port input in shift at FF. The clk_core tree reaches its
registers in 272.4 ps at SS with 22.0 ps of skew, and the scheduled
offsets are at most 61.7 ps and within 3.4 ps of plan. Synthesis gave
51,565 cells, 1,116 more than release 2.1, for the positions and floors.
The workload power is 73.1 mW and the static drop 2.39% on VDD and 2.01%
on VSS. The spare stage placed 39 groups (702 cells). The bench's cycle
figures are release 2.0's (7,964 symbol cycles, 13,516 latency cycles).
With input back to back and receive symbols 6 to 14 missing, every later
symbol left cancelled except the first after the gap, whose observation
came after its partner deadline behind the nine dropped observations, and
ERR_STALE read 27. With the same nine missing from every stream, all 21
symbols left cancelled.

Release 2.3: symbols end at their count
---------------------------------------

Release 2.3 is release 2.2 with every symbol ended at its count of beats,
so that a symbol sent without tlast no longer takes the next symbol of its
index with it. INFO.REV reads 6. The change is one patch to the RTL and
the bench, ``eco/symbol_count.patch``, which make applies after release
2.2's five patches to a copy in ``build/dense23/src``. The layout is new,
made by release 2.0's floorplan scripts and settings with release 2.1's
constraints, and the limits are release 2.0's. Release 2.2 is unchanged,
and everything that this section does not name is as in release 2.2. What
software and the SoC see is given in :doc:`interface` (Release 2.3:
symbols end at their count).

Where a symbol ends
~~~~~~~~~~~~~~~~~~~

Up to release 2.2 a beat with the open symbol's index always continues
that symbol. A symbol sent without tlast therefore runs on into the next
symbol of its stream when that one has the same index, which is the one
16 later when the fifteen between are missing. The two are framed as one
symbol of the wrong count, the stream has one start fewer than the others,
and its later symbols are placed 16 too low, where they meet other
symbols' contexts until the receive stream goes idle or the core is reset.

In release 2.3 a symbol also ends at the last beat of its count (792
receive, 480 observation, 240 reference or 412 leakage beats), and the
next beat starts the stream's next symbol, whatever its index. A symbol
without tlast on that beat has the wrong count. With receive n+2 sent
without tlast and receive n+18 right after it, for example, n+2 is
dropped and counted in ERR_RX, and n+18 starts at its own first beat, is
placed 16 above n+2 and pairs with its own partners.

A symbol that starts right after one of its index that ended at its count
without tlast is either the symbol 16 later or the rest of a symbol sent
with too many beats. The sequencer can tell the two apart only at the end:
the symbol 16 later ends at its own count, and a rest ends short of it, at
its tlast or at a change of index.

* On the receive stream such a symbol is taken like any other and placed
  16 above the one before, since its beats must reach the ring as they
  come. A rest is dropped with the wrong count, so an over-long receive
  symbol counts twice in ERR_RX. The rest's start has passed the contexts
  below it, so partner data already placed for the next receive symbols is
  dropped and counted in ERR_STALE, and those symbols leave unchanged.
  Pairing is right again from the first receive symbol whose partners
  reach the core after the rest has ended.
* On a partner stream such a symbol is taken and dropped from its first
  beat, and not counted. If it ends at its count it keeps the place 16
  later, so its receive symbol leaves unchanged with ERR_PARTNER and the
  stream's next symbol pairs as usual. If it ends short, the stream's
  floors return to where they were before it started, so an over-long
  partner symbol costs only its own receive symbol.

A partner symbol of this kind is kept out of the ring because a rest that
waited for a context would hold up its stream while the receive stream and
the partners ahead of it take the free slots first, and the next symbol's
partner behind it could miss its deadline. Dropping it costs the symbol 16
later its partner when that symbol is not a rest, as with the leakage of
n+18 after the leakage of n+2 sent without tlast.

Receive gaps
~~~~~~~~~~~~

A receive start that skips positions, because receive symbols are missing
or because it is the one 16 later, leaves the partner data of the skipped
symbols still to come. Release 2.2 raises the partner floors to 12 below
the new receive position at once, so such data that reaches the core 13
or more below it is placed 16 too high, where it meets a later symbol's
context. With the partners of n+3 to n+17 sent back to back after receive
n+2, for example, those of n+4 reach the core 14 below receive n+18.

Release 2.3 keeps the last receive gap. Until a partner stream's floor
has passed the gap, the floor is raised no higher than the gap's first
position and no lower than the join floor, 32 below the receive position,
so that data is placed by its stream's own order and dropped. A gap opened
while an earlier one is still pending reaches down to the earlier one's
first position. The gap is forgotten once every partner stream has passed
it, which the bound of 32 brings about before the positions compared can
wrap. The first receive start after a receive idle opens no gap, since the
idle has set the floors. A receive rest skipped nothing, so it puts back
the gap that was pending before it started.

Outside the limit
~~~~~~~~~~~~~~~~~

Release 2.3 needs the limit that the interface gives under Stream rules.
Inputs outside it that release 2.2 handled well:

* A symbol sent with twice its count of beats or more. At the port it is
  the same as a symbol sent without tlast followed by the one 16 later, so
  release 2.3 takes it as two. On the receive stream the second part
  leaves as a symbol of its own when it has exactly the count and tlast,
  and otherwise as a rest, and the partner data of the receive symbols
  after it is dropped until every partner stream has passed the gap that
  it opened. On a partner stream its second part keeps the
  place 16 later, that stream stays 16 ahead, and its later symbols can
  meet other symbols' receive symbols until the receive stream is idle or
  the core is reset.
* A partner symbol sent without tlast and short of its count, followed at
  once by the symbol 16 later, or sent without tlast and followed at once
  by a symbol 16 later that is itself short. Either pair looks like a
  symbol with too many beats followed by the next one, so the stream gives
  back the place 16 later and stays 16 too low.
* A partner stream that skips more than 16 symbols while it is still
  behind a receive gap. Its symbols are placed 16 too low and dropped
  until it has passed the gap.

Build and checks
~~~~~~~~~~~~~~~~

``flow/dense23.mk`` runs each of release 2.0's targets as
``dense23-NAME`` on release 2.3's build folder (``build/dense23``),
patches, configuration and outputs, with release 2.1's constraints
(``constraints/dense21``), so no file that releases 2.0 to 2.2 read
changes. ``make dense23-checks`` runs release 2.0's own checks on release
2.3's database and the reset edge simulation.

The bench keeps its twelve runs. ``test=cut`` gains a receive symbol sent
without tlast and followed by the one 16 later, alone and with the
partners of the fifteen between sent back to back, a receive symbol sent
40 beats too long, and a receive symbol sent 8 beats too long after a
receive gap whose partners are still coming. ``test=partner`` gains a
leakage symbol sent without tlast and followed by the one 16 later, a
leakage symbol sent 40 beats too long, a reference symbol sent 30 beats
too long and ended by the next index, and a leakage symbol sent 200 beats
too long while the receive symbols after it wait for their leakage.
``test=reset_lead`` now counts its 800-beat receive symbol twice in
ERR_RX. The scenarios without tlast, the receive symbols sent too long and
the rest after a gap fail on release 2.2. The partner symbols sent too
long pass on it and guard the rules for rests. ``tb/README.rst`` gives
each scenario's checks and results.

Release 2.3 has its own sign-off configuration
(``signoff/sic_dense23.toml``). It includes release 2.0's limits and feed
points, keeps release 2.1's modes, constraints, macros and crossings, and
reads release 2.3's patched copy and its synthesis. It plants the faults
below, and each must make its check fail.

.. list-table:: Planted faults of release 2.3
   :header-rows: 1
   :widths: 26 48 26

   * - Fault
     - What it changes
     - Check that must fail
   * - dense23_rev_five
     - INFO.REV is left at 5 in the patched copy.
     - bench
   * - framing_tlast_only
     - A symbol ends only at tlast, a change of index or a cut, as in
       release 2.2.
     - bench
   * - framing_rest_keeps_place
     - The rest of an over-long symbol keeps its place in the stream
       order.
     - bench
   * - framing_rest_takes_context
     - A partner symbol that may be a rest joins or opens a context like
       any other.
     - bench
   * - framing_gap_unheld
     - Partner floors are raised with the receive position across a
       receive gap, as in release 2.2.
     - bench
   * - framing_gap_kept_after_rest
     - A receive rest keeps the receive gap that it opened.
     - bench
   * - framing_gap_cleared_by_rest
     - A receive rest clears every receive gap, also one pending before
       it.
     - bench
   * - pairing_window_only, pairing_floor_unheld, pairing_join_exact,
       pairing_idle_join_low, pairing_passed_waits, dense23_disabled_drop
     - Release 2.2's pairing faults, on release 2.3's copy.
     - bench
   * - dense23_reset_assert_at_once
     - The reset synchronizers assert at once, as in release 2.0.
     - reset edge simulation
   * - dense23_keepout_shrunk, dense23_pins_swapped,
       dense23_bank2_flipped, dense23_window_far,
       dense23_spare_group_removed
     - Release 2.0's floorplan, ring reach and spare faults, on release
       2.3's layout.
     - floorplan check, ring read reach, spare report

Release 2.2's fault of a waiting partner start placed again is left out.
The receive gap keeps a raised floor below every waiting start's place,
so that fault changes nothing that a run can see.

Results
~~~~~~~

Run r16 routed release 2.3 with no violation and signed it off
(``runs/r16_count.rst``). At SS the setup slack is +32.9 ps in func and
+3,656 ps in shift. The hold slack is +10.4 ps at worst, in both modes at
FF on a scan input in the convolution array. The clk_core tree reaches its
registers in 272.8 ps at SS with 23.0 ps of skew, and the scheduled
offsets are at most 61.8 ps and within 4.4 ps of plan. Synthesis gave
52,128 cells, 563 more than release 2.2, for the counts, rests and receive
gap. The workload power is 73.2 mW and the static drop 2.06% on VDD and
1.48% on VSS. The spare stage placed 39 groups (702 cells). The bench's
cycle figures are release 2.0's (7,964 symbol cycles, 13,516 latency
cycles). With receive n+2 sent without tlast and receive n+18 next, n+2
was dropped and n+18 and every later symbol left cancelled. With the
partners of n+3 to n+17 sent back to back as well, they reached the core
up to 14 below receive n+18 and were dropped, ERR_STALE read 47, and
every symbol from n+20 on left cancelled, the two before it leaving
unchanged because their observations came behind the fifteen dropped
ones. With the leakage of n+2 sent without tlast and that of n+18 next,
n+2 to n+18 left unchanged and every later symbol cancelled.
