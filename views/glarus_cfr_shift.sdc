# ---------------------------------------------------------------------------
# glarus_cfr_shift.sdc    Scan shift mode constraints
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The RAM views are typical only, so their delays carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Scan mode: test_mode high feeds each domain's reset from its pin, through
# the two flip-flops that align its assertion.
set_case_analysis 1 [get_ports test_mode]
# Shift: scan_en high selects the scan inputs and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Port drive and load
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Written by write_views.tcl from glarus_cfr_shift.sdc. Every port delay
# counts from the clock edge at the block's pin and holds the SS arrival at
# the register nearest the mean arrival of its clock, late for -max and
# early for -min, taken off an output delay. The clocks must be propagated.
#   clk_core   late   261.05 ps   early   230.17 ps
#   clk_cfg    late   120.39 ps   early   103.66 ps

# ---------------------------------------------------------------------------
# clk_core: samples and scan chains 0 to 14
# ---------------------------------------------------------------------------

set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid scan_in[0] scan_in[1] scan_in[2]
  scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
  scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay -max 5261.05 -clock clk_core $core_inputs
set_input_delay -min 230.17 -clock clk_core $core_inputs

set core_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid scan_out[0] scan_out[1] scan_out[2]
  scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
  scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay -max 4738.95 -clock clk_core $core_outputs
set_output_delay -min -230.17 -clock clk_core $core_outputs

# ---------------------------------------------------------------------------
# clk_cfg: register port and scan chain 15
# ---------------------------------------------------------------------------

set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[15]}]
set_input_delay -max 5120.39 -clock clk_cfg $register_inputs
set_input_delay -min 103.66 -clock clk_cfg $register_inputs

set register_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[15]}]
set_output_delay -max 4879.61 -clock clk_cfg $register_outputs
set_output_delay -min -103.66 -clock clk_cfg $register_outputs

# ---------------------------------------------------------------------------
# Resets (north)
# ---------------------------------------------------------------------------

# The reset pins are asynchronous to the shift clocks. Bound the wire to one
# clk_core period and drop the hold and removal checks.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
# Asynchronous reset pins: assertion is not timed against any clock edge.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# ---------------------------------------------------------------------------
# Crossings between clk_cfg and clk_core
# ---------------------------------------------------------------------------

# Every chain stays in one clock domain, so only the register bridge's
# functional bundles cross. Bound each direction as in functional mode.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Bridge request bundle, asynchronous to clk_core: no hold relation exists.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Bridge response bundle, asynchronous to clk_cfg: no hold relation exists.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
