set design corona_sag_1024_1250

# clock
# the 180 ps rx window leaves inbound hold at SS about 172 ps less the capture flops' clock, so the lane targets
# hold that clock to 160 ps
set capture_limit 160
# the tx data hold at 800 ps reads about 40 ps short on placement estimates, against the 170 ps that the
# constraints assume for tx_fclk until the tree stands, and the tree builder delayed the tx lanes' branch by 83 ps
# for it (core_clk tx branch 321.6 ps against the tree's mean of 290.7 ps, tx_fclk about 445 ps at its pin). the
# tx pins' hold is set by the delay cells of the repair stage and by the eco, so the tree does not weigh it.
set tree_hold_free_outputs {tx*_data[*] tx*_frame}

# repair
# at 800 ps the derivative's routed tx data stay valid 374.4 ps before and 330.8 ps after each tx_fclk edge at
# SS (364.5 and 372.4 ps at FF), against 330 ps. a delay cell ahead of each tx pin's port buffer moves the data
# later, toward the middle of the window, and adds nothing to tx_fclk. BUFx2 (23 ps at SS) left the worse lane
# at 359.5 ps before and 342.2 ps after the edge; HB1xp67, a delay cell that the repairs may not use and that is
# placed here by name, takes about 30 ps and left both lanes within 351 to 354 ps on both sides at SS.
set tx_data_delay_cells {HB1xp67_ASAP7_75t_R}

# placement
# at 800 ps timing-driven placement left 14% more wire than the derivative's (664,000 against 582,000 um), and the
# global router found the array's east side, around (125..139, 66..73) um, at 114% of what detailed routing can
# fill with 2.1% of the die over 100%. its overflowed edge moved between M2 and M4 as either kept back less, so
# placement spreads the cells and weighs routability: at a density of 0.60 with routability the whole flow routed
# (2 gcell edges at 114%, 1.3% of the die over 100%). a run at 0.58 without it left 0.4% over 100% and stopped at
# the scan-select check, its repairs having put inverters into scan_en's tree.
set place_density 0.60
set place_options {-routability_driven}

# routing
# after the repairs at 800 ps, 2 horizontal gcell edges at the array's east side, at (125.4, 66.1..68.4) um,
# overflowed by a track of 25, with 27.3% of M2 and 41.4% of M4 used over the die (22.7% and 36.9% in the
# derivative). M4, the busier horizontal layer, keeps back 0.05 less than the derivative and M2 0.03 less.
set routing_adjustments {M2 0.17 M3 0.15 M4 0.05 M5 0.12 M6 0.1 M7 0.12}
