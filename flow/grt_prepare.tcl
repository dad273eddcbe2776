# ---------------------------------------------------------------------------
# grt_prepare.tcl    Fanout limit for the global-route repair
# ---------------------------------------------------------------------------

# A net of the predistorter's multipliers with 71 loads was routed over
# 91 um of M2 and M3 and reached 330 ps of slew at its far sinks against the
# 320 ps limit, where the estimate of placement gave it about half that. The
# repair that follows global route therefore splits every signal net of more
# than 40 loads, so that no routed tree spans a whole multiplier.
set_max_fanout 40 [current_design]

# Scan-enable tree
# Split the same way, the scan-enable tree got 40-load branches whose routed
# slew reached 336 ps at the SE pins. scan_en is static in both modes, and
# the tree that placement buffers meets the limit, so it is kept out of the
# repair.
# The tree is followed from the port through buffers and inverters.
set block [ord::get_db_block]
set pending [list [[$block findBTerm scan_en] getNet]]
set scan_enable_nets {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[lsearch -exact $scan_enable_nets [$net getName]] >= 0} {
    continue
  }
  lappend scan_enable_nets [$net getName]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "grt_prepare: [llength $scan_enable_nets] scan-enable nets kept out of the repair"
