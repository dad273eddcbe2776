# ---------------------------------------------------------------------------
# final_timing.tcl    Routed timing at each corner
# ---------------------------------------------------------------------------

# The stock report reads the SPEF once, which leaves the fast corner's hold
# a few ps off. The kit has one set of extraction rules, so the same SPEF is
# read for each corner.
set spef $::env(RESULTS_DIR)/6_final.spef
read_spef -corner slow $spef
read_spef -corner fast $spef

sta::redirect_file_begin $::env(REPORTS_DIR)/6_corner_timing.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {slow fast} {
  puts "Corner $corner"
  report_clock_skew -setup -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
sta::redirect_file_end
