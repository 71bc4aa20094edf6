# legal cells and srams, every supply pin on its net
check_placement -verbose
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "[$inst getName] is not fixed inside the core"
    }
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    set net [$iterm getNet]
    if {($type eq "POWER" && ($net eq "NULL" || [$net getName] ne "VDD"))
        || ($type eq "GROUND" && ($net eq "NULL" || [$net getName] ne "VSS"))} {
      error "[$inst getName] [[$iterm getMTerm] getName] is not on its supply"
    }
  }
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "the $net grid is not connected"
  }
}

# every endpoint constrained
utl::redirectFileBegin $report_dir/place_check_setup.txt
check_setup -verbose
utl::redirectFileEnd
utl::redirectStringBegin
check_setup -unconstrained_endpoints -verbose
set listing [split [string trim [utl::redirectStringEnd]] "\n"]

# the timer also lists clock source ports (tx0_fclk, tx1_fclk) and endpoints that only a set_max_delay bounds,
# such as the first stage of each lane's rx_rst_n synchronizer, because it counts only a clocked check or a
# set_max_delay -to the pin. both are constrained, so a clock source and an endpoint that a path with a required
# time reaches are left out. every other listed endpoint stops the flow.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set unconstrained {}
set bounded {}
if {$listing ne {}} {
  if {![regexp {^Warning: There (?:are|is) ([0-9]+) unconstrained endpoints?\.$} [lindex $listing 0] -> count]
      || $count != [llength $listing] - 1} {
    error "unexpected listing of unconstrained endpoints: [lindex $listing 0]"
  }
  foreach line [lrange $listing 1 end] {
    set name [string trim $line]
    if {$name in $clock_sources} {
      lappend bounded "$name clock source"
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "unexpected line in the listing of unconstrained endpoints: $line"
    }
    set paths [find_timing_paths -to $pin -path_delay max]
    if {[llength $paths] > 0 && [string is double -strict [get_property [lindex $paths 0] slack]]} {
      lappend bounded [format "%s bounded from %s, slack %.1f" $name \
        [get_full_name [get_property [lindex $paths 0] startpoint]] [get_property [lindex $paths 0] slack]]
    } else {
      lappend unconstrained $name
    }
  }
}
set report [open $report_dir/place_unconstrained.txt w]
foreach line $bounded {
  puts $report "constrained: $line"
}
foreach name $unconstrained {
  puts $report "unconstrained: $name"
}
close $report
if {$unconstrained ne {}} {
  puts [join $unconstrained "\n"]
  error "[llength $unconstrained] unconstrained endpoints"
}
