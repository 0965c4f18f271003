# Routed parasitics for the timing ECO, one SPEF per corner as the sign-off reads them

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# Give each cut layer the kit's resistance, as the sign-off does
source [file join [file dirname [info script]] cut_resistance.tcl]
ofe_cut_resistance $::env(TECH_LEF)

# Extract the routed database with the kit's nominal rules
set nominal $::env(RESULTS_DIR)/5_4_extract.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $nominal

# Scale the capacitance of each corner as the sign-off does
# Only the C_UNIT line in the header changes; resistance stays nominal.
foreach corner $::env(CORNERS) {
    set scale $::env(OFE_CAPACITANCE_$corner)
    set spef $::env(RESULTS_DIR)/5_4_extract_$corner.spef
    exec sed "1,/^\\*D_NET/s/^\\*C_UNIT 1 \\(\[PF\]F\\)\$/*C_UNIT $scale \\1/" $nominal >$spef
    set header [exec grep -m 1 {^\*C_UNIT} $spef]
    if {![regexp "^\\*C_UNIT $scale \[PF\]F\$" $header]} {
        error "extract: $spef reads '$header', not capacitance unit $scale"
    }
    puts "extract: wrote $spef, $header"
}
