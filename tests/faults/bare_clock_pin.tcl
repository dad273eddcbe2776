# ---------------------------------------------------------------------------
# bare_clock_pin.tcl    Deliberate test bug: flop clocked from the port
# ---------------------------------------------------------------------------

# Deliberate test bug. One output flop leaves the clock tree and takes
# clk_core straight from the port.
read_db build/glarus_cfr/final.odb
set block [ord::get_db_block]
set root [[$block findBTerm clk_core] getNet]

set flop ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match *u_output_stage* [$inst getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} {
  puts "bare_clock_pin: no output stage flop found"
  exit 1
}

set pin [$flop findITerm CLK]
$pin disconnect
$pin connect $root
write_db build/glarus_cfr/final.odb
puts "bare_clock_pin: [$flop getName] clocked from the clk_core port"
