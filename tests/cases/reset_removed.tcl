# Output register without reset

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. scripts scan_procs.tcl]
read_db $layout_dir/scan.odb
set block [ord::get_db_block]

# Find the register behind the host_ready pad
lassign [pad_core_net $block host_ready] pad pin
set driver [net_driver [$pin getNet]]
while {$driver ne "NULL" && ![is_scan_flop [$driver getInst]]} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
}
if {$driver eq "NULL"} {
    error "reset_removed: no register drives host_ready"
}
set register [$driver getInst]

# Feed the register its own output, so that it keeps its power-up value
set data [$register findITerm D]
$data disconnect
$data connect [[$register findITerm Q] getNet]
puts "reset_removed: [$register getName] now holds its power-up value"

write_verilog $layout_dir/reset_removed.v
puts "reset_removed: wrote $layout_dir/reset_removed.v"
