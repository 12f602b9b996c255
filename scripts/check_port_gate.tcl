# Port gate of host_ready

source [file join [file dirname [info script]] read_layout.tcl]
set design [setting CHECK_DESIGN [final_database]]
set spef_dir [setting SPEF_DIR build/signoff/pipsissewa/parasitics]
puts "check_port_gate: reading $design, parasitics from $spef_dir"
set block [read_layout $design]
read_corners
set ::clock_tree_built 1
read_sdc $func_sdc
read_parasitics $spef_dir

# Take the bound from the clock
# The interface specification counts host_ready's fall at a reset to 8 clk
# cycles: port_gate falls at most 6 cycles after rst_n, and its path to the
# pin must take at most one more, from port_gate's clock pin.
set bound [setting GATE_BOUND_NS [get_property [get_clocks clk] period]]
set gate [get_cells core.receiver.port_gate*]
if {[llength $gate] != 1} {
    puts "check_port_gate: FAIL, found [llength $gate] port_gate registers"
    exit 1
}

# Time the path that func leaves out
# The false path is taken back for this check alone, and the path is read
# without the pin's output delay, from the register's clock pin to the pin.
unset_path_exceptions -from $gate -to [get_ports host_ready]
set misses 0
foreach corner [dict keys $corner_libs] {
    set path [lindex [find_timing_paths -from $gate -to [get_ports host_ready] -path_delay max \
        -corner $corner -unconstrained] 0]
    if {$path eq ""} {
        puts "  $corner: no path from [get_full_name $gate] to host_ready"
        incr misses
        continue
    }
    set clock_pin [expr {1e9 * [$path source_clk_latency]}]
    set arrival [expr {1e9 * [$path data_arrival_time] - $clock_pin}]
    puts [format "  %-18s %.3f ns from port_gate's clock pin to host_ready, bound %.3f ns" $corner $arrival $bound]
    if {$arrival > $bound} {
        incr misses
    }
}

if {$misses > 0} {
    puts "check_port_gate: FAIL"
    exit 1
}
puts "check_port_gate: PASS"
exit 0
