# Written constraints read back

# Load both corners, the netlist and its parasitics as integration does
define_corners slow fast
foreach corner {slow fast} {
    foreach file $::env(VIEWS_LIBERTY_$corner) {
        read_liberty -corner $corner $file
    }
}
read_verilog $::env(VIEWS_NETLIST)
link_design ofe
foreach corner {slow fast} {
    read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
}

# Read the written constraints alone
read_sdc $::env(VIEWS_OUTPUT)

# Report the slack that they give
puts "views: [file tail $::env(VIEWS_OUTPUT)] read back on the netlist, both corners"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
