# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
fconfigure stdout -buffering line

set view $::env(HANDOFF_VIEW)
set handoff_dir $::env(HANDOFF_DIR)
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]
set label [string trim "$view $corner"]

# Read the corner's Liberty where the view is timed
if {$view in {sdc liberty}} {
    puts "handoff: $label: reading [llength $::env(HANDOFF_LIBS)] Liberty files"
    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
}

# Read the sign-off database
puts "handoff: $label: reading $layout_dir/signoff.odb"
read_db $layout_dir/signoff.odb
set block [ord::get_db_block]

# Load the constraints as the sign-off does, with the clock tree built
proc read_constraints {sdc} {
    set ::clock_tree_built 1
    read_sdc $sdc
    foreach clock [all_clocks] {
        if {![$clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

# First and last index of the Liberty group that opens with head
proc group_span {text head} {
    set first [string first $head $text]
    if {$first < 0} {
        error "no $head in the model"
    }
    set depth 0
    foreach brace [regexp -all -inline -indices -start $first {[{}]} $text] {
        set at [lindex $brace 0]
        if {[string index $text $at] eq "\{"} {
            incr depth
        } elseif {[incr depth -1] == 0} {
            return [list $first $at]
        }
    }
    error "unbalanced braces after $head"
}

# Value of a one-axis table at x, straight between or beyond its points
proc interpolate {xs ys x} {
    set last [expr {[llength $xs] - 1}]
    set at 0
    while {$at < $last - 1 && $x > [lindex $xs $at+1]} {
        incr at
    }
    lassign [lrange $xs $at $at+1] x0 x1
    lassign [lrange $ys $at $at+1] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

switch $view {
    netlist {
        # Find the cells without a signal pin
        # The netlist without supplies leaves these out, as the sign-off's
        # does. The one with supplies leaves out only the core fill, which
        # holds no devices, and keeps decap, supply pads and pad fillers.
        set signal_less {}
        foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
            set signal_pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signal_pins
                }
            }
            if {$signal_pins == 0} {
                lappend signal_less [$master getName]
            }
        }

        # Write both netlists
        foreach {file pwr_gnd removed} [list \
            pipsissewa.v {} $signal_less \
            pipsissewa.pg.v -include_pwr_gnd $fill_cells] {
            set kept 0
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getName] ni $removed} {
                    incr kept
                }
            }
            write_verilog {*}$pwr_gnd -remove_cells $removed $handoff_dir/netlist/$file
            puts "handoff: $label: wrote netlist/$file, $kept instances"
        }
    }

    sdc {
        # Copy the mode's constraints
        set mode $::env(HANDOFF_MODE)
        exec cp $::env(HANDOFF_SDC) $handoff_dir/sdc/$mode.sdc
        puts "handoff: $label: copied $::env(HANDOFF_SDC) to sdc/$mode.sdc"

        # Write them as the timer holds them
        read_constraints $::env(HANDOFF_SDC)
        write_sdc -no_timestamp -digits 6 $handoff_dir/sdc/${mode}_effective.sdc
        puts "handoff: $label: wrote sdc/${mode}_effective.sdc, clocks [lmap clock [all_clocks] {get_full_name $clock}]"
    }

    spef {
        # Set the cut resistances
        # The kit's rules hold no via resistance, so the cuts take the
        # technology LEF's values, whatever the database holds.
        set cut_resistance {
            Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
        }
        foreach {layer ohms} $cut_resistance {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }

        # Extract at nominal, then scale the capacitance to the corner
        # The kit's rules are nominal only, and the sign-off derives the other
        # corners from them. Slow takes max RC, with every capacitance
        # (coupling too) 12% up, and fast takes min RC, 12% down, the spread of
        # the kit's other rule sets. Wire and via resistance stay nominal at
        # every corner.
        set capacitance_scale {
            slow_1p08V_125C 1.12
            typ_1p20V_25C 1.0
            fast_1p32V_m40C 0.88
        }
        set scale [dict get $capacitance_scale $corner]
        puts "handoff: $label: extracting with $::env(HANDOFF_RULES)"
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
        adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
        puts "handoff: $label: capacitance times $scale, resistance nominal"
        write_spef $handoff_dir/spef/pipsissewa_$corner.spef
        puts "handoff: $label: wrote spef/pipsissewa_$corner.spef"
    }

    lef {
        # Write the outline, the bond-pad pins and whole-layer obstructions
        # Nothing is routed across the chip, so each layer that it uses is
        # blocked over its whole extent, and the pins are the ports as routed:
        # signals on Metal5 and supplies on TopMetal2 of their bond pads.
        write_abstract_lef -bloat_occupied_layers $handoff_dir/lef/pipsissewa.lef
        puts "handoff: $label: wrote lef/pipsissewa.lef, [llength [$block getBTerms]] pins"
    }

    liberty {
        # Time func at the corner with its parasitics
        set spef $handoff_dir/spef/pipsissewa_$corner.spef
        read_constraints $::env(HANDOFF_SDC)
        read_spef $spef
        puts "handoff: $label: func timed with spef/pipsissewa_$corner.spef"
        report_worst_slack -max -digits 4
        report_worst_slack -min -digits 4

        # Measure clk to each output port pin, with the derates and without
        # The launching edge is the rise of dac_clk_data. The model writer
        # sets the derates aside, so the model's arcs are compared with the
        # second figure, and removing them here changes nothing in the model.
        set dac_ports [get_ports {dac_x[*] dac_y[*] dac_dwell[*] dac_valid}]
        foreach timing {derated underated} {
            if {$timing eq "underated"} {
                unset_timing_derate
            }
            foreach port $dac_ports {
                set latest {}
                foreach edge {rise fall} {
                    set path_end [find_timing_paths -${edge}_to $port -path_delay max]
                    set launch [lindex [[get_property $path_end startpoint_clock] waveform] 0]
                    set delay [sta::time_sta_ui [expr {[$path_end data_arrival_time] - $launch}]]
                    if {$latest eq {} || $delay > $latest} {
                        set latest $delay
                    }
                }
                dict set clock_to_output [get_full_name $port] $timing $latest
            }
        }

        # Drop the forwarded clock before the model is written
        # dac_clk is generated on its own output port, which the model then
        # relates to itself with negative delays. Without it the port is
        # timed from the falling edge of clk. The model sets every port
        # delay aside, so the output delays that name dac_clk are not missed.
        delete_generated_clock [get_clocks dac_clk]

        # Write the model
        set model_file $handoff_dir/lib/pipsissewa_$corner.lib
        write_timing_model -library_name pipsissewa_$corner -cell_name pipsissewa $model_file

        # Write a second model for the output port's arcs
        # The model writer relates a clocked output only to a clock defined
        # on a port. dac_clk_data is defined on the clock mux, so the first
        # model leaves dac_x, dac_y, dac_dwell and dac_valid without arcs.
        # Here dac_clk_data is defined again with the clk port among its
        # pins, and the arcs of those pins are then copied into the first
        # model. The second model is not kept, because with two clocks on clk
        # it has no clock tree path for clk and a second set of clk's arcs.
        set data_clock [get_clocks dac_clk_data]
        set data_waveform [list [$data_clock period] [$data_clock waveform]]
        set data_pins [get_property $data_clock sources]
        delete_generated_clock $data_clock
        create_generated_clock -name dac_clk_data -source [get_ports clk] -edges {1 3 5} \
            -add -master_clock clk [list $data_pins [get_ports clk]]
        set data_clock [get_clocks dac_clk_data]
        set_propagated_clock $data_clock
        close [file tempfile port_model_file]
        write_timing_model -library_name pipsissewa_$corner -cell_name pipsissewa $port_model_file
        if {[list [$data_clock period] [$data_clock waveform]] ne $data_waveform} {
            file delete $port_model_file
            error "dac_clk_data of $::env(HANDOFF_SDC) is not the clk / 2 that the second model assumes"
        }
        foreach {name file} [list model $model_file port_model $port_model_file] {
            set channel [open $file]
            set $name [read $channel]
            close $channel
        }
        file delete $port_model_file

        # Copy each output port pin's arcs
        # Each must be a rising_edge arc of clk, and the pin must have none
        # in the first model.
        foreach port $dac_ports {
            set name [get_full_name $port]
            set body [string range $port_model {*}[group_span $port_model "pin(\"$name\")"]]
            set count [regexp -all {timing\(\)} $body]
            if {$count == 0 || [regexp -all {related_pin : "clk";} $body] != $count
                || [regexp -all {timing_type : rising_edge;} $body] != $count} {
                error "the second model gives $name no arc or arcs other than clk's rising edge"
            }
            regexp -indices {\n[ \t]*timing\(\)} $body start
            set arcs [string range $body [lindex $start 0]+1 [string last "\n" $body]]

            lassign [group_span $model "pin(\"$name\")"] first last
            if {[string first "timing()" [string range $model $first $last]] >= 0} {
                error "the first model already has arcs at $name"
            }
            set at [expr {[string last "\n" $model $last] + 1}]
            set model [string range $model 0 $at-1]$arcs[string range $model $at end]

            foreach template [lsort -unique [regexp -all -inline {template_\d+} $arcs]] {
                set head "lu_table_template($template)"
                if {[string range $model {*}[group_span $model $head]]
                    ne [string range $port_model {*}[group_span $port_model $head]]} {
                    error "$template differs between the two models"
                }
            }
        }
        set channel [open $model_file w]
        puts -nonewline $channel $model
        close $channel
        puts "handoff: $label: wrote lib/pipsissewa_$corner.lib, clk arcs at [llength $dac_ports] output port pins"

        # Compare the arcs with the session at the board load
        # Reading a table between its loads is off by far less than the
        # 5 ps allowed.
        set worst 0.0
        foreach port $dac_ports {
            set name [get_full_name $port]
            set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
            set body [string range $model {*}[group_span $model "pin(\"$name\")"]]
            set latest {}
            foreach table {cell_rise cell_fall} {
                if {![regexp "$table\\(\[^)\]*\\) \{\\s*index_1\\(\"(\[^\"\]*)\"\\);\\s*values\\(\"(\[^\"\]*)\"\\)" \
                          $body -> loads values]} {
                    error "no $table table at $name"
                }
                set delay [interpolate [split [string map {" " ""} $loads] ,] [split $values ,] $load]
                if {$latest eq {} || $delay > $latest} {
                    set latest $delay
                }
            }
            dict set clock_to_output $name arc $latest
            dict set clock_to_output $name load $load
            set worst [expr {max($worst, abs($latest - [dict get $clock_to_output $name underated]))}]
        }
        set order [lsort -real -stride 2 -index 1 [concat {*}[lmap name [dict keys $clock_to_output] {
            list $name [dict get $clock_to_output $name underated]}]]]
        foreach name [list [lindex $order end-1] [lindex $order 0]] {
            set figures [dict get $clock_to_output $name]
            puts [format "handoff: %s: clk to %s %.4f ns in func, %.4f ns without derates, model %.4f ns at %g pF" \
                $label $name {*}[lmap key {derated underated arc load} {dict get $figures $key}]]
        }
        puts [format "handoff: %s: model within %.4f ns of func without derates at %d pins" \
            $label $worst [dict size $clock_to_output]]
        if {$worst > 0.005} {
            error "the model's clk arcs differ from func without derates by up to $worst ns"
        }
    }

    default {
        error "unknown hand-off view $view"
    }
}
