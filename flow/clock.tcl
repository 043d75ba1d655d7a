# Clock trees of fosston_vcs: a placed clk_core trunk, tree leaves by the tree builder
source flow/setup.tcl
load_stage $build_dir/4_place.odb
source $build_dir/rule_set.tcl
read_func_sdc
set_parasitics
set_flow_dont_use
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set notch_x [expr {(1.0 - $notch_width_share) * $width}]
set notch_y [expr {(1.0 - $notch_height_share) * $height}]
set trunk_buffer BUFx12f_ASAP7_75t_L

# Macro clock pins leave the tree builder's view. They are hung on an early tap after the
# tree, about one leaf tree ahead of the registers that drive their inputs, for macro hold.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}

# Trunk: a root buffer by the clk_core pin at the notch's inner corner, driving three
# taps along the middle band and into the southeast arm
proc add_buffer {name x y} {
    global block dbu trunk_buffer
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}
set core_net [$block findNet clk_core]
set root [add_buffer clk_core_trunk_root [expr {$notch_x + 2.0}] [expr {$notch_y - 3.0}]]
[$root findITerm A] connect $core_net
set trunk_net [[$root findITerm Y] getNet]
set taps [dict create \
    west_far [list [expr {0.15 * $width}] [expr {0.5 * $height}]] \
    west_near [list [expr {0.42 * $width}] [expr {0.5 * $height}]] \
    arm [list [expr {0.80 * $width}] [expr {0.25 * $height}]]]
set tap_nets {}
dict for {name point} $taps {
    set tap [add_buffer clk_core_trunk_$name {*}$point]
    [$tap findITerm A] connect $trunk_net
    dict set tap_nets $name [[$tap findITerm Y] getNet]
}

# Each clk_core sink moves to the tap of its region
set moved 0
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $root} continue
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    if {$x >= $notch_x} { set region arm } elseif {$x < 0.3 * $width} { set region west_far } else { set region west_near }
    $iterm disconnect
    $iterm connect [dict get $tap_nets $region]
    incr moved
}
puts "clock trunk: $moved sinks on [dict size $tap_nets] taps"

# Leaves under the taps, the gated nets and clk_fab
set leaf_nets [dict values $tap_nets]
lappend leaf_nets [$block findNet clk_fab]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_master} { lappend leaf_nets [[$inst findITerm GCLK] getNet] }
}
set leaf_names {}
foreach net $leaf_nets { lappend leaf_names [$net getName] }
clock_tree_synthesis -clk_nets [join $leaf_names " "] -root_buf $trunk_buffer -buf_list $trunk_buffer \
    -sink_clustering_enable

# Macro clock pins go one buffer level above the leaves that clock the nearest register
# of their own branch, about 40 ps ahead of the registers that drive the macro inputs
proc clock_source {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
        if {$driver eq ""} { return $net }
        if {![regexp {^(BUF|CKBUF|HB)} [[$driver getMaster] getName]] || [string match clk_core_trunk_* [$driver getName]]} { return $driver }
        set iterm [$driver findITerm A]
    }
    return ""
}
set branch_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    dict lappend branch_flops [clock_source [$inst findITerm CLK]] $inst
}
foreach entry $macro_clocks {
    lassign $entry iterm net_name
    set inst [$iterm getInst]
    lassign [$inst getLocation] mx my
    if {$net_name eq "clk_core"} {
        set x [expr {$mx / double($dbu)}]
        if {$x >= $notch_x} { set region arm } elseif {$x < 0.3 * $width} { set region west_far } else { set region west_near }
        set branch_net [dict get $tap_nets $region]
        set source [$block findInst clk_core_trunk_$region]
    } else {
        set branch_net [$block findNet $net_name]
        set source ""
        foreach candidate [$branch_net getITerms] { if {[$candidate isOutputSignal]} { set source [$candidate getInst] } }
        if {$source eq ""} { set source $branch_net }
    }
    set target $branch_net
    if {[dict exists $branch_flops $source]} {
        set nearest ""
        set best 0
        foreach flop [dict get $branch_flops $source] {
            lassign [$flop getLocation] fx fy
            set distance [expr {abs($fx - $mx) + abs($fy - $my)}]
            if {$nearest eq "" || $distance < $best} { set nearest $flop; set best $distance }
        }
        set leaf_net [[$nearest findITerm CLK] getNet]
        foreach candidate [$leaf_net getITerms] {
            if {[$candidate isOutputSignal] && [regexp {^(BUF|CKBUF)} [[[$candidate getInst] getMaster] getName]]} {
                set target [[[$candidate getInst] findITerm A] getNet]
            }
        }
    }
    $iterm connect $target
    puts "macro clock: [$inst getName]/[[$iterm getMTerm] getName] on [$target getName]"
}

# Propagated clocks, port budgets against the built tree, then repair
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
read_func_sdc
repair_timing -setup -repair_tns 100

# Hold at the fast corner with the scan paths in view, then functional setup again
read_flow_sdc
repair_timing -hold -hold_margin 5
read_func_sdc
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

report_clock_skew -digits 1 > $report_dir/5_clock_skew.txt
catch {report_clock_latency -digits 1 > $report_dir/5_clock_latency.txt}
report_stage 5_clock
write_db $build_dir/5_clock.odb
