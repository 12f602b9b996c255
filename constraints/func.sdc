# Functional mode

# Core clock
# Both parts close at 7.5 ns (133.3 MHz), and their masks also run at 8.5 ns
# as the 117.6 MHz grade, which its checks time with CLK_PERIOD_NS.
set clk_period 7.5
if {[info exists ::env(CLK_PERIOD_NS)]} {
    set clk_period $::env(CLK_PERIOD_NS)
}
create_clock -name clk -period $clk_period [get_ports clk]

# Host port clock
create_clock -name host_clk -period 10.0 [get_ports host_clk]

# SPI clock
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# Output port clocks
# dac_clk_data is defined on the clock mux behind the divider register, because
# the tree builder fails on a clock defined on the divider's own output. It
# rises with the first clk edge and falls with the third.
create_generated_clock -name dac_clk_data -source [get_ports clk] -edges {1 3 5} \
    [get_pins core.dac_port.data_clock_mux.mux/X]

# dac_clk is forwarded from the falling-edge register, which loads the inverse of
# dac_clk_data. It rises with the fourth clk edge, 1.5 clk periods after
# dac_clk_data, so the output word changes 1.5 periods before and half a
# period after each rise.
create_generated_clock -name dac_clk -source [get_ports clk] -edges {4 6 8} [get_ports dac_clk]

# Output register clock mux
# Outside a core reset the output registers run on dac_clk_data. In reset
# the mux gives them clk so that they clear, and no word leaves through them
# then, so func times them on dac_clk_data alone: the mux's clk arc is cut.
# A case value on the select instead left placement at -2.94 ns on
# unrelated paths (shot queue to window), which this form does not.
set_disable_timing -from A1 -to X [get_cells core.dac_port.data_clock_mux.mux]

# Clock margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    unset_clock_latency -source [get_clocks dac_clk]
    set_propagated_clock [all_clocks]
} else {
    # Give the forwarded clock its register and pad delay until the tree is built.
    # An ideal dac_clk would leave out the 5 ns of its own pad, which the data
    # pads count, and show the output port short by that much.
    set_clock_latency -source 5.0 [get_clocks dac_clk]
}

# Functional mode
# Both test inputs are tied low on the board in normal operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Shot-queue bank reads of the large-field part
# Its banks are read over two cycles: each capture register loads on the
# second edge after its own bank's read, and the bank is accessed on no edge
# in between. The assertions in the shot queue check both rules in every
# testbench run. Only the path from a bank to its own capture register gets
# the second cycle, and hold stays at the launch edge. The level's flow and
# sign-off give QUEUE_READ_CYCLES.
set queue_read_cycles 1
if {[info exists ::env(QUEUE_READ_CYCLES)]} {
    set queue_read_cycles $::env(QUEUE_READ_CYCLES)
}
if {$queue_read_cycles == 2} {
    foreach bank {0 1 2 3} {
        set bank_memory [get_cells core.queue.banks.shot_ram_$bank.memory]
        set bank_capture [get_cells "core.queue.capture_word\[$bank\]*"]
        set_multicycle_path 2 -setup -from $bank_memory -to $bank_capture
        set_multicycle_path 1 -hold -from $bank_memory -to $bank_capture
    }
}

# Board
# The kit's capacitance unit is 1 pF. Board drivers are taken to reach the
# input pads with 1 ns edges, well inside the pads' tables (0.12 to 3.5 ns).
set_load 10.0 [all_outputs]
set_input_transition 1.0 [all_inputs]
set_max_fanout 8 [current_design]

# Port budgets count from each clock's edge at its pin, where the board's
# budgets are given.
set core_clock [list -clock clk]
set host_clock [list -clock host_clk]
set spi_clock [list -clock spi_sclk]

# Host port
set host_inputs [get_ports {host_data[*] host_valid}]
set_input_delay {*}$host_clock -max 4.5 $host_inputs
set_input_delay {*}$host_clock -min 0.8 $host_inputs
set_output_delay {*}$host_clock -max 2.0 [get_ports host_ready]
set_output_delay {*}$host_clock -min 0.0 [get_ports host_ready]

# SPI port
# spi_miso leaves its register at a rising edge of spi_sclk, and the host
# samples it at the next rising edge.
set_output_delay {*}$spi_clock -max 20.0 [get_ports spi_miso]
set_output_delay {*}$spi_clock -min 0.0 [get_ports spi_miso]

# Output port, against dac_clk at its pin
set dac_outputs [get_ports {dac_x[*] dac_y[*] dac_dwell[*] dac_valid}]
set_output_delay -clock dac_clk -max 7.5 $dac_outputs
set_output_delay -clock dac_clk -min 0.0 $dac_outputs

# Test ports and asynchronous inputs
# rst_n and dac_ready take the same 20% of clk as the test ports, and the
# bounds below count from there.
set other_inputs [get_ports {scan_in scan_en test_mode rst_n dac_ready}]
set_input_delay {*}$core_clock -max 1.5 $other_inputs
set_input_delay {*}$core_clock -min 0.0 $other_inputs
set_output_delay {*}$core_clock -max 1.5 [get_ports scan_out]
set_output_delay {*}$core_clock -min 0.0 [get_ports scan_out]

# Scan ports, unused in func
# scan_in reaches only the scan data pins, which scan_en = 0 deselects. Both
# ports are timed in shift and capture; in func test_mode = 0 holds scan_out
# low, so no path reaches it.
set_false_path -from [get_ports scan_in]

# Host FIFO pointers and flush answer, host_clk to clk
# Each bit enters a sync_2ff, and the write pointer is Gray-coded, so only the
# wire to the first stage needs a bound.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]

# Host FIFO read pointer and flush request, clk to host_clk
# Each bit enters a sync_2ff in the host domain, and the read pointer is
# Gray-coded.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]

# Port gate of host_ready, clk to the pin
# port_gate, a copy of port_open, closes the host port from the core side
# whether or not host_clk runs, so its fall reaches the pin asynchronously
# to host_clk by design. It rises only while ready_register is 0, so
# host_ready never rises through it, and the path is not timed here. Its
# fall must reach the pin within one clk period of port_gate's clock pin,
# which the interface specification's 8 clk cycles from rst_n count on; a
# bound of one period, less the pin's 2.0 ns output delay, leaves too little
# for the pad, and none may be longer. constraints/layout.sdc holds the path
# to one period for the layout's repairs, and scripts/check_port_gate.tcl
# measures it. The copy drives host_ready alone: synthesis gates no clock
# whose enable starts at a register with an exception.
set_false_path -from [get_cells core.receiver.port_gate*] -to [get_ports host_ready]

# SPI pins, oversampled in clk
# spi_sclk, spi_cs_n and spi_mosi enter sync_2ff stages of equal depth, and the
# core takes spi_mosi at the clk edge that first shows spi_sclk high. spi_mosi
# settles 5 ns before that rise at the pins, so its path to its first stage
# may be at most 5 ns, less the stage's sampling window (0.35 ns) and the clk
# skew between the stages (0.3 ns), longer than the spi_sclk path. The
# spi_sclk path is held to at least 1.0 ns and the others to at most 5.35 ns,
# which bounds that difference at every corner. The test modes need this much
# delay on all three paths for hold anyway. The pins carry no input delay for
# their 20 ns budget, because it would count against these bounds. The scan
# lock-up latch that hands the chain from the spi_sclk registers to clk falls
# under the same minimum, which shift needs there too.
set spi_sclk_min_delay 1.0
set spi_data_max_delay [expr {$spi_sclk_min_delay + 5.0 - 0.35 - 0.3}]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_min_delay $spi_sclk_min_delay -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_max_delay $spi_data_max_delay -ignore_clock_latency -from $spi_inputs -to [get_clocks clk]
set_false_path -hold -from $spi_inputs -to [get_clocks clk]
# Held MISO bit, clk to spi_sclk
# The core changes the held bit only just after it has seen a rising edge of
# spi_sclk, or outside a frame, so the bit is stable for tens of ns around the
# next rising edge. Nothing in the timer shows this: it rests on the assertion
# held_bit_stable in the SPI register unit, which every testbench run checks.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]

# dac_ready, asynchronous from the board
# It enters a sync_2ff in clk.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports dac_ready] -to [get_clocks clk]
set_false_path -hold -from [get_ports dac_ready]

# rst_n, asynchronous
# It enters the reset synchronisers of clk and host_clk.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks {clk host_clk}]
set_false_path -hold -from [get_ports rst_n]
