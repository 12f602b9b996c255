# Spare-cell groups

source [file join [file dirname [info script]] read_layout.tcl]
set spare_pattern [setting SPARE_PATTERN spare_*]
set physical_patterns {sg13g2_fill_* sg13g2_decap_*}
set min_share 1.5
set max_distance 150.0
set group_gap 20.0
set sample_pitch 10.0
set design [setting CHECK_DESIGN [final_database]]
puts "check_spares: reading $design"
set block [read_layout $design]

# Tell a spare in use from a free one
# A free spare has every input but its clock on a tie cell's net, and a tie
# cell counts as free while it drives only free spares.
proc tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc spare_in_use {inst} {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && [spare_in_use [$load getInst]]} {
                    return 1
                }
            }
        }
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
            continue
        }
        if {![tie_net [$iterm getNet]]} {
            return 1
        }
    }
    return 0
}

# Count the standard-cell instances and collect the free spares
set used 0
set instances 0
set spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
        continue
    }
    set physical 0
    foreach pattern $physical_patterns {
        if {[string match $pattern [$master getName]]} {
            set physical 1
        }
    }
    if {$physical} {
        continue
    }
    incr instances
    if {[string match $spare_pattern [$inst getName]] && [spare_in_use $inst]} {
        incr used
        continue
    }
    if {[string match $spare_pattern [$inst getName]]} {
        set box [$inst getBBox]
        lappend spares [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
}

# Join spares that lie within the gap of each other into groups
# Each group is kept as its bounding box.
set groups {}
foreach box $spares {
    lassign $box x0 y0 x1 y1
    set count 1
    set others {}
    foreach group $groups {
        lassign $group gx0 gy0 gx1 gy1 gcount
        if {$gx0 - $x1 <= $group_gap && $x0 - $gx1 <= $group_gap \
                && $gy0 - $y1 <= $group_gap && $y0 - $gy1 <= $group_gap} {
            set x0 [expr {min($x0, $gx0)}]
            set y0 [expr {min($y0, $gy0)}]
            set x1 [expr {max($x1, $gx1)}]
            set y1 [expr {max($y1, $gy1)}]
            incr count $gcount
        } else {
            lappend others $group
        }
    }
    set groups [concat $others [list [list $x0 $y0 $x1 $y1 $count]]]
}

# Report the share and the groups
set share [expr {$instances > 0 ? 100.0 * [llength $spares] / $instances : 0.0}]
set sizes [lsort -integer [lmap group $groups {lindex $group 4}]]
puts [format "  %-28s %d" "standard-cell instances" $instances]
puts [format "  %-28s %d, %.2f%% of instances, at least %.1f%%" "free spares ($spare_pattern)" \
    [llength $spares] $share $min_share]
puts [format "  %-28s %d, left out of the groups" "spares in use" $used]
if {[llength $groups] > 0} {
    puts [format "  %-28s %d, %d to %d cells each" "groups" [llength $groups] \
        [lindex $sizes 0] [lindex $sizes end]]
} else {
    puts [format "  %-28s none" "groups"]
}
set misses 0
if {$share < $min_share} {
    incr misses
}

# Sample the rows and find the point farthest from its nearest group
# A point need not be measured further once some group lies within the
# worst distance so far, since it cannot raise that figure.
set rows [$block getRows]
set points 0
set worst 0.0
set worst_point {}
foreach row $rows {
    set box [$row getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2.0}]
    set steps [expr {int(ceil(($x1 - $x0) / $sample_pitch))}]
    for {set i 0} {$i <= $steps} {incr i} {
        set x [expr {min($x0 + $i * $sample_pitch, $x1)}]
        incr points
        set nearest 1e9
        foreach group $groups {
            lassign $group gx0 gy0 gx1 gy1
            set dx [expr {max($gx0 - $x, 0.0, $x - $gx1)}]
            set dy [expr {max($gy0 - $y, 0.0, $y - $gy1)}]
            set distance [expr {hypot($dx, $dy)}]
            if {$distance < $nearest} {
                set nearest $distance
                if {$nearest <= $worst} {
                    break
                }
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_point [list $x $y]
        }
    }
}
if {$points == 0} {
    puts "check_spares: FAIL, no rows in $design"
    exit 1
}
puts [format "  %-28s %d points in %d rows, %.0f um apart" "samples" $points [llength $rows] $sample_pitch]
if {[llength $groups] == 0} {
    puts [format "  %-28s no group at all, at most %.0f um" "farthest point" $max_distance]
    incr misses
} else {
    puts [format "  %-28s %.1f um at (%.1f %.1f), at most %.0f um" "farthest point" $worst \
        {*}$worst_point $max_distance]
    if {$worst > $max_distance} {
        incr misses
    }
}

if {$misses > 0} {
    puts "check_spares: FAIL"
    exit 1
}
puts "check_spares: PASS"
exit 0
