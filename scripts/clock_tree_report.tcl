# Clock tree report

source [file join [file dirname [info script]] read_layout.tcl]
set corner [setting CORNER slow_1p08V_125C]
set design [setting CHECK_DESIGN $layout_dir/signoff.odb]
set spef_dir [setting SPEF_DIR build/signoff/pipsissewa/parasitics]
set report_dir [setting REPORT_DIR build/clock_tree]
set spare_pattern [setting SPARE_PATTERN spare_*]

proc fail {reason} {
    puts "clock_tree: FAIL, $reason"
    exit 1
}

# Read one corner only
# With several corners loaded, the generated clocks take their source
# latency from the wrong corner, so each corner runs in its own session.
if {![dict exists $corner_libs $corner]} {
    fail "unknown corner $corner, expected one of [dict keys $corner_libs]"
}
set corner_libs [dict filter $corner_libs key $corner]
puts "clock_tree: $corner, reading $design, parasitics from $spef_dir"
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
            set pad [$inst getName]
        }
    }
}
if {$root_net in {"" NULL}} {
    fail "no net behind the clk pad"
}

# Mark every register clock pin
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
}

# Find the centre of a cell in microns
proc centre {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Name the clocks that a pin carries
proc pin_clocks {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
        return {}
    }
    return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# Walk the tree from the pad
# Each net carries its depth in cells, whether it is inverted, the nearest
# clock gate above it and the cell that drives it. Clock gates pass the clock
# from CLK, muxes from A0 and A1. A mux whose output carries neither clk nor
# dac_clk_data is a test mux, and the walk stops there.
set tree_clocks {clk dac_clk_data}
set tree_cells [dict create]
set tree_drivers [list $pad/p2c]
set test_muxes {}
set sinks [dict create]
set other_loads [dict create]
set visited [dict create]
set pending [list [list $root_net 0 0 "" $pad]]
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net level inverted gate driver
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
        set full_name $name/$pin_name
        set sta_pin [sta::find_pin $full_name]
        if {$sta_pin ne "NULL"} {
            set full_name [get_full_name $sta_pin]
        }
        set sink [list $level $inverted $gate $driver $name]
        if {[[$inst getMaster] isBlock]} {
            if {$pin_name in $memory_clock_pins} {
                dict set sinks $full_name [list memory {*}$sink]
            } else {
                dict set other_loads $full_name $master
            }
            continue
        }
        if {[dict exists $register_clock_pins $full_name]} {
            dict set sinks $full_name [list register {*}$sink]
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
            dict set other_loads $full_name $master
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
                lappend test_muxes $name
                continue
            }
        }

        # Go on below the cell
        dict set tree_cells $name [list $kind $master [expr {$level + 1}] $driver $gate]
        set next_gate [expr {$kind eq "gate" ? $name : $gate}]
        set next_inverted [expr {$kind eq "inverter" ? !$inverted : $inverted}]
        foreach out $outputs {
            lappend tree_drivers $name/[[$out getMTerm] getName]
            lappend pending [list [$out getNet] [expr {$level + 1}] $next_inverted $next_gate $name]
        }
    }
}
puts "clock_tree: walked [dict size $visited] nets, [dict size $tree_cells] cells, [dict size $sinks] sinks"

# Count the cells by kind and type
set kinds {buffer inverter gate mux branch}
foreach kind $kinds {
    set count($kind) 0
    set types($kind) [dict create]
}
set gate_buffers [dict create]
set nested_gates 0
dict for {name cell} $tree_cells {
    lassign $cell kind master level driver gate
    incr count($kind)
    dict incr types($kind) $master
    if {$kind in {buffer inverter} && $gate ne ""} {
        dict incr gate_buffers $gate
    }
    if {$kind eq "gate" && $gate ne ""} {
        incr nested_gates
    }
}
if {$count(buffer) == 0} {
    fail "the clk tree has no buffer"
}
if {$count(gate) == 0} {
    fail "the clk tree has no clock gate"
}

# Check that the parasitics cover the tree
# A SPEF of another layout leaves the tree's nets without parasitics, and the
# timer then quietly takes them as ideal wires.
file mkdir $report_dir
set annotation_file $report_dir/annotation_$corner.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set stream [open $annotation_file]
set section ""
set expected [dict create]
set unannotated [dict create]
while {[gets $stream line] >= 0} {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> number section]} {
        dict set expected $section $number
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> driver]} {
        dict set unannotated [string map {\\ ""} $driver] $section
    } elseif {$section eq "partially unannotated" && [regexp {^  \S+$} $line]} {
        continue
    } elseif {[string trim $line] ne ""} {
        fail "cannot read the line '$line' of $annotation_file"
    }
}
close $stream
if {[dict size $expected] != 2} {
    fail "$annotation_file lacks its counts of unannotated drivers"
}
if {[dict size $unannotated] != [tcl::mathop::+ {*}[dict values $expected]]} {
    fail "$annotation_file lists [dict size $unannotated] drivers, not [tcl::mathop::+ {*}[dict values $expected]]"
}
set bare {}
foreach pin $tree_drivers {
    set sta_pin [sta::find_pin $pin]
    if {$sta_pin eq "NULL" || [dict exists $unannotated [string map {\\ ""} [get_full_name $sta_pin]]]} {
        lappend bare $pin
    }
}
if {[llength $bare] > 0} {
    puts "  without parasitics: [lrange $bare 0 9]"
    fail "[llength $bare] of [llength $tree_drivers] tree nets have no parasitics in $spef_dir/$corner.spef"
}
puts "clock_tree: parasitics on all [llength $tree_drivers] tree nets"

# Sort the sinks by the clock they carry
set lost {}
dict for {pin sink} $sinks {
    set clocks [pin_clocks $pin]
    set clock ""
    foreach candidate $tree_clocks {
        if {$candidate in $clocks} {
            set clock $candidate
            break
        }
    }
    if {$clock eq ""} {
        lappend lost "$pin carries no clk ([join $clocks ,])"
        continue
    }
    dict set sinks $pin [linsert $sink end $clock]
}

# Find register clock pins that no tree reaches
# Every register clock pin outside the host and SPI trees must be a sink of
# this tree, or it hangs off the tree.
set other_tree_pins 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $sinks $name]} {
        continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength [lsearch -all -inline -not -regexp $clocks {^(clk|dac_clk_data)$}]] > 0} {
        incr other_tree_pins
        continue
    }
    lappend lost "$name is on no clock tree"
}
if {[llength $lost] > 0} {
    foreach line [lrange $lost 0 9] {
        puts "  lost: $line"
    }
    fail "[llength $lost] register clock pins hang off the clk tree"
}

# Take the insertion delay at each sink
# A sink behind an odd number of inverters is clocked from the falling edge,
# whose time is taken off its arrival.
proc edge_time {clock inverted} {
    set waveform [[sta::find_clock $clock] waveform]
    return [expr {1e9 * [lindex $waveform [expr {$inverted ? 1 : 0}]]}]
}
set delays [dict create]
set no_arrival {}
dict for {pin sink} $sinks {
    lassign $sink kind level inverted gate driver inst clock
    set arrival [get_property [sta::find_pin $pin] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend no_arrival $pin
        continue
    }
    if {$kind eq "memory"} {
        set group memory
    } elseif {$inverted} {
        set group ${clock}_falling
    } else {
        set group $clock
    }
    dict lappend delays $group [list [expr {$arrival - [edge_time $clock $inverted]}] $pin]
}
if {[llength $no_arrival] > 0} {
    foreach pin [lrange $no_arrival 0 9] {
        puts "  no arrival: $pin"
    }
    fail "[llength $no_arrival] clock pins on the clk tree have no arrival"
}
foreach group {clk dac_clk_data memory} {
    if {![dict exists $delays $group]} {
        fail "no $group sink with an arrival, so its insertion delay cannot be given"
    }
}

# Give the least, median and largest of a list
proc spread {values} {
    set values [lsort -real $values]
    return [list [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}

# Count how often each value occurs
proc histogram {values} {
    set counts [dict create]
    foreach value [lsort -integer $values] {
        dict incr counts $value
    }
    return [join [lmap {value number} $counts {string cat $value: $number}] " "]
}

# Collect the levels and the leaves
set levels {}
set leaf_sinks [dict create]
set gate_sinks [dict create]
set gate_driven 0
dict for {pin sink} $sinks {
    lassign $sink kind level inverted gate driver inst clock
    lappend levels $level
    set driver_kind [expr {[dict exists $tree_cells $driver] ? [lindex [dict get $tree_cells $driver] 0] : ""}]
    if {$driver_kind in {buffer inverter}} {
        dict lappend leaf_sinks $driver $inst
    } elseif {$driver_kind eq "gate"} {
        incr gate_driven
    }
    if {$gate ne ""} {
        dict lappend gate_sinks $gate $inst
    }
}
set max_level [tcl::mathfunc::max {*}$levels]
set leaf_counts [lmap {leaf members} $leaf_sinks {llength $members}]

# Measure how far each gate sits from its sinks
# The distance is Manhattan, from the gate's centre to the centroid of its
# sinks and to the nearest edge of their bounding box.
set gate_rows {}
set gate_fanouts {}
set buffer_counts {}
set centroid_distances {}
set box_distances {}
set idle_gates 0
dict for {name cell} $tree_cells {
    if {[lindex $cell 0] ne "gate"} {
        continue
    }
    set buffers [expr {[dict exists $gate_buffers $name] ? [dict get $gate_buffers $name] : 0}]
    lappend buffer_counts $buffers
    if {![dict exists $gate_sinks $name]} {
        incr idle_gates
        continue
    }
    lassign [centre [$block findInst $name]] gate_x gate_y
    set xs {}
    set ys {}
    foreach inst [dict get $gate_sinks $name] {
        lassign [centre [$block findInst $inst]] x y
        lappend xs $x
        lappend ys $y
    }
    set members [llength $xs]
    set centroid_x [expr {[tcl::mathop::+ {*}$xs] / $members}]
    set centroid_y [expr {[tcl::mathop::+ {*}$ys] / $members}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set to_centroid [expr {abs($gate_x - $centroid_x) + abs($gate_y - $centroid_y)}]
    set to_box [expr {max($x0 - $gate_x, 0, $gate_x - $x1) + max($y0 - $gate_y, 0, $gate_y - $y1)}]
    lappend gate_fanouts $members
    lappend centroid_distances $to_centroid
    lappend box_distances $to_box
    lappend gate_rows [format "%s,%d,%d,%.2f,%.2f,%.2f,%.2f" $name $members $buffers $to_centroid $to_box \
        [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
if {[llength $gate_fanouts] == 0} {
    fail "no clock gate has a sink"
}

# Take the registers apart from the spare flops
# The spare flops hang on the clk root ahead of the tree and drive no logic,
# so the skew that timing sees is that of the other registers.
set core_delays {}
set spare_delays {}
foreach entry [dict get $delays clk] {
    lassign $entry delay pin
    if {[string match $spare_pattern [lindex [dict get $sinks $pin] 5]]} {
        lappend spare_delays $delay
    } else {
        lappend core_delays $entry
    }
}
if {[llength $core_delays] == 0} {
    fail "no clk register apart from the [llength $spare_delays] spare flops ($spare_pattern),\
        so their skew cannot be given"
}
set core_delays [lsort -real -index 0 $core_delays]
lassign [spread [lmap entry $core_delays {lindex $entry 0}]] core_least core_median core_most

# Read a memory's clock-pin slew limit from its Liberty
proc pin_slew_limit {master pin_name} {
    global kit_dir corner_libs corner
    set library $kit_dir/sg13g2_sram/lib/${master}_[lindex [dict get $corner_libs $corner] 2].lib
    if {[catch {open $library} stream]} {
        fail "cannot read $library"
    }
    set text [read $stream]
    close $stream
    set pattern [format {pin\(%s\)\s*\{[^\}]*max_transition\s*:\s*"?([0-9.]+)} $pin_name]
    if {![regexp $pattern $text -> limit]} {
        fail "no max_transition for $pin_name in $library"
    }
    return $limit
}

# Measure each memory's branch against the median register arrival
# The median is that of every rising clk register, spare flops included, as
# the tree stage takes it for the lead.
set median [lindex [spread [lmap entry [dict get $delays clk] {lindex $entry 0}]] 1]
set branch_rows {}
set no_branch {}
foreach entry [lsort -index 1 [dict get $delays memory]] {
    lassign $entry arrival pin
    lassign [dict get $sinks $pin] kind level inverted gate driver inst clock
    set master [[[$block findInst $inst] getMaster] getName]
    if {![dict exists $tree_cells $driver] || [lindex [dict get $tree_cells $driver] 0] ne "branch"} {
        lappend no_branch "$pin ($master) is driven by $driver"
        continue
    }
    lassign [memory_lead $master] target
    set pin_slew [get_property [sta::find_pin $pin] slew_max]
    set buffer_slew [get_property [sta::find_pin $driver/X] slew_max]
    set limit [pin_slew_limit $master [lindex [split $pin /] end]]
    lappend branch_rows [list $pin $master $target $arrival [expr {$median - $arrival}] \
        $pin_slew $driver $buffer_slew $limit]
}

# Find memory clock pins that hang off every tree
# A memory clock pin that carries another clock is on that clock's tree.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni $memory_clock_pins} {
            continue
        }
        set pin [$inst getName]/$pin_name
        set sta_pin [sta::find_pin $pin]
        if {$sta_pin ne "NULL" && [dict exists $sinks [get_full_name $sta_pin]]} {
            continue
        }
        set clocks [pin_clocks $pin]
        if {[llength $clocks] == 0 || "clk" in $clocks} {
            lappend no_branch "$pin ([[$inst getMaster] getName]) is on no clk tree"
        }
    }
}
if {[llength $no_branch] > 0} {
    foreach line $no_branch {
        puts "  no branch: $line"
    }
    fail "[llength $no_branch] memory clock pins hang on no branch buffer"
}

# Write the report
set lines {}
lappend lines "Clock tree of clk at $corner"
lappend lines "  database    $design"
lappend lines "  parasitics  $spef_dir/$corner.spef"
lappend lines ""
lappend lines "Cells"
foreach kind $kinds {
    set names [lmap {master number} $types($kind) {string cat $master " " $number}]
    lappend lines [format "  %-24s %5d  %s" $kind $count($kind) [join $names ", "]]
}
lappend lines [format "  %-24s %5d" "buffers under gates" [tcl::mathop::+ 0 {*}[dict values $gate_buffers]]]
lappend lines [format "  %-24s %5d  %s" "test muxes" [llength $test_muxes] [join $test_muxes ", "]]
lappend lines [format "  %-24s %5d" "other loads" [dict size $other_loads]]
foreach {pin master} [lrange $other_loads 0 19] {
    lappend lines "    $pin ($master)"
}
lappend lines ""
lappend lines "Sinks"
foreach group {clk clk_falling dac_clk_data dac_clk_data_falling memory} {
    if {[dict exists $delays $group]} {
        lappend lines [format "  %-24s %5d" $group [llength [dict get $delays $group]]]
    }
}
lappend lines [format "  %-24s %5d" "total" [dict size $sinks]]
lappend lines [format "  %-24s %5d" "on other clock trees" $other_tree_pins]
lappend lines ""
lappend lines "Levels (cells from the clk pad to a sink)"
lappend lines [format "  %-24s %d" "most" $max_level]
lappend lines [format "  %-24s %s" "sinks by level" [histogram $levels]]
lappend lines [format "  %-24s %s" "sinks per leaf buffer" [histogram $leaf_counts]]
lappend lines [format "  %-24s %d" "sinks driven by a gate" $gate_driven]
lappend lines ""
lappend lines "Clock gates"
lappend lines [format "  %-24s %d with sinks, %d without, %d under another gate" "gates" \
    [llength $gate_fanouts] $idle_gates $nested_gates]
lappend lines [format "  %-24s %s" "sinks per gate" [histogram $gate_fanouts]]
lappend lines [format "  %-24s %s" "buffers under each gate" [histogram $buffer_counts]]
lappend lines [format "  %-24s %.1f %.1f %.1f um (least, median, most)" "gate to sink centroid" \
    {*}[spread $centroid_distances]]
lappend lines [format "  %-24s %.1f %.1f %.1f um" "gate to sink box" {*}[spread $box_distances]]
lappend lines ""
lappend lines "Insertion delay from the clk port in ns (least, median, most)"
set summary [dict create]
foreach group {clk clk_falling dac_clk_data dac_clk_data_falling memory} {
    if {![dict exists $delays $group]} {
        continue
    }
    set entries [lsort -real -index 0 [dict get $delays $group]]
    lassign [spread [lmap entry $entries {lindex $entry 0}]] least median most
    lappend lines [format "  %-24s %.3f %.3f %.3f  skew %.3f" $group $least $median $most [expr {$most - $least}]]
    lappend lines "    earliest [lindex $entries 0 1]"
    lappend lines "    latest   [lindex $entries end 1]"
    dict set summary $group [list $least $median $most]
}
lassign [dict get $summary clk] least median most
lassign [dict get $summary dac_clk_data] dac_least dac_median dac_most
lassign [dict get $summary memory] memory_least memory_median memory_most
lappend lines [format "  %-24s %.3f" "memory lead" [expr {$median - $memory_median}]]
lappend lines ""
lappend lines "Registers of clk apart from the spare flops, in ns (least, median, most)"
lappend lines [format "  %-24s %5d  %.3f %.3f %.3f  skew %.3f" "all clk registers" \
    [llength [dict get $delays clk]] $least $median $most [expr {$most - $least}]]
lappend lines [format "  %-24s %5d  %.3f %.3f %.3f  skew %.3f" "without spare flops" \
    [llength $core_delays] $core_least $core_median $core_most [expr {$core_most - $core_least}]]
lappend lines "    earliest [lindex $core_delays 0 1]"
lappend lines "    latest   [lindex $core_delays end 1]"
if {[llength $spare_delays] > 0} {
    lappend lines [format "  %-24s %5d  %.3f %.3f %.3f" "spare flops" [llength $spare_delays] \
        {*}[spread $spare_delays]]
} else {
    lappend lines [format "  %-24s %5d" "spare flops" 0]
}
lappend lines ""
lappend lines [format "Memory branches against the median register arrival of %.3f ns" $median]
lappend lines [format "  %-42s %-32s %6s %7s %6s %6s %6s %6s" \
    memory master target arrival lead "slew" buffer limit]
set worst_slew 0.0
foreach row $branch_rows {
    lassign $row pin master target arrival lead pin_slew driver buffer_slew limit
    set over [expr {$pin_slew > $limit || $buffer_slew > $limit ? "  OVER" : ""}]
    lappend lines [format "  %-42s %-32s %6.3f %7.3f %6.3f %6.3f %6.3f %6.3f%s" \
        $pin $master $target $arrival $lead $pin_slew $buffer_slew $limit $over]
    set worst_slew [expr {max($worst_slew, $pin_slew)}]
}

set stream [open $report_dir/$corner.rpt w]
puts $stream [join $lines "\n"]
close $stream
set stream [open $report_dir/clock_gates_$corner.csv w]
puts $stream "gate,sinks,buffers,to_centroid_um,to_box_um,box_width_um,box_height_um"
puts $stream [join $gate_rows "\n"]
close $stream

# Write every rising clk register's arrival
set stream [open $report_dir/register_arrivals_$corner.csv w]
puts $stream "pin,arrival_ns,cell,clock_gate,level,spare"
foreach entry [lsort -index 1 [dict get $delays clk]] {
    lassign $entry delay pin
    lassign [dict get $sinks $pin] kind level inverted gate driver inst clock
    set cell [[[$block findInst $inst] getMaster] getName]
    puts $stream [format "%s,%.3f,%s,%s,%d,%d" $pin $delay $cell $gate $level [string match $spare_pattern $inst]]
}
close $stream
puts "clock_tree: [llength [dict get $delays clk]] clk register arrivals in $report_dir/register_arrivals_$corner.csv"
puts [join $lines "\n"]

# Give each memory branch on one line
foreach row $branch_rows {
    lassign $row pin master target arrival lead pin_slew driver buffer_slew limit
    puts [format "clock_tree_memory: %s %s %s target %.3f arrival %.3f lead %.3f slew %.3f buffer_slew %.3f limit %.3f" \
        $corner $pin $master $target $arrival $lead $pin_slew $buffer_slew $limit]
}

# Give the figures on one line
# The skew is that of the rising-edge clk registers, and register_skew that
# of the same registers without the spare flops. The falling-edge ones, the
# generated clock's registers and the memories are reported apart.
puts [format "clock_tree: %s buffers %d inverters %d gates %d muxes %d branch_buffers %d sinks %d levels %d\
 insertion_min %.3f insertion_max %.3f skew %.3f register_min %.3f register_max %.3f register_skew %.3f\
 dac_min %.3f dac_max %.3f memory_min %.3f memory_max %.3f memory_slew %.3f" \
    $corner $count(buffer) $count(inverter) $count(gate) $count(mux) $count(branch) [dict size $sinks] $max_level \
    $least $most [expr {$most - $least}] $core_least $core_most [expr {$core_most - $core_least}] \
    $dac_least $dac_most $memory_least $memory_most $worst_slew]
exit 0
