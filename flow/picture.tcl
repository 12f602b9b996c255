# Layout picture

source [file join [file dirname [info script]] settings.tcl]
puts "picture: drawing $layout_dir/place.def"

# Read the kit and the placed design
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $layout_dir/place.def

# Draw the whole die
save_image -width $picture_width $layout_dir/place.png
puts "picture: wrote $layout_dir/place.png"
