# usage: tclsh tools/unit_report.tcl CELLS_BY_MODULE TOP
lassign $argv report top

set channel [open $report]
set lines [split [read $channel] "\n"]
close $channel

# modules
set modules [dict create]
set children [dict create]
set module ""
foreach line $lines {
    if {[regexp {^=== (.+) ===$} $line -> name]} {
        set module [expr {$name eq "design hierarchy" ? "" : $name}]
        if {$module ne ""} {
            dict set modules $module {}
        }
        continue
    }
    if {$module eq ""} {
        continue
    }
    if {[regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child] && $child ni {ports submodules}} {
        dict lappend children $module $child $count
    } elseif {[regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> count area cell] && $cell ne "cells"} {
        dict lappend modules $module $cell $count $area
    }
}
if {![dict exists $modules $top]} {
    puts stderr "unit_report: no module $top in $report"
    exit 1
}

proc kind {cell} {
    if {[string match fakeram* $cell]} { return macros }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $cell]} { return flops }
    if {[regexp {^(BUF|HB)} $cell]} { return buffers }
    if {[string match TIE* $cell]} { return ties }
    return logic
}

# {cells flops buffers ties macros slvt area} of a module and everything below it
proc totals {module} {
    global modules children
    set sums [dict create cells 0 flops 0 buffers 0 ties 0 macros 0 logic 0 slvt 0 area 0.0]
    foreach {cell count area} [dict get $modules $module] {
        dict incr sums cells $count
        dict incr sums [kind $cell] $count
        if {[string match *_ASAP7_75t_SL $cell]} {
            dict incr sums slvt $count
        }
        dict set sums area [expr {[dict get $sums area] + $area}]
    }
    if {[dict exists $children $module]} {
        foreach {child count} [dict get $children $module] {
            set below [totals $child]
            dict for {key value} $below {
                dict set sums $key [expr {[dict get $sums $key] + $count * $value}]
            }
        }
    }
    return $sums
}

# units
set units [dict create]
set glue [totals $top]
foreach {child count} [dict get $children $top] {
    regsub {(__[0-9a-f]+)?(\$[0-9]+)?$} $child {} unit
    set below [totals $child]
    if {![dict exists $units $unit]} {
        dict set units $unit [dict create instances 0 cells 0 flops 0 area 0.0]
    }
    dict with units $unit {
        incr instances $count
        incr cells [expr {$count * [dict get $below cells]}]
        incr flops [expr {$count * [dict get $below flops]}]
        set area [expr {$area + $count * [dict get $below area]}]
    }
    foreach key {cells flops area} {
        dict set glue $key [expr {[dict get $glue $key] - $count * [dict get $below $key]}]
    }
}
dict set units (top) [dict create instances 1 cells [dict get $glue cells] flops [dict get $glue flops] \
    area [dict get $glue area]]

puts [format "%-18s %9s %9s %9s %11s" unit instances cells flops area_um2]
foreach unit [lsort [dict keys $units]] {
    dict with units $unit {
        puts [format "%-18s %9d %9d %9d %11.1f" $unit $instances $cells $flops $area]
    }
}

set all [totals $top]
dict with all {
    puts ""
    puts [format "cells %d, flops %d, buffers %d, ties %d, macros %d, logic_cells %d, area %.1f um2" \
        $cells $flops $buffers $ties $macros [expr {$cells - $buffers - $ties}] $area]
    puts [format "slvt %d of %d standard cells (%.1f%%)" $slvt [expr {$cells - $macros}] \
        [expr {100.0 * $slvt / ($cells - $macros)}]]
}
