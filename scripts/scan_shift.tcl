# ---------------------------------------------------------------------------
# scan_shift.tcl    Scan chain trace and structure rules
# ---------------------------------------------------------------------------
#
# Usage: openroad -exit -no_init scripts/scan_shift.tcl, with DATABASE and
# CHAIN_TABLE in the environment. The table holds one word a chain for the
# shift bench: the length, and bit 31 set where the chain inverts.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set core_chains 15
set cfg_chain 15
set balance_limit 0.05
set problems 0

proc problem {message} {
  global problems
  puts "scan_shift: FAIL $message"
  incr problems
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

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

# The clock port behind a clock pin, through buffers, inverters and gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {[llength $driver] == 0} {
      return ""
    }
    lassign $driver kind source
    if {$kind eq "port"} {
      return $source
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [pin_net $inst A]
    } elseif {[regexp {^ICG} $master]} {
      set net [pin_net $inst CLK]
    } else {
      return ""
    }
  }
  return ""
}

# ---------------------------------------------------------------------------
# Chains, traced back from each scan output
# ---------------------------------------------------------------------------

set chains {}
set polarity {}
set on_chain {}
for {set chain 0} {$chain <= $cfg_chain} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_out eq "NULL"} {
    problem "no port scan_out\[$chain\]"
    continue
  }
  set net [$scan_out getNet]
  set flops {}
  set inversions 0
  set complete 0
  while {1} {
    set driver [driver_of $net]
    if {[llength $driver] == 0} {
      problem "chain $chain: net [expr {$net eq "NULL" ? "(none)" : [$net getName]}] has no driver"
      break
    }
    lassign $driver kind source
    if {$kind eq "port"} {
      if {$source eq "scan_in\[$chain\]"} {
        set complete 1
      } else {
        problem "chain $chain starts at port $source"
      }
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    set pin [[$source getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "QN"} {
      if {[dict exists $on_chain [$inst getName]]} {
        problem "chain $chain: [$inst getName] is already on chain [dict get $on_chain [$inst getName]]"
        break
      }
      dict set on_chain [$inst getName] $chain
      set flops [linsert $flops 0 $inst]
      incr inversions
      set net [pin_net $inst SI]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [pin_net $inst A]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set net [pin_net $inst A]
    } else {
      problem "chain $chain passes through [$inst getName] ($master/$pin)"
      break
    }
  }
  if {$complete} {
    dict set chains $chain $flops
    dict set polarity $chain [expr {$inversions % 2}]
  }
}

# ---------------------------------------------------------------------------
# Clock domain of each chain
# ---------------------------------------------------------------------------

dict for {chain flops} $chains {
  set expected [expr {$chain == $cfg_chain ? "clk_cfg" : "clk_core"}]
  set strays 0
  foreach flop $flops {
    set port [clock_port [pin_net $flop CLK]]
    if {$port ne $expected} {
      if {$strays < 3} {
        problem "chain $chain: [$flop getName] is clocked by '$port', not $expected"
      }
      incr strays
    }
  }
  puts [format "scan_shift: chain %2d  %-8s  %4d flip-flops  %s" $chain $expected [llength $flops] \
    [expr {[dict get $polarity $chain] ? "inverting" : "non-inverting"}]]
}

# ---------------------------------------------------------------------------
# Balance of the clk_core chains
# ---------------------------------------------------------------------------

set lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  if {[dict exists $chains $chain]} {
    lappend lengths [llength [dict get $chains $chain]]
  }
}
if {[llength $lengths] == $core_chains} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {$shortest > 0 ? double($longest - $shortest) / $shortest : 1.0}]
  puts [format "scan_shift: clk_core chains %d to %d flip-flops, longest %.1f%% over shortest (at most %.0f%%)" \
    $shortest $longest [expr {100 * $spread}] [expr {100 * $balance_limit}]]
  if {$spread > $balance_limit} {
    problem "clk_core chains differ by [format %.1f [expr {100 * $spread}]]%"
  }
}

# ---------------------------------------------------------------------------
# Every flip-flop on a chain, reset synchronizers aside
# ---------------------------------------------------------------------------

set flip_flops 0
set synchronizer_stages 0
set off_chain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|DHL|DLL)} $master]} {
    continue
  }
  incr flip_flops
  if {[dict exists $on_chain [$inst getName]]} {
    continue
  }
  if {[string match DFFASRHQN* $master] && [regexp {reset_(sync|monitor)[./]u_(first|second)_stage$} [$inst getName]]} {
    incr synchronizer_stages
    continue
  }
  if {$off_chain < 5} {
    problem "[$inst getName] ($master) is on no chain"
  }
  incr off_chain
}
puts "scan_shift: $flip_flops sequential cells, [dict size $on_chain] on chains, $synchronizer_stages reset synchronizer stages, $off_chain others off the chains"
if {$synchronizer_stages == 0} {
  problem "no reset synchronizer found"
}

# ---------------------------------------------------------------------------
# Chain ends
# ---------------------------------------------------------------------------

# A first stage is known by its name in the synchronizer wrapper, or by its
# shape: D from a flip-flop of the other domain through buffers alone, and
# QN into the D input of one flip-flop of its own domain and nothing else.
proc source_domain {flop} {
  set net [pin_net $flop D]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {[llength $driver] == 0 || [lindex $driver 0] eq "port"} {
      return ""
    }
    set inst [[lindex $driver 1] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return [clock_port [pin_net $inst CLK]]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return ""
    }
    set net [pin_net $inst A]
  }
  return ""
}

proc functional_loads {flop} {
  set loads {}
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend nets [pin_net $inst Y]
      } elseif {$pin ne "SI"} {
        lappend loads [list $inst $pin]
      }
    }
  }
  return $loads
}

proc first_stage {flop} {
  if {[regexp {[./]first_stage(\$|$)} [$flop getName]]} {
    return 1
  }
  set domain [clock_port [pin_net $flop CLK]]
  set source [source_domain $flop]
  if {$source eq "" || $source eq $domain} {
    return 0
  }
  set loads [functional_loads $flop]
  if {[llength $loads] != 1} {
    return 0
  }
  lassign [lindex $loads 0] load pin
  return [expr {$pin eq "D" && [string match SDFH* [[$load getMaster] getName]] \
                && [clock_port [pin_net $load CLK]] eq $domain}]
}

set first_stages 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [first_stage $inst]} {
    incr first_stages
  }
}
if {$first_stages == 0} {
  problem "no synchronizer first stage found"
}
dict for {chain flops} $chains {
  if {[llength $flops] == 0} {
    problem "chain $chain is empty"
  } elseif {[first_stage [lindex $flops end]]} {
    problem "chain $chain ends on synchronizer first stage [[lindex $flops end] getName]"
  }
}
puts "scan_shift: $first_stages synchronizer first stages, none may end a chain"

# ---------------------------------------------------------------------------
# Table for the shift bench
# ---------------------------------------------------------------------------

if {[dict size $chains] == $cfg_chain + 1} {
  set table [open $::env(CHAIN_TABLE) w]
  for {set chain 0} {$chain <= $cfg_chain} {incr chain} {
    puts $table [format %08x [expr {[llength [dict get $chains $chain]] | ([dict get $polarity $chain] << 31)}]]
  }
  close $table
} else {
  file delete -force $::env(CHAIN_TABLE)
  problem "only [dict size $chains] of [expr {$cfg_chain + 1}] chains traced"
}

if {$problems > 0} {
  puts "scan_shift: chain structure FAIL ($problems problems)"
  exit 1
}
puts "scan_shift: chain structure PASS"
