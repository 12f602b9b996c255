# Chip synthesis

set out_dir [lindex [concat $argv build/synth] 0]
file mkdir $out_dir
puts "synthesis: writing to $out_dir"

# Read the level's design description
set design_file design.json
if {[info exists ::env(DESIGN_JSON)]} {
    set design_file $::env(DESIGN_JSON)
}
puts "synthesis: design description $design_file"
set handle [open $design_file]
set description [read $handle]
close $handle
regexp {"top"\s*:\s*"([^"]+)"} $description -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $description -> file_list
regexp {"macros"\s*:\s*\[([^\]]*)\]} $description -> macro_list
set rtl_files [regsub -all {[",]} $file_list " "]
set macros [regsub -all {[",]} $macro_list " "]

# Take the RTL's defines, such as the large-field part's half size
set define_flags {}
if {[regexp {"defines"\s*:\s*\{([^\}]*)\}} $description -> define_list]} {
    foreach {name value} [regsub -all {[",:]} $define_list " "] {
        lappend define_flags -define $name=$value
        puts "synthesis: define $name=$value"
    }
}

# Read the slow corner, cells first so that they set the units
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# Take wires from the process, not from a wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

set_thread_count 8

# Bar pads, latches, scan flops, delay and three-state cells
# Pads and clock muxes stand only where the RTL instantiates them, and clock
# gates come from the RTL or from the gating below. Scan flops come in after
# the floorplan, and delay cells only through hold repair.
set_dont_use {
    sg13g2_IOPad*
    sg13g2_lgcp_1
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_sdf*
    sg13g2_dlygate4sd*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
}

# Keep every register of the RTL under its own name and polarity
# The equivalence check and the sign-off's RTL check pair registers by name, so
# constant and duplicate registers stay as written.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The pads drive the ports, so the layout adds no port buffers
set_layout_estimate -no_port_buffers

# Read the RTL and the functional constraints
read_rtl -top $top {*}$define_flags {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Keep the clock cells
# An always-enabled gate would otherwise be removed, the constraints name the
# clock mux outputs, and the reset muxes keep test_mode's case analysis.
set clock_cells [get_cells -filter {ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_1} *]
puts "synthesis: [llength $clock_cells] clock gates and clock and reset muxes kept"
set_dont_touch $clock_cells

# Gate the clock of registers that hold
# Every inferred gate is the scan-enabled cell with its test pin tied low;
# the scan stage of the layout joins that pin to scan_en.
set_clock_gating -cells sg13g2_slgcp_1

# Build, with stages for the equivalence check
synthesize -stages $out_dir/stages

# Count logic cells, buffers, ties, pads and macros aside
set logic_cells 0
foreach cell [get_cells *] {
    set type [get_property $cell ref_name]
    if {[regexp {^sg13g2_(buf_|tie|IOPad)} $type] || [get_property $cell is_macro]} {
        continue
    }
    incr logic_cells
}
puts "synthesis: $logic_cells logic cells"

# Write the netlist and the reports
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
report_check_types > $out_dir/electrical.txt
write_register_record -flat $out_dir/registers.tsv
puts "synthesis: done"
