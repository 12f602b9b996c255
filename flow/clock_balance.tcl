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

# Walk the clk tree from a net and list each rising register clock pin with
# the buffers above it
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
            if {[string match sg13g2_buf_* $master]} {
                set next [linsert $path end $name]
            } elseif {[string match sg13g2_slgcp_* $master] && $pin_name eq "CLK"} {
                set next $path
            } else {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                    lappend pending [list [$out getNet] $next]
                }
            }
        }
    }
    return $paths
}

# Read the registers' arrivals and score them against the aim
proc clock_register_score {pins aim} {
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set sorted [lsort -real $arrivals]
    set earliest [lindex $sorted 0]
    set latest [lindex $sorted end]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set excess 0.0
    foreach arrival $arrivals {
        set excess [expr {$excess + max(0.0, $arrival - $earliest - $aim)}]
    }
    return [list $excess $earliest $latest $arrivals $median]
}

# Pull the late branches in by sizing their buffers up
# refresh is the command that brings the wires' parasitics up to date. A
# step that moves the median register by more than median_shift from where
# it started is refused, since the memory branches count from the median.
proc balance_clock_tree {root_net aim sizes max_steps refresh {median_shift 1.0}} {
    set paths [clock_register_paths $root_net]
    set names [dict keys $paths]
    set pins [lmap name $names {sta::find_pin $name}]
    lassign [clock_register_score $pins $aim] excess earliest latest arrivals start_median
    puts [format "balance: %d registers, %.3f to %.3f ns, skew %.3f ns, excess %.1f ns over an aim of %.3f ns" \
        [llength $pins] $earliest $latest [expr {$latest - $earliest}] $excess $aim]
    set start_earliest $earliest
    set start_latest $latest
    set stuck [dict create]
    for {set step 1} {$step <= $max_steps && $excess > 0.0} {incr step} {

        # Collect the buffers above the late registers, latest first
        set order [lsort -real -decreasing -indices $arrivals]
        set candidates {}
        foreach index [lrange $order 0 199] {
            if {[lindex $arrivals $index] <= $earliest + $aim} {
                break
            }
            foreach buffer [dict get $paths [lindex $names $index]] {
                if {$buffer ni $candidates && ![dict exists $stuck $buffer]} {
                    lappend candidates $buffer
                }
            }
        }

        # Try each next size, and keep the one that lowers the excess most
        set best ""
        set best_excess $excess
        foreach buffer [lrange $candidates 0 39] {
            set inst [get_cells $buffer]
            set master [get_property $inst ref_name]
            set index [lsearch -exact $sizes $master]
            if {$index < 0 || $index == [llength $sizes] - 1} {
                dict set stuck $buffer 1
                continue
            }
            replace_cell $inst [lindex $sizes [expr {$index + 1}]]
            {*}$refresh
            lassign [clock_register_score $pins $aim] trial_excess trial_earliest trial_latest - trial_median
            replace_cell $inst $master
            if {$trial_earliest < $start_earliest - 0.001 || $trial_latest > $start_latest + 0.001} {
                continue
            }
            if {abs($trial_median - $start_median) > $median_shift} {
                continue
            }
            if {$trial_excess < $best_excess - 0.01} {
                set best_excess $trial_excess
                set best $buffer
            }
        }
        {*}$refresh
        if {$best eq ""} {
            puts "balance: step $step finds no buffer that lowers the excess"
            break
        }
        set inst [get_cells $best]
        set master [get_property $inst ref_name]
        set bigger [lindex $sizes [expr {[lsearch -exact $sizes $master] + 1}]]
        replace_cell $inst $bigger
        {*}$refresh
        lassign [clock_register_score $pins $aim] excess earliest latest arrivals median
        puts [format "balance: step %d, %s from %s to %s, %.3f to %.3f ns, median %.3f ns, skew %.3f ns, excess %.1f ns" \
            $step $best $master $bigger $earliest $latest $median [expr {$latest - $earliest}] $excess]
    }
    return [expr {$latest - $earliest}]
}

# Move each memory branch to the tree net that brings its lead nearest its
# released figure
# The branch buffer's input moves to another tree net with room under the
# fanout limit, and its arrival is read on the refreshed wires. The leads
# count from the median register, and a branch is left where it is when no
# net brings it nearer.
proc place_memory_leads {root_net targets max_fanout refresh} {
    set paths [clock_register_paths $root_net]
    set arrivals [lsort -real [lmap pin [dict keys $paths] {get_property [sta::find_pin $pin] arrival_max_rise}]]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]

    # List the tree nets and their drivers
    set nets {}
    set visited [dict create]
    set pending [list $root_net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $visited [$net getId]]} {
            continue
        }
        dict set visited [$net getId] 1
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] \
                && ![string match memory_clock_branch_* [[$driver getInst] getName]]} {
            lappend nets $net
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT" || ![string match sg13g2_buf_* [[$inst getMaster] getName]] \
                    || [string match memory_clock_branch_* [$inst getName]]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            }
        }
    }

    dict for {pin target} $targets {
        set sta_pin [sta::find_pin $pin]
        set branch_net [[[ord::get_db_block] findITerm $pin] getNet]
        set buffer [$branch_net getFirstDriverInst]
        set input [$buffer findITerm A]
        set start_net [$input getNet]
        set lead [expr {$median - [get_property $sta_pin arrival_max_rise]}]
        set best_net $start_net
        set best_error [expr {abs($lead - $target)}]
        puts [format "balance: %s lead %.3f ns, target %.3f ns" $pin $lead $target]
        if {$best_error < 0.03} {
            continue
        }

        # Try the nets whose driver lies nearest the branch buffer
        unset_dont_touch [get_cells [$buffer getName]]
        set box [$buffer getBBox]
        set x [$box xMin]
        set y [$box yMin]
        set candidates {}
        foreach net $nets {
            if {$net eq $start_net || [llength [$net getITerms]] > $max_fanout} {
                continue
            }
            set driver_box [[[$net getFirstOutput] getInst] getBBox]
            lappend candidates [list [expr {abs([$driver_box xMin] - $x) + abs([$driver_box yMin] - $y)}] $net]
        }
        foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 23] {
            set net [lindex $candidate 1]
            $input disconnect
            $input connect $net
            {*}$refresh
            set error [expr {abs($median - [get_property $sta_pin arrival_max_rise] - $target)}]
            if {$error < $best_error} {
                set best_error $error
                set best_net $net
            }
        }
        $input disconnect
        $input connect $best_net
        {*}$refresh
        set_dont_touch [get_cells [$buffer getName]]
        puts [format "balance: %s moved to %s, lead %.3f ns" $pin [$best_net getName] \
            [expr {$median - [get_property $sta_pin arrival_max_rise]}]]
    }
}
