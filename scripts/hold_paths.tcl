# Worst hold paths and their clock branches

source [file join [file dirname [info script]] read_layout.tcl]
set design [setting CHECK_DESIGN $layout_dir/signoff.odb]
set spef [setting SPEF ""]
set count [setting COUNT 10]
set report [setting REPORT ""]
puts "hold_paths: $design, parasitics $spef"

# Read the corner as the fill timing check does
set libraries [setting LIBERTY ""]
if {[llength $libraries] == 0 || ![file isfile $spef]} {
    puts "hold_paths: FAIL, LIBERTY and SPEF must name a corner's Liberty and parasitics"
    exit 1
}
foreach library $libraries {
    read_liberty $library
}
read_layout $design
read_spef $spef
set ::clock_tree_built 1
foreach sdc [setting SDC $func_sdc] {
    source $sdc
}
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef
puts [format "hold_paths: worst hold slack %.3f ns" [worst_slack -min]]

# Name the clock gates and the memory branch buffers on a clock path
proc branch {pins kind} {
    set found {}
    foreach name $pins {
        if {![regexp {^(.*)/([^/]+)$} $name -> instance port]} {
            continue
        }
        set master [get_property [get_lib_cells -of_objects [get_cells $instance]] name]
        if {$kind eq "gate" && [string match *lgcp* $master] && $port eq "GCLK"} {
            lappend found $instance
        } elseif {$kind eq "memory" && [string match memory_clock_branch_* $instance] && $port eq "X"} {
            lappend found $instance
        }
    }
    return $found
}

# Find the last pin that two clock paths share
proc split_point {launch capture} {
    set shared ""
    foreach a $launch b $capture {
        if {$a eq "" || $a ne $b} {
            break
        }
        set shared $a
    }
    return $shared
}

# Take the names along each path first, since a later query of an arrival
# can free the path ends
set path_ends [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack -unique_paths_to_endpoint]
if {[llength $path_ends] == 0} {
    puts "hold_paths: FAIL, no constrained hold path"
    exit 1
}
set paths {}
foreach path_end [lrange $path_ends 0 [expr {$count - 1}]] {
    set start [get_full_name [get_property $path_end startpoint]]
    set data_pins [lreverse [lmap pin [[$path_end path] pins] {get_full_name $pin}]]
    set position [lsearch -exact $data_pins $start]
    set launch_pins [expr {$position > 0 ? [lrange $data_pins 0 [expr {$position - 1}]] : {}}]
    set capture_path [$path_end target_clk_path]
    set capture_pins {}
    if {$capture_path ne "NULL"} {
        set capture_pins [lreverse [lmap pin [$capture_path pins] {get_full_name $pin}]]
    }
    set edge [$path_end target_clk_edge]
    set edge_time [expr {$edge eq "NULL" ? 0.0 : 1e9 * [$edge time]}]
    set launch_clock [get_property $path_end startpoint_clock]
    set capture_clock [get_property $path_end endpoint_clock]
    lappend paths [dict create slack [get_property $path_end slack] start $start \
        end [get_full_name [get_property $path_end endpoint]] \
        launch_clock [expr {$launch_clock eq "NULL" ? "none" : [get_name $launch_clock]}] \
        capture_clock [expr {$capture_clock eq "NULL" ? "none" : [get_name $capture_clock]}] \
        data [lrange $data_pins [expr {max($position, 0)}] end] launch $launch_pins capture $capture_pins \
        edge_time $edge_time]
}

set lines {}
set rank 0
foreach path $paths {
    incr rank
    dict with path {}

    # Clock arrivals from the capturing edge: early at the launching register,
    # late at the capturing one. Every flop of the kit takes the rising edge
    # at its clock pin, and a falling-edge register gets an inverted clock.
    set launch_at [expr {[llength $launch] ? [get_property [get_pins [lindex $launch end]] arrival_min_rise] \
        - $edge_time : 0.0}]
    set capture_at [expr {[llength $capture] ? [get_property [get_pins [lindex $capture end]] arrival_max_rise] \
        - $edge_time : 0.0}]
    set launch_gates [branch $launch gate]
    set capture_gates [branch $capture gate]
    set launch_branch [expr {[llength $launch_gates] ? [join $launch_gates ", "] : "ungated"}]
    set capture_branch [expr {[llength $capture_gates] ? [join $capture_gates ", "] : "ungated"}]
    foreach side {launch capture} {
        set memory [branch [set $side] memory]
        if {[llength $memory]} {
            append ${side}_branch " ([join $memory ", "])"
        }
    }
    if {$launch_gates eq $capture_gates} {
        set crossing [expr {[llength $launch_gates] ? "same gate" : "both ungated"}]
    } elseif {[llength $launch_gates] == 0} {
        set crossing "ungated to gated"
    } elseif {[llength $capture_gates] == 0} {
        set crossing "gated to ungated"
    } else {
        set crossing "between two gates"
    }
    set hold_cells [llength [lsearch -all -regexp $data {^hold\d+/X$}]]
    set line [format "%2d %+.3f | %s | %s | %s %.3f | %s %.3f | edge %.2f | %s | %s | %s | split at %s |\
        %d hold cells" $rank $slack $start $end $launch_clock $launch_at $capture_clock $capture_at $edge_time \
        $launch_branch $capture_branch $crossing [split_point $launch $capture] $hold_cells]
    puts "hold_paths: $line"
    lappend lines $line
}
if {$report ne ""} {
    set stream [open $report w]
    puts $stream "# rank slack | startpoint | endpoint | launch clock and arrival (ns, early) |\
        capture clock and arrival (ns, late) | capture edge (ns) | launch branch | capture branch | crossing |\
        split | hold cells"
    puts $stream [join $lines \n]
    close $stream
    report_checks -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -digits 3 >> $report
    puts "hold_paths: wrote $report"
}
exit 0
