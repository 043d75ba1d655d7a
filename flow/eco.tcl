# ECO round on the final database: edits from ECO_TCL, or timing repair when none is given
source flow/setup.tcl
load_stage $build_dir/7_final.odb
source $build_dir/rule_set.tcl
set ::clock_tree_built 1
read_func_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/7_final.spef
set_flow_dont_use
set block [ord::get_db_block]

# Unchanged cells are locked so that only new and resized cells move
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
}

global_route -start_incremental
if {[info exists ::env(ECO_TCL)]} {
    source $::env(ECO_TCL)
} else {
    repair_timing -setup -repair_tns 100
    read_flow_sdc
    repair_timing -hold -hold_margin 5
    read_func_sdc
}
detailed_placement
foreach inst $locked { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
global_connect

# Nets whose pins moved lose their wires and are routed again
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net isWireAltered] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/eco_route_drc.rpt -verbose 1
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
global_connect
report_stage eco
write_db $build_dir/eco.odb
