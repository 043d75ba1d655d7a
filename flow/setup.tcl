# Fosston-VCS flow settings, sourced by the Yosys and OpenROAD scripts

set design fosston_vcs
set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set report_dir $build_dir/reports
file mkdir $report_dir
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
# Clock trunk scheme: 0 the tree as built, 1 trunk cells moved and walls round their pins,
# 2 trunk cells moved and the trunk routed as straight stacks (flow/trunk_stacks.tcl)
set trunk_scheme [expr {[info exists ::env(TRUNK_SCHEME)] ? $::env(TRUNK_SCHEME) : 2}]
if {$trunk_scheme ni {0 1 2}} { error "TRUNK_SCHEME must be 0, 1 or 2, not $trunk_scheme" }

# Libraries
set lib_dir $platform/lib/NLDM
proc corner_libs {vt corner} {
    global lib_dir
    return [concat \
        [glob $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_*.lib.gz] \
        [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_*.lib.gz] \
        [glob $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_*.lib.gz] \
        [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_*.lib.gz] \
        [glob $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]]
}
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set macro_libs {}
foreach master $macro_masters { lappend macro_libs $lib_dir/$master.lib }
# The RVT buffers are read only for the port drivers that the specification names
set slow_libs [concat [corner_libs L SS] [corner_libs SL SS] [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz] $macro_libs]
set fast_libs [concat [corner_libs L FF] [corner_libs SL FF] [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_FF_nldm_*.lib.gz] $macro_libs]

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs {}
foreach master $macro_masters { lappend macro_lefs $platform/lef/$master.lef }

# DFFHQx4 has no scan twin, and the platform's x1p/xp cells crowd the pins
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* *_ASAP7_75t_R}

# Cells
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set hold_buffer BUFx2_ASAP7_75t_L
set clock_gate_master ICGx1_ASAP7_75t_L

# Floorplan targets
set notch_width_share 0.40
set notch_height_share 0.50
set bank_channel 14.0
set macro_halo 2.0

# The functional clock periods in ps
set core_period 1111
set fab_period 1600

# OpenROAD session: two corners, slow for setup and fast for hold
proc read_libraries {} {
    global tech_lef cell_lefs macro_lefs slow_libs fast_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    define_corners slow fast
    foreach lib $slow_libs { read_liberty -corner slow $lib }
    foreach lib $fast_libs { read_liberty -corner fast $lib }
}

proc load_stage {odb} {
    global threads
    read_libraries
    read_db $odb
    set_thread_count $threads
}

# Parasitic estimates from the platform, clock wires as M5
proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Functional constraints; clock_tree_built follows the stage
proc read_func_sdc {} {
    read_sdc constraints/func.sdc
}

# The flow times scan and test paths too, so that repair covers shift hold and the
# scan_en tree; sign-off holds both pins by case analysis in each mode
proc read_flow_sdc {} {
    read_func_sdc
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
}

# Hold repair at both corners in both modes: functional paths, then the scan paths into SI
# with the test pins free (so that registers behind the clock gates are timed too), then the
# shift mode itself. Hold at the SE pins is left out because both sign-off modes hold scan_en
# by case analysis. The functional reset exceptions are taken off first, since shift times
# the reset pins against the shift clock and the exceptions would hide those paths.
# The guard is 10 ps: with 5 ps, run R3 met hold at global route by 4.9 ps and missed it by
# 1.2 ps at FF on extracted parasitics, so extraction took 6.1 ps from scan inputs fed
# straight from the previous flop of a chain.
set flow_hold_margin 10
proc repair_hold_both_modes {} {
    global flow_hold_margin
    repair_timing -hold -hold_margin $flow_hold_margin
    read_flow_sdc
    set_false_path -hold -to [get_pins */SE]
    repair_timing -hold -hold_margin $flow_hold_margin
    unset_reset_exceptions
    read_sdc constraints/shift.sdc
    puts [format "shift hold before repair: %.1f ps" [worst_hold_slack]]
    repair_timing -hold -hold_margin $flow_hold_margin
    puts [format "shift hold after repair: %.1f ps" [worst_hold_slack]]
    read_func_sdc
}

proc unset_reset_exceptions {} {
    foreach port {rst_core_n rst_fab_n} {
        unset_path_exceptions -setup -from [get_ports $port]
        unset_path_exceptions -hold -from [get_ports $port]
    }
}

proc worst_hold_slack {} {
    set worst 1e9
    foreach corner {slow fast} {
        foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1] {
            set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
        }
    }
    return $worst
}

proc set_flow_dont_use {} {
    global dont_use
    foreach pattern $dont_use {
        set cells [get_lib_cells -quiet */$pattern]
        if {[llength $cells]} { set_dont_use $cells }
    }
}

# Stage report: slack per clock at each corner, worst paths, instance counts
proc report_stage {stage} {
    global report_dir
    set handle [open $report_dir/${stage}_timing.txt w]
    foreach corner {slow fast} {
        foreach clock {clk_core clk_fab} {
            set side [expr {$corner eq "slow" ? "max" : "min"}]
            set worst ""
            foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] {
                set target [$path_end target_clk]
                if {$target eq "NULL" || [get_name $target] ne $clock} continue
                set slack [$path_end slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
            }
            set total 0.0
            set count 0
            foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -unique_paths_to_endpoint] {
                set target [$path_end target_clk]
                if {$target eq "NULL" || [get_name $target] ne $clock} continue
                set total [expr {$total + [$path_end slack]}]
                incr count
            }
            if {$worst eq ""} { set worst 0.0 }
            puts $handle [format "%s %s %s wns_ps %.1f tns_ps %.1f failing_endpoints %d" $corner $side $clock \
                [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $count]
        }
    }
    close $handle

    report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_paths.txt
    report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $report_dir/${stage}_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt
    check_setup -verbose > $report_dir/${stage}_check_setup.txt

    set counts [dict create instances 0 macros 0 taps 0 buffers 0 inverters 0 flops 0 clock_gates 0 slvt 0 fill 0 std_cells 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master] || [string match DECAP* $master]} { dict incr counts fill; continue }
        dict incr counts instances
        if {[[$inst getMaster] isBlock]} { dict incr counts macros; continue }
        if {[string match TAPCELL* $master]} { dict incr counts taps; continue }
        dict incr counts std_cells
        if {[regexp {^(BUF|HB)} $master]} { dict incr counts buffers }
        if {[string match INV* $master]} { dict incr counts inverters }
        if {[string match SDF* $master] || [string match DFF* $master]} { dict incr counts flops }
        if {[string match ICG* $master]} { dict incr counts clock_gates }
        if {[string match *_ASAP7_75t_SL $master]} { dict incr counts slvt }
    }
    set handle [open $report_dir/${stage}_cells.txt w]
    dict for {key value} $counts { puts $handle "$key $value" }
    puts $handle [format "slvt_share_pct %.1f" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts std_cells])}]]
    close $handle
    puts [exec cat $report_dir/${stage}_timing.txt]
    puts [exec cat $report_dir/${stage}_cells.txt]
}
