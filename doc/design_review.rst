Corona-SAG design review
========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Each finding below was shown with a failing case. The
plan was fixed as stated, and the last column names the testbench run or the
flow run that covers the case. Testbench runs are named by their plusargs
(``+test=NAME``).

A second pass over the fixed plan found five more cases (R1 to R5). They are
handled the same way. A third pass, over the rules added for resets in
operation (the close by lane order and the skip of an empty round), found
the cases R6 to R16. The clock gates of release 1.1 add the cases R17 to R24,
found by working the resets and the load condition of each gated group
through the plan. The PARITY_LANE flags of release 1.2 add R25 to R31, found
by working each way in which a parity drop, a STATUS access and a reset can
meet through the plan and the interface specification.

The derivative at 1,024 stabilizers was reviewed in the same way against the
plan's section Derivative at N = 1,024. The widths, counters, address maps,
timer resets and bounds that follow from N were worked at 1,024 and hold. The
review found DR11 to DR15. Working the derivative's first pass through the
plan found D1 to D5, and reading the thinnest figures of that pass against
sign-off's reports found D6 and D7.

The speed grade at 1.25 GHz was reviewed against the plan's section Speed
grade at 1.25 GHz from release 2.0's documents, RTL, constraints, bench and
run records. The single-cycle core budgets at 800 ps, the rx window's
dependence on the window alone, the port-register spreads and the spare scan
positions were worked and hold. The review found DR16 to DR20. Working the
grade's first layouts through the plan found G1 to G3, running the locked
bench at 800 ps found G4, and reading the grade's views against flat
timing found G5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - core_rst_n alone for 100 ns at full rate held the read pointer while
       the write side wrote 56 words, so after release the reader trailed by
       8 words and read entries as they were rewritten. A stopped rx_fclk left
       stale words behind rx_rst_n.
     - high
     - Each FIFO is reset as a unit by either reset. The write side's ready
       flag is cleared asynchronously, each side holds its pointer at zero
       until the other side's flag has crossed, and the reset lengths cover
       both synchronizers.
     - ``resets``, ``minreset``, ``stopclk``
   * - DR2
     - A record with a flipped bit was counted but not written, so its round
       closed by count with a clear mask and the decoder got a moved event.
       State 3 and duplicates did the same.
     - high
     - Parity errors are not counted. State 3 is counted and sets the
       feedline's error bit, which is ORed into the mask. A received-tone map
       for each lane and slot counts a tone once and drops duplicates.
     - ``errors``
   * - DR3
     - xoff held for 512 cycles lost rounds 12 to 14. With no record of 12 or
       13 no timer started, rounds 15 to 43 were dropped, and round 44 left
       as round 12.
     - high
     - A believed tag 2 to 16 ahead of T starts the timers of T and T+1.
       An empty T leaves at once by a skip, a T with records closes and is
       sent, and T then jumps to the newest tag. The round count advances by
       the same distance.
     - ``missing``; the window models
   * - DR4
     - Round 20 never arrived. Its timer started at round 21's first record,
       so it left 211 cycles later and cost rounds 22 to 24 their records.
     - medium
     - Two timers. TIMEOUT runs from T's first record and SKEW_TIMEOUT from
       T+1's first record, and T closes at whichever expires first. A round
       with no record is skipped, unsent, at T+1's first counted record.
     - ``missing``; the window models
   * - DR5
     - A lane disabled for a map rewrite either made every round close by
       timeout or left 128 stabilizers empty under a clear mask.
     - medium
     - A disabled lane's records are dropped before the window check, its
       feedlines leave the completion test and are flagged in the mask.
       Disable applies at once, enable from the next slot that opens.
     - ``disable``
   * - DR6
     - Header flit 0 could not hold a marker and a 32-bit count, and a fourth
       header flit would make departure 68 cycles.
     - medium
     - Header flit 0 holds an 8-bit sync marker and a 24-bit round count
       whose low five bits equal the tag.
     - every run's header checks; round_out_cycles of ``workload``
   * - DR7
     - About 5.9 um2 a stabilizer put the array at 75% of a 90 by 90 um zone
       and the block near 9,000 um2 of cells, so the planned depth no longer
       held the lane band and the array.
     - high
     - Zones are sized from the first synthesis's per-module area, the array
       at no more than 65% local density, and the outline follows from the
       real total at 46%.
     - first synthesis area report; placed floorplan utilization check
   * - DR8
     - tx_fclk at the pin is the divider's clock plus about 170 ps. A
       balanced core_clk tree reaching the south-east corner near 300 ps gave
       about 488 ps against 420.
     - medium
     - The tx dividers and beat flops hang on an early branch at most 235 ps
       from the core_clk pin (265 ps once the routed path from the divider to
       the pin was known), and every other sink arrives within 80 ps above
       it.
     - clock insertion and skew report on the routed layout at SS and FF
   * - DR9
     - Data changes 200 ps after each rx_fclk edge, so the capture clock must
       arrive by about 229 ps. A three-level tree for the lane's 350 sinks,
       or one at the 350 ps limit, failed hold.
     - medium
     - The capture flops hang on the first buffer after the clock mux, at
       most 200 ps at SS, with the demux and FIFO deeper. Matched delay on
       the 17 data paths is the fallback.
     - per-lane inbound skew and window report at SS and FF
   * - DR10
     - Lower-lane-wins priority added an 11-bit compare, a 7-way OR and a
       kill to the scatter, about 899 to 919 ps against 888.9.
     - medium
     - No priority. Same-cycle writes store the OR of the codes, which the
       AND-OR scatter gives at no cost and which is never empty. A later write
       replaces an earlier one.
     - ``collide``
   * - R1
     - Round 4 was being sent under xoff, round 5 filled its slot, round 6
       was dropped as overrun and round 7 was seen. The jump to 7 reused
       round 5's slot and sent its outcomes as round 7.
     - high
     - T jumps only when the T+1 slot has counted no record. Otherwise T+1
       is closed and sent as usual and the jump is considered again.
     - ``missing``; the window models
   * - R2
     - rx_rst_n asserted alone cleared the core side of a FIFO through an
       asynchronously falling synchronizer output, so some flops of a record
       cleared and others did not, and a corrupted record with good parity
       reached the running core.
     - high
     - The read side takes rx_rst_n through a plain two-flop synchronizer,
       both edges synchronous to core_clk, and the write pointer is held for
       three rx_fclk cycles after the write side's flag falls.
     - ``minreset`` (rx_rst_n at six offsets across a FIFO word crossing)
   * - R3
     - A 10 ns core reset cut the register handshake, so the core repeated
       an access and the requester took the repeated acknowledge of an old
       read as the result of a new one.
     - medium
     - The reg_clk side withdraws its request at the acknowledge and holds
       reg_ack until reg_req falls, so an access is performed once. The
       core_rst_n minimum length covers the handshake in reg_clk cycles.
     - ``minreset`` (core_rst_n in each of 8 cycles of a map write, reg_rst_n in each cycle of an access)
   * - R4
     - One record with two tag bits flipped, 10 ahead of T, closed round 4
       early and made T jump to 14, dropping about 9,000 good records.
     - high
     - A far tag starts the timers or becomes the newest tag only after four
       successive records of one lane have carried it.
     - ``tagwrap`` (one, three and four corrupted far tags)
   * - R5
     - A lane skew of 40 cycles and an xoff of 40, each within its own stated
       limit, lost about 20 records of round T+2.
     - medium
     - The specification states one joint limit, S + X at most N/16 - 7
       core cycles.
     - ``access`` (skew of 40.87 cycles against 41, and skew with xoff sharing the bound)
   * - R6
     - rx_rst_n held for 1.6 us from round 5. Round 6 stayed open with no
       record and no timer, rounds 24 to 37 were dropped as strays, and round
       38 (tag 6) was counted as round 6, so every later header was 32 low.
     - high
     - rx_rst_n has a maximum length, 15 x N/8 - 22 core cycles, and the
       records at the pins must not stop for 15 round times. Beyond that,
       software recovers with the writes used after core_rst_n.
     - ``midreset`` (rx_rst_n up to the maximum); longer resets: stated
       limit, no test
   * - R7
     - Lane 7 enabled with its rx_fclk stopped after rx_rst_n, and xoff high
       for 10 cycles. Lane 7 never moved on, so every round waited for
       SKEW_TIMEOUT and the round two ahead of each lost its first records.
     - medium
     - A lane whose FIFO read side is held is left out of the lane-order
       test.
     - ``stopclk`` (stopped lane with xoff)
   * - R8
     - An empty round reached in an rx reset met the skip and the close by
       lane order in the same cycle, and the plan allowed either a header
       with every mask bit set or nothing.
     - medium
     - The plan gives the decision cycle of every close and of the skip, and
       the skip goes first. An empty round is never sent.
     - ``missing``; the window models
   * - R9
     - A close by lane order is seen three cycles later than a close by
       count. After an rx_rst_n of 20 ns, a skew of 40 cycles at the pins
       cost the earliest lane the first record of the round two ahead.
     - medium
     - The bound is stated for each close: S + X at most N/16 - 7 after a
       close by count and N/16 - 10 after a close by lane order, which comes
       only after records were lost.
     - ``access`` (skew near the bound)
   * - R10
     - Two definitions of a lane enabled in a slot. Under one, no lane was
       enabled after core reset and the window hung.
     - medium
     - One definition: the slot's copy follows CONTROL until the first
       counted record and then only loses lanes, and a lane is enabled when
       set in both.
     - the pipeline model (CONTROL toggles lane 1)
   * - R11
     - One record of T+1 with a wrong tag that parity cannot see skipped an
       empty T after ROUND, and the named round was then dropped as strays.
       On the latest lane it could also close T early by lane order.
     - low
     - Stated limit. Waiting for every lane before a skip would delay every
       restart round for a fault that costs one round.
     - stated limit, no test
   * - R12
     - FIFOs that wrote again on the last records of the restart round made
       the round after it lose its first records before the skip or jump
       applied.
     - low
     - The restart round is the latest round at any lane's pins 6 cycles
       after its FIFO writes again.
     - ``midreset``
   * - R13
     - After core_rst_n an access pending at release could enable the lanes
       with T = 0, and ROUND was then refused. The named round could also be
       lost, not short.
     - low
     - The recovery starts with a CONTROL write that disables every lane,
       and the named round is stated as short or lost.
     - ``midreset``
   * - R14
     - A round cut in its departure by core_rst_n might leave its codes in
       the array for the next round of that slot.
     - low
     - Not a fault of the design: core_rst_n clears the slot entries. The
       plan now says so.
     - ``midreset`` (core_rst_n of 100 ns in a departure)
   * - R15
     - The plan left open whether a far tag starts a slot, whether a round
       reached by a skip and a jump may close by lane order, when the
       OVERRUN window starts after a skip, and which lane enables the
       all-lanes-held close uses.
     - low
     - The plan states each as the RTL does it.
     - ``missing``, ``midreset``; the window models
   * - R16
     - After a jump the plan kept a far tag still 2 to 16 ahead, while the
       design drops every tag.
     - low
     - A jump drops every tag, and the lane reports the tag again while its
       run goes on.
     - the window models
   * - R17
     - With enables taken from the load conditions alone, core_rst_n asserted
       in a departure opened no gate of the slot entries, the
       previous-outcome register, the feedline counters, CONTROL, TIMERS or
       the drop counters, so they kept their values through the reset and the
       cut round's codes were sent after release (R14 again).
     - high
     - Every group that the core reset clears has core_reset_n, the
       registered output of the core reset synchronizer, in its enable, so
       its gate is open for the whole reset.
     - ``midreset`` (core_rst_n of 100 ns in a departure), ``resets``,
       ``minreset``
   * - R18
     - The received-tone maps have no reset and are cleared by slot_clear
       alone. A map gate that opened only for records kept a slot's tones
       through a core reset, and the first round after release dropped its
       good records as duplicates.
     - high
     - slot_clear is in the enable of every map gate. The round window holds
       it high during core reset and pulses it at every leave.
     - ``resets``, ``midreset``; every run for the clear at a leave
   * - R19
     - The exact load condition of a received-tone map is the count decision
       of the window check (parity over 15 bits, the tag distance and a read
       of the map itself), which has the depth of the count register's own
       path but must reach the gate earlier. An enable that settled late lost
       the tone, a later duplicate was counted, and the round closed by count
       with a stabilizer never written and its mask bit clear.
     - medium
     - The enable is rec_valid with tag bit 0 and the feedline, all registers
       of the lane FIFO. The count decision stays in the data select, so a
       record that is not counted opens the gate and loads the same value.
     - ``errors`` (duplicates on every lane), ``workload``
   * - R20
     - A row gate of the assembly buffer that opened only for writes missed
       the packer's read and clear of the row. The next round of that slot
       then sent the old codes of every stabilizer that it did not receive.
     - high
     - The read of the row in that slot is in the row's enable. In an open
       row the columns that no lane writes keep their code, or clear when the
       row is read.
     - ``workload`` (every flit compared), ``missing``, ``errors``
   * - R21
     - A drop counter gate that opened only on drop pulses ignored a write
       that clears the counter in a cycle without a drop.
     - low
     - The clear write of the counter is in its enable.
     - ``errors``, ``stopclk`` (counters written to zero and read back)
   * - R22
     - core_reset_n falls asynchronously. Falling just before a rising edge
       of core_clk, it can catch a gate's latch in its setup window, and the
       gate may pass a shortened pulse, so the registers of its group may take
       unknown values on that edge.
     - low
     - None beyond the minimum reset length. The 100 ns reset keeps the gate
       open for more than 100 later edges, so every register takes its reset
       value. Every other enable comes from registers that change only on the
       clock edge.
     - stated; a testbench cannot show a shortened pulse, and ``minreset``
       covers the resets at their minimum lengths
   * - R23
     - A gate without its test enable would stop its group in shift mode and
       break the scan chains through it.
     - medium
     - The test enable of every gate is scan_en.
     - the scan-select check of ``make timing`` (every gate's test enable is
       scan_en through buffers; ``make check_scan_select_bad_input`` ties one
       low and must fail) and
       ``make check_scan_shift`` (every chain flushed), run ``release-1.1``
   * - R24
     - The exact clear of a slot's feedline counters and error bits is the
       window's leave decision, too deep for a gate. A gate that opened only
       for counted records missed the clear at a skip or a jump, so the next
       round in that slot started from the old counts and closed by count
       before its records had arrived.
     - high
     - The enable also holds send_done, round_write, and an empty slot while
       a far tag is held or the other slot has counted a record. Every
       departure, skip, jump and ROUND write implies one of them.
     - ``missing`` (skips and jumps), ``tagwrap``, ``midreset``
   * - R25
     - A parity drop of lane i and a STATUS write with bit 8+i set fall in
       one core cycle. A flag built as set-then-clear would lose the drop,
       and software would never learn of it.
     - medium
     - Set wins, as for the other STATUS bits: the flag is
       (flag and not clear) or set.
     - ``errors`` (flag phase: drop and clear swept across each other)
   * - R26
     - A STATUS read is performed in the core cycle in which a flag sets.
       Without a stated outcome a testbench cannot tell a lost flag from a
       late one.
     - low
     - The read returns the value before that cycle, as a read of
       PARITY_DROPS returns the count without the record; the next read
       returns the flag. Stated in the interface specification.
     - ``errors`` (flag phase: read swept across the set cycle)
   * - R27
     - A write to PARITY_DROPS falls in the cycle of a parity drop. The
       counter clears and loses the record, so a flag set by the raw drop
       pulse would show a lane that the counter never counted.
     - low
     - The flag takes the drop pulse only in cycles without a PARITY_DROPS
       write, so every flag set is a counted record.
     - ``errors`` (flag phase: counter clear swept across a drop)
   * - R28
     - PARITY_DROPS stands at 0xFFFF. A flag taken from the counter's change
       would stop setting once the counter saturates.
     - medium
     - The flag takes the drop pulse of its lane, not the counter's change,
       so it still sets at 0xFFFF.
     - ``errors`` (flag phase: saturated counter)
   * - R29
     - A lane is disabled while a record with a parity error is in the
       lookup pipeline. The record passed the window check while enabled.
     - low
     - Such a record is counted and sets its flag; records checked after the
       disable set nothing. Stated in the interface specification.
     - ``errors`` (flag phase: disable with a bad record in flight)
   * - R30
     - core_rst_n is asserted in mid-traffic while drop pulses are in flight
       between the lookups and the register block. A pulse that survived the
       reset would set a flag on a cleared register.
     - medium
     - The drop pulses and the flags share core_reset_n, and a pulse after
       release comes only from a record checked after release.
     - ``errors`` (flag phase: core_rst_n in mid-traffic, access in the
       first cycle after release), ``midreset``
   * - R31
     - Release 1.1 software writes 0xFFFFFFFF to STATUS to clear every bit.
       On release 1.2 that also clears the flags.
     - low
     - Intended: writing 1 clears a flag. Release 1.1 reads 0 in STATUS[15:8]
       and ignores writes there, as the interface specification states.
     - ``access`` (STATUS written with all ones)
   * - DR11
     - The twelve testbench runs take about 36 s together at N = 768 and are
       sized in rounds of N/8 cycles, so at 1,024 they simulate a third more
       cycles of a larger design, 44 to 48 s, over the 40 s under which
       sign-off asks all runs together to stay.
     - medium
     - The runs are timed at 1,024 before RTL freeze (45.5 to 49 s at a
       load of 7 to 15). Round counts alone save under 3 s: midreset checks
       three rounds after each lane restart instead of six. Writing the
       workload's maps at a 4 ns reg_clk saved 5 s but is refused by
       sign-off's power check, which takes that run's activity at the
       20 ns reg_clk, so it was taken back. A profile then showed the
       bench's reference model taking a third to a half of the longest
       runs. It now finds a round's counted records by a set instead of a
       scan and counts each feedline's records in one pass, and outside the
       workload idle lanes take their zero beat at the clock edge while the
       maps are written, which leaves the pins unchanged. Every run's printed
       output and the waveform at every port are the same as before. The
       runs took 35.2 s against 52.1 s under the same load. No case or
       check is dropped.
     - sign-off's bench check of the derivative (no over-40 s note), with
       the measured time in the release record
   * - DR12
     - CI takes 24 minutes for release 1.1 and the ECO. The derivative's
       bench with mutants and its flow through placement with equivalence and
       early checks bring it to about 40.
     - medium
     - The three sign-off steps and the two flows run side by side, and CI
       prints each step's time and the total, at most 30 minutes.
     - CI's printed step times on the landing commit
   * - DR13
     - The derivative has about 12,480 flops, 780 a chain in the 16 chains
       that the frozen scan ports allow. Registering the full row and column
       selects of the eight lanes adds at least 432 flops, 12,912 in all,
       over 16 x 800.
     - medium
     - A scatter fallback registers only the row selects or predecoded
       groups, and every addition is counted against the spare positions
       first.
     - the scan chain report of the derivative's layout, the floorplan
       check (chains at most 800) and the scan shift simulation through
       every chain
   * - DR14
     - The derivative's cell limit was set at twice its first synthesis,
       131,644, while the estimate of 49,000 instances is for the planned
       size. A derivative of 110,000 cells would pass its own limits and
       break the customer's.
     - medium
     - The derivative's limits keep 98,000 cells, twice 49,000.
     - sign-off's size check on the derivative
   * - DR15
     - The 1.6 aspect was applied to the core, not the die. A core of 212 by
       132.5 um with 1.08 um margins gives a die of 214.2 by 134.7 um,
       aspect 1.590, which the floorplan check fails.
     - medium
     - The aspect applies to the die, as at N = 768. The derivative's die is
       214.272 by 133.920 um, aspect 1.6000.
     - the floorplan check on the derivative's placed layout, in CI
   * - D1
     - At 1,024 the larger array drew the FIFOs and some capture flops of
       lanes 3, 5, 6 and 7 up to 90 um east of their pins. rx3's tree spread
       over 158 ps, its capture clock came to 205 ps against 200, and its
       inbound hold at SS missed by 14.7 ps.
     - high
     - Each lane's capture flops, FIFO and clock mux are held to the lane's
       column of the south band, 30 um deep, during global placement. The
       columns are dropped before detailed placement, since the detailed
       placer keeps every other cell, port and clock buffers too, out of a
       region.
     - the flow's lane targets and the per-lane inbound skew and window
       report at SS and FF on the derivative's layout
   * - D2
     - The scan_en port drives the top level of the scan enable tree and its
       own input. At 1,024 the tree's top had 24 buffers, 25 loads on the
       port net against the fanout limit of 24.
     - low
     - Where the tree's top and the port's own inputs would exceed the
       limit, those inputs join the tree's loads, so the port drives 24
       buffers at 1,024. A level more, tried first, left one buffer driving
       24 others across the core on a net that the repairs leave alone, and
       its slew failed sign-off. Release 1.1's layout is unchanged.
     - the floorplan check's scan enable tree item and sign-off's
       electrical check on the derivative
   * - D3
     - At 1,024 the tone field is full and the stabilizer index covers every
       value, so the map lookup's stray-tone drop and its check of an index
       of N or more can never fire. Their code stays, since the RTL is shared
       with release 1.1.
     - low
     - None needed. The interface specification states both as drops that
       do not occur at 1,024, and coverage and mutants of the derivative
       are read with that in mind.
     - coverage and mutants of the derivative's configuration
   * - D4
     - A mutant that holds the array's read-hit valid for row 23 survives at
       1,024. At 768 row 23 is the last row, where the read row rests between
       rounds, so ordinary traffic shows it. At 1,024 it is a middle row, and
       the testbench's reset offsets were fixed cycle counts chosen for
       96-cycle rounds.
     - low
     - The derivative's testbench scales its reset offsets with the round
       length and adds a core reset while the packer reads a middle row,
       followed by a round that must arrive full.
     - ``midreset`` on the derivative, and sign-off's mutants check
   * - D5
     - The larger array puts core_clk's register tree about 10 ps later on
       average than at 768. With the two stages that the tx branch may add,
       the tx beat flops arrived 45.0 ps before the mean at SS, over the
       44.4 ps (5% of the period) that sign-off allows a port register.
     - medium
     - The derivative's tx branch may add a third stage, and its limit is
       290 ps, since the divider, inverter and port buffer take 124 ps and
       tx_fclk must stay under 420 ps at its pin.
     - sign-off's clocks check (port skew) and the flow's tx_fclk target on
       the derivative
   * - D6
     - The project's extraction, which gives the own checks and the hand-off
       SPEF their parasitics, left the cuts without resistance, because the
       technology LEF gives none. On the derivative the own check read
       tx_fclk at its pin at 405.3 ps where sign-off reads 411.5 ps, and the
       flow, whose extraction takes the platform's values, 412.0 ps.
     - medium
     - The extraction takes each cut's resistance from the platform's RC
       settings, as the flow does. The own check then reads 411.6 ps, and
       release 1.1's tx_fclk 388.8 ps instead of 383.8 ps.
     - ``make check_clock_insertion`` on both levels, against sign-off's
       hold report of the tx pins
   * - D7
     - The derivative's shift hold at FF was +3.9 ps at sign-off, from
       scan_in[7] into the register port's first chain flop, whose clock
       arrives 20 ps after the register that the input budget counts from.
       The ECO stage repairs hold to 3 ps, so any scan path that the tree
       makes late by that much ends just above zero.
     - low
     - The derivative's ECO stage repairs hold to 10 ps. About 1,200 hold
       buffers join the scan paths, and shift hold at FF rises to +12.2 ps.
     - sign-off's slack check on the derivative
   * - DR16
     - The plan scaled the decoder's window with the unit interval to
       297 ps, though only the readout chip is faster. At 800 ps the
       derivative's tx data stay valid about 330.8 ps after an edge at SS,
       and a layout at 300 ps would pass 297 ps and miss the decoder's
       330 ps.
     - high
     - The outbound window stays 330 ps before and after each tx_fclk edge.
       The grade's repair stage puts a delay cell ahead of each tx data and
       frame pin's port buffer, which moves the data later against
       tx_fclk without adding to tx_fclk's insertion.
     - sign-off's output setup and hold of the tx pins at SS and FF, ``make
       check_tx_timing`` and the grade's link report
   * - DR17
     - Inbound hold at SS is about 192 ps less the capture clock at a 200 ps
       window and about 172 ps less it at 180 ps. A flow that accepts the
       capture flops' clock up to 200 ps passes a lane at 190 ps that misses
       inbound hold by about 18 ps at 800 ps.
     - high
     - The grade's capture flops' clock is held to 160 ps at SS, by the
       flow's lane targets and the own insertion check. The lane columns
       stay; matched delay on the 17 data paths of a lane is the fallback.
     - the flow's lane targets, ``make check_clock_insertion`` (capture flops
       at most 160 ps) and the inbound window at SS and FF, ``make
       check_lane_skew``
   * - DR18
     - The integration notes let the chip grid drop 1.39% (VDD) and 1.53%
       (VSS) at a derivative's place. The grade's own drop scales to about
       1.8% and 1.6%, which with that grid passes 3%.
     - medium
     - The integration notes give the chip grid's share at a grade's place
       from the grade's measured drop before the grade is offered in the
       derivative's place.
     - sign-off's ir check on the grade and the integration notes, Speed
       grade at 1.25 GHz
   * - DR19
     - The derivative starts at 45.97% of a 27,947.9 um2 core, and the
       floorplan check holds 46% within 1%, which leaves about 287 um2 of
       standard-cell area. A synthesis 5% larger at 800 ps would start at
       47.6%.
     - medium
     - The grade's synthesized standard-cell area is budgeted at the
       derivative's plus about 287 um2, the rest of the timing is closed in
       the layout, and a netlist that cannot close within the budget is
       stated as a miss; the die does not grow.
     - the floorplan check on the grade's placed layout, in CI (``make
       grade_check_floorplan``)
   * - DR20
     - With the reset minimum lengths in cycles of each clock, core_rst_n's
       100 ns would become 90 ns by core cycles and stay 100 ns by reg_clk
       cycles, while the locked bench drives the specification's 100, 20 and
       60 ns.
     - medium
     - The minimum lengths stay in nanoseconds at every level.
     - the bench's ``minreset`` and ``midreset`` runs at 800 ps (sign-off's
       bench check of the grade)
   * - G1
     - At 800 ps the tx data hold reads about 40 ps short on placement
       estimates, against the 170 ps that the constraints assume for
       tx_fclk until the tree stands. The tree builder delayed the tx lanes'
       branch by 83 ps for it, so the tx flops arrived 31 ps after the
       register tree's mean and tx_fclk would have reached its pin at about
       445 ps against 420 (run ``g1250-layout1``).
     - high
     - The grade's tree builder does not weigh the tx pins' hold, which the
       delay cells of the repair stage and the ECO set. The tx branch then
       took two added stages and tx_fclk reaches its pins at about 400 ps.
     - the flow's tx_fclk target and ``make check_clock_insertion`` on the
       grade
   * - G2
     - Timing-driven placement at 800 ps left 14% more wire than the
       derivative's, and the array's east side came to 114% of what detailed
       routing can fill. Global routing overflowed by one track on M2 or M4,
       whichever kept back less (runs ``g1250-layout1`` and
       ``g1250-layout2``).
     - medium
     - The grade places at a density of 0.60 with routability weighed, and
       M2 and M4 keep back less than the derivative's. Global routing then
       ends with no edge over its adjusted capacity (run ``g1250-place``).
     - the global routing stage, which stops on any such edge
   * - G3
     - With a delay cell between the inverter and the port buffer, the
       held tx path no longer reached back to the beat flop's output, which
       also feeds the next scan flop. Hold repair of that scan hop put a
       buffer on the shared net, and tx0_data[5] lost 11 ps of its setup
       side at SS (run ``g1250-place``).
     - medium
     - The beat flop's scan load moves behind a buffer of its own, and the
       whole tx path, delay cells included, is held through the repairs
       and the ECO.
     - ``make check_tx_timing`` on the grade (each lane's worst pin)
   * - G4
     - The locked bench does not pass at 800 ps. ``errors`` ends at its
       200 us watchdog: the bench waits for a reg_clk falling edge 0.1 to
       0.6 core cycles after a core_clk rise and assumes a reg_clk of 4.5
       core cycles, but at 800 ps its 4 ns reg_clk is exactly 5 cycles and
       the edge never moves. ``tagwrap`` reports two rounds closed before
       any rule allows: the reference model drops a pending jump with its
       records when the pins show a step of one; the same errors come at
       888.9 ps with other seeds (run ``g1250-bench``).
     - medium
     - Limits of the locked bench, not of the design: both runs stay listed
       in the bench's pending list with their causes, and the bench is not
       edited.
     - open; sign-off's bench check of the grade lists both runs
   * - G5
     - The grade's Liberty abstracts get no common-path credit on the tx
       pins and read them 28.7 ps pessimistic at SS. With the window centred
       at about 20 ps a side, a top that times the grade by its abstract at
       SS reads the tx pins at -4.8 to -9.9 ps, where flat timing gives
       +18.8 to +23.9 ps (run ``release-2.1``).
     - medium
     - Not mended in the views: the integration notes tell the top to time
       the grade's tx pins flat or take the link report's figures.
     - open; the views' comparison with flat timing, integration notes,
       Speed grade at 1.25 GHz
