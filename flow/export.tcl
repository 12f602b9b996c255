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
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Add the metal fill of the GDS
# The router's DEF holds no fill, which is drawn into the GDS after routing,
# so the squares come from the list written with the GDS.
set fill_list $layout_dir/metal_fill.txt
set stream [open $fill_list]
set layers {}
set counts {}
set total 0
set ended ""
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    if {$ended ne ""} {
        error "export: $fill_list goes on after its END line"
    }
    if {[regexp {^UNITS (\d+)$} $line -> units]} {
        if {$units != [$block getDbUnitsPerMicron]} {
            error "export: $fill_list is in $units units a micron, the database in [$block getDbUnitsPerMicron]"
        }
        continue
    }
    if {[regexp {^END (\d+)$} $line -> ended]} {
        continue
    }
    if {[scan $line "%s %d %d %d %d %s" name x1 y1 x2 y2 rest] != 5} {
        error "export: unreadable line in $fill_list: $line"
    }
    if {![dict exists $layers $name]} {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            error "export: $fill_list names $name, which is no routing layer"
        }
        dict set layers $name $layer
    }
    odb::dbFill_create $block 0 0 [dict get $layers $name] $x1 $y1 $x2 $y2
    dict incr counts $name
    incr total
}
close $stream
if {$ended eq "" || $ended != $total} {
    error "export: $fill_list holds $total squares, and its END line gives '$ended'"
}
dict for {name count} $counts {
    puts "export: $name $count fill squares"
}

write_db $layout_dir/signoff.odb
write_verilog $layout_dir/signoff.v
puts "export: wrote $layout_dir/signoff.odb with $total fill squares"
