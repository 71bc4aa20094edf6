source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)

# the view can only be set up once the window exists
proc draw {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  set group 0
  foreach unit {u_stabilizer_array u_map_lookup u_rx_fifo u_round_window u_event_packer u_reg_block} {
    select -type Inst -name "*${unit}.*" -highlight $group
    incr group
  }
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
}
gui::show draw false
