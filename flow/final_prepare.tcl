# ---------------------------------------------------------------------------
# final_prepare.tcl    Routed Vt swaps
# ---------------------------------------------------------------------------

# Extraction drops the router's patches from the database, so the swaps are
# found in a session of their own and applied here before it is written.
exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
  $::env(FLOW_DIR)/final_swaps.tcl >@ stdout 2>@ stderr
source $::env(OBJECTS_DIR)/6_swaps.tcl
