if {![info exists check_db]} {
  source [file join [file dirname [info script]] settings.tcl]
  read_db $layout_dir/$design.final.odb
}
set block [ord::get_db_block]

# every lane capture flop is a scan flop whose SE pin is the scan_en port through non-inverting buffers alone,
# so scan_en at 1 selects its scan input. so is the test enable of every clock gate, which opens the gate in
# shift mode.
set checked 0
set gates 0
set failures {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set capture 0
  foreach pattern $capture_sink_pattern {
    if {[string match $pattern $name]} {
      set capture 1
    }
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  } elseif {!$capture} {
    continue
  } else {
    incr checked
    if {![regexp {^SDF[HL]x[0-9]+_ASAP7_75t_} [[$inst getMaster] getName]]} {
      lappend failures "$name is a [[$inst getMaster] getName], not a scan flop"
      continue
    }
  }
  set net [[$inst findITerm SE] getNet]
  set path {}
  while {1} {
    if {$net eq "NULL"} {
      lappend failures "$name: SE is not connected"
      break
    }
    if {[llength [$net getBTerms]] > 0} {
      if {[[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
        lappend failures "$name: SE comes from port [[lindex [$net getBTerms] 0] getName]"
      }
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      lappend failures "$name: SE passes [expr {$driver eq "" ? "no driver" : [[$driver getMaster] getName]}]"
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}

set report [open $report_dir/scan_select.txt w]
puts $report "$checked lane capture flops and $gates clock gates, [llength $failures] that scan_en does not hold in shift mode"
foreach line $failures {
  puts $report "FAIL $line"
}
close $report
if {$checked == 0} {
  error "no lane capture flops found"
}
if {$failures ne {}} {
  puts [join $failures "\n"]
  error "[llength $failures] lane capture flops or clock gates are not held by scan_en"
}
