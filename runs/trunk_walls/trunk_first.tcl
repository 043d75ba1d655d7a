# Window run W7: the trunk nets routed alone inside their walls (every other net special and
# without guides), then every other net with the trunk wiring in place. The second session
# crashed in W7 before its first pass.
source flow/setup.tcl
load_stage $::env(WINDOW_ODB)
source $::env(RULE_SET)
source $::env(WALLS)
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose
set block [ord::get_db_block]
trunk_walls_add $block

# Trunk nets alone
set trunk [dict create]
foreach net [trunk_nets $block] { dict set trunk [$net getName] 1 }
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $trunk [$net getName]]} continue
    $net clearGuides
    $net setSpecial
    lappend held $net
}
puts "held [llength $held] nets"
set start [clock seconds]
detailed_route -output_drc $::env(OUT).a.drc.rpt -verbose 1 -droute_end_iter 10
puts "trunk detailed_route seconds [expr {[clock seconds] - $start}]"
foreach net $held { $net clearSpecial }
write_db $::env(OUT).a.odb
global_route -verbose

# Every other net
foreach access [$block getAccessPoints] { odb::dbAccessPoint_destroy $access }
set start [clock seconds]
detailed_route -output_drc $::env(OUT).drc.rpt -verbose 1 {*}$::env(DR_ARGS)
puts "detailed_route seconds [expr {[clock seconds] - $start}]"
trunk_walls_remove
write_db $::env(OUT).odb
