set design corona_sag_1024

# floorplan
# rows and sites of the core at RTL freeze, 212.112 x 131.760 um in a die of 214.272 x 133.920 um
set core_rows 488
set core_sites 3928

# zones
# the lanes' capture flops and fifos strayed east with the larger array, so each is held to its column below the
# upper map srams' halo
set lane_band 30.0
