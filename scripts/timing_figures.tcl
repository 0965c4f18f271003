# Timing figures of the hand-off views

# Load one corner's cells, the netlist and its parasitics
# A session holds a single corner, because with two loaded the fast corner gets the slow clock arrivals.
set corner $::env(FIGURES_CORNER)
foreach file $::env(FIGURES_LIBERTY) {
    read_liberty $file
}
read_verilog $::env(FIGURES_NETLIST)
link_design ofe
if {[info exists ::env(FIGURES_SPEF)] && $::env(FIGURES_SPEF) ne ""} {
    puts "figures: $corner parasitics from $::env(FIGURES_SPEF)"
    read_spef $::env(FIGURES_SPEF)
} else {
    puts "figures: $corner without parasitics"
}
set mode $::env(FIGURES_MODE)
puts "figures: $corner mode $mode from $::env(FIGURES_SDC)"
# Propagate the clocks before the constraints, so that port delays count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FIGURES_SDC)
set_propagated_clock [all_clocks]

# Measure how long scan_en takes from its port to the scan enable and SCE pins
if {$mode eq "shift"} {
    foreach check {max min} {
        set paths [find_timing_paths -from [get_ports scan_en] -path_delay $check -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        if {![llength $paths]} {
            error "no $check path from scan_en"
        }
        set delays {}
        set slacks {}
        foreach path $paths {
            set points [get_property $path points]
            set start [get_property [lindex $points 0] arrival]
            set end [get_property [lindex $points end] arrival]
            lappend delays [expr {$end - $start}]
            lappend slacks [get_property $path slack]
        }
        set delays [lsort -real $delays]
        set slacks [lsort -real $slacks]
        puts [format "figures: %s scan_en %s paths to %d pins, port to pin %.3f to %.3f ns, worst slack %.3f ns" \
            $corner $check [llength $paths] [lindex $delays 0] [lindex $delays end] [lindex $slacks 0]]
    }
    exit 0
}

# Report the spread of one clock's arrivals, midway between early and late
proc arrivals {label pins} {
    set values {}
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            error "no clock arrival at [get_full_name $pin]"
        }
        lappend values [expr {($early + $late) / 2.0}]
    }
    if {![llength $values]} {
        error "no clock pins for $label"
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    set sorted [lsort -real $values]
    puts [format "figures: %s %s, %d pins, mean %.3f ns, range %.3f to %.3f ns" $::corner $label [llength $values] \
        [expr {$sum / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]]
}

# Sort register clock pins by clock, and take the macros' A_CLK pins
set register_pins [dict create clk {} s_axi_aclk {}]
set macro_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[string match RM_IHPSG13_* $master]} {
        if {[get_property $pin lib_pin_name] eq "A_CLK"} {
            lappend macro_pins $pin
        }
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        error "[get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    dict lappend register_pins [get_property $clocks full_name] $pin
}
arrivals "clk registers" [dict get $register_pins clk]
arrivals "clk macros (A_CLK)" $macro_pins
arrivals "s_axi_aclk registers" [dict get $register_pins s_axi_aclk]

# Find the worst slack between the two clocks, one way and one check
proc crossing {from to check} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "no $check path from $from to $to"
    }
    return [get_property [lindex $paths 0] slack]
}

# Derive how far s_axi_aclk may move at its port against clk
# A late s_axi_aclk eats the hold slack of clk to s_axi_aclk and the setup slack of s_axi_aclk to clk, and an early
# one the other two.
set hold_to_axi [crossing clk s_axi_aclk min]
set setup_to_core [crossing s_axi_aclk clk max]
set setup_to_axi [crossing clk s_axi_aclk max]
set hold_to_core [crossing s_axi_aclk clk min]
puts [format "figures: %s clk to s_axi_aclk: setup %.3f ns, hold %.3f ns" $corner $setup_to_axi $hold_to_axi]
puts [format "figures: %s s_axi_aclk to clk: setup %.3f ns, hold %.3f ns" $corner $setup_to_core $hold_to_core]
puts [format "figures: %s s_axi_aclk may arrive up to %.3f ns after clk and %.3f ns before it" $corner \
    [expr {min($hold_to_axi, $setup_to_core)}] [expr {min($setup_to_axi, $hold_to_core)}]]
