# ---------------------------------------------------------------------------
# glarus_cfr.sdc    Functional mode constraints
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk_core -period 889 [get_ports clk_core]
create_clock -name clk_cfg -period 4000 [get_ports clk_cfg]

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

# Functional mode: test_mode low selects the reset synchronizers.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan_en low selects functional data and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Port drive and load
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Written by write_views.tcl from glarus_cfr_func.sdc. Every port delay
# counts from the clock edge at the block's pin and holds the SS arrival at
# the register nearest the mean arrival of its clock, late for -max and
# early for -min, taken off an output delay. The clocks must be propagated.
#   clk_core   late   269.46 ps   early   234.16 ps
#   clk_cfg    late   123.86 ps   early   106.17 ps

# ---------------------------------------------------------------------------
# clk_core: sample input (west)
# ---------------------------------------------------------------------------

set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay -max 669.46 -clock clk_core $sample_inputs
set_input_delay -min 234.16 -clock clk_core $sample_inputs

# ---------------------------------------------------------------------------
# clk_core: sample output (east)
# ---------------------------------------------------------------------------

set sample_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_output_delay -max 85.54 -clock clk_core $sample_outputs
set_output_delay -min -234.16 -clock clk_core $sample_outputs

# ---------------------------------------------------------------------------
# clk_cfg: register port (north)
# ---------------------------------------------------------------------------

set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay -max 2123.86 -clock clk_cfg $register_inputs
set_input_delay -min 106.17 -clock clk_cfg $register_inputs

set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay -max 1876.14 -clock clk_cfg $register_outputs
set_output_delay -min -106.17 -clock clk_cfg $register_outputs

# ---------------------------------------------------------------------------
# Resets (north)
# ---------------------------------------------------------------------------

# The reset pins are asynchronous and reach only the synchronizers' reset
# inputs here. Bound the wire to one clk_core period and drop the removal check.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
# Asynchronous reset pins: assertion is not timed against any clock edge.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# ---------------------------------------------------------------------------
# Scan (north)
# ---------------------------------------------------------------------------

set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
  scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay -max 713.46 -clock clk_core $core_scan_inputs
set_input_delay -min 234.16 -clock clk_core $core_scan_inputs
set_input_delay -max 2123.86 -clock clk_cfg [get_ports {scan_in[15]}]
set_input_delay -min 106.17 -clock clk_cfg [get_ports {scan_in[15]}]

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay -max 174.54 -clock clk_core $core_scan_outputs
set_output_delay -min -234.16 -clock clk_core $core_scan_outputs
set_output_delay -max 1876.14 -clock clk_cfg [get_ports {scan_out[15]}]
set_output_delay -min -106.17 -clock clk_cfg [get_ports {scan_out[15]}]

# Scan data only moves in shift mode. In functional mode scan_en is held low,
# so nothing that scan_in sets is ever captured.
set_false_path -from [get_ports {scan_in[*]}]
# The chain ends carry no functional data, and timing them here would hold
# their registers to the port skew limits. They are timed in shift mode.
set_false_path -to [get_ports {scan_out[*]}]

# ---------------------------------------------------------------------------
# Crossings between clk_cfg and clk_core
# ---------------------------------------------------------------------------

# Only the register bridge's request and response bundles cross, each behind
# a two-stage synchronizer, with the bundle held stable while the request is
# up. Bound each direction to one clk_core period and drop the hold check.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Bridge request bundle, asynchronous to clk_core: no hold relation exists.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Bridge response bundle, asynchronous to clk_cfg: no hold relation exists.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
