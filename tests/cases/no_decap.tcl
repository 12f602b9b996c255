# Layout without decap

source [file join [file dirname [info script]] .. .. scripts read_layout.tcl]
set design [setting CHECK_DESIGN [final_database]]
set output [setting BAD_DESIGN $layout_dir/no_decap.def]
set block [read_layout $design]

# Remove every decap cell
set removed 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
write_def $output
puts "no_decap: removed $removed decap cells, wrote $output"
