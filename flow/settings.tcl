# Layout settings

# Level
# The standard part and the large-field part differ in their shot queue
# banks and outline. Each level's memories come from its design description.
set level pipsissewa
if {[info exists ::env(LEVEL)]} {
    set level $::env(LEVEL)
}
set design_file [dict get {pipsissewa design.json pipsissewa_lf designs/pipsissewa_lf.json} $level]
set memory_release_window 0.02
set handle [open $design_file]
regexp {"macros"\s*:\s*\[([^\]]*)\]} [read $handle] -> macro_list
close $handle
set sram_masters [regsub -all {[",]} $macro_list " "]

# Kit
# The layout reads the LEF views that the flow's platform holds for the kit,
# which sign-off also reads. The platform has no two-port SRAM, whose view
# comes from the kit's own folder.
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef]
foreach master $sram_masters {
    if {[file exists $platform_dir/lef/$master.lef]} {
        lappend cell_lefs $platform_dir/lef/$master.lef
    } else {
        lappend cell_lefs $kit_dir/sg13g2_sram/lef/$master.lef
    }
}
set slow_libs [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $sram_masters {
    lappend slow_libs $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set core_site CoreSite

# Design
set top pipsissewa
foreach {name variable fallback} {
    layout_dir LAYOUT_DIR [dict get {pipsissewa build/layout pipsissewa_lf build/pipsissewa_lf/layout} $level]
    netlist NETLIST [dict get {pipsissewa build/synth pipsissewa_lf build/pipsissewa_lf/synth} $level]/pipsissewa.v
    func_sdc FUNC_SDC constraints/func.sdc
} {
    if {[info exists ::env($variable)]} {
        set $name $::env($variable)
    } else {
        set $name $fallback
    }
}

# Floorplan: core size
# Scan flops replace the plain ones after the floorplan, so the core is sized
# with their area. The allowance covers the clock tree and its gates, repair
# buffers, spares and decap. Release 2.0's cells grow by about 30% from the
# scan netlist to the routed design, and with the kept outline below the
# routed L lands near 53.7%, within the target's 2 points.
set target_utilization 0.52
set growth_allowance 0.20

# Floorplan: the outline of releases 1.0 and 1.1
# Release 2.0 keeps their core, free notch and pads (doc/pin_list.rst). The
# allowance above then only sets the planned utilization that the floorplan
# check holds the placed design to.
set fixed_core_size {1928.16 1931.58}
set fixed_notch_size {1060.32 578.34}

# Floorplan: the outline of the large-field part
# 1.486 mm2 of memories and release 3.0's 0.602 mm2 of cells fill an L of
# 4.01 mm2 at 52%. The notch keeps its height, so the east pads still face
# the L, and grows in width to about a sixth of the core rectangle.
if {$level eq "pipsissewa_lf"} {
    set fixed_core_size {2379.84 2060.10}
    set fixed_notch_size {1419.84 578.34}
}

# Floorplan: the frame that the pads face
# Releases 1.0 and 1.1 centred each pad segment on this core and notch.
set pad_frame_core {360.00 627.48 2288.16 2559.06}
set pad_frame_notch {1227.84 1980.72}
set core_aspect 1.0
set notch_width_fraction 0.55
set notch_height_fraction 0.30
set arm_margin 20.0
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Floorplan: pad ring
# The bond pads stand outside the pad cells, and the seal ring outside them.
set sealring_offset 70.0
set bondpad_size 70.0
set bondpad_master bondpad_70x70
set pad_depth 180.0
set pad_width 80.0
set corner_size 180.0
set core_margin 40.0
set io_site sg13g2_ioSite
set io_corner sg13g2_Corner
set io_fillers {
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
set supply_pad_masters {
    VDD sg13g2_IOPadVdd
    VSS sg13g2_IOPadVss
    IOVDD sg13g2_IOPadIOVdd
    IOVSS sg13g2_IOPadIOVss
}

# Some supply pads break the kit's rules where they abut another pad, so each
# one keeps a filler between itself and its neighbours.
set supply_pad_gap 10.0

# Ring segments in pad order (south and north from west to east, west and
# east from south to north). Signal pads are named by their port. clk and
# host_clk sit between supply pads, away from switching data pads.
set ring_segments {
    south {
        dac_x[0] dac_x[1] dac_x[2] dac_x[3] dac_x[4] dac_x[5] dac_x[6]
        VDD VSS
        dac_x[7] dac_x[8] dac_x[9] dac_x[10] dac_x[11] dac_x[12] dac_x[13]
        dac_x[14] dac_x[15]
        IOVDD IOVSS
        dac_y[0] dac_y[1] dac_y[2] dac_y[3] dac_y[4] dac_y[5] dac_y[6]
        dac_y[7] dac_y[8] dac_y[9] dac_y[10]
    }
    east {
        dac_y[11] dac_y[12] dac_y[13] dac_y[14] dac_y[15]
        IOVDD IOVSS
        dac_dwell[0] dac_dwell[1] dac_dwell[2] dac_dwell[3]
        dac_dwell[4] dac_dwell[5] dac_dwell[6] dac_dwell[7]
        VDD VSS
        dac_valid dac_clk dac_ready
    }
    west {
        spi_miso spi_mosi spi_cs_n spi_sclk
        host_ready host_valid
        host_data[0] host_data[1] host_data[2] host_data[3] host_data[4]
        host_data[5] host_data[6]
        VSS host_clk VDD
        host_data[7] host_data[8] host_data[9] host_data[10] host_data[11]
        host_data[12] host_data[13] host_data[14] host_data[15]
    }
    north {
        scan_in scan_en test_mode
        VDD VSS clk VDD VSS
        rst_n scan_out
    }
    north_notch {
        IOVDD IOVSS
    }
    east_notch {
        IOVSS IOVDD
    }
}

# Floorplan: routing tracks
# Metal1 to Metal5 share the cells' grid of 0.48 um across and 0.42 um up.
set track_pitch_x 0.48
set track_pitch_y 0.42

# Macros
# The SRAMs have every signal pin on one long edge, which faces south in R0
# and north in MX. Each stack is listed from the top down, with the space
# below each macro: a logic channel under a pin edge, or the small gap
# between the backs of a pair.
set west_stack {
    *host_fifo_ram* R0 120.0
    *shot_ram_0* MX 10.0
    *shot_ram_1* R0 140.0
    *shot_ram_2* MX 10.0
    *shot_ram_3* R0 0.0
}
set east_stack {
    *coeff_ram_0* R0 120.0
    *coeff_ram_1* MX 10.0
    *coeff_ram_2* R0 0.0
}
set macro_halo 10.0
set pair_gap 10.0
set mouth_depth 40.0

# Power grid
set ring_width 10.0
set ring_spacing 5.0
# The ring stands 8 um off the core so that a TopMetal2 strap ending at the
# core edge, up to half its width beyond it, keeps 5 um from the ring.
set ring_offset 8.0
set followpin_width 0.44
# Metal5 straps run midway between two rails, clear of the rails' via
# stacks to TopMetal1, and each net's straps lie 10 rows apart.
set metal5_width 2.0
set metal5_pitch 75.6
set metal5_offset 17.01
set memory_metal5_pitch 40.0
set top1_width 6.0
set top1_pitch 100.0
set top2_width 6.0
set top2_pitch 100.0

# Each supply pad feeds the ring through two straps of 18 um with 6 um
# between them, since a top metal wire over 30 um wide needs slits
# (Slt.c.TM1, Slt.c.TM2), and slits would have to be drawn into the GDS
# alone. The gap keeps the TopMetal2 straps of a pad over the 5 um that
# wide TopMetal2 lines keep where they run side by side for over 50 um.
set pad_strap_width 18.0
set pad_strap_gap 6.0
# A pad's supply tab lies this far behind its core edge: the VSS bus on
# TopMetal1 and the VDD tab on TopMetal2. A VDD strap changes layer just
# outside the pad, ahead of the ring.
set vss_tab_depth 20.0
set vdd_tab_depth 38.5
set pad_via_depth 7.0

# Routing layers
# Signals and clocks stay below the grid's top layers. Metal1 holds the rails
# and the cells' pins, so routes start on Metal2.
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# Placement
# The L holds its standard cells at about a quarter of its free area, so a
# target density of 0.6 keeps related cells close and still leaves room for
# the clock tree, repair buffers, spares and decap beside them. A site of
# padding on each side of a cell eases pin access on Metal2.
set placement_density 0.60
set timing_nets_percentage 10
set placement_padding 1
set dont_use_cells {
    sg13g2_IOPad* sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_dlygate4sd*
    sg13g2_ebufn_* sg13g2_einvn_*
}

# Wire parasitics per layer, as the kit gives them for placement estimates
# (kohm and pF per um)
set layer_rc {
    Metal1 8.54576e-03 1.0e-10
    Metal2 2.53519e-03 1.69121e-04
    Metal3 1.54329e-03 1.82832e-04
    Metal4 6.31424e-04 1.66454e-04
    Metal5 6.84051e-04 8.57431e-05
}
set via_resistance {
    Via1 2.0e-3 Via2 2.0e-3 Via3 2.0e-3 Via4 2.0e-3
    TopVia1 0.4e-3 TopVia2 0.22e-3
}
set signal_rc_layers {Metal2 Metal3}
set clock_rc_layers {Metal4 Metal5}

# Set the flow's own wire estimate, which also ends the layout tool's
# extraction rules where a script of its own set them
proc set_flow_wire_rc {} {
    global signal_rc_layers
    set_wire_rc -signal -layers $signal_rc_layers
    lassign [clock_wire_rc] resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
}

# Give the clock wire resistance and capacitance per micron by layer share
proc clock_wire_rc {} {
    global layer_rc clock_layer_share
    set resistance 0.0
    set capacitance 0.0
    foreach {layer share} $clock_layer_share {
        set index [lsearch -exact $layer_rc $layer]
        set resistance [expr {$resistance + $share * [lindex $layer_rc [expr {$index + 1}]]}]
        set capacitance [expr {$capacitance + $share * [lindex $layer_rc [expr {$index + 2}]]}]
    }
    return [list $resistance $capacitance]
}
set timing_path_count 20

# Picture
set picture_width 720

# Fast corner views, for hold repair
set fast_libs [list \
    $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
    lappend fast_libs $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# Clock trees
# The Liberty fanout limit of 8 binds clock nets too, so leaf clusters hold
# eight sinks at most. No buffer spacing is given: a spacing of 150 um gave
# chains of 44 levels and 5 ns of latency. A slew aim of 0.2 ns at the slow
# corner keeps the clock pins under 0.15 ns at the typical one.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_leaf_size 8
set clock_max_slew 0.2

# The tree builder keeps about 0.22 ns of its skew limit back for what
# cells, legalizing and routing add, and reports the share. A limit of
# 0.15 ns left it no room of its own, and it padded every branch towards the
# latest; with 0.29 ns, the share that it names, the registers arrive earlier
# and closer together.
set clock_max_skew 0.29
set clock_max_fanout 8

# Branches of late synchroniser first stages
set first_stage_reach 200
set first_stage_lead 0.05
set first_stage_branch_buffers {sg13g2_buf_4 sg13g2_buf_8}

# Clock wires are estimated on the layers that they are routed on, each by
# its share of the routed clock wire of release 3.0 (run clock-tree-2). An
# estimate on Metal4 and Metal5 alone takes two thirds of their resistance.
set clock_layer_share {Metal2 0.116 Metal3 0.115 Metal4 0.336 Metal5 0.433}

# Skew aim of the register tree at the tree stage: the sign-off limit of
# 0.20 ns less the gap measured from the tree stage to sign-off
set clock_skew_aim 0.18

# Buffer sizings that the balance may make at the tree stage and again on
# the global routes, where the median register may move by this much
set clock_balance_steps 150
set clock_route_balance_steps 60
set clock_route_skew_aim 0.19
set clock_route_median_shift 0.03
set clock_branch_median_shift 0.03
set clock_eco_balance_steps 40
set clock_eco_skew_aim 0.19
set clock_eco_median_shift 0.02

# Memory leads at sign-off of the parts' releases, 3.0 (signoff-15) and 5.0
# (signoff-lf-6), from run clock-tree-2. Each branch aims at its own, within
# the window below. They stand in for the masters' leads above, which the
# releases met only within 0.27 ns.
set memory_release_leads [dict get {
    pipsissewa {
        core.corrector.coeff_ram_0.memory/A_CLK 0.754
        core.corrector.coeff_ram_1.memory/A_CLK 0.752
        core.corrector.coeff_ram_2.memory/A_CLK 0.774
        core.queue.banks.shot_ram_0.memory/A_CLK 0.733
        core.queue.banks.shot_ram_1.memory/A_CLK 0.773
        core.queue.banks.shot_ram_2.memory/A_CLK 0.938
        core.queue.banks.shot_ram_3.memory/A_CLK 0.710
        core.receiver.host_fifo_ram.memory/B_CLK 0.968
    }
    pipsissewa_lf {
        core.corrector.coeff_ram_0.memory/A_CLK 0.993
        core.corrector.coeff_ram_1.memory/A_CLK 0.761
        core.corrector.coeff_ram_2.memory/A_CLK 0.774
        core.queue.banks.shot_ram_0.memory/A_CLK -0.164
        core.queue.banks.shot_ram_1.memory/A_CLK -0.169
        core.queue.banks.shot_ram_2.memory/A_CLK -0.153
        core.queue.banks.shot_ram_3.memory/A_CLK 0.099
        core.receiver.host_fifo_ram.memory/B_CLK 0.788
    }
} $level]

# The memories' clk pins hang on their own branch, this much ahead of the
# median register arrival, to buy setup time on the read paths. A branch is
# accepted within the window around that lead. At 7.5 ns the reads need about
# 0.65 ns, and the memories' inputs keep 0.2 ns or more.
set memory_clock_pins {A_CLK B_CLK}
set memory_clock_lead 0.7
set memory_lead_window {0.62 0.78}
set memory_branch_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set memory_branch_max_slew 0.45

# On the extracted wires a branch buffer may be sized down to within 0.045 ns
# of the memories' clock pin limit of 0.595 ns at the slow corner, since its
# slew is then read and not estimated
set memory_branch_eco_max_slew 0.55

# Leads of their own, by memory master, as lead and window in ns
# The large-field part reads its 1024x64 banks over two cycles, so their
# branches stand at the median register arrival and their inputs get the
# 0.7 ns back. Their window is as wide as the others' (0.16 ns). At its
# early edge the inputs still gain 0.62 ns, and at its late edge the read
# loses 0.08 ns of its spare cycle, while hold repair follows the branch.
# Every other master takes the lead and window above.
set memory_leads {
    RM_IHPSG13_1P_1024x64_c2_bm_bist {0.0 {-0.08 0.08}}
}

# Give a memory master's lead and window
proc memory_lead {master} {
    global memory_leads memory_clock_lead memory_lead_window
    if {[dict exists $memory_leads $master]} {
        return [dict get $memory_leads $master]
    }
    return [list $memory_clock_lead $memory_lead_window]
}

# Timing repair
# The setup margin covers what detailed routing, the sign-off's extraction
# and the metal fill take. Hold into the memories needed a margin of 0.1 ns
# at the fast corner.
set setup_margin 0.2
set hold_margin 0.1
# The test modes' repair runs on placement estimates, and routing took 0.15
# ns of it at the fast corner, so it keeps a wider margin.
set test_hold_margin 0.25

# Spare-cell groups
# Each group holds a scan flop, a mux, gates and drivers for metal-only
# changes, with its inputs on tie cells of at most eight loads. The groups
# stand on a grid over the core rectangle, and a point that falls on a macro
# or in the notch moves to the nearest free place, so that every cell lies
# within 150 um of a group.
set spare_masters {
    sg13g2_sdfrbpq_1 sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nor2_1
    sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_1 sg13g2_buf_4
}
set spare_tie_master sg13g2_tielo
set spare_tie_loads 8
set spare_pitch 200.0
set spare_gap 0.96
set spare_clearance 8.0

# Global routing
# Capacity cuts per layer: a crowded Metal2 slows detailed routing most.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Antennas
# The margin at global route leaves room for the detailed routes. The final
# margin of 15% keeps every ratio within 90% of its limit in the kit's deck,
# which measures the GDS with a little more metal than the router sees.
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set antenna_final_margin 15

# Decap and fill
# Decap goes in before detailed routing, where the router keeps its Metal1
# clear of the cells' pins (rule M1.b). The fill cells that follow are plain
# ones. Each decap cell is counted by its area, so the target is an area.
set decap_share 0.046
set decap_cells {sg13g2_decap_8 12.7008 sg13g2_decap_4 7.2576}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Extraction
set extraction_rules $platform_dir/rcx_patterns.rules

# Timing ECO on the routed design
# The ECO repairs on extracted wires, which the sign-off's own extraction
# follows closely, so it keeps the hold margin of the tree's repair. It also
# repairs setup below the tree's margin: on the balanced standard tree the
# ECO read +0.106 ns where the sign-off read +0.040 ns on spi_mosi.
set eco_rounds 3
set eco_setup_margin 0.2
set eco_hold_margin 0.1
# A hold buffer taken out of a path that misses setup leaves this much hold
# slack above the repair's margin, for the wires that the router changes.
set eco_unpad_hold_margin 0.05
set eco_unpad_limit 400
