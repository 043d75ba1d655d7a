# Window test of the routing stage's side of TRUNK_SCHEME=2: import, hold, route, import
source flow/setup.tcl
load_stage $build_dir/6_trunk_in.odb
source $build_dir/rule_set.tcl
source flow/trunk_stacks.tcl
set block [ord::get_db_block]
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose
trunk_stacks_import $block $build_dir/6_trunk.odb
trunk_rule_drop $block
trunk_hold_add $block
detailed_route -output_drc $build_dir/main_drc.rpt -droute_end_iter 20 -verbose 1
trunk_hold_remove
trunk_stacks_import $block $build_dir/6_trunk.odb
write_db $build_dir/main_test.odb
