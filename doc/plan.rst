Corona-SAG block plan
=====================

Corona-SAG is the syndrome readout aggregator for one quadrant of the
stabilizer array of the surface-code control chip. It receives measurement
records from the readout chip on eight inbound DDR lanes, maps each record to
its stabilizer, assembles complete rounds, and sends detection events and
leakage flags to the decoder on two outbound DDR lanes. A register port gives
software access to control, status, the lane maps and the history of the last
32 rounds. The block is one flat ASAP7 level named ``corona_sag`` with ten
SRAMs, clocked at 1.125 GHz. The chip carries four copies. A second level,
``corona_sag_1024``, is the same block at 1,024 stabilizers, as given under
Derivative at N = 1,024. A third level, ``corona_sag_1024_1250``, is that
derivative closed at a 1.25 GHz core_clk in the same die and pins, as given
under Speed grade at 1.25 GHz.

This document is the specification. The RTL is frozen at N = 768: later
changes need a reason from a report, a review or a failing test. The ports, registers and every rule seen
at the pins are given in the Corona-SAG interface specification, which is part
of it. Where the two overlap, both say the same.

Size
----

The size parameter is ``STABILIZERS`` (N), a multiple of 64 from 768 to 1,024.
It was set from the first synthesis to the value whose instance count came
nearest the estimate of 49,000 instances. Every size gave more, from 54,048
cells at 768 to 65,822 at 1,024, so N is 768. The counts at each size are in
the run records. N is fixed at RTL freeze. The derivative and its speed
grade have N = 1,024.

.. list-table::
   :header-rows: 1

   * - Figure
     - At N
     - At N = 768
   * - Feedlines (8 a lane)
     - 64
     - 64
   * - Tones a feedline
     - N/64
     - 12
   * - Stabilizers a lane
     - N/8
     - 96
   * - Round arrival at full rate
     - N/8 cycles
     - 96
   * - Round departure, 3 header and N/16 payload flits
     - 3 + N/16 cycles
     - 51
   * - Assembly buffer flops, 2 rounds x N x 2 bits
     - 4N
     - 3,072
   * - Previous-outcome flops
     - N
     - 768
   * - Received-tone map flops, 8 lanes x 2 slots x N/8
     - 2N
     - 1,536

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Drives
   * - core_clk
     - port core_clk, chip PLL
     - 888.9 ps
     - all core logic, the ten SRAMs, the tx beat flops and tx dividers
   * - rx0_fclk to rx7_fclk
     - port rxI_fclk, forwarded by the readout chip
     - 1,777.8 ps
     - lane I capture, DDR demux and FIFO write side
   * - tx0_fclk, tx1_fclk
     - core_clk divided by 2, generated on the output ports
     - 1,777.8 ps
     - the decoder's forwarded clocks
   * - reg_clk
     - port reg_clk
     - 20 ns
     - the requester side of the register port

The rx clocks share the core's reference but have unknown, drifting phase, so
they are asynchronous to core_clk and to each other. Their frequency is exactly
half of core_clk's, so each lane FIFO sees equal write and read rates. reg_clk
is asynchronous. The tx beat flops launch on the rising edge of core_clk and
each tx divider toggles on the falling edge, so every tx_fclk edge lies in the
middle of a beat. Both dividers leave reset on the same core_clk edge, so the
two tx lanes are in phase.

Modes
-----

The modes are ``func`` and ``shift``. In shift mode test_mode and scan_en are
1, and every flop, including lane capture, the reg_clk flops and the tx
dividers, is clocked from the core_clk pin at 10 ns. A clock mux in each lane
and one in the register port select core_clk when test_mode is 1. The muxes
stand behind the ``clock_mux`` wrapper. scan_en also opens every clock gate,
so each flop takes every shift edge. In functional operation test_mode and
scan_en are 0. Sixteen scan chains of at most 800 flops each run from
scan_in[i] to scan_out[i]. They are stitched by location after the first
global placement. The RTL ties scan_out low.

In shift mode no rx data or frame pin is sampled, because every capture flop
takes its scan input, so these pins have no timing relation to core_clk there
and are constrained like the asynchronous inputs.

Resets
------

There are three resets, all active low. Each may be asserted at any time
without regard to any clock, and each is released into every domain that it
reaches through a synchronizer of that domain. Registers of core_clk, reg_clk
and the rx domains use synchronous reset from the synchronizer outputs,
because ASAP7 scan flops have no asynchronous reset. The synchronizer flops
themselves are cleared asynchronously and stand behind the ``reset_sync``
wrapper.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - core_rst_n
     - core_clk logic, the tx lanes, both sides of every lane FIFO, and the
       core side of the register port
     - 100 ns
   * - rx_rst_n
     - lane capture, demux and both sides of every lane FIFO
     - 20 ns
   * - reg_rst_n
     - the reg_clk side of the register port
     - 60 ns

The minimum lengths cover the slowest clock that each reset must reach. For
rx_rst_n, the write side needs its synchronizer and the four-stage pointer
hold (5 rx_fclk cycles, 8.9 ns) and the read side must see the write side's
flag low (3 core_clk cycles, 2.7 ns). For core_rst_n, the register port must
see the core side's acknowledge withdrawn, which takes 3 reg_clk cycles (60
ns), and the FIFO handshake above. For reg_rst_n, the reg_clk synchronizer
takes 2 cycles. Each length is rounded up to leave one slow cycle of margin.

What each reset does alone:

- core_rst_n alone stops the packer at once, and the tx pins go low and
  restart as given under Outbound lanes. The round window returns to T = 0
  with both slots empty, the slot entries of the stabilizer array clear, the
  counters and the previous-outcome register clear, and CONTROL and TIMERS
  take their reset values. Both sides of every lane FIFO reset, so records
  arriving during the reset are lost. The register port does not acknowledge
  an access while core_rst_n is low; an access pending at release is then
  performed on the reset state. SRAM contents are kept.
- rx_rst_n alone resets the lane capture, demux and both sides of every lane
  FIFO. The core logic keeps running. Records in the FIFOs are discarded;
  records already read from a FIFO complete normally. Rounds that lose records
  close by lane order or by timer with the affected feedlines flagged, and
  rounds that receive no record are skipped. The rounds that it costs are
  given under Resets in operation.
- reg_rst_n alone resets the reg_clk side of the register port. reg_ack falls
  within 2 reg_clk cycles. A write that reached the core side before the
  reset may take effect, and if it does, it does so before any later access.
  The core keeps running.

Each lane FIFO is reset as a unit by either core_rst_n or rx_rst_n, as
described under Lane FIFO.

Inbound lanes
-------------

Record format
~~~~~~~~~~~~~

A beat with frame high carries one 16-bit record. A lane carries one record a
core cycle at full rate, two for each rx_fclk period. The beat captured on the
rising edge of rx_fclk precedes the beat captured on the following falling
edge.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [15:13]
     - feedline
     - feedline within the lane; global feedline is 8 x lane + feedline
   * - [12:9]
     - tone
     - tone on the feedline, 0 to N/64 - 1
   * - [8:4]
     - tag
     - round tag, the round number modulo 32
   * - [3:2]
     - state
     - 0 and 1 are outcomes, 2 is leaked, 3 is invalid
   * - [1]
     - parity
     - even parity, so bits 15 to 1 XOR to 0
   * - [0]
     - spare
     - ignored

Capture and demux
~~~~~~~~~~~~~~~~~

Each lane captures its 16 data bits and frame in 17 rising-edge flops and 17
falling-edge flops placed beside the pins, clocked from the first buffer after
the lane's clock mux. On each rising edge the demux register takes the
previous rising beat and the falling beat that followed it as one 34-bit
word, {rise frame, rise data, fall frame, fall data}. Every word is written to
the lane FIFO, whether or not a frame bit is set.

Lane FIFO
~~~~~~~~~

Each lane FIFO holds 8 words of 34 bits. Write and read pointers are 4-bit
Gray codes, each crossing through a two-flop synchronizer. The read side takes
one word every two core_clk cycles at most and presents its rising beat in the
first cycle and its falling beat in the second, as one record a cycle with a
valid bit equal to the beat's frame bit. Because the rates are equal, a FIFO
never fills in operation; a write to a full FIFO is not performed.

The FIFO is reset as a unit by either reset:

- The write side's reset synchronizer is cleared asynchronously by core_rst_n
  or rx_rst_n. Its output is the write side's ready flag, so the flag falls at
  once, even with rx_fclk stopped. The write pointer is held at zero by a
  synchronous reset taken from that flag through four more rx domain flops,
  so the pointer is not reset during the first three rx_fclk cycles after
  the flag falls. It may still advance by single Gray steps then, which the
  read side can follow.
- The synchronizer has seven stages, so after a reset with rx_fclk stopped the
  flag rises only after the pointer hold has cleared the pointer that the
  stopped clock left behind. With two stages the read side saw the flag
  first and read stale words.
- The read side sees core_rst_n through the core reset synchronizer and
  rx_rst_n through a plain two-flop synchronizer, both edges synchronous to
  core_clk, because the core logic behind the FIFO keeps running during
  rx_rst_n and must never see a partly cleared record.
- The read side also holds its pointer at zero and presents no record while
  the write side's ready flag, synchronized into core_clk, is low. The write
  side holds its pointer at zero and writes nothing while the read side's
  ready flag, synchronized into the rx domain, is low.

A lane whose rx_fclk has stopped therefore stays empty after either reset, and
no stale word is read. After release both pointers start at zero, the write
side starts with the first word demuxed after it has seen the read side's
flag, and the read side reads only words written after the reset. A lane then
keeps the records from the one captured at the 10th rising edge of its rx_fclk
on (the 11th where the release meets the synchronizer's sampling edge). A
falling beat still waiting in the read register when the read side enters
reset is dropped.

Map lookup and the window check
-------------------------------

Each lane has one 64x28 map SRAM behind the ``map_sram`` wrapper. A word
holds two 14-bit entries, the even tone in bits [13:0] and the odd tone in
[27:14]. The SRAM address is {feedline, tone[3:1]}.

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Field
   * - [9:0]
     - stabilizer index
   * - [10]
     - type, 0 for Z and 1 for X
   * - [11]
     - enable
   * - [13:12]
     - reserved, ignored

Two rounds are open at once, T and T+1 (modulo 32), held in assembly slots
T[0] and (T+1)[0]. The window check sorts each record by the first row of the
table below that applies, in this order. The tag distance is
d = (tag - T) mod 32.

.. list-table::
   :header-rows: 1

   * - Record
     - Counted
     - Written
     - Other effect
   * - lane disabled now, or disabled in the slot that the tag names (d = 0
       or 1)
     - no
     - no
     - none
   * - parity error
     - no
     - no
     - PARITY counter; its feedline stays short
   * - tone N/64 or more, or d from 17 to 31 (behind T)
     - no
     - no
     - STRAY counter
   * - d from 2 to 16 (ahead)
     - no
     - no
     - OVERRUN counter; may start the timers (far tags)
   * - d = 0 or 1 and that round closed, being sent or not accepting
     - no
     - no
     - LATE counter
   * - tone already received in this slot
     - no
     - no
     - DUPLICATE counter
   * - state 3
     - yes
     - no
     - sets the feedline's error bit
   * - map entry disabled, index N or more, or its type disabled
     - yes
     - no
     - none
   * - any other record of an open round
     - yes
     - yes
     - none

Each lane keeps a received-tone map of N/8 bits for each slot, indexed by
{feedline, tone}. A counted record sets its bit, so a tone counts once in a
round. Type enables are CONTROL bits Z_ENABLE and X_ENABLE.

Slot codes
~~~~~~~~~~

A written record stores a 2-bit code: 01 for outcome 0, 11 for outcome 1 and
10 for leaked. 00 means empty.

Far tags
~~~~~~~~

A far record is one that the window check sorts into the OVERRUN row. A lane
believes a far tag once four successive framed records of that lane have
carried the same far tag. Any other framed record of the lane, including one
dropped because the lane is disabled, breaks the run. The lane reports the tag
on the fourth record of a run and on every one after it. A reported tag is
used only if it is still 2 to 16 ahead of the current T. It then starts the
timers of T and T+1 where they have not started, and becomes the newest tag
if no newest tag is held or it is further ahead of T than the one held. A
single corrupted tag therefore costs only its own record.

Round window
------------

Each slot is in one of these states.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - open
     - accepting records of its round
   * - closed
     - round T only, waiting for the packer
   * - sending
     - round T only, being read by the packer
   * - free
     - the round has left; the slot opens at once for the round two ahead

Each slot has, for each of the 64 feedlines, a counter from 0 to N/64 and an
error bit, a lane enable copy, a started flag and an age counter of 8 bits.
The slot starts at its first counted record or when a believed far tag starts
the timers, and its age then counts core cycles and stops at 255. The lane
enable copy follows the CONTROL lane enables, one cycle late, until the slot
counts its first record, and after that can only lose lanes. A lane is
enabled in a slot when it is set both in the slot's copy and in CONTROL.

Closing
~~~~~~~

Only round T closes, and rounds leave in order. Round T closes when one of the
following holds:

- its slot has started and every feedline counter of every lane enabled in the
  slot has reached N/64 (close by count);
- its slot has started and its age has reached TIMEOUT;
- the slot of T+1 has started and its age has reached SKEW_TIMEOUT;
- records of T+1 have been lost or T was reached by a skip, the slot of T+1
  has started, and every lane enabled in the slot of T whose lane FIFO read
  side is running has counted a record of T+1 (close by lane order);
- its slot has started, at least one lane is enabled in CONTROL, and the lane
  FIFO read side of every lane enabled in CONTROL is held (also a close by
  lane order, since no record of T can arrive).

A lane FIFO's read side is held while either reset holds it and while it
waits for the write side, for ever when the lane's rx_fclk has stopped.
Records of T+1 count as lost when the read side of a lane enabled in CONTROL
has been held in any cycle since the cycle in which T became round T. They
also count as lost when a record two rounds ahead of the round T of its
window check was dropped in the OVERRUN row in a window check from the cycle
in which the close of the round before T was decided through the cycle in
which that round left by advancing. A round reached by a skip, with or
without a jump, is treated as if records of T+1 had been lost. After a jump
at a departure they count as lost only through a held read side, because the
dropped records then belong to the new T or to a round that was skipped.

The decisions are timed from the window check of the record that causes them,
cycle 0. Its count reaches the slot counters, the started flag and the lane's
record of T+1 in cycle 1 and is seen by the decisions in cycle 2. A believed
far tag is seen in cycle 2 after the window check of the fourth record of the
run. A slot that it starts times its age as if that fourth record were its
first counted record. A close by count is decided in cycle 2 and seen by the
packer in cycle 3. A close by timer or by lane order is decided in cycle 2, or
in the cycle in which the age reaches the timer's value, or in the first cycle
in which every read side is held. The slot accepts the records checked in the
decision cycle and none after it, takes the mask two cycles later once those
records have been counted, and the packer sees the close three cycles after
the decision. The packer therefore sees it TIMEOUT + 5 cycles after the window
check of T's first record, SKEW_TIMEOUT + 5 after T+1's first record, or 5
cycles after the window check of the first record of T+1 on the last running
lane to move on. A skip decided in the same cycle goes first, then a close by
count, then the other closes.

A lane sends every record of a round before any record of the next, so a
lane that has counted a record of T+1 has no more records of T, and a lane
whose read side is held sends none. A close by lane order therefore loses no
record whose tag is correct. It exists for a round whose T+1 lost its first
records, and for a round reached by a skip, which has usually lost its own
first records. The skew timer of such a T+1 starts late, so without it T left
late, the round two ahead lost its first records in turn, and the loss
repeated in every later round. A lane that stops sending while its read side
runs (its rx_fclk stopped with no reset since) stays in the test, so such a
round closes by SKEW_TIMEOUT.

TIMEOUT covers a round that simply stops, and SKEW_TIMEOUT, which runs from the
first record of T+1, covers lane skew only, so that a short round does not
damage the next ones. A round that receives no record is skipped, as described
under Leaving and advancing.

Closing latches the 64-bit missing-feedline mask. Bit f is set when feedline f
is short (counter below N/64), when its error bit is set, or when its lane is
not enabled in the slot. The mask is taken after every record that the window
check accepted for the round has been counted, and the packer reads the round
only after every such record has been written.

Leaving and advancing
~~~~~~~~~~~~~~~~~~~~~

A round has left when the packer has read and cleared the last row of its
slot. Its slot counters, error bits, started flag, age and the received-tone
maps of every lane for that slot clear in the same cycle, and the lane enable
copy takes the current lane enables. Then:

- If a newest tag is held, it is 2 to 16 ahead of the T that has just left,
  and the slot of T+1 has counted no record, T jumps to the newest tag. The
  24-bit round count advances by the same distance, so the header shows the
  gap. Both slots are cleared as above and open for the new T and T+1.
- Otherwise T advances by one and the round count by one. The freed slot
  opens for the new T+1.

After an advance the newest tag is dropped unless it is still 2 to 16 ahead
of the new T. A jump drops every tag, including one reported in the leave
cycle, and a lane whose run goes on reports its tag again with its next
record. The jump is decided in the leave cycle. A count of T+1 that
arrives in that cycle prevents the jump, and a record of T+1 that is in its
window check in that cycle is discarded, neither counted nor written nor
counted as a drop, so no record of T+1 can reach a slot that the jump gives to
a later round. The jump waits for an empty T+1 slot, so a slot holding data is
never sent under another round's number: when T+1 holds records it is closed
and sent as usual, and the jump is considered again when it has left. When
the readout chip skips up to 15 rounds, the first round after the gap is
short and, with S + X within the bound for a close by lane order (Bounds),
every later round is full.

An open round T whose slot has counted no record leaves without being sent as
soon as a newest tag is held or the slot of T+1 has counted a record. This is
a skip. T then jumps or advances by the rules above, and no header is sent for
the skipped round, so the round count of the next header shows the gap. The
skip is decided two cycles after the window check of the record that causes
it (the fourth far record of a run, or the first counted record of T+1) and
applies to window checks from the next cycle on. A count of T arriving in
that cycle prevents the skip, and a skip goes before any close decided in the
same cycle. A record in its window check in that cycle whose slot is cleared
is discarded as at a jump. A slot starts only at a counted record or a
believed far tag, and either one makes an empty T leave by a skip, so a round
that receives no record is never sent. Until one of them comes it stays open
with no timer running, for example while the records stop.

T and the round count start at 0 after core reset. Software may write the
round count (register ROUND) while every lane is disabled, no round is
closing, closed or being sent, and neither slot has counted a record, because
a slot's written entries stay in the array until the packer reads them. T
then equals its low five bits, both slots clear and the newest tag is
dropped. After the last lane is disabled, open rounds close by count and
leave, so a refused write can be repeated until it is accepted.

Lane enable and disable
~~~~~~~~~~~~~~~~~~~~~~~

Lane enables are CONTROL bits. A disable applies from the window check of the
cycle after the write, in both slots, so a disabled lane's feedlines drop out
of the completion test and are flagged in the mask. A change of Z_ENABLE or
X_ENABLE applies from the window check of the cycle of the write, because the
type is read with the map entry. An enable applies from the next round
accepted into an empty slot, through the slot's lane enable copy described
under Round window. So at reset, with every lane disabled, the first round
takes the lanes enabled when its first record arrives. A lane's map SRAM can
be read and written through the register port only while the lane is disabled.

Bounds
~~~~~~

Records of T+2 are accepted only after T has left. With a round at full rate
taking N/8 cycles, round T's last record at the latest lane comes S cycles
after the same point of the earliest lane. After a close by count T leaves
about 3 + N/16 + 10 cycles after that record reaches the pins. A close by
lane order is triggered by the lane's first record of T+1, one cycle later,
and takes two more cycles on the timer path, so T leaves 3 cycles later. The
earliest lane's first record of T+2 reaches the window check about 7 cycles
after its pins, N/8 cycles after the start of T on that lane. No record is
lost while

    S + X <= N/16 - 7 core cycles (41 at N = 768) after a close by count,
    S + X <= N/16 - 10 core cycles (38 at N = 768) after a close by lane order,

where S is the largest phase difference between enabled lanes and X is the
time during which xoff is high while a round is being sent. The lanes may
therefore differ by up to N/16 - 7 cycles with xoff low, and xoff can be held
that long with aligned lanes. The two share one margin. A round closes by
lane order only after records were lost (a reset, a lane FIFO restart, a
skipped round or OVERRUN drops), and with a skew from N/16 - 9 to N/16 - 7
such a close can cost the earliest lane the first record or two of the round
two ahead.

Once xoff falls after holding a round for longer than S + X allows (and for
less than the 16 round times below), rounds may be short or lost while the
block catches up, and every round that starts at the pins three round times
after xoff falls, or later, is full.

Tags repeat every 32 rounds, so xoff must not hold a round for 16 round times
(16 x N/8 cycles) or more while records keep arriving. Beyond that the block
cannot tell a round from the one 32 later: records 17 to 31 rounds ahead are
dropped as strays, and records of round T+34 would be taken as T+2 once T has
left, so they would leave under a round count 32 lower.

For the same reason the records at the pins must not stop for 15 round times
(15 x N/8 cycles) or more, whether the readout chip pauses or rx_rst_n holds
the lanes, as limited under Resets in operation. An open T with no record has
no timer running, so it waits while records 17 or more rounds ahead are
dropped as strays, and then takes the round 32 later as its own. Every later
header then carries a round count 32 too low.

The default timer values follow from the same figures. TIMEOUT resets to
N/8 + N/16 + 8 cycles (152 at N = 768), the arrival time of a round plus the
largest skew and margin. SKEW_TIMEOUT resets to N/16 - 8 (40), which is at
least the skew bound less one and lets a short round close and leave about
one cycle before the round two ahead arrives. The bound above holds for
rounds that close by count or by lane order. A short round that closes by
SKEW_TIMEOUT loses its latest lane's records that come more than
SKEW_TIMEOUT cycles after T+1's first record. If xoff is high for X cycles
while such a round is sent, the round two ahead (T+2) loses about its first
X records on each lane, as OVERRUN drops. Round T+1 then closes by lane
order, so T+3 and every later round are full.

Resets in operation
~~~~~~~~~~~~~~~~~~~

The cost of a reset is counted in rounds at the rx pins, with every enabled
lane at full rate within the skew bound for a close by lane order and xoff
low. A round is full when
its mask flags only the lanes that are disabled, short when it flags more,
and lost when no header carries its round count. A round that received no
record is skipped, so it is lost and the round count of the next header shows
the gap.

reg_rst_n costs no round. The core and the lanes keep running, and every
round leaves as it would have without the reset.

rx_rst_n drops every record that reaches the pins from its assertion until the
10th rising edge of the lane's rx_fclk after release, when its FIFO writes
again (18 to 20 core cycles). Records that reached the pins up to 8 core
cycles before assertion are still in capture or in a lane FIFO and are dropped
as well. The restart round is the latest round that any enabled lane has at
its pins 6 core cycles after its FIFO writes again. The margin of 6 cycles
covers the records that a skip or a jump needs before it applies, so a round
that ends within them makes the next round the restart round.

.. list-table::
   :header-rows: 1

   * - rx_rst_n
     - Short or lost
     - Full from
   * - up to 15 x N/8 - 22 core cycles (1,418 cycles, 1.26 us at N = 768)
     - every round with a record at the pins from 8 core cycles before
       assertion until the FIFOs write again, and the restart round
     - the round after the restart round

If round T has started, it closes by lane order as soon as every enabled
lane is in reset. A later round that received records before the reset
closes by lane order once every running lane has moved on. A round that
received no record is skipped at the first counted record of the round after
it, or two cycles after the fourth record of a far run, whichever comes
first, so the restart round is never held back by the departure of an empty
round. A lane whose rx_fclk has stopped stays held after the reset and is
left out of the lane-order test, so the other lanes lose nothing to it.

The maximum length keeps the restart within 15 round times of assertion, so
the restart round and the one after it are at most 16 ahead of T and a far
run can form. A longer rx_rst_n breaks the limit on stopped records under
Bounds. Software then recovers as after core_rst_n, with the writes listed
below.

With xoff high during the departure of a short round, the round two ahead
of it can lose its first records as stated under Bounds.

core_rst_n stops the packer at once, so a round being sent at assertion is
cut and the rest of it is never sent. It clears both slots and their entries
in the stabilizer array, the previous-outcome register, CONTROL, ROUND and
TIMERS, so every round not yet sent is lost and no entry of the cut round is
sent later. The lanes stay disabled until software enables them. The map
SRAMs keep their contents. After release, software makes these writes in
this order:

1. CONTROL with every lane disabled, because an access that was pending at
   release is performed on the reset state and may have enabled lanes.
2. TIMERS, if it uses values other than the reset values.
3. ROUND, with the count of the round that will be at the pins when the
   CONTROL write below is performed, or of a later round at most 15 ahead.
   Each write takes up to 8 reg_clk cycles, so software adds the time of
   both writes when it chooses the count. ROUND must not name a round that
   has already ended at the pins. A refused write is repeated until it is
   accepted.
4. CONTROL, with the lane and type enables.

Records whose window check comes before the last CONTROL write is performed
are dropped without a count, and these include the records at the pins up to
about 7 cycles before it. If ROUND names the round at the pins at that write,
that round is short, or lost when none of its records is counted before the
first record of the next round, and the next one is full. If it names a later round, the
rounds before it are dropped as strays and the named round is the first full
one. The first round sent after core_rst_n takes its events against a cleared
previous-outcome register, so its events equal its outcomes. The round count
in the headers continues from the value written to ROUND.

Stabilizer array
----------------

The array is a grid of 32 columns and N/32 rows. Stabilizer s lies at row
s[9:5] and column s[4:0]. Each stabilizer cell holds two 2-bit slot entries
and one previous-outcome bit. The eight lookup results are registered at the
array's edge and decoded there into row and column selects. An entry takes the
bitwise OR of the codes of every lane that writes it in one cycle. A later
write replaces an earlier one. Both happen only with a map that sends two
tones to one stabilizer; the OR is never empty (01 with 10 gives 11, outcome
1).

The packer reads one row of 32 stabilizers of a slot at a time, ahead of the
flits that carry it, and clears what it has read. It reads row 0 during header
flit 0 and row r during payload flit 2r - 2, so the round leaves during
payload flit N/16 - 4, and a pause holds the reads with the flits. It keeps
the upper half of a row until its flit is sent, so an xoff pause between the
two halves is safe. A write and a read-and-clear of the same row and slot in
one cycle cannot happen, because the window accepts no record of a round that
is being sent; if it did, the write would win. For each stabilizer of the row
it receives the event bit and the leakage flag:

.. list-table::
   :header-rows: 1

   * - Entry code
     - Event
     - Leakage flag
     - Previous outcome after the read
   * - 00 empty
     - 0
     - 0
     - unchanged
   * - 01 outcome 0
     - previous XOR 0
     - 0
     - 0
   * - 11 outcome 1
     - previous XOR 1
     - 0
     - 1
   * - 10 leaked
     - 0
     - 1
     - unchanged

The previous-outcome register clears at core reset and is not changed by a
round write or a jump.

Event packer
------------

When round T is closed the packer sends it: three header flits, then N/16
payload flits, one 32-bit flit a core cycle. It latches the round count and
slot at the start of the round. The round has left (send_done) in the cycle
in which the last row is read, so the array's clear and the window's slot
update take the same edge. The next round follows without a gap when it has
closed within three cycles of that.

.. list-table::
   :header-rows: 1

   * - Flit
     - Bits [31:16]
     - Bits [15:0]
   * - header 0
     - sync marker 0xA5 in [31:24], round count [23:16]
     - round count [15:0]
   * - header 1
     - mask [31:16]
     - mask [15:0]
   * - header 2
     - mask [63:48]
     - mask [47:32]
   * - payload k, 0 to N/16 - 1
     - leakage flags of stabilizers 16k to 16k + 15
     - events of stabilizers 16k to 16k + 15

Bit i of a half belongs to stabilizer 16k + i. The round count's low five bits
equal the round's tag. Flit bits [15:0] go to tx0 and [31:16] to tx1.

xoff is synchronized by two core_clk flops. While the synchronized value is
high the packer starts no flit, so it stops at a flit boundary. A flit is
never split. Counting core_clk rising edges from the first after the change
at the pin, a flit may still start at edges 1 to 3 after xoff rises, none
starts from edge 4 until xoff falls, and a waiting flit starts by edge 4
after it falls. A change inside the synchronizer's setup window can take one
edge more.

History
-------

Each payload is also written to history, two 256x128 SRAMs behind the
``history_sram`` wrapper holding the last 32 rounds. Payload flit k of a round
with tag t goes to SRAM t[4], word {t[3:0], k[5:2]}, bits 32 x k[1:0] + 31 to
32 x k[1:0]. The four flits of a word are written together. Register address
0x800 + {t, k} returns that flit. Words never written return undefined data.

Outbound lanes
--------------

Each tx lane has 16 data flops and one frame flop that launch on the rising
edge of core_clk, and a divider flop that toggles on the falling edge and
drives txJ_fclk. A beat lasts one core cycle and carries the lane's half of
one flit, with frame high. A beat with no flit has frame and data low. The
beat flops follow the packer's flit valid, which is cleared in reset, so
txJ_data and txJ_frame are 0 from the second core_clk rising edge after
core_rst_n falls until a round is sent. The divider's reset comes from the
two-stage core reset synchronizer through one rising-edge flop, so txJ_fclk
is low from the falling edge after the first rising edge after core_rst_n
falls, and toggles from the falling edge after the third rising edge after
core_rst_n rises, on the same edge in both lanes.

Register port
-------------

The requester holds reg_addr, reg_we and reg_wdata with reg_req high until
reg_ack rises, then lowers reg_req, and reg_ack falls. The reg_clk side takes
the access into hold registers and raises its internal request level, which
crosses into core_clk through a two-flop synchronizer. The core side performs
the access when it sees the request, not while in reset, and raises its
acknowledge level, which crosses back. The reg_clk side then drives reg_rdata,
raises reg_ack and withdraws its internal request at once, and holds reg_ack
until reg_req falls and the core's acknowledge has fallen. A new access
starts only when the synchronized acknowledge is low. The address, write flag
and data cross as qualified data held stable by the handshake. The read data
hold register is not cleared by core reset, so an acknowledged read returns
its true data. If a core reset cuts an acknowledge that the reg_clk side has
not yet seen, the access is performed again after release, on the reset
state. Every register access is idempotent, so the requester sees one access
either way. Registers and access rules are in the interface specification.

Latency
-------

The worst-case latency of a round that its last record completes, in core
cycles from that record's edge at the rx pins to the round's first flit at the
tx pins, with xoff low and that lane's rx_fclk running, is planned as
follows. The requirement is 16.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Total
   * - capture and demux into the FIFO word
     - 2
     - 2
   * - FIFO entry written on the next rx_fclk edge
     - 1
     - 3
   * - write pointer through the synchronizer, phase unknown
     - 3
     - 6
   * - FIFO read register, second record of a word one cycle later
     - 1
     - 7
   * - window check, count pulse registered, SRAM address taken
     - 1
     - 8
   * - SRAM read and registered lookup result; feedline counter update
     - 1
     - 9
   * - round complete and close, 64-feedline reduction
     - 1
     - 10
   * - first header flit registered
     - 1
     - 11
   * - tx beat flop, then pin
     - 1
     - 12

The scatter into the array takes the cycle after the registered lookup
result, so the last record is written by cycle 10, before the packer's first
array read. The workload run measures 12 cycles.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - rx_capture (x8)
     - rxI_fclk
     - rising and falling capture flops beside the pins, demux into a 34-bit
       word on the rising edge
   * - rx_fifo (x8)
     - rxI_fclk to core_clk
     - 8 entries of 34 bits, Gray pointers, reset handshake, record output
   * - map_lookup (x8)
     - core_clk
     - window check, received-tone maps, far tags, map SRAM read, registered
       lookup result
   * - round_window
     - core_clk
     - T, round count, slot states, feedline counters, timers, mask, jumps
   * - stabilizer_array
     - core_clk
     - assembly buffer and previous-outcome register, one-cycle scatter, row
       read and clear
   * - event_packer
     - core_clk
     - header and payload flits, xoff pause, history writes
   * - history
     - core_clk
     - two 256x128 SRAMs and their write and read ports
   * - tx_lane (x2)
     - core_clk
     - beat flops and divider beside the pins
   * - reg_port
     - reg_clk to core_clk
     - four-phase handshake and its crossing
   * - reg_block
     - core_clk
     - control, status and counters, map and history access

Wrappers hold every cell that is not plain logic: ``sync_bits`` (two-flop
synchronizer), ``reset_sync`` (asynchronous assertion, synchronous release),
``clock_mux``, ``clock_gate`` (the kit's integrated clock gate with its test
enable), ``map_sram`` and ``history_sram``.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

All signals below are core_clk signals and registered at their source unless
noted.

.. list-table::
   :header-rows: 1

   * - From, to
     - Signal
     - Meaning
   * - rx_fifo to map_lookup
     - rec_valid, rec_data[15:0]
     - one record a cycle at most
   * - round_window to map_lookup
     - round_tag[4:0], slot_open[1:0], slot_lane_enable[1:0] (for this
       lane), slot_clear[1:0]
     - T, slots accepting records, lane enabled in each slot, clear pulse for
       a slot's received-tone map
   * - map_lookup to round_window
     - count_valid, count_slot, count_feedline[2:0], count_error
     - a counted record, state 3 sets the error bit
   * - map_lookup to round_window
     - far_valid, far_tag[4:0]
     - a believed far tag
   * - map_lookup to reg_block
     - drop_parity, drop_stray, drop_overrun, drop_late, drop_duplicate
     - one-cycle pulses
   * - map_lookup to stabilizer_array
     - write_valid, write_slot, write_index[9:0], write_code[1:0]
     - registered lookup result, scattered in the next cycle
   * - round_window to event_packer
     - close_valid, close_slot, close_count[23:0], close_mask[63:0]
     - round T closed, held until taken
   * - event_packer to round_window
     - send_start, send_done
     - the packer took the closed round, and the round has left
   * - event_packer to stabilizer_array
     - read_valid, read_slot, read_row
     - read and clear one row
   * - stabilizer_array to event_packer
     - row_event[31:0], row_leak[31:0]
     - one cycle after the read
   * - event_packer to tx_lane
     - flit_valid, flit[31:0]
     - one flit a cycle
   * - event_packer to history
     - hist_write, hist_sram, hist_addr[7:0], hist_data[127:0]
     - one 128-bit word
   * - reg_port to reg_block
     - access_valid, access_write, access_addr[11:0], access_wdata[31:0];
       access_done, access_rdata[31:0]
     - one access at a time

Floorplan
---------

The outline is a rectangle whose south edge is 1.6 times its depth. Starting
utilization is 46%, counted as synthesized standard-cell area plus SRAM area
over the core area. At N = 768 synthesis gives 7,842 um2 of standard cells and
the SRAMs take 3,511 um2, so the core is 24,708 um2, 199.4 by 123.9 um, and
the die 201.5 by 126.1 um with its 1.08 um margin. The zones below are sized
from the per-module area of the first synthesis. The array holds 4,300 um2 of
cells, so at its limit of 65% local density it needs at least 6,615 um2,
about 82 by 82 um; placed, its zone holds 55.7% on average in 10.8 um bins.

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesized area (um2)
     - Placed zone density
   * - stabilizer_array
     - 4,300
     - 55.7%
   * - map_lookup (8, SRAMs included)
     - 1,759
     - 46.4%
   * - rx_fifo (8)
     - 1,355
     - 50.9%
   * - round_window
     - 519
     - 47.4%
   * - rx_capture (8)
     - 161
     - 18.3%
   * - reg_block
     - 136
     - 61.8%
   * - event_packer
     - 97
     - 43.0%

The pins of the south edge fall into 11 groups of 18.3 um, one a lane, with
0.96 um between pins in a group. The 118 north pins are 1.34 um apart.

.. list-table::
   :header-rows: 1

   * - Zone
     - Placement and reason
   * - Lane columns
     - Eight columns along the south edge, rx0 at the west. Capture flops lie
       within a few um of their pins, then the FIFO, then the map SRAM (14.6
       by 6.0 um, R0, pins on its west side) and the lookup.
   * - tx lanes
     - South-east, beat flops and divider beside their pins.
   * - Stabilizer array
     - Center, its south side facing the lanes and its east side facing the
       packer.
   * - History SRAMs
     - North-west (MY) and north-east (R0) corners, 16.7 by 84 um each, so
       that their pins face the center.
   * - Packer
     - Between the array's east side, the north-east SRAM and the tx lanes.
   * - Register port
     - North edge, between the SRAMs.

The south edge carries 181 pins, west to east rx0 to rx7, tx0, tx1, xoff.
Within a lane the order is data[0] to data[7], frame, fclk, data[8] to
data[15]. The north edge carries the register port, core, reset and test
pins. All pins are on M5. Signals route on M1 to M7; M8 and M9 carry the power
mesh, whose block pins are on M9.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Structure
     - Target at SS
   * - core_clk
     - The tx dividers and beat flops hang on a dedicated branch taken right
       after the root buffer. Every other sink, the SRAMs included, is
       balanced to arrive within 80 ps above that branch.
     - tx branch at most 275 ps, all sinks at most 340 ps (10 ps under the
       specification's 350 ps), tx_fclk at the pins under 420 ps
   * - rxI_fclk
     - Pin buffer, clock mux, then the capture flops on one buffer, with one
       more buffer in front of it so that they sit within 5% of the period
       of the lane's mean arrival. The demux and FIFO write side hang
       deeper. Synthesis removes the two capture flops of the spare bit, so
       a lane has 32.
     - capture flops at most 200 ps, data-minus-clock spread at most 60 ps,
       all sinks at most 350 ps
   * - reg_clk
     - Pin buffer, clock mux, small tree.
     - none beyond timing

tx_fclk at the pin is the core_clk delay to the divider plus its
clock-to-output, an inverter and the port buffer into the 8.2 fF load (a 3 fF
PHY pin and 30 um of wire at 0.173 fF/um). The first estimate of that path was
170 ps, which gave a branch of at most 235 ps. On the routed layout the path
takes about 110 ps at SS, so the branch may take 275 ps and still leave tx_fclk
about 35 ps under its 420 ps limit. The tx flops are also port registers of
core_clk, which sign-off holds within 5% of the period (44.4 ps) of the mean arrival of
the core_clk registers. The tree builder sets that mean, so once the tree is
built the branch is lengthened by up to two stages while its flops arrive more
than 20 ps before the mean on placement estimates.

The inbound hold check bounds the capture clock, because data changes 200 ps
after each rx_fclk edge. The late capture clock may exceed the early data
arrival by about 202 ps, so with about 40 ps of data path the capture clock
must arrive by about 229 ps; the plan gives 200 ps. If the capture clock
cannot be made that early, the 17 data paths get matched delay instead.

Clock gating
------------

Most registers of the block load in a few cycles of each round. The groups
that are idle most of the time, and whose load condition is known early in the
cycle, take their clock through an integrated clock gate of the kit, behind the
``clock_gate`` wrapper. The gate latches its
enable while the clock is low and passes the next rising edge when the enable
or the test enable is 1. A gated register takes its next value on every edge
that reaches it, so the enable replaces the hold term of that value. Where
only part of an open group may change, as in the columns of an array row that
a write does not name, that part keeps its value through its own data select.

The gate samples its enable at its own clock pin, which is ahead of the
registers that it drives, so an enable has less time than a data path of the
same clock. Each enable is therefore a register or a short decode of
registers. Where the exact load condition comes from a deep cone, the enable
is a wider condition taken from registers and the data select keeps what must
not change. This applies to the received-tone maps, whose count decision is
the result of the window check, and to the feedline counters, whose clear is
the window's leave decision. A slot is cleared only at a departure
(send_done), a skip, a jump or a ROUND write, and a skip or a jump needs an
empty slot with a far tag held or with records in the other slot, so these
registers in the enable cover every clear.

.. list-table::
   :header-rows: 1

   * - Group
     - Unit
     - Registers (each gate)
     - Gates
     - Enable
     - Source of the enable
   * - slot_entry, one slot and row
     - stabilizer_array
     - 3,072 (64)
     - 48
     - a lookup result writes the row in that slot, the packer reads the row
       in that slot, or core reset
     - write_valid, write_slot and write_index of the lookups, read_valid,
       read_slot and read_row of the packer, core_reset_n
   * - previous_outcome, one row
     - stabilizer_array
     - 768 (32)
     - 24
     - the packer reads the row, or core reset
     - read_valid and read_row of the packer, core_reset_n
   * - row_event, row_leak
     - stabilizer_array
     - 64 (64)
     - 1
     - the packer reads a row
     - read_valid
   * - tone_map, one slot and feedline (each lane)
     - map_lookup
     - 1,536 (12)
     - 128
     - the slot is cleared, or a record of the slot (tag bit 0) and feedline
       leaves the FIFO, whether it is counted or not
     - slot_clear of the round window, rec_valid and rec_data of the lane
       FIFO
   * - map_rdata (each lane)
     - map_lookup
     - 224 (28)
     - 8
     - a register access reads or writes the map SRAM
     - map_pending
   * - entries, one word (each lane, rxI_fclk)
     - rx_fifo
     - 2,176 (34)
     - 64
     - the write side writes the word
     - write_count and write_gray, the synchronized read pointer and the
       ready flags of the write side
   * - feedline_count and feedline_error, one slot
     - round_window
     - 640 (320)
     - 2
     - a counted record of the slot from any lane, a ROUND write, send_done,
       or the slot empty while a far tag is held or the other slot has
       counted a record, or core reset
     - count_valid and count_slot of the lookups, round_write, send_done,
       filled and the newest far tag of the round window, core_reset_n
   * - flit
     - event_packer
     - 32 (32)
     - 1
     - a flit is loaded
     - flit_number, the synchronized xoff and close_valid
   * - history_buffer
     - event_packer
     - 96 (96)
     - 1
     - a payload flit is loaded at index 0, 1 or 2 of its history word
     - as for flit
   * - upper_half
     - event_packer
     - 32 (32)
     - 1
     - a payload flit is loaded at an even index
     - as for flit
   * - control (CONTROL)
     - reg_block
     - 10 (10)
     - 1
     - a write to CONTROL, or core reset
     - access_valid, access_write and access_addr of the register port,
       core_reset_n
   * - timers (TIMERS)
     - reg_block
     - 16 (16)
     - 1
     - a write to TIMERS, or core reset
     - as for control
   * - drop_count, one counter
     - reg_block
     - 80 (16)
     - 5
     - a drop pulse of the counter from any lane, a write to the counter, or
       core reset
     - the drop pulses of the lookups, the access registers, core_reset_n
   * - access_rdata
     - reg_block
     - 32 (32)
     - 1
     - an access completes
     - access_valid, round_write, map_done, history_done and the decode of
       access_addr
   * - Total
     -
     - 8,778
     - 286
     -
     -

The counts are RTL registers. Synthesis removes the spare bit of both beats
of every FIFO word, so 2,048 FIFO registers remain. At full rate a row of
the assembly buffer opens for at most 33 of every 192 cycles (32 writes and a
clear), a received-tone map for 13 (12 records and a clear), a FIFO word for
one rx_fclk cycle in eight and a previous-outcome row once a round. The
feedline counters of a slot are open while its records arrive, and the other
groups open only for the packer's flits, register accesses and drops. Between
rounds every gated group of core_clk is closed. The FIFO words keep loading,
because every word is written whether or not it carries a record.

The same rule opens every gate in each mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - What opens a gate
   * - func
     - its enable, with scan_en at 0
   * - shift
     - scan_en, so every flop of a chain takes each shift edge
   * - capture cycle of a scan test (test_mode 1, scan_en 0)
     - its enable, so a gated register captures what the functional logic
       would load

These stay ungated:

- the lane capture flops, whose clock spread is the link's budget;
- every synchronizer and reset synchronizer, and the flops that launch a
  synchronized level or pointer, the FIFO pointers among them;
- the register port, which launches the read data into reg_clk and takes the
  held access from it;
- the tx beat flops and dividers;
- the control state of every unit, the round window's slot state among it,
  and the registers that load in most cycles (the FIFO read register and the
  lookup pipeline);
- close_mask, whose load follows the close by count, a 64-feedline reduction
  too deep for an enable;
- STATUS, eleven flags that load on a drop pulse or on an access decided in
  the same cycle. The eight flags of release 1.2 stay ungated like the three
  of release 1.1, so the ECO adds no gate.

Every group that the core reset clears has core_reset_n, the output of the
core reset synchronizer, in its enable, so its gate is open while the reset is
asserted and the group takes its reset value. The received-tone maps have no
reset, and are cleared by slot_clear, which the round window holds high during
core reset. After release each gate opens on its functional enable, which
holds the whole load condition of its group, so the first load after a reset
is not lost. core_reset_n falls
asynchronously, so a gate whose enable contains it may pass a shortened pulse
on the first edge of a reset. The reset lasts at least 100 ns, so the gate is
open for every later edge and the group still takes its reset value.

The gates stand in the core_clk tree and, for the FIFO words, in each lane's
rxI_fclk tree on a hub of their own. The layout copies a gate until each copy
drives at most 24 registers within 50 um, and every copy shares the gate's
enable and test enable. The registers behind them are sinks of their clock
with the targets given under Clock trees.

Release 1.2 change
------------------

Release 1.2 adds STATUS.PARITY_LANE (interface specification, Registers) to
the register block. Eight flags, one a lane, take the drop_parity pulse of
their lane in every cycle without a write to PARITY_DROPS, so a flag sets
exactly where the counter counts. A STATUS write clears the flags whose bits
are 1, a set in the same cycle wins, and core_reset_n clears all eight. The
flags read in STATUS[15:8]. They stay on the ungated core_clk tree with the
other STATUS bits.

The change is made as a functional ECO on the routed layout of release 1.1,
whose outline, pins, placement, clock tree and supply mesh stay as they are.
The RTL and bench of release 1.1 are unchanged, and the change is a patch to
them. The patched RTL is synthesized with the frozen script, and the
registers whose next state differs from the routed netlist's (the eight flags
and access_rdata bits 8 to 15) take their cones from the new netlist, where no
routed net of equal function already exists. The new flops are scan flops,
each stitched into the chain just ahead of the nearest scan flop of the
ungated tree, and clocked from that flop's leaf. The gates that no longer
drive anything are removed. The ECO's own targets are in the sign-off
configuration of release 1.2.

Derivative at N = 1,024
-----------------------

The derivative is the block at the planned size, for a chip that carries the
full array of 4,096 stabilizers in four blocks. It is the level
``corona_sag_1024``, with its own outline and layout. It has release 1.2's
function, STATUS.PARITY_LANE included, with N = 1,024 and nothing else
changed, so its ports, pin order and edges, clocks, modes, resets, register map
and targets are those of ``corona_sag``. Every section of this plan holds for
it with N = 1,024 except where this section gives another figure. The
interface specification gives its figures at the pins under Sizes.

Sources and freeze
~~~~~~~~~~~~~~~~~~

The derivative's RTL is release 1.1's RTL with the patch of release 1.2 and a
patch of its own applied to a copy, so release 1.1 and release 1.2 still
rebuild exactly from the same checkout. Its own patch renames the top module to
``corona_sag_1024`` and gives STABILIZERS the default 1024. N is set there and
nowhere else. Synthesis, the equivalence check and the testbench pass no
override, and the testbench takes N from the ID register. The flow reads the
settings of release 1.1 and then the derivative's own, which name the level
and give the core's rows and sites.

The derivative's RTL is frozen at its first synthesis (run d1024-synth) with
the outline below, which then joins the derivative's limits as its die-area
goal. A later change needs a reason from a report, a review or a failing test,
and must leave release 1.1's RTL, scripts and bench as they are. It is a patch
to the copy, or a change whose netlist and layout at N = 768 are shown
identical. The cell limit stays 98,000, twice the estimate of 49,000
instances, because that estimate is for the planned size.

Sizes at 1,024
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - At N = 1,024
   * - Feedlines (8 a lane)
     - 64
   * - Tones a feedline
     - 16
   * - Stabilizers a lane
     - 128
   * - Round arrival at full rate
     - 128 cycles
   * - Round departure, 3 header and 64 payload flits
     - 67 cycles
   * - Assembly buffer flops, 2 rounds x 1,024 x 2 bits
     - 4,096
   * - Previous-outcome flops
     - 1,024
   * - Received-tone map flops, 8 lanes x 2 slots x 128
     - 2,048

The groups of Clock gating scale with N. The array's 32 rows take 64 gates
for the slot entries and 32 for the previous-outcome rows, and each
received-tone map gate drives 16 registers. The feedline counters count to 16
in 5 bits, so their group holds 768 registers, 384 a gate. The block has 310
clock gates, against 286 at N = 768.

First synthesis
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - d1024-synth
     - Limit
   * - Cells
     - 63,155
     - 98,000
   * - Registers
     - 12,488, and 310 clock gates
     -
   * - Area by the cell libraries, SRAMs included
     - 12,690.6 um2
     -
   * - Area by the LEF, standard cells and SRAMs
     - 9,336.7 + 3,511.2 = 12,847.9 um2
     -
   * - SLVT share
     - 4.2%
     - 32%
   * - Worst setup slack, ideal clocks and wires
     - -80.4 ps, lane FIFO record register to a received-tone map
     -
   * - Clock missed by the layout estimate of synthesis
     - 23 ps, tx beat flop to its pin
     -

The same synthesis at N = 768 gives 51,239 cells and 10,560 registers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flops and clock gates
     - Area (um2)
   * - stabilizer_array
     - 1
     - 40,827
     - 5,281
     - 5,704.3
   * - map_lookup, SRAMs included
     - 8
     - 9,389
     - 2,728
     - 2,051.8
   * - history, SRAMs included
     - 1
     - 63
     - 2
     - 2,756.6
   * - rx_fifo
     - 8
     - 5,296
     - 2,776
     - 1,077.8
   * - round_window
     - 1
     - 4,511
     - 937
     - 608.3
   * - rx_capture
     - 8
     - 768
     - 512
     - 160.5
   * - reg_block
     - 1
     - 959
     - 168
     - 139.0
   * - event_packer
     - 1
     - 426
     - 197
     - 78.6
   * - reg_port
     - 1
     - 431
     - 157
     - 69.2
   * - tx_lane
     - 2
     - 72
     - 38
     - 14.1
   * - clock_mux
     - 9
     - 18
     - 0
     - 1.7
   * - reset_sync
     - 1
     - 3
     - 2
     - 0.8
   * - top level
     - 1
     - 392
     - 0
     - 27.8

Unit areas are library areas, in which the ten SRAMs take 3,353.9 um2. The
outline uses their LEF area.

Outline
~~~~~~~

The rule of Floorplan holds. The die is a rectangle whose south edge is 1.6
times its depth, with a 1.08 um margin around the core, and the starting
utilization is 46%, counted as the LEF area of the synthesized standard cells
and SRAMs over the core area. From d1024-synth the core needs
12,847.9 / 0.46 = 27,930 um2. With die depth D, (1.6 D - 2.16) x (D - 2.16)
= 27,930 gives a die of 214.21 by 133.88 um and a core of 212.05 by
131.72 um, which is 487.8 rows of 0.270 um and 3,926.8 sites of 0.054 um.
Each row adds 0.270 um of depth and 0.432 um, exactly 8 sites, of width, so
every whole number of rows keeps the die at 1.6. 488 rows come nearest 46%
(487 give 46.16%, 489 give 45.78%).

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative
   * - Rows and sites
     - 488 and 3,928
   * - Core
     - 212.112 x 131.760 um, 27,947.9 um2
   * - Die
     - 214.272 x 133.920 um, 28,695.3 um2
   * - Die aspect
     - 1.6000
   * - Starting utilization
     - 45.97%

Zones and pins
~~~~~~~~~~~~~~

The zones keep their places under Floorplan and are sized from the unit areas
of d1024-synth. The lane band ends 29.76 um above the core's south edge,
because the map SRAMs of the odd lanes sit 22.68 um up (the even lanes'
12.96 um), are 6.0 um tall, and keep a 1.08 um halo above them. That leaves
102.0 um of core depth for the array. At its limit of 65% local density the
array needs 5,704.3 / 0.65 = 8,776 um2 from synthesis, a square of 93.7 um,
or 9,525 um2 from its placed area of 6,191.4 um2, a square of 97.6 um, so it
fits the depth either way.

Each lane's capture flops, FIFO and clock mux are held to the lane's column
of the south band during global placement: the slot of its pin group, 19.479
um wide, from the core's south edge to 30 um up, just above the upper map
SRAMs' halo. Without the columns the larger array drew the FIFOs and capture
flops of four lanes up to 90 um east of their pins, and rx3's capture clock
missed 200 ps (runs, derivative record). The columns are dropped before
detailed placement, since the detailed placer keeps every other cell, port
and clock buffers too, out of a region. The lookups, the array and the rest
are placed freely. The setting is ``lane_band``, 0 in release 1.1's settings.

Placement of the first pass (run d1024-first-pass) gives the zones below, in
bins of 10.8 um. The array's zone is 111 bins with 11,914.6 um2 free for
cells, and its densest bin holds 67.4%. The 65% limit holds for the zone's
mean, as at N = 768. The capture flops and the packer lie in bins that other
units own, so they have no zone of their own.

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesized area (um2)
     - Placed zone density
   * - stabilizer_array
     - 5,704.3
     - 56.9%
   * - map_lookup (8, SRAMs included)
     - 2,051.8
     - 51.5%
   * - rx_fifo (8, with rx_capture)
     - 1,238.3
     - 43.8%
   * - round_window
     - 608.3
     - 48.6%
   * - reg_block
     - 139.0
     - 54.5%

The south edge is cut into 11 slots of 19.479 um, one a pin group, with
1.008 um (21 M5 tracks) between the pins of a group. The 118 north pins are
1.440 um apart.

Clock tree targets
~~~~~~~~~~~~~~~~~~

The structure is that under Clock trees, because none of it follows from N:
the early tx branch, the capture flops on the first buffer after each lane's
clock mux, and the SRAMs balanced with the registers. The flow holds the
derivative's trees to the limits that it holds release 1.1's to, at SS: the
tx branch at most 290 ps (275 ps at 768), every core_clk sink at most 340 ps (10 ps under the
specification's 350) with at most 80 ps of skew, tx_fclk at its pin under
420 ps, the capture flops at most 200 ps and every lane sink at most 350 ps.
The die is 12.9 um wider and 8.1 um deeper than at N = 768, and the
register tree's mean arrives about 10 ps later, so the tx branch may add
three stages instead of two to keep the tx beat flops within 5% of the period
of that mean. The divider, inverter and port buffer take 124 ps at SS, so a
branch of 290 ps keeps tx_fclk under 420 ps at its pin. The figures of the
first pass are in its run record.

Scatter timing
~~~~~~~~~~~~~~

The scatter from the eight registered lookup results into the 4,096 buffer
flops stays one cycle, and no stage is added, because the latency budget is
the decoder's reaction time and keeps its four spare cycles. The scatter is
closed by placement and buffering. With the lanes free (run d1024-free) the
scatter was the worst path at placement, at 75.8 ps with ideal clocks. With
the lane columns the lookups sit at the array's south side, no scatter path
has less than 150 ps at placement, and the worst is the array read from the
packer at 49.1 ps. On the routed layout of d1024-first-pass the scatter has
94.5 ps at SS and the array read 100.3 ps (``make thin_paths``), against
62.7 ps and 94.3 ps on release 1.2's layout.

Should a later change make the scatter miss, part of the decode moves ahead
of the result register, which keeps
the cycle count. That fallback registers only the row selects or predecoded
groups of the index, and its flops must fit the scan budget. The row selects
alone, 32 a lane in place of five index bits, add 8 x (32 - 5) = 216 flops.
The full row and column selects add 8 x (32 + 32 - 10) = 432, which do not
fit.

Scan budget
~~~~~~~~~~~

The scan ports stay at 16 chains of at most 800 flops, 12,800 positions.
d1024-first-pass stitches 12,428 scan flops, 776 or 777 a chain. The other 60 of
the 12,488 registers are reset synchronizer stages, which are cleared
asynchronously and stay off the chains. That leaves 372 positions, and every
later change counts its flops against them before it is made.

Speed grade at 1.25 GHz
-----------------------

A faster readout chip samples at 5.0 GS/s and divides its sample clock by 4
into a 1.25 GHz core_clk. The speed grade is the derivative closed at that
clock, the level ``corona_sag_1024_1250``, with a layout and views of its own.
It keeps the die, pins, pin order and edges, routing layers and power mesh of
the derivative, so a chip can place it where it would place
``corona_sag_1024``. Its RTL and testbench are copies of the derivative's with
the top module renamed, and release 1.2 and the derivative still rebuild
exactly from the same checkout. This plan holds for the grade as for the
derivative, except where this section gives another figure.

Clocks and pin windows
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock at SS
     - Derivative
     - Speed grade
   * - core_clk
     - 888.9 ps
     - 800.0 ps
   * - rx0_fclk to rx7_fclk
     - 1,777.8 ps, unit interval 888.9 ps
     - 1,600.0 ps, unit interval 800.0 ps
   * - tx0_fclk, tx1_fclk (core_clk divided by 2)
     - 1,777.8 ps
     - 1,600.0 ps
   * - reg_clk
     - 20 ns
     - 20 ns
   * - shift, every flop on the core_clk pin
     - 10 ns
     - 10 ns

The uncertainty stays 27 ps for setup and 8 ps for hold, with 5% OCV at SS and
FF. The readout chip keeps the share of the unit interval that its window
takes, so inbound data and frame are valid at least 180 ps before and after
each rx_fclk edge. The decoder is unchanged, and outbound data and frame must
still be valid at least 330 ps before and after each tx_fclk edge. The clock
limits are unchanged: rx_fclk at most 350 ps in each lane, core_clk at most
350 ps with 80 ps of skew, tx_fclk under 420 ps at its pin, and an inbound
data-minus-clock spread of at most 60 ps a lane.

The constraints compute each figure that follows from the core_clk period from
that period, which the make and the sign-off configuration of the grade set to
800 ps. The asynchronous inputs and the lane and register port crossings are
bounded to 800 ps, the scan input hops to 800 ps, and the first hop of each
chain to 1,150 ps with the 350 ps of insertion added. Port registers must lie
within 5% of the period of their mean clock arrival, 40.0 ps for core_clk and
80.0 ps for the rx lanes. The figures at the pins are given in the interface
specification, under Speed grade at 1.25 GHz.

The narrower window is taken out of inbound hold. Run ``release-2.0`` has
+41.7 ps of inbound hold at SS with the capture flops' clock at 150.3 ps, so
hold is about 192 ps less that clock at a 200 ps window and about 172 ps less
it at 180 ps. The flow therefore holds the capture flops of the grade to
160 ps at SS, where it accepts 200 ps in the derivative. The lane columns stay,
and a lane that cannot meet 160 ps gets matched delay on its 17 data paths.

Function and resets
~~~~~~~~~~~~~~~~~~~

The function, register map and cycle counts are those of the derivative. A
round arrives in 128 cycles and leaves in 67, and the latency stays at most 16
core cycles, 12.8 ns at 800 ps. The scan ports, the 16 chains of at most 800
flops and the 10 ns shift clock are unchanged.

The minimum reset lengths stay in nanoseconds. Kept as cycle counts, the
length of core_rst_n would drop to 90 ns in core_clk cycles but stay at 100 ns
in reg_clk cycles, and the testbench drives nanoseconds. At the grade, the 100 ns of core_rst_n are 125 core_clk, 62.5
rx_fclk and 5 reg_clk cycles (112.5, 56.25 and 5 in the derivative). The 20 ns
of rx_rst_n are 12.5 rx_fclk and 25 core_clk cycles (11.25 and 22.5), and the
60 ns of reg_rst_n are 3 reg_clk cycles as before. The needs given under
Resets shrink with the faster clocks (5 rx_fclk cycles take 8.0 ns and 3
core_clk cycles 2.4 ns) or stay with reg_clk.

Timing budgets
~~~~~~~~~~~~~~

The slacks below are those of the routed derivative in run ``release-2.0`` and
of the same paths with an 800 ps period. The second column is computed, not
run. A single-cycle path loses 88.9 ps, each side of the tx window half of
that, and each side of the rx window 20 ps.

.. list-table::
   :header-rows: 1

   * - Path at SS
     - Release 2.0 at 888.9 ps
     - Same paths at 800 ps
   * - Worst register setup
     - +107.1 ps
     - about +18 ps
   * - Scatter, lookup result to assembly buffer
     - +94.3 ps
     - about +5 ps
   * - Array read, packer to array
     - +100.7 ps
     - about +12 ps
   * - tx data valid before and after an edge, against 330 ps
     - 418.9 and 375.2 ps
     - about 374.5 and 330.8 ps
   * - rx window slack, setup and hold
     - +206.3 and +41.7 ps
     - about +186 and +22 ps

Because a new layout can move these paths by more than the 5 to 18 ps that
they keep, the grade is closed at 800 ps from synthesis on. Synthesis and the
repairs run at the new period with SLVT cells (3.7% of cells in the
derivative, 32% allowed), sizing and buffering, and the placement is redone.
The RTL changes only for a path that a timing report shows these cannot close,
as a patch applied to a copy of the derivative's sources. The scatter stays
one cycle. A stage added elsewhere counts against the four spare cycles of the
latency plan, and its flops against the 372 spare scan positions. An output
that moves by a cycle must stay inside the windows of the reference model
(Verification), because the testbench is locked.

At 800 ps the tx data stay valid only about 0.8 ps beyond the required 330 ps
after each edge at SS. The flow places a buffer ahead of the port buffer of
each tx data and frame pin, so that the data change about 22 ps later at SS
and each tx_fclk edge returns to the middle of its beat. Both sides of the
window are then planned at about 352 ps at SS and above 340 ps at FF. tx_fclk
gains nothing from the buffer and must stay under 420 ps at its pin (411.5 ps
in run ``release-2.0``).

Outline and power
~~~~~~~~~~~~~~~~~

The die is that of the derivative, frozen at 214.272 by 133.920 um
(28,695.3 um2) with a core of 27,947.9 um2. The limits of the grade hold it as
a goal from the start, at most 28,695.4 um2 of die area. Starting utilization
must stay within the floorplan check's 46% plus or minus 1%. With the SRAMs'
3,511.2 um2, 47% of the core allows 9,624 um2 of synthesized standard cells by
the LEF, which is the derivative's 9,336.7 um2 and about 287 um2 (3%) more.
Synthesis at 800 ps is steered to that budget, and the rest of the timing is
closed in the layout. A netlist that cannot close within the budget is
reported as a miss with its figures. The die does not grow in place, because a
larger die is a different place on the chip.

The drop analysis takes the SRAM power at 1.25 GHz, 3.333 mW for each 256x128
macro and 0.667 mW for each 64x28. The workload is expected to draw about 58
to 60 mW at TT (52.8 mW for the derivative in run ``release-2.0``), and the
static drop of the grade to be about 1.8% on VDD and 1.6% on VSS against the
3% limit. A chip grid that drops 1.39% on VDD and 1.53% on VSS, as it may at
the place of the derivative, would take the sum over 3%. At the place of a
grade the chip grid may drop at most about 1.2% on VDD and 1.4% on VSS. The
Corona-SAG integration notes give those shares from the measured drop of the
grade before it is offered in place of the derivative.

Test and CI
~~~~~~~~~~~

The testbench is that of the derivative and is locked for the grade. It runs
unchanged at the periods above, which sign-off passes to it (``+period_ns``)
from the design description of the level. Its minreset and resets runs then
test the reset lengths at 800 ps. CI runs the grade as a fourth configuration:
its lock, design and bench checks, its flow through placement with the
equivalence check, the early sign-off and the floorplan check. CI as a whole
must stay within 30 minutes on the 15-core machine.

Verification
------------

The self-checking testbench drives the block at its pins and compares every
flit, header, mask, event, leakage flag, register read and counter against a
reference model of this specification. The model keeps timing windows where
the specification leaves a pipeline depth free (a record reaches the window
check 3 to 10 cycles after its pin edge, a timer close is placed within three
cycles), and a record whose fate depends on where it falls inside such a
window is settled by the payload that it produced. Each run ends with BENCH
PASS or BENCH FAIL.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives and checks
   * - workload
     - full rate on every lane with random lane phases and drift, reg_clk at
       20 ns with register traffic; prints the throughput, latency and loss
       figures
   * - xoff
     - xoff pauses and a long xoff, the stop within four cycles and the resume
   * - resets
     - each reset alone in mid-traffic, with a register access in the first
       reg_clk cycle after each release
   * - minreset
     - the resets at their minimum lengths, alone and together, from a random
       start, rx_rst_n across a FIFO word crossing, reg_rst_n in each cycle of
       an access, core_rst_n in each cycle of a map write
   * - stopclk
     - stopped lane clocks with rx_rst_n, no stale word, the other lanes
       unaffected
   * - errors
     - parity errors, state 3, duplicates, strays, late records, disabled map
       entries and types on every lane; counter saturation; a record swept
       across the cycle in which TIMEOUT expires, where the mask and the
       payload must agree. In release 1.2 also the PARITY_LANE flags: each
       lane alone, two lanes in one cycle, a set and its clear in one cycle,
       a STATUS read in the set cycle, a PARITY_DROPS write in the drop
       cycle, a lane disabled with a bad record in flight, a saturated
       counter, and core_rst_n in mid-traffic with an access in the first
       cycle after release
   * - missing
     - one and two missing rounds, the guarded jump, each feedline as the only
       short one of a round in each slot; a record of T+1 swept across the
       jump cycle, which must leave under its own round or be dropped; the
       first record of T+2 swept across the cycle in which its slot opens,
       which must never count as a duplicate
   * - tagwrap
     - the round count across 0xFFFFFF and tags past 31; single, broken and
       believed far-tag runs
   * - disable
     - a lane disabled for a map rewrite and re-enabled, lane enable rules
       per slot, round write refusal
   * - collide
     - two tones mapped to one stabilizer in one cycle and in different
       cycles
   * - access
     - register access rules, history reads, and lane skew with xoff at the
       joint bound

The workload prints the figures that the sign-off goals read: stabilizers,
round_in_cycles, round_out_cycles, latency_cycles and lost_records. The last
run at 768 gave 96, 51, 12 and 0.
