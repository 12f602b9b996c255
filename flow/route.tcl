# Routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] modes.tcl]

# Read both corners and the built tree
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $layout_dir/cts.odb
set db [ord::get_db]
set block [ord::get_db_block]
read_modes $func_sdc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Set the wire parasitics
foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {via resistance} $via_resistance {
    set_layer_rc -via $via -resistance $resistance
}
set_wire_rc -signal -layers $signal_rc_layers
set_wire_rc -clock -resistance [lindex [clock_wire_rc] 0] -capacitance [lindex [clock_wire_rc] 1]
estimate_parasitics -placement

# Report the worst slacks under a heading
proc report_slacks {heading} {
    puts "route: $heading"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
}

# Put the signal ports on Metal5 of their bond pads
# No signal shape may stand above Metal5, ports included, and each bond pad
# carries its metal from Metal2 to TopMetal2.
set port_layer [[ord::get_db_tech] findLayer Metal5]
set moved_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[llength $boxes] == 0} {
            continue
        }
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach coords $boxes {
            odb::dbBox_create $bpin $port_layer {*}$coords
        }
        $bpin setPlacementStatus FIRM
        incr moved_ports
    }
}
puts "route: $moved_ports ports moved to Metal5"

# Keep signal wires out of the notch
# The notch is kept for the laser-power monitor ADC of the next revision,
# so no wire of this chip crosses it either.
set plan [open $layout_dir/floorplan.plan]
while {[gets $plan line] >= 0} {
    set [lindex $line 0] [lindex $line 1]
}
close $plan
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
        [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu $notch_y] \
        [ord::microns_to_dbu $core_x1] [ord::microns_to_dbu $core_y1]
}
puts "route: notch closed to wires on Metal1 to Metal5"

# Route globally
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $layout_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_slacks "global route"
report_scenes "route: global route"

# Pull the late clk branches in again on the global routes, on the layout
# tool's extraction rules where it has them
# Each trial routes the nets that it changed before it is timed, and a step
# that is made is legalized and routed again before it is judged. The median
# register may move only a little, since the memory branches were set
# against it at the tree stage.
source [file join [file dirname [info script]] clock_balance.tcl]
proc refresh_global_routes {} {
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
}
if {[info exists ::env(WIRE_ESTIMATE_TCL)] && $::env(WIRE_ESTIMATE_TCL) ne ""} {
    source $::env(WIRE_ESTIMATE_TCL)
}
global_route -start_incremental
balance_clock_tree [clock_root_net $block] $clock_route_skew_aim $clock_buffers $clock_route_balance_steps \
    refresh_global_routes {detailed_placement; refresh_global_routes} $clock_route_median_shift
set_flow_wire_rc
estimate_parasitics -global_routing

# Repair timing on the global routes in every mode at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_slacks "global route repaired"
report_scenes "route: global route repaired"

# Repair antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
check_placement

# Sum the standard-cell area, fill aside
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![string match sg13g2_fill_* [$master getName]]} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] \
            * [ord::dbu_to_microns [$master getHeight]]}]
    }
}

# Insert decap where the supply drops most
analyze_power_grid -net VDD
insert_decap -target_cap [expr {$decap_share * $cell_area}] -cells $decap_cells -net VDD
global_connect

# Report the decap share
set decap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_decap_* [$master getName]]} {
        set decap_area [expr {$decap_area + [ord::dbu_to_microns [$master getWidth]] \
            * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
puts [format "route: decap %.0f um2, %.2f%% of %.0f um2 of standard cells" $decap_area \
    [expr {100.0 * $decap_area / $cell_area}] $cell_area]

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement

# Route in detail
detailed_route -output_drc $layout_dir/route_drc.rpt -verbose 1
check_antennas

# Write the routed design before extraction, which drops the router's patches
write_db $layout_dir/route.odb

# Time the extracted design
extract_parasitics -ext_model_file $extraction_rules
write_spef $layout_dir/route.spef
read_spef $layout_dir/route.spef
report_slacks "detailed route, extracted"
report_scenes "route: detailed route, extracted"
report_checks -path_delay max -group_path_count $timing_path_count -format summary \
    > $layout_dir/route_summary.rpt
report_checks -path_delay min -group_path_count $timing_path_count -format summary \
    > $layout_dir/route_hold_summary.rpt
report_check_types -max_fanout -max_slew -max_capacitance -violators > $layout_dir/route_limits.rpt
puts "route: done"
