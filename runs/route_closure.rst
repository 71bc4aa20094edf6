Closure of the routed layout with the new round window
======================================================

The round window's close by lane order and skip added about 30 flops and their
logic to the core_clk tree, and the layout was built again from synthesis on
the flow of the clock margin and scan stitching records. Four routed layouts
followed, each timed by sign-off's timing group alone (``signoff run --only
timing``). The whole sign-off of the last one is recorded with the release.

Global routing
--------------

The first build stopped at global routing with 5 gcell edges one track over
their adjusted capacity, all vertical, at the array's center:

.. code-block:: text

   M3   737101   220552   29.92%   0 / 1 / 2
   M5   587549   115202   19.61%   0 / 1 / 2
   M7   411631    86594   21.04%   0 / 1 / 1
   bbox = (85.5000, 67.2600) - (86.0700, 67.8300)

M5 and M7 carried a fifth of their tracks, so they now keep back 0.15 of them
instead of 0.25. One M3 edge at the same place stayed over, and M3, under a
third used, now keeps back 0.2. Routing then ended with no edge over.

Port buffers (run close-xoff-buffer)
------------------------------------

Sign-off's electrical check failed on one port:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: xoff

The clock tree stage added a port buffer only where placement repair had not
left a buffer alone on the port, and the later repairs resized or removed both
kinds. 245 of the 297 switching ports had a ``port_buffer_*`` cell. A buffer
that placement leaves on a port is now renamed into its port buffer, with the
port buffer's cell and place, and the repair stage sets every port buffer
dont_touch. All 297 ports then had one, and the check passed.

Port registers of core_clk (run close-port-buffers)
---------------------------------------------------

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.052392 ns (at most 0.044445),
       u_tx_lane_1.data[5]$_SDFF_PP0_/CLK at 0.1973, mean 0.2497;
       34 of 49 port registers over

The tx lane flops are port registers of core_clk. The tree builder put the
register tree's mean 17 ps later than on the layouts before (270.7 against
253.0 ps on placement estimates), while the tx branch keeps its seven stages.
The branch now takes up to two more stages once the tree is built, while its
flops arrive more than 20 ps before the tree's mean on placement estimates.
One stage was added. The flow's own target for the branch (235 ps, from the
plan's first estimate of the divider to pin path) then failed at 245 ps, and
was set to 265 ps, which the routed path of about 110 ps from the divider's
clock to the tx_fclk pin allows with tx_fclk 10% under 420 ps.

tx window (runs close-tx-branch and close-tx-eco)
-------------------------------------------------

With the longer branch the port registers passed, but the tx window's setup at
SS fell to 25.1 ps while sign-off's shift-mode hold at the tx pins read
30.1 ps at FF, about 22 ps more than needed:

.. code-block:: text

   output_setup/func/SS   0.025081 ns, u_tx_lane_1.data[1]$_SDFF_PP0_/QN to tx1_data[1]
   output_hold/shift/FF   0.030069 ns, u_tx_lane_0.data[11]$_SDFF_PP0_/QN to tx0_data[11]

The repair and global-route stages padded every tx data bit with two hold
buffers (38 and 41 ps at SS) for shift mode, and on placement and global-route
estimates these paths read about 20 ps worse than after extraction (the
global-route stage read -9.0 ps of shift hold at FF where the ECO stage, on the
extracted routes, read more than sign-off asks). The paths from each tx flop
through its inverter to its port buffer are now dont_touch in those two stages,
and the ECO stage pads them on the extracted routes. It found -5.9 ps and
repaired it.

Results
-------

Sign-off timing group at SS unless noted, in ps. Limits: port registers within
44.4 ps of the core_clk mean, tx window 0 (10% margin 33), tx_fclk 420.

.. list-table::
   :header-rows: 1

   * - Figure
     - close-xoff-buffer
     - close-port-buffers
     - close-tx-branch
     - close-tx-eco
   * - Result of the timing group
     - FAIL (electrical)
     - FAIL (clocks)
     - PASS
     - PASS
   * - Func setup
     - 36.7
     - 45.5
     - 25.1
     - 50.2
   * - tx output setup / hold
     - 36.7 / 79.4
     - 45.5 / 70.3
     - 25.1 / 91.8
     - 52.6 / 71.0
   * - Func hold at FF
     - 14.0
     - 14.5
     - 14.0
     - 15.7
   * - Shift hold at FF (tx pins)
     - 6.6 (21.4)
     - 6.6 (7.0)
     - 6.1 (30.1)
     - 6.4 (16.5)
   * - tx flops from the core_clk mean
     - 43.6
     - 52.4
     - 34.7
     - 38.4
   * - Lane capture flops from the lane mean, worst lane (lane 5)
     - 55.6
     - 56.5
     - 56.0
     - 55.5

The shift hold at FF is set by a scan chain hop inside the core tree in each
run (6.1 to 6.6 ps, met with the 8 ps uncertainty), not by the tx pins. The
flow's final timing report reads the shift budgets from the register that the
constraints pick while they are read, which differs from sign-off's, so its
shift hold figure for the tx pins differs from sign-off's by up to 20 ps; it is
not used to judge them.
