# ---------------------------------------------------------------------------
# check_views.tcl    Sessions that read the hand-off views back
# ---------------------------------------------------------------------------
#
# Run by check_views.py, with STEP and the files of that step in the
# environment. Every result is printed on a line of its own that begins with
# check_views:, and check_views.py judges them.

set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc report {args} {
  puts "check_views: [join $args]"
}

proc read_corner_libraries {corner} {
  global platform_dir
  set library_dir $platform_dir/lib/NLDM
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    foreach flavour {LVT RVT SLVT} {
      read_liberty $library_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
    }
  }
}

# Worst slack from or to a port, in ps, or none for an untimed port
proc worst_slack {direction port delay} {
  set paths [find_timing_paths -$direction [get_ports $port] -path_delay $delay \
               -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.2f $worst]}]
}

# Arrival at an input port or required time at an output port, in ps
proc port_time {direction port delay} {
  set paths [find_timing_paths -$direction [get_ports $port] -path_delay $delay]
  if {[llength $paths] == 0} {
    return none
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  if {$direction eq "from"} {
    return [format %.2f [get_property [lindex $points 0] arrival]]
  }

  # The points carry no required time, so it is taken from the slack.
  set arrival [get_property [lindex $points end] arrival]
  set slack [get_property $path slack]
  return [format %.2f [expr {$delay eq "max" ? $arrival + $slack : $arrival - $slack}]]
}

proc report_ports {} {
  foreach port $::env(INPUTS) {
    report port $port in [worst_slack from $port max] [worst_slack from $port min]
  }
  foreach port $::env(OUTPUTS) {
    report port $port out [worst_slack to $port max] [worst_slack to $port min]
  }
}

set step $::env(STEP)
if {$step ne "lef"} {
  suppress_msg 1212
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

if {$step eq "lef"} {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $::env(LEF)
  set database [ord::get_db]
  set microns [expr {double([[$database getTech] getDbUnitsPerMicron])}]
  set master [$database findMaster $::env(TOP)]
  if {$master eq "NULL"} {
    report error no macro $::env(TOP)
    exit 1
  }
  report class [$master getType]
  report size [format "%.3f %.3f" [expr {[$master getWidth] / $microns}] [expr {[$master getHeight] / $microns}]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        report pin [$mterm getName] [$mterm getSigType] [[$box getTechLayer] getName] \
          [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $microns}] [expr {[$box yMin] / $microns}] \
             [expr {[$box xMax] / $microns}] [expr {[$box yMax] / $microns}]]
      }
    }
  }
  foreach box [$master getObstructions] {
    report obstruction [[$box getTechLayer] getName] \
      [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $microns}] [expr {[$box yMin] / $microns}] \
         [expr {[$box xMax] / $microns}] [expr {[$box yMax] / $microns}]]
  }
  report done
  exit 0
}

# ---------------------------------------------------------------------------
# Timing model in a wrapper
# ---------------------------------------------------------------------------

# The model is a cell, so a wrapper instantiates it. The kit's cells are read
# for the driving cell that the hand-off constraints name.
if {$step eq "model"} {
  read_corner_libraries $::env(CORNER)
  read_liberty $::env(LIBERTY)
  read_verilog $::env(WRAPPER)
  link_design $::env(WRAPPER_TOP)
  set cell [get_lib_cells -quiet -of_objects [get_cells -quiet block]]
  if {[llength $cell] != 1} {
    report error the wrapper holds no model cell
    exit 1
  }
  report model [get_full_name $cell]
  read_sdc $::env(SDC)
  report_ports
  report done
  exit 0
}

# ---------------------------------------------------------------------------
# Routed netlist with its parasitics
# ---------------------------------------------------------------------------

if {$step eq "netlist"} {
  read_corner_libraries $::env(CORNER)

  # The RAMs have a typical view only, which serves every corner.
  read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
  read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib

  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
  read_spef $::env(SPEF)
  report_parasitic_annotation
  read_sdc $::env(SDC)
  report_ports
  report done
  exit 0
}

# ---------------------------------------------------------------------------
# Port delays of an SDC on the netlist at SS
# ---------------------------------------------------------------------------

# The clocks are propagated as at sign-off, and clock_tree_built lets the
# project SDC's helper name its reference registers.
if {$step eq "sdc"} {
  read_corner_libraries $::env(CORNER)
  read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
  read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram7_256x32.lef
  read_lef $platform_dir/lef/fakeregfile_64x64.lef
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  # OpenSTA passes no edge through a clock gate whose test enable is held at
  # 1, so in shift mode scan_en is freed in both sessions, as for the models.
  if {$::env(MODE) eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  foreach port $::env(INPUTS) {
    report port $port in [port_time from $port max] [port_time from $port min]
  }
  foreach port $::env(OUTPUTS) {
    report port $port out [port_time to $port max] [port_time to $port min]
  }
  report done
  exit 0
}

report error unknown step $step
exit 1
