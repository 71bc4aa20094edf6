# settings of the functional eco on the routed database of release 1.1, by stage

# netlist
# cells that the sweep never removes, whatever they drive
set eco_kept_masters {TAPCELL* TIE*}
# nets of more pins than this are left out of a new cell's centroid, such as scan_en and reset trees
set eco_centroid_pins 16
set eco_centroid_rounds 8
# scan flops with these names never take a new flop ahead of them, so that no synchronizer stage gets a new
# scan input
set eco_chain_excluded {*_sync.chain* *_reset_sync.chain* *u_write_reset.chain*}
# most that a new cell may move to reach a legal site, in um, and the free sites kept on either side of it, so
# that the router can reach its pins between the wires that stay
set eco_max_displacement {20 10}
set eco_cell_padding 4

# routing
set eco_route_threads 8

# repair
set eco_setup_margin 5
set eco_hold_margin 3
