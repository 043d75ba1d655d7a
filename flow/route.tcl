# Global and detailed routing of fosston_vcs
source flow/setup.tcl
load_stage $build_dir/5_clock.odb
source $build_dir/rule_set.tcl
set ::clock_tree_built 1
read_func_sdc
set_propagated_clock [all_clocks]
set_parasitics
set_flow_dont_use

# Global route; an overflow stops the run
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $report_dir/6_congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair on global-route parasitics, setup first, then hold with the scan paths in view
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
read_flow_sdc
repair_timing -hold -hold_margin 5
read_func_sdc
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $report_dir/6_congestion_incremental.rpt
report_stage 6_global_route
write_db $build_dir/6_global_route.odb

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report_dir/6_route_drc.rpt \
    -droute_end_iter 64 -verbose 1
write_db $build_dir/6_route.odb
