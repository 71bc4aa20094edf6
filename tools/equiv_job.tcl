# usage: tclsh tools/equiv_job.tcl WORK_DIR TOP THREADS CLOCKS LIBS..
lassign $argv work top threads clocks
set libs [lrange $argv 4 end]

# findings
# an x of the reference must agree with every value (golden_x: free), so any x that the RTL leaves is listed here
# for review before the verdict is read.
set channel [open $work/reference.findings]
foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] in {x z undriven full_case parallel_case}} {
        puts "equiv_job: an x of the reference: $line"
    }
}
close $channel

# cells without logic
# tap and fill cells of a placed netlist have no liberty function and are left out of the comparison
set channel [open $work/in/netlist.v]
set cells [regexp -all -inline -line {^\s*(?:TAPCELL|FILLER|DECAP)\w*} [read $channel]]
close $channel
set physical [lsort -unique [lmap cell $cells { string trim $cell }]]

set quoted [lmap lib $libs { format '%s' $lib }]
set channel [open $work/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $channel "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join $quoted {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \[[join [split $clocks ,] {, }]\]"
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0}"
if {[llength $physical]} {
    puts $channel "ignored_cells: \[[join $physical {, }]\]"
}
puts $channel "hints: \['in/stages'\]"
puts $channel "budget_wall_s: 1800"
puts $channel "threads: $threads"
puts $channel "report_json: report.json"
puts $channel "log_file: eqcheck.log"
close $channel
