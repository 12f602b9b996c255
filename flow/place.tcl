# Placement

source [file join [file dirname [info script]] settings.tcl]
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $layout_dir/pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
read_sdc $func_sdc

# Keep pads, fill, clock gates, latches, delay and three-state cells out of repair
set_dont_use $dont_use_cells

# Route signals and clocks on Metal2 to Metal5
set_routing_layers -signal $signal_layers -clock $clock_layers

# Set the wire parasitics
foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {via resistance} $via_resistance {
    set_layer_rc -via $via -resistance $resistance
}
set_wire_rc -signal -layers $signal_rc_layers
set_wire_rc -clock -layers $clock_rc_layers

# Find the scan enable behind its pad
set scan_en_net ""
foreach inst [$block getInsts] {
    set pad_pin [$inst findITerm pad]
    if {[$inst findITerm p2c] eq "NULL" || [$pad_pin getNet] eq "NULL"} {
        continue
    }
    foreach bterm [[$pad_pin getNet] getBTerms] {
        if {[$bterm getName] eq "scan_en"} {
            set scan_en_net [[$inst findITerm p2c] getNet]
        }
    }
}
if {$scan_en_net eq "" || $scan_en_net eq "NULL"} {
    error "place: no net behind the scan_en pad"
}

# Swap each flop for its scan twin, with the scan enable on the scan_en pad
# The twin has two more pins, so each flop is rebuilt under its own name.
# Each flop shifts its own output until the chain is stitched by location
# after this placement, so the scan data pin already loads a nearby net.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} {
        continue
    }
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $name]] $inst_name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_en_net
    [$twin findITerm SCD] connect [[$twin findITerm Q] getNet]
    incr swapped
}
puts "place: $swapped flops swapped for scan flops"

# Open the clock gates of synthesis in shift
# Synthesis ties their test pin low. On scan_en the gates pass the clock,
# so every flop behind them shifts.
set opened 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set test_pin [$inst findITerm SCE]
    if {[$test_pin getNet] eq $scan_en_net} {
        continue
    }
    $test_pin disconnect
    $test_pin connect $scan_en_net
    incr opened
}
global_connect
puts "place: $opened clock gates opened by scan_en"

# Read the constraints again on the scan flops
# The swap replaced every flop, and the timer drops an exception whose
# registers are gone, such as the large-field banks' two-cycle reads.
read_sdc $func_sdc

# Place the cells
# Timing-driven placement weights the nets of the worst paths, such as the
# ordering loop and the SRAM read paths. Routability-driven placement spreads
# cells where the estimated routing overflows, as at the channel mouths.
set_placement_padding -global -left $placement_padding -right $placement_padding
global_placement -timing_driven -routability_driven -density $placement_density \
    -timing_driven_nets_percentage $timing_nets_percentage

# Buffer long and heavily loaded nets, the scan enable among them, and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Time the placed design at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count $timing_path_count \
    -fields {slew capacitance fanout} > $layout_dir/place_paths.rpt
report_checks -path_delay max -group_path_count $timing_path_count -format summary \
    > $layout_dir/place_summary.rpt
report_wns
report_tns
puts "place: reports in $layout_dir"

write_db $layout_dir/place.odb
write_def $layout_dir/place.def
write_verilog $layout_dir/place.v
puts "place: done"
