# ---------------------------------------------------------------------------
# grt_hold.tcl    Hold repair against the extraction's wire loads
# ---------------------------------------------------------------------------

# The platform's layer capacitances, which every estimate of the flow uses,
# lie about a third above the kit's extraction. At FF every delay then reads
# about 12% long, and hold, which rests on delay, reads high: the RAM inputs
# need 90 to 110 ps of data delay for their 50 ps hold time and lost up to
# 11 ps between global route and extraction. Hold is repaired once more here
# with the signal layers' capacitance scaled to the extraction. Setup keeps
# the platform's values, which err on its safe side.
set capacitance_scale 0.65

# Layer values as the platform sets them
proc platform_layers {} {
  set file $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
    set file $::env(LAYER_PARASITICS_FILE)
  }
  set channel [open $file]
  set layers {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer resistance capacitance]} {
      lappend layers [list $layer $resistance $capacitance]
    }
  }
  close $channel
  if {[llength $layers] == 0} {
    error "grt_hold: no layer values in $file"
  }
  return $layers
}

proc set_layers {scale} {
  foreach entry [platform_layers] {
    lassign $entry layer resistance capacitance
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}

# ---------------------------------------------------------------------------
# Hold at the extraction's loads
# ---------------------------------------------------------------------------

set_layers $capacitance_scale
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
repair_timing_helper -hold

global_route -start_incremental
detailed_placement
global_route -end_incremental

# ---------------------------------------------------------------------------
# Platform values again
# ---------------------------------------------------------------------------

set_layers 1.0
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
