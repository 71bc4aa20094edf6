set design corona_sag
set platform $::env(FLOW_HOME)/platforms/asap7
set layout_dir $::env(LAYOUT_DIR)
set report_dir $layout_dir/reports
file mkdir $report_dir

# libraries
# slow corner only, RVT first since the first library sets the units
set vt_flavors {R L SL}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set liberty_files {}
foreach flavor $vt_flavors {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  set vt ${flavor}VT
  lappend liberty_files \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set map_sram fakeram7_64x28
set history_sram fakeram_256x128
set macro_lefs {}
foreach sram [list $map_sram $history_sram] {
  lappend macro_lefs $platform/lef/$sram.lef
  lappend liberty_files $platform/lib/NLDM/$sram.lib
}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}

# floorplan
set site asap7sc7p5t
set utilization 0.46
set aspect_ratio 1.6
set core_margin 1.08
# rows and sites of the core frozen at RTL freeze, 199.206 x 123.660 um in a die of 201.366 x 125.820 um
set core_rows 458
set core_sites 3689

# pins
set pin_layer M5
set pin_length 0.192
set south_groups {rx0 rx1 rx2 rx3 rx4 rx5 rx6 rx7 tx0 tx1 xoff}
set lane_gap 2.0
set north_margin 1.0

# macros
# map srams of even lanes on the lower level and of odd lanes on the upper one, in um above the core edge
set map_sram_levels {12.96 22.68}
set map_sram_east_gap 0.54
set macro_halo {2.16 1.08}
set row_min_width 14.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 20

# power
set supply_pin_layer M9
set rail_width 0.018
set rail_pitch 0.54
# layer, width, spacing, pitch and offset in um
set straps {
  M5 0.120 0.072  3.24  1.62
  M6 0.288 0.096  5.4   2.7
  M7 0.544 0.128 10.8   5.4
  M8 1.600 1.000 10.8   2.7
  M9 1.600 1.000 10.8   5.4
}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
# the platform gives M8 and M9 no resistance, so these come from its extraction rules
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# scan
set scan_chains 16
set scan_chain_limit 800
set scan_twins {DFFHQN SDFH DFFLQN SDFL}
# every stage of the sync_bits instances, which the RTL names u_*_sync
set scan_sync_pattern {*_sync.chain*}
set scan_buffer BUFx4_ASAP7_75t_R
set scan_lockup_latch DLLx1_ASAP7_75t_R
set scan_en_fanout 24

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
# further options of global placement, or none
set place_options {}
# clock gates are copied once the registers have places, until each drives at most gate_cluster_size of them
# within gate_cluster_span um (half perimeter), with no tree behind it
set gate_cluster_size 24
set gate_cluster_span 50
set unit_report_slack 150
set ir_input_activity 0.2

# zones
# the specification's limit holds the mean density over the bins of the array's zone
set density_bin 10.8
set array_unit u_stabilizer_array
set array_density_limit 0.65
# depth in um of the south band in which each lane's capture flops and fifo are held to the lane's column, or 0
# to leave them free
set lane_band 0

# corners
# the fast libraries carry the same names with FF for SS, and the srams have one view for both corners
set fast_liberty_files [lmap lib $liberty_files {string map {_SS_ _FF_} $lib}]

# clock
# clock wires are estimated on M5, which the trees use, in place of the platform's mean of all layers
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_pin_buffer BUFx6f_ASAP7_75t_L
set port_buffer BUFx4f_ASAP7_75t_R
set clock_max_skew 30
set clock_cluster_size 24
set tx_sink_pattern {u_tx_lane_*}
set capture_sink_pattern {*.u_rx_capture.rise_* *.u_rx_capture.fall_*}
set capture_buffer BUFx12f_ASAP7_75t_L
set capture_delay_cells {BUFx4f_ASAP7_75t_L}
# cells that may be added ahead of the capture buffer once the lane stands, and the most that its flops may
# then arrive before the lane's mean on placement estimates
set capture_extra_stages 4
set capture_gap 55
set lane_trunk_buffer BUFx12f_ASAP7_75t_L
set lane_hub_buffer BUFx16f_ASAP7_75t_L
set lane_leaf_buffer BUFx12f_ASAP7_75t_L
set lane_cluster_size 24
set lane_gate_cell ICGx5_ASAP7_75t_R
set core_gate_cell ICGx5_ASAP7_75t_R
# cells of the forwarded clock path from each tx divider to its pin
set forwarded_divider SDFLx1_ASAP7_75t_L
set forwarded_inverter INVx1_ASAP7_75t_L
set forwarded_port_buffer BUFx4f_ASAP7_75t_L
set forwarded_side_buffer BUFx2_ASAP7_75t_R
# buffers of the tx branch from the root buffer down to the tx lanes
set tx_branch_buffer BUFx12f_ASAP7_75t_L
set tx_branch_stages 7
# stages that may be added once the register tree stands, and the most that the tx flops may then arrive before
# the tree's mean on placement estimates, which sign-off reads about 14 ps wider
set tx_branch_extra_stages 2
set tx_branch_gap 20
# limits at the slow corner, in ps. the tx branch keeps room for the divider and port buffer within the 420 ps
# of tx_fclk at its pin, and core_clk latency 10 ps under the specification's 350. the rest are the specification's.
set tx_branch_limit 275
set core_sink_limit 340
set core_skew_limit 80
set capture_limit 200
set lane_sink_limit 350
set lane_spread_limit 60
set tx_pin_limit 420
# outputs whose hold the tree builder does not weigh, or none
set tree_hold_free_outputs {}
# each sram clock pin gets a buffer of its own, and each clock mux's test input one that is hung on the register
# tree after it is built
set clock_sram_buffer BUFx6f_ASAP7_75t_L
set clock_hang_buffer BUFx12f_ASAP7_75t_L
# reach in um from a hang buffer to its pin, and the delay of that wire in ps per um for the first guess of
# the nets to try
set clock_hang_reach 70
set clock_hang_wire 0.3
set clock_hang_trials 6

# repair
# setup is repaired past zero for the wire that routing adds to the estimates
set repair_setup_margin 15
set repair_hold_margin 5
# cells put ahead of the port buffer of each tx data and frame pin, in order from the beat flops, or none, and
# with them the buffer of the beat flops' other loads
set tx_data_delay_cells {}
set tx_scan_side_buffer BUFx2_ASAP7_75t_R

# routing
# global routing capacity kept back on each signal layer for the detailed router. the array's rows crowd the
# horizontal layers around (80..126, 52..60) um, most at its east edge where the reads leave for the packer,
# while the vertical layers stay under a third used. the horizontal layers therefore keep back less, M2 least
# so since it carries the cells' pins. the vertical layers then crowded by a track at the array's center
# (85..92, 67..69) um, while M5 and M7 carried a fifth of their tracks and M3 under a third, so the vertical
# layers keep back less, M3 the most of them for the pins it reaches. the clock gates' enables then overflowed
# one M3 edge at (100..103, 77..80) um with 33% of M3 used over the die, so M3 keeps back a little less.
set routing_adjustments {M2 0.2 M3 0.18 M4 0.1 M5 0.15 M6 0.1 M7 0.15}
# rounds of rerouting, past the point where two rounds gain little, so that the last crowded edges clear
set routing_iterations 100
set route_threads 8
# plain fillers of every threshold after routing, since decap cells placed then can break spacing to the wires
set filler_cells {}
foreach flavor $vt_flavors {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}

# eco
set eco_setup_margin 5
set eco_hold_margin 3

# level
# a level other than release 1.1 sets its own values after these, from one file or more, each after the one before
if {[info exists ::env(LEVEL_SETTINGS)]} {
  foreach level_settings $::env(LEVEL_SETTINGS) {
    source $level_settings
  }
}
