# ---------------------------------------------------------------------------
# report_placed.tcl    Functional timing of the placed block at SS
# ---------------------------------------------------------------------------

set report_dir $::env(REPORT_DIR)
set database $::env(RESULTS_DIR)/3_place.odb

# ---------------------------------------------------------------------------
# Design at the slow corner
# ---------------------------------------------------------------------------

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $database
read_sdc $::env(PROJECT_ROOT)/constraints/glarus_cfr_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Units by instance name
# ---------------------------------------------------------------------------

# Longest match first: the crest factor reducer is split into its own units.
set unit_patterns {
  {u_crest_factor_reducer[./]g_generator\\?\[(\d+)\\?\]}  generator
  {u_crest_factor_reducer[./]u_pulse_canceller}           canceller
  {u_crest_factor_reducer[./]u_peak_selector}             selector
  {u_crest_factor_reducer[./]u_pulse_dispatch}            dispatch
  {u_crest_factor_reducer[./]u_peak_detector}             detector
  {u_crest_factor_reducer[./]u_coefficient_unit}          coefficient
  {u_crest_factor_reducer[./]u_delay_line}                delay_line
  {u_crest_factor_reducer}                                cfr
  {u_predistorter}                                        predistorter
  {u_input_stage}                                         input_stage
  {u_output_stage}                                        output_stage
  {u_reg_file}                                            reg_file
  {u_cfg_bridge}                                          cfg_bridge
  {u_scale_ram}                                           scale_ram
  {u_delay_ram}                                           delay_ram
  {g_gain\\?\[(\d+)\\?\]}                                  gain_ram
  {g_pulse\\?\[(\d+)\\?\]}                                 pulse_ram
  {u_(core|cfg)_reset_sync}                               reset_sync
}

proc unit_of {pin} {
  global unit_patterns
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return "port"
  }
  foreach {pattern unit} $unit_patterns {
    if {[regexp "^$pattern" $name -> index]} {
      return [expr {$index ne "" ? "$unit\[$index\]" : $unit}]
    }
  }
  return "top"
}

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

set report [open $report_dir/placed_timing.txt w]
puts $report "Placed functional timing, slow corner (SS 0.63 V 100 C), 5% OCV, 27 ps setup uncertainty"
puts $report "Constraints: constraints/glarus_cfr_func.sdc, ideal clocks, placement parasitics"
puts $report ""
puts $report [format "%-28s %10.1f ps" "WNS (setup)" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "%-28s %10.1f ps" "TNS (setup)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "%-28s %10d" "Failing endpoints" [sta::endpoint_violation_count max]]

# Vt mix of the standard cells
set flavours {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
foreach {flavour label} {L LVT R RVT SL SLVT} {
  puts $report [format "%-28s %10d %6.1f%%" "$label cells" [dict get $flavours $flavour] \
    [expr {100.0 * [dict get $flavours $flavour] / $cells}]]
}

# ---------------------------------------------------------------------------
# Worst paths by unit
# ---------------------------------------------------------------------------

set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1] {
  lappend paths [list [get_property $path slack] $path]
}
set groups {}
set lines {}
foreach entry [lrange [lsort -real -index 0 $paths] 0 19] {
  lassign $entry slack path
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set key "[unit_of $start] -> [unit_of $end]"
  dict lappend groups $key $slack
  lappend lines [format "%8.1f  %-34s %s\n%10s%-34s %s" $slack $key [get_full_name $start] "" "" [get_full_name $end]]
}

puts $report ""
puts $report "The 20 worst endpoints, grouped by start and end unit:"
puts $report [format "%-40s %6s %10s" "Start -> end" "Paths" "Worst ps"]
dict for {key slacks} $groups {
  puts $report [format "%-40s %6d %10.1f" $key [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
puts $report ""
puts $report "Paths (slack ps, units, start and end):"
puts $report [join $lines "\n"]

# ---------------------------------------------------------------------------
# Selector loop
# ---------------------------------------------------------------------------

set selector [get_cells -quiet {u_crest_factor_reducer?u_peak_selector?*}]
puts $report ""
if {[llength $selector]} {
  puts $report "Worst path inside the peak selector (hold-and-compare loop):"
  close $report
  report_checks -path_delay max -from $selector -to $selector -fields {fanout cap slew} \
    -digits 1 >> $report_dir/placed_timing.txt
} else {
  puts $report "No peak selector cells found."
  close $report
}

puts $report_dir/placed_timing.txt

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

gui::clear_highlights -1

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
set die [[ord::get_db_block] getDieArea]
set view [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $view -resolution 0.1 $report_dir/placed.png
