# ============================================================================
# shift.sdc
# Scan shift mode constraints of sundress_tpd, low-power revision
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 20.0 [get_ports clk]
create_clock -name ring_clk -period 20.0 [get_ports ring_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Shift selects the scan data of every flop and holds the macro enables low
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers and opens every clock gate
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk ports
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival clk]
set core_inputs  [get_ports {rst_n llr_in_valid llr_in_first llr_in_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {llr_in_ready hd_out_valid hd_out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$core_outside -max 6.0 $core_inputs
set_input_delay  {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 6.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# ----------------------------------------------------------------------------
# ring_clk ports
# ----------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs  [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[8]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[8]}]

set_input_delay  {*}$ring_outside -max 6.0 $ring_inputs
set_input_delay  {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 6.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------
source constraints/lowpower/crossings.sdc
