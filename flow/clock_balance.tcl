# Clock tree balance
#
# The tree builder leaves the rising clk registers spread over about twice
# its aim. The spread lies between leaf groups, in the middle levels of the
# tree, where a buffer with a heavy net takes up to twice its siblings'
# delay. Late branches are pulled in by sizing their buffers up, one at a
# time, and the early registers are never delayed: a step is kept only where
# it lowers the registers' excess over the earliest plus the aim, and
# delays neither the earliest register nor the latest.

# Find the net behind the clk pad
proc clock_root_net {block} {
    foreach inst [$block getInsts] {
        set pad_pin [$inst findITerm pad]
        if {[$inst findITerm p2c] eq "NULL" || [$pad_pin getNet] eq "NULL"} {
            continue
        }
        foreach bterm [[$pad_pin getNet] getBTerms] {
            if {[$bterm getName] eq "clk"} {
                return [[$inst findITerm p2c] getNet]
            }
        }
    }
    error "balance: no net behind the clk pad"
}

# Walk the clk tree from a net and list each rising register clock pin
# with the buffers and clock gates above it
proc clock_register_paths {root_net} {
    set register_pins [dict create]
    foreach pin [all_registers -rise_clock clk -clock_pins] {
        dict set register_pins [get_full_name $pin] 1
    }
    set paths [dict create]
    set visited [dict create]
    set pending [list [list $root_net {}]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net path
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
            if {$sta_pin ne "NULL" && [dict exists $register_pins [get_full_name $sta_pin]]} {
                dict set paths [get_full_name $sta_pin] $path
                continue
            }

            # Follow buffers and clock gates, and stop at the memory branches
            if {[string match memory_clock_branch_* $name]} {
                continue
            }
            if {![string match sg13g2_buf_* $master] \
                    && !([string match sg13g2_slgcp_* $master] && $pin_name eq "CLK")} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                    lappend pending [list [$out getNet] [linsert $path end $name]]
                }
            }
        }
    }
    return $paths
}

# List the nets of the clk tree that a cell may move onto
# Each net gives its driver's output arrival, the driver's place, its load
# count, the cells above it, the clock gates above it and whether a buffer
# drives it.
proc clock_tree_nets {root_net} {
    set nets [dict create]
    set pending [list [list $root_net {} {}]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net above gates
        set pending [lrange $pending 1 end]
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set driver_inst [$driver getInst]
        set arrival [get_property [sta::find_pin [$driver_inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        set box [$driver_inst getBBox]
        set movable [string match sg13g2_buf_* [[$driver_inst getMaster] getName]]
        dict set nets [$net getName] [list $net $arrival [$box xMin] [$box yMin] \
            [llength [$net getITerms]] $above $movable $gates]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm getIoType] ne "INPUT" || [string match memory_clock_branch_* [$inst getName]]} {
                continue
            }
            set gate [expr {[string match sg13g2_slgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"}]
            if {![string match sg13g2_buf_* $master] && !$gate} {
                continue
            }
            set below_gates [expr {$gate ? [linsert $gates end [$inst getName]] : $gates}]
            foreach out [$inst getITerms] {
                if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                    lappend pending [list [$out getNet] [linsert $above end [$inst getName]] $below_gates]
                }
            }
        }
    }
    return $nets
}

# Give a tree cell's clock input
proc clock_input {inst} {
    set pin [$inst findITerm A]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm CLK]
    }
    return $pin
}

# Read the registers' arrivals and score them against a threshold
# The score sums each register's lateness beyond the threshold.
proc clock_register_score {pins threshold} {
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set sorted [lsort -real $arrivals]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set excess 0.0
    foreach arrival $arrivals {
        set excess [expr {$excess + max(0.0, $arrival - $threshold)}]
    }
    return [list $excess [lindex $sorted 0] [lindex $sorted end] $arrivals $median]
}

# Tell whether a balance step gains skew: it keeps the earliest register, the
# latest and the median within bounds, and lowers the latest or the
# count of registers beyond the earliest plus the aim. A step that only
# eases the tail costs clock power for no skew. It reads the variables of
# the balance that calls it.
proc clock_step_gains {new_arrivals new_earliest new_latest new_median} {
    upvar start_earliest start_earliest start_median start_median median_shift median_shift
    upvar latest latest earliest earliest arrivals arrivals aim aim
    if {$new_earliest < $start_earliest - 0.001 || $new_latest > $latest + 0.0005} {
        return 0
    }
    if {abs($new_median - $start_median) > $median_shift} {
        return 0
    }
    if {$new_latest < $latest - 0.0005} {
        return 1
    }
    set bound [expr {$earliest + $aim}]
    set before 0
    foreach arrival $arrivals {
        incr before [expr {$arrival > $bound}]
    }
    set after 0
    foreach arrival $new_arrivals {
        incr after [expr {$arrival > $bound}]
    }
    return [expr {$after < $before}]
}

# Pull the late branches in
# Two kinds of step are tried on the cells above the latest registers: a
# buffer one size up, and a buffer or clock gate moved onto an earlier tree
# net nearby that has room under the fanout limit and lies under the same
# clock gates. refresh is the command
# that brings the wires' parasitics up to date for a trial, and settle the
# one that legalizes and refreshes them for a step that is made, which is
# taken back where it does not bear its trial out. Each step works on the late
# tail: the registers within band of the latest, or beyond the earliest plus
# the aim where that is later. The step that lowers their lateness most is
# kept. A step is refused where it makes the earliest register earlier, the
# latest later, or moves the median register by more than median_shift from
# where it started, since the memory branches count from the median.
proc balance_clock_tree {root_net aim sizes max_steps refresh settle {median_shift 1.0} \
        {allow_moves 1} {max_fanout 8} {reach 250.0} {band 0.05}} {
    set block [ord::get_db_block]
    set paths [clock_register_paths $root_net]
    set names [dict keys $paths]
    set pins [lmap name $names {sta::find_pin $name}]
    lassign [clock_register_score $pins 0.0] - earliest latest arrivals start_median
    puts [format "balance: %d registers, %.3f to %.3f ns, skew %.3f ns, aim %.3f ns" \
        [llength $pins] $earliest $latest [expr {$latest - $earliest}] $aim]
    set start_earliest $earliest
    set start_latest $latest
    set reach_dbu [ord::microns_to_dbu $reach]
    set tried [dict create]

    for {set step 1} {$step <= $max_steps && $latest - $earliest > $aim} {incr step} {
        set threshold [expr {max($earliest + $aim, $latest - $band)}]
        lassign [clock_register_score $pins $threshold] excess

        # Rank the cells above the late registers by how many they drive
        set late_counts [dict create]
        foreach name $names arrival $arrivals {
            if {$arrival <= $threshold} {
                continue
            }
            foreach cell [dict get $paths $name] {
                dict incr late_counts $cell
            }
        }
        set cells {}
        foreach {cell count} [lsort -integer -decreasing -index 1 -stride 2 $late_counts] {
            lappend cells $cell
        }
        set nets [clock_tree_nets $root_net]

        # List the steps: sizes up, then moves onto earlier nets
        set moves {}
        foreach cell [lrange $cells 0 29] {
            set inst [$block findInst $cell]
            set master [[$inst getMaster] getName]
            set index [lsearch -exact $sizes $master]
            set bigger [lindex $sizes [expr {$index + 1}]]
            if {$index >= 0 && $index < [llength $sizes] - 1 && ![dict exists $tried $cell,$bigger]} {
                lappend moves [list size $cell $bigger]
            }
            if {!$allow_moves} {
                continue
            }
            set input [clock_input $inst]
            set input_net [$input getNet]
            lassign [dict get $nets [$input_net getName]] - input_arrival - - - - - input_gates
            set box [$inst getBBox]
            set near {}
            dict for {name entry} $nets {
                lassign $entry net arrival x y loads above movable gates
                if {$net eq $input_net || !$movable || $loads > $max_fanout || $cell in $above \
                        || $arrival > $input_arrival - 0.02 || [dict exists $tried $cell,$name]} {
                    continue
                }

                # Stay under the same clock gates, which the function and
                # the scan domains depend on
                if {$gates ne $input_gates} {
                    continue
                }
                set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
                if {$distance <= $reach_dbu} {
                    lappend near [list $distance $name]
                }
            }
            foreach candidate [lrange [lsort -integer -index 0 $near] 0 3] {
                lappend moves [list move $cell [lindex $candidate 1]]
            }
        }

        # Try each step and keep the one that lowers the excess most
        set best ""
        set best_excess $excess
        foreach move $moves {
            lassign $move kind cell target
            set inst [$block findInst $cell]
            if {$kind eq "size"} {
                set undo [list size $cell [[$inst getMaster] getName]]
                replace_cell [get_cells $cell] $target
            } else {
                set input [clock_input $inst]
                set undo [list move $cell [[$input getNet] getName]]
                $input disconnect
                $input connect [lindex [dict get $nets $target] 0]
                dict set tried $cell,$target 1
            }
            uplevel #0 $refresh
            lassign [clock_register_score $pins $threshold] trial_excess trial_earliest trial_latest trial_arrivals \
                trial_median
            lassign $undo - - previous
            if {$kind eq "size"} {
                replace_cell [get_cells $cell] $previous
            } else {
                $input disconnect
                $input connect [$block findNet $previous]
            }
            if {![clock_step_gains $trial_arrivals $trial_earliest $trial_latest $trial_median]} {
                continue
            }
            if {$trial_excess < $best_excess - 0.002} {
                set best_excess $trial_excess
                set best $move
            }
        }
        if {$best eq ""} {
            uplevel #0 $refresh
            puts "balance: step $step finds no step that lowers the excess"
            break
        }

        # Make the best step, and take it back where the refreshed wires
        # do not bear the trial out
        lassign $best kind cell target
        set inst [$block findInst $cell]
        if {$kind eq "size"} {
            set from [[$inst getMaster] getName]
            replace_cell [get_cells $cell] $target
        } else {
            set input [clock_input $inst]
            set from [[$input getNet] getName]
            $input disconnect
            $input connect [$block findNet $target]
        }
        dict set tried $cell,$target 1
        uplevel #0 $settle
        lassign [clock_register_score $pins $threshold] new_excess new_earliest new_latest new_arrivals new_median
        if {$new_excess >= $excess || ![clock_step_gains $new_arrivals $new_earliest $new_latest $new_median]} {
            if {$kind eq "size"} {
                replace_cell [get_cells $cell] $from
            } else {
                $input disconnect
                $input connect [$block findNet $from]
            }
            uplevel #0 $settle
            puts [format "balance: step %d, %s %s to %s taken back, latest %.3f ns" $step $kind $cell $target $new_latest]
            continue
        }
        lassign [list $new_excess $new_earliest $new_latest $new_arrivals $new_median] excess earliest latest arrivals median
        puts [format "balance: step %d, %s %s from %s to %s, %.3f to %.3f ns, median %.3f ns, skew %.3f ns, tail %.2f ns" \
            $step $kind $cell $from $target $earliest $latest $median [expr {$latest - $earliest}] $excess]
    }
    return [expr {$latest - $earliest}]
}

# Size each memory branch buffer to bring its lead nearest its released
# figure
# A branch within the window of its lead is left as it is. Sizes are tried
# on the wires as they stand, and one that gives the memory pin more than
# max_slew or makes the latest register later or the earliest earlier is
# passed over.
proc size_memory_branches {root_net targets sizes window max_slew} {
    set block [ord::get_db_block]
    set pins [lmap name [dict keys [clock_register_paths $root_net]] {sta::find_pin $name}]
    lassign [clock_register_score $pins 0.0] - earliest latest - median
    dict for {pin target} $targets {
        set sta_pin [sta::find_pin $pin]
        set buffer [[[$block findITerm $pin] getNet] getFirstDriverInst]
        set name [$buffer getName]
        set start [[$buffer getMaster] getName]
        set best $start
        set best_error [expr {abs($median - [get_property $sta_pin arrival_max_rise] - $target)}]
        if {$best_error <= $window} {
            puts [format "balance: %s lead %.3f ns against %.3f ns, %s %s kept" $pin \
                [expr {$median - [get_property $sta_pin arrival_max_rise]}] $target $name $start]
            continue
        }
        unset_dont_touch [get_cells $name]
        foreach size $sizes {
            if {$size eq $start} {
                continue
            }
            replace_cell [get_cells $name] $size
            set error [expr {abs($median - [get_property $sta_pin arrival_max_rise] - $target)}]
            set slew [get_property $sta_pin slew_max_rise]
            lassign [clock_register_score $pins 0.0] - trial_earliest trial_latest
            if {$error < $best_error - 0.005 && $slew <= $max_slew && $trial_latest <= $latest + 0.005 \
                    && $trial_earliest >= $earliest - 0.005} {
                set best $size
                set best_error $error
            }
        }
        replace_cell [get_cells $name] $best
        set_dont_touch [get_cells $name]
        puts [format "balance: %s lead %.3f ns against %.3f ns, %s %s" $pin \
            [expr {$median - [get_property $sta_pin arrival_max_rise]}] $target $name $best]
    }
}
