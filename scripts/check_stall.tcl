# Stall timing check

set failures 0
proc result {ok message} {
    global failures
    if {$ok} {
        puts "check_stall: PASS $message"
    } else {
        puts "check_stall: FAIL $message"
        incr failures
    }
}

# Report the verdict and leave
proc finish {} {
    global failures
    if {$failures} {
        puts "check_stall: $failures checks failed"
        exit 1
    }
    puts "check_stall: all checks passed"
    exit 0
}

# Load the slow views and the layout
set root [file dirname [file dirname [file normalize [info script]]]]
# The cells are the flow's copy, which sign-off reads too. The kit's own copy is a later revision.
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
foreach lib [list $cell_lib $sram_lib] {
    result [file readable $lib] "Liberty view [file tail $lib] is readable"
}
if {$failures} {
    finish
}
read_liberty $cell_lib
read_liberty $sram_lib
puts "check_stall: layout from $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Decide whether the clock tree is built
# Before clock tree synthesis the clock port drives the registers directly, and propagating that single net would
# put its whole wire delay into every launch, so the clocks stay ideal until a tree exists.
set clock_loads 0
set register_loads 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    incr clock_loads
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isSequential]} {
        incr register_loads
    }
}
set tree_built [expr {$clock_loads > 0 && $register_loads == 0}]
if {$tree_built} {
    puts "check_stall: clk drives $clock_loads tree cells, so clocks are propagated"
} else {
    puts "check_stall: clk drives $register_loads registers directly, so clocks stay ideal"
}

# Load the parasitics
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    puts "check_stall: parasitics from $::env(CHECK_SPEF)"
    # Print the capacitance unit, which carries the corner's scale in the hand-off files
    set channel [open $::env(CHECK_SPEF)]
    while {[gets $channel line] >= 0} {
        if {[string match {\*C_UNIT*} $line]} {
            puts "check_stall: capacitance unit $line"
            break
        }
    }
    close $channel
    read_spef $::env(CHECK_SPEF)
} else {
    puts "check_stall: parasitics estimated from placement"
    estimate_parasitics -placement
}

# Record every timing exception as the constraints set it
set exceptions {}
proc record_exception {command arguments} {
    global exceptions
    lappend exceptions [list $command $arguments]
}
foreach command {set_multicycle_path set_false_path set_max_delay} {
    rename $command ::original_$command
    # Keep each line of the wrapper a proper list, because OpenSTA parses the calling frames to find the SDC line.
    proc $command {args} "record_exception $command \$args
        set call \[linsert \$args 0 ::original_$command\]
        uplevel 1 \$call"
}

# Read the functional constraints as sign-off reads them, with scan held off
set sdc $root/constraints/ofe_func.sdc
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} {
    set sdc $::env(CHECK_SDC)
}
unset -nocomplain ::env(OFE_SCAN_FREE)
set ::clock_tree_built $tree_built
puts "check_stall: constraints from $sdc"
read_sdc $sdc
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
set clock [get_clocks -quiet clk]
result [expr {[llength $clock] == 1}] "clock clk is defined"
if {![llength $clock]} {
    finish
}
set period [get_property $clock period]
puts [format "check_stall: clk period %.3f ns" $period]

# List the exception commands in every constraint file the session read
set files [list $sdc]
set scanned {}
while {[llength $files]} {
    set file [lindex $files 0]
    set files [lrange $files 1 end]
    if {$file in $scanned} continue
    lappend scanned $file
    if {![file readable $file]} {
        result 0 "constraint file $file is readable"
        continue
    }
    set channel [open $file]
    set number 0
    set found 0
    foreach line [split [read $channel] "\n"] {
        incr number
        if {[regexp {^\s*source\s+(\S+)} $line -> path]} {
            if {[file pathtype $path] ne "absolute"} {
                set path [file join [file dirname $file] $path]
            }
            lappend files $path
        }
        if {[regexp {^\s*(set_multicycle_path|set_false_path|set_max_delay)\M} $line]} {
            puts "check_stall: [file tail $file]:$number [string trim $line]"
            incr found
        }
    }
    close $channel
    puts "check_stall: $file holds $found exception commands"
}
puts "check_stall: the session applied [llength $exceptions] exception commands"

# Find the issue decision nets by name
# The RTL has no net named stall. Its issue decision (leave) is absorbed by synthesis and survives as move (holds IN
# and HZ), slot_start (advances the slice tracker and starts the slot), the next HZ valid and the next slot count.
set patterns {u_hazard/leave move slot_start u_hazard/hz_valid_next u_hazard/slot_count_next*}
set stall_nets [get_nets -quiet $patterns]
set stall_names [lmap net $stall_nets {get_full_name $net}]
puts "check_stall: decision nets [join $stall_names {, }]"
foreach name {move slot_start} {
    result [expr {$name in $stall_names}] "net $name is in the netlist"
}
if {![llength $stall_nets]} {
    finish
}
set drivers [get_pins -of_objects $stall_nets -filter "direction == output"]

# Trace the decision through logic to register inputs and clock gate enables
set endpoints {}
foreach pin [get_fanout -from $drivers -endpoints_only -flat] {
    # Leave out antenna diodes, which load a net and time nothing
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL"} continue
    lappend endpoints $pin
}
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
}
set registers [dict create]
foreach cell [all_registers -cells -edge_triggered] {
    dict set registers [get_full_name $cell] 1
}
set data_pins {}
set gate_pins {}
set other_pins {}
foreach pin $endpoints {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $pin]
    if {[get_property $cell is_clock_gate]} {
        lappend gate_pins $pin
    } elseif {[dict exists $registers [get_full_name $cell]]} {
        lappend data_pins $pin
    } else {
        lappend other_pins $pin
        puts "check_stall: endpoint $name is neither a register nor a clock gate"
    }
}
puts "check_stall: [llength $endpoints] endpoints, [llength $data_pins] register inputs,\
    [llength $gate_pins] clock gate enables, [llength $other_pins] others"

# Collect the registers that the decision reaches directly or through their clock gate
set held [dict create]
foreach pin $data_pins {
    dict set held [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin $gate_pins {
    set gated 0
    set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    foreach load [get_fanout -from $output -flat] {
        if {[dict exists $clock_pins [get_full_name $load]]} {
            dict set held [get_full_name [get_cells -of_objects $load]] 1
            incr gated
        }
    }
    if {!$gated} {
        result 0 "clock gate [get_full_name [get_cells -of_objects $pin]] reaches no register"
    }
}
set units [dict create]
foreach name [dict keys $held] {
    set unit [expr {[string match */* $name] ? [lindex [split $name /] 0] : "top"}]
    dict incr units $unit
}
puts "check_stall: [dict size $held] registers reached, by unit: $units"

# Check that every register of IN, HZ, evt_ready and the slice tracker is reached
# Leave out advance_len, which copies the slice length at every edge beside the advance and is never held.
set expected_patterns {in_valid* evt_ready* u_hazard/hz_* u_hazard/advance* u_hazard/tracker_valid* \
    u_hazard/slice_start* u_hazard/tag*}
set expected {}
set missing {}
foreach cell [get_cells -quiet $expected_patterns] {
    set name [get_full_name $cell]
    if {![dict exists $registers $name] || [string match u_hazard/advance_len* $name]} continue
    lappend expected $name
    if {![dict exists $held $name]} {
        lappend missing $name
    }
}
result [expr {[llength $expected] > 0}] "[llength $expected] registers of IN, HZ and the slice tracker in the netlist"
result [expr {[llength $missing] == 0}] "[expr {[llength $expected] - [llength $missing]}] of them reached by the\
    decision[expr {[llength $missing] ? ", missing [lrange $missing 0 4]" : ""}]"
result [expr {[dict size $held] >= [llength $expected] && [dict size $held] > 0}] \
    "[dict size $held] registers held or started by the decision (at least [llength $expected])"

# Time every path through the decision nets
# The path ends live only until the next search, so everything needed from them is taken out at once.
set path_ends [find_timing_paths -through $stall_nets -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
set timed [dict create]
foreach path_end $path_ends {
    dict set timed [get_full_name [$path_end pin]] $path_end
}
puts "check_stall: [llength $path_ends] timed endpoints through the decision nets"

# Check each endpoint for a single cycle setup check
# The capture edge is recovered from the required time, which also holds the clock latency, the setup time, the
# uncertainty and the pessimism removal, so it is compared with the period within half a period.
set untimed {}
set delay_bound {}
set foreign {}
set multicycle {}
set worst ""
set worst_slack ""
set earliest ""
set latest ""
foreach pin [concat $data_pins $gate_pins $other_pins] {
    set name [get_full_name $pin]
    if {![dict exists $timed $name]} {
        lappend untimed $name
        continue
    }
    set path_end [dict get $timed $name]
    if {[$path_end is_path_delay] || ![$path_end is_check]} {
        lappend delay_bound $name
        continue
    }
    set launch [get_name [get_property $path_end startpoint_clock]]
    set capture [get_name [$path_end target_clk]]
    if {$launch ne "clk" || $capture ne "clk"} {
        lappend foreign "$name ($launch to $capture)"
        continue
    }
    set edge [expr {[$path_end data_required_time] - [$path_end target_clk_delay] + [$path_end margin]}]
    set edge [expr {$edge * 1e9}]
    set earliest [expr {$earliest eq "" ? $edge : min($earliest, $edge)}]
    set latest [expr {$latest eq "" ? $edge : max($latest, $edge)}]
    if {abs($edge - $period) > $period / 2} {
        lappend multicycle [format "%s (capture %.2f ns)" $name $edge]
    }
    set slack [expr {[$path_end slack] * 1e9}]
    if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
        set worst $name
    }
}
result [expr {[llength $untimed] == 0}] \
    "[llength $untimed] traced endpoints without a timed path[expr {[llength $untimed] ? ": [lrange $untimed 0 4]" : ""}]"
result [expr {[llength $delay_bound] == 0}] "[llength $delay_bound] endpoints under a path delay bound instead of a\
    setup check[expr {[llength $delay_bound] ? ": [lrange $delay_bound 0 4]" : ""}]"
result [expr {[llength $foreign] == 0}] "[llength $foreign] endpoints launched or captured by another clock than\
    clk[expr {[llength $foreign] ? ": [lrange $foreign 0 4]" : ""}]"
if {$earliest ne ""} {
    result [expr {[llength $multicycle] == 0}] [format "capture edges %.2f to %.2f ns after launch, %d endpoints\
        beyond one period of %.2f ns%s" $earliest $latest [llength $multicycle] $period \
        [expr {[llength $multicycle] ? ": [lrange $multicycle 0 4]" : ""}]]
} else {
    result 0 "no setup check was found through the decision nets"
}

# Gather the start points, pins and end points of every path through the decision nets
set start_keys [dict create clock:clk 1]
foreach pin [get_fanin -to $drivers -startpoints_only -flat] {
    dict set start_keys pin:[get_full_name $pin] 1
    if {![$pin is_top_level_port]} {
        dict set start_keys cell:[get_full_name [get_cells -of_objects $pin]] 1
    }
}
set cone_keys [dict create]
foreach pin [concat [get_fanin -to $drivers -flat] [get_fanout -from $drivers -flat] \
    [get_pins -of_objects $stall_nets]] {
    dict set cone_keys pin:[get_full_name $pin] 1
}
set end_keys [dict create clock:clk 1]
foreach pin $endpoints {
    dict set end_keys pin:[get_full_name $pin] 1
    dict set end_keys cell:[get_full_name [get_cells -of_objects $pin]] 1
}
puts "check_stall: [expr {[dict size $start_keys] - 1}] start keys, [dict size $cone_keys] pins in the cone,\
    [expr {[dict size $end_keys] - 1}] end keys"

# Name the points of an exception the way the cone is keyed
proc point_keys {objects} {
    set keys {}
    foreach object $objects {
        if {![sta::is_object $object]} {
            set found [concat [get_clocks -quiet $object] [get_ports -quiet $object] [get_pins -quiet $object] \
                [get_cells -quiet $object] [get_nets -quiet $object]]
            if {![llength $found]} {
                lappend keys unknown:$object
            }
            lappend keys {*}[point_keys $found]
            continue
        }
        set type [sta::object_type $object]
        if {$type eq "Clock"} {
            lappend keys clock:[get_name $object]
        } elseif {$type eq "Instance"} {
            lappend keys cell:[get_full_name $object]
            foreach pin [get_pins -of_objects $object] {
                lappend keys pin:[get_full_name $pin]
            }
        } elseif {$type eq "Net"} {
            foreach pin [get_pins -of_objects $object] {
                lappend keys pin:[get_full_name $pin]
            }
        } else {
            lappend keys pin:[get_full_name $object]
        }
    }
    return $keys
}
proc touches {keys table} {
    foreach key $keys {
        if {[dict exists $table $key]} {
            return 1
        }
    }
    return 0
}

# Prove that no exception reaches a path through the decision nets
# An exception is taken to match when its start, each of its through points and its end meet the cone, which may
# accept a pair that no single path joins. That errs towards a failure, so a pass is a proof.
set index 0
foreach exception $exceptions {
    lassign $exception command arguments
    incr index
    set from {}
    set to {}
    set throughs {}
    set hold 0
    set setup 0
    set label $command
    for {set position 0} {$position < [llength $arguments]} {incr position} {
        set word [lindex $arguments $position]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge kind]} {
            incr position
            set objects [lindex $arguments $position]
            set names [lmap object $objects {expr {[sta::is_object $object] ? [get_full_name $object] : $object}}]
            append label " -$kind [lrange $names 0 2][expr {[llength $names] > 3 ? " and [expr {[llength $names] - 3}] more" : ""}]"
            if {$kind eq "from"} {
                lappend from {*}[point_keys $objects]
            } elseif {$kind eq "to"} {
                lappend to {*}[point_keys $objects]
            } else {
                lappend throughs [point_keys $objects]
            }
        } elseif {$word eq "-hold"} {
            set hold 1
        } elseif {$word eq "-setup"} {
            set setup 1
            append label " $word"
        } elseif {$word eq "-comment"} {
            incr position
        } else {
            append label " $word"
        }
    }
    if {$hold && !$setup} {
        result 1 "exception $index ($label) applies to hold only"
        continue
    }
    set matches [expr {![llength $from] || [touches $from $start_keys]}]
    foreach through $throughs {
        set matches [expr {$matches && [touches $through $cone_keys]}]
    }
    set matches [expr {$matches && (![llength $to] || [touches $to $end_keys])}]
    result [expr {!$matches}] "exception $index ($label) [expr {$matches ? "reaches" : "misses"}] the paths through\
        the decision nets"
}

# Report the worst path through the decision
if {$worst ne ""} {
    result [expr {$worst_slack >= 0}] [format "worst setup slack through the decision nets %.3f ns at %s" \
        $worst_slack $worst]
    report_checks -through $stall_nets -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
        -digits 3
}
finish
