set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(CHECK_DEF)
set parasitics $::env(CHECK_PARASITICS)
set report_file $::env(CHECK_REPORT)
set mode $::env(CHECK_MODE)

if {$mode ni {func shift}} {
  error "mode $mode is neither func nor shift"
}

# fast corner libraries, where hold is closed
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach sram {fakeram7_64x28 fakeram_256x128} {
  read_lef $platform/lef/$sram.lef
}
foreach vt {RVT LVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_FF_nldm_${date}.lib*]
  }
}
foreach sram {fakeram7_64x28 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$sram.lib
}
read_def $def_file

# one mode a session, as sign-off reads it. OpenSTA crashed on the port helper's reference pins with both modes in
# one session, so the functional mode runs first and its slacks are read back in the shift mode's session.
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $::env(CHECK_FUNC_SDC)
  read_sdc $::env(CHECK_SCAN_SDC)
} else {
  read_sdc $::env(CHECK_SHIFT_SDC)
  # the timer passes no edge through a clock gate whose test enable is held at 1, so scan_en is held at the scan
  # flops instead, as in the flow, and the gated registers' scan hops are timed
  source flow/shift_mode.tcl
  hold_scan_enable_at_flops
}
set_propagated_clock [all_clocks]

if {$parasitics eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

# clock branch of a register, named by the clock buffer or mux that heads it
proc branch_of {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 24 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [$driver getName]
    if {$name eq "clock_main"} {
      return "core tree"
    }
    if {[string match clock_tx_* $name]} {
      return "tx branch"
    }
    if {[regexp {^clock_rx([0-7])_(capture|tree)$} $name -> lane part]} {
      return "rx$lane $part"
    }
    if {$name eq "u_reg_clock_mux.u_mux"} {
      return "reg_clk tree"
    }
    if {$name eq "port_buffer_core_clk"} {
      return "core_clk root"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return "after $name"
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc on_lane_clock {branch} {
  return [expr {[string match rx* $branch] || $branch eq "reg_clk tree"}]
}

proc edge_of {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDFL|DFFL)} $master]} {
    return fall
  }
  if {[regexp {^(SDFH|DFFH)} $master]} {
    return rise
  }
  if {[regexp {^(DLL|DHL)} $master]} {
    return latch
  }
  return ""
}

# inputs and output ports that a buffer drives, through any hold buffers after it
proc loads_of {inst} {
  set loads {}
  set frontier [list $inst]
  while {$frontier ne {}} {
    set next {}
    foreach buffer $frontier {
      set net [[$buffer findITerm Y] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend loads [get_ports [$bterm getName]]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[string match hold* [$load getName]]} {
          lappend next $load
        } else {
          set pin [sta::find_pin [$load getName]/[[$iterm getMTerm] getName]]
          if {$pin eq "NULL" || $pin eq ""} {
            error "no timing pin for [$load getName]/[[$iterm getMTerm] getName]"
          }
          lappend loads $pin
        }
      }
    }
    set frontier $next
  }
  return $loads
}

proc bus_of {object} {
  return [regsub {\[[0-9]+\]$} [get_full_name $object] {}]
}

# kind of a hold path, and the clock branches that it joins
proc kind_of {path} {
  global mode
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_port [get_property $start is_port]
  set end_port [get_property $end is_port]
  set start_inst [expr {$start_port ? "" : [sta::sta_to_db_inst [get_cells -of_objects $start]]}]
  set end_inst [expr {$end_port ? "" : [sta::sta_to_db_inst [get_cells -of_objects $end]]}]
  set end_name [expr {$end_port ? "" : [get_property $end lib_pin_name]}]

  # scan inputs, and the data input of a lockup latch
  if {$end_name eq "SI" || ($end_name eq "D" && [edge_of $end_inst] eq "latch")} {
    if {$start_port} {
      if {[bus_of $start] eq "scan_in"} {
        return [list "scan_in port hop" ""]
      }
      return [list "other: shift, port to scan input" "from [bus_of $start]"]
    }
    set from [branch_of $start_inst]
    set to [branch_of $end_inst]
    if {$from eq "" || $to eq ""} {
      return {}
    }
    if {$from eq $to} {
      return [list "scan chain hop within a branch" $from]
    }
    return [list "scan chain hop across branches" "$from to $to"]
  }

  if {$end_port} {
    if {[bus_of $end] eq "scan_out"} {
      return [list "scan_out port hop" ""]
    }
    if {$start_port} {
      return [list "other: $mode, port to port" "[bus_of $start] to [bus_of $end]"]
    }
    return [list "other: $mode, register to output port" "to [bus_of $end]"]
  }
  if {$end_name ne "D"} {
    set master [[$end_inst getMaster] getName]
    if {[[$end_inst getMaster] isBlock]} {
      return [list "other: $mode, sram input" "[regsub {\[[0-9]+\]$} $end_name {}] of $master"]
    }
    return [list "other: $mode, $end_name pin of $master" ""]
  }
  if {$start_port} {
    return [list "other: $mode, input port to register" "from [bus_of $start]"]
  }
  set from [branch_of $start_inst]
  set to [branch_of $end_inst]
  if {$from eq "" || $to eq ""} {
    return {}
  }
  if {[on_lane_clock $from] && ![on_lane_clock $to]} {
    return [list "lane or reg_clk register to core_clk register" "$from to $to"]
  }
  if {[edge_of $start_inst] eq "fall" && [edge_of $end_inst] eq "rise"} {
    return [list "falling-edge to rising-edge register" "$from to $to"]
  }
  if {$mode eq "func"} {
    return [list "functional path (D pin)" ""]
  }
  if {$from eq $to} {
    return [list "other: shift, D pin within a branch" $from]
  }
  return [list "other: shift, D pin across branches" "$from to $to"]
}

# worst hold path of each buffer in this mode, with its kind. a path object lasts only until the next search,
# so its slack and kind are taken at once.
set rows {}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} {
    continue
  }
  incr total
  set worst ""
  foreach load [loads_of $inst] {
    # a load inside the logic, such as a port buffer or an inverter, is taken by the paths through it
    set paths [find_timing_paths -to $load -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {$paths eq {}} {
      set paths [find_timing_paths -through $load -path_delay min -group_path_count 1 -endpoint_path_count 1]
    }
    if {$paths eq {}} {
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set kind [kind_of $path]
      if {$kind eq {}} {
        set kind [list "" "no clock branch on [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"]
      }
      set worst [list [format %.2f $slack] {*}$kind]
    }
  }
  if {$worst eq ""} {
    set worst {none {} {}}
  }
  lappend rows [list $name [[$inst getMaster] getName] {*}$worst]
}

if {$mode eq "func"} {
  set report [open $report_file w]
  foreach row $rows {
    puts $report [join $row "\t"]
  }
  puts $report "PASS  $total hold buffers"
  close $report
  exit [expr {$total > 0 ? 0 : 1}]
}

# functional slacks from the first session
set functional [dict create]
set source [open $::env(CHECK_FUNC_SLACKS)]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source
if {![regexp {^PASS  ([0-9]+) hold buffers$} [lindex $lines end] -> func_total] || $func_total != $total} {
  error "$::env(CHECK_FUNC_SLACKS) is not a functional census of the same $total buffers"
}
foreach line [lrange $lines 0 end-1] {
  set fields [split $line "\t"]
  dict set functional [lindex $fields 0] [lrange $fields 2 end]
}

# a buffer counts for the mode with the least hold slack at its loads, and for the kind of that path. scan inputs
# and lockup latches only change in shift mode, so they count for shift. a register path on the same clock tree in
# both modes has nearly the same slack in each, and counts for the functional mode unless shift is worse by more
# than the tie.
set tie 1.0
set listing [open [regsub {\.txt.*$} $report_file {}]_buffers.tsv w]
puts $listing [join {buffer cell func_slack_ps shift_slack_ps mode kind detail} "\t"]
set counts [dict create]
set details [dict create]
set masters [dict create]
set unclassified {}
foreach row $rows {
  lassign $row name master shift_slack shift_kind shift_detail
  if {![dict exists $functional $name]} {
    lappend unclassified "$name: not in the functional census"
    continue
  }
  lassign [dict get $functional $name] func_slack func_kind func_detail
  if {[string match scan* $func_kind]} {
    set func_slack none
  }
  if {$shift_slack ne "none" && ($func_slack eq "none" || $shift_slack < $func_slack - $tie)} {
    lassign [list shift $shift_kind $shift_detail] chosen kind detail
  } elseif {$func_slack ne "none"} {
    lassign [list func $func_kind $func_detail] chosen kind detail
  } else {
    lappend unclassified "$name: no hold path to its loads in either mode"
    continue
  }
  if {$kind eq ""} {
    lappend unclassified "$name: $detail"
    continue
  }
  puts $listing [join [list $name $master $func_slack $shift_slack $chosen $kind $detail] "\t"]
  dict incr counts [list $chosen $kind]
  if {$detail ne ""} {
    dict incr details [list $chosen $kind $detail]
  }
  dict incr masters [list $chosen $master]
}

close $listing

set report [open $report_file w]
puts $report "Hold buffers by mode and kind: [file tail $def_file], fast corner, parasitics [file tail $parasitics]"
puts $report "a buffer counts for the mode with the least hold slack at the inputs that it feeds, and for the kind of that path\n"
puts $report [format "%-6s %-50s %7s" mode kind buffers]
set listed {
  "lane or reg_clk register to core_clk register"
  "falling-edge to rising-edge register"
  "scan_in port hop"
  "scan chain hop within a branch"
  "scan chain hop across branches"
  "scan_out port hop"
  "functional path (D pin)"
}
foreach kind $listed {
  set found 0
  foreach mode {func shift} {
    if {[dict exists $counts [list $mode $kind]]} {
      puts $report [format "%-6s %-50s %7d" $mode $kind [dict get $counts [list $mode $kind]]]
      set found 1
    }
  }
  if {!$found} {
    puts $report [format "%-6s %-50s %7d" - $kind 0]
  }
}
foreach key [lsort -index 1 [lsort -index 0 [dict keys $counts]]] {
  if {[lindex $key 1] ni $listed} {
    puts $report [format "%-6s %-50s %7d" {*}$key [dict get $counts $key]]
  }
}
puts $report [format "%-6s %-50s %7d" all "hold buffers" $total]
puts $report "\nby clock branch or pin"
puts $report [format "%-6s %-50s %-30s %7s" mode kind "branches or pins" buffers]
foreach key [lsort -index 2 [lsort -index 1 [lsort -index 0 [dict keys $details]]]] {
  puts $report [format "%-6s %-50s %-30s %7d" {*}$key [dict get $details $key]]
}
puts $report "\nby cell"
foreach key [lsort [dict keys $masters]] {
  puts $report [format "%-6s %-30s %7d" {*}$key [dict get $masters $key]]
}
puts $report ""
foreach line $unclassified {
  puts $report "FAIL  unclassified $line"
}
if {$total == 0} {
  puts $report "FAIL  no hold buffers found"
}
if {$unclassified eq {} && $total > 0} {
  puts $report "PASS  $total hold buffers classified"
}
close $report

puts [read [open $report_file]]
exit [expr {$unclassified eq {} && $total > 0 ? 0 : 1}]
