# Clock arrivals for the clock tree picture

source [file join [file dirname [info script]] read_layout.tcl]
set corner [setting CORNER slow_1p08V_125C]
set design [setting CHECK_DESIGN $layout_dir/signoff.odb]
set spef_dir [setting SPEF_DIR build/signoff/pipsissewa/parasitics]
set output_dir [setting OUTPUT_DIR build/clock_picture]

proc fail {reason} {
    puts "clock_arrivals: FAIL, $reason"
    exit 1
}

# Read one corner only
# As in the clock tree report, the generated clocks take their source latency
# from the wrong corner when several corners are loaded.
if {![dict exists $corner_libs $corner]} {
    fail "unknown corner $corner, expected one of [dict keys $corner_libs]"
}
set corner_libs [dict filter $corner_libs key $corner]
puts "clock_arrivals: $corner, reading $design, parasitics from $spef_dir"
if {[catch {set block [read_layout $design]} message]} {
    fail $message
}
read_corners
set ::clock_tree_built 1
read_sdc $func_sdc
if {[catch {read_parasitics $spef_dir} message]} {
    fail "cannot read the parasitics ($message)"
}

# Find the net behind the clk pad
set root_net ""
foreach inst [$block getInsts] {
    set pad_pin [$inst findITerm pad]
    set core_pin [$inst findITerm p2c]
    if {$pad_pin eq "NULL" || $core_pin eq "NULL" || [$pad_pin getNet] eq "NULL"} {
        continue
    }
    foreach bterm [[$pad_pin getNet] getBTerms] {
        if {[$bterm getName] eq "clk"} {
            set root_net [$core_pin getNet]
            set pad $inst
        }
    }
}
if {$root_net in {"" NULL}} {
    fail "no net behind the clk pad"
}

set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
}

proc pin_clocks {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
        return {}
    }
    return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

proc microns {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

proc box_microns {inst} {
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
}

# Walk the tree from the pad
# The walk follows the clock tree report: clock gates pass the clock from
# CLK, muxes from A0 and A1, and a mux that carries neither clk nor
# dac_clk_data is a test mux, where the walk stops.
set tree_clocks {clk dac_clk_data}
set drivers [list [list root [$pad getName]/p2c $root_net [[$pad getMaster] getName] 0 0 $pad]]
set sinks {}
set tree_nets {}
set visited [dict create]
set pending [list [list $root_net 0 0]]
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net level inverted
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getId]]} {
        continue
    }
    dict set visited [$net getId] 1
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set pin_name [[$iterm getMTerm] getName]
        set full_name $name/$pin_name
        set sta_pin [sta::find_pin $full_name]
        if {$sta_pin ne "NULL"} {
            set full_name [get_full_name $sta_pin]
        }
        if {[[$inst getMaster] isBlock]} {
            if {$pin_name in $memory_clock_pins} {
                lappend sinks [list memory $full_name $net $master $level $inverted $inst]
            }
            continue
        }
        if {[dict exists $register_clock_pins $full_name]} {
            lappend sinks [list register $full_name $net $master $level $inverted $inst]
            continue
        }

        # Sort the cell into the tree's kinds
        set kind ""
        if {[string match memory_clock_branch_* $name]} {
            set kind branch
        } elseif {[string match sg13g2_buf_* $master]} {
            set kind buffer
        } elseif {[string match sg13g2_inv_* $master]} {
            set kind inverter
        } elseif {[string match sg13g2_slgcp_* $master] && $pin_name eq "CLK"} {
            set kind gate
        } elseif {[string match sg13g2_mux2_* $master] && $pin_name in {A0 A1}} {
            set kind mux
        }
        if {$kind eq ""} {
            continue
        }
        set outputs {}
        foreach out [$inst getITerms] {
            if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                lappend outputs $out
            }
        }
        if {$kind eq "mux"} {
            set carried 0
            foreach out $outputs {
                foreach clock [pin_clocks $name/[[$out getMTerm] getName]] {
                    if {$clock in $tree_clocks} {
                        set carried 1
                    }
                }
            }
            if {!$carried} {
                continue
            }
        }

        # Go on below the cell
        set next_inverted [expr {$kind eq "inverter" ? !$inverted : $inverted}]
        foreach out $outputs {
            set out_net [$out getNet]
            lappend drivers [list $kind $name/[[$out getMTerm] getName] $out_net $master [expr {$level + 1}] \
                $next_inverted $inst]
            lappend pending [list $out_net [expr {$level + 1}] $next_inverted]
        }
    }
}
set register_count [llength [lsearch -all -index 0 $sinks register]]
set memory_count [llength [lsearch -all -index 0 $sinks memory]]
puts "clock_arrivals: walked [llength $tree_nets] nets, [expr {[llength $drivers] - 1}] cells,\
    $register_count register and $memory_count memory clock pins"
if {$register_count == 0} {
    fail "no register clock pin on the clk tree"
}

# Check that the parasitics cover the tree
# Without them the timer takes the tree's nets as ideal wires and gives
# arrivals all the same.
file mkdir $output_dir
set annotation_file $output_dir/annotation_$corner.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set stream [open $annotation_file]
set section ""
set counts [dict create]
set unannotated [dict create]
while {[gets $stream line] >= 0} {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> number section]} {
        dict set counts $section $number
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> driver]} {
        dict set unannotated [string map {\\ ""} $driver] $section
    } elseif {$section eq "partially unannotated" && [regexp {^  \S+$} $line]} {
        continue
    } elseif {[string trim $line] ne ""} {
        fail "cannot read the line '$line' of $annotation_file"
    }
}
close $stream
if {[dict size $counts] != 2} {
    fail "$annotation_file lacks its counts of unannotated drivers"
}
set bare {}
foreach driver $drivers {
    set sta_pin [sta::find_pin [lindex $driver 1]]
    if {$sta_pin eq "NULL" || [dict exists $unannotated [string map {\\ ""} [get_full_name $sta_pin]]]} {
        lappend bare [lindex $driver 1]
    }
}
if {[llength $bare] > 0} {
    puts "  without parasitics: [lrange $bare 0 9]"
    fail "[llength $bare] of [llength $drivers] tree nets have no parasitics in $spef_dir/$corner.spef"
}
puts "clock_arrivals: parasitics on all [llength $drivers] tree nets"

# Take each pin's arrival from the clk port
# A pin behind an odd number of inverters runs on the falling edge, whose
# time is taken off, as the clock tree report does.
proc edge_time {clock inverted} {
    set waveform [[sta::find_clock $clock] waveform]
    return [expr {1e9 * [lindex $waveform [expr {$inverted ? 1 : 0}]]}]
}
set rows {}
set no_arrival {}
foreach entry [concat $drivers $sinks] {
    lassign $entry kind pin net master level inverted inst
    set clock ""
    set clocks [pin_clocks $pin]
    foreach candidate $tree_clocks {
        if {$candidate in $clocks} {
            set clock $candidate
            break
        }
    }
    set arrival [get_property [sta::find_pin $pin] arrival_max_rise]
    if {$clock eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend no_arrival "$pin ([join $clocks ,])"
        continue
    }
    set arrival [expr {$arrival - [edge_time $clock $inverted]}]
    lappend rows [join [list $kind $pin [$net getName] $master $clock $inverted $level {*}[box_microns $inst] \
        [format %.6f $arrival]] ,]
}
if {[llength $no_arrival] > 0} {
    foreach pin [lrange $no_arrival 0 9] {
        puts "  no arrival: $pin"
    }
    fail "[llength $no_arrival] pins on the clk tree have no arrival"
}
set arrivals_file $output_dir/arrivals_$corner.csv
set stream [open $arrivals_file w]
puts $stream "kind,pin,net,master,clock,inverted,level,x0_um,y0_um,x1_um,y1_um,arrival_ns"
puts $stream [join $rows "\n"]
close $stream
puts "clock_arrivals: wrote [llength $rows] pins to $arrivals_file"

# Write the routed wires of the tree's nets
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set wire_rows {}
set unrouted {}
foreach net $tree_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                continue
            }
            lappend wire_rows [join [list [$net getName] [[$path_shape cget -layer] getName] [microns [$shape xMin]] \
                [microns [$shape yMin]] [microns [$shape xMax]] [microns [$shape yMax]]] ,]
        }
    }
}
if {[llength $unrouted] > 0} {
    puts "  unrouted: [lrange $unrouted 0 9]"
    fail "[llength $unrouted] of [llength $tree_nets] tree nets have no routed wire in $design"
}
set wires_file $output_dir/clock_wires.csv
set stream [open $wires_file w]
puts $stream "net,layer,x0_um,y0_um,x1_um,y1_um"
puts $stream [join $wire_rows "\n"]
close $stream
puts "clock_arrivals: wrote [llength $wire_rows] wire segments of [llength $tree_nets] nets to $wires_file"

# Write the outline of the die, rows, pads and memories
set die [$block getDieArea]
set outline_rows [list [join [list die [$block getName] [microns [$die xMin]] [microns [$die yMin]] \
    [microns [$die xMax]] [microns [$die yMax]]] ,]]
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend outline_rows [join [list row [$row getName] [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]] ,]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind memory
    } elseif {[$master isPad] || [string match COVER* [$master getType]]} {
        set kind pad
    } else {
        continue
    }
    lappend outline_rows [join [list $kind [$inst getName] {*}[box_microns $inst]] ,]
}
set outline_file $output_dir/layout_outline.csv
set stream [open $outline_file w]
puts $stream "kind,name,x0_um,y0_um,x1_um,y1_um"
puts $stream [join $outline_rows "\n"]
close $stream
puts "clock_arrivals: wrote [llength $outline_rows] outline boxes to $outline_file"
exit 0
