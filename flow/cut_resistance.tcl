# Give each cut layer of the database the resistance that the technology LEF gives it
# The platform's RC script sets a tenth of the kit's values in the database (2 ohm for Via1 to Via4, against 20 in the
# technology LEF), and extraction reads them from there. The sign-off extracts with the kit's values. Run r8's ECO
# extracted with the database's and, with nominal capacitance at every corner, read its routed setup slack at the slow
# corner about 0.6 ns better than the sign-off did.
proc ofe_cut_resistance {lef} {
    set tech [ord::get_db_tech]
    set layer NULL
    set cut ""
    set count 0
    set stream [open $lef]
    foreach line [split [read $stream] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            LAYER {
                set cut ""
                set layer [$tech findLayer [lindex $words 1]]
            }
            TYPE {
                if {[lindex $words 1] eq "CUT" && $layer ne "NULL"} {
                    set cut $layer
                }
            }
            RESISTANCE {
                if {$cut ne ""} {
                    set ohms [lindex $words 1]
                    puts "cut resistance: [$cut getName], [$cut getResistance] ohm in the database, $ohms ohm in $lef"
                    $cut setResistance $ohms
                    set cut ""
                    incr count
                }
            }
        }
    }
    close $stream
    if {$count == 0} {
        error "cut resistance: $lef gives no cut layer a resistance"
    }
}
