# usage: yosys -c scripts/seq_equivalence.tcl, with GOLD_NETLIST, GATE_NETLIST, TOP, WORK_DIR and ASAP7_LIB_DIR set
yosys -import

set gold_netlist $::env(GOLD_NETLIST)
set gate_netlist $::env(GATE_NETLIST)
set work_dir $::env(WORK_DIR)
set top $::env(TOP)
set lib_dir $::env(ASAP7_LIB_DIR)
set script_dir [file dirname [file normalize [info script]]]
file mkdir $work_dir
file delete -force $work_dir/miter.aig $work_dir/abc.log $work_dir/counterexample.txt

# cell functions
foreach vt {RVT LVT SLVT} {
    read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}
read_verilog -overwrite $script_dir/clock_gate_cells.v
read_liberty -lib $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x28.lib

# netlists
read_verilog $gold_netlist
yosys rename $top gold
read_verilog $gate_netlist
yosys rename $top gate
hierarchy -check
yosys proc
select -assert-none gold/t:TAPCELL* gold/t:FILLER* gate/t:TAPCELL* gate/t:FILLER*
flatten -noscopeinfo gold gate
select -assert-none gold/t:*_ASAP7_75t_* gate/t:*_ASAP7_75t_*
opt_clean

# test mode off and scan outputs dropped
foreach design {gold gate} {
    delete -port $design/w:scan_en $design/w:test_mode $design/w:scan_out
    yosys cd $design
    connect -set scan_en 1'b0
    connect -set test_mode 1'b0
    yosys cd ..
}

# macros compared at their pins
expose -evert gold/t:fakeram* gate/t:fakeram*
select -assert-none gold/t:fakeram* gate/t:fakeram*
tee -o $work_dir/ports.txt select -list gold/i:* gold/o:* gate/i:* gate/o:*

# one global clock, every clock and reset a free input
clk2fflogic
setundef -init -zero
tee -q -o $work_dir/check.txt check -assert

# miter
miter -equiv -flatten gold gate miter
hierarchy -top miter
techmap
dffunmap
aigmap
opt_clean
tee -o $work_dir/miter_stat.txt stat
write_aiger -zinit -symbols -map $work_dir/miter.map $work_dir/miter.aig

# sequential proof from the all-zero state
set abc_log $work_dir/abc.log
set abc_script "read_aiger $work_dir/miter.aig; print_stats; dprove -v; write_cex -n $work_dir/counterexample.txt"
catch {exec timeout 3600 yosys-abc -c $abc_script > $abc_log 2>@1}
set channel [open $abc_log]
set verdicts [regexp -all -inline -line {^Networks are [^\n]*} [read $channel]]
close $channel
set verdict [expr {[llength $verdicts] ? [string trim [lindex $verdicts end]] : "no verdict from yosys-abc"}]
puts "seq_equivalence: $verdict"
if {![string match "Networks are equivalent*" $verdict]} {
    puts "seq_equivalence: FAIL, see $abc_log and $work_dir/counterexample.txt"
    exit 1
}
puts "seq_equivalence: PASS"
