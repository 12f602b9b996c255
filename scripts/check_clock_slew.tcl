# Clock tree slew

source [file join [file dirname [info script]] read_layout.tcl]
set mode [setting MODE func]
set sdc [setting MODE_SDC constraints/$mode.sdc]
set design [setting CHECK_DESIGN [final_database]]
set spef_dir [setting SPEF_DIR build/signoff/pipsissewa/parasitics]
set report_dir [setting REPORT_DIR $layout_dir]
puts "check_clock_slew: mode $mode from $sdc, reading $design, parasitics from $spef_dir"
set block [read_layout $design]
read_corners
set ::clock_tree_built 1
read_sdc $sdc
read_parasitics $spef_dir

# Look for a clock-path transition limit in the SDC
set stream [open $sdc]
set sdc_text [read $stream]
close $stream
set sdc_limit ""
foreach line [split $sdc_text "\n"] {
    if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments] && [string match *-clock_path* $arguments]} {
        regexp {(?:^|\s)([0-9.]+)(?:\s|$)} $arguments -> sdc_limit
    }
}
if {$sdc_limit eq ""} {
    puts "check_clock_slew: the SDC sets no clock-path transition limit, so Liberty's max_transition is the limit"
} else {
    puts "check_clock_slew: the SDC limits clock-path transitions to $sdc_limit ns"
}

# Collect every pin of every clock network
# These are the tree's buffers, gates and muxes and the registers' clock pins.
set clock_pins [dict create]
foreach pin [get_pins -hierarchical -filter "is_clock==1" *] {
    dict set clock_pins [get_full_name $pin] 1
}
foreach port [get_ports *] {
    if {[get_property $port is_clock]} {
        dict set clock_pins [get_full_name $port] 1
    }
}
puts "check_clock_slew: [dict size $clock_pins] clock pins"
if {[dict size $clock_pins] == 0} {
    puts "check_clock_slew: FAIL, no clock pins"
    exit 1
}

# Report every pin's slew against its limit at each corner
# The timer's limit is the tighter of Liberty's and the SDC's, so a pin whose
# slack is negative misses one of them.
set misses 0
foreach corner [dict keys $corner_libs] {
    puts "check_clock_slew: $mode $corner"
    set report $report_dir/clock_slew_${mode}_$corner.rpt
    report_check_types -max_slew -max_count 1000000 -no_line_splits -digits 4 -scenes $corner > $report
    set stream [open $report]
    set lines [split [read $stream] "\n"]
    close $stream
    set found 0
    set over 0
    set worst {0.0 "" 0.0 0.0}
    set tightest {1e9 "" 0.0 0.0}
    foreach line $lines {
        if {[llength $line] < 4 || ![dict exists $clock_pins [lindex $line 0]]} {
            continue
        }
        lassign $line pin limit slew slack
        if {![string is double -strict $slew] || ![string is double -strict $slack]} {
            puts "check_clock_slew: FAIL, cannot read the line '$line' of $report"
            exit 1
        }
        incr found
        if {$slack < 0.0} {
            incr over
            if {$over <= 5} {
                puts [format "  over: %s %.3f ns, limit %.3f ns" $pin $slew $limit]
            }
        }
        if {$slew > [lindex $worst 0]} {
            set worst [list $slew $pin $limit $slack]
        }
        if {$slack < [lindex $tightest 0]} {
            set tightest [list $slack $pin $limit $slew]
        }
    }
    if {$found == 0} {
        puts "check_clock_slew: FAIL, $report has no clock pin"
        exit 1
    }
    puts [format "  %-28s %d of %d" "clock pins reported" $found [dict size $clock_pins]]
    puts [format "  %-28s %.3f ns at %s, limit %.3f ns" "worst slew" {*}$worst]
    puts [format "  %-28s %.3f ns at %s, limit %.3f ns" "least slack" {*}[lrange $tightest 0 2]]
    puts [format "  %-28s %d" "pins over the limit" $over]
    if {$sdc_limit ne "" && [lindex $worst 0] > $sdc_limit} {
        puts [format "  %-28s %.3f ns over the SDC's %s ns" "clock-path limit" [lindex $worst 0] $sdc_limit]
        incr misses
    }
    if {$over > 0} {
        incr misses
    }
}

if {$misses > 0} {
    puts "check_clock_slew: FAIL"
    exit 1
}
puts "check_clock_slew: PASS"
exit 0
