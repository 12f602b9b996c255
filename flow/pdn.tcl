# Power grid

source [file join [file dirname [info script]] settings.tcl]
read_db $layout_dir/macros.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the floorplan's outline
set plan [open $layout_dir/floorplan.plan]
while {[gets $plan line] >= 0} {
    set [lindex $line 0] [lindex $line 1]
}
close $plan

# Join the supply pins
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw a supply wire in microns
proc supply_wire {block net_name layer_name x0 y0 x1 y1} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    if {$swire eq ""} {
        set swire [odb::dbSWire_create $net ROUTED]
    }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbSBox_create $swire $layer [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] STRIPE
}

# Feed the ring from the core supply pads alone
# The straps are drawn ahead of the grid, which then joins them to the ring.
# The ring's VDD wire runs inside its VSS wire.
# A VSS pad's core bus is its innermost TopMetal1 wire, so a TopMetal1 strap
# runs straight to the ring. A VDD pad leaves on its TopMetal2 tab, across the
# VSS bus, and changes to TopMetal1 where it must cross a TopMetal2 ring wire.
set pad_row_edge [expr {$sealring_offset + $bondpad_size + $pad_depth}]
# Each strap's centre lies this far either side of the pad's middle
set strap_offsets [list [expr {-($pad_strap_width + $pad_strap_gap) / 2.0}] \
    [expr {($pad_strap_width + $pad_strap_gap) / 2.0}]]
set strap_half [expr {$pad_strap_width / 2.0}]
set fed 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "sg13g2_IOPadVdd"} {
        set net_name VDD
    } elseif {$master_name eq "sg13g2_IOPadVss"} {
        set net_name VSS
    } else {
        continue
    }
    set box [$inst getBBox]
    set x0 [ord::dbu_to_microns [$box xMin]]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set x1 [ord::dbu_to_microns [$box xMax]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if {$y1 <= $pad_row_edge} {
        set side south
    } elseif {$y0 >= $die_height - $pad_row_edge} {
        set side north
    } elseif {$x1 <= $pad_row_edge} {
        set side west
    } else {
        set side east
    }
    set near [expr {$ring_offset + ($net_name eq "VDD" ? 0 : $ring_width + $ring_spacing)}]
    set x_mid [expr {($x0 + $x1) / 2.0}]
    set y_mid [expr {($y0 + $y1) / 2.0}]

    # Measure from the pad's core edge to its supply tab and to the far side of its ring wire
    if {$net_name eq "VSS"} {
        set tab_depth $vss_tab_depth
    } else {
        set tab_depth $vdd_tab_depth
    }
    switch $side {
        south {set edge $y1; set reach [expr {$core_y0 - $near - $edge}]}
        north {set edge $y0; set reach [expr {$edge - $core_y1 - $near}]}
        west {set edge $x1; set reach [expr {$core_x0 - $near - $edge}]}
        east {set edge $x0; set reach [expr {$edge - $core_x1 - $near}]}
    }

    # List the strap's pieces as layer, start and end depth from the pad's core edge
    if {$net_name eq "VSS"} {
        set pieces [list TopMetal1 -$tab_depth $reach]
    } elseif {$side in {west east}} {
        set pieces [list TopMetal2 -$tab_depth $reach]
    } else {
        set pieces [list TopMetal2 -$tab_depth $pad_via_depth TopMetal1 0 $reach]
    }
    foreach offset $strap_offsets {
        set x_strap [expr {$x_mid + $offset}]
        set y_strap [expr {$y_mid + $offset}]
        foreach {layer_name from to} $pieces {
            switch $side {
                south {supply_wire $block $net_name $layer_name [expr {$x_strap - $strap_half}] \
                    [expr {$edge + $from}] [expr {$x_strap + $strap_half}] [expr {$edge + $to}]}
                north {supply_wire $block $net_name $layer_name [expr {$x_strap - $strap_half}] \
                    [expr {$edge - $to}] [expr {$x_strap + $strap_half}] [expr {$edge - $from}]}
                west {supply_wire $block $net_name $layer_name [expr {$edge + $from}] \
                    [expr {$y_strap - $strap_half}] [expr {$edge + $to}] [expr {$y_strap + $strap_half}]}
                east {supply_wire $block $net_name $layer_name [expr {$edge - $to}] \
                    [expr {$y_strap - $strap_half}] [expr {$edge - $from}] [expr {$y_strap + $strap_half}]}
            }
        }
    }
    incr fed
}
puts "pdn: $fed core supply pads joined to the ring"

# Draw the ring's inner corner in the band between the L and the notch
# Once the grid is cut back out of the notch, these wires close the ring around the L.
foreach net_name {VDD VSS} {
    set near [expr {$ring_offset + ($net_name eq "VDD" ? 0 : $ring_width + $ring_spacing)}]
    set far [expr {$near + $ring_width}]
    supply_wire $block $net_name TopMetal1 [expr {$inner_x + $near}] [expr {$inner_y + $near}] \
        [expr {$inner_x + $far}] [expr {$core_y1 + $far}]
    supply_wire $block $net_name TopMetal2 [expr {$inner_x + $near}] [expr {$inner_y + $near}] \
        [expr {$core_x1 + $far}] [expr {$inner_y + $far}]
}

# Build the core grid over the whole core rectangle
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width \
    -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $followpin_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
    -offset $metal5_offset -spacing [expr {$metal5_pitch / 2.0 - $metal5_width}] \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch \
    -offset [expr {$top1_pitch / 4.0}] -spacing [expr {$top1_pitch / 2.0 - $top1_width}] \
    -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch \
    -offset [expr {$top2_pitch / 4.0}] -spacing [expr {$top2_pitch / 2.0 - $top2_width}] \
    -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the memories' Metal4 supply pins with Metal5
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [$inst getName]
    }
}
define_pdn_grid -macro -name memory -instances $memories -voltage_domains CORE \
    -halo $macro_halo -starts_with POWER -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width $metal5_width -pitch $memory_metal5_pitch \
    -offset [expr {$memory_metal5_pitch / 4.0}] \
    -spacing [expr {$memory_metal5_pitch / 2.0 - $metal5_width}]
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

# Join the pads' straps and the ring's inner corner to the grid
define_pdn_grid -existing -name feed
add_pdn_connect -grid feed -layers {Metal5 TopMetal1}
add_pdn_connect -grid feed -layers {TopMetal1 TopMetal2}

pdngen -dont_add_pins

# Cut the grid back out of the notch and the margin beside it
# Wires that reach into the notch keep their part outside it, and vias in it go.
set notch_left [ord::microns_to_dbu $notch_x]
set notch_bottom [ord::microns_to_dbu $notch_y]
set removed 0
set trimmed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            set x0 [$sbox xMin]
            set y0 [$sbox yMin]
            set x1 [$sbox xMax]
            set y1 [$sbox yMax]
            if {$x1 <= $notch_left || $y1 <= $notch_bottom} {
                continue
            }
            if {[$sbox isVia]} {
                set x_centre [expr {($x0 + $x1) / 2}]
                set y_centre [expr {($y0 + $y1) / 2}]
                if {$x_centre >= $notch_left && $y_centre >= $notch_bottom} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                }
                continue
            }
            set layer [$sbox getTechLayer]
            set shape [$sbox getWireShapeType]
            if {$y0 >= $notch_bottom && $x0 < $notch_left} {
                odb::dbSBox_create $swire $layer $x0 $y0 $notch_left $y1 $shape
                incr trimmed
            } elseif {$x0 >= $notch_left && $y0 < $notch_bottom} {
                odb::dbSBox_create $swire $layer $x0 $y0 $x1 $notch_bottom $shape
                incr trimmed
            } elseif {$x0 < $notch_left && $y0 < $notch_bottom} {
                error "pdn: [$layer getName] shape of $net_name surrounds the notch corner"
            } else {
                incr removed
            }
            odb::dbSBox_destroy $sbox
        }
    }
}
puts "pdn: $trimmed wires cut back to the notch, $removed shapes removed from it"

# Take the grid's vias out of the pad ring's cells
# The grid joins every supply shape that it finds, the pins of the pads and
# bond pads too, but these cells draw their own vias between their layers,
# and vias laid over them break the top vias' width and space (TV1.a, TV1.b,
# TV2.a, TV2.b). The straps meet the pads' tabs on the tabs' own layers, so
# no via is needed inside a pad.
set pad_cells {}
foreach inst [$block getInsts] {
    if {[regexp {^(sg13g2_(IOPad|Corner|Filler)|bondpad_)} [[$inst getMaster] getName]]} {
        lappend pad_cells [$inst getBBox]
    }
}
set pad_vias 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            foreach box $pad_cells {
                if {[$sbox xMin] < [$box xMax] && [$sbox xMax] > [$box xMin] &&
                    [$sbox yMin] < [$box yMax] && [$sbox yMax] > [$box yMin]} {
                    odb::dbSBox_destroy $sbox
                    incr pad_vias
                    break
                }
            }
        }
    }
}
puts "pdn: $pad_vias vias taken out of the pad ring's cells"

# Make each supply net a pin on its pads' bond pads
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set layer [$tech findLayer TopMetal2]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $bondpad_master} {
            continue
        }
        set box [$inst getBBox]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
    }
}

# Check that every supply pin reaches the pads
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
}

write_db $layout_dir/pdn.odb
puts "pdn: done"
