# ---------------------------------------------------------------------------
# write_views.tcl    Hand-off views of the routed block
# ---------------------------------------------------------------------------
#
# Usage: openroad -exit -no_init -threads 4 scripts/write_views.tcl, with
# DATABASE, GDS, VIEWS_DIR, WORK_DIR, PROJECT_ROOT and FLOW_HOME in the
# environment. Without CORNER it writes the GDS, LEF and netlist, and with
# CORNER set to SS, TT or FF the SPEF and Liberty of that corner. MODE shift
# writes the shift-mode Liberty from the corner's SPEF. VIEW sdc writes the
# SDC of MODE with its port budgets resolved on the SS SPEF.

set views $::env(VIEWS_DIR)
set work $::env(WORK_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : ""}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set mode_sdc [dict create \
  func  $::env(PROJECT_ROOT)/constraints/glarus_cfr_func.sdc \
  shift $::env(PROJECT_ROOT)/constraints/glarus_cfr_shift.sdc]
file mkdir $views $work

proc begin_view {path} {
  file delete -force $path
  return [clock milliseconds]
}

proc end_view {path start} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "write_views: [file tail $path] was not written"
  }
  puts [format "write_views: %-22s %11d bytes %7.1f s" [file tail $path] [file size $path] \
    [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# ---------------------------------------------------------------------------
# Layout, netlist and constraints
# ---------------------------------------------------------------------------

if {$corner eq ""} {
  read_db $::env(DATABASE)
  set block [ord::get_db_block]

  # GDS
  set gds $views/glarus_cfr.gds
  set start [begin_view $gds]
  file copy $::env(GDS) $gds
  end_view $gds $start

  # Abstract
  # Each layer that holds any shape is obstructed over the whole block, so the
  # top routes across it only on layers that the block leaves empty.
  set lef $views/glarus_cfr.lef
  set start [begin_view $lef]
  write_abstract_lef -bloat_occupied_layers $lef

  # The supply pins are M7 straps, and the SoC's M8 straps drop vias onto
  # them. The M7 obstruction is therefore cut around every M7 pin shape, so
  # that no pin lies under it. The pins run the core's height, and the cut
  # leaves strips between them and bands above and below them.
  set microns [$block getDbUnitsPerMicron]
  set cuts {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M7"} {
          lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set file [open $lef]
  set text [read $file]
  close $file
  set obstruction {(\n    LAYER M7 ;\n)\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;\n}
  if {[regexp -all $obstruction $text] != 1} {
    error "write_views: the abstract has no single M7 obstruction to cut"
  }
  regexp $obstruction $text match layer left bottom right top
  set low [expr {[tcl::mathfunc::min {*}[lmap cut $cuts {lindex $cut 1}]] / double($microns)}]
  set high [expr {[tcl::mathfunc::max {*}[lmap cut $cuts {lindex $cut 3}]] / double($microns)}]
  set rects [list [list $left $bottom $right $low] [list $left $high $right $top]]
  set x $left
  foreach cut [lsort -real -index 0 $cuts] {
    set cut_left [expr {[lindex $cut 0] / double($microns)}]
    if {$cut_left > $x} {
      lappend rects [list $x $low $cut_left $high]
    }
    set x [expr {max($x, [lindex $cut 2] / double($microns))}]
  }
  if {$right > $x} {
    lappend rects [list $x $low $right $high]
  }
  set replacement $layer
  foreach rect $rects {
    append replacement [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}$rect]
  }
  set text [string map [list $match $replacement] $text]
  set file [open $lef w]
  puts $file "# Written by write_views.tcl from the routed block, with the M7 obstruction"
  puts $file "# cut around the supply pins."
  puts -nonewline $file $text
  close $file
  puts "write_views: M7 obstruction cut around [llength $cuts] pin shapes into [llength $rects] rectangles"
  end_view $lef $start

  # Pins of the abstract
  set file [open $lef]
  set text [read $file]
  close $file
  set pins {}
  foreach {match name use layer} [regexp -all -inline \
                                    {PIN (\S+)\s+DIRECTION \S+ ;\s+USE (\S+) ;\s+PORT\s+LAYER (\S+) ;} $text] {
    dict set pins $name [list $use $layer]
  }
  set supplies {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [[$bterm getNet] getSigType]
    if {![dict exists $pins $name]} {
      error "write_views: terminal $name has no pin shape in the abstract"
    }
    lassign [dict get $pins $name] use layer
    if {$type ni {POWER GROUND}} {
      continue
    }
    if {$use ne $type} {
      error "write_views: supply pin $name has USE $use in the abstract"
    }
    dict lappend supplies $type "$name on $layer"
  }
  if {![dict exists $supplies POWER] || ![dict exists $supplies GROUND]} {
    error "write_views: the block has no power or no ground terminal"
  }
  puts "write_views: [dict size $pins] pins, supplies [join [concat {*}[dict values $supplies]] {, }]"

  # Netlist
  # Taps, fillers and decaps have no signal pins and no Liberty function, so
  # they are left out. The GDS holds them.
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins == 0} {
        lappend physical [$master getName]
      }
    }
  }
  set netlist $views/glarus_cfr.v
  set start [begin_view $netlist]
  write_verilog -remove_cells $physical $netlist
  end_view $netlist $start

  exit
}

# ---------------------------------------------------------------------------
# Parasitics and timing model at one corner
# ---------------------------------------------------------------------------

# Each corner has a session of its own, because with several loaded the fast
# model gets the slow corner's clock arrivals.
if {$corner ni {SS TT FF}} {
  error "write_views: CORNER is $corner, not SS, TT or FF"
}
if {![dict exists $mode_sdc $mode]} {
  error "write_views: MODE is $mode, not func or shift"
}

suppress_message STA 1212
set library_dir $platform_dir/lib/NLDM
foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
  foreach flavour {LVT RVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
  }
}

# The RAMs have a typical view only, which serves every corner.
read_liberty $library_dir/fakeram7_256x32.lib
read_liberty $library_dir/fakeregfile_64x64.lib

read_db $::env(DATABASE)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Constraints with resolved port budgets
# ---------------------------------------------------------------------------

# Each at_mean_arrival call becomes a plain -clock, and its budget takes in
# the SS clock arrival at the register that the call names, the late one for
# -max and the early one for -min, as the timer applies a reference pin. An
# output budget counts back from that arrival, so it is reduced by it.
if {$view eq "sdc"} {
  if {$corner ne "SS"} {
    error "write_views: the SDC view is resolved at SS, not $corner"
  }
  set spef $views/glarus_cfr_max.spef
  if {![file isfile $spef]} {
    error "write_views: glarus_cfr_max.spef is missing, write the func views of SS first"
  }
  read_spef $spef
  set ::clock_tree_built 1
  set source_sdc [dict get $mode_sdc $mode]
  read_sdc $source_sdc
  set_propagated_clock [all_clocks]

  set file [open $source_sdc]
  set text [read $file]
  close $file
  set call {^(set_(input|output)_delay) -(max|min) (\S+) \{\*\}\[at_mean_arrival (\S+)\](.*)$}
  set arrivals {}
  foreach {match command direction side budget clock rest} [regexp -all -inline -line $call $text] {
    if {[dict exists $arrivals $clock]} {
      continue
    }
    set words [at_mean_arrival $clock]
    if {[lindex $words 2] ne "-reference_pin"} {
      error "write_views: at_mean_arrival names no register of $clock"
    }
    set pin [lindex $words 3]
    foreach late_early {max min} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $late_early]
      dict set arrivals $clock $late_early [format %.2f [get_property $path arrival]]
    }
    puts [format "write_views: %-8s mean %.2f ps, register %s late %.2f early %.2f ps" $clock \
            [mean_clock_arrival $clock] [get_full_name $pin] \
            [dict get $arrivals $clock max] [dict get $arrivals $clock min]]
  }

  set name [dict get {func glarus_cfr.sdc shift glarus_cfr_shift.sdc} $mode]
  set sdc $views/$name
  set start [begin_view $sdc]
  set resolved {}
  foreach line [split [string trimright $text] \n] {
    if {[regexp $call $line match command direction side budget clock rest]} {
      set arrival [dict get $arrivals $clock $side]
      set delay [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
      set line [format "%s -%s %.2f -clock %s%s" $command $side $delay $clock $rest]
    } elseif {[regexp {^source /opt/signoff/sdc\.tcl$} $line]} {
      lappend resolved "# Written by write_views.tcl from [file tail $source_sdc]. Every port delay"
      lappend resolved "# counts from the clock edge at the block's pin and holds the SS arrival at"
      lappend resolved "# the register nearest the mean arrival of its clock, late for -max and"
      lappend resolved "# early for -min, taken off an output delay. The clocks must be propagated."
      dict for {clock times} $arrivals {
        lappend resolved [format "#   %-10s late %8.2f ps   early %8.2f ps" $clock [dict get $times max] [dict get $times min]]
      }
      continue
    } elseif {[regexp {^# \S+\.sdc(\s+.*)$} $line match description]} {
      set line "# $name$description"
    }
    lappend resolved $line
  }
  set text [join $resolved \n]
  if {[regexp -line {^\s*source\s|at_mean_arrival|mean_clock_arrival} $text]} {
    error "write_views: $name still calls the sign-off helper"
  }
  set file [open $sdc w]
  puts $file $text
  close $file
  end_view $sdc $start
  exit
}

# SPEF
# The kit has one set of extraction rules, so the maximum, nominal and
# minimum RC corners are the same extraction. The shift model reads the
# SPEF that the func session of its corner wrote.
set spef $views/glarus_cfr_[dict get {SS max TT nom FF min} $corner].spef
if {$mode eq "func"} {
  source $platform_dir/setRC.tcl
  set start [begin_view $spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  end_view $spef $start
} elseif {![file isfile $spef]} {
  error "write_views: [file tail $spef] is missing, write the func views of $corner first"
}

# Liberty
set suffix [string tolower $corner]
if {$mode eq "func"} {
  set library glarus_cfr_$suffix
} else {
  set library glarus_cfr_${mode}_$suffix
}
set liberty $views/$library.lib
set start [begin_view $liberty]
read_spef $spef
report_parasitic_annotation

# write_timing_model counts the driving cell of each input, the clock ports'
# too, into every arc, and adds the load on each output to every load of its
# clock-to-output table. The model is written from a copy of the mode's
# constraints without either, kept in the build folder.
set file [open [dict get $mode_sdc $mode]]
set constraints [read $file]
close $file
set removed 0
foreach command {set_driving_cell set_load} {
  incr removed [regsub -all -line "^$command .*\$" $constraints {} constraints]
  if {[string first $command $constraints] >= 0} {
    error "write_views: the $mode constraints keep a $command that the copy cannot drop"
  }
}

# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, so the chains that begin or end behind a gate would get no arcs
# in the shift model. scan_en is left free there instead. The shift paths
# are the same, and scan_en gets arcs of its own.
if {$mode eq "shift"} {
  set case {^set_case_analysis 1 \[get_ports scan_en\]$}
  if {[regsub -all -line $case $constraints {} constraints] != 1} {
    error "write_views: the shift constraints hold no single case analysis on scan_en"
  }
}

set model_sdc $work/glarus_cfr_${mode}_model.sdc
set file [open $model_sdc w]
puts -nonewline $file $constraints
close $file
puts "write_views: $mode model constraints in $model_sdc, without $removed port drive and load lines"
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name $library $liberty

# The model lists the supply terminals as signal inputs. They are taken out,
# so that its pins are those of the RTL, as in the RAM views.
set file [open $liberty]
set text [read $file]
close $file
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    regsub [format {\n *pin\("%s"\) \{[^\}]*\}} [$bterm getName]] $text {} text
  }
}
set note "Written by write_views.tcl from the routed block, $mode mode at $corner"
if {[regsub {\n( *comment *: )"";} $text "\n\\1\"$note\";" text] != 1} {
  error "write_views: [file tail $liberty] has no empty comment to fill"
}
set file [open $liberty w]
puts -nonewline $file $text
close $file
end_view $liberty $start
