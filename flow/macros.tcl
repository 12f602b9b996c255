# Macro placement

source [file join [file dirname [info script]] settings.tcl]
read_db $layout_dir/floorplan.odb
set block [ord::get_db_block]

# Read the floorplan's outline
set plan [open $layout_dir/floorplan.plan]
while {[gets $plan line] >= 0} {
    set [lindex $line 0] [lindex $line 1]
}
close $plan
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Find a macro by the name of its instance
proc find_macro {block pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: $pattern matches [llength $found] macros"
    }
    return [lindex $found 0]
}

# Stack macros down from a top edge, keeping each on the row grid
# A macro against the east edge stays one site inside it, since placement
# moves it onto the routing tracks. The bounds of each macro come back.
proc place_stack {block stack x_edge top align} {
    upvar core_y0 core_y0 row_height row_height site_width site_width
    set bounds {}
    set y $top
    foreach {pattern orientation space} $stack {
        set inst [find_macro $block $pattern]
        set master [$inst getMaster]
        set width [ord::dbu_to_microns [$master getWidth]]
        set height [ord::dbu_to_microns [$master getHeight]]
        set y [expr {$core_y0 + floor(($y - $height - $core_y0) / $row_height) * $row_height}]
        if {$align eq "west"} {
            set x $x_edge
        } else {
            set x [expr {floor(($x_edge - $width) / $site_width - 1) * $site_width}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        puts [format "macros: %s at (%.2f %.2f) %s" [$inst getName] $x $y $orientation]
        lappend bounds [list $x $y [expr {$x + $width}] [expr {$y + $height}] $space]
        set y [expr {$y - $space}]
    }
    return $bounds
}

# Place the FIFO and the shot queue down the west edge from the northwest corner
set west_bounds [place_stack $block $west_stack $core_x0 $core_y1 west]

# Place the coefficient memories at the east end of the south arm, under the notch
set east_bounds [place_stack $block $east_stack $core_x1 $inner_y east]

# Keep cells a halo away from every macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Thin out the placement at each channel's mouth, where its wires leave
foreach {bounds side} [list $west_bounds east $east_bounds west] {
    foreach upper [lrange $bounds 0 end-1] lower [lrange $bounds 1 end] {
        lassign $upper upper_x0 upper_y0 upper_x1 upper_y1 space
        lassign $lower lower_x0 lower_y0 lower_x1 lower_y1
        if {$space <= $pair_gap} {
            continue
        }
        if {$side eq "east"} {
            set mouth [expr {max($upper_x1, $lower_x1)}]
        } else {
            set mouth [expr {min($upper_x0, $lower_x0)}]
        }
        create_blockage -soft -region [list [expr {$mouth - $mouth_depth}] $lower_y1 \
            [expr {$mouth + $mouth_depth}] $upper_y0]
        puts [format "macros: channel mouth at x %.2f from y %.2f to %.2f" $mouth $lower_y1 $upper_y0]
    }
}

write_db $layout_dir/macros.odb
puts "macros: done"
