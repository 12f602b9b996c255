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

        # Drop the forwarded clock before the model is written
        # dac_clk is generated on its own output port, which the model then
        # relates to itself with negative delays. Without it the port is
        # timed from the falling edge of clk. The model sets every port
        # delay aside, so the output delays that name dac_clk are not missed.
        delete_generated_clock [get_clocks dac_clk]

        # Write the model
        write_timing_model -library_name pipsissewa_$corner -cell_name pipsissewa \
            $handoff_dir/lib/pipsissewa_$corner.lib
        puts "handoff: $label: wrote lib/pipsissewa_$corner.lib"
    }

    default {
        error "unknown hand-off view $view"
    }
}
