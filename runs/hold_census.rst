Hold buffers by kind, and scan chains stitched by clock branch
===============================================================

The routed layout of run ``route-final`` carried 3,171 hold buffers (cells
named ``hold*``, BUFx2 and BUFx4), about 5% of its cells. ``make hold_census``
now counts them by mode and by the kind of path that each one serves. Two out
of three served the scan chains in shift mode, nearly all of them on a hop
from one clock branch to a later one. The chains are now stitched by clock
branch, and those buffers are gone.

The census
----------

The census reads the final DEF and its extracted parasitics at FF, one timer
session a mode, the functional one first. For each hold buffer it follows the
buffer's output, through any hold buffers after it, to the inputs that it
feeds, and takes the worst hold path to each (or through each, for an input
inside the logic such as a port buffer) in each mode. A buffer counts for the
mode with the least slack. Scan inputs and lockup latches change only in shift
mode and always count for it. A register path on the same tree in both modes
has nearly the same slack in each and counts for the functional mode unless
shift mode is worse by more than 1 ps. The kind comes from that worst path:
its start (register or port), its end (D, SI, latch, SRAM or port) and the
clock branch of each register, read from the clock buffer or mux that heads
its clock net (core tree, tx branch, each lane tree, each lane's capture
buffer, reg_clk tree). A buffer with no hold path in either mode, or with a
register on no known branch, is unclassified and fails the report.
``make hold_census_bad_input`` takes the load off one hold buffer and requires
that failure.

Cause
-----

In shift mode test_mode puts every flop on core_clk, the lane and reg_clk
flops behind their clock muxes. Read with the timer from the final layout of
``route-final``, the clock reached the branches as follows.

.. list-table::
   :header-rows: 1

   * - Branch in shift mode
     - Flops
     - Arrival at FF (ps)
     - Arrival at SS (ps)
   * - tx branch
     - 38
     - 124 to 125
     - 207 to 221
   * - core tree
     - 7,627
     - 132 to 156
     - 227 to 252
   * - reg_clk tree
     - 79
     - 169 to 171
     - 284 to 286
   * - lane capture flops
     - 32 a lane
     - 138 to 184
     - 237 to 301
   * - lane trees
     - 317 to 319 a lane
     - 179 to 216
     - 301 to 355

The chains were cut into sixteen columns of equal count from west to east
and stitched in bands within each column, so a column that held part of a
lane went back and forth between the core tree and the lane's tree. A hop
from the core tree into a lane tree launched 25 to 85 ps before its capture
edge. 429 of the 835 hops between two branches carried hold buffers, 1,894 in
all. By the census, 1,455 buffers were on hops from the core tree into a lane
tree, 130 into the reg_clk tree, 112 from one lane tree into another, 110 to
or from a capture group and 63 out of the tx branch.

Fix
---

``flow/scan_chains.tcl`` now reads each flop's branch from the netlist before
the trees are built: the clock mux or port that drives it, the capture
pattern and the tx pattern of the clock settings. In shift mode the branches
are taken to see the clock in the order tx branch, core tree, capture flops,
lane and reg_clk trees, and a hop to an earlier branch needs no lockup latch.
Each lane (its tree, then its capture flops) and the tx branch go whole to one
chain, in the column nearest their mean x, and the core tree fills every chain
to 654 or 655 flops.

* A lane chain runs down the west half of its column, through a lockup latch
  into the lane's tree, through a second latch into the falling-edge capture
  flops, then the rising-edge ones, and back up the east half of the column
  to its scan output. The first latch is on the core tree, and the second on
  the lane tree, which sees the clock after the capture flops.
* The reg_clk chain starts with the register port's flops and goes on into
  the core tree without a latch.
* The tx chain ends on the tx branch, behind one latch for its two
  falling-edge dividers, since nothing may follow the earliest branch.
* The other six chains hold core tree flops alone.

Within a branch the flops follow a Hilbert curve, cut into squares from north
to south, which keeps runs of hops within the clock tree builder's location
clusters. That cut the length of the hops, between cell origins at
placement, from 25,621 to 19,674 um, and the core tree hops between two leaf
buffers from 2,907 to 2,121. The chain end is still the flop of
the last branch nearest the scan output that takes part in no crossing.
There are 17 lockup latches (``scan_lockup_<chain>_<n>``, DLLx1) in place of
15, and the clock tree step and the hang target of the clock muxes' test
inputs are unchanged.

::

    chain  0   654 flops   16 falling  2 latches  first g_lane\[0\].u_rx_fifo.u_write_gray_sync.chain\[3\]$_DFF_P_ ...
              register tree 156, latch, g_lane\[0\].u_clock_mux tree 310, latch, g_lane\[0\].u_clock_mux capture 32, register tree 156
    chain  5   655 flops    0 falling  0 latches  first u_reg_port.hold_address\[4\]$_DFFE_PP_ ...
              u_reg_clock_mux tree 77, register tree 578
    chain 14   655 flops    2 falling  1 latches  ...  last u_tx_lane_1.data\[8\]$_SDFF_PP0_
              register tree 617, latch, tx branch 38

Results
-------

The rerun took the flow at the same commit through placement, the clock
trees, repair, routing and the ECO stage, once with the old stitching and once
with the new, four threads each. Timing is from the flow's routed reports with
extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Hold buffers by kind (census at FF)
     - route-final
     - rerun, old stitching
     - rerun, new stitching
   * - scan_in port hop (shift)
     - 58
     - 59
     - 50
   * - scan chain hop within a branch (shift)
     - 127
     - 128
     - 128
   * - scan chain hop across branches (shift)
     - 1,870
     - 1,852
     - 1
   * - scan_out port hop (shift)
     - 0
     - 0
     - 1
   * - lane or reg_clk register to core_clk register
     - 0
     - 0
     - 0
   * - falling-edge to rising-edge register
     - 0
     - 0
     - 0
   * - functional path at a D pin (func)
     - 293
     - 297
     - 304
   * - SRAM inputs (func)
     - 271
     - 283
     - 353
   * - core tree into lane and reg_clk trees at a D pin (shift)
     - 262
     - 250
     - 280
   * - register port inputs (shift)
     - 222
     - 210
     - 271
   * - tx data and frame outputs (shift)
     - 68
     - 85
     - 96
   * - all
     - 3,171
     - 3,164
     - 1,484

.. list-table::
   :header-rows: 1

   * - Figure
     - route-final
     - rerun, old stitching
     - rerun, new stitching
   * - cells
     - 64,526
     - 64,520
     - 63,382
   * - design area (um2)
     - 13,038
     - 13,062
     - 12,975
   * - hold buffers
     - 3,171
     - 3,164
     - 1,484
   * - lockup latches
     - 15
     - 15
     - 17
   * - shift hold WNS at FF / SS (ps)
     - +9.3 / +25.9
     - +6.9 / +21.2
     - +9.4 / +26.2
   * - func hold WNS at FF (ps)
     - +12.7
     - +12.1
     - +11.5
   * - func setup WNS at SS (ps)
     - +30.9
     - +29.3
     - +35.4
   * - power on the workload at TT (mW)
     - 64.3
     - 64.31
     - 63.84

The shift hold WNS at FF includes the 8 ps uncertainty. The census of the new
layout ends ``PASS  1484 hold buffers classified``. On that layout the scan
chain trace, the scan shift simulation (``SCAN PASS  16 chains shifted 815
cycles``, each chain 654 or 655 cycles), the lane skew, tx pin timing and
clock insertion checks at SS and FF and the floorplan and scan check all
passed.

Power falls by 0.47 mW, 2.1% of the 21.96 mW outside the SRAMs. The hold
buffers drew 0.36 mW before and 0.10 mW after, since a buffer on a scan hop
switches with its flop's output in functional mode too.

The buffers that the scan hops no longer need number about 1,870, but the
other kinds moved by up to 70 each between the reruns, because the clock
trees and the repairs are rebuilt and land differently. The remaining
shift-mode kinds, D pins from the core tree into the lane and reg_clk trees,
the register port inputs and the tx outputs, come from the same late arrival
behind the clock muxes, and from port budgets that count from the core tree's
mean arrival. The chains cannot remove them. Note that the timer checks D
pins in shift mode although scan_en is 1, which also covers a capture cycle
with test_mode at 1.

The lane trees were then built by hand in the clock tree step (run
``route-clocks``, in the record Clock margins of the routed layout, with 3,129
hold buffers and 13,106 um2). The new stitching on that flow gave 1,293 hold
buffers, 166 of them on the chains, 63,136 cells and 12,945 um2, with +15.6 ps
of func setup at SS, +13.2 ps of func hold at FF and +9.0 / +24.8 ps of shift
hold at FF / SS, and its scan shift simulation passed. The census found the
branches of the new lane trees by the same names.

Trials
------

Three earlier versions of the new stitching were run through the same flow.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers
     - Area (um2)
     - Func setup SS (ps)
     - Shift hold FF (ps)
     - Finding
   * - lanes end their chains
     - 1,364
     - 13,104
     - +17.1
     - +8.2
     - Each lane chain ended on a capture flop at the south edge, so its
       scan_out path crossed the core and was the worst path before
       placement repair.
   * - as before, another scan_out buffer
     - 1,372
     - 13,054
     - +63.2
     - +6.7
     - The repair resized every scan_out buffer at once, yet the area moved by
       50 um2 and setup by 46 ps, so differences of that size between runs
       are not the stitching's.
   * - lanes between the column halves, bands
     - 1,356
     - 13,047
     - +51.7
     - +7.1
     - Ordered in bands of two rows, 208 buffers stood on core tree hops
       between two leaf buffers. The Hilbert order took that back to 128.

Not run
-------

The whole sign-off, the equivalence check of the new placed netlist
(``make equivalence``) and the known-after-reset simulation were not run on
the new layout. Power is sign-off's power check alone (``--only power``, TT,
the workload run) on a copy of the configuration that points at each rerun's
DEF and GDS. ``make hold_census_bad_input`` was run once on the new layout
and failed as it must, on the buffer whose load it took off. On the run with
the hand-built lane trees only the census and the scan shift simulation were
run besides the flow's own timing.
