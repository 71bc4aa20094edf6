Clock gating
============

Release 1.0 read 64.0 mW on the workload at TT, 42.4 mW of it in the SRAMs
(31.6 mW from their Liberty views and the specification's 10.8 mW of
``macro_mw``). Every one of its 10,560 registers took every edge of its
clock. This record covers the choice of gated groups, the trials that shaped
the clock tree around the gates, and the decision on the history SRAMs. The
release figures are in ``runs/release_1_1.rst``.

Load rates
----------

``make load_rates`` ran the workload on the release 1.0 RTL with a monitor
bound into the units. A group loads in a cycle when any of its registers
changes. The workload's 72,442 core_clk cycles after reset carry records in
only 1,627 (2.2%); the rest is mostly the register port loading the maps at
50 MHz. The traffic columns count those 1,627 cycles. The whole table, with
every row, slot and gate, is ``runs/load_rates.rst``.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Registers
     - Run load %
     - Traffic load %
   * - slot_entry, each slot and row
     - core_clk
     - 64
     - 0.32 to 0.34
     - 14.1 to 15.3
   * - previous_outcome, each row
     - core_clk
     - 32
     - 0.022
     - 0.98
   * - row_event and row_leak
     - core_clk
     - 64
     - 0.53
     - 23.6
   * - tone_map, each slot and feedline of a lane
     - core_clk
     - 12
     - 0.14
     - 6.4
   * - map read data, all lanes
     - core_clk
     - 240
     - 1.6
     - 0
   * - FIFO entries, each word
     - rxI_fclk
     - 34
     - 12.5
     - 12.4
   * - feedline_count, each slot
     - core_clk
     - 256
     - 1.5
     - 66.4
   * - history_buffer
     - core_clk
     - 96
     - 0.80
     - 35.4
   * - register block configuration
     - core_clk
     - 26
     - 0.001
     - 0
   * - lookup record path, all lanes
     - core_clk
     - 304
     - 99.8
     - 100
   * - rx_capture, each lane
     - rxI_fclk
     - 68
     - 99.8
     - 100

The record path of each lookup takes the FIFO's output in every cycle, and the
capture flops take every edge, so neither is gated; the capture flops, the
synchronizers and the tx flops also have clock budgets of their own. The
groups gated are those of the block plan's section Clock gating: 286 gates in
the RTL, each behind one enable.

Trials
------

The first trial (``gating-trial-49``, scratch) gated only the 48 slot rows of
the assembly buffer and the array's read registers. Sign-off read 58.7 mW, and
its structure, crossing, timing, clock and electrical checks passed. It showed
two flow faults. First, the tree builder built each named gated net as a tree
of its own and did not balance it against the rest, so the gated registers
arrived at up to 466 ps against 296 ps for the others (slow corner, placement
estimates). Second, the flow's new shift hold reference had its minimum
output delay with the wrong sign, and the ECO padded the tx data by about
50 ps; sign-off then read the tx window's setup at +11 ps. Both were fixed
before the next run.

The whole gated RTL (``gated-1``) then built the gated nets first and the
register tree second. core_clk reached 341.3 ps with 96.6 ps of skew against
the flow's limits of 315 and 80 ps, because the trees behind the array's row
gates were 115 to 128 ps deep and the register tree waited for them. The gated
FIFO words, 272 of a lane's 318 tree registers, arrived 40 to 130 ps after the
capture flops, whose limit is 88.9 ps from the lane's mean.

Gates are now copied until each drives at most 24 registers within 50 um, and
no tree is built behind them. The tree builder then balances each gate by the
time behind it. A span of 25 um gave 1,350 gates and 288 to 314 ps on
estimates, and 50 um gave 909 gates and 281 to 318 ps, so 50 um was kept for
the gates' own power. A lane's gates hang on a hub of their own amid them, and
the capture buffer gets delay cells until its flops are within a set gap of
the lane's mean.

``gated-2`` (a 40 ps gap, up to three extra tx branch stages) read 53.0 mW at
sign-off, but the hold of the rx2 data pins at SS was only +5.2 ps, since
lane 2 had four delay cells, and the tx branch had grown to 282.5 ps. The gap
is now 55 ps and the tx branch takes at most two extra stages. ``gated-3``
then failed the scan-select check on 565 gates, whose test enables passed an
inverter pair that the port repair of scan_en had built, and overflowed one
M3 edge at the array's center. Inverters are barred for that repair and M3
keeps back 0.18 instead of 0.2. The next run reached the final layout with
every flow target met (core_clk 317.5 ps, skew 71.4 ps, tx_fclk 390.0 ps at
its pin, capture flops 126 to 166 ps).

Shift hold reference
--------------------

The flow's timer counts a reference pin's late arrival for an output's
minimum delay, and sign-off counts the early one. The flow's final report and
repair stages now time the output hold budgets from sign-off's reference
register with a minimum delay that brings the late arrival down to sign-off's
early one. On the trial layout the flow read the shift hold of ``tx1_data[4]``
at the fast corner as +21.5 ps and sign-off as +17.1 ps, where release 1.0
left up to 20 ps between them. The rest comes from the two timers picking
different registers nearest the mean.

History SRAMs
-------------

The history SRAMs fill the north-west and north-east corners of the die, each
16.7 um wide and 84 um tall from y = 38.9 um, at x = 1.1 and 183.5 um. In sign-off's power report of ``release-1.0`` the
buffers on the nets into them switched 0.004 mW (west) and 0.002 mW (east),
and the flops that drive those nets are counted with the registers. The read
data drives logic without buffers. Moving an SRAM could save at most a few
microwatts, so both stay where they are.

Not done
--------

The SRAM views charge 1.345 pJ at each clock edge whatever ce_in holds, so
31.6 mW of the figure is clock pin energy of SRAMs that are selected in 2.2%
of the workload's cycles. Gating the SRAM clocks from their enables would cut
most of it in the estimate, but the views are estimates and the plan does not
call for it, so it was not tried.
