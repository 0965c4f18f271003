# Clock trunk in the east strip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {$::env(OFE_MACRO_HALO) * $dbu}]

# Find the east edge of the macro columns and the middle of the core
set macro_right [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_right [expr {max($macro_right, [[$inst getBBox] xMax])}]
    }
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set quarter [expr {([$core yMax] - [$core yMin]) / 4}]

# Record the region bounds for the balancing after the tree
odb::dbIntProperty_create $block ofe_clock_macro_right $macro_right
odb::dbIntProperty_create $block ofe_clock_middle $middle

# Place one root buffer per region at the west edge of the east strip
# No net may cross a macro column from north to south, because the macros block Metal1 to Metal4 and Metal5 runs
# east to west. The north band, the south band and the east strip each get a tree of their own below a root in
# the east strip, so the trunk stays in the strip. The west strip joins the band of its half, because a branch of
# its own from the east strip was a 1.6 mm wire that global routing made 1.4 ns slower than estimated.
set trunk_x [expr {$macro_right + $halo}]
set east_x [expr {($macro_right + $halo + [$core xMax]) / 2}]
set roots [dict create \
    north [list $trunk_x [expr {$middle + $quarter}]] \
    south [list $trunk_x [expr {$middle - $quarter}]] \
    east [list $east_x $middle]]
set buffer_master [[ord::get_db] findMaster $::env(OFE_CLOCK_TRUNK_CELL)]
set clock_net [$block findNet clk]
set region_nets [dict create]
dict for {region location} $roots {
    set buffer [odb::dbInst_create $block $buffer_master clk_trunk_$region]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_$region]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $clock_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    dict set region_nets $region $net
}

# Move every clock sink to the root of its region
set counts [dict create north 0 south 0 east 0]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match clk_trunk_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    if {$x > $macro_right} {
        set region east
    } elseif {$y > $middle} {
        set region north
    } else {
        set region south
    }
    $iterm disconnect
    $iterm connect [dict get $region_nets $region]
    dict incr counts $region
}
dict for {region count} $counts {
    puts "cts_trunk: $count clk sinks in the $region region"
}

# Split each clock gate whose flops lie in more than one region
# A gate's tree would otherwise cross a macro column. Each other region gets a copy of the gate, with the same
# enable and test enable, on that region's root.
set gate_master [[ord::get_db] findMaster $::env(OFE_CLOCK_GATE)]
set copies 0
dict for {region region_net} $region_nets {
    foreach clock_iterm [$region_net getITerms] {
        set gate [$clock_iterm getInst]
        if {[$gate getMaster] ne $gate_master} continue
        set gated_net [[$gate findITerm GCLK] getNet]
        if {$gated_net eq "NULL"} continue
        set loads [dict create]
        foreach iterm [$gated_net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            if {$x > $macro_right} {
                set load_region east
            } elseif {$y > $middle} {
                set load_region north
            } else {
                set load_region south
            }
            dict lappend loads $load_region $iterm
        }
        dict for {load_region iterms} $loads {
            if {$load_region eq $region} continue
            set name [$gate getName]_$load_region
            set copy [odb::dbInst_create $block $gate_master $name]
            set first [[lindex $iterms 0] getInst]
            $copy setLocation {*}[$first getLocation]
            $copy setPlacementStatus PLACED
            foreach pin {GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm CLK] connect [dict get $region_nets $load_region]
            set copy_net [odb::dbNet_create $block ${name}_gclk]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $copy_net
            }
            incr copies
        }
    }
}
puts "cts_trunk: $copies clock gate copies for flops in other regions"

# Move each clock gate to the register nearest the centre of its registers
# The placer leaves a gate beside the logic of its enable. In run r7 that put gates up to 760 um from their registers,
# and at global route the wire from a gate to the root buffer of its subtree took up to 1.6 ns, which broke hold by
# 2.85 ns. Macro clock pins do not count, since a gate cannot stand on a macro.
set reach [expr {$::env(OFE_CLOCK_GATE_REACH) * $dbu}]
set moved 0
foreach gate [$block getInsts] {
    if {[$gate getMaster] ne $gate_master} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
        lappend sinks [[$iterm getInst] getLocation]
    }
    if {![llength $sinks]} continue
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign $sink x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $sinks]}]
    set centre_y [expr {$sum_y / [llength $sinks]}]
    set nearest [lindex $sinks 0]
    set nearest_distance inf
    foreach sink $sinks {
        lassign $sink x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $nearest_distance} {
            set nearest $sink
            set nearest_distance $distance
        }
    }
    lassign [$gate getLocation] gate_x gate_y
    lassign $nearest x y
    if {abs($gate_x - $x) + abs($gate_y - $y) <= $reach} continue
    $gate setLocation $x $y
    incr moved
}
global_connect
puts "cts_trunk: $moved clock gates moved next to their registers"
