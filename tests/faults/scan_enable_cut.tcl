# ---------------------------------------------------------------------------
# scan_enable_cut.tcl    Deliberate test bug: one scan enable left open
# ---------------------------------------------------------------------------

# Deliberate test bug. One chain flop loses its scan enable, so it loads its
# functional input during shift while the chain still traces whole.
read_db build/glarus_cfr/final.odb
set block [ord::get_db_block]

set flop ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match *u_peak_selector* [$inst getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  puts "scan_enable_cut: no peak selector flop found"
  exit 1
}

# The flow leaves the scan-enable tree dont_touch, and odb refuses to
# disconnect a pin of such a net.
set enable [$flop findITerm SE]
[$enable getNet] setDoNotTouch 0
$enable disconnect
write_db build/glarus_cfr/final.odb
puts "scan_enable_cut: SE of [$flop getName] left open"
