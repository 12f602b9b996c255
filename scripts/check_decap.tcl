# Decap share

# Decap cells are found by name, since their LEF class is that of the fill
# cells. The share is taken over every standard cell but fill, decap included.
source [file join [file dirname [info script]] read_layout.tcl]
set decap_pattern [setting DECAP_PATTERN sg13g2_decap_*]
set fill_pattern [setting FILL_PATTERN sg13g2_fill_*]
set min_share 4.0
set design [setting CHECK_DESIGN [final_database]]
puts "check_decap: reading $design"
set block [read_layout $design]

# Sum the decap and standard-cell areas
set decap_area 0.0
set cell_area 0.0
set decap_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isCore] || [string match $fill_pattern $name]} {
        continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match $decap_pattern $name]} {
        set decap_area [expr {$decap_area + $area}]
        incr decap_count
    }
}

# Judge the share
puts [format "  %-28s %.0f um2" "standard cells" $cell_area]
puts [format "  %-28s %.0f um2 in %d cells" "decap ($decap_pattern)" $decap_area $decap_count]
if {$cell_area <= 0.0} {
    puts "check_decap: FAIL, no standard cells in $design"
    exit 1
}
set share [expr {100.0 * $decap_area / $cell_area}]
puts [format "  %-28s %.2f%%, at least %.1f%%" "decap share" $share $min_share]
if {$share < $min_share} {
    puts "check_decap: FAIL"
    exit 1
}
puts "check_decap: PASS"
exit 0
