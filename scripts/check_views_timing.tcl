# Port timing of one view at one corner

set view $::env(VIEW_CHECK_VIEW)
set corner $::env(VIEW_CHECK_CORNER)
set work $::env(VIEW_CHECK_WORK)
set output $::env(VIEW_CHECK_OUTPUT)
proc result {ok message} {
    puts "check_views: [expr {$ok ? "PASS" : "FAIL"}] [string trimright $message]"
}

# Load the Liberty model alone, in a wrapper that names its ports as the block does
if {$view eq "model"} {
    read_liberty $::env(VIEW_CHECK_MODEL)
    read_verilog $work/ofe_top.v
    link_design ofe_top

    # Check that the model has the netlist's ports and no other
    source $work/ofe_ports.tcl
    set expected [dict create {*}$netlist_ports]
    set extra {}
    set ports [[sta::find_liberty_cell ofe] liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        set bits [list $port]
        if {[$port is_bus]} {
            set bits {}
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend bits [$members next]
            }
            $members finish
        }
        foreach bit $bits {
            set name [get_full_name $bit]
            if {[dict exists $expected $name]} {
                dict unset expected $name
            } else {
                lappend extra "$name ([sta::liberty_port_direction $bit])"
            }
        }
    }
    $ports finish
    set missing [dict keys $expected]
    result [expr {![llength $missing] && ![llength $extra]}] "$corner model: [llength $missing] netlist ports\
        missing[expr {[llength $missing] ? " ([join [lrange $missing 0 4] {, }])" : ""}], [llength $extra] pins that\
        the netlist lacks[expr {[llength $extra] ? " ([join $extra {, }])" : ""}]"
}

# Load the netlist with the kit's Liberty of this corner and the parasitics
if {$view eq "netlist"} {
    foreach file $::env(VIEW_CHECK_LIBERTY) {
        read_liberty $file
    }
    read_verilog $::env(VIEW_CHECK_NETLIST)
    link_design ofe
    read_spef $::env(VIEW_CHECK_SPEF)
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        && [regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        result [expr {$unannotated == 0 && $partial == 0}] \
            "$corner netlist: $unannotated unannotated and $partial partly annotated drivers in the parasitics"
    } else {
        result 0 "$corner netlist: the parasitic annotation report could not be read"
    }
}

# Read the hand-off constraints without their port delays and driving cells
# Each port is then timed from its own clock edge with no delay outside, as the model was written.
read_sdc $work/ofe_func_ports_free.sdc
source $work/ofe_func_clocks.tcl
foreach {port direction clocks} $port_clocks {
    foreach clock $clocks {
        if {$direction eq "input"} {
            set_input_delay 0 -clock $clock -add_delay [get_ports $port]
        } else {
            set_output_delay 0 -clock $clock -add_delay [get_ports $port]
        }
    }
}

# Take a slack as a number, or none where no path is timed
proc slack {port property} {
    set value [get_property $port $property]
    if {![string is double -strict $value] || abs($value) > 1e10} {
        return none
    }
    return [format %.4f $value]
}

# Record the slack at every port and the clock insertion delays
proc record {stream pass} {
    set ports 0
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction ni {input output}} {
            continue
        }
        puts $stream [join [list port $pass [get_full_name $port] $direction [slack $port slack_max] \
            [slack $port slack_min]] \t]
        incr ports
    }
    sta::redirect_string_begin
    report_clock_latency -include_internal_latency -digits 4
    set report [sta::redirect_string_end]
    set latencies 0
    foreach line [split $report \n] {
        if {[regexp {^Clock (\S+)$} $line -> clock]} {
            set edge ""
        } elseif {[regexp {^(rise|fall) -> } $line -> edge]} {
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> early late]} {
            puts $stream [join [list latency $pass $clock $edge $early $late] \t]
            incr latencies
        }
    }
    return [list $ports $latencies]
}

# Time the ports with the derates of the constraints, then without them
set stream [open $output w]
lassign [record $stream ocv] ports latencies
puts "check_views: $corner $view: $ports ports and $latencies clock latencies timed with the constraints' derates"
unset_timing_derate
lassign [record $stream nominal] ports latencies
puts "check_views: $corner $view: $ports ports and $latencies clock latencies timed without derates"
close $stream
