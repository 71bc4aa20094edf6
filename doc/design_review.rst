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
handled the same way.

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
       When they have left, T jumps to the newest tag and the round count
       advances by the same distance.
     - ``missing``; the window models
   * - DR4
     - Round 20 never arrived. Its timer started at round 21's first record,
       so it left 211 cycles later and cost rounds 22 to 24 their records.
     - medium
     - Two timers. TIMEOUT runs from T's first record and SKEW_TIMEOUT from
       T+1's first record; T closes at whichever expires first.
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
       from the core_clk pin, and every other sink arrives within 80 ps above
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
