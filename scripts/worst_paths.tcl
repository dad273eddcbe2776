# ---------------------------------------------------------------------------
# worst_paths.tcl    Worst path of each of the worst endpoint groups
# ---------------------------------------------------------------------------
#
# Usage: openroad -exit -no_init scripts/worst_paths.tcl, with DATABASE,
# SPEF, CORNER (SS, TT or FF), CHECK (setup or hold), PROJECT_ROOT and
# FLOW_HOME in the environment. GROUPS (default 5) sets the number of
# groups and REPORT the file for the full path reports. An endpoint group
# is a register bus or a macro, the endpoint's name with its bit indices
# taken out. The SPEF should be the sign-off run's extraction at CORNER.

foreach name {DATABASE SPEF CORNER CHECK} {
  if {![info exists ::env($name)] || ($name in {DATABASE SPEF} && ![file exists $::env($name)])} {
    puts "WORST PATHS FAIL ($name not given or not found)"
    exit 1
  }
}
set corner $::env(CORNER)
set check $::env(CHECK)
if {$corner ni {SS TT FF} || $check ni {setup hold}} {
  puts "WORST PATHS FAIL (CORNER $corner or CHECK $check unknown)"
  exit 1
}
set side [dict get {setup max hold min} $check]
set count [expr {[info exists ::env(GROUPS)] ? $::env(GROUPS) : 5}]

# Liberty of the corner as the platform reads it
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
  foreach flavour {LVT RVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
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
# Endpoint groups
# ---------------------------------------------------------------------------

proc group_name {pin} {
  set name [get_full_name $pin]
  set instance [file dirname $name]
  if {$instance eq "."} {
    set instance $name
  }
  regsub -all {\\?\[\d+\\?\]} $instance {[*]} instance
  regsub {\$_\w+$} $instance {} instance
  return $instance
}

set groups {}
set paths [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1 \
  -sort_by_slack]
if {[llength $paths] == 0} {
  puts "WORST PATHS FAIL (no $check path found)"
  exit 1
}
foreach path $paths {
  set end_pin [get_property $path endpoint]
  set key [group_name $end_pin]
  if {[dict exists $groups $key]} {
    dict incr groups $key
    continue
  }
  if {[dict size $groups] >= $count} {
    continue
  }
  dict set groups $key 1
  lappend worst [list $key [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name $end_pin]]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "/tmp/worst_paths_${check}_$corner.rpt"}]
file delete $report
foreach entry $worst {
  lassign $entry key slack start end
  puts [format "worst_paths: %s %s %7.1f ps  %s  (%d of the %d worst endpoints)" $check $corner \
    $slack $key [dict get $groups $key] [llength $paths]]
  puts "worst_paths:     from $start"
  puts "worst_paths:     to   $end"
  set end_object [get_pins -quiet $end]
  if {$end_object eq ""} {
    set end_object [get_ports $end]
  }
  report_checks -to $end_object -path_delay $side -format full_clock_expanded -fields {slew cap} \
    -digits 1 >> $report
}
puts "worst_paths: full paths in $report"
puts "WORST PATHS PASS"
