# Release of the registers beside the macros

# Set the registers that were fixed for global placement free again
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbBoolProperty_find $inst ofe_anchor] ne "NULL"} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "place_release: $released registers set free for legalization"
