source [file join [file dirname [info script]] settings.tcl]

# one corner a session, since with several corners loaded a view takes clock-to-output times of the slow one
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
foreach lib $liberty_files {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
set_thread_count $::env(LAYOUT_THREADS)
read_db $layout_dir/$design.final.odb

# the functional constraints as handed off, less the driving cells, whose delay would otherwise stand in every
# arc from the clock pins
set constraints [read [open $views_dir/$design.func.$corner.sdc]]
set constraints [regsub -all -line {^set_driving_cell .*$} $constraints "# driving cell left out for the abstract"]
if {[string first set_driving_cell [regsub -all -line {^#.*$} $constraints ""]] >= 0} {
  error "a set_driving_cell command of the functional constraints is not on a line of its own"
}
set model_constraints $views_dir/work/$design.func.$corner.model.sdc
set output [open $model_constraints w]
puts -nonewline $output $constraints
close $output
read_sdc $model_constraints
read_spef $views_dir/$design.$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/$design.$corner.lib
