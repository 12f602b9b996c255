# Clock tree synthesis

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. scripts scan_procs.tcl]
if {[info exists ::env(CTS_INPUT)]} {
    set cts_input $::env(CTS_INPUT)
} else {
    set cts_input $layout_dir/place.odb
}
puts "cts: reading $cts_input"

# Read both corners
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $cts_input
set db [ord::get_db]
set block [ord::get_db_block]
read_sdc $func_sdc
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

# Take the memories' clk pins off the tree
# They join their own branch once the tree stands, so that the tree builder
# does not balance them against the registers.
set memory_sinks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni $memory_clock_pins || [$iterm getNet] eq "NULL"} {
            continue
        }
        set full_name [$inst getName]/$pin_name
        set clocks [lmap clock [get_property [get_pins $full_name] clocks] {get_name $clock}]
        if {"clk" ni $clocks} {
            continue
        }
        lappend memory_sinks [list $iterm $full_name [$iterm getNet]]
        $iterm disconnect
    }
}
puts "cts: [llength $memory_sinks] memory clock pins held for an early branch"

# Find the net behind the input pad of a port
proc pad_net {block port} {
    foreach inst [$block getInsts] {
        set pad_pin [$inst findITerm pad]
        if {[$inst findITerm p2c] eq "NULL" || [$pad_pin getNet] eq "NULL"} {
            continue
        }
        foreach bterm [[$pad_pin getNet] getBTerms] {
            if {[$bterm getName] eq $port} {
                return [[$inst findITerm p2c] getNet]
            }
        }
    }
    error "cts: no net behind the $port pad"
}
set clock_net [pad_net $block clk]

# Read the floorplan's outline
set plan [open $layout_dir/floorplan.plan]
while {[gets $plan line] >= 0} {
    set [lindex $line 0] [lindex $line 1]
}
close $plan

# List the areas without rows, in microns
set blocked [list [list $inner_x $inner_y $core_x1 $core_y1]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list \
            [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo}] \
            [expr {[ord::dbu_to_microns [$box yMin]] - $macro_halo}] \
            [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}] \
            [expr {[ord::dbu_to_microns [$box yMax]] + $macro_halo}]]
    }
}

# Move a point out of the areas without rows, to the nearest edge
proc free_point {x y} {
    upvar blocked blocked spare_clearance clearance
    upvar core_x0 core_x0 core_y0 core_y0 core_x1 core_x1 core_y1 core_y1
    for {set round 0} {$round < 4} {incr round} {
        set moved 0
        foreach box $blocked {
            lassign $box x0 y0 x1 y1
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
                continue
            }
            set exits {}
            foreach {edge_x edge_y} [list [expr {$x0 - $clearance}] $y [expr {$x1 + $clearance}] $y \
                    $x [expr {$y0 - $clearance}] $x [expr {$y1 + $clearance}]] {
                if {$edge_x > $core_x0 && $edge_x < $core_x1 && $edge_y > $core_y0 && $edge_y < $core_y1} {
                    lappend exits [list [expr {abs($edge_x - $x) + abs($edge_y - $y)}] $edge_x $edge_y]
                }
            }
            lassign [lindex [lsort -real -index 0 $exits] 0] distance x y
            set moved 1
        }
        if {!$moved} {
            break
        }
    }
    return [list $x $y]
}

# Place the spare-cell groups
# Every input is tied low. The flops hang on the clk root ahead of the tree,
# so that the tree builder gives them leaves like any other register.
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set columns [expr {int(ceil($core_width / $spare_pitch))}]
set rows [expr {int(ceil($core_height / $spare_pitch))}]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set low_net_count 0
set group_points {}
set group 0
set spare_count 0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        lassign [free_point [expr {$core_x0 + ($column + 0.5) * $core_width / $columns}] \
            [expr {$core_y0 + ($row + 0.5) * $core_height / $rows}]] x y

        # Skip a point that moved onto a group already placed
        set taken 0
        foreach point $group_points {
            if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) < $spare_pitch / 2.0} {
                set taken 1
            }
        }
        if {$taken} {
            continue
        }
        lappend group_points [list $x $y]
        incr group
        set tie ""
        set tie_loads 0
        set offset 0.0
        foreach master_name $spare_masters {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master spare_${group}_[incr spare_count]]
            $inst setLocation [ord::microns_to_dbu [expr {$x + $offset}]] [ord::microns_to_dbu $y]
            $inst setPlacementStatus PLACED
            set offset [expr {$offset + [ord::dbu_to_microns [$master getWidth]] + $spare_gap}]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                    continue
                }
                if {$tie eq "" || $tie_loads >= $spare_tie_loads} {
                    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_master] \
                        spare_${group}_[incr spare_count]]
                    $tie setLocation [ord::microns_to_dbu $x] \
                        [ord::microns_to_dbu [expr {$y + $row_height}]]
                    $tie setPlacementStatus PLACED
                    set low_net [odb::dbNet_create $block spare_low_[incr low_net_count]]
                    [$tie findITerm L_LO] connect $low_net
                    set tie_loads 0
                }
                $iterm connect $low_net
                incr tie_loads
            }

            # Keep the spare flops free, since the tree builder stops at a dont_touch flop
            if {![string match *dfr* $master_name]} {
                set_dont_touch [get_cells [$inst getName]]
            }
        }
    }
}
global_connect
detailed_placement
check_placement
puts "cts: $spare_count spare cells in $group groups on a $columns by $rows grid"

# Build the trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_leaf_size -max_slew $clock_max_slew -max_skew $clock_max_skew
report_cts -out_file $layout_dir/cts_tree.rpt

# Let the layout tool take its extraction rules for the estimates of the
# balance and the memory branches
# Built with them, the large-field tree came 0.11 ns later at its median
# register, and its synchroniser first stages up to 0.21 ns later.
if {[info exists ::env(WIRE_ESTIMATE_TCL)] && $::env(WIRE_ESTIMATE_TCL) ne ""} {
    source $::env(WIRE_ESTIMATE_TCL)
}
estimate_parasitics -placement

# Report the spread of the rising clk registers
source [file join [file dirname [info script]] clock_balance.tcl]
proc report_register_spread {stage} {
    global clock_net
    set arrivals {}
    foreach pin [dict keys [clock_register_paths $clock_net]] {
        lappend arrivals [get_property [sta::find_pin $pin] arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    puts [format "cts: %s, clk registers %.3f %.3f %.3f ns (least, median, most), skew %.3f ns" $stage \
        [lindex $arrivals 0] [lindex $arrivals [expr {[llength $arrivals] / 2}]] [lindex $arrivals end] \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
report_register_spread "tree built"

# Pull the late branches in before the memories join the tree
set settle_placement {detailed_placement; estimate_parasitics -placement}
balance_clock_tree $clock_net $clock_skew_aim $clock_buffers $clock_balance_steps {estimate_parasitics -placement} \
    $settle_placement
detailed_placement
estimate_parasitics -placement
report_register_spread "tree balanced"

# Find the median clk arrival at the registers
# The median leaves out the divided and falling-edge registers of the output port.
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
        lappend arrivals $arrival
    }
}
set arrivals [lsort -real $arrivals]
set median_arrival [lindex $arrivals [expr {[llength $arrivals] / 2}]]
lassign $memory_lead_window lead_low lead_high
set earliest [expr {$median_arrival - $lead_high}]
set latest [expr {$median_arrival - $lead_low}]
puts [format "cts: median clk arrival %.3f ns at %d registers, memory window %.3f to %.3f ns" \
    $median_arrival [llength $arrivals] $earliest $latest]

# Walk down the buffers (or inverters too) of a tree and list each net with its arrival
proc tree_nets {root_net {cells sg13g2_buf_*}} {
    set found {}
    set pending [list $root_net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set arrival ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set pin [sta::find_pin [$driver getName]/[[$iterm getMTerm] getName]]
                set arrival [expr {$pin in {"" NULL} ? "" : [get_property $pin arrival_max_rise]}]
                lappend found [list $net $driver $arrival [llength [$net getITerms]]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {![$iterm isInputSignal] || ![string match $cells $master_name]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            }
        }
    }
    return $found
}

# Hang each memory clock pin on a branch buffer beside a tree net
# Each memory master has its own lead and window. Candidate nets arrive early
# enough for the buffer, have room under the fanout limit and are tried
# nearest first, each with the branch buffers from strongest to weakest, so
# that a net that lands early can still be used, and the branch nearest the
# lead is kept. The buffer sits at the tree net's driver, so the long wire to
# the memory loads the branch and not the tree.
set core [$block getCoreArea]
set branch_count 0
foreach sink $memory_sinks {
    lassign $sink iterm full_name root_net
    set master_name [[[$iterm getInst] getMaster] getName]
    lassign [memory_lead $master_name] lead window
    if {[dict exists $memory_release_leads $full_name]} {
        set lead [dict get $memory_release_leads $full_name]
        set window [list [expr {$lead - $memory_release_window}] [expr {$lead + $memory_release_window}]]
    }
    lassign $window lead_low lead_high
    set earliest [expr {$median_arrival - $lead_high}]
    set latest [expr {$median_arrival - $lead_low}]
    puts [format "cts: %s (%s) aims at a lead of %.3f ns, window %.3f to %.3f ns" \
        $full_name $master_name $lead $earliest $latest]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set candidates {}
    foreach entry [tree_nets $root_net] {
        lassign $entry net driver arrival loads
        if {![string is double -strict $arrival] || $loads >= $clock_max_fanout} {
            continue
        }
        if {$arrival > $latest - 0.02 || $arrival < $earliest - 0.9} {
            continue
        }
        set box [$driver getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        lappend candidates [list $distance $net $x $y]
    }
    set best ""
    set best_error 1e9
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 23] {
        lassign $candidate distance net x y
        foreach branch_master $memory_branch_buffers {
            incr branch_count
            set buffer [odb::dbInst_create $block [$db findMaster $branch_master] \
                memory_clock_branch_$branch_count]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set branch_net [odb::dbNet_create $block memory_clock_$branch_count]
            $branch_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch_net
            $iterm connect $branch_net
            estimate_parasitics -placement
            set arrival [get_property [get_pins $full_name] arrival_max_rise]
            set slew [get_property [get_pins $full_name] slew_max_rise]
            set error [expr {abs($median_arrival - $lead - $arrival)}]
            if {$error < $best_error && $slew <= $memory_branch_max_slew} {
                set best_error $error
                set best [list {*}$candidate $branch_master]
            }
            $iterm disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $branch_net
        }
    }

    # Take the branch nearest the lead, or the root if none keeps the slew
    if {$best ne ""} {
        lassign $best distance net x y branch_master
        if {$best_error > ($latest - $earliest) / 2.0} {
            puts "cts: WARNING no branch of $full_name lands in its window, so it takes the nearest\
                miss of [expr {min([llength $candidates], 24)}] nets tried"
        }
        incr branch_count
        set buffer [odb::dbInst_create $block [$db findMaster $branch_master] \
            memory_clock_branch_$branch_count]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set branch_net [odb::dbNet_create $block memory_clock_$branch_count]
        $branch_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch_net
        $iterm connect $branch_net
        estimate_parasitics -placement
    } elseif {[$iterm getNet] eq "NULL"} {
        $iterm connect $root_net
        puts "cts: WARNING no branch for $full_name, left on the root net"
    }
    set_dont_touch [get_cells [[[$iterm getNet] getFirstDriverInst] getName]]
    puts [format "cts: %s at %.3f ns, %.3f ns ahead of the registers" $full_name \
        [get_property [get_pins $full_name] arrival_max_rise] \
        [expr {$median_arrival - [get_property [get_pins $full_name] arrival_max_rise]}]]
    set driver_pin [[$iterm getNet] getFirstOutput]
    set driver_name [[$driver_pin getInst] getName]/[[$driver_pin getMTerm] getName]
    puts [format "cts: %s slew %.3f ns, %.3f ns at its driver %s" $full_name \
        [get_property [get_pins $full_name] slew_max_rise] \
        [get_property [get_pins $driver_name] slew_max_rise] $driver_name]
}
global_connect
detailed_placement

report_register_spread "memory branches placed"

# Balance again under the memory branches' load, keeping the median that
# they count from
balance_clock_tree $clock_net $clock_skew_aim $clock_buffers $clock_balance_steps {estimate_parasitics -placement} \
    $settle_placement $clock_branch_median_shift
detailed_placement
estimate_parasitics -placement
report_register_spread "tree balanced with the memory branches"

# Give late synchroniser first stages a branch of their own
# A first stage that is clocked late leaves its bit less time to settle
# before the second stage takes it. The first stages of each synchroniser
# that arrive after the median register leave their leaf for a branch
# buffer on a tree net within first_stage_reach, chosen as for the
# memories, that lands them at least first_stage_lead before the median but
# no earlier than the earliest register, so that the skew does not grow.
set arrivals {}
foreach pin [dict keys [clock_register_paths $clock_net]] {
    lappend arrivals [get_property [sta::find_pin $pin] arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set register_median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set register_earliest [lindex $arrivals 0]
set stage_aim [expr {$register_median - $first_stage_lead}]
set tree [tree_nets $clock_net]
set tree_net_ids [dict create]
foreach entry $tree {
    dict set tree_net_ids [[lindex $entry 0] getId] 1
}

# Group the late first stages on the ungated tree by synchroniser
set stage_groups [dict create]
foreach inst [$block getInsts] {
    if {![string match $::synchroniser_first_stage [$inst getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set arrival [get_property [sta::find_pin [$inst getName]/CLK] arrival_max_rise]
    if {$net eq "NULL" || ![dict exists $tree_net_ids [$net getId]] || ![string is double -strict $arrival]
        || $arrival <= $stage_aim} {
        continue
    }
    regsub {\.first_stage.*$} [$inst getName] {} synchroniser
    dict lappend stage_groups $synchroniser $inst
}

# Try each tree net near a group with each branch buffer, and keep the best
set stage_branches 0
dict for {synchroniser members} $stage_groups {
    for {set first 0} {$first < [llength $members]} {incr first $clock_max_fanout} {
        set group [lrange $members $first [expr {$first + $clock_max_fanout - 1}]]
        set old_nets {}
        set x 0
        set y 0
        foreach inst $group {
            lappend old_nets [[$inst findITerm CLK] getNet]
            lassign [$inst getLocation] inst_x inst_y
            set x [expr {$x + $inst_x / [llength $group]}]
            set y [expr {$y + $inst_y / [llength $group]}]
        }
        set candidates {}
        foreach entry $tree {
            lassign $entry net driver arrival loads
            if {[string match memory_clock_branch_* [$driver getName]] || ![string is double -strict $arrival]
                || $loads >= $clock_max_fanout || $arrival > $stage_aim} {
                continue
            }
            lassign [$driver getLocation] driver_x driver_y
            set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
            if {$distance <= $first_stage_reach} {
                lappend candidates [list $distance $net $driver_x $driver_y]
            }
        }
        set best ""
        set best_error Inf
        foreach candidate [lrange [lsort -real -index 0 $candidates] 0 11] {
            lassign $candidate distance net driver_x driver_y
            foreach branch_master $first_stage_branch_buffers {
                set buffer [odb::dbInst_create $block [$db findMaster $branch_master] first_stage_branch_trial]
                $buffer setLocation $driver_x $driver_y
                $buffer setPlacementStatus PLACED
                set branch_net [odb::dbNet_create $block first_stage_clock_trial]
                $branch_net setSigType CLOCK
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $branch_net
                foreach inst $group {
                    [$inst findITerm CLK] disconnect
                    [$inst findITerm CLK] connect $branch_net
                }
                estimate_parasitics -placement
                set group_arrivals [lsort -real [lmap inst $group \
                    {get_property [sta::find_pin [$inst getName]/CLK] arrival_max_rise}]]
                set latest_stage [lindex $group_arrivals end]
                if {[lindex $group_arrivals 0] >= $register_earliest && $latest_stage <= $stage_aim
                    && $stage_aim - $latest_stage < $best_error} {
                    set best_error [expr {$stage_aim - $latest_stage}]
                    set best [list $net $driver_x $driver_y $branch_master $distance]
                }
                foreach inst $group old_net $old_nets {
                    [$inst findITerm CLK] disconnect
                    [$inst findITerm CLK] connect $old_net
                }
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $branch_net
            }
        }
        if {$best eq ""} {
            puts "cts: no branch of [llength $candidates] tree nets tried lands the first stages of $synchroniser\
                between [format %.3f $register_earliest] and [format %.3f $stage_aim] ns"
            continue
        }
        lassign $best net driver_x driver_y branch_master distance
        incr stage_branches
        set buffer [odb::dbInst_create $block [$db findMaster $branch_master] first_stage_branch_$stage_branches]
        $buffer setLocation $driver_x $driver_y
        $buffer setPlacementStatus PLACED
        set branch_net [odb::dbNet_create $block first_stage_clock_$stage_branches]
        $branch_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch_net
        foreach inst $group {
            [$inst findITerm CLK] disconnect
            [$inst findITerm CLK] connect $branch_net
        }
        estimate_parasitics -placement
        set_dont_touch [get_cells [$buffer getName]]
        set group_arrivals [lsort -real [lmap inst $group {get_property [sta::find_pin [$inst getName]/CLK] arrival_max_rise}]]
        puts [format "cts: %d first stages of %s on a %s branch of %s, %.0f um away, at %.3f to %.3f ns" \
            [llength $group] $synchroniser $branch_master [$net getName] $distance \
            [lindex $group_arrivals 0] [lindex $group_arrivals end]]
    }
}
global_connect
detailed_placement
estimate_parasitics -placement
report_register_spread "first stages branched"

# Go back to the flow's estimate for the repairs, which were set on it
set_flow_wire_rc

# Switch the port budgets to the built tree
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Report the trees
estimate_parasitics -placement
report_register_spread "repaired"
report_clock_skew > $layout_dir/cts_skew.rpt
report_check_types -max_fanout -max_slew -max_capacitance -violators > $layout_dir/cts_limits.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count $timing_path_count -format summary \
    > $layout_dir/cts_summary.rpt
report_checks -path_delay min -group_path_count $timing_path_count -format summary -corner fast \
    > $layout_dir/cts_hold_summary.rpt

# Check the output port's clock phase
# dac_clk should reach its pad about 12.75 ns after the words leave theirs,
# as the constraints state, give or take the difference of the two clock paths.
set dac_outputs [get_ports {dac_x[*] dac_y[*] dac_dwell[*] dac_valid}]
set data_arrival 0.0
foreach port $dac_outputs {
    set data_arrival [expr {$data_arrival + [get_property $port arrival_max_rise]}]
}
set data_arrival [expr {$data_arrival / [llength $dac_outputs]}]
set forwarded_arrival [get_property [get_ports dac_clk] arrival_max_rise]
puts [format "cts: dac words at their ports %.3f ns, dac_clk at its port %.3f ns, %.3f ns apart" \
    $data_arrival $forwarded_arrival [expr {$forwarded_arrival - $data_arrival}]]
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -to $dac_outputs -format end \
        > $layout_dir/cts_dac_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -to $dac_outputs -format end \
        > $layout_dir/cts_dac_hold_$corner.rpt
}

# Check the scan enable's buffer tree
set scan_en_net [pad_net $block scan_en]
set widest 0
set scan_en_tree [tree_nets $scan_en_net {sg13g2_[bi][un][fv]_*}]
foreach entry $scan_en_tree {
    set widest [expr {max($widest, [lindex $entry 3] - 1)}]
}
puts "cts: scan_en tree of [llength $scan_en_tree] nets, largest fanout $widest"

write_db $layout_dir/cts_func.odb
puts "cts: done"
