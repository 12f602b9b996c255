# SPI first stages moved beside their pads

source [file join [file dirname [info script]] eco_session.tcl]
set design [setting CHECK_DESIGN $layout_dir/eco.odb]
set output_dir [setting OUTPUT_DIR $layout_dir/spi_place_eco]
set box [setting SPI_BOX ""]
file mkdir $output_dir
if {[llength $box] != 4} {
    puts "spi_place_eco: FAIL, SPI_BOX must give x0 y0 x1 y1 in um"
    exit 1
}
puts "spi_place_eco: $design to $output_dir, box $box"

set block [read_routed $design]

# Collect the cells from each pad to its first stage, the stages and their clk leaf
# The spi_sclk path runs through that clock's own tree, whose buffers stay.
set moved {}
foreach {port stage check} {spi_mosi mosi max spi_cs_n cs_n max spi_sclk sclk min} {
    set first [get_pins core.registers.${stage}_sync.first_stage*/D]
    set path_end [lindex [find_timing_paths -from [get_ports $port] -to $first -path_delay $check] 0]
    if {$path_end eq ""} {
        puts "spi_place_eco: FAIL, no path from $port to its first stage"
        exit 1
    }
    foreach pin [[$path_end path] pins] {
        set name [get_full_name $pin]
        if {[regexp {^(.*)/[^/]+$} $name -> instance] && ![string match pad_* $instance] \
            && ![string match clkbuf_* $instance] && $instance ni $moved} {
            lappend moved $instance
        }
    }
    set clock_net [[[$block findInst [get_full_name [get_cells -of_objects $first]]] findITerm CLK] getNet]
    set leaf [[$clock_net getFirstOutput] getInst]
    if {[$leaf getName] ni $moved} {
        lappend moved [$leaf getName]
    }
}
puts "spi_place_eco: [llength $moved] cells to move"

# Take the fill cells out, set the cells down in the box and legalize
proc remove_fill_cells {} {
    global fill_cells
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $fill_cells} {
            odb::dbInst_destroy $inst
        }
    }
}
global_route -start_incremental
remove_fill_cells
lassign $box x0 y0 x1 y1
set columns [expr {max(1, int(($x1 - $x0) / 6.0))}]
set index 0
foreach name $moved {
    set x [expr {$x0 + 6.0 * ($index % $columns)}]
    set y [expr {$y0 + 3.78 * ($index / $columns)}]
    place_inst -name $name -location [list $x $y] -status PLACED
    incr index
}
detailed_placement
check_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc $output_dir/route_drc.rpt -verbose 1

# Extract the routed wires and time them in every scene
proc extract_wires {spef} {
    global extraction_rules
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $spef
    read_spef $spef
}
extract_wires $output_dir/moved.spef
report_scenes "spi_place_eco: moved"
set hold_slack [worst_slack -min]
puts [format "spi_place_eco: moved, worst setup %.3f ns, worst hold %.3f ns" [worst_slack -max] $hold_slack]

# Repair hold where the shorter wires leave too little delay, as the ECO stage does
if {$hold_slack < 0.0} {
    set cells_before [llength [$block getInsts]]
    remove_fill_cells
    global_route -start_incremental
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $output_dir/route_drc.rpt -verbose 1
    extract_wires $output_dir/repaired.spef
    report_scenes "spi_place_eco: repaired"
    puts [format "spi_place_eco: repaired, %d cells added, worst setup %.3f ns, worst hold %.3f ns" \
        [expr {[llength [$block getInsts]] - $cells_before}] [worst_slack -max] [worst_slack -min]]
}

# Check the antennas and write the design
check_antennas -verbose -report_file $output_dir/antenna.rpt
check_placement
write_db $output_dir/eco.odb
write_def $output_dir/final.def
puts "spi_place_eco: wrote $output_dir/final.def"
exit 0
