# Layout picture

source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(PICTURE_STAGE)]} {
    set stage $::env(PICTURE_STAGE)
} else {
    set stage place
}
puts "picture: drawing $layout_dir/$stage.def"

# Read the kit and the design
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $layout_dir/$stage.def

# Draw the whole die
save_image -width $picture_width $layout_dir/$stage.png
puts "picture: wrote $layout_dir/$stage.png"
