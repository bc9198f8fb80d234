# ============================================================================
# clock_tree_skewed.sdc
# Clock of the skewed clock-tree test database
# ============================================================================

create_clock -name clk -period 8.138 [get_ports clk]
set_propagated_clock [all_clocks]
