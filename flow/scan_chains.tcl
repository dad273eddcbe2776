# ---------------------------------------------------------------------------
# scan_chains.tcl    Scan chain stitching by location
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
  set order [concat [lsort -real -decreasing -index 2 $down] [lsort -real -increasing -index 2 $up]]

  # A chain never ends on a synchronizer's first stage, whose input is asynchronous.
  for {set turn 0} {$turn < [llength $order]} {incr turn} {
    if {![string match *first_stage* [[lindex $order end 0] getName]]} {
      break
    }
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }
  return $order
}

# Remove what drove a port before it was rewired: the RTL ties scan_out low.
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
    if {$loads > 0} {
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
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  switch [clock_root [[$inst findITerm CLK] getNet]] {
    clk_core {lappend core_flops $entry}
    clk_cfg {lappend cfg_flops $entry}
    default {error "scan_chains: no clock port found for [$inst getName]"}
  }
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

# clk_core flip-flops fall into vertical slabs of equal count, west to east.
set chains {}
set core_flops [lsort -real -index 1 $core_flops]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  dict set chains $chain [snake [lrange $core_flops $first $last]]
}
dict set chains $cfg_chain [snake $cfg_flops]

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
  puts "scan_chains: chain $chain has [llength $flops] flip-flops"
}
