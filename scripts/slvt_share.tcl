# usage: tclsh scripts/slvt_share.tcl NETLIST LIMIT_PCT
lassign $argv netlist limit

set channel [open $netlist]
set counts [dict create R 0 L 0 SL 0 SRAM 0]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*\w+_ASAP7_75t_(R|L|SL|SRAM)\s} $line -> flavour]} {
        dict incr counts $flavour
    }
}
close $channel

set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts "slvt_share: no ASAP7 cell in $netlist"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "cells %d: RVT %d, LVT %d, SLVT %d, SRAM %d" $total \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] [dict get $counts SRAM]]
puts [format "SLVT share %.1f%% (limit %s%%)" $share $limit]
if {$share > $limit} {
    puts "FAIL: the SLVT share is over the limit"
    exit 1
}
