# Floorplan

source [file join [file dirname [info script]] settings.tcl]
puts "floorplan: netlist $netlist"

# Read the kit and the netlist
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $top
set db [ord::get_db]
set block [ord::get_db_block]

# Sum the cell and macro areas, counting each flop as its scan twin
set cell_area 0.0
set macro_area 0.0
set widest_macro 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        set widest_macro [expr {max($widest_macro, $width)}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
set l_area [expr {($cell_area * (1.0 + $growth_allowance) + $macro_area) / $target_utilization}]
puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2, L %.0f um2" \
    $cell_area $macro_area $l_area]

# Size the core rectangle so that the L keeps the planned area
# The L's rows stop short of the notch by the width of the core ring, which
# runs between them and the notch.
foreach lib [$db getLibs] {
    set site [$lib findSite $core_site]
    if {$site ne "NULL"} {
        set site_width [ord::dbu_to_microns [$site getWidth]]
        set row_height [ord::dbu_to_microns [$site getHeight]]
    }
}
set ring_band [expr {$ring_offset + 2 * $ring_width + $ring_spacing}]
set band_x [expr {ceil($ring_band / $site_width) * $site_width}]
set band_y [expr {ceil($ring_band / $row_height) * $row_height}]
set a [expr {$core_aspect * (1.0 - $notch_width_fraction * $notch_height_fraction)}]
set b [expr {-($notch_width_fraction * $band_y + $notch_height_fraction * $core_aspect * $band_x)}]
set c [expr {-($band_x * $band_y + $l_area)}]
set core_width [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_aspect * $core_width / $row_height) * $row_height}]

# Size the notch, keeping the west arm wide enough for the widest macro
set notch_width [expr {round($notch_width_fraction * $core_width / $site_width) * $site_width}]
set arm_width [expr {$core_width - $notch_width - $band_x}]
if {$arm_width < $widest_macro + $arm_margin} {
    set arm_width [expr {ceil(($widest_macro + $arm_margin) / $site_width) * $site_width}]
    set notch_width [expr {$core_width - $arm_width - $band_x}]
}
set notch_height [expr {round($notch_height_fraction * $core_height / $row_height) * $row_height}]

# Keep the outline of an earlier release where one is given
# The sizes above then only tell what the netlist would need.
if {[info exists fixed_core_size]} {
    puts [format "floorplan: the netlist would need %.2f x %.2f um, notch %.2f x %.2f um" \
        $core_width $core_height $notch_width $notch_height]
    lassign $fixed_core_size core_width core_height
    lassign $fixed_notch_size notch_width notch_height
    set arm_width [expr {$core_width - $notch_width - $band_x}]
    if {$arm_width < $widest_macro + $arm_margin} {
        error "floorplan: the west arm of the kept outline is too narrow for the widest macro"
    }
}

# Measure each ring segment
set pad_row_start [expr {$sealring_offset + $bondpad_size + $corner_size}]
set core_start [expr {$sealring_offset + $bondpad_size + $pad_depth + $core_margin}]
set supply_tokens [dict keys $supply_pad_masters]
set segment_length [dict create]
dict for {segment tokens} $ring_segments {
    set length 0.0
    set previous ""
    foreach token $tokens {
        if {$previous ne "" && ($token in $supply_tokens || $previous in $supply_tokens)} {
            set length [expr {$length + $supply_pad_gap}]
        }
        set length [expr {$length + $pad_width}]
        set previous $token
    }
    dict set segment_length $segment $length
}

# Size the die from the pads, since the ring, not the core, sets it
# The east pads below the notch must end where the notch begins.
set die_width [expr {max(2 * $pad_row_start + [dict get $segment_length south], \
    2 * $core_start + $core_width)}]
set die_height [expr {max(2 * $pad_row_start + [dict get $segment_length west], \
    2 * $core_start + $core_height, \
    $core_start + $notch_height + $pad_row_start + [dict get $segment_length east])}]
set die_width [expr {ceil($die_width / 10.0) * 10.0}]
set die_height [expr {ceil($die_height / 10.0) * 10.0}]

# Put the core flush with the north and west margins
set core_x0 [expr {ceil($core_start / $site_width) * $site_width}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y0 [expr {floor(($die_height - $core_start - $core_height) / $row_height) * $row_height}]
set core_y1 [expr {$core_y0 + $core_height}]
set inner_x [expr {$core_x1 - $notch_width - $band_x}]
set inner_y [expr {$core_y1 - $notch_height - $band_y}]
set notch_x [expr {$inner_x + $band_x}]
set notch_y [expr {$inner_y + $band_y}]
puts [format "floorplan: die %.2f x %.2f um" $die_width $die_height]
puts [format "floorplan: core rectangle (%.2f %.2f) (%.2f %.2f), %.2f x %.2f um" \
    $core_x0 $core_y0 $core_x1 $core_y1 $core_width $core_height]
puts [format "floorplan: notch from (%.2f %.2f), %.2f x %.2f um, %.1f%% by %.1f%%" \
    $notch_x $notch_y [expr {$core_x1 - $notch_x}] [expr {$core_y1 - $notch_y}] \
    [expr {100.0 * ($core_x1 - $notch_x) / $core_width}] \
    [expr {100.0 * ($core_y1 - $notch_y) / $core_height}]]

# Make the die and the L-shaped core
initialize_floorplan -site $core_site \
    -die_area [list 0 0 $die_width 0 $die_width $die_height 0 $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $inner_y \
        $inner_x $inner_y $inner_x $core_y1 $core_x0 $core_y1]

# Keep cells out of the notch
create_blockage -region [list $notch_x $notch_y $core_x1 $core_y1]

# Make the routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Make the pad rows, with a corner site that the pad views lack
make_fake_io_site -name pad_corner -width $corner_size -height $corner_size
make_io_sites -horizontal_site $io_site -vertical_site $io_site -corner_site pad_corner \
    -offset [expr {$sealring_offset + $bondpad_size}]

# Find each signal pad by the port on its pad pin, and each supply pad by its cell
set supply_of_master [lreverse $supply_pad_masters]
set pads [dict create]
set supply_pads [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad]} {
        continue
    }
    if {[dict exists $supply_of_master [$master getName]]} {
        dict lappend supply_pads [dict get $supply_of_master [$master getName]] [$inst getName]
        continue
    }
    set net [[$inst findITerm pad] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
        error "floorplan: pad [$inst getName] is not on a port"
    }
    set port [string map {\\ ""} [[lindex [$net getBTerms] 0] getName]]
    dict set pads $port [$inst getName]
}
dict for {supply names} $supply_pads {
    dict set supply_pads $supply [lsort -dictionary $names]
}

# Take the pads' frame from the released pin list
# The pads keep the places of release 1.1, so they face that release's core
# and notch, whatever the present netlist makes of the core.
lassign $pad_frame_core pad_x0 pad_y0 pad_x1 pad_y1
lassign $pad_frame_notch pad_notch_x pad_notch_y
set pad_inner_x [expr {$pad_notch_x - $band_x}]
set pad_inner_y [expr {$pad_notch_y - $band_y}]

# Map each segment to its pad row and to the stretch that it should face
set segment_rows [dict create \
    south [list IO_SOUTH $pad_x0 $pad_x1 $pad_row_start [expr {$die_width - $pad_row_start}]] \
    north [list IO_NORTH $pad_x0 $pad_inner_x $pad_row_start $pad_notch_x] \
    north_notch [list IO_NORTH $pad_notch_x [expr {$die_width - $pad_row_start}] \
        $pad_notch_x [expr {$die_width - $pad_row_start}]] \
    west [list IO_WEST $pad_y0 $pad_y1 $pad_row_start [expr {$die_height - $pad_row_start}]] \
    east [list IO_EAST $pad_y0 $pad_inner_y $pad_row_start $pad_notch_y] \
    east_notch [list IO_EAST $pad_notch_y [expr {$die_height - $pad_row_start}] \
        $pad_notch_y [expr {$die_height - $pad_row_start}]]]

# Place each segment's pads in order, centred on what they face
set placed 0
dict for {segment tokens} $ring_segments {
    lassign [dict get $segment_rows $segment] row face_low face_high row_low row_high
    set length [dict get $segment_length $segment]
    set position [expr {($face_low + $face_high - $length) / 2.0}]
    set position [expr {min(max($position, $row_low), $row_high - $length)}]
    if {$position < $row_low} {
        error "floorplan: segment $segment needs $length um and has [expr {$row_high - $row_low}]"
    }
    set position [expr {floor($position)}]
    set previous ""
    foreach token $tokens {
        if {$token in $supply_tokens} {
            set names [dict get $supply_pads $token]
            set name [lindex $names 0]
            dict set supply_pads $token [lrange $names 1 end]
        } else {
            set name [dict get $pads $token]
            dict unset pads $token
        }
        if {$previous ne "" && ($token in $supply_tokens || $previous in $supply_tokens)} {
            set position [expr {$position + $supply_pad_gap}]
        }
        place_pad -row $row -location $position $name
        set position [expr {$position + $pad_width}]
        set previous $token
        incr placed
    }
}
if {[dict size $pads] > 0} {
    error "floorplan: no segment for the pads of [dict keys $pads]"
}
dict for {supply names} $supply_pads {
    if {[llength $names] > 0} {
        error "floorplan: no segment for $names"
    }
}
puts "floorplan: $placed pads placed"

# Fill the ring
place_corners $io_corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}

# Join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

# Put a bond pad outside each pad cell
set pad_cells [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
place_bondpad -bond $bondpad_master -offset [list [expr {($pad_width - $bondpad_size) / 2.0}] \
    [expr {-$bondpad_size}]] {*}$pad_cells
remove_io_rows

# Record the outline for the later stages
set plan [open $layout_dir/floorplan.plan w]
foreach name {die_width die_height core_x0 core_y0 core_x1 core_y1 inner_x inner_y
        notch_x notch_y cell_area macro_area l_area} {
    puts $plan "$name [set $name]"
}
close $plan

write_db $layout_dir/floorplan.odb
puts "floorplan: done"
