Design review
=============

The plan was read before design work by reviewers who had no part in it.
They worked concrete cases through it and reported only faults that a
failing case showed. A second reading of the plan added six cases (S1 to
S6). After the first signed-off layout (run r06), a reading of the RTL,
constraints, flow scripts, run records and bench notes added seven more
(I1 to I7). Release 1.1, a clipped-bin counter built as an ECO on release
1.0's routed database, changes the architecture, and a reading of its plan
gave five more (E1 to E5). Release 1.2, the 1.2 GHz speed grade, lays out
release 1.1's RTL again for a faster clk_core, and a reading of its plan
added five more (G1 to G5). Run r09, the grade's first layout, found one
more that the reading had not (G5's follow-up). Release 1.3, spare cells
added by ECO on release 1.1's routed database for later metal-only fixes,
changes the architecture again, and a reading of its plan by one reviewer
gave five more (SC1 to SC5). Release 1.4, which makes CLIP_BINS stop at
0xFFFF by wiring spares of release 1.3 in metal, changes the function and
the layout again, and a reading of its plan by one reviewer gave five more
(CS1 to CS5). Release 2.0, which lays release 1.4's function out anew in
the smaller slot of the DFE SoC's next version, changes the floorplan, and
a reading of its plan gave two more (DD1 and DD2). DD3 keeps a decision of
that plan which needs no fix. Release 2.2, which pairs partner data by its
place in the stream order, changes the sequencer's pairing rule, and two
readings of its plan, the second of the revised rule, gave the SO rows.
Release 2.3, which ends every symbol at its count, changes the framers and
the sequencer again. The bench's runs on its first form and a reading of
its RTL gave the FR rows. The table keeps each finding, what was done
about it, and the test or run that covers it. Run r08 is the ECO's run,
run r09 the grade's first layout, run r10 the grade's sign-off with the
corrected bench, run r11 the spares' run, run r12 the metal-only fix, and
run r13 release 2.0's first placement.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With input offered back to back the ring stays full, so a symbol's
       latency grows to about four symbol periods (33,186 cycles at three
       lanes) against the 30,166-cycle bound.
     - high
     - The bound holds at the radio's symbol cadence. The workload run
       paces symbols at 10,034 cycles for the latency and then offers them
       back to back for the throughput.
     - bench ``test=workload`` (latency_cycles, symbol_cycles)
   * - R2
     - Neither estimator schedule gave 7,920 cycles: two lags at a time
       takes 8,160, and tone halves need a buffer read every cycle.
     - medium
     - 16 lag pairs share obs[i], and the 33rd lag is split by tone halves
       (7,920 MAC cycles). The energy is summed as the reference arrives.
       The specification's budget with fill is 8,000 cycles.
     - bench ``test=workload`` (EST_CYCLES, symbol_cycles)
   * - R3
     - At LANES = 5 a window step straddles two kernel groups while one
       shaped tap is broadcast, so 44 bins a symbol come out wrong.
     - medium
     - LANES is 3, 4 or 6, checked at elaboration.
     - elaboration at LANES = 5 fails (convolution unit bench); bench at
       LANES = 6
   * - R4
     - A single-port tap memory lets the estimator's writes for symbol n+1
       meet the shaper's reads for symbol n under ul_tready back-pressure.
     - high
     - The tap memory is a register file with separate read and write
       ports, and its regions follow the ring slots, so a write never
       meets a read of the same region.
     - bench ``test=backpressure``
   * - R5
     - Weights loaded soon after disabling mix into symbols still being
       convolved, and a write can be lost.
     - medium
     - STATUS.IDLE (disabled and drained); a kernel write while IDLE is
       clear gets PSLVERR and is dropped. The configuration is latched per
       symbol.
     - bench ``test=kernel``
   * - R6
     - A reset of one domain puts the toggle handshakes out of step, so the
       core and the registers disagree and a false interrupt can follow.
     - high
     - Every handshake is reset from both sides; the APB side resends the
       whole configuration after either reset; the first status snapshot
       after a reset raises no interrupt.
     - bench ``test=reset_core``, ``test=reset_fe_apb``, ``test=reset_transfer``
   * - R7
     - Streams carry no symbol identity, so a reset or a missing symbol
       shifts every later pairing.
     - high
     - tuser carries the index modulo 16 and the streams are paired by it;
       a partial or wrong-count symbol is never joined to the next.
     - bench ``test=reset_lead``, ``test=cut``
   * - R8
     - Late clock groups raise the mean clk_core arrival, so port registers
       drift from it and port budgets come out short.
     - high
     - Budgets count from the mean arrival of all registers of the clock;
       port registers stay within 30 ps of it.
     - clock-tree report; sign-off clocks check
   * - R9
     - The locked cell ceiling reads as a planned size of 102,000 cells.
     - medium
     - None: the ceiling is twice the estimate. LANES is set at the first
       synthesis to come nearest 51,000 cells.
     - first synthesis record in runs/
   * - R10
     - A late clock group on top of the nominal insertion delay breaks the
       350 ps bound.
     - medium
     - Nominal insertion plus the largest late offset stays within 350 ps;
       early offsets are preferred.
     - clock-tree report
   * - R11
     - An 888.9 ps period is longer than the specification's 888.889 ps.
     - low
     - The constraints use 888.889 ps and 2,034.505 ps.
     - ``signoff run --early`` in CI
   * - R12
     - Scan flops time SI and D in every mode, so scan_in is timed in func
       and every functional input in shift.
     - low
     - Every port has a budget in both modes.
     - ``signoff run --early`` in both modes in CI
   * - S1
     - With the transmit DFE one symbol ahead, a new reference or leakage
       can overwrite a buffer or ring slot that is still being read, while
       the symbol is still marked cancelled.
     - high
     - A stream's new symbol opens a context only with a free slot and a
       free buffer; otherwise tready falls. This is the lead limit.
     - bench ``test=lead``
   * - S2
     - After a receive outage, pairing modulo 16 can match a fresh receive
       symbol with transmit spectra 16 symbols old.
     - high
     - Transmit data without a receive partner is dropped after 20,068
       cycles, and while the receive stream is idle transmit beats are
       taken and dropped. Releases up to 2.0 left data that waited at a
       port for a context untimed, and let partner streams run ahead while
       CTRL.EN was 0; release 2.1 drops partner data as soon as the receive
       stream has passed its index, and keeps the lead limit while
       disabled (run r14).
     - bench ``test=outage``; from release 2.1 also ``test=partner`` and
       ``test=lead``
   * - S3
     - With no rule for a missing partner, a stopped transmit stream fills
       the ring and stops the uplink.
     - high
     - Partners must be complete 10,034 cycles after the first receive
       beat; otherwise the symbol leaves unchanged.
     - bench ``test=partner``
   * - S4
     - A symbol cut by a clk_fe reset can be joined to the next one and pass
       the count check at 300 + 492 bins.
     - high
     - The FIFO reset reaching clk_core, or a change of index, ends the open
       symbol with the wrong count; counting restarts at the next beat.
     - bench ``test=cut``, ``test=reset_fe_apb``
   * - S5
     - A damaged receive symbol leaves marked like an intact uncancelled
       one, with misplaced bins.
     - high
     - A receive symbol with the wrong count is dropped and counted;
       only complete receive symbols leave.
     - bench ``test=cut``, ``test=reset_core``
   * - S6
     - With symbols always in flight while disabled, STATUS.IDLE never sets
       and the kernel cannot be loaded without stopping the radio.
     - medium
     - A disabled block passes receive symbols through unchanged; IDLE
       means disabled with no symbol left that will read the kernel
       memory.
     - bench ``test=kernel``
   * - I1
     - The outline was fixed only by the floorplan settings, so a later
       floorplan could change the die that the integration notes and the
       SoC's placement rest on.
     - low
     - The die area joins the limits (44,231 to 44,232 um2, the
       257.58 x 171.72 um die of every run).
     - sign-off goals, run r07
   * - I2
     - Logic that never acts: the undecided factor of the observation and
       reference join terms, the second entry of each framer's output
       queue and the writers' ready signals never changed an output, and
       the argument for it rested on proofs that are not kept.
     - low
     - Taken out of the RTL. Assertions in the sequencer, ring_ctrl and
       obsref_buf check in every bench run that a decided context never
       holds a buffer and that no packer completes a word while its last
       word is still held. The buffer term of the reference join stays,
       because a late reference's first beat would otherwise replace the
       energy of a newer symbol's buffer.
     - bench ``test=partner`` (late partners into the next symbol's
       buffer), mutants and coverage run mut5
   * - I3
     - Chains 0 to 5 held 1,618 to 1,625 clk_core flops, chain 6 the 214
       clk_fe flops and chain 7 the 433 clk_apb flops, so every shift took
       1,625 cycles where balanced chains need about 1,300.
     - medium
     - Chains 6 and 7 start with the clk_fe and clk_apb flops and go on
       into clk_core through a lockup latch clocked by the launching side.
       All eight chains hold 1,266 flops.
     - floorplan check (chain balance and latches), scan shift
       simulation, shift timing of run r07
   * - I4
     - The project's own checks (floorplan check, clock report, cell mix,
       scan shift and reset simulations) had been seen to fail only on
       scratch copies that were not kept.
     - medium
     - Each has a planted fault in the sign-off configuration, which must
       make it fail and print its message.
     - sign-off faults check, runs r07 and the release run
   * - I5
     - The skew schedule named a pin and a slack, not the path that needs
       each offset, nor its arrivals at the fast corner, where the offsets
       move hold trouble.
     - medium
     - The clock report writes the schedule from the databases: the worst
       path behind each offset with its check and corner, its slack on the
       placed database without the offset and on the routed one with it,
       and the planned and achieved arrivals at SS and FF.
     - ``make clock-report``, run r07
   * - I6
     - The hand-off timing models were not compared with the routed block,
       so a model written from the wrong database or with the driving cell
       counted in would reach the SoC unnoticed.
     - medium
     - ``make handoff`` compares each corner's Liberty with the block's own
       port timing on extracted parasitics (within 2 ps) and the LEF with
       the DEF.
     - ``make handoff``, run r07
   * - I7
     - The hand-off LEF obstructed every layer over the whole outline, the
       monitor's keep-out included, so the SoC could not place or wire the
       monitor under the block.
     - medium
     - The LEF leaves the keep-out open below M5, where the block has no
       shape, and the LEF check fails a LEF that covers it.
     - ``make handoff``, run r07
   * - E1
     - A fresh synthesis of the patched RTL has no scan flops or chains, no
       clock tree or hold buffers, none of the routed design's sizes and Vt
       choices, and renames logic outside the change. Laying release 1.0's
       routed design onto it loses its closure, chains and skew schedule,
       or counts thousands of changed cells against a change of a few
       hundred, and the frozen placement and clock-tree checks fail.
     - high
     - The ECO netlist is release 1.0's final netlist with a delta of the
       changed cones, taken from a synthesis of the patched copy that is
       also the reference for equivalence. Every other cell keeps its
       name, size, Vt, place, scan and clock connection. Each net that the
       delta reuses is proved equal, and a released register whose next
       state changes without being listed stops the delta.
     - release 1.1 sign-off: the frozen check against release 1.0's final
       DEF (ports, pins, pin order, outline, placement, clock tree),
       equivalence with the patched synthesis, and the goals on cells
       added and removed; run r08: frozen 7 of 7, 428 cells added, 84
       removed, 0 moved, equiv and rtl passed, and the equivalence
       checker proved the ECO's netlist equal to the patched RTL
   * - E2
     - The clk_core leaves nearest the output stage belong to the gated
       convolution lanes. A counter clocked from one stops while the gate
       is off, misses pairs and a clk_core reset, and differs from the
       ungated RTL. On a scheduled leaf the new sinks take its offset, up
       to 100 ps from the balanced sinks, past the 80 ps skew limit.
     - high
     - Each new register becomes a sink of a leaf that clocks released
       registers of its own unit on the same clock net of the synthesis,
       so it is ungated and on its own clock. Leaves that reach a macro
       clock pin, where every scheduled offset is, are passed over, and
       of the rest the one with the nearest sink is taken. Skew and port
       registers are checked again on the ECO's database.
     - ``make eco-clock-report`` (skew, offsets against the schedule,
       port registers), the leaf choice of ``make eco-apply``, which logs
       each new register's leaf, equivalence and the bench on the ECO's
       netlist; run r08: clk_core skew 18.4 / 18.8 / 21.1 ps at SS / TT /
       FF, insertion 269.3 ps, port registers within 12.6 ps of the mean,
       sign-off's clocks check (slew) 16 of 16
   * - E3
     - With ul_tready low at the end of a symbol, clipped pairs wait in the
       output stage's port register and the spare entry behind it. A count
       taken when a pair is formed includes them, so a snapshot reads more
       bins than the uplink has taken.
     - medium
     - The two clip flags travel with each pair, and the count adds them
       one clk_core cycle after ul takes the beat.
     - bench reads with ul_tready held low, compared with the model's
       count of accepted clipped bins: two holds with four exact reads
       each in the clipping phase of ``test=kernel``, and the hold of
       symbol 8 in ``test=reset_core``. A copy of the RTL that counts at
       formation fails both (10,118 read against 10,114, and 270 against
       266). The long holds of ``test=backpressure`` fall on symbols that
       do not clip, so they only confirm a count at rest.
   * - E4
     - A counter that counts at formation, saturates, or is narrower than
       16 bits passes if CLIP_BINS is compared only after the drain. No
       run clips 42 symbols, so bit 15 never toggles, and 0x02C is never
       read in the first cycle after a reset.
     - medium
     - Every run compares CLIP_BINS with the model at its end, and reads
       during traffic are judged over the snapshot's age. ``test=kernel``
       ends with a clipping phase under full-scale weights (one symbol of
       case c2 and 83 of c6) that takes the count past 32,768 and through
       its wrap, so every bit rises and falls. Each reset run reads 0x02C
       in the first clk_apb cycle after its resets. All of it fits in the
       twelve existing runs.
     - bench ``test=kernel``, and the first reads after each reset in
       ``test=reset_core``, ``test=reset_fe_apb``, ``test=reset_min``,
       ``test=reset_lead``, ``test=reset_transfer`` and ``test=cut``. Six
       faulty copies of the RTL each fail it (Top-level testbench,
       Clipped-bin counter): counting at formation, saturating, 15 bits,
       REV = 0, no clear by a core reset, and the APB copy cleared by a
       core reset. Mutants and coverage run cm1 caught 30 of 30 and 20 of
       20, but none of its mutants fell in the new logic.
   * - E5
     - Release 1.0's final DEF is filled, so the ECO has no free site until
       fillers go, and each removed filler is a start cell that the frozen
       placement check and the cells-removed goal count.
     - medium
     - The ECO's last step puts every filler of release 1.0 back, with its
       name and place, wherever no ECO cell stands, and new fill goes only
       into the gaps left. The goals bound logic cells. Sign-off's frozen
       check counts no fill at all (a displaced filler listed among the
       exceptions fails it as a name that matches no change), so the
       [frozen] table starts from release 1.0's final DEF with the fill in
       it, lists only the cone cells and the new clock sinks, and the run
       record counts the displaced fillers.
     - the fill restoration of ``make eco-final`` and the [frozen]
       exceptions, with sign-off's frozen check and goals on the ECO's
       database; run r08: 94,396 fillers put back, 525 displaced, 657 new,
       frozen check 7 of 7 and goals 8 of 8
   * - G1
     - The plan put the grade's changes into files that the released
       builds read: a new skew plan in the clock-tree settings, moved
       macros in the macro settings, the new period in the released
       clk_core and crossing constraints, or a new SDC file that the
       constraint wildcard picks up. Each of them feeds release 1.0's
       stages or release 1.1's ECO stages, so make rebuilds both releases
       from changed inputs and their final DEFs no longer match r07's and
       r08's. The grade's skew schedule would also overwrite release
       1.1's, which ships with its views.
     - high
     - Everything of the grade is its own and is selected from one make
       include: its SDC files outside the released ones, flow settings by
       stage, design description, synthesis settings, skew schedule file
       and build folder. No file that a released stage reads changes, and
       ``make signoff`` compares the final DEFs of both releases with
       r07's and r08's.
     - run r09: both releases rebuilt from the committed files before the
       grade's first stage, their final DEF hashes in
       ``runs/released_defs.sha256``, which ``make signoff`` checks after
       both releases and before the grade; a fresh clone of 29dd3ac
       ran ``make signoff``, and both hashes matched
   * - G2
     - The port budgets count from the block's mean clock arrival, for
       clk_core about 262 ps at SS and 173 ps at FF in r08, and the plan
       did not hold it for the new trees. A clk_core tree that lands
       11 ps earlier makes transmit data that the SoC delivers 400 ps
       after release 1.1's mean arrive 411 ps after the grade's, so the
       block is 11 ps short inside while the grade's own sign-off passes.
       A later mean costs the SoC setup on the uplink outputs and hold on
       the transmit inputs at FF.
     - high
     - Each functional clock's tree is built to release 1.1's mean
       arrival within 10 ps at SS and at FF. The clock report measures
       it, and the integration notes state it.
     - the clock report on the grade's database against release 1.1's
       (``make grade-clock-report``); run r09: clk_core +5.6 ps at SS and
       +5.2 ps at FF, clk_fe +0.7 and +2.5 ps, clk_apb -4.5 and -3.5 ps
   * - G3
     - The plan read the release schedule's macro offsets as late, but
       every clk_core macro is clocked 25 to 60 ps early (ring bank 0 at
       201.9 ps against a mean of 261.9 ps at SS). Read as late, the
       macro read paths looked short, and 269 + 60 = 329 ps of insertion
       left 21 ps for a late lane group, below the 29.5 ps that the
       shaped-tap broadcast needs, which would have ruled out a skew fix.
       About 80 ps are in fact left.
     - high
     - The plan now says that the early macro clocks help the macro read
       paths and cost the macro input setup paths (address, enables and
       write data), which keep 833.3 - 25 - 60 - 50 = 698 ps, and that
       about 80 ps remain above release 1.1's 269 ps of insertion for a
       late group.
     - the grade's skew schedule (``signoff/skew_schedule_1200.csv``,
       run r09), each offset with its path and placed and routed slack:
       every offset within 4.4 ps of plan, the macro input paths at
       +98.6 ps or more with their early clocks at placement
   * - G4
     - The plan took its list of failing paths from release 1.0 (r07),
       but the grade builds release 1.1. In r08 the CLIP_BINS counter is
       a ripple adder under the release's synthesis settings and met
       timing only through the ECO's repair, which ended at +16.5 ps, and
       ul_tready into the output stage's spare entry was the worst path
       at sign-off, +19.6 ps. With 55.6 ps less period those slacks fall
       36 to 39 ps short, more than the 29.5 ps of the shaped-tap
       broadcast, and the same settings would map the same adder.
     - high
     - The list starts from r08's reports. The grade's synthesis settings
       map that adder for speed, and ul_tready's fanout (the skid's load
       enables and the accepted-flag registers) is buffered and sized
       from the east pins, where the output stage sits.
     - the grade's placed timing report by path class (``make
       grade-path-classes``) and its sign-off slack; run r09: the counter
       +222.5 ps and ul_tready +69.3 ps at placement, setup +26.1 ps at
       sign-off
   * - G5
     - The sequencer counts its deadlines in clk_core cycles. At 1.2 GHz
       the partner deadline (10,034 cycles) is 8.36 us and the estimate,
       stale-context and receive-idle limits (20,068 cycles) are 16.72 us,
       against one and two shortest symbols of 8.92 and 17.84 us. A
       partner that is complete 8.5 us after T0 is cancelled by release
       1.1 and left uncancelled by the grade.
     - medium
     - No RTL change, since the grade keeps release 1.1's RTL. The
       latency bound still holds, and the specification and the interface
       give both times for the SoC's transmit DFE. The bench runs at the
       grade's clock with the same cycle deadlines.
     - the bench at 0.833333 ns, whose partner, lead and outage runs
       judge the deadlines in cycles; run r09: lead and outage pass, and
       partner fails only on the bench's own pass-through deadline, a
       constant for 1.125 GHz (G5's follow-up); run r10: all twelve runs
       pass at 0.833333 ns
   * - G5, follow-up
     - The bench counts the receive line in a pass-through symbol's
       deadline as a constant 1,813 clk_core cycles (792 bins at
       491.52 MHz, at 1.125 GHz). At 0.833333 ns the line lasts 1,934
       cycles, so the deadline falls 121 cycles short, and uncancelled
       symbols that leave after 2,347 cycles (1,956 ns, earlier in time
       than release 1.1's 1,980 ns) fail reset_transfer and partner. The
       reading of G5 checked the sequencer's cycle deadlines but not the
       bench's own constants.
     - medium
     - The bench works the line's length out from the clk_fe and clk_core
       periods, rounded up (1,813 at 1.125 GHz, 1,934 at 1.2 GHz), so the
       deadline is 2,337 cycles as released and 2,458 at the grade's
       clock. Nothing else in the bench changed.
     - the bench at both clocks, which prints each pass-through deadline
       with its worst margin (run r10: 110 cycles at 1.125 GHz and at
       1.2 GHz); the planted fault late_pass_through in
       ``signoff/sic.toml`` and ``signoff/sic_1200.toml``, which holds
       such a symbol back by 200 cycles; and the grade's whole sign-off
       with coverage and mutants at 1.2 GHz (run r10)
   * - SC1
     - The spare flops are cells with a clock pin, so sign-off's
       clock_tree item counts each as an added sink, and a [frozen] table
       that keeps the clock tree with no exception fails on every one.
     - high
     - The [frozen] table lists the spare flops by name under its
       exceptions, with the reason that their clock pins are tied; it is
       generated from the insertion (``make spare-frozen``). Everything
       else stays frozen.
     - sign-off's frozen check on release 1.3's database (run r11: 88
       exceptions, placement and clock tree otherwise kept)
   * - SC2
     - The floorplan check fails any flop off the chains that is not a
       scan flop, lockup latch or reset synchronizer, so plain D spare
       flops fail the project's own checks, and a fix that uses one leaves
       a register that can never be scanned. The plan also assumed that
       release 1.1's new registers were plain flops; they were scan flops
       stitched into the chains.
     - high
     - The spare flops are the chains' scan flop with every input tied, so
       a fix can stitch a used one into a chain in metal. The floorplan
       check and the scan shift simulation's chain table exempt exactly the
       ``spare_cell_`` flops whose every input is on their own group's tie
       net, and still fail on any other flop off the chains.
     - the floorplan check and scan shift simulation on release 1.3's
       database (run r11: 88 spare flops exempted, 10,198 scan flops on
       the chains), and the planted fault spare_flop_untied (SE on the
       scan enable net), which the floorplan check fails
   * - SC3
     - Taking a dont_touch spare's input off its tie net stops the
       database with a dont_touch error, and two inverters in series on a
       net need two new nets, which neither edit kind of the plan (a pin to
       an existing net, a released pin moved) can make, so no fix could
       drive anything from a spare.
     - high
     - A third edit kind makes a new net driven by a spare's output pin.
       The metal-only stage clears dont_touch on exactly the spares that
       its list names, makes the edits, and sets it again. It refuses a
       list that names a cell that is not a spare as a new driver.
     - the metal-only stage's trial (two spare inverters in series on a
       non-critical net) with sign-off's base-layer frozen check,
       equivalence, routing and timing, and its refusal of a bad list
       (run r11)
   * - SC4
     - Release 1.1 clocked each new register from an ungated leaf of its
       own unit that reaches no macro, and moved registers beside that
       leaf, since a counter 66 um away reached 71 ps of clock slew against
       60 ps. A spare cannot move, and the nearest ungated leaf beside the
       tap memory is its read-clock chain, scheduled 45 ps early at SS and
       31 ps at FF, which would move the memory's offset off plan and cost
       short paths from the new flop about 31 ps of hold at FF against
       r08's +9.9 ps.
     - high
     - A used spare flop takes an ungated, unscheduled leaf of its own
       unit and clock, never a macro's chain. Groups in the register file,
       status handshake, sequencer and output stage are placed within
       3.5 um of a sink of such a leaf, and the spare report gives each
       one's distance.
     - the spare report on release 1.3's database (run r11: 6 groups in
       those units, 3.50 um at worst against 5 um)
   * - SC5
     - On a square grid of pitch p the worst Manhattan distance is p, and
       with one inner group removed every point near it is still within p
       of an axis neighbour, so the spare report passes a layout with a
       group missing and a planted removal would not be caught.
     - medium
     - The groups lie on a diagonal lattice (rows 25 um apart, groups
       50 um apart along a row, alternate rows shifted by 25 um), whose
       25 um diamonds tile the area with every group needed. Groups are
       added by query where macros, the FIFOs or the keep-out cut the
       lattice.
     - the spare report, and the planted fault spare_group_removed, which
       removes the group whose loss uncovers most cells and fails the
       report's reach item (run r11)
   * - CS1
     - The first plan decoded the room from count bits 1:0 and the two
       accepted flags, the nets that start the counter's ripple. A 25 um
       branch with two or three gate pins adds about 5.3 fF (0.173 fF/um
       and the pins), and the scan flop's output at SS slows by about
       7.3 ps/fF at x1 (4.8 at x2, 3.2 to 4.0 at x3), so the ripple loses
       17 to 39 ps. No run had measured its margin (run r08 bounds it only
       by the worst path, +19.6 ps), and a metal-only fix can size or
       buffer nothing.
     - high
     - The room is the complement of S = count + accepted flags. It is
       below 2 exactly when count bits 15:2 are all ones and S[1] is one,
       and 0 when S[0] is one too. The trim reads count bits 15:2 at the
       outputs of their inverters, S[1:0] at the D nets of count bits 1:0
       and the port's flags, and leaves ul_tready's net, the accepted
       flags, the registers' QN outputs and the carry chain alone. A first
       layout that read the count at the QN outputs cost the ripple from
       count bit 1 4 ps at SS through the side inputs of its OR2 chain,
       so the taps moved to the inverters. Each new wire is priced on
       placement estimates before routing.
     - the counter's timing before and after, from each tapped net
       (``make sat-counter-timing``, in run r12's record), and the whole
       sign-off of release 1.4; run r12: the counter's worst setup at SS
       14.8 ps in the layout tool against release 1.3's 16.5 ps on the
       same path
   * - CS2
     - With count = 0xFFFF, accepted flags 01 and port flags 01 (a state
       reachable only from scan), 16-bit arithmetic gives room 0xFFFF and
       passes the flag, while a decode of count bits 1:0 and the flags
       gives room 0 and cuts it. The accepted flag's next state then
       differs, and equivalence, which compares next-state functions in
       every state, fails.
     - medium
     - The decode of CS1 equals the 16-bit arithmetic in every state,
       because S can be 0xFFFE or 0xFFFF only when count bits 15:2 are
       all ones. The patched RTL states the trim as that arithmetic
       (room = 0xFFFF - count - accepted flags, the port's flags cut to
       the room, bin 0's flag kept when one is cut), with the adder
       unchanged.
     - the equivalence proof of the edit list's netlist before routing
       (``make sat-dry-equiv``), and the equivalence checker on the final
       netlist (``make sat-equiv``)
   * - CS3
     - Beats of case c6 always carry two flags, and the held cases release
       two beats back to back, so no run takes a beat at 0xFFFC or 0xFFFD
       with one accepted flag pending. A decode that read room 1 as 2
       there would let 0xFFFD + 1 + 2 wrap to 0, and an RTL written the
       same way would pass equivalence with it.
     - medium
     - With the decode of CS1 only two states cut a beat, S = 0xFFFE and
       S = 0xFFFF. Directed cases reach both with beats of one and of two
       clipped bins, with ul_tready low at that moment.
     - the directed saturation cases of the patched bench with their
       cover points, and the planted trim that stops at 0xFFFE, which the
       bench must fail in sign-off's faults check
   * - CS4
     - The router's incremental session laid 29 neighbours again for 44
       tie nets in run r11, and 258 for 658 touched nets in run r08. The
       fix sits among the output stage's 257 near-critical cells, so a
       single re-laid neighbour would fail a goal of no more nets than the
       edit list touches on an intact layout.
     - medium
     - The goal allows twice the touched nets (96 for the list's 48), as
       the trial's did, and the run record names every re-laid neighbour.
       Their paths are timed with the touched ones.
     - sign-off's frozen and goals checks of release 1.4, and the run
       record's list of re-laid neighbours (2 in run r12: ``_024408_`` and
       ``net4174``)
   * - CS5
     - The spare report's connections item requires every spare input on
       its tie net and every output open, so every edit of the fix fails
       it. A group counts as complete while it holds every role, used or
       not, so coverage after the fix would read as release 1.3's.
     - medium
     - The report reads the release's edit list. It holds the tie rule for
       the unused spares only, checks every used pin against the list,
       counts a used spare as gone and gives the reach of each role beside
       release 1.3's figures. A removed group still fails its coverage
       item.
     - the spare report on release 1.4 with the edit list, and its planted
       removed group (sign-off fault sat_spare_group_removed)
   * - DD1
     - The plan first put ring bank 2 outside the hub's column. In any
       other column bank 0 or bank 1 and a channel lie between the hub
       and bank 2's pins, so its farthest read-data pin is about 54 um
       from the nearest point of the hub (75 um for the far end of its
       84 um pin edge), and its 256 read-data nets would have to pass the
       back of another bank.
     - high
     - Bank 2 stays flush north above the hub, in the hub's own column.
       That column must be at least about 37 um wide, because in the
       shorter die bank 2 shares the rows from about 65 to 85 um with the
       south row. The banks are oriented with their read-data pins
       nearest the hub, the window register is held in a region of the
       hub under bank 2, and the estimator moves north of the obs/ref
       buffers. The 45 um bound holds for read data only.
     - the macro table of release 2.0 in :doc:`specification`; the placed
       ring read reach (``make dense-ring-reach``), run r13: at most 29.3,
       29.2 and 39.2 um for banks 0, 1 and 2 against 45 um, where release
       1.0's placement gives bank 2 58.1 um; the planted faults
       dense_bank2_flipped and dense_window_far; release 2.0's sign-off
   * - DD2
     - The plan first sized the outline from synthesis to fill 70%, but
       the slot and the monitor are fixed. Such a die moves with the cell
       count, and a keep-out taken as 6% of it (55.0 x 36.7 um) is smaller
       than the monitor (62.6 x 41.9 um). Strips beside the monitor are
       then open to cells and to routing below M5, while a check of the
       same shares passes.
     - high
     - The die is the slot, and the limits lock its area at 33,678 to
       33,679 um2. The keep-out is the monitor's own rectangle, at
       x = 130.4 to 193.0 um and y = 89.9 to 131.8 um from the die's
       lower-left corner (7.8% of the die). 70% is the utilization that
       these give, measured and reported, not a figure that sizes the die.
     - sign-off's goal on the die area; the floorplan check of the
       keep-out's rectangle and layers, and its planted fault
       dense_keepout_shrunk; the utilization at first placement, run
       r13: 70.2%, with a keep-out of 2,658 um2 that covers the monitor
   * - DD3
     - Release 2.0 gates no macro clock, so every macro's clock pin
       toggles in every cycle of its clock, whether the macro is read,
       written or idle.
     - decision
     - None needed. The kit macros' Liberty charges 1.345 pJ on every
       edge of a macro clock pin, with no condition on the enables. A gate
       in front of a macro clock would lower only what the model charges,
       so the saving would be the models', not the design's.
     - the power figures of release 2.0's sign-off
   * - SO1
     - A partner stream placed from a floor of R - 12 after a reset, with
       every stream carrying only indices 16 apart back to back and the
       reference 2,500 cycles behind its receive symbol: the first
       reference comes after receive n+16 has started, is placed at n+16
       and joins it, and every later symbol leaves cancelled with the
       reference of the symbol 16 before.
     - high
     - A partner joins the oldest live context with its index down to a
       join floor of R - 32, so the first reference joins receive n.
     - bench ``test=cut`` (indices 16 apart, reference 2,500 cycles
       late); the planted fault pairing_join_exact
   * - SO2
     - Thirteen receive symbols missing with their partners sent: the
       partners of the first missing one wait for a slot, receive n+13
       takes it, and the waiting start, placed again from the raised
       floor, joins the receive symbol 16 later and shifts the partner
       streams by 16.
     - high
     - A partner start keeps the place that it took when its first beat
       reached the sequencer; the floors stay put while it waits.
     - bench ``test=outage`` (partners waiting across a gap); the planted
       fault pairing_wait_moves
   * - SO3
     - An fe reset while a receive symbol waits for partners that arrive
       during the receive idle: after the idle the partners of the next
       symbol with that index join the old context, the oldest in their
       range, and cancel it with their spectra.
     - high
     - While the receive stream is idle the join floor is one past the
       receive position, so no partner joins a context that started
       before the idle.
     - bench ``test=cut`` (fe reset with indices 16 apart); the planted
       fault pairing_idle_join_low
   * - SO4
     - The limit for sources first capped every gap at 15 symbols, which
       excludes receive outages and long transmit pauses that the rule
       handles, and it did not say where a symbol "comes".
     - low
     - The limit is stated once under Stream rules in
       :doc:`interface`, with the exceptions that the rule handles and
       the core as the reference point. It still rests on when a receive
       symbol starts in the core, which a source sees only roughly.
     - the bench's at-the-port checks of the limit in ``test=outage``,
       ``test=partner`` and ``test=cut``
   * - SO5
     - The plan's receive idle read as 20,068 cycles without a receive
       beat, so a receive symbol held back by full slots (ul_tready low)
       would start an idle and drop its partners.
     - low
     - The RTL counts a beat that waits at the FIFO's output as present,
       and the specification now says so.
     - bench ``test=backpressure`` (ul_tready low for 25 us with every
       symbol cancelled)
   * - SO6
     - ERR_STALE while CTRL.EN is 0: the plan said that beats dropped while
       disabled are not counted, but from release 2.1 partners pair while
       disabled and their drops and discards count.
     - low
     - The specification states the counts while disabled as from release
       2.1 on.
     - bench ``test=lead`` and ``test=partner`` (counters read at the
       ports)
   * - SO7
     - Partner data more than 12 indices behind whose receive symbol has
       already left (dropped with the wrong count, or passed through while
       CTRL.EN is 0), and a receive symbol without tlast followed by one
       with its index, with indices 16 apart: the stream is placed 16 off
       and stays so until a receive idle or a core reset.
     - high for those inputs
     - None in release 2.2. They lie outside the limit for sources or the
       framing rule (every symbol ends with tlast), which the
       specification lists. Holding each receive start as a join target
       until its partner deadline would cover the first kind.
     - not run
   * - SO8
     - A receive idle (an fe reset, or an outage) with back-to-back partner
       sources: partner beats are dropped at their ports' rate during the
       idle, the partner streams run more than 16 symbols ahead, and the
       first partner after the idle is placed 16 off.
     - high for such sources
     - None. Receive idle assumes sources that keep time with the radio,
       as in every release since 1.0, and the limit for sources excludes
       the case.
     - not run
   * - SO9
     - A partner context goes stale while its receive symbol is held back
       by ul_tready low, so that symbol leaves uncancelled as well as the
       one that was missing.
     - medium
     - None. The stale time is release 2.0's and counts from the
       context's opening.
     - not run
   * - FR1
     - The rest of a leakage symbol sent 40 beats too long, taken as a
       symbol of its own, waited 15,556 cycles at its port for a context
       while receive and earlier partner starts took the free slots, and
       receive n+1 missed its leakage.
     - high
     - A partner symbol that may be a rest is taken and dropped from its
       first beat. It keeps the place 16 later only if it ends at its
       count, and gives the place back when it ends short.
     - bench ``test=partner`` (leakage of 452 beats, reference of 270
       beats ended by the next index, leakage of 612 beats while receive
       symbols wait); the planted faults framing_rest_takes_context and
       framing_rest_keeps_place
   * - FR2
     - The partners of n+3 to n+17 sent back to back after receive n+2,
       with receive n+18 next, reach the core up to 14 below receive n+18.
       Floors raised to 12 below the receive position place those of n+4
       and n+5 16 too high, and later symbols leave cancelled with their
       observations.
     - high
     - The sequencer keeps the last receive gap, and a partner floor
       behind it is raised no higher than its first position.
     - bench ``test=cut`` (receive n+2 without tlast, the partners
       between sent); the planted fault framing_gap_unheld
   * - FR3
     - A partner symbol sent with twice its count or more, with tlast, is
       at the port the same as a symbol without tlast followed by the one
       16 later, so its stream is placed 16 ahead, and later symbols meet
       other symbols' partners. Release 2.2 dropped it as one symbol.
     - decision
     - The limit for sources excludes a symbol sent with twice its count
       or more, and the specification's release 2.3 section says what
       happens to it.
     - the reading's own runs of leakage symbols of 824 and 864 beats and
       a reference symbol of 480; not in the bench
   * - FR4
     - A receive symbol of exactly 1,584 beats with tlast leaves its
       second half on the uplink as a symbol of its own, and the partners
       of the next receive symbols are dropped while the partner streams
       pass the gap that it opened.
     - decision
     - As FR3: outside the limit, and described.
     - the reading's own run; not in the bench
   * - FR5
     - A receive rest that followed a receive gap cleared that gap with
       its own, so the partners of the skipped symbols still to come were
       placed 16 too high, and later symbols left cancelled with other
       symbols' observations.
     - high
     - A receive rest puts back the gap that was pending before it
       started.
     - bench ``test=cut`` (a receive symbol 8 beats too long after a gap
       of 14 with its partners sent); the planted faults
       framing_gap_cleared_by_rest and framing_gap_kept_after_rest
   * - FR6
     - The receive gap was never forgotten, and its 7-bit comparisons
       read it as ahead again some 80 positions later, when a leakage
       stream back from a gap of 21 was placed 16 too low and dropped for
       ten symbols.
     - medium
     - The gap is forgotten once every partner stream has passed it.
       Partner floors stay at least 32 below the receive position, so
       this happens before the comparisons can wrap.
     - the reading's own run of 120 symbols at the partner deadline's
       cadence, which on the final RTL gives ERR_PARTNER 21 and
       ERR_STALE 0; not in the bench, whose runs are too short for it
   * - FR7
     - With the leakage of n+2 sent without tlast and that of n+18 next,
       receive n+18 leaves unchanged, although its leakage came whole.
     - decision
     - Kept. The leakage of n+18 cannot be told from a rest until its
       last beat, and a rest must not wait for a context (FR1).
     - bench ``test=partner`` (leakage of 6 without tlast, then 22)
   * - FR8
     - A receive symbol sent with too many beats counts twice in ERR_RX,
       and the partner data already placed for the next one or two
       receive symbols is dropped, so those leave unchanged. Release 2.2
       lost only the long symbol.
     - decision
     - Kept, since the rest's start must reach the ring as its beats
       come, and stated in the interface.
     - bench ``test=cut`` (receive symbol of 832 beats) and
       ``test=reset_lead`` (800 beats)
   * - FR9
     - A partner rest that ends after a receive idle gives back floors
       saved before the idle, so the stream's next symbol could join a
       context from before it.
     - low
     - The saved floors follow the idle's.
     - not run
