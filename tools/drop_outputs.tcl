# usage: tclsh tools/drop_outputs.tcl IN.v OUT.v TOP PORT..
lassign $argv source target top
set ports [lrange $argv 3 end]

set channel [open $source]
set text [read $channel]
close $channel

if {![regexp -indices "module\\s+${top}\\s*\\(" $text found]} {
    puts stderr "drop_outputs: no module $top in $source"
    exit 1
}
set start [lindex $found 0]
set header_end [string first ";" $text $start]
set header [string range $text $start $header_end]
set body_end [string first "endmodule" $text $header_end]
set body [string range $text [expr {$header_end + 1}] [expr {$body_end - 1}]]

foreach port $ports {
    set count [regsub -all [string map [list PORT $port] {([(,\s])PORT\s*,\s*}] $header {\1} header]
    if {$count == 0} {
        set count [regsub -all [string map [list PORT $port] {,\s*PORT(\s*\))}] $header {\1} header]
    }
    if {$count != 1} {
        puts stderr "drop_outputs: $port is not in the port list of $top"
        exit 1
    }
    set count [regsub -all -line [string map [list PORT $port] {^(\s*)output(\s+(\[[^]]*\]\s*)?PORT\s*;)}] $body {\1wire\2} body]
    if {$count != 1} {
        puts stderr "drop_outputs: $top has no single output declaration of $port"
        exit 1
    }
}

set channel [open $target w]
puts -nonewline $channel [string range $text 0 [expr {$start - 1}]]
puts -nonewline $channel $header
puts -nonewline $channel $body
puts -nonewline $channel [string range $text $body_end end]
close $channel
