# Clock tree with a leaf cut off

source [file join [file dirname [info script]] .. .. scripts read_layout.tcl]
set design [setting CHECK_DESIGN $layout_dir/signoff.odb]
set output [setting BAD_DESIGN $layout_dir/cut_clock_leaf.odb]
set cut [setting CUT leaf]
set block [read_layout $design]

# Find the net behind the clk pad
foreach inst [$block getInsts] {
    set pad_pin [$inst findITerm pad]
    if {$pad_pin eq "NULL" || [$inst findITerm p2c] eq "NULL" || [$pad_pin getNet] eq "NULL"} {
        continue
    }
    foreach bterm [[$pad_pin getNet] getBTerms] {
        if {[$bterm getName] eq "clk"} {
            set root_net [[$inst findITerm p2c] getNet]
        }
    }
}

# List the tree's buffers, in the order of a walk from the pad
# The walk goes on through the muxes, since the leaf must not be behind one,
# and marks what lies behind them.
set buffers {}
set behind_mux [dict create]
set visited [dict create]
set pending [list [list $root_net 0]]
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net muxed
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getId]]} {
        continue
    }
    dict set visited [$net getId] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin_name [[$iterm getMTerm] getName]
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set next_muxed $muxed
        if {[string match sg13g2_buf_* $master]} {
            lappend buffers $inst
            dict set behind_mux [$inst getName] $muxed
        } elseif {[string match sg13g2_mux2_* $master] && $pin_name in {A0 A1}} {
            set next_muxed 1
        } elseif {!([string match sg13g2_slgcp_* $master] && $pin_name eq "CLK")
                  && ![string match sg13g2_inv_* $master]} {
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                lappend pending [list [$out getNet] $next_muxed]
            }
        }
    }
}
puts "cut_clock_leaf: [llength $buffers] buffers below the clk pad"

if {$cut eq "leaf"} {
    # Take the registers off the first buffer that drives only flop clocks
    foreach buffer $buffers {
        if {[dict get $behind_mux [$buffer getName]]} {
            continue
        }
        set net [[$buffer findITerm X] getNet]
        set loads [lsearch -all -inline -not [$net getITerms] [$buffer findITerm X]]
        set flops 0
        foreach iterm $loads {
            if {[string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr flops
            }
        }
        if {[llength $loads] >= 2 && $flops == [llength $loads]} {
            foreach iterm $loads {
                puts "cut_clock_leaf: took [[$iterm getInst] getName]/CLK off [$buffer getName]"
                $iterm disconnect
            }
            break
        }
    }
} elseif {$cut eq "buffers"} {
    # Bypass every buffer, hanging its loads on its input net
    foreach buffer $buffers {
        set input_net [[$buffer findITerm A] getNet]
        set output_net [[$buffer findITerm X] getNet]
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] ne $buffer} {
                $iterm disconnect
                $iterm connect $input_net
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output_net
    }
    puts "cut_clock_leaf: bypassed [llength $buffers] buffers"
} elseif {$cut eq "branch"} {
    # Rename the first memory branch buffer as a plain tree buffer
    # The parasitics name the buffer too, so a copy of one corner's SPEF
    # takes the new name.
    set spef_in [setting SPEF_IN ""]
    set spef_out [setting SPEF_OUT ""]
    foreach buffer $buffers {
        set old_name [$buffer getName]
        if {![regexp {^memory_clock_branch_(\d+)$} $old_name -> number]} {
            continue
        }
        set new_name clock_buffer_$number
        $buffer rename $new_name
        foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                puts "cut_clock_leaf: renamed $old_name to $new_name, which drives\
                    [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        break
    }
    if {![info exists new_name]} {
        error "cut_clock_leaf: no memory branch buffer below the clk pad"
    }
    if {$spef_in ne ""} {
        set source [open $spef_in]
        set copy [open $spef_out w]
        set renamed 0
        while {[gets $source line] >= 0} {
            if {[regexp {^(\*\d+ )(\S+)$} $line -> index name] && $name eq $old_name} {
                set line $index$new_name
                incr renamed
            }
            puts $copy $line
        }
        close $source
        close $copy
        puts "cut_clock_leaf: wrote $spef_out with $renamed name changed"
    }
} else {
    error "cut_clock_leaf: CUT is leaf, buffers or branch, not $cut"
}
write_db $output
puts "cut_clock_leaf: wrote $output"
