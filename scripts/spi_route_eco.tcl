# SPI input nets routed again with a wider spacing

source [file join [file dirname [info script]] eco_session.tcl]
set design [setting CHECK_DESIGN $layout_dir/eco.odb]
set output_dir [setting OUTPUT_DIR $layout_dir/spi_route_eco]
set spi_nets [setting SPI_NETS ""]
set spi_spacing [setting SPI_SPACING *2]
if {$spi_spacing eq "none"} {
    puts "spi_route_eco: FAIL, SPI_SPACING must give a rule"
    exit 1
}
file mkdir $output_dir
puts "spi_route_eco: $design to $output_dir, nets $spi_nets, spacing $spi_spacing"

set block [read_routed $design]

# Give the nets the rule and take their wires out
if {[llength $spi_nets] == 0} {
    puts "spi_route_eco: FAIL, SPI_NETS names no net"
    exit 1
}
global_route -start_incremental
create_ndr -name spi_inputs -spacing $spi_spacing
foreach name $spi_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        puts "spi_route_eco: FAIL, no routed net $name"
        exit 1
    }
    assign_ndr -ndr spi_inputs -net $name
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental

# Route the open nets and check the result
detailed_route -output_drc $output_dir/route_drc.rpt -verbose 1
check_antennas -verbose -report_file $output_dir/antenna.rpt
set open 0
foreach name $spi_nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        incr open
    }
}
if {$open > 0} {
    puts "spi_route_eco: FAIL, $open nets left without wires"
    exit 1
}
write_db $output_dir/eco.odb
write_def $output_dir/final.def
puts "spi_route_eco: wrote $output_dir/final.def"
exit 0
