# Fill, extraction, final reports and hand-off views of fosston_vcs
source flow/setup.tcl
load_stage $build_dir/6_route.odb
set ::clock_tree_built 1
read_func_sdc
set_propagated_clock [all_clocks]

# Fill
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
global_connect
check_placement -verbose

# The platform gives M8 and M9 no resistance; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Extraction and timing on the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/7_final.spef
report_stage 7_final

write_db $build_dir/7_final.odb
write_def $build_dir/7_final.def
write_verilog $build_dir/7_final.v
