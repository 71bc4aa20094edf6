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

# the technology lef gives the cuts no resistance, so each takes the platform's value, in ohms per cut
set rc_file [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilo_ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilo_ohms * 1000.0}]
    incr cuts
  }
}
close $rc_file
if {$cuts == 0} {
  error "no cut resistance in $platform/setRC.tcl"
}
# ASAP7 has one set of extraction rules, which serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(CHECK_SPEF)
