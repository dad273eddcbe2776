# ---------------------------------------------------------------------------
# power_window.tcl    Power at TT over time windows of a VCD
# ---------------------------------------------------------------------------
#
# Usage: openroad -exit -no_init scripts/power_window.tcl, with DATABASE,
# SPEF, VCD, SCOPE (the design's instance path in the VCD), WORK_DIR,
# PROJECT_ROOT, FLOW_HOME and WINDOWS ("name from_ns to_ns ...") in the
# environment.

foreach name {DATABASE SPEF VCD SCOPE WORK_DIR PROJECT_ROOT FLOW_HOME WINDOWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power_window: $name is not set"
  }
}
foreach file [list $::env(DATABASE) $::env(SPEF) $::env(VCD)] {
  if {![file exists $file]} {
    error "power_window: $file not found"
  }
}
if {[llength $::env(WINDOWS)] % 3 != 0} {
  error "power_window: WINDOWS holds name, start and end for each window"
}
file mkdir $::env(WORK_DIR)

# ---------------------------------------------------------------------------
# Design at TT
# ---------------------------------------------------------------------------

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
  foreach flavour {LVT RVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_$release
  }
}
read_liberty $library_dir/fakeram7_256x32.lib
read_liberty $library_dir/fakeregfile_64x64.lib

read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/glarus_cfr_func.sdc

# The locked limits add a fixed power for each RAM, beside its Liberty view.
set macro_mw {}
set section ""
set limits [open $::env(PROJECT_ROOT)/signoff/glarus_cfr.limits.toml]
foreach line [split [read $limits] "\n"] {
  if {[regexp {^\s*\[(.*)\]} $line -> section]} {
    continue
  }
  if {$section eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.]+)} $line -> master value]} {
    dict set macro_mw $master $value
  }
}
close $limits
set added_mw 0.0
set rams 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set added_mw [expr {$added_mw + [dict get $macro_mw $master]}]
    incr rams
  }
}

# ---------------------------------------------------------------------------
# Windows
# ---------------------------------------------------------------------------

# read_vcd counts activity over the whole file, so each window is cut out
# first: the values held at its start, then its changes, with times counted
# from its start.
set cut_program {
  header {
    print
    if ($0 ~ /\$timescale/) {
      timescale = 1
    }
    if (timescale) {
      text = text " " $0
      if (match(text, /\$timescale[ \t]*[0-9]+[ \t]*[munpf]?s/)) {
        spec = substr(text, RSTART, RLENGTH)
        sub(/\$timescale[ \t]*/, "", spec)
        number = spec + 0
        unit = spec
        sub(/^[0-9]+[ \t]*/, "", unit)
        seconds = (unit == "s") ? 1 : (unit == "ms") ? 1e-3 : (unit == "us") ? 1e-6 : (unit == "ns") ? 1e-9 : (unit == "ps") ? 1e-12 : 1e-15
        scale = 1e-9 / (number * seconds)
        timescale = 0
      }
    }
    if ($0 ~ /\$enddefinitions/) {
      header = 0
      start = from_ns * scale
      stop = to_ns * scale
    }
    next
  }
  /^#/ {
    time = substr($0, 2) + 0
    if (time > stop) {
      exit
    }
    if (!inside && time >= start) {
      print "#0"
      print "$dumpvars"
      for (id in value) {
        print value[id]
      }
      print "$end"
      inside = 1
    }
    if (inside && time > start) {
      printf "#%.0f\n", time - start
    }
    next
  }
  /^\$/ || /^[ \t]*$/ {
    next
  }
  inside {
    print
    next
  }
  {
    first = substr($0, 1, 1)
    if (first ~ /[bBrR]/) {
      value[$2] = $0
    } else {
      value[substr($0, 2)] = $0
    }
  }
  END {
    if (!inside || time < stop) {
      exit 2
    }
    printf "#%.0f\n", stop - start
  }
}

set groups {sequential combinational clock macro pad}
set results {}
foreach {window from_ns to_ns} $::env(WINDOWS) {
  set cut $::env(WORK_DIR)/$window.vcd
  if {[catch {exec awk -v header=1 -v scale=1000 -v from_ns=$from_ns -v to_ns=$to_ns $cut_program $::env(VCD) > $cut}]} {
    error "power_window: $::env(VCD) does not cover $window, $from_ns to $to_ns ns"
  }

  read_vcd -scope $::env(SCOPE) $cut
  puts "power_window: $window, $from_ns to $to_ns ns"
  report_activity_annotation

  # design_power: total, then each group, as internal, switching, leakage and total in W
  set power [sta::design_power [sta::cmd_scene]]
  set row [list $window $from_ns $to_ns [expr {[lindex $power 3] * 1e3}] \
    [expr {[lindex $power 0] * 1e3}] [expr {[lindex $power 1] * 1e3}] [expr {[lindex $power 2] * 1e3}]]
  for {set group 0} {$group < [llength $groups]} {incr group} {
    lappend row [expr {[lindex $power [expr {4 * ($group + 1) + 3}]] * 1e3}]
  }
  lappend results $row
  report_power -digits 3
  file delete $cut
}

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

puts ""
puts "Power at TT in mW, by window ([file tail $::env(DATABASE)], [file tail $::env(SPEF)], [file tail $::env(VCD)])"
puts [format "  %-10s %9s %9s %8s %8s %8s %8s %8s %8s %8s %8s %9s" \
  window from_ns to_ns total internal switch leakage register logic clock RAM "with RAMs"]
foreach row $results {
  lassign $row window from_ns to_ns total internal switching leakage sequential combinational clock macro pad
  puts [format "  %-10s %9.1f %9.1f %8.2f %8.2f %8.2f %8.3f %8.2f %8.2f %8.2f %8.2f %9.2f" \
    $window $from_ns $to_ns $total $internal $switching $leakage $sequential $combinational $clock $macro \
    [expr {$total + $added_mw}]]
}
puts [format "  The last column adds the limits' %.1f mW for the %d RAMs to the Liberty total." $added_mw $rams]
