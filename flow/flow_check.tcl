# Placed design check

source [file join [file dirname [info script]] settings.tcl]
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $layout_dir/place.odb
set block [ord::get_db_block]
set failures {}

# Make a name in the constraints that matches nothing an error
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command loose_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [loose_COMMAND {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            error "COMMAND $args matches nothing"
        }
        return $found
    }]
}

# Read the constraints
if {[catch {read_sdc $func_sdc} message]} {
    puts "flow_check: constraints: $message"
    lappend failures "unmatched name in $func_sdc"
} else {
    puts "flow_check: constraints read, every name matched"
}

# Look for unconstrained endpoints, unclocked registers, loops and lost clocks
# A forwarded clock's port carries a generated clock and is the reference of
# the output budgets, so it does not count as an unconstrained endpoint.
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
    > $layout_dir/flow_check_setup.rpt
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set handle [open $layout_dir/flow_check_setup.rpt]
set findings {}
foreach line [split [read $handle] "\n"] {
    if {[string match "Warning:*" $line]} {
        set heading $line
    } elseif {[string trim $line] ne "" && [string trim $line] ni $clock_ports} {
        lappend findings "$heading [string trim $line]"
    }
}
close $handle
if {[llength $findings] > 0} {
    puts [join $findings "\n"]
    lappend failures "check_setup"
} else {
    puts "flow_check: check_setup found nothing beyond the clock ports ($clock_ports)"
}

# Check that the cells are legally placed
if {[catch {check_placement -verbose} message]} {
    puts "flow_check: placement: $message"
    lappend failures "check_placement"
} else {
    puts "flow_check: placement is legal"
}

# Check that each macro lies in the core, on the manufacturing grid, and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {![$inst isFixed]} {
        lappend failures "[$inst getName] is not fixed"
    }
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
        lappend failures "[$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "[$inst getName] leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < [$inst getName]} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "[$inst getName] overlaps [$other getName]"
        }
    }
}
puts "flow_check: [llength $macros] macros checked"

# Check that every supply pin reaches the pads
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        puts "flow_check: $net_name: $message"
        lappend failures "check_power_grid $net_name"
    }
}

if {[llength $failures] > 0} {
    puts "flow_check: FAIL: [join $failures {, }]"
    exit 1
}
puts "flow_check: pass"
exit 0
