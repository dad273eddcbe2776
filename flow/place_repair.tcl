# ---------------------------------------------------------------------------
# place_repair.tcl    Setup repair before legalization
# ---------------------------------------------------------------------------

# The stock placement stage repairs only slew and load. Setup is repaired
# here too, with sizing and Vt swaps, so the clock tree starts from a netlist
# near the period.
estimate_parasitics -placement
repair_timing_helper -setup
