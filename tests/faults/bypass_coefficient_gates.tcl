# ---------------------------------------------------------------------------
# bypass_coefficient_gates.tcl    Deliberate test bug: coefficient unit ungated
# ---------------------------------------------------------------------------

# Deliberate test bug. The loads of the coefficient unit's clock gates move
# onto each gate's own clock input, as if the unit had lost its gating.
read_db build/glarus_cfr/final.odb
set block [ord::get_db_block]

set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match *u_coefficient_unit* [$inst getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $clock
      incr moved
    }
  }
}
if {$moved == 0} {
  puts "bypass_coefficient_gates: no clock gate load found"
  exit 1
}

write_db build/glarus_cfr/final.odb
puts "bypass_coefficient_gates: $moved loads moved to the ungated clock"
