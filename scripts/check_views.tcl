# Hand-off view check

set views $::env(VIEW_CHECK_DIR)
set work $::env(VIEW_CHECK_WORK)
set scripts [file dirname [file normalize [info script]]]
file mkdir $work
set passed 0
set failed 0
proc result {ok message} {
    global passed failed
    if {$ok} {
        puts "check_views: PASS [string trimright $message]"
        incr passed
    } else {
        puts "check_views: FAIL [string trimright $message]"
        incr failed
    }
}

# Report the verdict and leave
proc finish {} {
    global passed failed
    puts "check_views: [expr {$passed + $failed}] checks, $passed passed, $failed failed"
    if {$failed} {
        puts "check_views: FAIL"
        exit 1
    }
    puts "check_views: PASS"
    exit 0
}

# Run a tool session, echo its output and count its verdicts
# A session that ends with an error, or prints a warning or an error, fails.
proc session {label command} {
    global passed failed
    puts "check_views: starting the $label session"
    set pipe [open "|$command 2>@1" r]
    set messages 0
    while {[gets $pipe line] >= 0} {
        puts "  $line"
        if {[regexp {^check_views: PASS } $line]} {
            incr passed
        } elseif {[regexp {^check_views: FAIL } $line]} {
            incr failed
        } elseif {[regexp {^(Warning|Error)\M|^\[(WARNING|ERROR|CRITICAL)} $line]} {
            incr messages
        }
    }
    set ended [expr {![catch {close $pipe}]}]
    result [expr {$ended && $messages == 0}] "$label session ended [expr {$ended ? "normally" : "with an error"}]\
        and printed $messages warnings or errors"
}

# Read a text file
proc slurp {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

# Find every view
puts "check_views: views in $views"
set view_files {ofe.lef ofe.v ofe.spef ofe_slow.spef ofe_fast.spef ofe_slow.lib ofe_fast.lib ofe_func.sdc ofe_shift.sdc
    ofe.gds}
set present 1
foreach file $view_files {
    set path $views/$file
    set ok [expr {[file isfile $path] && [file size $path] > 0}]
    result $ok "$file is present and not empty"
    set present [expr {$present && $ok}]
}
if {!$present} {
    finish
}

# Read the netlist's ports
set netlist [slurp $views/ofe.v]
set modules [regexp -all -line {^module } $netlist]
set header ""
regexp {\nmodule ofe \(([^;]*)\);} "\n$netlist" -> header
set declared [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $netlist]
set netlist_ports {}
set names {}
foreach {match direction msb lsb name} $declared {
    lappend names $name
    if {$msb eq ""} {
        lappend netlist_ports $name $direction
        continue
    }
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend netlist_ports "$name\[$bit\]" $direction
    }
}
set header_names [regexp -all -inline {\w+} $header]
result [expr {$modules == 1 && [llength $names] > 0 && [lsort $names] eq [lsort $header_names]}] \
    "ofe.v holds $modules module, ofe, with [llength $names] declared ports and [expr {[llength $netlist_ports] / 2}]\
    port bits"
unset netlist
set stream [open $work/ofe_ports.tcl w]
puts $stream "set netlist_ports {$netlist_ports}"
close $stream

# Write the wrappers that place the block as the chip does
# ofe_top keeps the block's port names for the constraints, and ofe_chip gives every pin a net for the router.
set connections [join [lmap name $names {format ".%s(%s)" $name $name}] ",\n    "]
set declarations {}
foreach {match direction msb lsb name} $declared {
    lappend declarations [expr {$msb eq "" ? "$direction $name;" : "$direction \[$msb:$lsb\] $name;"}]
}
set stream [open $work/ofe_top.v w]
set body "ofe u_ofe (\n    $connections);\nendmodule"
puts $stream "module ofe_top ([join $names {, }]);\n    [join $declarations "\n    "]\n    $body"
close $stream
set stream [open $work/ofe_chip.v w]
puts $stream "module chip ();\n    [string map {input wire output wire} [join $declarations "\n    "]]\n    $body"
close $stream

# Split the functional constraints
# Port delays and driving cells are set apart, so that each view times its ports from the clock edge alone. Every
# other line is kept. The design name is dropped, because the model is timed inside a wrapper.
set kept {}
set port_clocks [dict create]
set delays 0
set drivers 0
set unread {}
set delay_line {^set_(input|output)_delay -?[\d.]+ -clock \[get_clocks \{(\S+)\}\] -(min|max)( -add_delay)?}
append delay_line {( -reference_pin \[get_pins \{[^\}]+\}\])? \[get_ports \{(\S+)\}\]$}
set driver_line {^set_driving_cell -lib_cell \S+ -pin \{\S+\}( -input_transition_(rise|fall) [\d.]+)*}
append driver_line { \[get_ports \{\S+\}\]$}
foreach line [split [slurp $views/ofe_func.sdc] \n] {
    if {[regexp {^set_(input|output)_delay } $line]} {
        if {[regexp $delay_line $line -> direction clock side add reference port]} {
            dict set port_clocks $port $direction $clock 1
            incr delays
        } else {
            lappend unread $line
        }
    } elseif {[regexp {^set_driving_cell } $line]} {
        if {[regexp $driver_line $line]} {
            incr drivers
        } else {
            lappend unread $line
        }
    } elseif {![regexp {^current_design } $line]} {
        lappend kept $line
    }
}
result [expr {$delays > 0 && $drivers > 0 && ![llength $unread]}] "ofe_func.sdc: $delays port delays and $drivers\
    driving cells set apart, [llength $kept] lines kept, [llength $unread] lines not understood\
    [join [lrange $unread 0 1] { | }]"
set stream [open $work/ofe_func_ports_free.sdc w]
puts $stream [join $kept \n]
close $stream
set stream [open $work/ofe_func_clocks.tcl w]
puts $stream "set port_clocks {"
dict for {port relation} $port_clocks {
    dict for {direction clocks} $relation {
        puts $stream "    [list $port $direction [dict keys $clocks]]"
    }
}
puts $stream "}"
close $stream

# Check the abstract
set tools "-no_splash -exit -threads 4"
set ::env(VIEW_CHECK_WORK) $work
set ::env(VIEW_CHECK_LEF) $views/ofe.lef
set ::env(VIEW_CHECK_MODEL) $views/ofe_slow.lib
session abstract "openroad -no_init $tools $scripts/check_views_abstract.tcl"

# Check each corner
# The model must come from a session that held its corner alone, so its nominal conditions must be those of the kit's
# Liberty of the same corner. The netlist is timed with that corner's parasitics, as the sign-off times it.
foreach corner {slow fast} {
    set kit_cells [lindex $::env(VIEW_CHECK_LIBERTY_$corner) 0]
    set model $views/ofe_$corner.lib
    set conditions {}
    foreach file [list $model $kit_cells] {
        set head [string range [slurp $file] 0 20000]
        set voltage ""
        set temperature ""
        regexp {nom_voltage\s*:\s*([-\d.]+)} $head -> voltage
        regexp {nom_temperature\s*:\s*([-\d.]+)} $head -> temperature
        lappend conditions [list $voltage $temperature]
    }
    lassign $conditions model_conditions kit_conditions
    set same [expr {[string is double -strict [lindex $model_conditions 0]]
        && [string is double -strict [lindex $model_conditions 1]]}]
    foreach model_value $model_conditions kit_value $kit_conditions {
        set same [expr {$same && [string is double -strict $kit_value] && $model_value == $kit_value}]
    }
    result $same "ofe_$corner.lib is at [lindex $model_conditions 0] V and [lindex $model_conditions 1] C, the kit's\
        $corner cells at [lindex $kit_conditions 0] V and [lindex $kit_conditions 1] C"

    set area ""
    regexp {cell\s*\(\s*"?ofe"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)} [slurp $model] -> area
    set outline [expr {[lindex $::env(VIEW_CHECK_DIE) 0] * [lindex $::env(VIEW_CHECK_DIE) 1]}]
    result [expr {$area ne "" && abs($area - $outline) <= 0.001 * $outline}] [format \
        "ofe_$corner.lib gives the cell an area of %s um2, the outline is %.0f um2" \
        [expr {$area eq "" ? "no" : [format %.0f $area]}] $outline]

    set ::env(VIEW_CHECK_CORNER) $corner
    set ::env(VIEW_CHECK_MODEL) $model
    set ::env(VIEW_CHECK_VIEW) model
    set ::env(VIEW_CHECK_OUTPUT) $work/$corner.model.tsv
    file delete $::env(VIEW_CHECK_OUTPUT)
    session "$corner model" "sta $tools $scripts/check_views_timing.tcl"

    set ::env(VIEW_CHECK_VIEW) netlist
    set ::env(VIEW_CHECK_LIBERTY) $::env(VIEW_CHECK_LIBERTY_$corner)
    set ::env(VIEW_CHECK_NETLIST) $views/ofe.v
    set ::env(VIEW_CHECK_SPEF) $views/ofe_$corner.spef
    set ::env(VIEW_CHECK_OUTPUT) $work/$corner.netlist.tsv
    file delete $::env(VIEW_CHECK_OUTPUT)
    session "$corner netlist" "sta $tools $scripts/check_views_timing.tcl"
}

# Read the timing of one session
# Each row is kept under its pass and name, and a file without rows fails.
proc timing {corner view} {
    global work
    set path $work/$corner.$view.tsv
    set rows [dict create]
    if {[file readable $path]} {
        foreach line [split [slurp $path] \n] {
            set fields [split $line \t]
            switch -- [lindex $fields 0] {
                port {
                    dict set rows port [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 5]
                }
                latency {
                    dict set rows latency [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] \
                        [lrange $fields 4 5]
                }
            }
        }
    }
    result [expr {[dict exists $rows port] && [dict exists $rows latency]}] "$corner $view timing read from $path"
    return $rows
}

# Compare the ports of one pass by interface, side and direction
# The difference is the model's slack minus the netlist's, so a positive one is optimism of the model.
proc compare {model netlist pass} {
    global port_clocks
    set interfaces {evt_* flow_* s_axi_* bist_* scan_* test_mode}
    set groups [dict create]
    if {![dict exists $netlist port $pass]} {
        return $groups
    }
    dict for {port fields} [dict get $netlist port $pass] {
        if {![dict exists $port_clocks $port]} {
            continue
        }
        set interface ""
        foreach pattern $interfaces {
            if {[string match $pattern $port]} {
                set interface $pattern
                break
            }
        }
        lassign $fields direction setup hold
        set model_fields {none none none}
        if {[dict exists $model port $pass $port]} {
            set model_fields [dict get $model port $pass $port]
        }
        foreach side {setup hold} netlist_slack [list $setup $hold] model_slack [lrange $model_fields 1 2] {
            set key [list $interface $direction $side]
            if {$netlist_slack eq "none" && $model_slack eq "none"} {
                dict lappend groups $key [list untimed $port]
            } elseif {$netlist_slack eq "none" || $model_slack eq "none"} {
                dict lappend groups $key [list unmatched $port]
            } else {
                dict lappend groups $key [list [expr {$model_slack - $netlist_slack}] $port]
            }
        }
    }
    return $groups
}

# Compare the model with the netlist at each corner
# The constraints' derates stay on in both views, as the chip times the block with its own derates on the model's
# arcs. A port's slack through the model may lie below the netlist's by 0.10 ns, which only costs margin, and above it
# by 0.01 ns, the rounding of the tables. Clocks and asynchronous resets carry no port delay and are compared through
# the clock insertion delays of the model.
set pessimism 0.10
set optimism 0.01
foreach corner {slow fast} {
    set model [timing $corner model]
    set netlist [timing $corner netlist]
    if {![dict exists $model port] || ![dict exists $netlist port]} {
        continue
    }

    # Compare the clock insertion delays without derates
    if {![dict exists $netlist latency nominal]} {
        result 0 "$corner netlist: no clock insertion delay without derates"
        continue
    }
    dict for {clock edges} [dict get $netlist latency nominal] {
        set worst 0.0
        set found 1
        dict for {edge times} $edges {
            if {![dict exists $model latency nominal $clock $edge]} {
                set found 0
                continue
            }
            foreach model_time [dict get $model latency nominal $clock $edge] netlist_time $times {
                set worst [expr {max($worst, abs($model_time - $netlist_time))}]
            }
        }
        lassign [dict get $netlist latency nominal $clock rise] early late
        result [expr {$found && $worst <= $optimism}] [format "%s %s insertion delay %.3f to %.3f ns in the netlist,\
            the model off by at most %.4f ns" $corner $clock $early $late $worst]
    }

    # Compare the port slacks with the derates
    set compared 0
    set untimed 0
    dict for {key entries} [compare $model $netlist ocv] {
        lassign $key interface direction side
        set differences {}
        set outside {}
        foreach entry $entries {
            lassign $entry difference port
            if {$difference eq "untimed"} {
                incr untimed
                continue
            }
            incr compared
            if {$difference eq "unmatched" || $difference < -$pessimism || $difference > $optimism} {
                lappend outside $port
            }
            if {$difference ne "unmatched"} {
                lappend differences [list $difference $port]
            }
        }
        if {![llength $differences] && ![llength $outside]} {
            continue
        }
        set range "not found"
        if {[llength $differences]} {
            set differences [lsort -real -index 0 $differences]
            set range [format "%+.3f to %+.3f ns (largest at %s)" [lindex $differences 0 0] \
                [lindex $differences end 0] [lindex $differences end 1]]
        }
        set first [expr {[llength $outside] ? ", first [join [lrange $outside 0 2] {, }]" : ""}]
        result [expr {![llength $outside]}] "$corner $interface ${direction}s, $side: model minus netlist slack\
            $range, [llength $outside] of [llength $entries] ports outside -$pessimism to +$optimism ns$first"
    }
    result [expr {$compared > 0}] "$corner: $compared port slacks compared, $untimed untimed in both views"

    # Show what remains without the derates
    # The part of the difference that goes away here is the on-chip variation that the model does not carry.
    set spans [dict create]
    dict for {key entries} [compare $model $netlist nominal] {
        lassign $key interface direction side
        foreach entry $entries {
            if {[string is double -strict [lindex $entry 0]]} {
                dict lappend spans "${direction}s, $side" [lindex $entry 0]
            }
        }
    }
    dict for {label values} $spans {
        set values [lsort -real $values]
        puts [format "check_views: note: %s without derates, %s: model minus netlist slack %+.3f to %+.3f ns" \
            $corner $label [lindex $values 0] [lindex $values end]]
    }
}

finish
