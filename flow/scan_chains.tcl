# ---------------------------------------------------------------------------
# scan_chains.tcl    Scan chain stitching by location or clock tree
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set core_chains 15
set cfg_chain 15

# The clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# A synchronizer's first stage is the wrapper's first_stage register, or
# takes D from a flip-flop of the other clock through buffers at most.
proc is_first_stage {flop} {
  if {[string match *first_stage* [$flop getName]]} {
    return 1
  }
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set clock [$driver findITerm CLK]
    if {$clock ne "NULL"} {
      return [expr {[clock_root [$clock getNet]] ne [clock_root [[$flop findITerm CLK] getNet]]}]
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# A chain never ends on a synchronizer's first stage, whose input is
# asynchronous: the last flip-flop moves to the front.
proc safe_end {order} {
  for {set turn 0} {$turn < [llength $order]} {incr turn} {
    if {![is_first_stage [lindex $order end 0]]} {
      break
    }
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }
  return $order
}

# A chain runs down the west half of its slab and back up the east half, so
# it starts and ends near the north edge where its ports are.
proc snake {flops} {
  set xs [lsort -real [lmap flop $flops {lindex $flop 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set down {}
  set up {}
  foreach flop $flops {
    if {[lindex $flop 1] < $middle} {
      lappend down $flop
    } else {
      lappend up $flop
    }
  }
  concat [lsort -real -decreasing -index 2 $down] [lsort -real -increasing -index 2 $up]
}

# Flip-flops of a clock tree, depth first through buffers, inverters and
# clock gates. Each leaf net's flip-flops follow one another, nearest first,
# and sibling subtrees are taken west to east.
proc tree_order {net x y} {
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] inst_x inst_y
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "CLK"} {
      lappend flops [list $inst $inst_x $inst_y]
      continue
    }
    if {!([regexp {^(BUF|INV)} $master] && $pin eq "A") && !([string match ICG* $master] && $pin eq "CLK")} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend branches [list [$output getNet] $inst_x $inst_y]
      }
    }
  }

  set order {}
  while {[llength $flops] > 0} {
    set nearest 0
    set best -1
    for {set index 0} {$index < [llength $flops]} {incr index} {
      lassign [lindex $flops $index] inst flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best < 0 || $distance < $best} {
        set nearest $index
        set best $distance
      }
    }
    set flop [lindex $flops $nearest]
    set flops [lreplace $flops $nearest $nearest]
    lappend order $flop
    lassign $flop inst x y
  }

  foreach branch [lsort -real -index 1 $branches] {
    set below [tree_order [lindex $branch 0] $x $y]
    if {[llength $below] > 0} {
      set order [concat $order $below]
      lassign [lindex $order end] inst x y
    }
  }
  return $order
}

# Remove what drove a port before it was rewired: the RTL ties scan_out low.
# A flip-flop is never removed, because a chain stitched again leaves its old
# last flip-flop's output here.
proc remove_dangling {block net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || ($driver ne "NULL" && [$driver findITerm CLK] ne "NULL")} {
      return
    }
    set next "NULL"
    if {$driver ne "NULL"} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set next [$input getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# ---------------------------------------------------------------------------
# Flip-flops by clock domain
# ---------------------------------------------------------------------------

set core_flops {}
set cfg_flops {}
set on_port 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  set clock_net [[$inst findITerm CLK] getNet]
  if {[llength [$clock_net getBTerms]] > 0} {
    incr on_port
  }
  switch [clock_root $clock_net] {
    clk_core {lappend core_flops $entry}
    clk_cfg {lappend cfg_flops $entry}
    default {error "scan_chains: no clock port found for [$inst getName]"}
  }
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

# Before the clock tree, clk_core flip-flops fall into vertical slabs of
# equal count, west to east. Once the tree is built, hold at a hop between
# two leaf nets costs buffers for the clock skew and for the derates below
# their common buffer, so each chain then takes an equal run of the tree's
# depth-first order and crosses as few leaf nets as it can.
set chains {}
if {$on_port > 0} {
  set order [lsort -real -index 1 $core_flops]
  set count [llength $order]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    dict set chains $chain [safe_end [snake [lrange $order $first $last]]]
  }
  dict set chains $cfg_chain [safe_end [snake $cfg_flops]]
  set method location
} else {
  set order [tree_order [[$block findBTerm clk_core] getNet] 0 0]
  set count [llength $order]
  if {$count != [llength $core_flops]} {
    error "scan_chains: the clk_core tree reaches $count of [llength $core_flops] flip-flops"
  }
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    dict set chains $chain [safe_end [lrange $order $first $last]]
  }
  set order [tree_order [[$block findBTerm clk_cfg] getNet] 0 0]
  if {[llength $order] != [llength $cfg_flops]} {
    error "scan_chains: the clk_cfg tree reaches [llength $order] of [llength $cfg_flops] flip-flops"
  }
  dict set chains $cfg_chain [safe_end $order]
  set method "clock tree"
}

dict for {chain flops} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  foreach flop $flops {
    set si [[lindex $flop 0] findITerm SI]
    $si disconnect
    $si connect $net
    set net [[[lindex $flop 0] findITerm QN] getNet]
  }

  set tied [$scan_out getNet]
  $scan_out disconnect
  remove_dangling $block $tied
  $scan_out connect $net
  puts "scan_chains: chain $chain has [llength $flops] flip-flops, by $method"
}
