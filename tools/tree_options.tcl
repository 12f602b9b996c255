# Tree builder options

# Copy clock gates near their sinks, where the level asks for copies
set tree_options {}
if {$copy_clock_gates} {
    lappend tree_options -clone_clock_gates
}
