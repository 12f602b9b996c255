# Floorplan check

# Targets of the floorplan
set utilization_target 52.0
set utilization_tolerance 2.0
set notch_share {0.14 0.20}
set notch_width_share {0.45 0.65}
set notch_height_share {0.22 0.38}
set min_channel 40.0
set top_signal_layer Metal5
set wide_top2 5.0
set top2_run 50.0
set top2_spacing 5.0

# Ports and supply pads of each ring segment
set segment_ports {
    west {host_clk host_valid host_data* host_ready spi_sclk spi_cs_n spi_mosi spi_miso}
    north {clk rst_n test_mode scan_en scan_in scan_out}
    east {dac_*}
    south {dac_*}
    notch {}
}
set segment_counts {
    west {signal 23 VDD 1 VSS 1 IOVDD 0 IOVSS 0}
    north {signal 6 VDD 2 VSS 2 IOVDD 0 IOVSS 0}
    east {signal 16 VDD 1 VSS 1 IOVDD 1 IOVSS 1}
    south {signal 27 VDD 1 VSS 1 IOVDD 1 IOVSS 1}
    notch {signal 0 VDD 0 VSS 0 IOVDD 2 IOVSS 2}
}
set east_only_ports {dac_clk}
set supply_masters {
    sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS
    sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS
}

# Macro orientations, top down in each stack: R0 puts the pins on the south edge, MX on the north
set macro_orientations {
    *host_fifo_ram* R0
    *shot_ram_0* MX
    *shot_ram_1* R0
    *shot_ram_2* MX
    *shot_ram_3* R0
    *coeff_ram_0* R0
    *coeff_ram_1* MX
    *coeff_ram_2* R0
}
set def_orientation {R0 N MX FS}

# Read the design: a placed database, or a DEF with the kit's LEF
source [file join [file dirname [info script]] .. flow settings.tcl]
if {[info exists ::env(CHECK_DESIGN)]} {
    set design $::env(CHECK_DESIGN)
} else {
    set design $layout_dir/place.odb
}
puts "check_floorplan: reading $design"
if {[file extension $design] eq ".def"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_def $design
} else {
    read_db $design
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set misses 0

# Convert database units to microns
proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# Give an object's box in microns
proc box_of {object} {
    return [list [microns [$object xMin]] [microns [$object yMin]] \
        [microns [$object xMax]] [microns [$object yMax]]]
}

# Tell whether two boxes overlap
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Report one figure and count it as a miss when it fails
proc judge {name passed text} {
    upvar misses misses
    if {$passed} {
        puts [format "  %-28s %s" $name $text]
    } else {
        puts [format "  %-28s %s  MISS" $name $text]
        incr misses
    }
}

# Outline the core from the rows and the macros that cut them
set pieces {}
foreach row [$block getRows] {
    lappend pieces [box_of [$row getBBox]]
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        lappend pieces [box_of [$inst getBBox]]
    }
}
set core_x0 1e9
set core_y0 1e9
set core_x1 -1e9
set core_y1 -1e9
foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    set core_x0 [expr {min($core_x0, $x0)}]
    set core_y0 [expr {min($core_y0, $y0)}]
    set core_x1 [expr {max($core_x1, $x1)}]
    set core_y1 [expr {max($core_y1, $y1)}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# Find the notch: the hard placement blockage in the core's northeast corner
set notch ""
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    lassign [box_of [$blockage getBBox]] x0 y0 x1 y1
    if {abs($x1 - $core_x1) < 1.0 && abs($y1 - $core_y1) < 1.0} {
        set notch [list $x0 $y0 $x1 $y1]
    }
}
puts "check_floorplan: outline and notch"
if {$notch eq ""} {
    judge "notch blockage" 0 "none in the northeast corner"
    set notch [list $core_x1 $core_y1 $core_x1 $core_y1]
}
lassign $notch notch_x notch_y

# Find the L's inner corner: the top of the south arm and the east side of the west arm
set arm_top $core_y0
foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    if {$x1 > $notch_x} {
        set arm_top [expr {max($arm_top, $y1)}]
    }
}
set arm_east $core_x0
foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    if {$y1 > $arm_top} {
        set arm_east [expr {max($arm_east, $x1)}]
    }
}
set l_area [expr {$core_area - ($core_x1 - $arm_east) * ($core_y1 - $arm_top)}]
puts [format "check_floorplan: core rectangle (%.2f %.2f) (%.2f %.2f), L %.0f um2, inner corner (%.2f %.2f)" \
    $core_x0 $core_y0 $core_x1 $core_y1 $l_area $arm_east $arm_top]
judge "L clear of the notch" [expr {$arm_east <= $notch_x && $arm_top <= $notch_y}] \
    [format "%.2f um across, %.2f um up" [expr {$notch_x - $arm_east}] [expr {$notch_y - $arm_top}]]
set notch_width [expr {$core_x1 - $notch_x}]
set notch_height [expr {$core_y1 - $notch_y}]
set share [expr {$notch_width * $notch_height / $core_area}]
judge "notch share of core" [expr {$share >= [lindex $notch_share 0] && $share <= [lindex $notch_share 1]}] \
    [format "%.3f" $share]
set share [expr {$notch_width / ($core_x1 - $core_x0)}]
judge "notch width share" [expr {$share >= [lindex $notch_width_share 0] && $share <= [lindex $notch_width_share 1]}] \
    [format "%.3f" $share]
set share [expr {$notch_height / ($core_y1 - $core_y0)}]
judge "notch height share" [expr {$share >= [lindex $notch_height_share 0] && $share <= [lindex $notch_height_share 1]}] \
    [format "%.3f" $share]

# Hold the core and the notch to the level's planned outline
lassign $fixed_core_size planned_width planned_height
lassign $fixed_notch_size planned_notch_width planned_notch_height
judge "core as planned" [expr {abs($core_x1 - $core_x0 - $planned_width) < 0.5 \
    && abs($core_y1 - $core_y0 - $planned_height) < 0.5}] \
    [format "%.2f x %.2f um, planned %.2f x %.2f um" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
    $planned_width $planned_height]
judge "notch as planned" [expr {abs($notch_width - $planned_notch_width) < 0.5 \
    && abs($notch_height - $planned_notch_height) < 0.5}] \
    [format "%.2f x %.2f um, planned %.2f x %.2f um" $notch_width $notch_height \
    $planned_notch_width $planned_notch_height]

# Look for rows, cells, macros and grid in the notch
# The grid is also kept out of the margin between the notch and the pad ring.
set die [box_of [$block getDieArea]]
set keep_out [list $notch_x $notch_y [lindex $die 2] [lindex $die 3]]
set rows_in 0
foreach row [$block getRows] {
    if {[overlaps [box_of [$row getBBox]] $notch]} {
        incr rows_in
    }
}
judge "rows in the notch" [expr {$rows_in == 0}] $rows_in
set insts_in {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master isCover] || ![$inst isPlaced]} {
        continue
    }
    if {[overlaps [box_of [$inst getBBox]] $notch]} {
        lappend insts_in [$inst getName]
    }
}
judge "cells in the notch" [expr {[llength $insts_in] == 0}] \
    "[llength $insts_in] [lrange $insts_in 0 4]"
set shapes_in 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[overlaps [box_of $sbox] $keep_out]} {
                incr shapes_in
            }
        }
    }
}
judge "grid shapes in the notch" [expr {$shapes_in == 0}] $shapes_in

# Measure the utilization of the L
# The placed cells are counted with the planned allowance for the clock tree,
# repair buffers and spares, which come after placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set placed [expr {100.0 * ($cell_area + $macro_area) / $l_area}]
set planned [expr {100.0 * ($cell_area * (1.0 + $growth_allowance) + $macro_area) / $l_area}]
puts "check_floorplan: utilization"
puts [format "  %-28s %.0f um2" "standard cells" $cell_area]
puts [format "  %-28s %.0f um2" "macros" $macro_area]
judge "placed utilization" [expr {$placed <= $utilization_target + $utilization_tolerance}] \
    [format "%.1f%%" $placed]
# Allow for the tree, repair and spares until the design holds them
# A routed design already has them, so its own utilization is judged.
set routed [string match *final* [file tail $design]]
if {$routed} {
    judge "final utilization" [expr {abs($placed - $utilization_target) <= $utilization_tolerance}] \
        [format "%.1f%%, target %.0f%%" $placed $utilization_target]
} else {
    judge "planned utilization" [expr {abs($planned - $utilization_target) <= $utilization_tolerance}] \
        [format "%.1f%% with %.0f%% growth, target %.0f%%" $planned [expr {100 * $growth_allowance}] \
            $utilization_target]
}
judge "utilization setting" [expr {abs(100.0 * $target_utilization - $utilization_target) < 0.01}] \
    [format "%.2f" $target_utilization]

# Sort every pad into its ring segment
puts "check_floorplan: pad ring"
set die_x1 [lindex $die 2]
set die_y1 [lindex $die 3]
set found [dict create]
foreach segment [dict keys $segment_counts] {
    dict set found $segment [dict create signal {} VDD 0 VSS 0 IOVDD 0 IOVSS 0]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] || [$master getType] eq "PAD_SPACER"} {
        continue
    }
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    set x_mid [expr {($x0 + $x1) / 2.0}]
    set y_mid [expr {($y0 + $y1) / 2.0}]
    set distances [list [expr {$y_mid}] south [expr {$die_y1 - $y_mid}] north \
        [expr {$x_mid}] west [expr {$die_x1 - $x_mid}] east]
    set side [lindex [lsort -real -stride 2 -index 0 $distances] 1]
    if {($side eq "north" && $x_mid > $notch_x) || ($side eq "east" && $y_mid > $notch_y)} {
        set side notch
    }
    if {[dict exists $supply_masters [$master getName]]} {
        set supply [dict get $supply_masters [$master getName]]
        dict set found $side $supply [expr {[dict get $found $side $supply] + 1}]
        continue
    }
    set port ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [llength [$net getBTerms]] > 0} {
            set port [string map {\\ ""} [[lindex [$net getBTerms] 0] getName]]
        }
    }
    dict set found $side signal [concat [dict get $found $side signal] [list $port]]
}
dict for {segment counts} $segment_counts {
    set signals [dict get $found $segment signal]
    set stray {}
    foreach port $signals {
        set matched 0
        foreach pattern [dict get $segment_ports $segment] {
            if {[string match $pattern $port]} {
                set matched 1
            }
        }
        if {!$matched} {
            lappend stray $port
        }
    }
    set text "[llength $signals] signal"
    set passed [expr {[llength $signals] == [dict get $counts signal] && [llength $stray] == 0}]
    foreach supply {VDD VSS IOVDD IOVSS} {
        append text ", [dict get $found $segment $supply] $supply"
        if {[dict get $found $segment $supply] != [dict get $counts $supply]} {
            set passed 0
        }
    }
    if {[llength $stray] > 0} {
        append text ", not planned here: [lrange $stray 0 5]"
    }
    judge "$segment segment" $passed $text
}
foreach port $east_only_ports {
    judge "$port pad" [expr {$port in [dict get $found east signal]}] "on the east segment"
}

# Hold the macros to their orientations and channels
puts "check_floorplan: macros"
dict for {pattern orientation} $macro_orientations {
    set matches {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        judge $pattern 0 "[llength $matches] macros match"
        continue
    }
    set inst [lindex $matches 0]
    set actual [$inst getOrient]
    set wanted [dict get $def_orientation $orientation]
    set passed [expr {$actual eq $orientation || $actual eq $wanted}]
    judge "[string trim $pattern *] orientation" $passed "$actual"

    # Measure the free channel in front of the pin edge
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    if {$orientation eq "R0"} {
        set channel [expr {$y0 - $core_y0}]
        foreach other $macros {
            lassign [box_of [$other getBBox]] ox0 oy0 ox1 oy1
            if {$other ne $inst && $ox0 < $x1 && $x0 < $ox1 && $oy1 <= $y0} {
                set channel [expr {min($channel, $y0 - $oy1)}]
            }
        }
    } else {
        set limit [expr {$x1 > $notch_x ? $notch_y : $core_y1}]
        set channel [expr {$limit - $y1}]
        foreach other $macros {
            lassign [box_of [$other getBBox]] ox0 oy0 ox1 oy1
            if {$other ne $inst && $ox0 < $x1 && $x0 < $ox1 && $oy0 >= $y1} {
                set channel [expr {min($channel, $oy0 - $y1)}]
            }
        }
    }
    judge "[string trim $pattern *] pin channel" [expr {$channel >= $min_channel}] \
        [format "%.1f um" $channel]
}
foreach inst $macros {
    if {[string match *host_fifo_ram* [$inst getName]]} {
        lassign [box_of [$inst getBBox]] x0 y0 x1 y1
        judge "FIFO in the northwest corner" [expr {$x0 - $core_x0 < 1.0 && $core_y1 - $y1 < 5.0}] \
            [format "%.2f um from west, %.2f um from north" [expr {$x0 - $core_x0}] [expr {$core_y1 - $y1}]]
    }
    if {[string match *coeff_ram_* [$inst getName]]} {
        lassign [box_of [$inst getBBox]] x0 y0 x1 y1
        judge "[$inst getName] under the notch" [expr {$x0 >= $notch_x - $min_channel && $y1 <= $notch_y}] \
            [format "x %.1f to %.1f, top %.1f" $x0 $x1 $y1]
    }
}

# Keep signals on Metal1 to Metal5
puts "check_floorplan: routing layers"
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach {name range} [list signal $signal_layers clock $clock_layers] {
    lassign [split $range -] low high
    set passed [expr {[[$tech findLayer $high] getRoutingLevel] <= $top_level \
        && [[$tech findLayer $low] getRoutingLevel] >= 1}]
    judge "$name layers setting" $passed $range
}
if {[file extension $design] ne ".def"} {
    set high_layer [$block getMaxRoutingLayer]
    judge "database signal layers" [expr {$high_layer > 0 && $high_layer <= $top_level}] \
        "up to level $high_layer"
}

# Keep wide TopMetal2 wires 5 um apart where they run side by side
puts "check_floorplan: TopMetal2 spacing"
set top2 [$tech findLayer TopMetal2]
set wires {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $top2} {
                lappend wires [box_of $sbox]
            }
        }
    }
}
set close 0
foreach a $wires {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $wires {
        lassign $b bx0 by0 bx1 by1
        if {$a eq $b || $bx0 < $ax0 || ($bx0 == $ax0 && $by0 <= $ay0)} {
            continue
        }
        set wide [expr {min($ax1 - $ax0, $ay1 - $ay0) > $wide_top2 || min($bx1 - $bx0, $by1 - $by0) > $wide_top2}]
        set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        set gap_x [expr {-$run_x}]
        set gap_y [expr {-$run_y}]
        if {$wide && (($run_x > $top2_run && $gap_y > 0 && $gap_y < $top2_spacing) \
                || ($run_y > $top2_run && $gap_x > 0 && $gap_x < $top2_spacing))} {
            incr close
            puts "  too close: TopMetal2 ($ax0 $ay0) ($ax1 $ay1) and ($bx0 $by0) ($bx1 $by1)"
        }
    }
}
judge "wide TopMetal2 pairs too close" [expr {$close == 0}] "$close of [llength $wires] wires"

if {$misses > 0} {
    puts "check_floorplan: FAIL, $misses misses"
    exit 1
}
puts "check_floorplan: pass"
exit 0
