# usage: gatesyn tools/synth.tcl OUT_DIR THREADS SDC TOP STABILIZERS|- SOURCES.., with SYNTH_LIBS set by tools.mk
lassign $argv out_dir threads sdc top stabilizers
set sources [lrange $argv 5 end]

# libraries
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# cells
# flops are held to RVT cells that have a scan twin (DFFHQN, DFFLQN), so that scan insertion can swap them.
# DFFASRHQNx1 stays for the reset synchronizers.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL*
    DFFHQx4* DFFLQx4* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R
set_thread_count $threads

# registers
# every register of the RTL keeps a flop of its own name, because the sign-off comparison with the RTL pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set_reset_inputs {core_rst_n rx_rst_n reg_rst_n}
set_keep_hierarchy -all -across
if {$stabilizers eq "-"} {
    read_rtl -top $top $sources
} else {
    read_rtl -top $top -parameter STABILIZERS=$stabilizers $sources
}
read_sdc -read_dir /opt/signoff $sdc

# synthesis
file mkdir $out_dir
synthesize -stages $out_dir/stages

# reports
report_results > $out_dir/results.txt
report_self_check > $out_dir/self_check.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_checks -path_count 20 -digits 1 > $out_dir/setup_paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt

write_netlist -flat -paths $out_dir/$top.v
