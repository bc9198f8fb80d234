# ============================================================================
# shift.sdc
# Scan shift mode: clk alone at 25 MHz
# ============================================================================

set shift_period    40.0
set hold_margin     0.05

# ----------------------------------------------------------------------------
# Scan clock
# ----------------------------------------------------------------------------
# The TDM and ring domains take clk through their clock muxes in test mode,
# so clk is the only clock.
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks clk]
set_clock_uncertainty -hold  $hold_margin                  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Test mode selects clk for every domain and shift mode opens every clock gate
# and scan mux.
set_case_analysis 1 [get_ports test_mode]
# Shift selects the scan input of every flop
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates, drivers and loads
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [get_ports {dac0_d[*] dac1_d[*] dac2_d[*] dac3_d[*] dac_clk_e dac_clk_s ring_dout}]
set_load 5.0  [get_ports {scan_out[*] stat_run stat_fault}]

# ----------------------------------------------------------------------------
# Tester interface
# ----------------------------------------------------------------------------
# The tester changes every input a fifth of the period after the rising edge
# at the clock pin and holds it until then in the next cycle, and strobes the
# outputs a fifth of the period before the edge.
set test_inputs  [get_ports {scan_in[*] tdm_fs tdm_sd ring_sel ring_din tdm_bclk ring_clk}]
set test_outputs [get_ports {scan_out[*] dac0_d[*] dac1_d[*] dac2_d[*] dac3_d[*] dac_clk_e dac_clk_s ring_dout}]
set_input_delay  -clock clk -max [expr {0.2 * $shift_period}] $test_inputs
set_input_delay  -clock clk -min [expr {0.2 * $shift_period}] $test_inputs
set_output_delay -clock clk -max [expr {0.2 * $shift_period}] $test_outputs
set_output_delay -clock clk -min 0.0                          $test_outputs

# ----------------------------------------------------------------------------
# Asynchronous inputs and status outputs
# ----------------------------------------------------------------------------
# In test mode rst_n reaches every flop directly. Its delay is bounded to the
# main clock period, and hold does not apply because the tester holds it
# through the shift.
set_max_delay 8.138 -ignore_clock_latency -from [get_ports {rst_n trig}]
# An asynchronous input has no hold requirement
set_false_path -hold -from [get_ports {rst_n trig}]

# The status pins are read asynchronously. Their delay from the status
# register is bounded to one main clock period.
set_max_delay 8.138 -ignore_clock_latency -to [get_ports {stat_run stat_fault}]
# A pin read asynchronously has no hold requirement
set_false_path -hold -to [get_ports {stat_run stat_fault}]
