source [file join [file dirname [info script]] settings.tcl]
read_db $layout_dir/$design.final.odb
set report_dir $layout_dir/damaged_reports
file mkdir $report_dir

# the scan enable of one capture flop is taken through an inverter, which the check must find
set block [ord::get_db_block]
set flop [$block findInst {g_lane[3].u_rx_capture.rise_data[5]$_DFF_P_}]
set enable [$flop findITerm SE]
set source [$enable getNet]
$source setDoNotTouch 0
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] damaged_inverter]
set inverted [odb::dbNet_create $block damaged_enable]
[$inverter findITerm A] connect $source
[$inverter findITerm Y] connect $inverted
$enable disconnect
$enable connect $inverted

# and the test enable of the first clock gate is tied low
set gate ""
foreach inst [$block getInsts] {
  if {$gate eq "" && [string match ICG* [[$inst getMaster] getName]]} {
    set gate $inst
  }
}
if {$gate ne ""} {
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] damaged_tie]
  set tied [odb::dbNet_create $block damaged_test_enable]
  [$tie findITerm L] connect $tied
  [[$gate findITerm SE] getNet] setDoNotTouch 0
  [$gate findITerm SE] disconnect
  [$gate findITerm SE] connect $tied
  puts "damaged gate [$gate getName]"
}

set check_db 1
source [file join [file dirname [info script]] scan_select.tcl]
