# Routed design for an ECO on a copy

source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] .. flow modes.tcl]

# Read both corners, the routed design and every mode, as the ECO stage does
proc read_routed {design} {
    global slow_libs fast_libs func_sdc dont_use_cells signal_layers clock_layers
    global layer_rc via_resistance signal_rc_layers clock_rc_layers layer_adjustments
    define_corners slow fast
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
    read_layout $design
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
    set_wire_rc -clock -layers $clock_rc_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    return [ord::get_db_block]
}
