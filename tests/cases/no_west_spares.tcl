# Layout without the western spare groups

source [file join [file dirname [info script]] .. .. scripts read_layout.tcl]
set design [setting CHECK_DESIGN [final_database]]
set output [setting BAD_DESIGN $layout_dir/no_west_spares.def]
set spare_pattern [setting SPARE_PATTERN spare_*]
set block [read_layout $design]

# Remove every spare west of the core's middle
# That leaves half of the L more than 150 um from any group.
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set removed 0
foreach inst [$block getInsts] {
    if {[string match $spare_pattern [$inst getName]] && [[$inst getBBox] xMax] < $middle} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
write_def $output
puts "no_west_spares: removed $removed spare cells, wrote $output"
