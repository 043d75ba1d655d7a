# Window runs W1 to W6: global and detailed routing of a window database, with the trunk walls
# when WALL_MODE is walls (WINDOW_ODB, RULE_SET, WALLS, WALL_MODE, OUT and DR_ARGS in the
# environment)
source flow/setup.tcl
load_stage $::env(WINDOW_ODB)
source $::env(RULE_SET)
source $::env(WALLS)
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose
set block [ord::get_db_block]
if {$::env(WALL_MODE) eq "walls"} { trunk_walls_add $block }
set start [clock seconds]
detailed_route -output_drc $::env(OUT).drc.rpt -verbose 1 {*}$::env(DR_ARGS)
puts "detailed_route seconds [expr {[clock seconds] - $start}]"
if {$::env(WALL_MODE) eq "walls"} { trunk_walls_remove }
write_db $::env(OUT).odb
