# Scan shift mode

# Core clock, from the tester
# In test mode the clock muxes put every domain on clk.
create_clock -name clk -period 40.0 [get_ports clk]

# Clock margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift mode
# The tester holds test_mode and scan_en high and rst_n released while it shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Board
# The kit's capacitance unit is 1 pF. Tester drivers are taken to reach the
# input pads with 1 ns edges, well inside the pads' tables (0.12 to 3.5 ns).
set_load 10.0 [all_outputs]
set_input_transition 1.0 [all_inputs]
set_max_fanout 8 [current_design]

# Port budgets count from each clock's edge at its pin, where the board's
# budgets are given.
set core_clock [list -clock clk]

# Every other port, against clk
set_input_delay {*}$core_clock -max 8.0 [all_inputs -no_clocks]
set_input_delay {*}$core_clock -min 0.0 [all_inputs -no_clocks]
set data_outputs [get_ports {scan_out host_ready spi_miso dac_valid dac_x[*] dac_y[*] dac_dwell[*]}]
set_output_delay {*}$core_clock -max 8.0 $data_outputs
set_output_delay {*}$core_clock -min 0.0 $data_outputs

# dac_clk, against the falling edge
# Its register runs on the falling edge of clk, so the tester strobes the pin
# on that edge.
set_output_delay {*}$core_clock -clock_fall -max 8.0 [get_ports dac_clk]
set_output_delay {*}$core_clock -clock_fall -min 0.0 [get_ports dac_clk]
