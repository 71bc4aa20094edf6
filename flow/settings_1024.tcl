set design corona_sag_1024

# floorplan
# rows and sites of the core at RTL freeze, 212.112 x 131.760 um in a die of 214.272 x 133.920 um
set core_rows 488
set core_sites 3928

# zones
# the lanes' capture flops and fifos strayed east with the larger array, so each is held to its column below the
# upper map srams' halo
set lane_band 30.0

# clock
# the larger array puts the register tree's mean about 10 ps later than at 768, and after two added stages the tx
# flops still arrived 27.4 ps before it on placement estimates, 45.0 ps at sign-off against its 44.4. a third
# stage may be added. the divider, inverter and port buffer take 124 ps at SS on the derivative, so a branch of
# 290 ps keeps tx_fclk at its pin under 420 ps.
set tx_branch_extra_stages 3
set tx_branch_limit 290

# routing
# one vertical gcell edge of the array's east half, at (144.8, 75.8) um, overflowed by a track of 22, with 28.5% of
# the routing resources used over the die, so the vertical layers keep back 0.03 less than release 1.1's
set routing_adjustments {M2 0.2 M3 0.15 M4 0.1 M5 0.12 M6 0.1 M7 0.12}

# eco
# with release 1.1's 3 ps the eco left shift hold at FF 3.5 ps over zero (sign-off +3.9 ps, scan_in[7] into
# u_reg_port.read_hold[10], whose clock arrives 20 ps after the register that the input budget counts from). a
# 10 ps target pads the scan paths under it, about 1,200 more hold buffers, and no functional path is that close.
set eco_hold_margin 10
