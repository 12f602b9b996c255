# Clock arrival breakdown

source [file join [file dirname [info script]] read_layout.tcl]
set corner [setting CORNER slow_1p08V_125C]
set design [setting CHECK_DESIGN $layout_dir/signoff.odb]
set spef_dir [setting SPEF_DIR ""]
set parasitics [setting PARASITICS spef]
set output [setting OUTPUT build/clock_breakdown/$corner.csv]

proc fail {reason} {
    puts "clock_breakdown: FAIL, $reason"
    exit 1
}

# Read one corner, with sign-off parasitics or an estimate
if {![dict exists $corner_libs $corner]} {
    fail "unknown corner $corner"
}
set corner_libs [dict filter $corner_libs key $corner]
if {[catch {set block [read_layout $design]} message]} {
    fail $message
}
read_corners
set ::clock_tree_built 1
read_sdc $func_sdc
foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {via resistance} $via_resistance {
    set_layer_rc -via $via -resistance $resistance
}
set_wire_rc -signal -layers $signal_rc_layers
set_wire_rc -clock -layers [setting CLOCK_RC_LAYERS $clock_rc_layers]
switch $parasitics {
    spef {
        set spef_file [setting SPEF_FILE $spef_dir/$corner.spef]
        if {[catch {read_spef -corner $corner $spef_file} message]} {
            fail "cannot read the parasitics ($message)"
        }
    }
    placement {
        estimate_parasitics -placement
    }
    global_route {
        set_routing_layers -signal $signal_layers -clock $clock_layers
        global_route
        estimate_parasitics -global_routing
    }
    default {
        fail "unknown parasitics $parasitics"
    }
}
puts "clock_breakdown: $corner, $design, parasitics $parasitics"

# Find the net behind the clk pad
set root_net ""
foreach inst [$block getInsts] {
    set pad_pin [$inst findITerm pad]
    set core_pin [$inst findITerm p2c]
    if {$pad_pin eq "NULL" || $core_pin eq "NULL" || [$pad_pin getNet] eq "NULL"} {
        continue
    }
    foreach bterm [[$pad_pin getNet] getBTerms] {
        if {[$bterm getName] eq "clk"} {
            set root_net [$core_pin getNet]
            set root_pin [$inst getName]/p2c
        }
    }
}
if {$root_net eq ""} {
    fail "no net behind the clk pad"
}
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
}

# Read a pin's rising arrival
proc arrival {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        return ""
    }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return ""
    }
    return $value
}

# Walk the tree, keeping the path of cells down to each sink
# A path entry is cell, kind, input pin and output pin.
set sinks {}
set visited [dict create]
set pending [list [list $root_net {} $root_pin]]
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net path driver_pin
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getId]]} {
        continue
    }
    dict set visited [$net getId] 1
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set pin_name [[$iterm getMTerm] getName]
        set sta_pin [sta::find_pin $name/$pin_name]
        set full_name [expr {$sta_pin eq "NULL" ? "$name/$pin_name" : [get_full_name $sta_pin]}]
        if {[[$inst getMaster] isBlock]} {
            lappend sinks [list memory $full_name $name $path $driver_pin]
            continue
        }
        if {[dict exists $register_clock_pins $full_name]} {
            lappend sinks [list register $full_name $name $path $driver_pin]
            continue
        }
        set kind ""
        if {[string match memory_clock_branch_* $name]} {
            set kind branch
        } elseif {[string match sg13g2_buf_* $master]} {
            set kind buffer
        } elseif {[string match sg13g2_inv_* $master]} {
            set kind inverter
        } elseif {[string match sg13g2_slgcp_* $master] && $pin_name eq "CLK"} {
            set kind gate
        } elseif {[string match sg13g2_mux2_* $master] && $pin_name in {A0 A1}} {
            set kind mux
        }
        if {$kind eq ""} {
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                set out_pin [get_full_name [sta::find_pin $name/[[$out getMTerm] getName]]]
                lappend pending [list [$out getNet] \
                    [linsert $path end [list $name $kind $full_name $out_pin $master]] $out_pin]
            }
        }
    }
}
puts "clock_breakdown: [llength $sinks] sinks"

# Read the floorplan's outline
set plan [open [file join [file dirname $design] floorplan.plan]]
while {[gets $plan line] >= 0} {
    set [lindex $line 0] [lindex $line 1]
}
close $plan

# Classify a gate by its name
proc gate_kind {name} {
    if {$name eq ""} {
        return none
    }
    if {[string match *window_clock_gate* $name]} {
        return window_clock_gate
    }
    if {[string match *pipeline_gate* $name]} {
        return pipeline_gate
    }
    return inferred
}

# Write one line a sink
file mkdir [file dirname $output]
set stream [open $output w]
puts $stream "kind,pin,arrival,level,branch2,branch3,branch4,gate_kind,gate,gate_clk_arrival,buffers_under_gate,buffers_above_gate,x,y,region,cell_delay,wire_delay,root_buffer_wire,path,path_arrivals"
set written 0
foreach sink $sinks {
    lassign $sink kind pin inst path driver_pin
    set sink_arrival [arrival $pin]
    if {$sink_arrival eq ""} {
        continue
    }

    # Skip sinks behind an inverter or on the forwarded clock's mux
    set skip 0
    foreach entry $path {
        if {[lindex $entry 1] in {inverter mux}} {
            set skip 1
        }
    }
    if {$skip} {
        continue
    }

    # Sum cell and wire delays down the path
    set cell_delay 0.0
    set wire_delay 0.0
    set previous_out [arrival $root_pin]
    set gate ""
    set gate_arrival ""
    set under 0
    set above 0
    set first_wire ""
    set path_names {}
    set path_arrivals {}
    foreach entry $path {
        lassign $entry name entry_kind in_pin out_pin master
        set in_arrival [arrival $in_pin]
        set out_arrival [arrival $out_pin]
        set wire [expr {$in_arrival - $previous_out}]
        if {$first_wire eq ""} {
            set first_wire $wire
        }
        set wire_delay [expr {$wire_delay + $wire}]
        set cell_delay [expr {$cell_delay + $out_arrival - $in_arrival}]
        set previous_out $out_arrival
        lappend path_names $name
        lappend path_arrivals [format %.4f $out_arrival]
        if {$entry_kind eq "gate"} {
            set gate $name
            set gate_arrival $in_arrival
            set under 0
        } elseif {$entry_kind eq "buffer"} {
            if {$gate eq ""} {
                incr above
            } else {
                incr under
            }
        }
    }
    set wire_delay [expr {$wire_delay + $sink_arrival - $previous_out}]
    set branches {}
    foreach depth {1 2 3} {
        lappend branches [expr {[llength $path] > $depth ? [lindex $path $depth 0] : ""}]
    }

    # Place the sink on the L
    set box [[$block findInst $inst] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$x < $inner_x && $y < $inner_y} {
        set region corner
    } elseif {$x < $inner_x} {
        set region north_arm
    } else {
        set region east_arm
    }
    puts $stream [join [list $kind $pin [format %.4f $sink_arrival] [llength $path] {*}$branches \
        [gate_kind $gate] $gate [expr {$gate_arrival eq "" ? "" : [format %.4f $gate_arrival]}] \
        $under $above [format %.2f $x] [format %.2f $y] $region [format %.4f $cell_delay] \
        [format %.4f $wire_delay] [format %.4f $first_wire] [join $path_names \;] \
        [join $path_arrivals \;]] ,]
    incr written
}
close $stream
if {$written == 0} {
    fail "no sink with an arrival"
}
puts "clock_breakdown: $written sinks written to $output"
