Corona-SAG interface specification
==================================

This is what chip integration and a testbench see at the pins of the block:
ports, pin timing, the register map, and the outcome wherever two requests can
meet on one address or resource. The block plan gives the function behind it.
N is the parameter ``STABILIZERS``.

The block is built at two sizes, each a level of its own with release 1.2's
function. ``corona_sag`` (release 1.1 and its ECO, release 1.2) has N = 768.
``corona_sag_1024``, the derivative, has N = 1,024. A third level,
``corona_sag_1024_1250``, is the derivative's speed grade at a 1.25 GHz
core_clk. All three have the same ports, pins, registers and rules. The sizes
differ only in the figures that follow from N, which are given under Sizes,
and the speed grade differs from the derivative only in its clocks and the
figures that follow from them, which are given under Speed grade at 1.25 GHz.
The ID register tells the sizes apart. The speed grade reads the derivative's
ID.

Sizes
-----

Each figure follows from N by the rule given, as the RTL computes it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rule
     - corona_sag, N = 768
     - corona_sag_1024, N = 1,024
   * - Tones a feedline
     - N/64
     - 12 (0 to 11)
     - 16 (0 to 15)
   * - Stabilizers a lane
     - N/8
     - 96
     - 128
   * - Tones dropped as strays
     - N/64 to 15
     - 12 to 15
     - none
   * - Map entry indices that are written
     - 0 to N - 1
     - 0 to 767, and an entry of 768 to 1,023 is counted but not written
     - 0 to 1,023, every index
   * - MAP words that the lookup reads, word {feedline, tone[3:1]}
     - word bits [2:0] below N/128
     - 48 of 64, bits [2:0] from 0 to 5
     - all 64
   * - Counted records a feedline needs for its mask bit to stay clear
     - N/64
     - 12
     - 16
   * - Round arrival at full rate
     - N/8 core cycles
     - 96
     - 128
   * - Round departure, 3 header and N/16 payload flits
     - 3 + N/16 core cycles
     - 51
     - 67
   * - Payload flits a round, flit k
     - N/16, k from 0 to N/16 - 1
     - 48, k up to 47
     - 64, k up to 63
   * - History words a round, 4 flits each
     - N/64
     - 12
     - 16
   * - HISTORY addresses of tag t that hold flits
     - 0x800 + 64 t + k, k below N/16
     - 0x800 + 64 t + 0x00 to 0x2F. The 16 addresses 0x800 + 64 t + 0x30 to
       0x3F read words that are never written.
     - 0x800 + 64 t + 0x00 to 0x3F, so every address from 0x800 to 0xFFF
   * - ID reset value
     - 0xC05A0000 + N
     - 0xC05A0300
     - 0xC05A0400
   * - TIMEOUT reset value
     - N/8 + N/16 + 8 core cycles
     - 152
     - 200
   * - SKEW_TIMEOUT reset value
     - N/16 - 8 core cycles
     - 40
     - 56
   * - TIMERS reset value
     - {SKEW_TIMEOUT, TIMEOUT}
     - 0x00002898
     - 0x000038C8
   * - Lane skew and xoff, S + X, after a close by count
     - at most N/16 - 7 core cycles
     - 41
     - 57
   * - S + X after a close by lane order
     - at most N/16 - 10 core cycles
     - 38
     - 54
   * - xoff high while records arrive
     - less than 16 x N/8 core cycles
     - 1,536 (1.37 us)
     - 2,048 (1.82 us)
   * - Records stopped at the pins
     - less than 15 x N/8 core cycles
     - 1,440 (1.28 us)
     - 1,920 (1.71 us)
   * - rx_rst_n length
     - at most 15 x N/8 - 22 core cycles
     - 1,418 (1.26 us)
     - 1,898 (1.69 us)

The missing-feedline mask has 64 bits, one a feedline, at both sizes.

Speed grade at 1.25 GHz
-----------------------

The speed grade has the ports, pins, pin order, register map, reset values and
cycle counts of the derivative, so its figures under Sizes are those at
N = 1,024. Sizes gives each time beside a count of core cycles at 888.9 ps,
and at 800 ps the time is nine tenths as long (xoff high for less than
1.64 us, records stopped for less than 1.54 us, rx_rst_n at most 1.52 us).
reg_clk stays at 50 MHz. The figures that change with core_clk are these.

.. list-table::
   :header-rows: 1

   * - Figure
     - corona_sag_1024
     - corona_sag_1024_1250
   * - core_clk period
     - 888.9 ps
     - 800.0 ps
   * - rxI_fclk period and unit interval
     - 1,777.8 ps and 888.9 ps
     - 1,600.0 ps and 800.0 ps
   * - txJ_fclk period, core_clk divided by 2
     - 1,777.8 ps
     - 1,600.0 ps
   * - Inbound data and frame valid before and after each rx_fclk edge
     - 200 ps (input delay 200 ps minimum, 689 ps maximum)
     - 180 ps (input delay 180 ps minimum, 620 ps maximum)
   * - Outbound data and frame valid before and after each tx_fclk edge
     - 330 ps
     - 330 ps
   * - scan_in and scan_out in functional mode, input and output delay
       from core_clk, half its period
     - 444 ps
     - 400 ps
   * - core_rst_n minimum length
     - 100 ns, 112.5 core_clk cycles
     - 100 ns, 125 core_clk cycles
   * - rx_rst_n minimum length
     - 20 ns, 11.25 rx_fclk cycles
     - 20 ns, 12.5 rx_fclk cycles
   * - reg_rst_n minimum length
     - 60 ns, 3 reg_clk cycles
     - 60 ns, 3 reg_clk cycles
   * - Latency, last record at the rx pins to first flit at the tx pins
     - 16 core cycles, 14.2 ns
     - 16 core cycles, 12.8 ns

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - rxI_data, I = 0 to 7
     - in
     - 16
     - rxI_fclk, both edges
     - south
     - inbound lane data
   * - rxI_frame
     - in
     - 1
     - rxI_fclk, both edges
     - south
     - high on a beat that carries a record
   * - rxI_fclk
     - in
     - 1
     - clock
     - south
     - inbound forwarded clock, 562.5 MHz (625 MHz in the speed grade)
   * - txJ_data, J = 0 and 1
     - out
     - 16
     - txJ_fclk, both edges
     - south
     - outbound lane data, flit bits [15:0] on tx0 and [31:16] on tx1
   * - txJ_frame
     - out
     - 1
     - txJ_fclk, both edges
     - south
     - high on a beat that carries a flit
   * - txJ_fclk
     - out
     - 1
     - clock
     - south
     - outbound forwarded clock, core_clk divided by 2
   * - xoff
     - in
     - 1
     - asynchronous
     - south
     - decoder flow control, high to pause
   * - reg_clk
     - in
     - 1
     - clock
     - north
     - register port clock, 50 MHz
   * - reg_rst_n
     - in
     - 1
     - asynchronous
     - north
     - register port reset, active low
   * - reg_req
     - in
     - 1
     - reg_clk
     - north
     - access request
   * - reg_we
     - in
     - 1
     - reg_clk
     - north
     - 1 for a write
   * - reg_addr
     - in
     - 12
     - reg_clk
     - north
     - word address
   * - reg_wdata
     - in
     - 32
     - reg_clk
     - north
     - write data
   * - reg_ack
     - out
     - 1
     - reg_clk
     - north
     - access done
   * - reg_rdata
     - out
     - 32
     - reg_clk
     - north
     - read data, valid while reg_ack is high after a read
   * - core_clk
     - in
     - 1
     - clock
     - north
     - core clock, 1.125 GHz (1.25 GHz in the speed grade)
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - north
     - core reset, active low
   * - rx_rst_n
     - in
     - 1
     - asynchronous
     - north
     - lane reset, active low
   * - test_mode
     - in
     - 1
     - static
     - north
     - 1 selects core_clk for every flop
   * - scan_en
     - in
     - 1
     - core_clk
     - north
     - scan shift enable
   * - scan_in
     - in
     - 16
     - core_clk
     - north
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - core_clk
     - north
     - scan chain outputs

Pin order on the south edge, west to east, is rx0 to rx7, tx0, tx1, xoff, and
within a lane data[0] to data[7], frame, fclk, data[8] to data[15].

Pin timing
----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Rule
   * - Inbound lanes
     - Center-aligned DDR with an 889 ps unit interval. Data and frame are
       valid at least 200 ps before and 200 ps after each rx_fclk edge at the
       pins. In the speed grade the unit interval is 800 ps and the window
       180 ps on each side.
   * - Outbound lanes
     - Every data and frame bit is valid at least 330 ps before and after each
       tx_fclk edge at the pins, into a 3 fF PHY pin over at most 30 um of
       wire (8.2 fF in all). The speed grade keeps this window.
   * - Register port
     - Inputs arrive and outputs are required at 50% of the reg_clk period.
   * - xoff, resets
     - Asynchronous. Each reset has a minimum length, the same in
       nanoseconds at every level: core_rst_n 100 ns, rx_rst_n 20 ns,
       reg_rst_n 60 ns. rx_rst_n is at most 15 x N/8 - 22 core cycles long
       (Sizes).
   * - Lane phase
     - Enabled lanes may differ in phase by S core cycles, and xoff may be
       high for X cycles while a round is being sent, with S + X at most
       N/16 - 7. Within that bound no record of an open round is lost.
       After records were lost (a reset or a skipped round) the round that
       then closes by lane order needs S + X at most N/16 - 10. xoff must
       not be held for 16 round times (16 x N/8 core cycles) or more while
       records arrive, and the records must not stop for 15 round times,
       because tags repeat every 32 rounds. Sizes gives each bound at both
       sizes.

Frames and flits
----------------

An inbound beat with frame high carries one record. A lane at full rate has
frame high on every beat. The record fields are feedline [15:13], tone [12:9],
tag [8:4], state [3:2], parity [1] and spare [0]. Parity is even, so bits 15 to
1 XOR to 0.

An outbound beat lasts one core cycle and carries half of one flit on each tx
lane, with frame high on both. tx_fclk toggles in the middle of every beat.
A round is sent as three header flits and N/16 payload flits in consecutive
beats unless xoff pauses it; a pause falls between two flits and drives frame
low. The flit formats are in the block plan, under Event packer.

Latency: a round that its last record completes sends its first flit at most
16 core cycles after that record's edge at the rx pins, with xoff low and that
lane's rx_fclk running.

xoff: counting core_clk rising edges from the first after the change at the
pin, a flit may still start at edges 1 to 3 after xoff rises, none starts from
edge 4 until xoff falls, and a waiting flit starts by edge 4 after it falls. A
change inside the synchronizer's setup window can take one edge more.

Registers
---------

Addresses are word addresses. Every register is 32 bits; unused bits read 0
and ignore writes. An address that is not listed reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - read
     - 0xC05A0000 + N
     - block identifier and N
   * - 0x001
     - CONTROL
     - read, write
     - 0x00000300
     - [7:0] LANE_ENABLE, one bit a lane; [8] Z_ENABLE; [9] X_ENABLE
   * - 0x002
     - ROUND
     - read, write
     - 0
     - [23:0] round count of round T; T is bits [4:0]
   * - 0x003
     - TIMERS
     - read, write
     - see contents
     - [7:0] TIMEOUT, reset N/8 + N/16 + 8; [15:8] SKEW_TIMEOUT, reset
       N/16 - 8; both in core cycles
   * - 0x004
     - STATUS
     - read, write 1 to clear
     - 0
     - [0] MAP_REFUSED; [1] ROUND_REFUSED; [2] READ_ONLY_WRITE;
       [15:8] PARITY_LANE, one bit a lane
   * - 0x010
     - PARITY_DROPS
     - read, write clears
     - 0
     - [15:0] records dropped for a parity error
   * - 0x011
     - STRAY_DROPS
     - read, write clears
     - 0
     - [15:0] records behind T or with a tone of N/64 or more
   * - 0x012
     - OVERRUN_DROPS
     - read, write clears
     - 0
     - [15:0] records 2 to 16 rounds ahead of T
   * - 0x013
     - LATE_DROPS
     - read, write clears
     - 0
     - [15:0] records of round T or T+1 while it was not accepting
   * - 0x014
     - DUPLICATE_DROPS
     - read, write clears
     - 0
     - [15:0] records of a tone already received in the slot
   * - 0x200 to 0x3FF
     - MAP
     - read, write
     - undefined
     - lane addr[8:6], SRAM word addr[5:0], data [27:0]
   * - 0x800 to 0xFFF
     - HISTORY
     - read
     - undefined
     - flit k of the latest round with tag t at 0x800 + 64 t + k

The drop counters count all lanes together and stop at 0xFFFF. Records from a
disabled lane are dropped without being counted.

HISTORY gives each round tag t a block of 64 addresses from 0x800 + 64 t.
Address bit 10 (t[4]) selects the history SRAM, bits [9:2] ({t[3:0], k[5:2]})
its word and bits [1:0] the 32-bit part, so a read returns bits
32 x k[1:0] + 31 to 32 x k[1:0] of the word that holds flit k. A round fills
N/64 words of its block (Sizes). A word that has never been written returns
undefined data.

STATUS.PARITY_LANE tells which lanes deliver records with parity errors. Bit i
is set at the end of each core cycle in which PARITY_DROPS counts a record of
lane i, also while PARITY_DROPS stays at 0xFFFF. A record that PARITY_DROPS
does not count sets nothing, such as a record of a disabled lane or of a lane
not enabled in the record's slot, a record of a lane whose FIFO is in reset,
or one in the cycle of a write to PARITY_DROPS. Like the
other STATUS bits, a bit is cleared by writing 1 to it and by core_rst_n.

PARITY_LANE came with release 1.2. Release 1.1 reads 0 in STATUS[15:8] and
ignores writes there. STATUS[31:16] reads 0 in both releases.

Access rules
------------

A MAP access is performed only while the lane that it addresses is disabled
in CONTROL. Otherwise a write is ignored, a read returns 0, and
STATUS.MAP_REFUSED is set. A write to ROUND is performed only while every
lane is disabled, no round is closing, closed or being sent, and neither
open slot has counted a record. Otherwise it is ignored and
STATUS.ROUND_REFUSED is set. A write to ID or HISTORY is ignored
and sets STATUS.READ_ONLY_WRITE.

An access takes at most 8 reg_clk cycles from reg_req rising to reg_ack
rising while the core is out of reset, plus the wait for a history read.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two lanes write one stabilizer and slot in one cycle (two tones mapped
       to one stabilizer)
     - The entry is the bitwise OR of both codes. 01 with 10 reads as 11,
       outcome 1.
   * - Two lanes write one stabilizer and slot in different cycles
     - The later write replaces the earlier one.
   * - A MAP access while the lane is enabled
     - Refused as above.
   * - A lane is disabled while its records are in the lookup pipeline
     - Records that passed the window check before the write complete;
       later ones are dropped. A record with a parity error that passed the
       check is counted in PARITY_DROPS and sets its PARITY_LANE bit; later
       ones set nothing.
   * - A HISTORY read while the packer writes the same SRAM
     - The read waits for a cycle without a write. If the packer writes the
       addressed word in the same period, the read returns either the old or
       the new word; the order is free.
   * - A write to a drop counter in the cycle of an increment
     - The counter clears; the increment is lost. A record lost so from
       PARITY_DROPS sets no PARITY_LANE bit.
   * - A STATUS write 1 to clear in the cycle that sets the same bit
     - The bit stays set.
   * - A STATUS read in the core cycle in which a PARITY_LANE bit is set
     - The read returns the bit as it was before that cycle, as a read of
       PARITY_DROPS in that cycle returns the count without the record. The
       next read returns the bit set.
   * - A CONTROL write that enables a lane while a slot is open
     - The lane is enabled in that slot if the slot has not yet counted a
       record, and in every slot that opens later.
   * - An access during core_rst_n
     - reg_ack does not rise for an access that the core has not
       acknowledged before core_rst_n is asserted. Such an access is performed
       after release, on the reset state. An access whose acknowledge the
       reset cut before the reg_clk side saw it is performed again after
       release; registers have no access side effects, so this is not seen
       at the port except through the reset state.
   * - An access during reg_rst_n
     - The access is abandoned and reg_ack falls. A write that reached the
       core side before the reset may take effect, and if it does, it does so
       before any later access.
   * - An access during rx_rst_n
     - Not affected.
   * - A record while its lane FIFO is in reset
     - Dropped without a count.

Reset values at the pins
------------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Value
   * - txJ_data, txJ_frame
     - 0 from the second core_clk rising edge after core_rst_n falls until a
       round is sent
   * - txJ_fclk
     - Low from the falling edge after the first rising edge after core_rst_n
       falls; toggling from the falling edge after the third rising edge after
       core_rst_n rises
   * - reg_ack, reg_rdata
     - 0 during reg_rst_n
   * - scan_out
     - 0 in functional mode before scan insertion
