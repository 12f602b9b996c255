# Layout reader for the checks

source [file join [file dirname [info script]] .. flow settings.tcl]

# Take a setting from the environment, or its default
proc setting {variable fallback} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        return $::env($variable)
    }
    return $fallback
}

# Find the final database, written by the ECO stage
proc final_database {} {
    global layout_dir
    return $layout_dir/eco.odb
}

# Read a database, or a DEF with the kit's LEF views
proc read_layout {design} {
    global tech_lef cell_lefs
    if {![file isfile $design]} {
        error "no layout at $design"
    }
    if {[file extension $design] eq ".def"} {
        read_lef $tech_lef
        foreach lef $cell_lefs {
            read_lef $lef
        }
        read_def $design
    } else {
        read_db $design
    }
    return [ord::get_db_block]
}

# Liberty of each sign-off corner: cells, pads and SRAMs
set corner_libs {
    slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ_1p20V_25C {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

# Read every corner's Liberty
proc read_corners {} {
    global corner_libs kit_dir sram_masters
    define_corners {*}[dict keys $corner_libs]
    dict for {corner names} $corner_libs {
        lassign $names cells pads memories
        read_liberty -corner $corner $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
        read_liberty -corner $corner $kit_dir/sg13g2_io/lib/sg13g2_io_$pads.lib
        foreach master $sram_masters {
            read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${master}_$memories.lib
        }
    }
}

# Read each corner's parasitics, extracted by sign-off
proc read_parasitics {spef_dir} {
    global corner_libs
    foreach corner [dict keys $corner_libs] {
        set spef $spef_dir/$corner.spef
        if {![file isfile $spef]} {
            error "no parasitics at $spef"
        }
        read_spef -corner $corner $spef
    }
}
