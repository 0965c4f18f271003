# Constraints of one mode

# Load both corners and the layout
# The reference pin of each port budget is then the register nearest the mean arrival at both corners.
define_corners slow fast
foreach corner {slow fast} {
    foreach file $::env(VIEWS_LIBERTY_$corner) {
        read_liberty -corner $corner $file
    }
}
read_db $::env(VIEWS_DB)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
}

# Read the constraints against the built tree, with the driving cell and without free scan
unset -nocomplain ::env(OFE_SCAN_FREE) ::env(OFE_VIEW_MODEL)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Report the slack that the constraints give
puts "views: [file tail $::env(VIEWS_SDC)] on the layout, both corners"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the constraints
puts "views: writing $::env(VIEWS_OUTPUT)"
write_sdc -no_timestamp -digits 4 $::env(VIEWS_OUTPUT)
