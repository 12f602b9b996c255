# SPI sampling paths

source [file join [file dirname [info script]] read_layout.tcl]
set design [setting CHECK_DESIGN [final_database]]
set spef_dir [setting SPEF_DIR build/signoff/pipsissewa/parasitics]
puts "report_spi_paths: reading $design, parasitics from $spef_dir"
read_layout $design
read_corners
set ::clock_tree_built 1
read_sdc $func_sdc
read_parasitics $spef_dir

# Find a first stage's D pin
proc stage_pin {name pin} {
    set pins [get_pins core.registers.${name}_sync.first_stage*/$pin]
    if {[llength $pins] != 1} {
        error "report_spi_paths: no single first stage for $name"
    }
    return $pins
}

# Take a path's data arrival, and the clk latency at its capturing stage, in ns
proc path_figures {paths what} {
    set path [lindex $paths 0]
    if {$path eq ""} {
        error "report_spi_paths: no path for $what"
    }
    set arrival [expr {1e9 * [$path data_arrival_time]}]
    return $arrival
}
proc stage_latency {name corner} {
    set paths [find_timing_paths -from [get_clocks clk] -to [stage_pin $name D] -path_delay max -corner $corner]
    set path [lindex $paths 0]
    if {$path eq ""} {
        error "report_spi_paths: no clk path into the $name stage"
    }
    return [expr {1e9 * ([$path target_clk_arrival] - [$path target_clk_time])}]
}

# Report each corner's pin-to-stage delays and the margin they leave
# spi_mosi settles 5 ns before spi_sclk rises at the pins.
puts [format "  %-16s %9s %9s %9s %9s %9s %9s" corner sclk_min mosi_max cs_n_max skew mosi_lead cs_n_lead]
foreach corner [dict keys $corner_libs] {
    set sclk [path_figures [find_timing_paths -from [get_ports spi_sclk] -to [stage_pin sclk D] \
        -path_delay min -corner $corner] "spi_sclk at $corner"]
    set mosi [path_figures [find_timing_paths -from [get_ports spi_mosi] -to [stage_pin mosi D] \
        -path_delay max -corner $corner] "spi_mosi at $corner"]
    set cs_n [path_figures [find_timing_paths -from [get_ports spi_cs_n] -to [stage_pin cs_n D] \
        -path_delay max -corner $corner] "spi_cs_n at $corner"]
    set latencies [lmap name {sclk mosi cs_n} {stage_latency $name $corner}]
    set skew [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]
    puts [format "  %-16s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $corner $sclk $mosi $cs_n $skew \
        [expr {5.0 - ($mosi - $sclk) - $skew}] [expr {5.0 - ($cs_n - $sclk) - $skew}]]
}
puts "report_spi_paths: done"
