# Hold repair in the test modes

source [file join [file dirname [info script]] settings.tcl]

# Read both corners and the tree
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $layout_dir/cts_func.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {via resistance} $via_resistance {
    set_layer_rc -via $via -resistance $resistance
}
set_wire_rc -signal -layers $signal_rc_layers
set_wire_rc -clock -layers $clock_rc_layers

# Time the design as in capture
# In capture and shift the tester's inputs count from clk's edge at its pin
# with no minimum delay, while the registers see clk after the tree's
# insertion, so the paths from the inputs to their first registers need
# delay. func bounds most of them as asynchronous and repairs none.
set ::clock_tree_built 1
read_sdc constraints/capture.sdc
estimate_parasitics -placement
report_worst_slack -min

# Repair hold only, and leave setup to the repairs of func
repair_timing -hold -hold_margin $test_hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -min
report_tns -min

write_db $layout_dir/cts.odb
puts "hold_test: done"
