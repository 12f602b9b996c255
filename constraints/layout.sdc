# Layout constraints

source [file join [file dirname [info script]] func.sdc]

# Port gate of host_ready, one clk period from its clock pin
# func leaves the path false. For the layout's placement and repairs it is
# bounded instead, from the register without clock latency, by one period
# plus the pin's 2.0 ns output delay, so that it reaches the pin within one
# period of port_gate's clock pin.
unset_path_exceptions -setup -from [get_cells core.receiver.port_gate*] -to [get_ports host_ready]
set_max_delay [expr {$clk_period + 2.0}] -ignore_clock_latency \
    -from [get_cells core.receiver.port_gate*] -to [get_ports host_ready]
