# Output port skew at the pins

source [file join [file dirname [info script]] read_layout.tcl]
set data_ports {dac_x[*] dac_y[*] dac_dwell[*] dac_valid}
set clock_port dac_clk
set setup_budget 7.5
set hold_budget 0.0
set design [setting CHECK_DESIGN [final_database]]
set spef_dir [setting SPEF_DIR build/signoff/pipsissewa/parasitics]
puts "check_port_skew: reading $design, parasitics from $spef_dir"
set block [read_layout $design]
read_corners
set ::clock_tree_built 1
read_sdc $func_sdc
read_parasitics $spef_dir
set period [get_property [get_clocks $clock_port] period]
set ports [get_ports $data_ports]
puts "check_port_skew: [llength $ports] data pins against $clock_port, period $period ns"

# Find each pin's data arrival against the forwarded clock's edge
# The setup path gives the latest change before the edge, the hold path the
# earliest change after it, each against the clock edge that its check takes.
# Both are taken at the ports, outside the pads, where the board sees them.
# The path objects give seconds.
set misses 0
foreach corner [dict keys $corner_libs] {
    set before {}
    set after {}
    set setup_clock {}
    set hold_clock {}
    foreach port $ports {
        set name [get_full_name $port]
        set late [lindex [find_timing_paths -to $port -path_delay max -corner $corner] 0]
        set early [lindex [find_timing_paths -to $port -path_delay min -corner $corner] 0]
        if {$late eq "" || $early eq ""} {
            puts "  $corner: no path to $name"
            incr misses
            continue
        }
        set arrival [expr {1e9 * [$late data_arrival_time]}]
        set edge [expr {1e9 * [$late target_clk_arrival]}]
        lappend before [list [expr {$edge - $arrival}] $name]
        lappend setup_clock [expr {$edge - 1e9 * [$late target_clk_time]}]
        set arrival [expr {1e9 * [$early data_arrival_time]}]
        set edge [expr {1e9 * [$early target_clk_arrival]}]
        lappend after [list [expr {$arrival - $edge}] $name]
        lappend hold_clock [expr {$edge - 1e9 * [$early target_clk_time]}]
    }
    if {[llength $before] == 0} {
        continue
    }

    # Report the window in which the data changes and the margin on each side
    lassign [lindex [lsort -real -index 0 $before] 0] least_before before_pin
    lassign [lindex [lsort -real -index 0 $after] 0] least_after after_pin
    set spread [expr {$period - $least_before - $least_after}]
    set setup_margin [expr {$least_before - $setup_budget}]
    set hold_margin [expr {$least_after - $hold_budget}]
    puts "check_port_skew: $corner"
    puts [format "  %-28s %.3f ns after its clk edge in setup, %.3f ns in hold" "$clock_port at its pin" \
        [tcl::mathfunc::min {*}$setup_clock] [tcl::mathfunc::max {*}$hold_clock]]
    puts [format "  %-28s %.3f ns, from %.3f ns before the edge to %.3f ns after it" "data change window" \
        $spread $least_before $least_after]
    puts [format "  %-28s %.3f ns at %s, %.2f ns before the edge needed" "setup margin" \
        $setup_margin $before_pin $setup_budget]
    puts [format "  %-28s %.3f ns at %s, %.2f ns after the edge needed" "hold margin" \
        $hold_margin $after_pin $hold_budget]
    if {$setup_margin < 0.0 || $hold_margin < 0.0} {
        incr misses
    }
}

if {$misses > 0} {
    puts "check_port_skew: FAIL"
    exit 1
}
puts "check_port_skew: PASS"
exit 0
