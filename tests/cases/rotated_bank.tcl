# Bad floorplan case: the placed database with one bank macro turned to R180, for check-floorplan-bad
source flow/setup.tcl
read_libraries
read_db $build_dir/4_place.odb
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend banks $inst }
}
if {![llength $banks]} { error "no bank macro in the placed database" }
set bank [lindex $banks 0]
set corner [$bank getLocation]
$bank setPlacementStatus PLACED
$bank setOrient R180
$bank setLocation {*}$corner
$bank setPlacementStatus FIRM
write_db $::env(CASE_ODB)
