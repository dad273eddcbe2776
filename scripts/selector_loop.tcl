# ---------------------------------------------------------------------------
# selector_loop.tcl    Worst path of the peak selector loop at SS
# ---------------------------------------------------------------------------
#
# Usage: openroad -exit -no_init scripts/selector_loop.tcl, with DATABASE,
# SPEF, PROJECT_ROOT and FLOW_HOME in the environment. The SPEF should be
# the sign-off run's slow-corner extraction.

foreach name {DATABASE SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "SELECTOR LOOP FAIL ($name not given or not found)"
    exit 1
  }
}

# Slow-corner Liberty as the platform reads it
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
  foreach flavour {LVT RVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_$release
  }
}
read_liberty $library_dir/fakeram7_256x32.lib
read_liberty $library_dir/fakeregfile_64x64.lib

read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/glarus_cfr_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# ---------------------------------------------------------------------------
# Loop registers
# ---------------------------------------------------------------------------

# The loop starts at the held magnitude and ends at any held register,
# through the 24-bit compare and the load select.
set starts [get_cells -quiet -hierarchical *u_peak_selector*held_magnitude*]
set ends   [get_cells -quiet -hierarchical *u_peak_selector*held_*]
if {[llength $starts] < 24 || [llength $ends] < 62} {
  puts "SELECTOR LOOP FAIL (found [llength $starts] start and [llength $ends] end registers, expected 24 and 62)"
  exit 1
}
set paths [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1]
if {[llength $paths] != 1} {
  puts "SELECTOR LOOP FAIL (no timed path from the held magnitude to the held registers)"
  exit 1
}
set path [lindex $paths 0]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

# The path's own figures are read before report_checks, which rebuilds the
# paths and leaves the object stale.
set slack [get_property $path slack]
set startpoint [get_full_name [get_property $path startpoint]]
set endpoint [get_full_name [get_property $path endpoint]]

set report_file [file join [expr {[info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "/tmp"}] selector_loop.rpt]
report_checks -from $starts -to $ends -path_delay max -format full_clock_expanded \
  -fields {slew cap input_pins} -digits 1 > $report_file
set file [open $report_file]
set report [read $file]
close $file

# Each cell of the path with its threshold flavour
set cells 0
foreach line [split $report "\n"] {
  set flavour ""
  if {[regexp {\((\w+_ASAP7_75t_(L|R|SL))\)} $line -> master tag]} {
    set flavour [dict get {L LVT R RVT SL SLVT} $tag]
    incr cells
  }
  puts [format "selector_loop: %-88s %s" $line $flavour]
}
if {$cells == 0 || ![regexp {([-\d.]+)\s+data arrival time} $report -> arrival]
    || ![regexp {([-\d.]+)\s+data required time} $report -> required]} {
  puts "SELECTOR LOOP FAIL (no cell, arrival or required time read from the path report)"
  exit 1
}

puts "selector_loop: startpoint $startpoint"
puts "selector_loop: endpoint   $endpoint"
puts [format "selector_loop: arrival %.1f ps, required %.1f ps, slack %.1f ps" $arrival $required $slack]
if {$slack < 0} {
  puts "SELECTOR LOOP FAIL (slack [format %.1f $slack] ps)"
  exit 1
}
puts "SELECTOR LOOP PASS"
