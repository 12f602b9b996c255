# Cell moved into the notch

source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_db $layout_dir/place.odb
set block [ord::get_db_block]

# Find the notch from its hard blockage in the core's northeast corner
set core [$block getCoreArea]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}

# Move the first standard cell to the notch's centre
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore]} {
        $inst setLocation $x $y
        puts "notch_cell: moved [$inst getName] to ([ord::dbu_to_microns $x] [ord::dbu_to_microns $y])"
        break
    }
}
write_def $layout_dir/notch_cell.def
puts "notch_cell: wrote $layout_dir/notch_cell.def"
