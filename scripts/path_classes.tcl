# Failing setup paths at the slow corner

source [file join [file dirname [info script]] read_layout.tcl]
set design [setting CHECK_DESIGN $layout_dir/signoff.odb]
set spef [setting SPEF build/signoff/pipsissewa/parasitics/slow_1p08V_125C.spef]
set sdc [setting SDC constraints/func.sdc]
set report [setting REPORT build/path_classes/paths.json]
set slack_max [setting SLACK_MAX 0]

# Read the slow corner as the sign-off does, cells from the flow's platform
foreach library [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib] {
    read_liberty $library
}
foreach master $sram_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_layout $design
if {![file isfile $spef]} {
    puts "path_classes: FAIL, no parasitics at $spef"
    exit 1
}
read_spef $spef
set ::clock_tree_built 1
source $sdc
set_operating_conditions -analysis_type on_chip_variation

# Read the parasitics again after the constraints, so that set_load reaches every net
read_spef $spef

# Write one worst path for each endpoint under the slack given
file mkdir [file dirname $report]
puts [format "path_classes: %s with %s, worst slack %.3f ns, TNS %.3f ns" $design $sdc \
    [worst_slack -max] [total_negative_slack -max]]
# FROM_CELLS narrows the report to paths from the cells that it matches,
# such as the shot-queue banks, whose two-cycle reads lie far above any
# slack that a whole report can hold
set from_cells [setting FROM_CELLS ""]
set from [expr {$from_cells eq "" ? {} : [list -from [get_cells $from_cells]]}]
report_checks -path_delay max {*}$from -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max \
    -format json > $report
puts "path_classes: wrote $report"
