First synthesis and the choice of size
======================================

The whole block was synthesized flat at the slow corner at each allowed size,
with the clock mux built from kit cells and the functional constraints. The
aim was the size whose instance count comes nearest the estimate of 49,000.

.. list-table::
   :header-rows: 1

   * - N
     - Cells
     - Flops
     - Area (um2, SRAMs included)
     - Logic cells
     - SLVT share
   * - 1,024
     - 65,822
     - 12,453
     - 12,920.7
     - 65,654
     - 5.6%
   * - 960
     - 62,597
     - 11,877
     - 12,430.7
     - 62,457
     - 4.8%
   * - 896
     - 60,701
     - 11,429
     - 12,021.3
     - 60,575
     - 4.1%
   * - 832
     - 55,910
     - 10,981
     - 11,570.4
     - 55,795
     - 4.1%
   * - 768
     - 54,048
     - 10,533
     - 11,199.7
     - 53,919
     - 4.9%

Every size came out above the estimate, so N is 768. Logic cells leave out
buffers and tie cells, as the sign-off size check counts them. The SRAMs add
3,511 um2 at every size (eight 64x28 and two 256x128 macros).

Per-unit cells and area (um2) at 1,024 and 768:

.. list-table::
   :header-rows: 1

   * - Unit
     - At 1,024
     - At 768
   * - stabilizer_array
     - 42,499 cells, 5,692
     - 31,706 cells, 4,309
   * - map_lookup (8)
     - 8,511 cells, 2,022
     - 7,794 cells, 1,755
   * - rx_fifo (8)
     - 7,130 cells, 1,355
     - 7,113 cells, 1,355
   * - round_window
     - 4,350 cells, 584
     - 4,116 cells, 518

The array takes about 5.6 um2 a stabilizer, as the review's DR7 case
estimated, which is why the block's cell area is well above the first
estimate of 9,800 um2 at 1,024.

The first attempt used a behavioural clock mux. Synthesis built it with a
consensus term that passed core_clk whatever test_mode was, so 2,871 lane and
register-port flops carried two clocks in functional mode and the register
port inputs were timed against core_clk (missing by 9.3 ns). That relaxed the
whole clock target in synthesis. The mux wrapper now instantiates an inverter
and an AO22 from the kit, and the figures above come from that version.

Not run here: placement, so these areas carry no repair buffers, and timing
was read with ideal clocks only (worst core_clk path +96 ps at 1,024 and
+139 ps at 768 in static timing without wire load).
