Round window models
===================

The round window and the alignment pipeline decide which round owns each slot,
when a round may leave and under which round count. Two Murphi models check
these rules before and beside the RTL. ``model/window_messages.m`` models the
window as agents that exchange messages (records, counts, close, leave, free).
``model/window_pipeline.m`` models the same rules one core_clk cycle at a time
with the registers of the plan's pipeline. ``make model`` generates each
verifier with Rumur, compiles it with ``cc -O2 -mcx16`` and runs it on two
threads with a limit of five minutes. It is not part of CI.

Scaling
-------

Both models use the smallest block in which records of two lanes and two
rounds meet in one slot. Every rule of the plan is kept, and the numbers below
stand in for the block's.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Block
     - Message model
     - Pipeline model
   * - Lanes
     - 8
     - 2
     - 2
   * - Feedlines a lane, tones a feedline
     - 8, N/64
     - 1, 2
     - 1, 1
   * - Round tag
     - modulo 32
     - modulo 8
     - modulo 8
   * - Far tags, tags behind T
     - 2 to 16, 17 to 31
     - 2 to 4, 5 to 7
     - 2 to 4, 5 to 7
   * - Round count
     - 24 bits
     - modulo 16
     - modulo 16
   * - Records that make a far tag believed
     - 4
     - 2
     - 1
   * - Rows read by the packer
     - N/32
     - 2, read at once
     - 2, at the plan's cycles

Round numbers are stored relative to T, so that states that differ only by a
rotation of the round numbers are stored once. The readout chip is modelled as
a source per lane that sends its records in order. It stays at most one round
ahead of the other lane and at most 4 (message model) or 3 (pipeline model)
rounds ahead of T, which keeps every tag inside the modelled range. It may
lose records of rounds T and T+1 only, because the block sees 15 rounds of far
tags where the models see two or three. The message model loses at most two
records or lane rounds in all. The pipeline model allows at most two events in
all, each a parity error, a state 3 record on lane 1, a repeated record on
lane 0 or a CONTROL write that toggles lane 1. Timers expire in any cycle
after they have started, which covers every value of TIMERS and every close
by lane order, since such a close takes the timer path and needs a started
slot.

Both models hold one lane FIFO reset in a run, as a restart event: every
record of both lanes is lost until the lanes restart at the first record of
round T+2 (both models) or T+3 (message model). Both models hold the skip:
an open T that has counted nothing leaves unsent once a far tag is held or
T+1 has counted a record, and then jumps or advances. The message model
drains the slot of T before it decides the skip. The pipeline model decides
it at the plan's cycle and discards the count pulses of a slot that it
clears, as the RTL does. A jump drops every far tag in both models.

What the models check
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Model
     - Checks
     - Leaves out
   * - Message
     - A slot holds only records of its own round (T or T+1). Data leave
       under their own round count and the mask matches the data that left.
       Rounds leave in order. A message that its receiver does not expect in
       its state is an error: a count for a slot that accepts nothing, a
       drained report, close, free, reopen or leave for a slot in the wrong
       state, a close while the packer sends. No deadlock, and from every
       state a round can still leave. Covers: a believed far tag, T sent
       with T+1 filled and T+3 believed, a held jump, a short round, a round
       after a jump, an empty round skipped for a far tag and one skipped
       with T+1 filled.
     - Cycle timing (every message may take any time), lane enables, state 3
       records, repeated records, the map, ROUND writes, tag corruption,
       slot codes, events and history.
   * - Pipeline
     - Every record that passes the window check is counted before the mask
       is taken and written before the packer reads its row. No record is
       counted or written into a slot owned by another round, and no slot is
       cleared while a record of it is in the pipeline. The low three bits
       of the round count equal T. Data leave under their own round count, a
       feedline without its mask bit leaves all its data, and rounds leave in
       order. A first record of a tone is never dropped as a duplicate. No
       deadlock, and from every state the packer can start again. Covers:
       DR3 (a jump over two rounds after a long pause), DR4 (an empty round
       leaves with T+1 complete), DR5 (a round leaves with lane 1 disabled,
       and a complete round leaves after it is enabled again), T sent with
       T+1 filled and T+3 believed, and an empty round skipped for a far tag
       or with T+1 filled.
     - Capture and lane FIFOs (records appear at the window check), the
       xoff synchronizer (the packer may pause in any cycle), tones of N/64
       or more, disabled map entries, type enables, two tones on one
       stabilizer, slot codes, the previous-outcome register, history, drop
       counters, ROUND writes, tag corruption, and disabling lane 0.

Rules that the models decided
-----------------------------

The plan leaves the following open, or states them in a way that the models
showed to fail. The models implement them as written here.

1. When T leaves while a newest tag is held and the T+1 slot has counted no
   record, the jump is decided in the next cycle. In that cycle the T+1 slot
   accepts no record and the freed slot stays closed. T jumps if the T+1
   counters are still zero and no count pulse of T+1 is on its way.
   Otherwise T advances by one and both slots open. A jump decided in the
   leave cycle itself clears the T+1 slot while a record of T+1 that passed
   the window check in that cycle or the one before has not been counted yet,
   and the record is then written into a slot that belongs to a later round.
   In the message model the same rule appears as a drain of T+1 before the
   decision. The RTL takes the other way out that the plan states: it decides
   in the leave cycle, a count of T+1 arriving in that cycle prevents the
   jump, and a record of T+1 in its window check in that cycle is discarded
   before it is counted or written. The models check the delayed decision,
   not the RTL's discard, which the testbench's jump-boundary case covers.
2. After a close by count the mask is latched one cycle after the complete
   test, as in the latency table. After a close by either timer it is latched
   two cycles after the timer expired, because a record that passes the
   window check in the expiry cycle is counted one cycle later.
3. The received-tone maps of a slot read as clear from the first cycle in
   which the slot belongs to its new round. A ``slot_clear`` pulse that only
   clears the map at the end of the cycle in which it arrives drops the first
   record of the new round as a duplicate.
4. A believed far tag is measured against T in the cycle in which the round
   window takes it. A tag that is no longer 2 to 16 ahead is ignored. It
   starts the timers of open slots only.
5. Any record with frame high that is not a far record of the same tag,
   including one dropped because its lane is disabled, restarts the lane's
   far-tag run, as the plan states.
6. A slot has counted no record when every feedline counter of the slot is
   zero, so a state 3 record counts.
7. The packer may be held by xoff before its first header flit while a
   closed round waits.

The packer reads its first row two cycles after the mask is latched. A read
one cycle earlier still passed and a read in the latch cycle failed, so the
plan's schedule has one cycle of margin.

Neither model holds the conditions of a close by lane order (which lanes
have moved on, a held read side, OVERRUN drops of T+2), so they check that
such a close is safe at any cycle but not that it comes in time. The cost of
a reset in rounds, the restart round, the maximum rx_rst_n length, lane skew
and the xoff bound are checked on the RTL by the testbench, not here. Each
model has one restart, not resets of single lanes or a lane whose rx_fclk
stops.

Beyond the specification's bound
--------------------------------

The models keep the readout chip within the tag range. The message model was
also run once with the chip allowed 9 rounds ahead of T, and with T closed as
soon as it had started, so that only the packer could hold it. Round T waited
for the packer while the chip went on to round T+10, whose records carry the
tag of T+2. After T left, such a record was accepted into the T+2 slot, where
the ownership check stopped the run. In the block the same happens to round
T+34 when xoff holds round T for about 33 round times (33 x N/8 cycles), and
by the same rule records of round T+33 can fill tones that T+1 lacks. The
specification now states this limit: xoff must not hold a round for 16 round
times or more while records arrive.

Runs
----

Measured with ``make model`` on two threads:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - window_messages
     - 15,033,454
     - 37,747,941
     - 176 s
     - no error, every cover hit
   * - window_pipeline
     - 667,034
     - 13,104,197
     - 135 s
     - no error, every cover hit

Each check was seen to fail once, on a copy of the model with one rule broken.
These copies are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Broken rule
     - Check that failed
   * - Jump decided in the leave cycle (both models)
     - pipeline: slot cleared while a record of it is being counted;
       message: free for a slot that the lane still accepts, and each slot
       belongs to T or T+1
   * - Hold decision ignores the count pulse in flight
     - slot cleared while a record of it is being counted
   * - Jump over a filled T+1 slot (both models)
     - slot cleared while it holds data, or while a record of it is being
       counted
   * - Mask latched one cycle after a timer expires
     - record counted after the mask was taken
   * - Mask latched at the close decision (message model)
     - mask bit does not match the data that left
   * - Packer reads the first row in the latch cycle
     - record written after the packer read its row
   * - Received-tone map not cleared, or cleared a cycle late
     - first record of a tone dropped as a duplicate
   * - Parity errors counted, or state 3 without the error bit
     - feedline left short without its mask bit
   * - Jump advances the round count by one
     - round count low bits equal the tag
   * - Count pulse or scatter aimed at the other slot
     - record counted for a slot owned by another round; each slot holds
       only its own round
   * - T+1 closed before T (both models)
     - only T is closed or sent
   * - Packer or close carries another round count
     - data left under another round count; rounds leave out of order
   * - Far tags start no timer
     - deadlock, and with deadlock detection off the liveness check (a
       round can always leave)
   * - Lanes keep accepting after a close, the mask is latched after the
       first drained report, or a lane answers a free with a drained report
     - count for a slot that accepts no record; drained report for a slot
       that is not draining
   * - Close held after the packer took it, leave for the wrong slot, close
       taken before the latch, free for one slot only after a jump, extra
       reopen, lanes not stopped before a held jump
     - close while the packer is sending; leave for a slot that is not being
       sent; close taken for a slot that is not closed; close for a slot
       that the lane does not accept; window to lane channel overflow;
       reopen for a slot that the lane still accepts
   * - No losses, faults or register writes, and the chip at most one round
       ahead of T
     - every cover that needs them (not hit)
