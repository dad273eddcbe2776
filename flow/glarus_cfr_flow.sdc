# ---------------------------------------------------------------------------
# glarus_cfr_flow.sdc    Implementation constraints for the flow
# ---------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/constraints/glarus_cfr_func.sdc

# ---------------------------------------------------------------------------
# Test pins left free
# ---------------------------------------------------------------------------

# The flow times the functional clocks with scan_en and test_mode free, so
# that shift paths get hold repair and gated registers stay timed.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# Both pins are static in every sign-off mode, where case analysis holds them.
set_false_path -from [get_ports {test_mode scan_en}]
