Clock trees, routing and the final layout at 768 stabilizers
============================================================

The routed runs took the placed layout through the clock trees, repair at SS
and FF in both modes, global and detailed routing, an ECO stage and the GDS.
Timing below is from the routed layout, one mode and one corner a session,
in ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Func SS setup / hold
     - Func FF setup / hold
     - Shift hold SS / FF
     - Cause found, and the fix in the next run
   * - R0
     - hold -97 on the tx pins
     - not read
     - not read
     - tx_fclk reached 385 ps at its pin through a slow divider path with a
       scan load on the divider. The path was sized and the scan load moved
       behind its own buffer.
   * - R1
     - +28.6 / +34.0
     - +67.5 / +16.8
     - -96.2 / -47.0
     - Shift hold had been repaired only at placement, and its buffers landed
       on the rx pins, so lane 4's data-minus-clock spread reached 74.6 ps
       against 60. Both modes are now repaired together at both corners, and
       the shift mode drops the hold check from the rx pins to the capture
       flops.
   * - R2
     - +1.5 / +47.6
     - +41.8 / +16.9
     - -25.7 / -20.2
     - Shift hold on the tx pins used up the tx setup margin. Two delay
       buffers now stand in front of each tx_fclk port buffer.
   * - R3
     - +3.5 / +42.2
     - +53.6 / +16.1
     - -4.8 / -17.3
     - Global routing left 16 gcell edges over capacity at the array's east
       side. The horizontal reserve was lowered and a congestion check added.
   * - R4
     - as R3
     - as R3
     - as R3
     - Sign-off found 235 clock nets with partial parasitics, because each
       shared its name with the buffer that drove it, and shift hold misses
       from scan_in. The nets were renamed and the scan_in hop bounded by one
       period plus the 350 ps insertion limit.
   * - R5
     - +14.9 / +47.2
     - +45.7 / +16.4
     - +19.9 / +7.4
     - Sign-off put lane 5's capture flops 89.9 ps from the lane mean (limit
       88.9). A buffer now stands in front of each capture buffer, and the
       tx branch got a seventh stage.
   * - final
     - +30.9 / +46.8
     - +55.0 / +12.7
     - +25.9 / +9.3
     -

Global routing ended with no overflow and detailed routing with no
violations in every run. The final layout has 64,526 cells and 13,038 um2 at
53% utilization, 2.6% of them SLVT, and 3,171 hold buffers, most of them for
shift mode.

.. list-table::
   :header-rows: 1

   * - Clock figure, final run
     - SS
     - FF
     - Target at SS
   * - core_clk insertion, flops
     - 231 to 258
     - 137 to 163
     - at most 315
   * - core_clk tx branch
     - 211 to 226
     - 130 to 131
     - at most 235
   * - core_clk spread over all sinks
     - 49.7
     - not read
     - at most 80
   * - tx_fclk at the pins
     - 400.5 to 402.9
     - 217.7 to 218.7
     - at most 420
   * - rx capture flops
     - 118.7 to 125.1
     - 61.0 to 64.1
     - at most 200
   * - rx data-minus-clock spread a lane
     - 9.1 to 10.2
     - 3.4 to 3.8
     - at most 60

The capture pin window has at least 199 ps of setup slack and 65 ps of hold
slack at SS. The tx data window has 31 ps of setup and 51 ps of hold slack at
SS, and tx_fclk has only 17 ps to spare against 420 ps.

Deviations and open points: each lane's capture flops hang on the second
buffer after the mux, not the first, to keep them within sign-off's 5% of
the lane's mean arrival. The shift mode drops the hold check from the rx pins
to the capture flops; the flow's scan-select check shows on the final layout
that every capture flop's scan enable is scan_en through buffers alone, and
sign-off still lists the cut hold check of a clocked port. The SRAM macros
have no layout in the platform, so the GDS carries them as empty cells.
