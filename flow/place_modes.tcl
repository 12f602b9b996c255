# Placed timing in one mode

source [file join [file dirname [info script]] settings.tcl]
set mode $env(MODE)
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $layout_dir/place.odb
read_sdc constraints/$mode.sdc

# Set the wire parasitics as placement did
foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {via resistance} $via_resistance {
    set_layer_rc -via $via -resistance $resistance
}
set_wire_rc -signal -layers $signal_rc_layers
set_wire_rc -clock -layers $clock_rc_layers
estimate_parasitics -placement

# Report the slow corner's setup slack
report_checks -path_delay max -group_path_count $timing_path_count -format summary \
    > $layout_dir/place_${mode}_summary.rpt
puts "place_modes: $mode"
report_wns
report_tns
