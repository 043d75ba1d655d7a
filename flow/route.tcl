# Detailed routing of fosston_vcs
source flow/setup.tcl
load_stage $build_dir/6_global_route.odb
source $build_dir/rule_set.tcl
set ::clock_tree_built 1
read_func_sdc
set_propagated_clock [all_clocks]

# Fill goes in ahead of detailed routing, so that the router sees the decap metal
set fill_masters {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL}
if {$trunk_scheme == 1} { source flow/trunk_walls.tcl }
if {$trunk_scheme == 2} { source flow/trunk_stacks.tcl }
if {$trunk_scheme} { trunk_padding_remove [ord::get_db_block] }
filler_placement $fill_masters
global_connect
check_placement -verbose

if {$trunk_scheme == 1} { trunk_walls_add [ord::get_db_block] }
# The stacked trunk is routed in a session of its own on a copy of this database, and held
# while the other nets are routed
if {$trunk_scheme == 2} {
    write_db $build_dir/6_trunk_in.odb
    foreach phase {stubs retry tops} {
        set ::env(TRUNK_PHASE) $phase
        exec openroad -no_init -threads $threads -exit flow/trunk_stacks_route.tcl > $build_dir/logs/6_trunk_$phase.log 2>@1
    }
    trunk_stacks_import [ord::get_db_block] $build_dir/6_trunk.odb
    trunk_rule_drop [ord::get_db_block]
    trunk_hold_add [ord::get_db_block]
}
detailed_route -output_drc $report_dir/6_route_drc.rpt \
    -droute_end_iter 64 -verbose 1
if {$trunk_scheme == 1} { trunk_walls_remove }
if {$trunk_scheme == 2} {
    trunk_hold_remove
    trunk_stacks_import [ord::get_db_block] $build_dir/6_trunk.odb
}
write_db $build_dir/6_route.odb

# Extracted parasitics for the ECO stage; extraction comes after write_db because it
# drops the router's patches from the session's database
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_route.spef
report_stage 6_route
