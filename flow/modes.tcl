# Timing scenes of every mode

# Read the libraries of both corners and the constraints of every mode, and
# make one scene of each mode at each corner, so that a repair sees func,
# shift and capture together and none undoes another's work.
proc read_modes {func_sdc} {
    global slow_libs fast_libs
    set ::clock_tree_built 1
    read_sdc -mode func $func_sdc
    read_sdc -mode shift constraints/shift.sdc
    read_sdc -mode capture constraints/capture.sdc
    foreach mode {func shift capture} {
        define_scene ${mode}_slow -mode $mode -liberty $slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    }
}

# Report the worst setup and hold slack of each scene
proc report_scenes {heading} {
    foreach mode {func shift capture} {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            puts "$heading: $scene"
            report_checks -path_delay max -scenes $scene -format slack_only
            report_checks -path_delay min -scenes $scene -format slack_only
        }
    }
}
