# ---------------------------------------------------------------------------
# write_scan_chains.tcl    Scan chain description of the routed block
# ---------------------------------------------------------------------------
#
# Usage: openroad -exit -no_init scripts/write_scan_chains.tcl, with DATABASE
# and SCAN_CHAINS (the file to write) in the environment.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set chain_count 16
set problems {}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Clock port and active edge of a flip-flop, back through buffers, inverters
# and clock gates
proc clock_source {flop} {
  set net [pin_net $flop CLK]
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {[llength $driver] == 0} {
      return {}
    }
    lassign $driver kind source
    if {$kind eq "port"} {
      return [list $source [expr {$inversions % 2 ? "fall" : "rise"}]]
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [pin_net $inst A]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set net [pin_net $inst A]
    } elseif {[regexp {^ICG} $master]} {
      set net [pin_net $inst CLK]
    } else {
      return {}
    }
  }
  return {}
}

# ---------------------------------------------------------------------------
# Chains, traced back from each scan output
# ---------------------------------------------------------------------------

# Each entry of a chain is a flip-flop and the inversions from the scan
# output back to its QN pin. The counts are turned round once the scan input
# is reached.
set chains {}
set on_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set bterm [$block findBTerm $scan_out]
  if {$bterm eq "NULL"} {
    lappend problems "no port $scan_out"
    continue
  }
  set net [$bterm getNet]
  set from "port $scan_out"
  set entries {}
  set inversions 0
  set complete 0
  while {1} {
    set driver [driver_of $net]
    if {[llength $driver] == 0} {
      lappend problems "chain $chain: nothing drives $from"
      break
    }
    lassign $driver kind source
    if {$kind eq "port"} {
      if {$source eq $scan_in} {
        set complete 1
      } else {
        lappend problems "chain $chain starts at port $source"
      }
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    set pin [[$source getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "QN"} {
      set name [$inst getName]
      if {[dict exists $on_chain $name]} {
        lappend problems "chain $chain: $name is already on chain [dict get $on_chain $name]"
        break
      }
      dict set on_chain $name $chain
      incr inversions
      set entries [linsert $entries 0 [list $inst $inversions]]
      set net [pin_net $inst SI]
      set from "SI of $name"
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [pin_net $inst A]
      set from "A of [$inst getName]"
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set net [pin_net $inst A]
      set from "A of [$inst getName]"
    } else {
      lappend problems "chain $chain passes through [$inst getName] ($master/$pin)"
      break
    }
  }
  if {!$complete} {
    continue
  }
  if {[llength $entries] == 0} {
    lappend problems "chain $chain holds no flip-flop"
    continue
  }

  # Inversions from scan_in to each scan input, and to scan_out
  set cells {}
  foreach entry $entries {
    lassign $entry inst after
    lappend cells [list $inst [expr {$inversions - $after}]]
  }

  # One clock port and edge a chain
  set clocks {}
  foreach cell $cells {
    set inst [lindex $cell 0]
    set source [clock_source $inst]
    if {[llength $source] == 0} {
      lappend problems "chain $chain: no clock port found behind [$inst getName]"
      continue
    }
    dict lappend clocks $source [$inst getName]
  }
  if {[dict size $clocks] != 1} {
    lappend problems "chain $chain: clocked by [join [dict keys $clocks] {, }]"
    continue
  }
  lassign [lindex [dict keys $clocks] 0] clock edge
  dict set chains $chain [list $scan_in $scan_out $clock $edge $inversions $cells]
}

if {[dict size $chains] != $chain_count && [llength $problems] == 0} {
  lappend problems "only [dict size $chains] of $chain_count chains traced"
}
if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "write_scan_chains: FAIL $problem"
  }
  file delete -force $::env(SCAN_CHAINS)
  error "write_scan_chains: [llength $problems] problems, no description written"
}

# ---------------------------------------------------------------------------
# Description
# ---------------------------------------------------------------------------

set name [file tail $::env(SCAN_CHAINS)]
set file [open $::env(SCAN_CHAINS) w]
puts $file "# [string repeat - 75]"
puts $file [format "# %-22s Scan chains of the glarus_cfr block" $name]
puts $file "# [string repeat - 75]"
puts $file "#"
puts $file "# Generated by scripts/write_scan_chains.tcl from the routed database"
puts $file "# ([file tail $::env(DATABASE)]). Do not edit."
puts $file "#"
puts $file "# Shift with test_mode and scan_en at 1. Every scan cell is an SDFH"
puts $file "# flip-flop, which takes SI on the active edge of its clock and has only an"
puts $file "# inverting output, QN. A bit therefore changes polarity at every cell, and"
puts $file "# at every inverter between cells."
puts $file "#"
puts $file "# A chain line gives the chain's scan ports, the clock pin of its cells and"
puts $file "# the active edge there, the number of cells and the inversions from scan_in"
puts $file "# to scan_out. A bit driven at scan_in leaves scan_out complemented when that"
puts $file "# count is odd."
puts $file "#"
puts $file "#   chain CHAIN SCAN_IN SCAN_OUT CLOCK EDGE CELLS INVERSIONS"
puts $file "#"
puts $file "# The cell lines of a chain follow it in shift order. Position 1 is the cell"
puts $file "# whose SI is driven from scan_in, and the last position drives scan_out."
puts $file "# INVERSIONS counts the inverting stages from scan_in to the cell's SI, so"
puts $file "# the cell holds the bit driven at scan_in when it is even and its"
puts $file "# complement when it is odd. Instance names are those of the netlist view"
puts $file "# without Verilog escapes."
puts $file "#"
puts $file "#   cell CHAIN POSITION INVERSIONS INSTANCE"
set total 0
dict for {chain description} $chains {
  lassign $description scan_in scan_out clock edge inversions cells
  puts $file ""
  puts $file [format "chain %2d %-12s %-13s %-8s %-4s %4d %4d" $chain $scan_in $scan_out $clock $edge \
                [llength $cells] $inversions]
  set position 0
  foreach cell $cells {
    lassign $cell inst before
    regsub -all {\\(.)} [$inst getName] {\1} instance
    puts $file [format "cell %2d %4d %4d %s" $chain [incr position] $before $instance]
  }
  puts [format "write_scan_chains: chain %2d  %-8s %-4s %4d cells  %4d inversions to scan_out" $chain $clock \
          $edge [llength $cells] $inversions]
  incr total [llength $cells]
}
close $file
puts "write_scan_chains: $name, $total cells on $chain_count chains"
