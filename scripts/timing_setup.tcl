set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(CHECK_DEF)
set corner $::env(CHECK_CORNER)
set parasitics $::env(CHECK_PARASITICS)
set clocks $::env(CHECK_CLOCKS)
set report_file $::env(CHECK_REPORT)

if {$corner ni {SS FF}} {
  error "corner $corner is neither SS nor FF"
}
if {$clocks ni {propagated ideal}} {
  error "clocks must be propagated or ideal, not $clocks"
}

# libraries of the corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach sram {fakeram7_64x28 fakeram_256x128} {
  read_lef $platform/lef/$sram.lef
}
foreach vt {RVT LVT SLVT} {
  foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_${date}.lib*]
    read_liberty $liberty
  }
}
# the srams have a typical view only, which serves both corners
foreach sram {fakeram7_64x28 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$sram.lib
}

read_def $def_file

# the functional mode, as sign-off reads it
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $::env(CHECK_FUNC_SDC)
read_sdc $::env(CHECK_SCAN_SDC)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# parasitics, read after the sdc because a load set later is not seen until they are read again
if {$parasitics eq "placement"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $parasitics
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> \
      unannotated listed partial]} {
    error "no parasitic annotation summary in:\n$annotation"
  }
  if {$partial > 0} {
    error "$partial drivers have pins missing from the parasitics in $parasitics"
  }

  # a driver that loads nothing has no parasitics, such as the carry of a half-used adder
  set loaded {}
  foreach line [split $listed "\n"] {
    if {![regexp {^ (\S+)/(\w+)$} $line -> instance_name pin_name]} {
      continue
    }
    set instance [[ord::get_db_block] findInst $instance_name]
    if {$instance eq "NULL"} {
      error "unannotated driver $instance_name/$pin_name is not in the layout"
    }
    set net [[$instance findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      lappend loaded $instance_name/$pin_name
    }
  }
  if {[llength [regexp -all -inline {\n \S+/\w+} $listed]] != $unannotated} {
    error "the $unannotated unannotated drivers are not all listed"
  }
  if {$loaded ne {}} {
    error "[llength $loaded] loaded drivers have no parasitics in $parasitics: [lrange $loaded 0 9]"
  }
}

set source_note "[file tail $def_file], $corner, clocks $clocks, parasitics [expr {$parasitics eq {placement} ? {estimated from placement} : [file tail $parasitics]}]"

# times from the timer, which works in seconds, in ps
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}
