# ---------------------------------------------------------------------------
# final_swaps.tcl    Vt swaps on the routed block's late paths
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Extracted parasitics at each corner
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/6_swaps.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ---------------------------------------------------------------------------
# Swaps
# ---------------------------------------------------------------------------

# An LVT cell and its SLVT twin share their layout apart from the implant, so
# a swap needs no new placement or routing. Late paths are swapped to 10 ps
# of setup slack, which covers the difference to sign-off's extraction.
set margin 10
set db [ord::get_db]
set swapped {}

for {set pass 0} {$pass < 20} {incr pass} {
  set count 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $margin] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin]} {
        continue
      }
      $inst swapMaster [$db findMaster $twin]
      lappend swapped [list [$inst getName] $twin]
      incr count
    }
  }
  puts "final_swaps: pass $pass swapped $count cells"
  if {$count == 0} {
    break
  }
}

# ---------------------------------------------------------------------------
# Slew
# ---------------------------------------------------------------------------

# Global route's estimate can keep a long net within the slew limit while the
# routed extraction, which is also sign-off's, puts its far sinks over it.
# The driver of every such net is swapped to SLVT, which leaves the footprint
# and the routing as they are.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slew_drivers {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    puts "final_swaps: slew violation on $pin_name, a pin that was not found"
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {[lsearch -exact $slew_drivers [$inst getName]] < 0} {
      lappend slew_drivers [$inst getName]
    }
  }
}

set count 0
foreach name $slew_drivers {
  set inst [[ord::get_db_block] findInst $name]
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin]} {
    continue
  }
  $inst swapMaster [$db findMaster $twin]
  lappend swapped [list $name $twin]
  incr count
}
puts "final_swaps: [llength $slew_drivers] drivers of nets over the slew limit, $count swapped to SLVT"
report_check_types -max_slew -violators -digits 1

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[sta::worst_slack_cmd min] < 0} {
  error "final_swaps: the swaps broke hold"
}

set commands [open $::env(OBJECTS_DIR)/6_swaps.tcl w]
puts $commands "set block \[ord::get_db_block\]"
foreach entry $swapped {
  lassign $entry name twin
  puts $commands "\[\$block findInst {$name}\] swapMaster \[\[ord::get_db\] findMaster $twin\]"
}
close $commands
puts "final_swaps: [llength $swapped] cells swapped to SLVT"
