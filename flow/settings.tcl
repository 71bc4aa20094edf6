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
set unit_report_slack 150
set ir_input_activity 0.2

# zones
# the specification's limit holds the mean density over the bins of the array's zone
set density_bin 10.8
set array_unit u_stabilizer_array
set array_density_limit 0.65
