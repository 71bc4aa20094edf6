Clock margins of the routed layout
==================================

The final layout of the routed runs passed three clock items of sign-off
with little room: the lane capture flops against the lane's mean arrival,
tx_fclk insertion at its pins, and the tx data window. These lines are from
the whole sign-off of that layout (signoff-final):

.. code-block:: text

   port_skew/func/SS/rx5_fclk  0.07246 ns (at most 0.08889),
       g_lane[5].u_rx_capture.rise_data[9]$_DFF_P_/CLK at 0.09658, mean 0.169
   output_setup/func/SS  0.040811 ns, u_tx_lane_0.data[3]$_SDFF_PP0_/QN to tx0_data[3]
   output_hold/func/SS   0.059928 ns, u_tx_lane_0.data[2]$_SDFF_PP0_/QN to tx0_data[2]

and the insertion check on the same layout read ``tx0_fclk pin 396.1 ...
at the pin, rising 396.1 ps, falling 392.1 ps``. Note that the figure
port_skew_ns of that run (88.1 ps) belongs to the shift-mode core_clk item,
whose limit is 500 ps. The lanes themselves spread from 54.7 to 72.5 ps,
and R5 of the routed runs had put lane 5 at 89.9 ps.

The run route-clocks starts from the same placed layout (its DEF is identical)
and changes the lane trees and the forwarded clock path in the clock tree
stage only.

Lane trees
----------

A lane's mean arrival is set by its 317 to 319 demux and FIFO write-side
registers, not by its 32 capture flops. These hung four buffers behind the
clock mux: the trunk buffer, the tree builder's root, a second level that
drove all 15 leaves on its own, and the leaves. On lane 5, whose FIFO lies
45 to 65 um east of its pins, the path read as follows at SS.

.. code-block:: text

   35.0   55.5 ^ g_lane[5].u_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_R)
   32.2   87.8 ^ clock_rx5_tree/Y (BUFx8_ASAP7_75t_L)
   23.5  111.3 ^ clkbuf_0_clock_rx5_tree_output/Y (BUFx12f_ASAP7_75t_L)
   34.1  145.4 ^ clkbuf_1_0__f_clock_rx5_tree_output/Y (BUFx12f_ASAP7_75t_L)
   41.9  187.4 ^ clkbuf_leaf_13_clock_rx5_tree_output/Y (BUFx8_ASAP7_75t_L)

The capture flops arrived at 97 to 102 ps, against lane means of 151 to
169 ps. The lane trees are now built in the clock tree script without the
tree builder: a trunk buffer beside the mux drives a hub buffer at the
registers' centroid, which drives one leaf buffer for each cluster of at most
24 registers, found by halving the lane's registers across the longer side
of their box. That is one level fewer. A first version without the hub
(trunk straight to 16 leaves) brought the means down further on the lanes
whose FIFO sits beside the mux, but its long trunk net spread a lane's
registers over 10 to 23 ps and repair added 924 hold buffers more than
before, so the hub was added. The capture path is unchanged.

Forwarded clock and tx window
-----------------------------

tx_fclk ran from the divider through an inverter, two BUFx2 delay buffers and
the port buffer. The delay buffers (53 to 57 ps at SS) had been added in R2
to give the data window setup room, but they also made the window's hold
side tight in the flow's view (-6.5 ps at SS after the tree in
route-clocks-base), so repair padded
every tx data bit with hold buffers (two of 35 to 53 ps each at SS in the
final layout). The delay on both sides cancelled and only lengthened the
path to the pin. The chain is removed, so the divider to pin path now has
the depth of a beat flop's path to its pin. The tx branch keeps its seven
stages, because the beat flops are core_clk port registers (26 ps from the
mean against 44.4) and the core_clk paths into them keep their slack.

Repair still pads the tx data bits for shift-mode hold at the pins, where
the flow's view at the tree stage was -7.1 ps at FF. It gave each bit two
BUFx2, about 26 ps at FF and 44 ps at SS, and sign-off then reads 30.9 ps of
shift hold at FF on these pins, so one buffer would have served. The window
is left at 45.5 ps of setup and 82.4 ps of hold. An RVT divider would move
tx_fclk 20 to 26 ps later (from the library's clock-to-output), for about 67
and 60 ps, but would put tx_fclk near 368 ps at its pins, so it was not
taken.

Results
-------

Sign-off figures are from ``signoff run --only timing`` for route-clocks and
from the whole run for signoff-final. The rest are the flow's own checks at
SS on the extracted layout. Times in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - signoff-final
     - route-clocks
   * - Capture flops from the lane mean, worst lane (sign-off, SS)
     - 88.9
     - 72.5 (lane 5)
     - 54.0 (lane 5)
   * - Same, range over the eight lanes
     - 88.9
     - 54.7 to 72.5
     - 36.0 to 54.0
   * - tx_fclk at its pins
     - 420
     - 394.3 to 396.1
     - 345.5 to 345.9
   * - tx output setup / hold (sign-off, SS)
     - 0 / 0
     - 40.8 / 59.9
     - 45.5 / 82.4
   * - Func setup, SS (sign-off)
     - 0
     - 40.8
     - 45.5
   * - Func hold, FF (sign-off)
     - 0
     - 13.1
     - 15.1
   * - Shift hold, FF (sign-off)
     - 0
     - 8.8
     - 8.3
   * - core_clk port registers from the mean (sign-off, SS)
     - 44.4
     - 29.5
     - 26.2
   * - rx pin window setup / hold, SS, worst lane
     - 0 / 0
     - 198.8 / 67.2
     - 204.0 / 60.3
   * - rx pin window hold, FF, worst lane
     - 0
     - 128.0
     - 124.2
   * - rx data-minus-clock spread, SS
     - 60
     - 9.0 to 10.1
     - 8.2 to 9.4
   * - rx insertion, latest sink / capture flop
     - 350 / 200
     - 200.1 / 123.4
     - 191.9 / 130.3
   * - Hold buffers, cell area (um2)
     -
     - 3,171, 13,038
     - 3,129, 13,106

The capture flops arrive about 7 ps later than before, because the larger
trunk buffer loads the clock mux, which costs the rx pin window's hold side
the same. The shift-mode core_clk figure fell from 88.1 to 81.1 ps (limit
500).

On route-clocks the flow's clock and lane targets and its scan-select check
passed, and its route DRC report is empty. Not run on it: the whole
sign-off, the scan shift simulation, the four-state check, the SLVT and
floorplan checks, and equivalence of its netlist. The flow without these
changes, on the present constraints and the same placement
(route-clocks-base), was timed by the flow alone. Against route-clocks it
gave 29.3 and 36.3 ps of func setup at SS, 12.1 and 15.0 ps of func hold at
FF, 6.9 and 8.3 ps of shift hold at FF, and 400.5 to 402.2 against 352.0 to
352.8 ps of tx_fclk at its pins, all on the flow's own extraction.

Shift hold budgets at the tx pins
---------------------------------

With the chains stitched by clock branch on the hand-built lane trees (run
``hold-branch-chains-clocks``), the tx pins were again the worst setup paths,
at +15.6 ps in the flow and +25.0 ps in sign-off. Every one of the 34 tx data
and frame pins was driven by a hold buffer (63 in all), which repair had added
for shift-mode hold at FF, and sign-off then read 28.6 ps of shift hold on
those pins where a few ps would have served. These lines are from sign-off's
timing and from a session set up as the flow's ECO stage sets it up, both
modes with extracted parasitics, on the same layout at FF:

.. code-block:: text

   sign-off    137.66 ^ g_lane[2].u_map_lookup.map_rdata[11]$_DFFE_PP_/CLK
               145.66   output external delay          28.58 slack (MET)
   flow        151.36 ^ g_lane[3].u_rx_capture.rise_data[10]$_DFF_P_/CLK
                -2.19   clock reconvergence pessimism
               157.18   output external delay          17.71 slack (MET)

Both count the shift output budget (``-min 0``) from a core_clk register near
the mean arrival, but they differ in two ways. The constraints pick that
register while they are read, which in the flow is before a stage has
parasitics, and the flow reads both modes into one session, so the functional
scenes, where core_clk reaches the core tree alone, took part in the ranking.
The pick was a lane capture flop with no core_clk arrival in those scenes. The
larger difference is in the timer itself. Sign-off takes the early arrival at
the reference register for a hold check (137.7 ps above, against a late
arrival of 161.0 ps), and the flow's timer takes the late one, less a small
reconvergence credit. The late arrival comes about 22 ps after the early one
at FF and about 40 ps after it at SS. For inputs both timers take the early
arrival, so the shift inputs met only the odd pick, which the flow had covered
with a hold margin of 25 ps (``shift_input_hold_margin``).

Fix
---

``flow/corners.tcl`` now sets the hold side of the shift port budgets again
once a stage has its parasitics (in the repair, global route and ECO stages).
Over the two shift scenes alone, and without the SRAMs, the inputs count from
the register whose middle arrival is nearest the mean, as sign-off picks it.
The outputs count from the register whose late arrival is nearest the mean
early arrival, so that the flow's timer sees what sign-off sees. The tx beat
flops are left out of that choice, because a reference on their own branch
would earn the tx data a reconvergence credit for the whole branch, which
sign-off does not give. The input margin is removed. On the layout of
``hold-branch-chains-clocks`` the flow's session then read 30.7 ps on the tx
pins and 37.5 ps on the shift inputs at FF, against sign-off's 28.6 and 36.4
ps. The repair margins stay at 5 ps (3 in the ECO), which cover these
differences.

The run ``shift-hold-budgets`` took the same placed layout (the clock tree
database is identical) through repair, routing and the ECO stage with four
threads, and was timed by ``signoff run --only timing``. Times in ps, at SS
unless noted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - hold-branch-chains-clocks
     - shift-hold-budgets
   * - tx output setup (sign-off)
     - 0
     - 25.0
     - 62.0
   * - tx output hold (sign-off)
     - 0
     - 86.7
     - 63.2
   * - tx shift hold at FF / SS (sign-off)
     - 0 / 0
     - 28.6 / 76.0
     - 18.3 / 51.6
   * - Func setup (sign-off)
     - 0
     - 25.0
     - 62.0
   * - Func hold at FF (sign-off)
     - 0
     - 10.3
     - 14.3
   * - Shift hold at FF / SS (sign-off)
     - 0 / 0
     - 8.8 / 24.8
     - 8.9 / 23.0
   * - tx pin window setup / hold, worst lane (own check)
     - 0 / 0
     - 25.4 / 86.9
     - 62.7 / 63.6
   * - tx_fclk at its pins (own check)
     - 420
     - 343.5 to 345.6
     - 343.8 to 346.0
   * - Func setup (flow)
     - 0
     - 15.6
     - 52.8
   * - Hold buffers, all / tx pins / shift inputs (census)
     -
     - 1,293 / 63 / 281
     - 1,081 / 29 / 131
   * - Cells, design area (um2)
     -
     - 63,136, 12,945
     - 62,875, 12,928

The shift hold figures at FF include the 8 ps uncertainty, and neither run's
worst shift or functional hold path is on a tx pin. The 29 hold buffers that
remain on the tx pins stand ahead of the port buffer on all pins but
tx1_data[8], where one BUFx2 still drives the pin. They appear in the global
route stage, which also makes the tx drivers stronger (rebuffer624 of
tx1_data[7] is a BUFx2 after the tree, a BUFx3 after repair and a BUFx6f after
global route). Which of that stage's repairs does so was not traced. The lane
skew, rx pin window and insertion checks read as before, within 1.1 ps. The
SLVT share rose from 2.1 to 2.9% of cells.

On ``shift-hold-budgets`` the sign-off timing group, the census (``PASS  1081
hold buffers classified``), the tx pin timing, lane skew and clock insertion
checks at SS and FF, and the flow's scan select check were run, and its
route DRC report is empty. Not run on it: the rest of the whole sign-off,
the scan shift simulation, the four-state check, the SLVT and floorplan
checks, and equivalence of its netlist. The flow's own final timing still
reads the shift budgets as the constraints pick them, from a register chosen
without parasitics (a lane capture flop at FF), so its shift hold figure
(+4.6 ps at FF, on the scan_in pins) is not sign-off's. The scan_out pins
read 6 ps better in the flow's session than in sign-off (57.4 against 51.5 ps
at FF on the layout of ``hold-branch-chains-clocks``), which was not traced.
There they had over 50 ps of hold.
