# Repair of every mode after the tree

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] modes.tcl]

# Read both corners, the tree and every mode
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $layout_dir/cts_func.odb
read_modes $func_sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {via resistance} $via_resistance {
    set_layer_rc -via $via -resistance $resistance
}
set_wire_rc -signal -layers $signal_rc_layers
set_wire_rc -clock -resistance [lindex [clock_wire_rc] 0] -capacitance [lindex [clock_wire_rc] 1]
estimate_parasitics -placement
report_scenes "repair_modes: before"

# Repair setup and hold in func, shift and capture at once
# In shift and capture the tester's inputs count from clk's edge at its pin
# with no minimum delay, while the registers see clk after the tree's
# insertion, so the paths from the inputs to their first registers need
# delay that func must leave in place.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $test_hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_scenes "repair_modes: after"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

write_db $layout_dir/cts.odb
puts "repair_modes: done"
