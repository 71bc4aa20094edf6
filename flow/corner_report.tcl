# worst and total negative slack of the setup (max) or hold (min) checks, in one scene or over all
proc slack_figures {delay {scene ""}} {
  set scope [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  set worst ""
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay {*}$scope -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max 0] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set total [expr {$total + $slack}]
  }
  if {$worst eq ""} {
    set worst [get_property [lindex [find_timing_paths -path_delay $delay {*}$scope -sort_by_slack] 0] slack]
  }
  return [list $worst $total]
}

# share of SLVT cells among the standard cells, taps and fillers aside
proc slvt_share {} {
  set count 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE" && ![string match TAPCELL* $master] && ![string match FILL* $master]} {
      incr count
      if {[string match *_SL $master]} {
        incr slvt
      }
    }
  }
  return [list $slvt $count]
}

# setup and hold of each scene, written to reports/STAGE_corners.txt, with the worst paths and the area
proc report_corners {stage} {
  global report_dir
  set report [open $report_dir/${stage}_corners.txt w]
  puts $report [format "%-12s %10s %10s %10s %10s" scene "wns (ps)" "tns (ps)" "hold (ps)" "hold tns"]
  foreach mode [lsort [lmap mode [get_modes] {get_name $mode}]] {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      puts $report [format "%-12s %10.1f %10.1f %10.1f %10.1f" $scene {*}[slack_figures max $scene] \
        {*}[slack_figures min $scene]]
    }
  }
  close $report
  set report [open $report_dir/${stage}_corners.txt]
  puts [read $report]
  close $report
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
    > $report_dir/${stage}_paths.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/${stage}_hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_drv.txt
  report_design_area > $report_dir/${stage}_area.txt
  lassign [slvt_share] slvt count
  set report [open $report_dir/${stage}_area.txt a]
  puts $report [format "SLVT %d of %d cells, %.1f%%" $slvt $count [expr {100.0 * $slvt / $count}]]
  close $report
}
