# ============================================================================
# func.sdc
# Functional mode constraints of sundress_tpd, low-power revision
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 8.47 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift off in functional operation, so every scan flop takes its
# functional data and the macro enables are free
set_case_analysis 0 [get_ports scan_en]
# Reset bypass and clock gate test enable off in functional operation
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk ring_clk rst_n ring_rst_n llr_in_* ring_in_* scan_in[*]}]

set_load 0.010 [get_ports llr_in_ready]
set_load 0.020 [get_ports {hd_out_valid hd_out_data[*]}]
set_load 0.010 [get_ports {ring_out_valid ring_out_data[*]}]
set_load 0.010 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk: LLR input, west edge
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival clk]
set llr_inputs   [get_ports {llr_in_valid llr_in_first llr_in_data[*]}]

set_input_delay  {*}$core_outside -max 3.8 $llr_inputs
set_input_delay  {*}$core_outside -min 0.0 $llr_inputs
set_output_delay {*}$core_outside -max 3.8 [get_ports llr_in_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports llr_in_ready]

# ----------------------------------------------------------------------------
# clk: hard-decision output, east edge
# ----------------------------------------------------------------------------
set hd_outputs [get_ports {hd_out_valid hd_out_data[*]}]

set_output_delay {*}$core_outside -max 4.2 $hd_outputs
set_output_delay {*}$core_outside -min 0.0 $hd_outputs

# ----------------------------------------------------------------------------
# clk: scan ports in capture
# ----------------------------------------------------------------------------
# The tester drives and samples the scan ports at the shift budget in this
# mode too, so the capture cycle's paths to scan_out stay timed.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core_outside -max 6.0 $core_scan_in
set_input_delay  {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 6.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

# ----------------------------------------------------------------------------
# ring_clk: register ring, north edge
# ----------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay  {*}$ring_outside -min 0.0  $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0  $ring_outputs

set_input_delay  {*}$ring_outside -max 6.0 [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 6.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and ring_rst_n are asynchronous to both clocks and enter only the
# first flop of their reset synchronizer. The input delay only names the
# domain, the wire is bounded to one period of that domain instead of timed
# against the clock edge, and hold does not apply.
set_input_delay 0.0 {*}$core_outside [get_ports rst_n]
# Asynchronous core reset, bounded to one clk period
set_max_delay 8.47 -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous core reset, so no hold check
set_false_path -hold -from [get_ports rst_n]

set_input_delay 0.0 {*}$ring_outside [get_ports ring_rst_n]
# Asynchronous ring reset, bounded to one ring_clk period
set_max_delay 50.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# Asynchronous ring reset, so no hold check
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------
source constraints/lowpower/crossings.sdc
