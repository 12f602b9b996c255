# Scan chain with a broken link

source [file join [file dirname [info script]] .. .. flow settings.tcl]
read_db $layout_dir/scan.odb
set block [ord::get_db_block]

# Pick flops halfway along the chain
set positions {}
set chain_file [open $layout_dir/scan.chain]
while {[gets $chain_file line] >= 0} {
    lappend positions [lindex [split $line] 2]
}
close $chain_file
set middle [expr {[llength $positions] / 2}]
set first [$block findInst [lindex $positions $middle]]
set second [$block findInst [lindex $positions [expr {$middle + 100}]]]

# Cut: the flop shifts its own output again, as before stitching
# Swap: two flops trade their scan inputs, which closes a loop off the chain
# Gate: a clock gate of synthesis gets its test pin tied low again
# Output: scan_out's gate takes a tie-high cell in place of test_mode
set mode cut
if {[info exists ::env(SCAN_BREAK)]} {
    set mode $::env(SCAN_BREAK)
}
set first_input [$first findITerm SCD]
set second_input [$second findITerm SCD]
if {$mode eq "gate"} {
    set gate ""
    foreach inst [$block getInsts] {
        if {[string match {clockgate$*} [$inst getName]]} {
            set gate $inst
            break
        }
    }
    if {$gate eq ""} {
        error "scan_cut_link: no clock gate of synthesis in the design"
    }
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_break_tie]
    set tie_net [odb::dbNet_create $block scan_break_tie_net]
    [$tie findITerm L_LO] connect $tie_net
    set test_pin [$gate findITerm SCE]
    $test_pin disconnect
    $test_pin connect $tie_net
    puts "scan_cut_link: tied the test pin of [$gate getName] low"
} elseif {$mode eq "output"} {
    set gate [$block findInst scan_out_gate]
    if {$gate eq "NULL"} {
        error "scan_cut_link: no scan_out_gate in the design"
    }
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_break_tie]
    set tie_net [odb::dbNet_create $block scan_break_tie_net]
    [$tie findITerm L_HI] connect $tie_net
    set mode_pin [$gate findITerm B]
    $mode_pin disconnect
    $mode_pin connect $tie_net
    puts "scan_cut_link: tied the test_mode input of scan_out_gate high"
} elseif {$mode eq "swap"} {
    set first_net [$first_input getNet]
    set second_net [$second_input getNet]
    $first_input disconnect
    $second_input disconnect
    $first_input connect $second_net
    $second_input connect $first_net
    puts "scan_cut_link: swapped the scan inputs of [$first getName] and [$second getName]"
} else {
    $first_input disconnect
    $first_input connect [[$first findITerm Q] getNet]
    puts "scan_cut_link: cut the link into [$first getName], flop $middle of [llength $positions]"
}

write_db $layout_dir/scan_cut.odb
write_verilog $layout_dir/scan_cut.v
puts "scan_cut_link: wrote $layout_dir/scan_cut.odb and $layout_dir/scan_cut.v"
