# Timing with metal fill

source [file join [file dirname [info script]] read_layout.tcl]
set step [setting STEP ""]
set design [setting CHECK_DESIGN $layout_dir/signoff.odb]

# Extract one set of parasitics, with or without the fill
# The extractor passes over the database's fill squares, but it takes the
# wires of a grounded special net as neighbours of the signal wires. The
# squares float on silicon, and grounding them is the conservative case for
# delay: each neighbour sees the whole capacitance to a square, where a
# floating square adds only its share in series.
if {$step eq "extract"} {
    set spef [setting SPEF ""]
    set with_fill [setting WITH_FILL 0]
    puts "check_fill_timing: extracting $design to $spef, fill [expr {$with_fill ? "grounded" : "left out"}]"
    set block [read_layout $design]
    set tech [ord::get_db_tech]
    set counts {}
    foreach fill [$block getFills] {
        dict incr counts [[$fill getTechLayer] getName]
    }
    if {[dict size $counts] == 0} {
        puts "check_fill_timing: FAIL, $design holds no fill"
        exit 1
    }
    dict for {name count} $counts {
        puts "check_fill_timing: $name $count fill squares"
    }

    # Draw the squares as wires of a grounded net
    if {$with_fill} {
        if {[$block findNet fill_ground] ne "NULL"} {
            puts "check_fill_timing: FAIL, $design already has a net fill_ground"
            exit 1
        }
        set net [odb::dbNet_create $block fill_ground]
        $net setSpecial
        $net setSigType GROUND
        set swire [odb::dbSWire_create $net ROUTED]
        foreach fill [$block getFills] {
            set box [$fill getRect]
            odb::dbSBox_create $swire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        puts "check_fill_timing: [llength [$swire getWires]] squares on net fill_ground"
    }

    # Extract as the sign-off does, with the cut resistances of the database
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "CUT"} {
            puts "check_fill_timing: [$layer getName] [$layer getResistance] ohm a cut"
        }
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef
    puts "check_fill_timing: wrote $spef"
    exit 0
}

# Time one mode at one corner
if {$step eq "time"} {
    set corner [setting CORNER ""]
    set mode [setting MODE ""]
    set label [setting LABEL ""]
    set spef [setting SPEF ""]
    set report [setting REPORT ""]
    puts "check_fill_timing: $mode at $corner, parasitics $spef"
    foreach library [setting LIBERTY ""] {
        read_liberty $library
    }
    read_layout $design
    read_spef $spef
    set ::clock_tree_built 1
    foreach sdc [setting SDC ""] {
        source $sdc
    }
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual]} {
            set_propagated_clock $clock
        }
        puts [format "check_fill_timing: clock %s period %.3f" [get_property $clock name] [get_property $clock period]]
    }
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    # Read the parasitics again after the constraints
    # A net whose arrival was asked for while the SDC was read keeps its
    # reduced model, and a later set_load would not reach it.
    read_spef $spef

    set setup [worst_slack -max]
    set hold [worst_slack -min]
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $report
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
    puts [format "check_fill_timing: result %s %s %s setup %.3f hold %.3f" $mode $corner $label $setup $hold]
    exit 0
}

puts "check_fill_timing: FAIL, STEP is '$step', not extract or time"
exit 1
