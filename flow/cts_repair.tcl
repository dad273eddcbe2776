# ---------------------------------------------------------------------------
# cts_repair.tcl    RAM clocks, constraints and repair after the tree
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# The clock port above a net, through tree buffers only
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# ---------------------------------------------------------------------------
# Leaf buffers of the ungated clk_core tree
# ---------------------------------------------------------------------------

set leaves {}
set seen {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [clock_source $net] eq "clk_core"} {
      lappend leaves [$iterm getInst]
    }
  }
}
if {[llength $leaves] == 0} {
  error "cts_repair: no leaf buffer found on the clk_core tree"
}

# ---------------------------------------------------------------------------
# Far sinks of the ungated tree
# ---------------------------------------------------------------------------

# The ungated clk_core flip-flops are few and scattered, so the tree builder
# hangs some of them on a leaf buffer 100 um away, whose net then misses the
# clock slew limit and arrives last. Each group of such flip-flops gets a
# buffer of its own beside it, fed from the net above its leaf buffer, so it
# keeps the leaf's depth with a short leaf wire.
set far_limit [expr {30 * $microns}]
set group_size [expr {20 * $microns}]
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set moved 0
set added 0
foreach leaf $leaves {
  set leaf_net [[$leaf findITerm Y] getNet]
  set upper_net [[$leaf findITerm A] getNet]
  lassign [$leaf getLocation] leaf_x leaf_y
  set far {}
  foreach iterm [$leaf_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {![string match SDFH* [[$sink getMaster] getName]]} {
      continue
    }
    lassign [$sink getLocation] x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > $far_limit} {
      lappend far [list $iterm $x $y]
    }
  }
  while {[llength $far] > 0} {
    lassign [lindex $far 0] first x0 y0
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry iterm x y
      if {abs($x - $x0) + abs($y - $y0) <= $group_size} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_far_$added]
    set net [odb::dbNet_create $block clknet_far_$added]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upper_net
    [$buffer findITerm Y] connect $net
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    puts "cts_repair: [llength $group] flip-flops of [$leaf getName] on [$buffer getName]"
    incr added
  }
}
puts "cts_repair: $moved far flip-flops on $added buffers of their own"

# ---------------------------------------------------------------------------
# Scan chains along the tree
# ---------------------------------------------------------------------------

# Stitched again now that the tree is built, so that each scan hop joins
# flip-flops of one leaf net wherever it can, and hold repair at SI pins
# pays for little clock skew.
source $::env(FLOW_DIR)/scan_chains.tcl

# ---------------------------------------------------------------------------
# Scan port buffers
# ---------------------------------------------------------------------------

# The chains are stitched after the stock port buffering, so the scan ports
# meet flip-flops and functional logic directly. Each gets a buffer.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {$buffered} {
    continue
  }

  # The port keeps a net of its own name, since a netlist joins the two by name.
  set name [string trim [regsub -all {\W+} [$bterm getName] _] _]
  $net rename ${name}_buffered
  set taken [$block findNet [$bterm getName]]
  if {$taken ne "NULL"} {
    $taken rename ${name}_chain
  }
  set port_net [odb::dbNet_create $block [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer ${name}_buffer]
  $bterm disconnect
  $bterm connect $port_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  set core [$block getCoreArea]
  set pin_box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - 2 * $microns))}]
  set y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - $microns))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Unloaded buffers
# ---------------------------------------------------------------------------

# Setup repair during placement leaves a few buffers whose loads it later
# gave to another driver. They drive nothing and are removed.
set removed 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
    continue
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
puts "cts_repair: $removed unloaded buffers removed"

# ---------------------------------------------------------------------------
# Ungated tree against the gated ones
# ---------------------------------------------------------------------------

# The tree builder delays the ungated register tree with a chain of buffers
# at its root, to meet the gated trees, and overshoots them: the ungated
# flip-flops, which drive most gate enables and the input stage's valid,
# arrived 50 ps after the gated mean on the placed trial build. Buffers of
# that chain are taken out while the ungated mean stays more than half a
# buffer's delay after the gated mean.
proc flop_arrivals {block} {
  set ungated {}
  set gated {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set source ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]] > 0} {
        set source [[lindex [$net getBTerms] 0] getName]
        break
      }
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set source gated
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$source eq "clk_core"} {
      lappend ungated $arrival
    } elseif {$source eq "gated"} {
      lappend gated $arrival
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}] \
               [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}]]
}

set_propagated_clock [all_clocks]
set regs_root [$block findInst clkbuf_regs_0_clk_core]
set trimmed 0
while {$regs_root ne "NULL"} {
  estimate_parasitics -placement
  lassign [flop_arrivals $block] ungated_mean gated_mean
  set input_net [[$regs_root findITerm A] getNet]
  set delay_buffer "NULL"
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
      set delay_buffer [$iterm getInst]
    }
  }
  puts [format "cts_repair: ungated flip-flops %.1f ps, gated %.1f ps (mean)" $ungated_mean $gated_mean]
  if {$delay_buffer eq "NULL" || $ungated_mean - $gated_mean < 12.0} {
    break
  }
  set upper_net [[$delay_buffer findITerm A] getNet]
  [$regs_root findITerm A] disconnect
  [$regs_root findITerm A] connect $upper_net
  if {[llength [$input_net getITerms]] == 1} {
    odb::dbInst_destroy $delay_buffer
    odb::dbNet_destroy $input_net
  }
  incr trimmed
}
puts "cts_repair: $trimmed delay buffers taken out ahead of the ungated tree"

# ---------------------------------------------------------------------------
# RAM clocks
# ---------------------------------------------------------------------------

# Each RAM is clocked from the net that feeds the clock gate nearest to its
# clock pin, ahead of the gate, through a BUFx12f beside the pin and as many
# BUFx12 as bring it to the mean clock arrival of the registers that drive
# its inputs. On the ungated register tree, behind that tree's delay
# buffers, the RAMs shared no clock path with the gated registers that drive
# them and were clocked about 30 ps after them at FF, on top of their 50 ps
# hold time.
proc ram_inputs {ram} {
  set pins {}
  foreach iterm [$ram getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "SIGNAL"} {
      lappend pins [iterm_pin $iterm]
    }
  }
  return $pins
}

proc iterm_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc mean_launch_arrival {ram} {
  set arrivals {}
  foreach pin [get_fanin -to [ram_inputs $ram] -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    lappend arrivals [get_property [iterm_pin $clock] arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    error "cts_repair: no register drives [$ram getName]"
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

set gate_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {[clock_source $net] eq "clk_core"} {
      dict set gate_nets [$net getName] $net
    }
  }
}
if {[dict size $gate_nets] == 0} {
  error "cts_repair: no clock gate on clk_core"
}

set ram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set step_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set rams {}
set heads {}
set count 0
foreach entry $::ram_clock_pins {
  lassign $entry name pins
  set ram [$block findInst $name]
  set pin_box [[$ram findITerm [lindex $pins 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set tap "NULL"
  set best 0
  foreach net [dict values $gate_nets] {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$tap eq "NULL" || $distance < $best} {
        set tap $net
        set best $distance
      }
    }
  }

  set buffer [odb::dbInst_create $block $ram_buffer clkbuf_ram_$count]
  set net [odb::dbNet_create $block clknet_ram_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$ram findITerm $pin] connect $net
  }

  # Beside the macro's halo on its pin side
  set ram_box [$ram getBBox]
  set width [$ram_buffer getWidth]
  if {$pin_x < ([$ram_box xMin] + [$ram_box xMax]) / 2} {
    set x [expr {[$ram_box xMin] - 3 * $microns - $width}]
  } else {
    set x [expr {[$ram_box xMax] + 3 * $microns}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  lappend rams [list $ram [lindex $pins 0] $buffer $tap]
  dict set heads [$ram getName] $buffer
  puts "cts_repair: $name ($pins) on [$buffer getName], from [$tap getName], [expr {$best / $microns}] um away"
  incr count
}

proc latest_flop_arrival {block} {
  set latest 0.0
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/CLK]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] > 0 && [get_name [lindex $clocks 0]] eq "clk_core"} {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}

# Delay buffers ahead of each RAM buffer, one at a time, while the RAM is
# clocked more than half a buffer's delay before its registers' mean
#
# The registers that drive the RAMs are among the latest flip-flops, so the
# target is also held a whole buffer's delay before the latest flip-flop.
# A RAM then stays half a buffer ahead of it, which covers the routed wires:
# on the build of commit ceb9970, GAIN1's RAM aimed at its registers' mean
# came 4.3 ps after the latest flip-flop at SS.
set step_delay 24.0
set added 0
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set latest [latest_flop_arrival $block]
  set late {}
  foreach entry $rams {
    lassign $entry ram pin buffer tap
    set mean [mean_launch_arrival $ram]
    set target [expr {min($mean, $latest - $step_delay)}]
    set arrival [get_property [get_pins [$ram getName]/$pin] arrival_max_rise]
    puts [format "cts_repair: %s clocked at %.1f ps, its registers at %.1f ps (mean), latest flip-flop %.1f ps" \
      [$ram getName] $arrival $mean $latest]
    if {$arrival < $target - $step_delay / 2} {
      lappend late $entry
    }
  }
  if {[llength $late] == 0} {
    break
  }
  foreach entry $late {
    lassign $entry ram pin buffer tap
    set head [dict get $heads [$ram getName]]
    set step [odb::dbInst_create $block $step_buffer clkbuf_ram_delay_$added]
    set net [odb::dbNet_create $block clknet_ram_delay_$added]
    $net setSigType CLOCK
    [$head findITerm A] disconnect
    [$step findITerm A] connect $tap
    [$step findITerm Y] connect $net
    [$head findITerm A] connect $net
    lassign [$buffer getLocation] x y
    $step setLocation $x $y
    $step setPlacementStatus PLACED
    dict set heads [$ram getName] $step
    incr added
  }
}
puts "cts_repair: $added delay buffers ahead of the RAM buffers"

# ---------------------------------------------------------------------------
# Constraints against the built tree
# ---------------------------------------------------------------------------

# SDC_FILE is gone by this stage, and the port budgets count from the mean
# register arrival, which only the built tree gives.
set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)

# The functional SDC drops every path from scan_in, while shift mode times
# their hold against the same mean arrival. The hold check is restored here
# so that the flow repairs it.
unset_path_exceptions -from [get_ports {scan_in[*]}]
set_false_path -setup -from [get_ports {scan_in[*]}]

# ---------------------------------------------------------------------------
# Setup and hold repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
}
