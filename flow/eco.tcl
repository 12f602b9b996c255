# Timing ECO on the routed design

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] modes.tcl]

# Read both corners, the routed design and every mode
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $layout_dir/route.odb
set block [ord::get_db_block]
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
set_wire_rc -clock -resistance [lindex [clock_wire_rc] 0] -capacitance [lindex [clock_wire_rc] 1]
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
extract_wires $layout_dir/eco.spef
report_scenes "eco: routed"

# Take out the plain fill cells and leave the decap in place
# remove_fillers would also take the decap, which counts as fill.
proc remove_fill_cells {} {
    global fill_cells
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $fill_cells} {
            odb::dbInst_destroy $inst
        }
    }
}

# Put a repeater halfway along each memory branch longer than length
# The branch's own buffer and the repeater both take master, and both stay
# untouched by the repairs that follow.
proc repeat_memory_branches {length master} {
    global memory_clock_pins
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set repeaters 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getName] ni $memory_clock_pins || $net eq "NULL"} {
                continue
            }
            set driver [$net getFirstDriverInst]
            if {$driver eq "NULL" || ![string match memory_clock_branch_* [$driver getName]]} {
                continue
            }
            set box [$driver getBBox]
            set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
            lassign [$iterm getAvgXY] - pin_x pin_y
            set distance [expr {double(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / $units}]
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            if {$distance <= $length} {
                continue
            }

            # Split the branch net at its middle
            unset_dont_touch [get_cells [$driver getName]]
            if {[[$driver getMaster] getName] ne $master} {
                replace_cell [get_cells [$driver getName]] $master
            }
            set_dont_touch [get_cells [$driver getName]]
            set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $master] [$driver getName]_repeat]
            $repeater setLocation [expr {($driver_x + $pin_x) / 2}] [expr {($driver_y + $pin_y) / 2}]
            $repeater setPlacementStatus PLACED
            set repeated [odb::dbNet_create $block [$net getName]_repeat]
            $repeated setSigType CLOCK
            $iterm disconnect
            [$repeater findITerm A] connect $net
            [$repeater findITerm X] connect $repeated
            $iterm connect $repeated
            set_dont_touch [get_cells [$repeater getName]]
            incr repeaters
            puts [format "balance: %s branch of %.0f um from %s, repeated by %s %s" $pin $distance \
                [$driver getName] [$repeater getName] $master]
        }
    }
    puts "balance: $repeaters memory branches repeated, longer than [format %.0f $length] um"
}

# Put a buffer in front of each memory branch that stays ahead of its lead
# A memory whose lead still exceeds its target by more than threshold after
# sizing gets a buffer between its branch's tap and the branch's driver, of
# the master in masters that lands it nearest its target, where the pin's
# slew stays within max_slew, the registers' earliest and latest arrivals
# move by 5 ps or less and the error falls by more than 5 ps. A branch may
# feed another memory's branch, which the buffer then delays too: those
# memories' branches are sized again within window, and the buffer stays only
# if the worst lead error of the memories that it moves falls by more than
# 5 ps; else the buffer goes and the sizes come back. The buffer takes the
# driver's name with _delay, so the tree's walks stop at it as at a branch,
# and it stays untouched by the repairs that follow.
proc delay_memory_branches {root_net targets threshold masters sizes window max_slew} {
    set block [ord::get_db_block]
    set pins [lmap name [dict keys [clock_register_paths $root_net]] {sta::find_pin $name}]
    set delayed 0
    dict for {pin target} $targets {
        lassign [clock_register_score $pins 0.0] - earliest latest - median
        set sta_pin [sta::find_pin $pin]
        set lead [expr {$median - [get_property $sta_pin arrival_max_rise]}]
        if {$lead - $target <= $threshold} {
            continue
        }
        set arrivals {}
        dict for {other other_target} $targets {
            dict set arrivals $other [get_property [sta::find_pin $other] arrival_max_rise]
        }
        set driver [[[$block findITerm $pin] getNet] getFirstDriverInst]
        set input [$driver findITerm A]
        set tap [$input getNet]
        set box [$driver getBBox]
        unset_dont_touch [get_cells [$driver getName]]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $masters 0]] \
            [$driver getName]_delay]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        set delay_net [odb::dbNet_create $block [$tap getName]_delay]
        $delay_net setSigType CLOCK
        $input disconnect
        [$buffer findITerm A] connect $tap
        [$buffer findITerm X] connect $delay_net
        $input connect $delay_net
        set best ""
        set best_error [expr {abs($lead - $target)}]
        foreach master $masters {
            replace_cell [get_cells [$buffer getName]] $master
            lassign [clock_register_score $pins 0.0] - trial_earliest trial_latest - trial_median
            set trial_lead [expr {$trial_median - [get_property $sta_pin arrival_max_rise]}]
            set error [expr {abs($trial_lead - $target)}]
            puts [format "balance: %s lead %.3f ns with %s %s in front" $pin $trial_lead [$buffer getName] $master]
            if {$error < $best_error - 0.005 && [get_property $sta_pin slew_max_rise] <= $max_slew \
                    && $trial_latest <= $latest + 0.005 && $trial_earliest >= $earliest - 0.005} {
                set best $master
                set best_error $error
            }
        }

        # Size again the branches of the other memories that the buffer moves
        set moved {}
        set masters_before {}
        set worst_before [expr {abs($lead - $target)}]
        if {$best ne ""} {
            replace_cell [get_cells [$buffer getName]] $best
            dict for {other arrival} $arrivals {
                set other_pin [sta::find_pin $other]
                if {$other eq $pin || abs([get_property $other_pin arrival_max_rise] - $arrival) <= 0.005} {
                    continue
                }
                dict set moved $other [dict get $targets $other]
                set other_driver [[[$block findITerm $other] getNet] getFirstDriverInst]
                dict set masters_before [$other_driver getName] [[$other_driver getMaster] getName]
                set worst_before [expr {max($worst_before, abs($median - $arrival - [dict get $targets $other]))}]
            }
            if {[dict size $moved] > 0} {
                size_memory_branches $root_net $moved $sizes $window $max_slew
            }
            lassign [clock_register_score $pins 0.0] - - - - median_after
            set worst_after 0.0
            foreach other [linsert [dict keys $moved] 0 $pin] {
                set worst_after [expr {max($worst_after, abs($median_after \
                    - [get_property [sta::find_pin $other] arrival_max_rise] - [dict get $targets $other]))}]
            }
            puts [format "balance: worst lead error of %d memories %.3f ns, against %.3f ns before" \
                [expr {[dict size $moved] + 1}] $worst_after $worst_before]
            if {$worst_after >= $worst_before - 0.005} {
                set best ""
            }
        }
        if {$best eq ""} {
            dict for {name master} $masters_before {
                unset_dont_touch [get_cells $name]
                replace_cell [get_cells $name] $master
                set_dont_touch [get_cells $name]
            }
            $input disconnect
            [$buffer findITerm A] disconnect
            [$buffer findITerm X] disconnect
            $input connect $tap
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $delay_net
            set_dont_touch [get_cells [$driver getName]]
            puts [format "balance: %s lead %.3f ns against %.3f ns, no buffer in front gains" $pin $lead $target]
            continue
        }
        set_dont_touch [get_cells [$buffer getName]]
        set_dont_touch [get_cells [$driver getName]]
        incr delayed
        lassign [clock_register_score $pins 0.0] - - - - median
        puts [format "balance: %s lead %.3f ns against %.3f ns, %s %s in front of %s" $pin \
            [expr {$median - [get_property $sta_pin arrival_max_rise]}] $target [$buffer getName] $best \
            [$driver getName]]
    }
    puts "balance: $delayed memory branches delayed, more than [format %.3f $threshold] ns ahead of their leads"
}

# A branch tap is taken for its lead, so it can lie far across the die from
# its memory. Branches of up to 1.88 mm met the memories' clock pin limits
# at every corner in the sign-offs of release 7.0's first layouts (runs
# signoff-18 and signoff-lf-9), and one of 2.34 mm on the large-field part
# did not even from sg13g2_buf_16 (run signoff-lf-10: 0.483 ns against 0.476
# at the typical corner, 0.408 against 0.38 at the fast one). A branch
# longer than this, driver to pin, gets a repeater halfway along.
set memory_branch_repeat_length 2000.0
set memory_branch_repeater sg13g2_buf_16

# The clock tree targets hold each memory lead within 0.10 ns of its release
# at sign-off. On release 7.0's large-field layout the sign-off put
# coeff_ram_0's lead 0.053 ns ahead of this stage's extraction (1.106 against
# 1.053 ns, run signoff-lf-12), and the other branches within 0.053 ns either
# way, so a branch that stays more than 0.05 ns ahead of its lead on these
# wires gets a buffer in front of its driver.
set memory_branch_delay_threshold 0.05
set memory_branch_delay_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Parts whose excess hold padding is taken out, and the guard for the wire
# routed again
# The standard part of release 7.0 drew 62.67 mW against make
# release-power's 62.38 mW (run signoff-20), and the trial of this step on
# its routed database took 0.56 mW off the peak workload (run power-2).
# The large-field part meets its bounds with its padding (65.41 mW against
# 66.20 mW, run signoff-lf-12) and keeps it.
set eco_unpad_excess_hold {pipsissewa 1 pipsissewa_lf 0}
set eco_unpad_guard 0.05

# Pull the late clk branches in on the extracted wires, size the memory
# branches to their leads, delay those still well ahead of them and repeat
# the long ones
# Sizes are judged on the wires as extracted, and the changed cells are then
# legalized and their nets routed again.
source [file join [file dirname [info script]] clock_balance.tcl]
remove_fill_cells
global_route -start_incremental
balance_clock_tree [clock_root_net $block] $clock_eco_skew_aim $clock_buffers $clock_eco_balance_steps \
    {} {} $clock_eco_median_shift 0
size_memory_branches [clock_root_net $block] $memory_release_leads \
    [linsert $memory_branch_buffers end sg13g2_buf_16] [expr {2 * $memory_release_window}] $memory_branch_eco_max_slew
delay_memory_branches [clock_root_net $block] $memory_release_leads $memory_branch_delay_threshold \
    $memory_branch_delay_buffers [linsert $memory_branch_buffers end sg13g2_buf_16] \
    [expr {2 * $memory_release_window}] $memory_branch_eco_max_slew
repeat_memory_branches $memory_branch_repeat_length $memory_branch_repeater
detailed_placement
check_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc $layout_dir/eco_drc.rpt -verbose 1
global_connect
extract_wires $layout_dir/eco.spef
report_scenes "eco: clk tree balanced"

# Find the scenes that miss
proc worst_slacks {} {
    set worst {}
    foreach side {max min} {
        lappend worst [worst_slack -$side]
    }
    return $worst
}
lassign [worst_slacks] setup_slack hold_slack
puts [format "eco: routed, worst setup %.3f ns, worst hold %.3f ns" $setup_slack $hold_slack]

# Take out hold buffers that the routed wires no longer need
# Hold repair pads paths on placement and global-route estimates, and in the
# test modes with a wider margin, so some padding ends on paths that miss
# setup on the extracted wires while their hold slack is large. A hold
# buffer on such a path is taken out where the least hold slack through it,
# over every scene, less its own delay on that hold path, stays above the
# hold margin. One buffer goes at a time, and the paths are found again.
proc unpad_missed_setup {hold_margin path_count removal_limit} {
    set removed 0
    while {$removed < $removal_limit} {
        set candidate ""
        foreach path [find_timing_paths -path_delay max -group_path_count $path_count -slack_max 0.0] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} {
                    continue
                }
                set cell [get_cells -of_objects $pin]
                if {![string match hold* [get_full_name $cell]]
                    || ![regexp {^sg13g2_(buf|dlygate)} [get_property $cell ref_name]]} {
                    continue
                }
                set early [lindex [find_timing_paths -through $pin -path_delay min] 0]
                if {$early eq ""} {
                    continue
                }
                set input_arrival ""
                set output_arrival ""
                foreach early_point [get_property $early points] {
                    set early_pin [get_property $early_point pin]
                    if {[get_full_name [get_cells -of_objects $early_pin]] eq [get_full_name $cell]} {
                        if {[get_property $early_pin direction] eq "output"} {
                            set output_arrival [get_property $early_point arrival]
                        } else {
                            set input_arrival [get_property $early_point arrival]
                        }
                    }
                }
                if {$input_arrival eq "" || $output_arrival eq ""} {
                    continue
                }
                if {[get_property $early slack] - ($output_arrival - $input_arrival) > $hold_margin} {
                    set candidate $cell
                    break
                }
            }
            if {$candidate ne ""} {
                break
            }
        }
        if {$candidate eq ""} {
            break
        }
        remove_buffers $candidate
        incr removed
    }
    puts "eco: $removed hold buffers taken out of paths that miss setup"
    return $removed
}

# Repair what misses or lacks its setup margin, then route the changed nets
# again
# Each round takes the fillers out, repairs on the extracted wires, legalizes
# the new cells and routes only the nets that the round touched. Antennas
# are checked on the new wires before the rows are filled again.
set round 0
while {($setup_slack < $eco_setup_margin || $hold_slack < 0.0) && $round < $eco_rounds} {
    incr round
    set cells_before [llength [$block getInsts]]
    remove_fill_cells
    global_route -start_incremental
    if {$setup_slack < 0.0} {
        unpad_missed_setup [expr {$eco_hold_margin + $eco_unpad_hold_margin}] $timing_path_count $eco_unpad_limit
    }
    if {$setup_slack < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin
    }
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $layout_dir/eco_drc.rpt -verbose 1
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    check_antennas
    global_connect
    extract_wires $layout_dir/eco.spef
    lassign [worst_slacks] setup_slack hold_slack
    puts [format "eco: round %d, %d cells added, worst setup %.3f ns, worst hold %.3f ns" \
        $round [expr {[llength [$block getInsts]] - $cells_before}] $setup_slack $hold_slack]
}

# Take out the hold buffers that the routed wires leave in excess
# The test modes' hold repair keeps 0.25 ns on placement estimates, for
# what routing may take, and on the standard part of release 7.0 (run
# signoff-20) 5,552 of its 10,012 hold buffers lay on paths with 0.2 to
# 0.3 ns of hold slack on the extracted wires, where the ECO holds 0.1 ns.
# In func they follow the scan flops' outputs and drew 0.61 mW on the peak
# workload. A hold buffer goes where the least hold slack through it over
# every scene, less its own delay, stays above the hold margin plus guard,
# which covers the wire that is routed again. A buffer that drives a memory
# pin stays: without that rule 11 memory inputs ended beyond their slew
# limit of 0.595 ns, up to 1.36 ns at coeff_ram_2's A_DIN[2] (sign-off of
# commit 6b18db1, run signoff-21). One buffer goes at a time and the next is
# judged on the timing that its removal leaves. The changed nets are then
# routed and extracted, and where an end falls under the hold margin on the
# new wires, hold is repaired once more.
proc unpad_excess_hold {hold_margin guard} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    set removed 0
    set kept_for_macros 0
    foreach name $names {
        set inst [[ord::get_db_block] findInst $name]
        set drives_macro 0
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set drives_macro 1
            }
        }
        if {$drives_macro} {
            incr kept_for_macros
            continue
        }
        set output [sta::find_pin $name/X]
        set input [sta::find_pin $name/A]
        set slack [get_property $output slack_min]
        if {![string is double -strict $slack]} {
            continue
        }
        set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise], \
            [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
        if {$slack - $delay > $hold_margin + $guard} {
            remove_buffers [get_cells $name]
            incr removed
        }
    }
    puts "eco: $removed of [llength $names] hold buffers taken out, their hold slack in excess;\
        $kept_for_macros kept since they drive a memory pin"
    return $removed
}
if {[dict get $eco_unpad_excess_hold $level]} {
    remove_fill_cells
    global_route -start_incremental
    unpad_excess_hold $eco_hold_margin $eco_unpad_guard
    detailed_placement
    check_placement
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $layout_dir/eco_drc.rpt -verbose 1
    global_connect
    extract_wires $layout_dir/eco.spef
    lassign [worst_slacks] setup_slack hold_slack
    puts [format "eco: excess hold taken out, worst setup %.3f ns, worst hold %.3f ns" $setup_slack $hold_slack]
    if {$hold_slack < $eco_hold_margin} {
        remove_fill_cells
        global_route -start_incremental
        repair_timing -hold -hold_margin $eco_hold_margin
        detailed_placement
        check_placement
        global_route -end_incremental
        filler_placement $fill_cells
        global_connect
        detailed_route -output_drc $layout_dir/eco_drc.rpt -verbose 1
        global_connect
        extract_wires $layout_dir/eco.spef
        lassign [worst_slacks] setup_slack hold_slack
        puts [format "eco: hold repaired again, worst setup %.3f ns, worst hold %.3f ns" $setup_slack $hold_slack]
    }
}

# Repair antennas with a margin
# The router cures antennas only up to each limit, so its last cure leaves
# gates just under it. The repair keeps every ratio a margin below the
# limit, and the router then mends the changed nets.
remove_fill_cells
repair_antennas $antenna_diode -ratio_margin $antenna_final_margin
detailed_placement
filler_placement $fill_cells
global_connect
detailed_route -output_drc $layout_dir/eco_drc.rpt -verbose 1
check_antennas -verbose -report_file $layout_dir/eco_antenna.rpt

report_scenes "eco: final"
check_placement

# Write the final design before a last extraction, which drops the router's patches
write_db $layout_dir/eco.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v

extract_wires $layout_dir/eco_final.spef
report_checks -path_delay max -group_path_count $timing_path_count -format summary \
    > $layout_dir/eco_summary.rpt
report_checks -path_delay min -group_path_count $timing_path_count -format summary \
    > $layout_dir/eco_hold_summary.rpt
report_check_types -max_fanout -max_slew -max_capacitance -violators > $layout_dir/eco_limits.rpt
puts "eco: done"
