# Final database, DEF and netlist of fosston_vcs, then extraction and the final reports
source flow/setup.tcl
load_stage $build_dir/6_eco.odb
set ::clock_tree_built 1
read_func_sdc
set_propagated_clock [all_clocks]

# Rows are filled ahead of detailed routing; this only closes gaps that an ECO left
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Written ahead of extraction, which drops the router's patches
write_db $build_dir/7_final.odb
write_def $build_dir/7_final.def
write_verilog $build_dir/7_final.v

# The platform gives M8 and M9 no resistance; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/7_final.spef
report_stage 7_final

# Hold at the slow corner too, and the worst path of each clock at both corners
set handle [open $report_dir/7_final_timing.txt a]
foreach clock {clk_core clk_fab} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay min -corner slow -group_path_count 1 -endpoint_path_count 1] {
        set target [$path_end target_clk]
        if {$target eq "NULL" || [get_name $target] ne $clock} continue
        set worst [expr {$worst eq "" ? [$path_end slack] : min($worst, [$path_end slack])}]
    }
    puts $handle [format "slow min %s wns_ps %.1f" $clock [sta::time_sta_ui [expr {$worst eq "" ? 0 : $worst}]]]
}
close $handle
file delete -force $report_dir/7_final_worst.txt
foreach clock {clk_core clk_fab} {
    report_checks -path_delay max -corner slow -to [all_registers -clock $clock -data_pins] -digits 1 >> $report_dir/7_final_worst.txt
    report_checks -path_delay min -corner fast -to [all_registers -clock $clock -data_pins] -digits 1 >> $report_dir/7_final_worst.txt
    report_checks -path_delay min -corner slow -to [all_registers -clock $clock -data_pins] -digits 1 >> $report_dir/7_final_worst.txt
}
