# Scan chain check

set lockup_masters {sg13g2_dll*}
set tie_high_masters {sg13g2_tiehi}

source [file join [file dirname [info script]] scan_procs.tcl]

# Read the design unless the scan stage has it loaded
if {[ord::get_db_block] eq "NULL"} {
    source [file join [file dirname [info script]] .. flow settings.tcl]
    if {[info exists ::env(CHECK_DESIGN)]} {
        set design $::env(CHECK_DESIGN)
    } else {
        set design $layout_dir/scan.odb
    }
    puts "check_scan_chain: reading $design"
    if {[file extension $design] eq ".def"} {
        read_lef $tech_lef
        foreach lef $cell_lefs {
            read_lef $lef
        }
        read_def $design
    } else {
        read_db $design
    }
}
set block [ord::get_db_block]
set faults 0

proc fault {message} {
    puts "check_scan_chain: FAIL $message"
    incr ::faults
}

# Follow a net back through buffers and inverters to the cell that drives it
# Returns the driving pin, or NULL, and counts the inverters passed.
proc trace_driver {net inversions_name} {
    upvar $inversions_name inversions
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[master_matches $master $::scan_inverter_masters]} {
            incr inversions
        } elseif {![master_matches $master $::scan_buffer_masters]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return NULL
}

# Walk the chain back from scan_out to scan_in
lassign [pad_core_net $block scan_in] scan_in_pad scan_in_pin
lassign [pad_core_net $block scan_out] scan_out_pad scan_out_pin
lassign [pad_core_net $block scan_en] scan_en_pad scan_en_pin
lassign [pad_core_net $block test_mode] test_mode_pad test_mode_pin
set pin $scan_out_pin
set elements {}
set inversions 0
set reached_scan_in 0

# Pass the AND gate that holds scan_out low outside test mode
# One input must come from the test_mode pad, uninverted, and the chain
# goes on from the other.
set gate_driver [trace_driver [$scan_out_pin getNet] inversions]
set gated 0
if {$gate_driver ne "NULL" && [string match sg13g2_and2_* [[[$gate_driver getInst] getMaster] getName]]} {
    set gate [$gate_driver getInst]
    foreach {mode_input chain_input} {B A A B} {
        set mode_inversions 0
        set mode_driver [trace_driver [[$gate findITerm $mode_input] getNet] mode_inversions]
        if {$mode_driver ne "NULL" && [$mode_driver getInst] eq $test_mode_pad && $mode_inversions % 2 == 0} {
            set pin [$gate findITerm $chain_input]
            set gated 1
            break
        }
    }
}
if {!$gated} {
    fault "scan_out is not gated by test_mode"
}
while {1} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
        fault "chain open at [[$pin getInst] getName]/[[$pin getMTerm] getName]"
        break
    }
    set driver [trace_driver $net inversions]
    if {$driver eq "NULL"} {
        fault "net [$net getName] into [[$pin getInst] getName] has no driver"
        break
    }
    set inst [$driver getInst]
    if {$inst eq $scan_in_pad} {
        set reached_scan_in 1
        break
    }
    if {[info exists visited([$inst getName])]} {
        fault "chain runs through [$inst getName] twice"
        break
    }
    set visited([$inst getName]) 1
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst]} {
        lappend elements $inst
        set pin [$inst findITerm SCD]
    } elseif {[master_matches $master $lockup_masters]} {
        lappend elements $inst
        set pin [$inst findITerm D]
    } else {
        fault "chain reaches [$inst getName] ($master), which is no scan cell"
        break
    }
}
set elements [lreverse $elements]

# Check each element in shift order
# A lock-up latch must stand between two flops on different trees that
# shift on the same edge, and be clocked by the launching tree. Its reset
# must be tied high. A falling-edge flop may only start the chain or follow
# another one. Falling-edge flops and lock-up latches pass a bit on within
# the cycle, so only rising-edge flops add to the shift delay.
set launch_tree ""
set lockup_since_launch ""
set lockups 0
set flops 0
set rising_flops 0
set domains {}
foreach inst $elements {
    if {[is_scan_flop $inst]} {
        set tree [clock_tree [$inst findITerm CLK]]
        if {$launch_tree ne "" && $launch_tree ne $tree && [lindex $launch_tree 1] eq [lindex $tree 1]
            && $lockup_since_launch eq ""} {
            fault "no lock-up latch between $launch_tree and $tree at [$inst getName]"
        }
        set scan_enable_inversions 0
        set scan_enable [trace_driver [[$inst findITerm SCE] getNet] scan_enable_inversions]
        if {$scan_enable eq "NULL" || [$scan_enable getInst] ne $scan_en_pad || $scan_enable_inversions % 2} {
            fault "scan enable of [$inst getName] does not come from the scan_en pad"
        }
        if {[lindex $tree 1] eq "falling" && [lindex $launch_tree 1] eq "rising"} {
            fault "falling-edge flop [$inst getName] stands behind rising-edge flop\
                [$launch_inst getName], whose captured bit it would overwrite"
        }
        if {[lindex $tree 1] eq "rising"} {
            incr rising_flops
        }
        dict incr domains $tree
        incr flops
        set launch_tree $tree
        set launch_inst $inst
        set lockup_since_launch ""
    } else {
        set gate_tree [clock_tree [$inst findITerm GATE_N]]
        if {$launch_tree eq ""} {
            fault "lock-up latch [$inst getName] stands ahead of every flop"
        } elseif {$gate_tree ne $launch_tree} {
            fault "lock-up latch [$inst getName] is clocked from $gate_tree, not from the launching $launch_tree"
        }
        set reset_inversions 0
        set reset [trace_driver [[$inst findITerm RESET_B] getNet] reset_inversions]
        if {$reset eq "NULL" || ![master_matches [[[$reset getInst] getMaster] getName] $tie_high_masters]
            || $reset_inversions % 2} {
            fault "reset of lock-up latch [$inst getName] is not tied high"
        }
        incr lockups
        set lockup_since_launch $inst
    }
}

# Check that scan_en opens every clock gate
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCE] eq "NULL" || [is_scan_flop $inst]} {
        continue
    }
    set gate_inversions 0
    set gate_enable [trace_driver [[$inst findITerm SCE] getNet] gate_inversions]
    if {$gate_enable eq "NULL" || [$gate_enable getInst] ne $scan_en_pad || $gate_inversions % 2} {
        fault "test enable of clock gate [$inst getName] does not come from the scan_en pad"
    }
    incr gates
}

# Check the ends
if {!$reached_scan_in} {
    fault "chain does not reach the scan_in pad"
}
if {$flops > 0} {
    if {[string match $::synchroniser_first_stage [$launch_inst getName]]} {
        fault "chain ends on synchroniser stage [$launch_inst getName]"
    }
    if {$lockup_since_launch ne ""} {
        fault "chain ends on lock-up latch [$lockup_since_launch getName]"
    }
}

# Keep the chain non-inverting, as the shift simulation expects
if {$inversions % 2} {
    fault "chain inverts scan_in through $inversions inverters"
}

# Every clocked scan flop on the chain exactly once
# Spare flops stay off the chain. The tree stage names them spare_ and hangs
# them on the clk tree, and a flop with a constant clock counts as a spare too.
set design_flops 0
set spare_flops 0
set missing {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    if {[string match spare_* [$inst getName]] || [lindex [clock_tree [$inst findITerm CLK]] 1] eq "none"} {
        incr spare_flops
        if {[info exists visited([$inst getName])]} {
            fault "spare flop [$inst getName] is on the chain"
        }
        continue
    }
    incr design_flops
    if {![info exists visited([$inst getName])]} {
        lappend missing [$inst getName]
    }
}
if {[llength $missing] > 0} {
    fault "[llength $missing] of $design_flops scan flops are off the chain, first [lindex $missing 0]"
}

# Report
dict for {tree count} $domains {
    puts [format "check_scan_chain: %5d flops on %s (%s edge)" $count [lindex $tree 0] [lindex $tree 1]]
}
puts "check_scan_chain: $flops of $design_flops scan flops on the chain, $lockups lock-up latches,\
    $spare_flops spare flops off it"
puts "check_scan_chain: $rising_flops rising-edge flops set the shift delay, $inversions inversions on the path"
puts "check_scan_chain: $gates clock gates opened by scan_en"
if {$faults > 0} {
    puts "check_scan_chain: FAIL ($faults faults)"
    exit 1
}
puts "check_scan_chain: PASS"
