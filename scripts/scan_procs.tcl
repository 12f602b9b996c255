# Scan chain queries

# Masters that pass a clock or a scan bit through unchanged or inverted
set ::scan_buffer_masters {sg13g2_buf_* sg13g2_dlygate*}
set ::scan_inverter_masters {sg13g2_inv_*}

# Instance names of the synchronisers' first stages
set ::synchroniser_first_stage *_sync.first_stage*

# Return the net on the core side of the pad that serves a port
proc pad_core_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] ne "pad"} {
            continue
        }
        foreach pin {p2c c2p} {
            set core [[$iterm getInst] findITerm $pin]
            if {$core ne "NULL"} {
                return [list [$iterm getInst] $core]
            }
        }
    }
    error "no pad cell behind port $port"
}

# Return the output pin that drives a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc master_matches {master patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

# Instance names of the clock gates that synthesis adds
set ::inferred_clock_gate clockgate\$*

# Return the root and the active edge of the clock at a pin
# The trace passes buffers, inverters and the clock gates that synthesis
# adds, and stops at the first other cell, a pad, clock multiplexer or a
# clock gate of the RTL, which names the tree. A pin tied to a constant, as
# on a spare flop, has no edge.
proc clock_tree {iterm} {
    set net [$iterm getNet]
    set inverted 0
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            set root [$net getName]
            foreach bterm [$net getBTerms] {
                set root [$bterm getName]
            }
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[master_matches $master $::scan_inverter_masters]} {
            set inverted [expr {!$inverted}]
        } elseif {[string match sg13g2_tie* $master]} {
            return [list [$inst getName] none]
        } elseif {[string match $::inferred_clock_gate [$inst getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        } elseif {![master_matches $master $::scan_buffer_masters]} {
            set root [$inst getName]
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    if {$net eq "NULL"} {
        return [list unclocked none]
    }
    return [list $root [expr {$inverted ? "falling" : "rising"}]]
}

# Tell whether an instance is a scan flop
proc is_scan_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm CLK] ne "NULL"}]
}
