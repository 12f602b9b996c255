# Sign-off database

source [file join [file dirname [info script]] settings.tcl]

# Read the routed design with every view it uses
# The sign-off reads a DEF without the pad ring's views, so it gets a
# database that carries them.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $layout_dir/final.def
write_db $layout_dir/signoff.odb
puts "export: wrote $layout_dir/signoff.odb"
