# ---------------------------------------------------------------------------
# hold_buffers.tcl    Hold buffers by the path class they repair
# ---------------------------------------------------------------------------
#
# Usage: openroad -exit -no_init scripts/hold_buffers.tcl, with DATABASE,
# PROJECT_ROOT and FLOW_HOME in the environment. SDC defaults to the stage's
# SDC beside the database, SPEF to a placement estimate, EARLIER names a
# database whose hold buffers are counted apart, and REPORT is a TSV file
# with one row for each hold buffer.

# The pattern is matched against the leaf of each instance name, because
# repair inside a unit names its buffers below the unit's path.
set pattern hold*
if {[info exists ::env(PATTERN)]} {
  set pattern $::env(PATTERN)
}
set database $::env(DATABASE)
set sdc [file rootname $database].sdc
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
}
foreach file [list $database $sdc] {
  if {![file exists $file]} {
    error "hold_buffers: $file not found"
  }
}

# ---------------------------------------------------------------------------
# Design at the flow's two corners
# ---------------------------------------------------------------------------

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    foreach flavour {LVT RVT SLVT} {
      read_liberty -corner $corner $library_dir/asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_$release
    }
  }
  read_liberty -corner $corner $library_dir/fakeram7_256x32.lib
  read_liberty -corner $corner $library_dir/fakeregfile_64x64.lib
}

read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "hold_buffers: [file tail $database], SDC [file tail $sdc], $parasitics"

# ---------------------------------------------------------------------------
# Hold buffers
# ---------------------------------------------------------------------------

proc leaf_name {name} {
  regsub {^.*/} $name {}
}

set earlier_names {}
if {[info exists ::env(EARLIER)] && $::env(EARLIER) ne ""} {
  set earlier_db [odb::dbDatabase_create]
  odb::read_db $earlier_db $::env(EARLIER)
  foreach inst [[[$earlier_db getChip] getBlock] getInsts] {
    if {[string match $pattern [leaf_name [$inst getName]]]} {
      dict set earlier_names [$inst getName] 1
    }
  }
  odb::dbDatabase_destroy $earlier_db
}

proc is_hold_buffer {inst} {
  global pattern
  expr {[string match $pattern [leaf_name [$inst getName]]] && [[$inst getMaster] getType] eq "CORE"}
}

set buffers {}
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} {
    lappend buffers $inst
  }
}
if {[llength $buffers] == 0} {
  puts "hold_buffers: no instance matches $pattern"
}

# The first pins past a string of hold buffers
proc first_loads {inst} {
  set loads {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      foreach bterm [$net getBTerms] {
        lappend loads [get_ports [$bterm getName]]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {[is_hold_buffer [$load getInst]]} {
          lappend queue [$load getInst]
        } else {
          lappend loads [iterm_pin $load]
        }
      }
    }
  }
  return $loads
}

# ---------------------------------------------------------------------------
# Endpoints and their worst hold paths
# ---------------------------------------------------------------------------

# Early or late clock arrival at a register clock pin, in ps, at one corner
proc clock_arrival {pin corner side} {
  set best ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] ne $corner} {
      continue
    }
    set arrival [expr {[$path arrival] * 1e12}]
    if {$best eq "" || ($side eq "min" && $arrival < $best) || ($side eq "max" && $arrival > $best)} {
      set best $arrival
    }
  }
  $paths finish
  return $best
}

# Worst hold path to a pin, or through it when the pin is no endpoint, as a
# dict: start, end, clocks, slack, corner, launch and capture arrivals, the
# library hold time and the clock nets at both registers
proc worst_hold {pin} {
  global worst_cache
  set name [get_full_name $pin]
  if {[info exists worst_cache($name)]} {
    return $worst_cache($name)
  }
  set ends [find_timing_paths -to $pin -path_delay min -group_path_count 1]
  if {[llength $ends] == 0} {
    set ends [find_timing_paths -through $pin -path_delay min -group_path_count 1]
  }
  set result {}
  if {[llength $ends] > 0} {
    set end [lindex $ends 0]
    set corner [lindex [[$end path] tag] 1]
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    dict set result start [get_full_name $start_pin]
    dict set result end [get_full_name $end_pin]
    dict set result start_pin $start_pin
    dict set result end_pin $end_pin
    dict set result start_port [expr {[get_ports -quiet [get_full_name $start_pin]] ne ""}]
    dict set result end_port [expr {[get_ports -quiet [get_full_name $end_pin]] ne ""}]
    dict set result start_clock [clock_name [get_property $end startpoint_clock]]
    dict set result end_clock [clock_name [get_property $end endpoint_clock]]
    dict set result slack [expr {[$end slack] * 1e12}]
    dict set result corner $corner
    dict set result hold [expr {[$end margin] * 1e12}]
    dict set result capture ""
    dict set result late_capture [expr {[$end target_clk_delay] * 1e12}]
    dict set result launch ""
    dict set result start_net ""
    dict set result end_net ""
    if {![dict get $result start_port]} {
      set start_inst [[sta::sta_to_db_pin $start_pin] getInst]
      set clock_iterm [register_clock $start_inst]
      if {$clock_iterm ne "NULL"} {
        dict set result launch [clock_arrival [iterm_pin $clock_iterm] $corner min]
        dict set result start_net [[$clock_iterm getNet] getName]
      }
    }
    if {![dict get $result end_port]} {
      set clock_iterm [register_clock [[sta::sta_to_db_pin $end_pin] getInst]]
      if {$clock_iterm ne "NULL"} {
        dict set result capture [clock_arrival [iterm_pin $clock_iterm] $corner min]
        dict set result end_net [[$clock_iterm getNet] getName]
      }
    }
  }
  set worst_cache($name) $result
  return $result
}

proc iterm_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Clock pin of a register or macro, or NULL
proc register_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [get_property [iterm_pin $iterm] is_register_clock]} {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  get_property $clock full_name
}

# The register behind a net, through buffers only, or NULL
proc driving_register {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    if {[register_clock $driver] ne "NULL"} {
      return $driver
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return "NULL"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

proc register_clocks {inst} {
  lmap clock [get_property [iterm_pin [register_clock $inst]] clocks] {clock_name $clock}
}

# A first synchronizer stage: its data comes straight from a register of
# another clock
proc is_first_stage {inst} {
  set data [$inst findITerm D]
  if {[register_clock $inst] eq "NULL" || $data eq "NULL" || [$data getNet] eq "NULL"} {
    return 0
  }
  set source [driving_register [$data getNet]]
  if {$source eq "NULL"} {
    return 0
  }
  set own [register_clocks $inst]
  foreach clock [register_clocks $source] {
    if {$clock ni $own} {
      return 1
    }
  }
  return 0
}

# A synchronizer stage: a first stage, or a register loaded straight from one
proc is_synchronizer {inst} {
  global sync_cache
  set name [$inst getName]
  if {![info exists sync_cache($name)]} {
    set sync_cache($name) [is_first_stage $inst]
    set data [$inst findITerm D]
    if {!$sync_cache($name) && $data ne "NULL" && [$data getNet] ne "NULL"} {
      set source [driving_register [$data getNet]]
      if {$source ne "NULL"} {
        set sync_cache($name) [is_first_stage $source]
      }
    }
  }
  return $sync_cache($name)
}

# Class of a load pin and the worst hold path behind it
proc classify {pin} {
  set path [worst_hold $pin]
  if {$path eq ""} {
    return [list unknown $path]
  }
  if {[dict get $path start_port] || [dict get $path end_port]} {
    return [list ports $path]
  }
  set start_inst [[sta::sta_to_db_pin [dict get $path start_pin]] getInst]
  set end_inst [[sta::sta_to_db_pin [dict get $path end_pin]] getInst]
  set end_mterm [[[sta::sta_to_db_pin [dict get $path end_pin]] getMTerm] getName]
  if {$end_mterm eq "SI"} {
    return [list "scan shift" $path]
  }
  if {[dict get $path start_clock] ne [dict get $path end_clock]
      || [is_synchronizer $start_inst] || [is_synchronizer $end_inst]} {
    return [list crossings $path]
  }
  set end_master [$end_inst getMaster]
  if {[$end_master isBlock]} {
    return [list "functional RAM" $path]
  }
  if {[string match ICG* [$end_master getName]]} {
    return [list "functional clock gate" $path]
  }
  return [list "functional register" $path]
}

# ---------------------------------------------------------------------------
# Buffers by class
# ---------------------------------------------------------------------------

set classes {"scan shift" "functional register" "functional RAM" "functional clock gate" crossings ports unknown}
set split [expr {[dict size $earlier_names] > 0}]
foreach class $classes {
  dict set before $class 0
  dict set after $class 0
  dict set fast $class 0
}

set rows {}
set buffered {}
set end_paths {}
foreach inst $buffers {
  set best ""
  foreach load [first_loads $inst] {
    lassign [classify $load] class path
    if {$best eq "" || [lindex $best 1] eq ""
        || ($path ne "" && [dict get $path slack] < [dict get [lindex $best 1] slack])} {
      set best [list $class $path]
    }
  }
  if {$best eq ""} {
    set best [list unknown {}]
  }
  lassign $best class path
  if {[dict exists $earlier_names [$inst getName]]} {
    dict incr before $class
    set stage earlier
  } else {
    dict incr after $class
    set stage later
  }
  set start ""
  set end ""
  if {$path ne ""} {
    if {[dict get $path corner] eq "fast"} {
      dict incr fast $class
    }
    set start [dict get $path start]
    set end [dict get $path end]
    dict set buffered $class $end [expr {[dict exists $buffered $class $end] ? [dict get $buffered $class $end] + 1 : 1}]
    dict set end_paths $end $path
  }
  lappend rows [list [$inst getName] [[$inst getMaster] getName] $stage $class $start $end]
}

puts ""
puts "Hold buffers by class, [llength $buffers] in all"
if {$split} {
  puts [format "  %-22s %9s %9s %10s %8s %8s" class earlier later endpoints "per end" "at FF"]
} else {
  puts [format "  %-22s %9s %10s %8s %8s" class buffers endpoints "per end" "at FF"]
}
foreach class $classes {
  set total [expr {[dict get $before $class] + [dict get $after $class]}]
  set unique [expr {[dict exists $buffered $class] ? [dict size [dict get $buffered $class]] : 0}]
  set per [expr {$unique > 0 ? double($total) / $unique : 0.0}]
  if {$split} {
    puts [format "  %-22s %9d %9d %10d %8.2f %8d" $class [dict get $before $class] [dict get $after $class] \
      $unique $per [dict get $fast $class]]
  } else {
    puts [format "  %-22s %9d %10d %8.2f %8d" $class $total $unique $per [dict get $fast $class]]
  }
}

if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  set file [open $::env(REPORT) w]
  puts $file [join {buffer master stage class startpoint endpoint} "\t"]
  foreach row $rows {
    puts $file [join $row "\t"]
  }
  close $file
}

# ---------------------------------------------------------------------------
# Causes
# ---------------------------------------------------------------------------

proc bin_of {skew} {
  foreach {limit label} {-20 "below -20" -10 "-20 to -10" -5 "-10 to -5" 0 "-5 to 0" 5 "0 to 5" 10 "5 to 10" 20 "10 to 20"} {
    if {$skew < $limit} {
      return $label
    }
  }
  return "20 and more"
}

# Hops by the skew between their registers' clock pins (both early, at the
# corner of the worst path), on one leaf net of the tree or on two
proc skew_table {title paths counts} {
  set labels {"below -20" "-20 to -10" "-10 to -5" "-5 to 0" "0 to 5" "5 to 10" "10 to 20" "20 and more"}
  foreach label $labels {
    foreach leaf {same other} {
      dict set table $label $leaf {0 0 0}
    }
  }
  foreach {end path} $paths {
    if {[dict get $path launch] eq "" || [dict get $path capture] eq ""} {
      continue
    }
    set buffers [expr {[dict exists $counts $end] ? [dict get $counts $end] : 0}]
    set label [bin_of [expr {[dict get $path capture] - [dict get $path launch]}]]
    set leaf [expr {[dict get $path start_net] eq [dict get $path end_net] ? "same" : "other"}]
    lassign [dict get $table $label $leaf] hops repaired total
    dict set table $label $leaf [list [incr hops] [expr {$repaired + ($buffers > 0)}] [expr {$total + $buffers}]]
  }
  puts ""
  puts $title
  puts [format "  %-12s %27s   %27s" "" "same leaf net" "other leaf nets"]
  puts [format "  %-12s %8s %9s %8s   %8s %9s %8s" "skew (ps)" hops repaired buffers hops repaired buffers]
  foreach label $labels {
    lassign [dict get $table $label same] hops repaired total
    lassign [dict get $table $label other] other_hops other_repaired other_total
    puts [format "  %-12s %8d %9d %8d   %8d %9d %8d" $label $hops $repaired $total $other_hops $other_repaired $other_total]
  }
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Every scan hop, with or without buffers
set hops {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  set pin [iterm_pin $si]
  set path [worst_hold $pin]
  if {$path ne "" && [dict get $path end] eq [get_full_name $pin]} {
    dict set hops [get_full_name $pin] $path
  }
}
set scan_counts [expr {[dict exists $buffered "scan shift"] ? [dict get $buffered "scan shift"] : {}}]
skew_table "Scan hops by clock skew, capture minus launch" $hops $scan_counts

set paths {}
foreach class {"functional register" crossings} {
  if {[dict exists $buffered $class]} {
    foreach end [dict keys [dict get $buffered $class]] {
      dict set paths $end [dict get $end_paths $end]
    }
  }
}
skew_table "Repaired functional and crossing endpoints by clock skew" $paths \
  [dict merge [expr {[dict exists $buffered "functional register"] ? [dict get $buffered "functional register"] : {}}] \
              [expr {[dict exists $buffered crossings] ? [dict get $buffered crossings] : {}}]]

# Pins of RAMs, clock gates and ports, by bus
foreach class {"functional RAM" "functional clock gate" ports} {
  if {![dict exists $buffered $class]} {
    continue
  }
  set groups {}
  dict for {end buffers} [dict get $buffered $class] {
    set path [dict get $end_paths $end]
    if {[dict get $path start_port]} {
      set key [regsub {\[\d+\]$} [dict get $path start] {}]
    } else {
      set key [regsub {\[\d+\]$} [regsub {^.*/} $end {}] {}]
    }
    dict lappend groups $key [list $buffers [dict get $path hold] \
      [expr {[dict get $path launch] eq "" || [dict get $path capture] eq "" ? "" : [dict get $path capture] - [dict get $path launch]}] \
      [dict get $path late_capture] [dict get $path corner]]
  }
  puts ""
  puts "$class endpoints by pin or port"
  puts [format "  %-22s %8s %9s %9s %9s %9s" pin ends buffers "hold ps" "skew ps" "clock ps"]
  dict for {key entries} $groups {
    set buffers [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]]
    set skews [lsearch -all -inline -not -exact [lmap entry $entries {lindex $entry 2}] ""]
    puts [format "  %-22s %8d %9d %9.1f %9s %9.1f" $key [llength $entries] $buffers \
      [mean [lmap entry $entries {lindex $entry 1}]] \
      [expr {[llength $skews] ? [format %.1f [mean $skews]] : "-"}] \
      [mean [lmap entry $entries {lindex $entry 3}]]]
  }
}
