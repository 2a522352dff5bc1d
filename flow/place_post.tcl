# After detailed placement
# Repair and legalisation add buffers that have no supply connection yet.
global_connect

# Anchored registers move freely from here on
foreach inst [[ord::get_db_block] getInsts] {
    set anchored [odb::dbIntProperty_find $inst anchored]
    if {$anchored ne "NULL"} {
        $inst setPlacementStatus PLACED
        odb::dbProperty_destroy $anchored
    }
}
