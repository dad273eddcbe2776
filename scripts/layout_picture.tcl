# ---------------------------------------------------------------------------
# layout_picture.tcl    Picture of the routed block by unit
# ---------------------------------------------------------------------------

read_db $::env(DATABASE)

# One colour for each unit
set colours {
  {u_predistorter/}                                                     0
  {u_crest_factor_reducer/g_generator}                                  1
  {u_crest_factor_reducer/u_(peak_detector|peak_selector|pulse_dispatch)} 2
  {u_crest_factor_reducer/u_coefficient_unit}                           3
  {u_crest_factor_reducer/u_(pulse_canceller|delay_line)}               4
  {u_(reg_file|cfg_bridge|input_stage|output_stage)/}                   5
}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  foreach {pattern group} $colours {
    if {[regexp "^$pattern" $name]} {
      gui::highlight_inst $name $group
      break
    }
  }
}

# Cells, RAMs and the upper grid, without signal wires
set die [[ord::get_db_block] getDieArea]
set view [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $view -resolution 0.2 $::env(PICTURE)
