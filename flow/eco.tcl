# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set done $::env(RESULTS_DIR)/5_5_eco.done
set clean $::env(RESULTS_DIR)/5_5_eco.clean
file delete $done $clean

# Time the routed layout at both corners, each with its own extraction
# Nets that the repair changes lose their extracted parasitics and are estimated from placement.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_extract_$corner.spef
}

# Report the worst slack of each check at each corner
proc eco_slack {title} {
    set worst 0.0
    foreach corner [sta::scenes] {
        set setup [expr {[sta::worst_slack_scene $corner max] * 1e9}]
        set hold [expr {[sta::worst_slack_scene $corner min] * 1e9}]
        puts [format "eco: %s, %s corner, setup %.3f ns, hold %.3f ns" $title $corner $setup $hold]
        set worst [expr {min($worst, $setup, $hold)}]
    }
    return $worst
}

# Find the pins at or near their slew or capacitance limit
# In run r14 the sign-off read 300.9 fF against 300 fF at place23295/X, while report_check_types -violators and
# max_capacitance_violation_count listed no violation on the ECO's extraction, which read 300.9 fF there too: they
# count a miss of under 1 fF as met. Every pin within OFE_ECO_LIMIT_MARGIN percent of its limit, among the worst
# OFE_ECO_LIMIT_COUNT pins of each check, is taken as a violation.
set violations $::env(RESULTS_DIR)/5_5_eco_violations.rpt
report_check_types -max_slew -max_capacitance -max_count $::env(OFE_ECO_LIMIT_COUNT) -digits 4 > $violations
set limit_pins {}
set rows 0
set stream [open $violations]
foreach line [split [read $stream] "\n"] {
    if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+[-0-9.e]+\s+\((VIOLATED|MET)\)$} [string trim $line] -> pin limit \
        value]} continue
    incr rows
    if {$value >= $limit * (1.0 - $::env(OFE_ECO_LIMIT_MARGIN) / 100.0)} {
        lappend limit_pins $pin
    }
}
close $stream
if {$rows == 0} {
    utl::error FLW 2 "eco: no slew or capacitance row read from $violations"
}
if {[llength $limit_pins] >= $::env(OFE_ECO_LIMIT_COUNT)} {
    puts "eco: warning: at least $::env(OFE_ECO_LIMIT_COUNT) pins near a limit, more may be left for the next round"
}

# Leave a clean layout as it is
set slews [sta::max_slew_violation_count]
set loads [sta::max_capacitance_violation_count]
puts "eco: routed, $slews slew and $loads capacitance violations,\
    [llength $limit_pins] pins within $::env(OFE_ECO_LIMIT_MARGIN) % of a slew or capacitance limit"
if {[eco_slack "routed"] >= 0.0 && [llength $limit_pins] == 0} {
    puts "eco: no violation, the routed database stays as it is"
    close [open $clean w]
    close [open $done w]
    # The script runs at the top level, where return stops it with an error (seen on copies of run r14's database)
    exit 0
}

# Note each net's pins and each cell before the repair
set pin_counts {}
foreach net [$block getNets] {
    dict set pin_counts [$net getName] [llength [$net getITerms]]
}
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Drop the clock nets' non-default rules
# Incremental global routing stopped with GRT-0183 (heap underflow in maze routing) right after it had disabled the
# rules of three clock nets to relieve congestion. Their wires are routed already and keep their spacing.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# Start incremental routing ahead of every edit
# Nets made before this point get no global route, and run r4 kept four such nets unrouted.
global_route -start_incremental

# Put a buffer beside a pin, between the pin and its net
# The buffer is made by hand, because insert_buffer stopped with EST-0104 (inconsistent parasitics state) on
# extracted nets in run r7.
# Each buffer takes the first free name after its prefix, because a later round finds the buffers of the one before.
proc eco_buffer {iterm prefix type} {
    set block [ord::get_db_block]
    set box [$iterm getBBox]
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_${index}_net] ne "NULL"} {
        incr index
    }
    set name ${prefix}_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    $buffer setLocation [$box xCenter] [$box yCenter]
    $buffer setPlacementStatus PLACED
    set old_net [$iterm getNet]
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType $type
    $iterm disconnect
    $iterm connect $new_net
    if {[$iterm isOutputSignal]} {
        [$buffer findITerm A] connect $new_net
        [$buffer findITerm X] connect $old_net
    } else {
        [$buffer findITerm A] connect $old_net
        [$buffer findITerm X] connect $new_net
    }
}

# Buffer register clock pins at the far end of a tree leaf
# Sign-off holds every register clock pin to 150 ps of slew at the typical corner, about 180 ps at the slow one. In
# run r7 three pins read up to 193 ps at the typical corner, each at the far end of a leaf buffer's wire. Each pin
# whose slow-corner slew exceeds OFE_ECO_CLOCK_SLEW on the extracted layout gets a buffer beside it that drives it
# alone. The pins are found before any edit, while every net has its extracted parasitics.
set sink_pins {}
foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $::env(OFE_ECO_CLOCK_SLEW)} continue
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    puts "eco: clock pin [get_full_name $pin] at [format %.3f [get_property $pin slew_max]] ns slew"
    lappend sink_pins [sta::sta_to_db_pin $pin]
}

# Find the slow stages of failing paths
# In run r14 bank 3's macro enable gate, an sg13g2_nand3_1 (the library has no stronger nand3), drove the 430 um net to
# its register beside the macro's control pins with 1.8 ns of slew at the slow corner, and in run r13 no ECO round's
# repair_timing changed the same gate. repair_design and repair_timing time the nets from placement estimates: in run
# r14's second round repair_design found 47 slew violations where the extraction had none, and repair_timing started
# from a worst slack of -1.917 ns on a scan enable pin and never reached the enable path, which the extraction read at
# -1.320 ns. Every cell output with negative setup slack and a slew above OFE_ECO_PATH_SLEW at the slow corner is
# noted here, before any edit, and driven from a stronger buffer below. The first round leaves this to repair_timing:
# on run r14's routed database it found 95 such outputs, and detailed routing after the 56 buffers that it inserted
# did not converge (79, 68 and 68 violations, about 23 minutes an iteration).
set path_pins {}
set path_candidates {}
if {$::env(OFE_ECO_ROUND) >= $::env(OFE_ECO_PATH_FIRST_ROUND)} {
    set path_candidates [get_pins -quiet -filter "direction == output" */*]
}
foreach pin $path_candidates {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack >= 0.0 || [get_property $pin slew_max] <= $::env(OFE_ECO_PATH_SLEW)} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ne "SIGNAL"} continue
    dict set path_pins [get_full_name $pin] $iterm
}
puts "eco: [dict size $path_pins] outputs on failing paths above $::env(OFE_ECO_PATH_SLEW) ns of slew"

set sink_buffers 0
foreach iterm $sink_pins {
    eco_buffer $iterm eco_sink CLOCK
    incr sink_buffers
}
puts "eco: $sink_buffers register clock pins buffered"

# Drive every net at or near a slew or capacitance limit from a stronger buffer
# These nets run between the bands and detour round the macro columns, so their routed load is up to three times
# what the placement estimate of repair_design sees, and it leaves them alone. A buffer driver is replaced by the
# next larger one, and any other driver gets a buffer beside it. Macro outputs are left to repair_design, since a
# buffer cannot stand at a macro pin.
set drivers {}
foreach pin $limit_pins {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        dict set drivers [get_full_name $driver] $net
    }
}
# Give a driver more strength: a buffer becomes the next larger one, any other cell gets a buffer beside it
# Returns what was done: swapped, inserted or nothing for the largest buffer and a macro.
proc eco_strengthen {iterm prefix} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_buf_16" || [[$inst getMaster] isBlock]} {
        return nothing
    }
    if {[string match "sg13g2_buf_*" $master]} {
        set stronger [expr {$master eq "sg13g2_buf_8" ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
        $inst swapMaster [[ord::get_db] findMaster $stronger]
        return swapped
    }
    eco_buffer $iterm $prefix SIGNAL
    return inserted
}
set done_count [dict create swapped 0 inserted 0 nothing 0]
set strongest_nets {}
dict for {name net} $drivers {
    set result [eco_strengthen [sta::sta_to_db_pin [get_pins $name]] eco_drive]
    dict incr done_count $result
    if {$result eq "nothing"} {
        lappend strongest_nets [[sta::sta_to_db_net $net] getName]
    }
}
global_connect
puts "eco: [dict size $drivers] drivers, [dict get $done_count swapped] buffers made stronger,\
    [dict get $done_count inserted] buffers inserted"

# Buffer each load at its slew limit beside itself where the driver is already the largest buffer
# In run r17 an sg13g2_buf_16 in the west strip drove bank 2's A_BIST_REN through 1,816 um of wire at 0.852 ns
# against the macro's 0.595 ns, and rounds 4 to 8 left it as it was. The buffer beside the load sees the long wire
# against a standard cell's slew limit and drives the load over a short one.
set load_buffers 0
foreach pin $limit_pins {
    set iterm [sta::sta_to_db_pin [get_pins -quiet $pin]]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[lsearch -exact $strongest_nets [[$iterm getNet] getName]] < 0} continue
    eco_buffer $iterm eco_load SIGNAL
    incr load_buffers
}
global_connect
puts "eco: $load_buffers loads buffered beside themselves, behind the largest buffer"

# Drive the slow stages of failing paths the same way, leaving drivers that the slew repair above has handled
set done_count [dict create swapped 0 inserted 0 nothing 0]
dict for {name iterm} $path_pins {
    if {[dict exists $drivers $name]} continue
    dict incr done_count [eco_strengthen $iterm eco_path]
}
global_connect
puts "eco: [dict size $path_pins] slow path stages, [dict get $done_count swapped] buffers made stronger,\
    [dict get $done_count inserted] buffers inserted"

# Buffer clock gates that drive distant registers
# An sg13g2_slgcp_1 that drove one register 133 um away gave 364 ps of clock slew at the typical corner, where the
# limit is 150 ps. Such a gate gets a buffer beside it that drives its net. Gates that drive the root buffer of a
# subtree are left alone, since only a register's clock pin has that limit.
set reach [expr {$::env(OFE_ECO_GATE_REACH) * [$block getDbUnitsPerMicron]}]
set buffered 0
foreach gate [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp_*" *] {
    set output [sta::sta_to_db_pin [get_pins -of_objects $gate -filter "direction==output"]]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set x [[$output getBBox] xCenter]
    set y [[$output getBBox] yCenter]
    set far 0
    foreach iterm [$net getITerms] {
        if {[string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]} continue
        set distance [expr {abs([[$iterm getBBox] xCenter] - $x) + abs([[$iterm getBBox] yCenter] - $y)}]
        set far [expr {max($far, $distance)}]
    }
    if {$far <= $reach} continue
    eco_buffer $output eco_clock CLOCK
    puts "eco: clock gate [get_full_name $gate] drives [format %.1f [expr {$far / double([$block getDbUnitsPerMicron])}]] um, buffered"
    incr buffered
}
global_connect

# Time the edited layout again before the repair
# The edits above were made outside the resizer, and the resizer refuses to start while nets wait for new
# parasitics (EST-0104). Every net is estimated again, and the extraction is read back over the unchanged ones.
estimate_parasitics -placement
foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_extract_$corner.spef
}

# Repair slew and capacitance, then setup, then hold
# The slew margin covers the typical corner, where the macros' inputs allow 0.476 ns against 0.595 ns at the slow
# corner. Buffer removal is left out so that the drivers above stay. Hold is repaired at up to OFE_ECO_HOLD_REPAIRS
# endpoints a pass, because one at a time took over an hour for about 1,400 endpoints at global route.
# Setup is repaired to OFE_ECO_SETUP_MARGIN, since repaired nets are timed from placement estimates at nominal
# capacitance until the next round extracts them.
repair_design -slew_margin $::env(OFE_ECO_SLEW_MARGIN) -cap_margin 10 -verbose

# Repeat the setup repair without buffering if rebuffering finds a stale global route
# In round 5 of run r21 the resizer stopped with RSZ-0074 on a net whose global route reached one of its four pins,
# after the edits above, which the incremental router has not yet routed.
if {[catch {repair_timing -setup -setup_margin $::env(OFE_ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal \
    -verbose} message]} {
    puts "eco: setup repair stopped ($message), repeated without buffering"
    repair_timing -setup -setup_margin $::env(OFE_ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal \
        -skip_buffering -verbose
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_repairs_per_pass $::env(OFE_ECO_HOLD_REPAIRS) -verbose

# Legalize only the new and resized cells
# Every cell that the repair left in place and unchanged is locked, so that legalization moves none of them: with all
# cells free, it displaced cells up to 184 um round the stronger drivers and the incremental route started at 30,068
# violations. Should the locked rows leave no site for a new cell, every cell is freed and legalization runs again.
set statuses {}
set locked 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {$status ne "PLACED" || ![dict exists $cells $name]} continue
    if {[dict get $cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    dict set statuses $name $status
    $inst setPlacementStatus LOCKED
    incr locked
}
puts "eco: $locked unchanged cells locked for legalization"
set legal [catch {detailed_placement} message]
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
if {$legal != 0} {
    puts "eco: legalization with locked cells failed ($message), legalizing with every cell free"
    detailed_placement
}
check_placement -verbose

# Unroute every net whose pins changed or moved, so that the router routes it again
# Clock nets are included, since a new clock buffer or a moved register leaves their old wire on a pin of another net.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $pin_counts $name] && [dict get $pin_counts $name] == [llength [$net getITerms]]} continue
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set touched $name $net
    }
}
set unrouted 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "eco: [dict size $touched] nets changed, $unrouted of them unrouted"
global_route -end_incremental

# Stop on a net that has neither wire nor global route, since the router would leave it open
set unrouted_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
        lappend unrouted_nets [$net getName]
    }
}
if {[llength $unrouted_nets] > 0} {
    utl::error FLW 1 "eco: [llength $unrouted_nets] nets have no route: [lrange $unrouted_nets 0 9]"
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# Repair antennas on the new wires
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    incr rounds
}
global_connect

# Write the repaired database in place of the routed one
# A round that changed no net leaves the same layout to the next, which would find the same, so the rounds stop.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
if {[dict size $touched] == 0} {
    close [open $::env(RESULTS_DIR)/5_5_eco.same w]
}
close [open $done w]
puts "eco: wrote $::env(RESULTS_DIR)/5_2_route.odb"
