# ---------------------------------------------------------------------------
# clock_tree.tcl    Clock insertion delay, skew and slew by corner
# ---------------------------------------------------------------------------
#
# Usage: openroad -exit -no_init scripts/clock_tree.tcl, with DATABASE and
# WORK_DIR in the environment, and SPEF for extracted parasitics. Without
# CORNER it runs itself once for each corner, because arrivals of several
# corners in one session are not told apart by pin.

set corners {SS TT FF}
set slew_corner TT
set slew_limit 60.0
set clocks {clk_core clk_cfg}

# ---------------------------------------------------------------------------
# Every corner
# ---------------------------------------------------------------------------

if {![info exists ::env(CORNER)]} {
  if {![file exists $::env(DATABASE)]} {
    puts "CLOCK TREE FAIL ($::env(DATABASE) not found)"
    exit 1
  }
  set failures {}
  foreach corner $corners {
    set ::env(CORNER) $corner
    set status [catch {exec openroad -no_init -no_splash -threads 4 -exit [info script] 2>@1} output]
    set lines [lsearch -all -inline -glob [split $output "\n"] clock_tree:*]
    puts [join $lines "\n"]
    if {$status != 0 || [lsearch -exact $lines "clock_tree: $corner PASS"] < 0} {
      if {[llength $lines] == 0} {
        puts [join [lrange [split $output "\n"] end-15 end] "\n"]
      }
      lappend failures $corner
    }
  }
  if {[llength $failures] > 0} {
    puts "CLOCK TREE FAIL ([join $failures {, }])"
    exit 1
  }
  puts "CLOCK TREE PASS ([file tail $::env(DATABASE)])"
  exit 0
}

# ---------------------------------------------------------------------------
# One corner
# ---------------------------------------------------------------------------

set corner $::env(CORNER)
set problems 0

proc problem {message} {
  global problems corner
  puts "clock_tree: $corner FAIL $message"
  incr problems
}

# Liberty releases as the platform reads them
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
  foreach flavour {LVT RVT SLVT} {
    read_liberty $library_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
  }
}

# The RAMs have a typical view only.
read_liberty $library_dir/fakeram7_256x32.lib
read_liberty $library_dir/fakeregfile_64x64.lib

read_db $::env(DATABASE)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/glarus_cfr_func.sdc
set_propagated_clock [all_clocks]

# Figures are nominal, without the SDC's OCV derates.
unset_timing_derate

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF [file tail $::env(SPEF)]"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef $::env(WORK_DIR)/clock_tree_$corner.spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routing"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  # The tree is routed on M4 and above, so its wires are estimated as M5, as in the flow.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock_tree: $corner parasitics $parasitics"

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------

# A built tree puts a buffer or an inverter in front of every sink, so no
# sink sits on a clock port's net or straight on a clock gate's output.
set sinks {}
set bare {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set macro [$master isBlock]
  if {!$macro && ![regexp {^(SDF|DFF)} [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1 || [llength [get_property $pin clocks]] == 0} {
      continue
    }
    set kind [expr {$macro ? "RAM" : "flop"}]
    foreach clock [get_property $pin clocks] {
      dict lappend sinks [list [get_name $clock] $kind] $pin
    }
    set buffered 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [regexp {^(BUF|CKINV|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
        set buffered 1
      }
    }
    if {!$buffered} {
      lappend bare [get_full_name $pin]
    }
  }
}
if {[llength $bare] > 0} {
  problem "no built tree: [llength $bare] clock pins have no tree buffer ([lindex $bare 0] and others)"
  exit 1
}

# ---------------------------------------------------------------------------
# Insertion delay and skew
# ---------------------------------------------------------------------------

proc figures {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set slews [lmap pin $pins {expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}}]
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  return [dict create count $count min [tcl::mathfunc::min {*}$arrivals] mean $mean \
    max [tcl::mathfunc::max {*}$arrivals] slew [tcl::mathfunc::max {*}$slews] arrivals $arrivals]
}

set worst_slew 0.0
foreach clock $clocks {
  if {![dict exists $sinks [list $clock flop]]} {
    problem "$clock reaches no flip-flop"
    continue
  }
  set flops [figures [dict get $sinks [list $clock flop]]]
  set lines [list [list flops $flops]]
  if {[dict exists $sinks [list $clock RAM]]} {
    set rams [figures [dict get $sinks [list $clock RAM]]]
    lappend lines [list RAMs $rams]
  }
  foreach line $lines {
    lassign $line kind values
    puts [format "clock_tree: %s %-8s %-5s %5d pins  insertion %6.1f min %6.1f mean %6.1f max ps  skew %5.1f ps  slew %5.1f ps" \
      $corner $clock $kind [dict get $values count] [dict get $values min] [dict get $values mean] \
      [dict get $values max] [expr {[dict get $values max] - [dict get $values min]}] [dict get $values slew]]
    set worst_slew [expr {max($worst_slew, [dict get $values slew])}]
  }

  # RAM clock pins within the flip-flops' spread
  if {[dict exists $sinks [list $clock RAM]] && $corner ne $slew_corner} {
    set outside {}
    foreach pin [dict get $sinks [list $clock RAM]] arrival [dict get $rams arrivals] {
      if {$arrival < [dict get $flops min] || $arrival > [dict get $flops max]} {
        lappend outside [format "%s %.1f ps" [get_full_name $pin] $arrival]
      }
    }
    if {[llength $outside] > 0} {
      problem [format "%d of %d %s RAM clock pins outside the flip-flops' %.1f to %.1f ps: %s" \
        [llength $outside] [dict get $rams count] $clock [dict get $flops min] [dict get $flops max] \
        [join $outside {, }]]
    }
  }
}

if {$corner eq $slew_corner} {
  puts [format "clock_tree: %s worst clock-pin slew %.1f ps, at most %.0f ps" $corner $worst_slew $slew_limit]
  if {$worst_slew > $slew_limit} {
    problem [format "clock-pin slew %.1f ps over %.0f ps" $worst_slew $slew_limit]
  }
}

if {$problems > 0} {
  puts "clock_tree: $corner FAIL"
  exit 1
}
puts "clock_tree: $corner PASS"
