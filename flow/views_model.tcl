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
report_parasitic_annotation

# Read the functional constraints with scan held off
# The driving cell is left out, because the model would count its delay into every arc. The constraints are read as
# before the clock tree, so that every port delay counts from the clock edge at the port. With a reference pin inside
# the block, the derates would move the port delays too, and the port timing below would count that as variation.
unset -nocomplain ::env(OFE_SCAN_FREE) ::clock_tree_built
set ::env(OFE_VIEW_MODEL) 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Write the model
# write_timing_model sets the derates aside, so every arc of the model is nominal.
puts "views: writing the nominal $corner timing model $::env(VIEWS_MODEL)"
write_timing_model -library_name ofe -cell_name ofe $::env(VIEWS_MODEL)

# Take a time in ns, or none where nothing is timed
proc time_or_none {value} {
    if {![string is double -strict $value] || abs($value) > 1e10} {
        return none
    }
    return [format %.5f $value]
}

# Record the slack at every port, and the load and the arrival at every output without derates
proc port_timing {stream pass} {
    set ports 0
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction ni {input output}} {
            continue
        }
        set slacks {}
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            lappend slacks [time_or_none [get_property $port $property]]
        }
        puts $stream [join [list slack $pass [get_full_name $port] $direction {*}$slacks] \t]
        incr ports
        if {$direction ne "output" || $pass ne "nominal"} {
            continue
        }
        set arrivals {}
        foreach side {max min} {
            foreach edge {rise fall} {
                set path [lindex [find_timing_paths -${edge}_to $port -path_delay $side] 0]
                lappend arrivals [expr {$path eq "" ? "none" : [time_or_none \
                    [sta::time_sta_ui [$path data_arrival_time]]]}]
            }
        }
        set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
        set load [format %.5f [sta::capacitance_sta_ui $load]]
        puts $stream [join [list arrival [get_full_name $port] $load {*}$arrivals] \t]
    }
    puts "views: $ports ports timed $pass"
}

# Time every port with the derates of the constraints, then without them
# The parasitics are read again first, because OpenSTA leaves out an output load set after them until then.
read_spef $::env(VIEWS_SPEF)
set stream [open $::env(VIEWS_PORTS) w]
port_timing $stream derated
unset_timing_derate
port_timing $stream nominal
close $stream
