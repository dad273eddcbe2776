# ---------------------------------------------------------------------------
# final_prepare.tcl    Strap resistance and routed Vt swaps
# ---------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report (PSM-0021). The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Extraction drops the router's patches from the database, so the swaps are
# found in a session of their own and applied here before it is written.
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
  $::env(FLOW_DIR)/final_swaps.tcl >@ stdout 2>@ stderr
source $::env(OBJECTS_DIR)/6_swaps.tcl
