# ---------------------------------------------------------------------------
# write_netlist.tcl    Logical netlist of a block database
# ---------------------------------------------------------------------------
#
# Usage: openroad -exit -no_init scripts/write_netlist.tcl, with DATABASE and
# NETLIST in the environment.

read_db $::env(DATABASE)

# Taps, fillers and decaps have no signal pins and no Liberty function.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
puts "write_netlist: $::env(NETLIST) from $::env(DATABASE), [llength $physical] physical masters left out"
