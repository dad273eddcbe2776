# ---------------------------------------------------------------------------
# grt_prepare.tcl    Fanout limit for the global-route repair
# ---------------------------------------------------------------------------

# A net of the predistorter's multipliers with 71 loads was routed over
# 91 um of M2 and M3 and reached 330 ps of slew at its far sinks against the
# 320 ps limit, where the estimate of placement gave it about half that. The
# repair that follows global route therefore splits every signal net of more
# than 40 loads, so that no routed tree spans a whole multiplier.
set_max_fanout 40 [current_design]
