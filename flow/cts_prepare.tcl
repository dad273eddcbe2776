# ---------------------------------------------------------------------------
# cts_prepare.tcl    Clock wire estimate and RAM clock pins
# ---------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and above, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# RAM clock pins off the tree builder
# ---------------------------------------------------------------------------

# The tree builder gives macro sinks a tree of their own, balanced apart from
# the registers. The RAM clock pins are taken off clk_core here and join the
# built tree ahead of a clock gate (cts_repair.tcl).
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk_core] getNet]
set ::ram_clock_pins {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend pins [[$iterm getMTerm] getName]
      $iterm disconnect
    }
  }
  if {[llength $pins] == 0} {
    error "cts_prepare: [$inst getName] has no clock pin on clk_core"
  }
  lappend ::ram_clock_pins [list [$inst getName] $pins]
}
puts "cts_prepare: [llength $::ram_clock_pins] RAMs taken off clk_core"

# ---------------------------------------------------------------------------
# Clock gate drive
# ---------------------------------------------------------------------------

# The RTL's wrapper names the kit's smallest gate. A gate that drives its
# flip-flops without a tree of its own ends up last in the tree, so every
# gate is swapped for the LVT gate of three times the drive.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "cts_prepare: $swapped clock gates swapped to [$gate_master getName]"
