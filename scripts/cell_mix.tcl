# ---------------------------------------------------------------------------
# cell_mix.tcl    SLVT share of cells and core utilization
# ---------------------------------------------------------------------------
#
# Usage: openroad -exit -no_init scripts/cell_mix.tcl, with DATABASE in the
# environment.

set slvt_limit        0.28
set utilization_limit 0.68

if {![file exists $::env(DATABASE)]} {
  puts "CELL MIX FAIL ($::env(DATABASE) not found)"
  exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set problems 0

proc problem {message} {
  global problems
  puts "cell_mix: FAIL $message"
  incr problems
}

proc area {box} {
  global scale
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $scale / $scale}]
}

# ---------------------------------------------------------------------------
# Cells by flavour
# ---------------------------------------------------------------------------

# Fillers and decaps only fill gaps, so they count neither as cells nor as
# used area. Tap cells count as area but not as logic cells.
set flavours {L 0 R 0 SL 0}
set cell_area 0.0
set macro_area 0.0
set macros 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area [$inst getBBox]]}]
    incr macros
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {$cell_area + [area [$inst getBBox]]}]
  if {[regexp {^TAPCELL} $name]} {
    incr taps
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    problem "cell $name has no known threshold flavour"
    continue
  }
  dict incr flavours $flavour
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
if {$cells == 0} {
  problem "no cells in $::env(DATABASE)"
  exit 1
}

foreach {flavour label} {L LVT R RVT SL SLVT} {
  puts [format "cell_mix: %-5s %6d cells  %5.1f%%" $label [dict get $flavours $flavour] \
    [expr {100.0 * [dict get $flavours $flavour] / $cells}]]
}
set slvt_share [expr {double([dict get $flavours SL]) / $cells}]
puts [format "cell_mix: SLVT share %.1f%% of %d cells, at most %.0f%%" \
  [expr {100 * $slvt_share}] $cells [expr {100 * $slvt_limit}]]
if {$slvt_share > $slvt_limit} {
  problem [format "SLVT share %.1f%% over %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
}

# ---------------------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------------------

set core_area [area [$block getCoreArea]]
if {$core_area <= 0 || $macros == 0} {
  problem "no core area or no macros in $::env(DATABASE)"
  exit 1
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "cell_mix: utilization %.1f%% (%.0f um2 of cells with %d taps, %.0f um2 in %d macros, core %.0f um2), at most %.0f%%" \
  [expr {100 * $utilization}] $cell_area $taps $macro_area $macros $core_area [expr {100 * $utilization_limit}]]
if {$utilization > $utilization_limit} {
  problem [format "utilization %.1f%% over %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
}

if {$problems > 0} {
  puts "CELL MIX FAIL ([file tail $::env(DATABASE)])"
  exit 1
}
puts "CELL MIX PASS ([file tail $::env(DATABASE)])"
