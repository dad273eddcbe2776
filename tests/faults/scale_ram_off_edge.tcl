# ---------------------------------------------------------------------------
# scale_ram_off_edge.tcl    Deliberate test bug: scale RAM off the core edge
# ---------------------------------------------------------------------------

# Deliberate test bug. The scale RAM moves 4 um away from its core edge in
# the placed database.
read_db build/flow/results/asap7/glarus_cfr/base/3_place.odb
set block [ord::get_db_block]

set ram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_scale_ram* [$inst getName]]} {
    set ram $inst
  }
}
if {$ram eq ""} {
  puts "scale_ram_off_edge: no scale RAM found"
  exit 1
}

set shift [expr {4 * [$block getDbUnitsPerMicron]}]
set core [$block getCoreArea]
lassign [$ram getLocation] x y
if {[[$ram getBBox] yMax] == [$core yMax]} {
  set shift [expr {-$shift}]
}
$ram setPlacementStatus PLACED
$ram setLocation $x [expr {$y + $shift}]
$ram setPlacementStatus FIRM
write_db build/flow/results/asap7/glarus_cfr/base/3_place.odb
puts "scale_ram_off_edge: [$ram getName] moved by [expr {$shift / [$block getDbUnitsPerMicron]}] um"
