# ---------------------------------------------------------------------------
# synth_units.tcl    Units that keep their hierarchy in synthesis
# ---------------------------------------------------------------------------

# The RTL reader names each module after its instance, so the units are
# matched by module name prefix.
foreach unit {
  input_stage crest_factor_reducer peak_detector coefficient_unit peak_selector
  pulse_dispatch pulse_generator pulse_canceller delay_line predistorter
  output_stage reg_file cfg_bridge
} {
  setattr -mod -set keep_hierarchy 1 "${unit}\$*"
}
