# Metal-only change of release 1.1

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] modes.tcl]
set base_layout $::env(BASE_LAYOUT)

# Read both corners, the routed base and every mode
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $base_layout/eco.odb
set block [ord::get_db_block]
read_modes $func_sdc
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

# Extract the routed wires and time them in every scene
proc extract_wires {spef} {
    global extraction_rules
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef
    read_spef $spef
}

proc scene_slacks {heading} {
    foreach mode {func shift capture} {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            set worst {}
            foreach side {max min} {
                set slack 1e9
                foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
                    set slack [expr {min($slack, [get_property $path slack])}]
                }
                lappend worst $slack
            }
            puts [format "%s: %-14s setup %7.3f ns, hold %7.3f ns" $heading $scene {*}$worst]
        }
    }
}
extract_wires $layout_dir/patch_base.spef
scene_slacks "patch: base"

# Nets of the base that the change reads
# Each was found by simulating the base netlist against the new RTL's
# netlist, and is checked here by its driver so that a different base stops
# the stage. The sign-off's equivalence proof of the result is what holds.
set base_nets {
    core.decomposer.field_open  core.decomposer.field_open$_DFFE_PP_ Q  "the field is open"
    _03352_                     _29914_ Y                               "the primitive is an open or close field"
    net5046                     rebuffer5046 Y                          "the decomposer takes a primitive"
    _08614_                     _35175_ Y                               "no trapezoid starts"
    _10075_                     _36636_ Y                               "no open field is taken"
    net6162                     rebuffer6162 X                          "datapath clear"
    net21228                    hold21853 X                             "scan data into core.decomposer.stripe_limit\[4\]"
    net208                      rebuffer208 X                           "scan enable"
    net1465                     rebuffer1465 X                          "tie-high of the decomposer's reset pins"
    _24283_                     _50843_ Y                               "the SPI read address is STATUS"
    _24494_                     _51054_ Y                               "SHOTS bit 5 term of the read value, low active"
}
foreach {net_name driver pin meaning} $base_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "patch: the base has no net $net_name ($meaning)"
    }
    set found 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] eq $driver && [[$iterm getMTerm] getName] eq $pin} {
            set found 1
        }
    }
    if {!$found} {
        error "patch: $net_name ($meaning) is not driven by $driver/$pin in the base"
    }
}

# Connections of the change
# Group 43 holds the flag, group 44 the drop decode, group 68 the STATUS
# read. Each mux with a tied A0 serves as an AND gate.
set edits {
    spare_43_424 A  core.decomposer.field_open
    spare_43_424 B  _03352_
    spare_43_424 Y  new:core.decomposer.closing_n
    spare_43_423 S  net5046
    spare_43_423 A1 core.decomposer.closing_n
    spare_43_423 X  new:core.decomposer.taken_not_closing
    spare_44_433 S  _08614_
    spare_44_433 A1 _10075_
    spare_44_433 X  new:core.decomposer.not_accepted
    spare_44_434 A  core.decomposer.taken_not_closing
    spare_44_434 B  core.decomposer.not_accepted
    spare_44_434 Y  new:core.decomposer.primitive_dropped_n
    spare_44_437 A  core.decomposer.primitive_dropped_n
    spare_44_437 Y  new:core.decomposer.primitive_dropped
    spare_44_436 A  new:core.decomposer.dropped
    spare_44_436 B  core.decomposer.primitive_dropped
    spare_44_436 Y  new:core.decomposer.dropped_kept_n
    spare_43_426 A  net6162
    spare_43_426 B  core.decomposer.dropped_kept_n
    spare_43_426 Y  new:core.decomposer.dropped_next
    spare_43_421 D  core.decomposer.dropped_next
    spare_43_421 Q  core.decomposer.dropped
    spare_43_421 RESET_B net1465
    spare_43_421 SCE net208
    spare_43_421 SCD net21228
    {core.decomposer.stripe_limit\[4\]$_DFFE_PP_} SCD core.decomposer.dropped
    spare_68_674 A  _24283_
    spare_68_674 B  core.decomposer.dropped
    spare_68_674 Y  new:core.registers.status_dropped_n
    spare_68_673 S  core.registers.status_dropped_n
    spare_68_673 A1 _24494_
    spare_68_673 X  new:core.registers.read_shots_5_n
    _51057_ B core.registers.read_shots_5_n
}

# Keep the routes of every net that the change leaves alone
global_route -start_incremental
set touched {}
foreach {inst_name pin net_name} $edits {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "patch: the base has no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[string match new:* $net_name]} {
        set net_name [string range $net_name 4 end]
        if {[$block findNet $net_name] ne "NULL"} {
            error "patch: net $net_name exists already"
        }
        odb::dbNet_create $block $net_name
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "patch: no net $net_name for $inst_name/$pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
    dict set touched $net_name 1
}

# Check that every used spare left its tie cell
foreach {inst_name pin net_name} $edits {
    set net [[[$block findInst $inst_name] findITerm $pin] getNet]
    if {[string match spare_low_* [$net getName]]} {
        error "patch: $inst_name/$pin is still on [$net getName]"
    }
}

# Hold every touched net to the fanout limit of the constraints
foreach net_name [dict keys $touched] {
    set loads 0
    foreach iterm [[$block findNet $net_name] getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads > $clock_max_fanout} {
        error "patch: $net_name has $loads loads, over the limit of $clock_max_fanout"
    }
}

# Route the touched nets again
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "patch: [llength [dict keys $touched]] nets to route: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -output_drc $layout_dir/patch_drc.rpt -verbose 1
check_antennas -report_file $layout_dir/patch_antenna.rpt
global_connect

# Time the change in every scene
extract_wires $layout_dir/patch.spef
scene_slacks "patch: changed"

# Report the used spares and the paths through them
foreach {inst_name pin net_name} $edits {
    set inst [$block findInst $inst_name]
    lassign [$inst getLocation] x y
    dict set used $inst_name [format "%-12s %-16s at %8.2f %8.2f" $inst_name [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
foreach line [dict values $used] {
    if {[string match spare_* [lindex $line 0]]} {
        puts "patch: used $line"
    }
}
report_checks -path_delay max -through [get_nets core.decomposer.dropped] -format full_clock_expanded \
    > $layout_dir/patch_paths.rpt
report_checks -path_delay min -through [get_nets core.decomposer.dropped] -format full_clock_expanded \
    >> $layout_dir/patch_paths.rpt
report_checks -path_delay max -through [get_nets core.registers.read_shots_5_n] >> $layout_dir/patch_paths.rpt
report_checks -path_delay min -to [get_pins {core.decomposer.stripe_limit\[4\]$_DFFE_PP_/SCD}] -scenes {shift_fast shift_slow} \
    >> $layout_dir/patch_paths.rpt
report_check_types -max_fanout -max_slew -max_capacitance -violators > $layout_dir/patch_limits.rpt

# Write the changed design
write_db $layout_dir/patch.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v
puts "patch: done"
