# Clock tree adjustment and timing repair

set ::ofe_sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set macros [get_cells -filter "ref_name == $::ofe_sram_master" *]

# Time every clock through its built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Average the late slow-corner arrival at the flop clock pins of a clock under a name prefix
proc ofe_mean_arrival {clock prefix} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {![string equal -length [string length $prefix] $prefix [get_full_name $pin]]} continue
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::ofe_sram_master} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

# Report the insertion delays as built
set core_mean [ofe_mean_arrival clk ""]
set axi_mean [ofe_mean_arrival s_axi_aclk ""]
puts [format "cts: built tree, clk flops %.3f ns, s_axi_aclk flops %.3f ns" $core_mean $axi_mean]
foreach macro $macros {
    set clock_pin [get_pins -of_objects $macro -filter "lib_pin_name == A_CLK"]
    puts [format "cts: built tree, %s/A_CLK %.3f ns" [get_full_name $macro] [get_property $clock_pin arrival_max_rise]]
}

# Clock the macros ahead of their banks
# Each macro's clock pins move up its tree branch to the first tap whose driver switches at least
# OFE_MACRO_CLOCK_LEAD before the mean of its own bank's flops. The read path gains that much, and most of the macro input hold (0.85 ns on
# A_ADDR at the slow corner) is covered without delay cells. The tree builder ignores set_clock_latency on pins,
# so the pins are moved after the tree is built.
set macro_lead $::env(OFE_MACRO_CLOCK_LEAD)
foreach macro $macros {
    set name [get_full_name $macro]
    set bank [file dirname [file dirname $name]]
    set target [expr {[ofe_mean_arrival clk $bank/] - $macro_lead}]
    set clock_pins [get_pins -of_objects $macro -filter "lib_pin_name =~ A*CLK"]

    # Walk up through tree buffers until a tap is early enough
    set tap [get_nets -of_objects [lindex $clock_pins 0]]
    while {1} {
        set driver [get_pins -of_objects $tap -filter "direction == output"]
        if {![llength $driver] || [get_property $driver arrival_max_rise] <= $target} break
        set cell [get_cells -of_objects $driver]
        if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} break
        set tap [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }

    # Move both clock pins onto the tap
    set new_net [sta::sta_to_db_net $tap]
    set old_nets {}
    foreach clock_pin $clock_pins {
        set iterm [sta::sta_to_db_pin $clock_pin]
        if {[$iterm getNet] eq $new_net} continue
        lappend old_nets [$iterm getNet]
        $iterm disconnect
        $iterm connect $new_net
    }
    if {![llength $old_nets]} {
        puts "cts: $name stays on [get_full_name $tap]"
        continue
    }

    # Remove tree buffers left without a load
    set removed 0
    foreach old_net [lsort -unique $old_nets] {
        while {[llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
            set dead [[lindex [$old_net getITerms] 0] getInst]
            if {![string match sg13g2_buf* [[$dead getMaster] getName]]} break
            set input_net NULL
            foreach iterm [$dead getITerms] {
                if {[$iterm isInputSignal]} {
                    set input_net [$iterm getNet]
                }
            }
            odb::dbInst_destroy $dead
            odb::dbNet_destroy $old_net
            incr removed
            if {$input_net eq "NULL"} break
            set old_net $input_net
        }
    }
    puts [format "cts: %s moved to %s, target %.3f ns, %d tree buffers removed" $name [get_full_name $tap] $target \
        $removed]
}
estimate_parasitics -placement

# Balance the clk regions and the gated subtrees
# Each region below the trunk has a tree of its own, and the tree builder balances gated against free branches
# coarsely. In run r7 one delay cell of 0.70 ns went in ahead of the south root for a gap of 0.24 ns, so the south
# band was clocked 0.66 ns after the north band, and 65 of the 86 setup misses ran from south registers into north
# ones. Each cell of OFE_CLOCK_DELAY_CELLS is now measured, and the cells that leave the smallest gap are chosen.
set block [ord::get_db_block]
foreach bound {macro_right middle} {
    set ::ofe_$bound [[odb::dbIntProperty_find $block ofe_clock_$bound] getValue]
}
proc ofe_region_of {inst} {
    lassign [$inst getLocation] x y
    if {$x > $::ofe_macro_right} {
        return east
    } elseif {$y > $::ofe_middle} {
        return north
    }
    return south
}

# Collect the flop clock pins of each region and of each clock gate
set clock_pins {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::ofe_sram_master} continue
    dict set clock_pins [sta::sta_to_db_inst $cell] $pin
}
set region_pins {}
dict for {inst pin} $clock_pins {
    dict lappend region_pins [ofe_region_of $inst] $pin
}
proc ofe_gate_pins {gate clock_pins} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $clock_pins $inst]} {
                lappend pins [dict get $clock_pins $inst]
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $pins
}
proc ofe_mean_of {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {[llength $pins] ? $total / [llength $pins] : 0.0}]
}

# Take a delay cell out and join its loads to its input net again
proc ofe_remove_delay {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set input_net [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output_net [$iterm getNet]
        }
    }
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbNet_destroy $output_net
    estimate_parasitics -placement
}

# Measure the delay that each delay cell adds ahead of a load pin, for the flops behind it
# Each estimate of the parasitics takes about 8 s, so every cell is measured once ahead of the first pin that needs
# one, and the cells for the other pins are chosen from these delays.
proc ofe_measure_cells {load_pin pins} {
    set delays {}
    set before [ofe_mean_of $pins]
    foreach cell $::env(OFE_CLOCK_DELAY_CELLS) {
        insert_buffer -buffer_cell $cell -load_pins $load_pin -buffer_name clk_trial -net_name clk_trial_out
        estimate_parasitics -placement
        dict set delays $cell [expr {[ofe_mean_of $pins] - $before}]
        # The buffer name gets a number appended, so the new cell is found as the load pin's driver
        ofe_remove_delay [[[[sta::sta_to_db_pin $load_pin] getNet] getFirstOutput] getInst]
        puts [format "cts: %s delays %s by %.3f ns" $cell [get_full_name $load_pin] [dict get $delays $cell]]
    }
    return $delays
}

# Insert the cells that bring a gap nearest zero, the best one first, while each leaves a smaller gap
proc ofe_delay_by {load_pin prefix gap delays} {
    set cells 0
    while {$cells < 8} {
        set best {}
        dict for {cell delay} $delays {
            if {![llength $best] || abs($gap - $delay) < abs($gap - [lindex $best 1])} {
                set best [list $cell $delay]
            }
        }
        if {![llength $best] || abs($gap - [lindex $best 1]) >= abs($gap)} break
        insert_buffer -buffer_cell [lindex $best 0] -load_pins $load_pin -buffer_name ${prefix}_delay$cells \
            -net_name ${prefix}_delay${cells}_out
        set gap [expr {$gap - [lindex $best 1]}]
        incr cells
    }
    return $cells
}

# Delay each region's root towards the latest region, twice, since a region can overtake the latest
set regions {north south east}
foreach region $regions {
    puts [format "cts: built tree, %s region flops %.3f ns" $region [ofe_mean_of [dict get $region_pins $region]]]
}
set root_delays {}
foreach pass {1 2} {
    set latest [tcl::mathfunc::max {*}[lmap region $regions {ofe_mean_of [dict get $region_pins $region]}]]
    foreach region $regions {
        set pins [dict get $region_pins $region]
        set gap [expr {$latest - [ofe_mean_of $pins]}]
        if {$gap <= $::env(OFE_CLOCK_BALANCE_TOLERANCE)} continue
        set root_pin [get_pins clk_trunk_$region/A]
        if {![llength $root_delays]} {
            set root_delays [ofe_measure_cells $root_pin $pins]
        }
        set cells [ofe_delay_by $root_pin clk_${region}_$pass $gap $root_delays]
        puts [format "cts: pass %d, %s region %.3f ns behind the latest, %d delay cells" $pass $region $gap $cells]
    }
    estimate_parasitics -placement
    foreach region $regions {
        puts [format "cts: pass %d, %s region flops at %.3f ns" $pass $region \
            [ofe_mean_of [dict get $region_pins $region]]]
    }
}

# Find the clock gates whose flops are reached early
set early {}
foreach gate_cell [get_cells -filter "ref_name == $::env(OFE_CLOCK_GATE)" *] {
    set gate [sta::sta_to_db_inst $gate_cell]
    set pins [ofe_gate_pins $gate $clock_pins]
    if {![llength $pins]} continue
    set target [ofe_mean_of [dict get $region_pins [ofe_region_of $gate]]]
    set gap [expr {$target - [ofe_mean_of $pins]}]
    if {$gap > $::env(OFE_CLOCK_BALANCE_TOLERANCE)} {
        lappend early [list $gate_cell $pins $gap]
    }
}
puts "cts: [llength $early] clock gates reach their flops early"

# Delay each early gated subtree to the mean of its region
# A gate's clock pin is reached before the flops behind it, so its enable gains the same delay.
set gate_delays {}
set gate_cells 0
set index 0
foreach gate_entry $early {
    lassign $gate_entry gate_cell pins gap
    set clock_pin [get_pins -of_objects $gate_cell -filter "lib_pin_name == CLK"]
    if {![llength $gate_delays]} {
        set gate_delays [ofe_measure_cells $clock_pin $pins]
    }
    incr gate_cells [ofe_delay_by $clock_pin clk_gate$index $gap $gate_delays]
    incr index
}
estimate_parasitics -placement
set late 0
foreach gate_entry $early {
    lassign $gate_entry gate_cell pins
    set gate [sta::sta_to_db_inst $gate_cell]
    set gap [expr {[ofe_mean_of [dict get $region_pins [ofe_region_of $gate]]] - [ofe_mean_of $pins]}]
    if {abs($gap) > $::env(OFE_CLOCK_BALANCE_TOLERANCE)} {
        puts [format "cts: gate %s, %d flops, %.3f ns behind its region" [$gate getName] [llength $pins] $gap]
        incr late
    }
}
puts "cts: $gate_cells delay cells ahead of [llength $early] early clock gates, $late of them still off by more\
    than $::env(OFE_CLOCK_BALANCE_TOLERANCE) ns"
foreach region $regions {
    puts [format "cts: balanced tree, %s region flops %.3f ns" $region [ofe_mean_of [dict get $region_pins $region]]]
}

# Delay the AXI clock root to the core clock insertion
# Both clocks come from one source, so the crossing paths need little hold repair once the two trees arrive
# together. Delay cells go in at the root while the remaining gap exceeds half of the last cell's delay.
set core_mean [ofe_mean_arrival clk ""]
set gap [expr {$core_mean - [ofe_mean_arrival s_axi_aclk ""]}]
set step 0.0
set delay_cells 0
while {$gap > $step / 2 && $delay_cells < 8} {
    insert_buffer -buffer_cell $::env(OFE_CLOCK_DELAY_CELL) -net [get_nets s_axi_aclk] \
        -buffer_name s_axi_aclk_delay$delay_cells -net_name s_axi_aclk_delayed$delay_cells
    incr delay_cells
    estimate_parasitics -placement
    set last_gap $gap
    set gap [expr {$core_mean - [ofe_mean_arrival s_axi_aclk ""]}]
    set step [expr {$last_gap - $gap}]
    puts [format "cts: s_axi_aclk delay cell %d, %.3f ns behind clk" $delay_cells $gap]
}

# Report the insertion delays before repair
puts [format "cts: adjusted tree, clk flops %.3f ns, s_axi_aclk flops %.3f ns" \
    [ofe_mean_arrival clk ""] [ofe_mean_arrival s_axi_aclk ""]]
foreach macro $macros {
    set clock_pin [get_pins -of_objects $macro -filter "lib_pin_name == A_CLK"]
    puts [format "cts: adjusted tree, %s/A_CLK %.3f ns" [get_full_name $macro] [get_property $clock_pin arrival_max_rise]]
}

# Time the ports against the built tree
# The port budgets count from the mean register arrival, which exists only now, so the constraints are read again.
set ::clock_tree_built 1
source $::env(OFE_CTS_SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair setup and hold at both corners
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
repair_timing_helper
puts "cts: timing repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# Legalize the repair cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
