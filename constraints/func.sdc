# ============================================================================
# func.sdc
# Functional mode: main, TDM and ring clocks with the DAC outputs
# ============================================================================

set clk_period      8.138
set tdm_period      40.69
set ring_period     50.0
set hold_margin     0.05

# ----------------------------------------------------------------------------
# Main clock
# ----------------------------------------------------------------------------
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
set_clock_uncertainty -hold  $hold_margin                [get_clocks clk]

# ----------------------------------------------------------------------------
# Forwarded DAC clocks
# ----------------------------------------------------------------------------
# Each DAC clock is high for two of the five clk cycles of a code period. It
# rises at the fourth rising clk edge (three cycles after the launch edge at
# the first) and falls at the sixth.
create_generated_clock -name dac_clk_e -source [get_ports clk] \
  -edges {7 11 17} [get_ports dac_clk_e]
create_generated_clock -name dac_clk_s -source [get_ports clk] \
  -edges {7 11 17} [get_ports dac_clk_s]
set_clock_uncertainty -setup [expr {0.03 * 5 * $clk_period}] [get_clocks {dac_clk_e dac_clk_s}]
set_clock_uncertainty -hold  $hold_margin                    [get_clocks {dac_clk_e dac_clk_s}]

# ----------------------------------------------------------------------------
# TDM bit clock
# ----------------------------------------------------------------------------
create_clock -name tdm_bclk -period $tdm_period [get_ports tdm_bclk]
set_clock_uncertainty -setup [expr {0.03 * $tdm_period}] [get_clocks tdm_bclk]
set_clock_uncertainty -hold  $hold_margin                [get_clocks tdm_bclk]

# ----------------------------------------------------------------------------
# Ring clock
# ----------------------------------------------------------------------------
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup [expr {0.03 * $ring_period}] [get_clocks ring_clk]
set_clock_uncertainty -hold  $hold_margin                 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode holds test_mode low, which selects the functional clocks
set_case_analysis 0 [get_ports test_mode]
# The layout flow leaves scan_en free (LDG_SCAN_FREE), so that shift paths
# get their hold repair too.
if {![info exists ::env(LDG_SCAN_FREE)]} {
  # Functional mode holds scan_en low
  set_case_analysis 0 [get_ports scan_en]
}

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
# DAC outputs
# ----------------------------------------------------------------------------
set dac_east  [get_ports {dac0_d[*] dac1_d[*]}]
set dac_south [get_ports {dac2_d[*] dac3_d[*]}]
set_output_delay -clock dac_clk_e -max 16.0 $dac_east
set_output_delay -clock dac_clk_e -min -4.0 $dac_east
set_output_delay -clock dac_clk_s -max 16.0 $dac_south
set_output_delay -clock dac_clk_s -min -4.0 $dac_south

# Codes are launched only at the clk edge three cycles before the DAC clock
# rises, and change in no other cycle (asserted by the testbench). Setup is
# therefore checked from that launch edge, and hold against the next launch
# edge, two cycles after the capture edge.
set_multicycle_path -setup -start 3 -from [get_clocks clk] -to [get_clocks {dac_clk_e dac_clk_s}]
# Hold pairs with the setup multicycle above: the next code leaves its
# register two clk cycles after the capture edge.
set_multicycle_path -hold -start 4 -from [get_clocks clk] -to [get_clocks {dac_clk_e dac_clk_s}]

# ----------------------------------------------------------------------------
# TDM inputs
# ----------------------------------------------------------------------------
set tdm_inputs [get_ports {tdm_fs tdm_sd}]
set_input_delay -clock tdm_bclk -max 18.0 $tdm_inputs
set_input_delay -clock tdm_bclk -min 2.0  $tdm_inputs

# ----------------------------------------------------------------------------
# Ring interface
# ----------------------------------------------------------------------------
set ring_inputs [get_ports {ring_sel ring_din}]
set_input_delay  -clock ring_clk -max [expr {0.4 * $ring_period}] $ring_inputs
set_input_delay  -clock ring_clk -min 0.0                         $ring_inputs
set_output_delay -clock ring_clk -max [expr {0.4 * $ring_period}] [get_ports ring_dout]
set_output_delay -clock ring_clk -min 0.0                         [get_ports ring_dout]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# Scan inputs change 40% of the period after the clock, as in capture mode.
set_input_delay  -clock clk -max [expr {0.4 * $clk_period}] [get_ports {scan_in[*]}]
set_input_delay  -clock clk -min [expr {0.4 * $clk_period}] [get_ports {scan_in[*]}]
set_output_delay -clock clk -max [expr {0.2 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0                        [get_ports {scan_out[*]}]
# The scan outputs carry shift data only, which the tester strobes in shift
# mode at 40 ns. At speed only their hold is checked.
set_false_path -setup -to [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs and status outputs
# ----------------------------------------------------------------------------
# Reset and trigger are resynchronized on chip, so their delay to the first
# synchronizer stage is only bounded, to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n trig}]
# An asynchronous input has no hold requirement
set_false_path -hold -from [get_ports {rst_n trig}]

# The host reads the status pins asynchronously, so their delay from the
# status register is only bounded, to one clk period.
set_max_delay $clk_period -ignore_clock_latency -to [get_ports {stat_run stat_fault}]
# A pin read asynchronously has no hold requirement
set_false_path -hold -to [get_ports {stat_run stat_fault}]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# TDM slots cross to clk as a held word qualified by a synchronized toggle.
# The word must settle within one clk period, before the synchronizer can
# release it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tdm_bclk] -to [get_clocks clk]
# Held data across a synchronizer has no hold requirement
set_false_path -hold -from [get_clocks tdm_bclk] -to [get_clocks clk]

# The TDM soft reset and acknowledge reach the TDM domain through
# synchronizers, bounded in the same way.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tdm_bclk]
# Synchronized paths have no hold requirement
set_false_path -hold -from [get_clocks clk] -to [get_clocks tdm_bclk]

# Ring frames and their request toggle cross to clk as held data
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Held data across a synchronizer has no hold requirement
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Responses and the acknowledge toggle cross back to the ring as held data
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Held data across a synchronizer has no hold requirement
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
