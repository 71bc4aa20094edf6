set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach sram {fakeram7_64x28 fakeram_256x128} {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(CHECK_DEF)

# a placed layout would give a file of pin capacitances only
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "$::env(CHECK_DEF) has no routed signal wires"
}
puts "$routed routed signal nets"

# ASAP7 has one set of extraction rules, which serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(CHECK_SPEF)
