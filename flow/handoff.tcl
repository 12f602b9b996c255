# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
fconfigure stdout -buffering line

set view $::env(HANDOFF_VIEW)
set handoff_dir $::env(HANDOFF_DIR)
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]
set label [string trim "$view $corner"]

# Output arcs that func leaves untimed, as port and related clock
# host_ready's port gate from clk is a false path in func, since it closes
# the port asynchronously to host_clk by design.
set handoff_untimed_arcs {{host_ready clk}}

# Read the corner's Liberty where the view is timed
if {$view in {sdc liberty}} {
    puts "handoff: $label: reading [llength $::env(HANDOFF_LIBS)] Liberty files"
    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
}

# Read the sign-off database
if {$view ne "readback"} {
    puts "handoff: $label: reading $layout_dir/signoff.odb"
    read_db $layout_dir/signoff.odb
    set block [ord::get_db_block]
}

# Signal pins of a master, supplies left out
proc signal_pins {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

# Stop where a cell with signal pins has no Liberty
# A memory without its Liberty is left untimed, and every view would still
# be written without an error. The bond pads are cover cells, which hold no
# devices and have no Liberty.
if {$view in {sdc liberty}} {
    set untimed {}
    foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
        if {[string match COVER* [$master getType]]} {
            continue
        }
        if {[signal_pins $master] > 0 && [get_lib_cells -quiet */[$master getName]] eq {}} {
            lappend untimed [$master getName]
        }
    }
    if {$untimed ne {}} {
        error "no Liberty cell for [join $untimed {, }]"
    }
}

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
proc group_span {text head {start 0}} {
    set first [string first $head $text $start]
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

# Clocks with the named port among their sources
proc port_clocks {name} {
    set clocks {}
    foreach clock [all_clocks] {
        if {$name in [lmap source [get_property $clock sources] {get_full_name $source}]} {
            lappend clocks $clock
        }
    }
    return $clocks
}

# Delay from a clock edge to the port, as the path's arrival less the edge
proc edge_delay {clock edge rf port min_max} {
    set path_end [find_timing_paths -unconstrained -path_delay $min_max -${edge}_from $clock -${rf}_to $port]
    if {$path_end eq ""} {
        return {}
    }
    set launch [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]
    return [sta::time_sta_ui [expr {[[$path_end path] arrival] - $launch}]]
}

# Add an early arc beside each clocked arc of the ports
# Each early table holds the earliest arrival at the pin from the edge of
# the related pin's clock, with the port loaded by each of the late
# table's loads in turn, and the driver's early slew. The two arcs carry
# the modes early and late of the mode group delay, because OpenSTA keeps
# only one of two arcs that differ in nothing else. Returns the new model
# and a list of port, related pin, edge and clock of each early arc.
proc add_early_arcs {model ports} {
    set arcs {}
    foreach port $ports {
        set name [get_full_name $port]
        lassign [group_span $model "pin(\"$name\")"] at last
        while {[set at [string first "timing()" $model $at]] >= 0 && $at < $last} {
            lassign [group_span $model "timing()" $at] first at
            set group [string range $model $first $at]
            if {[regexp {related_pin : "([^"]+)";} $group -> related]
                && [regexp {timing_type : (rising|falling)_edge;} $group -> type]} {
                lappend arcs [list $port $related [expr {$type eq "rising" ? "rise" : "fall"}] $first $at]
            }
        }
    }

    set records {}
    foreach arc [lsort -integer -decreasing -index 3 $arcs] {
        lassign $arc port related edge first last
        set name [get_full_name $port]
        set late [string range $model $first $last]
        set driver {}
        foreach iterm [[[[ord::get_db_block] findBTerm $name] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        set clocks [port_clocks $related]
        if {[llength $driver] != 1 || $clocks eq {}} {
            error "$name has no single driver or $related no clock"
        }

        # Drop an arc that func leaves untimed
        # The model writer gives host_ready an arc from clk through the
        # port gate, whose path func cuts; the model keeps func's arcs alone.
        if {[list $name $related] in $::handoff_untimed_arcs} {
            set model [string replace $model $first $last ""]
            puts "handoff: $name: arc from $related dropped, untimed in func"
            continue
        }
        set board_load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]

        # Time the pin at each load of the late table
        regexp {index_1\("([^"]*)"\)} $late -> axis
        set tables [dict create]
        set earliest_clock {}
        foreach load [split [string map {" " ""} $axis] ,] {
            set_load $load $port
            foreach rf {rise fall} {
                set delay {}
                foreach clock $clocks {
                    set found [edge_delay $clock $edge $rf $port min]
                    if {$found ne {} && ($delay eq {} || $found < $delay)} {
                        set delay $found
                        set earliest_clock [get_full_name $clock]
                    }
                }
                if {$delay eq {}} {
                    error "no path to $name from the $edge of $related"
                }
                dict lappend tables cell_$rf [format %.5f $delay]
                dict lappend tables ${rf}_transition [format %.5f [get_property $driver slew_min_$rf]]
            }
        }
        set_load $board_load $port

        # Copy the late arc with the early tables, and check their order
        set early $late
        foreach table {cell_rise rise_transition cell_fall fall_transition} {
            set pattern "$table\\(\[^)\]*\\) \{\\s*index_1\\(\"\[^\"\]*\"\\);\\s*values\\(\"(\[^\"\]*)\"\\)"
            if {![regexp -indices $pattern $early -> span] || ![regexp $pattern $late -> late_values]} {
                error "no $table table at $name"
            }
            set values [dict get $tables $table]
            if {$table in {cell_rise cell_fall}} {
                foreach value $values late_value [split $late_values ,] {
                    if {$value > $late_value} {
                        error "early $table $value ns above late $late_value ns at $name"
                    }
                }
            }
            set early [string replace $early {*}$span [join $values ,]]
        }
        set mode_line "\\1\n        mode(delay, \"%s\");"
        regsub {(timing_type : [a-z_]+;)} $late [format $mode_line late] late
        regsub {(timing_type : [a-z_]+;)} $early [format $mode_line early] early
        set model [string replace $model $first $last "$late\n      $early"]
        lappend records [list $name $related $edge $earliest_clock]
    }
    return [list $model $records]
}

switch $view {
    netlist {
        # Find the cells without a signal pin
        # The netlist without supplies leaves these out, as the sign-off's
        # does. The one with supplies leaves out only the core fill, which
        # holds no devices, and keeps decap, supply pads and pad fillers.
        set signal_less {}
        foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
            if {[signal_pins $master] == 0} {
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
        # Copy the mode's constraints with clk's period written in
        # func.sdc takes the period from CLK_PERIOD_NS, which the timer of
        # whoever reads the view would not set, and without it falls back
        # on the standard part's 7.5 ns. The copy states the level's period.
        set mode $::env(HANDOFF_MODE)
        set channel [open $::env(HANDOFF_SDC)]
        set constraints [read $channel]
        close $channel
        set period_block {set clk_period \S+\nif \{\[info exists ::env\(CLK_PERIOD_NS\)\]\} \{\n\s*set clk_period \$::env\(CLK_PERIOD_NS\)\n\}\n}
        if {[regsub -line $period_block $constraints "set clk_period $::env(CLK_PERIOD_NS)\n" constraints]} {
            puts "handoff: $label: clk period $::env(CLK_PERIOD_NS) ns written into sdc/$mode.sdc"
        }

        # Write in the level's bank read cycles the same way
        set queue_block {set queue_read_cycles \S+\nif \{\[info exists ::env\(QUEUE_READ_CYCLES\)\]\} \{\n\s*set queue_read_cycles \$::env\(QUEUE_READ_CYCLES\)\n\}\n}
        set queue_cycles [expr {[info exists ::env(QUEUE_READ_CYCLES)] ? $::env(QUEUE_READ_CYCLES) : 1}]
        if {[regsub -line $queue_block $constraints "set queue_read_cycles $queue_cycles\n" constraints]} {
            puts "handoff: $label: bank reads of $queue_cycles cycles written into sdc/$mode.sdc"
        }
        if {[string first "::env(" $constraints] >= 0} {
            error "$::env(HANDOFF_SDC) reads the environment beyond clk's period and the bank read cycles"
        }
        set channel [open $handoff_dir/sdc/$mode.sdc w]
        puts -nonewline $channel $constraints
        close $channel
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

        # Drop the forwarded clock before the model is written
        # dac_clk is generated on its own output port, which the model then
        # relates to itself with negative delays. Without it the port is
        # timed from the falling edge of clk. The model sets every port
        # delay aside, so the output delays that name dac_clk are not missed.
        delete_generated_clock [get_clocks dac_clk]

        # Measure each output from its clock, with the derates and without
        # The model writer sets the derates aside, so the model's arcs are
        # compared with the second figures, and removing them here changes
        # nothing in the model.
        set outputs [get_ports -filter "direction == output" *]
        set flat {}
        foreach timing {derated underated} {
            if {$timing eq "underated"} {
                unset_timing_derate
            }
            foreach port $outputs {
                set path_end [find_timing_paths -unconstrained -path_delay max -to $port]
                if {$path_end eq "" || [set clock [get_property $path_end startpoint_clock]] eq ""} {
                    continue
                }
                foreach edge {rise fall} {
                    foreach min_max {min max} {
                        foreach rf {rise fall} {
                            set delay [edge_delay $clock $edge $rf $port $min_max]
                            if {$delay ne {}} {
                                dict set flat [get_full_name $port] [get_full_name $clock] $edge $timing $min_max $rf $delay
                            }
                        }
                    }
                }
            }
        }

        # Keep what the check of the model needs from the flat design
        set widths {}
        set loads {}
        set port_clocks {}
        foreach port [get_ports *] {
            set name [get_full_name $port]
            if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
                set width [expr {[dict exists $widths $base] ? [dict get $widths $base] : 0}]
                dict set widths $base [expr {max($bit + 1, $width)}]
            }
            if {[get_property $port direction] ne "input"} {
                dict set loads $name [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
            }
        }
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                if {[get_ports -quiet [get_full_name $source]] ne ""} {
                    dict set port_clocks [get_full_name $source] [lmap time [list [$clock period] {*}[$clock waveform]] {
                        sta::time_sta_ui $time}]
                }
            }
        }

        # Write the model, with early arcs beside the late ones
        set model_file $handoff_dir/lib/pipsissewa_$corner.lib
        write_timing_model -library_name pipsissewa_$corner -cell_name pipsissewa $model_file
        set channel [open $model_file]
        set model [read $channel]
        close $channel
        lassign [add_early_arcs $model $outputs] model early_arcs

        # Write a second model for the output port's arcs
        # The model writer relates a clocked output only to a clock defined
        # on a port. dac_clk_data is defined on the clock mux, so the first
        # model leaves dac_x, dac_y, dac_dwell and dac_valid without arcs.
        # Here dac_clk_data is defined again with the clk port among its
        # pins, and the arcs of those pins are then copied into the first
        # model. The second model is not kept, because with two clocks on clk
        # it has no clock tree path for clk and a second set of clk's arcs.
        set dac_ports [get_ports {dac_x[*] dac_y[*] dac_dwell[*] dac_valid}]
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
        set channel [open $port_model_file]
        set port_model [read $channel]
        close $channel
        file delete $port_model_file
        lassign [add_early_arcs $port_model $dac_ports] port_model port_arcs
        lappend early_arcs {*}$port_arcs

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

        # Declare the two modes of the clocked arcs
        if {![regsub {(\n *cell ?\("pipsissewa"\) \{\n)} $model \
                  "\\1    mode_definition(delay) {\n      mode_value(early) { }\n      mode_value(late) { }\n    }\n" model]} {
            error "no cell pipsissewa in the model"
        }
        set channel [open $model_file w]
        puts -nonewline $channel $model
        close $channel
        puts "handoff: $label: wrote lib/pipsissewa_$corner.lib, early and late arcs at [llength $early_arcs] output pins"

        # Keep the flat figures for the session that reads the model back
        set channel [open $::env(HANDOFF_FIGURES) w]
        foreach name {flat early_arcs widths loads port_clocks} {
            puts $channel [list set $name [set $name]]
        }
        close $channel
    }

    readback {
        # Time the model in a top of its own
        # The model is timed at the board's loads with the clocks of func at
        # its ports, propagated from the ports, so each arc from clk holds
        # the whole clock tree.
        source $::env(HANDOFF_FIGURES)
        read_lef $tech_lef
        read_lef $handoff_dir/lef/pipsissewa.lef
        set model_file $handoff_dir/lib/pipsissewa_$corner.lib
        read_liberty $model_file
        set connected [lsort -unique [concat [lmap arc $early_arcs {lindex $arc 0}] [lmap arc $early_arcs {lindex $arc 1}]]]
        set top_ports [lsort -unique [lmap name $connected {regsub {\[\d+\]$} $name ""}]]
        set top [list "module pipsissewa_board ([join $top_ports {, }]);"]
        foreach base $top_ports {
            set range [expr {[dict exists $widths $base] ? "\[[expr {[dict get $widths $base] - 1}]:0\] " : ""}]
            set direction [expr {[dict exists $port_clocks $base] ? "input" : "output"}]
            lappend top "  $direction $range$base;"
        }
        lappend top "  pipsissewa chip ([join [lmap base $top_ports {format .%s(%s) $base $base}] {, }]);" endmodule
        set channel [file tempfile top_file board.v]
        puts $channel [join $top \n]
        close $channel
        read_verilog $top_file
        file delete $top_file
        link_design pipsissewa_board
        dict for {name clock} $port_clocks {
            if {$name in $top_ports} {
                create_clock -name $name -period [lindex $clock 0] -waveform [lrange $clock 1 end] [get_ports $name]
            }
        }
        set_propagated_clock [all_clocks]
        foreach name $connected {
            if {[dict exists $loads $name]} {
                set_load [dict get $loads $name] [get_ports $name]
            }
        }

        # Compare each arc with the flat design's earliest and latest arrival
        set worst 0.0
        foreach arc $early_arcs {
            lassign $arc name related edge clock
            set port [get_ports $name]
            foreach min_max {min max} {
                set model_delays {}
                set flat_delays {}
                foreach rf {rise fall} {
                    if {![dict exists $flat $name $clock $edge underated $min_max $rf]} {
                        error "no $min_max $rf path to $name from the $edge of $clock in func"
                    }
                    set flat_value [dict get $flat $name $clock $edge underated $min_max $rf]
                    set model_value [edge_delay [get_clocks $related] $edge $rf $port $min_max]
                    if {$model_value eq {}} {
                        error "the model times no $min_max $rf path to $name"
                    }
                    set worst [expr {max($worst, abs($model_value - $flat_value))}]
                    lappend model_delays $model_value
                    lappend flat_delays $flat_value
                }
                set order [expr {$min_max eq "min" ? "-increasing" : "-decreasing"}]
                dict set figures $name $min_max [list [lindex [lsort -real $order $flat_delays] 0] \
                    [lindex [lsort -real $order $model_delays] 0]]
            }
        }
        set dac_pins [lsearch -all -inline -regexp [dict keys $figures] {^dac_(x|y|dwell|valid)}]
        set order [lsort -real -index 1 [lmap name $dac_pins {list $name [lindex [dict get $figures $name min] 0]}]]
        foreach name [list [lindex $order 0 0] [lindex $order end 0] dac_clk] {
            lassign [dict get $figures $name min] flat_min model_min
            lassign [dict get $figures $name max] flat_max model_max
            puts [format "handoff: %s: %s early %.4f late %.4f ns in func without derates, model %.4f and %.4f ns" \
                $label $name $flat_min $flat_max $model_min $model_max]
        }
        puts [format "handoff: %s: model read back within %.4f ns of func without derates, early and late, at %d pins" \
            $label $worst [dict size $figures]]
        if {$worst > 0.005} {
            error "the model's arcs differ from func without derates by up to $worst ns"
        }
    }

    default {
        error "unknown hand-off view $view"
    }
}
