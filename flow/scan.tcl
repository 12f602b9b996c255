# Scan chain stitching

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. scripts scan_procs.tcl]

# Chain order
# Each domain is the set of flops behind one clock tree root, taken on one
# edge. In test mode every root carries clk. The falling-edge dac_clk
# register comes first: it samples scan_in half a cycle after the tester
# drives it, and the rising-edge flops after it need no lock-up. Placed
# after a rising-edge flop it would overwrite that flop's captured bit
# before the unload.
set chain_domains {
    dac_clk      pad_clk.io_cell                          falling
    host_clk     core.resets.host_clock_mux.mux           rising
    spi_sclk     core.resets.spi_clock_mux.mux            rising
    clk          pad_clk.io_cell                          rising
    clk_window   core.ordering.window_clock_gate.latch_gate rising
    clk_pipeline core.corrector.pipeline_gate.latch_gate  rising
    dac_clk_data core.dac_port.data_clock_mux.mux         rising
}

# Cells added to the chain
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
set scan_out_gate_master sg13g2_and2_2

read_db $layout_dir/place.odb
set block [ord::get_db_block]

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the scan flops into domains
set flop_count 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    lassign [clock_tree [$inst findITerm CLK]] root edge
    if {$edge eq "none"} {
        puts "scan: [$inst getName] has a constant clock and stays off the chain"
        continue
    }
    set domain ""
    foreach {name domain_root domain_edge} $chain_domains {
        if {$root eq $domain_root && $edge eq $domain_edge} {
            set domain $name
            break
        }
    }
    if {$domain eq ""} {
        error "scan: [$inst getName] is clocked from $root on the $edge edge, which is no chain domain"
    }
    lappend members($domain) $inst
    incr flop_count
}
puts "scan: $flop_count scan flops"

# Walk each domain from the flop nearest to the chain so far
# A nearest-neighbour walk keeps each link short. Within a domain the
# next flop is the unvisited one closest to the last, by Manhattan distance.
lassign [pad_core_net $block scan_in] scan_in_pad scan_in_pin
lassign [inst_centre $scan_in_pad] x y
set chain {}
set chain_domain {}
foreach {domain root edge} $chain_domains {
    if {![info exists members($domain)]} {
        puts "scan: domain $domain has no flops"
        continue
    }
    set left $members($domain)
    set xs {}
    set ys {}
    foreach inst $left {
        lassign [inst_centre $inst] flop_x flop_y
        lappend xs $flop_x
        lappend ys $flop_y
    }
    while {[llength $left] > 0} {
        set best 0
        set best_distance Inf
        set index 0
        foreach flop_x $xs flop_y $ys {
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lappend chain [lindex $left $best]
        lappend chain_domain $domain
        set x [lindex $xs $best]
        set y [lindex $ys $best]
        set left [lreplace $left $best $best]
        set xs [lreplace $xs $best $best]
        set ys [lreplace $ys $best $best]
    }
    puts "scan: domain $domain, [llength $members($domain)] flops from $root ($edge edge)"
}

# End on a plain register
# On scan_out a synchroniser's first stage would carry a possibly metastable
# bit off the chip in functional mode, which the crossing check fails. Such a
# flop swaps places with the last plain flop before it.
set last [expr {[llength $chain] - 1}]
if {[string match $::synchroniser_first_stage [[lindex $chain $last] getName]]} {
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        if {[lindex $chain_domain $index] eq [lindex $chain_domain $last]
            && ![string match $::synchroniser_first_stage [[lindex $chain $index] getName]]} {
            set plain [lindex $chain $index]
            set chain [lreplace $chain $index $index]
            lappend chain $plain
            puts "scan: [$plain getName] moved to the end of the chain"
            break
        }
    }
}

# Place a new cell on an anchor cell, to be legalized below
proc add_cell {master name anchor} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    set box [$anchor getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    return $inst
}

# Stitch from scan_in through every flop
# Where the chain moves to another clock tree on the same edge, a lock-up
# latch clocked by the launching tree holds the bit through the high phase,
# so a capturing tree that runs late cannot take the new bit in the same cycle.
set link_net [$scan_in_pin getNet]
set launch ""
set lockups 0
set link_length 0
set longest_link 0
foreach inst $chain {
    if {$launch ne ""} {
        set launch_tree [clock_tree [$launch findITerm CLK]]
        set capture_tree [clock_tree [$inst findITerm CLK]]
        if {$launch_tree ne $capture_tree && [lindex $launch_tree 1] eq [lindex $capture_tree 1]} {
            incr lockups
            set latch [add_cell $lockup_master scan_lockup_$lockups $launch]
            set tie [add_cell $tie_high_master scan_lockup_tie_$lockups $launch]
            set tie_net [odb::dbNet_create $block scan_lockup_tie_net_$lockups]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm D] connect $link_net
            set link_net [odb::dbNet_create $block scan_lockup_net_$lockups]
            [$latch findITerm Q] connect $link_net
            puts "scan: lock-up latch $lockups from [lindex $launch_tree 0] to [lindex $capture_tree 0]"
        }
    }

    # Measure the link
    set driver [net_driver $link_net]
    if {$driver ne "NULL"} {
        lassign [inst_centre [$driver getInst]] from_x from_y
        lassign [inst_centre $inst] to_x to_y
        set length [ord::dbu_to_microns [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]]
        set link_length [expr {$link_length + $length}]
        if {$length > $longest_link} {
            set longest_link $length
        }
    }

    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $link_net
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block scan_q_[incr unnamed_outputs]]
    }
    set link_net [$output getNet]
    set launch $inst
}
puts "scan: [llength $chain] flops and $lockups lock-up latches stitched"
puts [format "scan: links %.0f um in all, longest %.0f um" $link_length $longest_link]

# Remove the constant on scan_out
# Synthesis drove the pad from a tie cell, which placement may have
# buffered. The whole driver goes once nothing else reads it.
lassign [pad_core_net $block scan_out] scan_out_pad scan_out_pin
set dead_nets [list [$scan_out_pin getNet]]
$scan_out_pin disconnect
while {[llength $dead_nets] > 0} {
    set dead_nets [lassign $dead_nets net]
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![master_matches $master [concat $::scan_buffer_masters $::scan_inverter_masters sg13g2_tie*]]} {
        continue
    }
    set input [$inst findITerm A]
    if {$input ne "NULL"} {
        lappend dead_nets [$input getNet]
    }
    puts "scan: removed $master [$inst getName] from the old scan_out driver"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# Drive scan_out from the last flop, gated by test_mode
# Outside test mode the pin stays low, as synthesis left it, rather than
# following the last flop, which can be a busy data bit. The gate sits beside
# that flop and keeps the long wire to the north pad off its own net.
lassign [pad_core_net $block test_mode] test_mode_pad test_mode_pin
set gate [add_cell $scan_out_gate_master scan_out_gate $launch]
[$gate findITerm A] connect $link_net
[$gate findITerm B] connect [$test_mode_pin getNet]
set scan_out_net [odb::dbNet_create $block scan_out_core]
[$gate findITerm X] connect $scan_out_net
$scan_out_pin connect $scan_out_net
puts "scan: scan_out driven from [$launch getName], gated by test_mode"

# Legalize the new cells and join their supplies
global_connect
set_placement_padding -global -left $placement_padding -right $placement_padding
detailed_placement
check_placement

# Record the chain order
set chain_file [open $layout_dir/scan.chain w]
set position 0
foreach inst $chain domain $chain_domain {
    lassign [inst_centre $inst] flop_x flop_y
    puts $chain_file [format "%d %s %s %.2f %.2f" [incr position] $domain [$inst getName] \
        [ord::dbu_to_microns $flop_x] [ord::dbu_to_microns $flop_y]]
}
close $chain_file

# Check the chain before writing it
source [file join [file dirname [info script]] .. scripts check_scan_chain.tcl]

write_db $layout_dir/scan.odb
write_def $layout_dir/scan.def
write_verilog $layout_dir/scan.v
puts "scan: done"
