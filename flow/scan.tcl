source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_db $layout_dir/4_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# odb refuses swapMaster between masters with different pins, so each flop is rebuilt
set swapped [dict create]
set left_out [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin ""
  foreach {plain scan} $scan_twins {
    if {[regexp "^${plain}(x\[0-9p\]+_ASAP7_75t_\[A-Z\]+)\$" $master_name -> suffix]} {
      set twin [$db findMaster $scan$suffix]
      if {$twin eq "NULL"} {
        error "$master_name has no $scan$suffix"
      }
    }
  }
  if {$twin eq ""} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      dict incr left_out $master_name
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  dict incr swapped "$master_name [$twin getName]"
}
global_connect

# only the reset synchronizer flops, which clear asynchronously, may lack a scan twin
foreach master_name [dict keys $left_out] {
  if {![string match DFFASRHQN* $master_name]} {
    error "no scan twin for [dict get $left_out $master_name] $master_name"
  }
}

set report [open $report_dir/scan_swap.txt w]
dict for {pair count} $swapped {
  puts $report [format "%-48s %6d" $pair $count]
}
dict for {master_name count} $left_out {
  puts $report [format "%-48s %6d left out" $master_name $count]
}
close $report

write_db $layout_dir/5_scan.odb
