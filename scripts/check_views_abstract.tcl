# Abstract view as placed in a chip

set work $::env(VIEW_CHECK_WORK)
proc result {ok message} {
    puts "check_views: [expr {$ok ? "PASS" : "FAIL"}] [string trimright $message]"
}

# Load the kit's technology and cells, the abstract and the slow model
read_lef $::env(VIEW_CHECK_TECH_LEF)
read_lef $::env(VIEW_CHECK_CELL_LEF)
read_lef $::env(VIEW_CHECK_LEF)
read_liberty $::env(VIEW_CHECK_MODEL)
set master [[ord::get_db] findMaster ofe]
if {$master eq "NULL"} {
    result 0 "the abstract holds no macro ofe"
    exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# Check the class and the outline
result [expr {[$master getType] eq "BLOCK"}] "ofe is a macro of class [$master getType] (BLOCK)"
set width [um [$master getWidth]]
set height [um [$master getHeight]]
lassign $::env(VIEW_CHECK_DIE) die_width die_height
result [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
    [format "outline %.2f x %.2f um (the frozen die, %.2f x %.2f um)" $width $height $die_width $die_height]

# Check the signal pins against the netlist's ports
source $work/ofe_ports.tcl
set expected [dict create]
foreach {port direction} $netlist_ports {
    dict set expected $port [string toupper $direction]
}
set signal_pins 0
set missing [dict keys $expected]
set wrong {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set name [$mterm getName]
    set index [lsearch -exact $missing $name]
    if {$index < 0} {
        lappend wrong "$name (not a port of the netlist)"
        continue
    }
    set missing [lreplace $missing $index $index]
    if {[$mterm getIoType] ne [dict get $expected $name]} {
        lappend wrong "$name ([$mterm getIoType], the netlist has [dict get $expected $name])"
    }
}
result [expr {![llength $missing]}] "[expr {[dict size $expected] - [llength $missing]}] of [dict size $expected]\
    netlist ports are pins of the abstract[expr {[llength $missing] ? ", missing [lrange $missing 0 4]" : ""}]"
result [expr {![llength $wrong]}] "$signal_pins signal pins, [llength $wrong] extra or of another direction\
    [join [lrange $wrong 0 4] {, }]"

# Check each pin's layer and edge
# The plan puts events and the SRAM test port west, the flow output east, and the rest north.
set edges {evt_* west bist_* west flow_* east s_axi_* north scan_* north test_mode north clk north rst_n north}
set signal_layers {Metal2 Metal3 Metal4 Metal5}
set placed [dict create west 0 east 0 north 0 south 0]
set misplaced {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set want ""
    foreach {pattern edge} $edges {
        if {[string match $pattern $name]} {
            set want $edge
            break
        }
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            set layer [[$box getTechLayer] getName]
            set edge ""
            if {[$box xMin] <= 0} {
                set edge west
            } elseif {[$box xMax] >= [$master getWidth]} {
                set edge east
            } elseif {[$box yMax] >= [$master getHeight]} {
                set edge north
            } elseif {[$box yMin] <= 0} {
                set edge south
            }
            if {$edge ne ""} {
                dict incr placed $edge
            }
            if {$edge eq "" || $edge ne $want || $layer ni $signal_layers} {
                lappend misplaced "$name on $layer at the [expr {$edge eq "" ? "inside" : $edge}] edge"
            }
        }
    }
    if {!$shapes} {
        lappend misplaced "$name without a shape"
    }
}
result [expr {![llength $misplaced]}] "pin shapes by edge: [dict get $placed west] west, [dict get $placed east] east,\
    [dict get $placed north] north, [dict get $placed south] south, [llength $misplaced] off their edge or layer\
    [join [lrange $misplaced 0 4] {, }]"

# Check the supply pins on TopMetal1
foreach {supply use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $supply]
    if {$mterm eq "NULL"} {
        result 0 "the abstract has no $supply pin"
        continue
    }
    set straps {}
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            if {[$box getDY] > [$box getDX]} {
                lappend straps [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
    set layers [lsort -unique $layers]
    set straps [lsort -real $straps]
    result [expr {[$mterm getSigType] eq $use && $layers eq "TopMetal1" && [llength $straps] > 1}] \
        [format "%s is a %s pin of %d north-south TopMetal1 straps from x %.2f to %.2f um (layers %s)" $supply \
        [$mterm getSigType] [llength $straps] [lindex $straps 0] [lindex $straps end] $layers]
}

# Check the obstructions
# The block keeps Metal1 to TopMetal1 to itself and leaves TopMetal2 to the chip.
set blocked [dict create]
foreach box [$master getObstructions] {
    dict lappend blocked [[$box getTechLayer] getName] [expr {[um [$box getDX]] * [um [$box getDY]]}]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set area 0.0
    if {[dict exists $blocked $layer]} {
        set area [tcl::mathop::+ 0.0 {*}[dict get $blocked $layer]]
    }
    set share [expr {$area / ($width * $height)}]
    result [expr {$share > 0.98}] [format "%s is blocked over %.1f %% of the outline" $layer [expr {100 * $share}]]
}
set top_shapes [expr {[dict exists $blocked TopMetal2] ? [llength [dict get $blocked TopMetal2]] : 0}]
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_shapes
            }
        }
    }
}
result [expr {$top_shapes == 0}] "$top_shapes pin or obstruction shapes on TopMetal2"

# Place the block in a test floorplan and find router access to every pin
puts "check_views: placing ofe in a test floorplan for pin access"
read_verilog $work/ofe_chip.v
link_design chip
initialize_floorplan -die_area [list 0 0 [expr {$width + 300}] [expr {$height + 300}]] \
    -core_area [list 20.16 22.68 [expr {$width + 280}] [expr {$height + 280}]] -site CoreSite
source $::env(VIEW_CHECK_TRACKS)
set inst [[ord::get_db_block] findInst u_ofe]
# Put the origin on a multiple of both track pitches, 0.48 um across and 0.42 um up, so that every pin centre lies on
# a track of the grid that the block was routed on.
$inst setLocation [expr {round(151.2 * $dbu)}] [expr {round(151.2 * $dbu)}]
$inst setPlacementStatus FIRM
set_routing_layers -signal Metal2-Metal5
# Skip the router's warning about the kit's LEF58 enclosure rules, which concerns the technology file, not the block.
utl::suppress_message DRT 349
utl::teeStringBegin
pin_access
set access [utl::teeStringEnd]
if {[regexp {#macroNoAp\s*=\s*(\d+)} $access -> blocked_pins]
    && [regexp {#macroValidPlanarAp\s*=\s*(\d+)} $access -> planar]
    && [regexp {#macroValidViaAp\s*=\s*(\d+)} $access -> via]} {
    result [expr {$blocked_pins == 0 && $planar + $via > 0}] \
        "pin access: $planar planar and $via via access points, $blocked_pins pins without access"
} else {
    result 0 "pin access: the router's counts could not be read"
}
