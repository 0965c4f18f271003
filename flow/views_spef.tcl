# Parasitics view

# Load the slow views and the layout
foreach file $::env(VIEWS_LIBERTY_slow) {
    read_liberty $file
}
read_db $::env(VIEWS_DB)
set spef $::env(VIEWS_OUTPUT)

# Extract the routed wires
# Placement estimates serve only to try the views on a database that is not routed yet.
set parasitics $::env(VIEWS_PARASITICS)
if {$parasitics eq "extract"} {
    puts "views: extracting parasitics with $::env(VIEWS_RCX_RULES)"
    source [file join [file dirname [info script]] cut_resistance.tcl]
    ofe_cut_resistance $::env(VIEWS_TECH_LEF)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
    write_spef $spef
} elseif {$parasitics eq "placement"} {
    puts "views: estimating parasitics from placement, not from routing"
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
} else {
    error "VIEWS_PARASITICS is '$parasitics', not extract or placement"
}

# Count the nets written against the signal and clock nets
set signal_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        incr signal_nets
    }
}
set written 0
if {[file exists $spef]} {
    # Keep the count alone, because grep exits with 1 when it counts nothing.
    catch {exec grep -c {^\*D_NET} $spef} written
    set written [lindex [split $written \n] 0]
}
puts "views: $spef holds $written nets of $signal_nets signal and clock nets"
if {$written == 0} {
    error "no parasitics were written, so the layout has no routed net"
}
