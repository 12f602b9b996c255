# Hold repair cells of a layout

source [file join [file dirname [info script]] read_layout.tcl]
set design [setting CHECK_DESIGN $layout_dir/final.def]
set pattern [setting HOLD_CELL_PATTERN {^hold[0-9]+$}]
puts "count_hold_cells: reading $design"

# The flow runs repair_timing -hold without a name of its own, so each cell
# that hold repair inserts keeps the repair's default name, hold and a
# number. Setup repair may resize such a cell later, and the name stays.
if {[catch {read_layout $design} message]} {
    puts "count_hold_cells: FAIL, cannot read $design: $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    puts "count_hold_cells: FAIL, $design holds no instances"
    exit 1
}

# Sum the standard cells and the hold cells by master
set cell_area 0.0
set cells 0
set counts {}
set areas {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
        continue
    }
    set name [$master getName]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {![string match sg13g2_fill_* $name] && ![string match sg13g2_decap_* $name]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
    if {[regexp $pattern [$inst getName]]} {
        dict incr counts $name
        if {![dict exists $areas $name]} {
            dict set areas $name 0.0
        }
        dict set areas $name [expr {[dict get $areas $name] + $area}]
    }
}
if {[dict size $counts] == 0} {
    puts "count_hold_cells: FAIL, no cell of $design matches $pattern"
    exit 1
}

# Sort the cells by the pin that their chain of hold cells ends at: a scan
# flop's scan input, a register's data input, a memory or other logic
proc chain_end {inst pattern} {
    for {set step 0} {$step < 1000} {incr step} {
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "" || $net eq "NULL"} {
            return "no load"
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] == 1 && [regexp $pattern [[[lindex $loads 0] getInst] getName]]} {
            set inst [[lindex $loads 0] getInst]
            continue
        }
        if {[llength $loads] == 0} {
            return [expr {[llength [$net getBTerms]] ? "port" : "no load"}]
        }
        set pins [lsort -unique [lmap iterm $loads {[$iterm getMTerm] getName}]]
        set masters [lsort -unique [lmap iterm $loads {[[$iterm getInst] getMaster] getType}]]
        if {$pins eq "SCD"} {
            return "scan input (SCD)"
        } elseif {$masters eq "BLOCK"} {
            return "memory input"
        } elseif {$pins eq "D"} {
            return "register data input (D)"
        }
        return "other logic"
    }
    return "no end"
}
set ends {}
foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
        dict incr ends [chain_end $inst $pattern]
    }
}

# Report the count and area of each master and the total
set total 0
set total_area 0.0
puts [format "  %-20s %7s %12s" master cells "area (um2)"]
foreach name [lsort [dict keys $counts]] {
    puts [format "  %-20s %7d %12.1f" $name [dict get $counts $name] [dict get $areas $name]]
    incr total [dict get $counts $name]
    set total_area [expr {$total_area + [dict get $areas $name]}]
}
puts [format "  %-20s %7d %12.1f" total $total $total_area]
puts "  cells by where their chain ends:"
foreach name [lsort [dict keys $ends]] {
    puts [format "    %-26s %7d" $name [dict get $ends $name]]
}
puts [format "count_hold_cells: %d hold cells, %.1f um2, %.1f%% of %d standard cells and %.2f%% of their %.0f um2\
    (fill and decap aside)" $total $total_area [expr {100.0 * $total / $cells}] $cells \
    [expr {100.0 * $total_area / $cell_area}] $cell_area]
exit 0
