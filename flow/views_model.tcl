# Timing model at one corner

# Load one corner's views, the netlist and its parasitics
# A session holds a single corner, because with two loaded the fast model gets the slow clock-to-output delays.
# The model is made from the netlist view rather than the layout, whose VDD and VSS ports would become plain input
# pins of the model that the netlist lacks and the abstract declares as supply pins.
set corner $::env(VIEWS_CORNER)
foreach file $::env(VIEWS_LIBERTY_$corner) {
    read_liberty $file
}
read_verilog $::env(VIEWS_NETLIST)
link_design ofe
read_spef $::env(VIEWS_SPEF)

# Read the functional constraints against the built tree, with scan held off
# The driving cell is left out, because the model would count its delay into every arc.
unset -nocomplain ::env(OFE_SCAN_FREE)
set ::env(OFE_VIEW_MODEL) 1
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Report the block's slack at this corner
puts "views: $corner corner, functional mode, propagated clocks"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_parasitic_annotation

# Write the model
puts "views: writing the $corner timing model $::env(VIEWS_OUTPUT)"
write_timing_model -library_name ofe -cell_name ofe $::env(VIEWS_OUTPUT)
