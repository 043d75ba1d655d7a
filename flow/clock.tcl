# Clock trees of fosston_vcs: a placed clk_core trunk, leaves by the tree builder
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
set root_buffer BUFx16f_ASAP7_75t_L
set macro_clock_buffer BUFx4f_ASAP7_75t_L

# Macro clock pins leave the tree builder's view and come back on an early tap
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getName] ni {clk_core clk_fab}} { error "macro clock [$inst getName] on [$net getName]" }
        lappend macro_clocks [list $iterm [$net getName]]
        $iterm disconnect
    }
}

proc add_buffer {master name x y} {
    global block dbu
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}

# Trunk regions: the west part in four quarters, the arm in two halves, so that no tap
# carries more than about a quarter of the registers
proc trunk_region {x y} {
    global width height notch_x
    if {$x >= $notch_x} {
        return [expr {$x < ($notch_x + $width) / 2.0 ? "arm_west" : "arm_east"}]
    }
    set side [expr {$y >= $height / 2.0 ? "north" : "south"}]
    return [expr {$x < 0.45 * $notch_x ? "west_$side" : "centre_$side"}]
}

set core_net [$block findNet clk_core]
set region_sinks [dict create]
foreach iterm [$core_net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq "NULL"} continue
    lassign [$iterm getAvgXY] found x y
    set region [trunk_region [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    dict lappend region_sinks $region [list $iterm $x $y]
}

# Root by the clk_core pin at the notch's inner corner; each tap at its region's centroid
set root [add_buffer $root_buffer clk_core_trunk_root [expr {$notch_x + 1.0}] [expr {$notch_y - 2.0}]]
[$root findITerm A] connect $core_net
set trunk_net [[$root findITerm Y] getNet]
set tap_nets [dict create]
dict for {region sinks} $region_sinks {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    set count [llength $sinks]
    set tap [add_buffer $trunk_buffer clk_core_trunk_$region \
        [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
    [$tap findITerm A] connect $trunk_net
    set tap_net [[$tap findITerm Y] getNet]
    dict set tap_nets $region $tap_net
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $tap_net
    }
    puts "clock trunk: tap $region with $count sinks"
}
detailed_placement

# Leaves under the taps, the gated nets and clk_fab
set leaf_nets [dict values $tap_nets]
lappend leaf_nets [$block findNet clk_fab]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_master} { lappend leaf_nets [[$inst findITerm GCLK] getNet] }
}
set leaf_names {}
foreach net $leaf_nets { lappend leaf_names [$net getName] }
clock_tree_synthesis -clk_nets [join $leaf_names " "] -root_buf $trunk_buffer -buf_list $trunk_buffer \
    -sink_clustering_enable -balance_levels
write_db $build_dir/5_clock_tree.odb

set ::clock_tree_built 1
read_func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock path of a register: its tap (none for clk_fab), the free-running nets between the
# register and the tap or the clock port, and its branch point. The branch point is the
# nearest clock gate above the register, or else the buffer that hangs on the tap.
proc clock_path {iterm} {
    set nets {}
    set gate ""
    set below_tap ""
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        lappend nets $net
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
        if {$driver eq "" || [string match clk_core_trunk_* [$driver getName]]} {
            set branch [expr {$gate ne "" ? $gate : $below_tap}]
            return [list $driver $nets $branch]
        }
        set below_tap $iterm
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set nets {}
            if {$gate eq ""} { set gate [$driver findITerm CLK] }
            set iterm [$driver findITerm CLK]
        } else {
            set iterm [$driver findITerm A]
        }
    }
    return [list "" $nets ""]
}

set branch_registers [dict create]
set domain_nets [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [clock_path [$inst findITerm CLK]] driver nets branch
    set domain [expr {$driver eq "" ? "clk_fab" : "clk_core"}]
    if {$driver ne "" && $branch ne ""} {
        dict lappend branch_registers "[[$branch getInst] getName]/[[$branch getMTerm] getName]" [$inst getName]/CLK
    }
    foreach net $nets { dict set domain_nets $domain [$net getName] 1 }
}

proc latest_arrival {pins} {
    set latest 0.0
    foreach pin $pins { set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}] }
    return $latest
}

# Branch balancing. The tree builder balances each tap's leaves, but the registers behind a
# clock gate come out 50 to 80 ps after the free-running ones, and a small tap comes out
# early. A branch point whose registers see the clock more than 20 ps before the target gets
# delay buffers ahead of it. One BUFx4 adds about 30 ps at the slow corner, and more once its
# wires are estimated, so the target sits 15 ps under the latest branch to hold the insertion
# delay.
set delay_buffer BUFx4_ASAP7_75t_L
set branch_latest [dict create]
dict for {branch pins} $branch_registers { dict set branch_latest $branch [latest_arrival $pins] }
set target [expr {[tcl::mathfunc::max {*}[dict values $branch_latest]] - 15.0}]
set delay_buffers 0
set index 0
dict for {branch pins} $branch_registers {
    incr index
    set pin_name [file tail $branch]
    set inst [$block findInst [file dirname $branch]]
    lassign [[$inst findITerm $pin_name] getAvgXY] found branch_x branch_y
    for {set step 1} {$step <= 6} {incr step} {
        if {$target - [latest_arrival $pins] <= 20.0} break
        insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $branch] \
            -location [list [expr {$branch_x / double($dbu) - 1.0 * $step}] [expr {$branch_y / double($dbu)}]] \
            -buffer_name clock_delay_${index}_$step -net_name clock_delay_${index}_${step}_out
        [[$inst findITerm $pin_name] getNet] setSigType CLOCK
        incr delay_buffers
    }
}
detailed_placement
estimate_parasitics -placement
puts [format "branch balance: %d branches, %d delay buffers, target %.1f ps" \
    [dict size $branch_registers] $delay_buffers $target]

# Early macro taps: each macro clock pin gets its own buffer, fed from the free-running clock
# net that brings the pin about 45 ps ahead of the registers that drive the macro's inputs.
# The buffer keeps the macro pin off the trunk nets, which must stay on M6 and M7. In run R3
# the leads rose by 2 to 23 ps from this stage to sign-off, so 45 ps here lands inside the 30
# to 100 ps that the macros accept.
set macro_lead 45.0
set domain_registers [dict create]
foreach clock {clk_core clk_fab} {
    foreach pin [all_registers -clock $clock -clock_pins] { dict set domain_registers $clock [get_full_name $pin] 1 }
}

# Candidate sources by the arrival that the model gives at the pin
proc macro_candidates {domain goal pin_x pin_y buffer_delay wire_delay} {
    global block dbu domain_nets
    set ranked {}
    foreach name [dict keys [dict get $domain_nets $domain]] {
        set net [$block findNet $name]
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver ne ""} {
            lassign [$driver getAvgXY] found driver_x driver_y
            set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        } else {
            # The clk_fab port net is the only source early enough for the status FIFO's write
            # clock, since that tree is a single level
            set bterm [lindex [$net getBTerms] 0]
            if {$bterm eq ""} continue
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set arrival 0.0
        }
        set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
        set estimate [expr {$arrival + $wire_delay * $distance + $buffer_delay}]
        lappend ranked [list [expr {abs($estimate - $goal) + 0.01 * $distance}] $net $arrival $distance]
    }
    return [lsort -real -index 0 $ranked]
}

set macro_taps {}
foreach entry $macro_clocks {
    lassign $entry iterm domain
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    set inputs [get_pins -quiet [$inst getName]/* -filter "direction == input"]
    set launch {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[dict exists $domain_registers $domain [get_full_name $start]]} { lappend launch $start }
    }
    if {[llength $launch] == 0} { error "no $domain registers drive [$inst getName]" }
    set mean 0.0
    foreach pin $launch { set mean [expr {$mean + [get_property $pin arrival_max_rise]}] }
    set mean [expr {$mean / [llength $launch]}]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set buffer [add_buffer $macro_clock_buffer [$inst getName]_${pin_name}_clock \
        [expr {$pin_x / double($dbu) - 2.0}] [expr {$pin_y / double($dbu)}]]
    $iterm connect [[$buffer findITerm Y] getNet]
    lappend macro_taps [list $inst $pin_name $buffer $domain $mean $pin_x $pin_y]
}

# The BUFx4f takes about 60 ps into a macro clock pin at SS, and the wire from a distant
# source adds up to 45 ps, so a fixed guess missed the lead by up to 50 ps in run R3. The
# model learns both from every trial: the three best candidates of each pin are connected
# and timed, and the one nearest the lead stays.
set buffer_delay_sum 0.0
set wire_delay_sum 0.0
set distance_sum 0.0
set trials 0
foreach tap $macro_taps {
    lassign $tap inst pin_name buffer domain mean pin_x pin_y
    set pin [get_pins [$inst getName]/$pin_name]
    set tried [dict create]
    set best ""
    for {set round 0} {$round < 3} {incr round} {
        set buffer_delay [expr {$trials ? $buffer_delay_sum / $trials : 60.0}]
        set wire_delay [expr {$distance_sum > 0.0 ? $wire_delay_sum / $distance_sum : 0.1}]
        foreach candidate [macro_candidates $domain [expr {$mean - $macro_lead}] $pin_x $pin_y $buffer_delay $wire_delay] {
            lassign $candidate cost source source_arrival distance
            if {![dict exists $tried [$source getName]]} break
        }
        dict set tried [$source getName] 1
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $source
        estimate_parasitics -placement
        set input_arrival [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
        set arrival [get_property $pin arrival_max_rise]
        set buffer_delay_sum [expr {$buffer_delay_sum + $arrival - $input_arrival}]
        set wire_delay_sum [expr {$wire_delay_sum + $input_arrival - $source_arrival}]
        set distance_sum [expr {$distance_sum + $distance}]
        incr trials
        set lead [expr {$mean - $arrival}]
        if {$best eq "" || abs($lead - $macro_lead) < abs($best_lead - $macro_lead)} {
            set best $source
            set best_lead $lead
        }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
    puts [format "macro clock: %s/%s from %s, lead %.1f ps on launch registers at %.1f ps" \
        [$inst getName] $pin_name [$best getName] $best_lead $mean]
}
detailed_placement
estimate_parasitics -placement

# The router keeps a clock net on the trunk layers only when the net is marked as a clock and
# reaches no register clock pin. The port nets come out of synthesis as signals, so every net
# from the clock ports down to the register and macro clock pins is marked here.
proc mark_clock_nets {} {
    global block
    set marked 0
    set pending [list [$block findNet clk_core] [$block findNet clk_fab]]
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[$net getSigType] ne "CLOCK"} { $net setSigType CLOCK; incr marked }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} continue
            if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return [list [dict size $seen] $marked]
}
puts [format "clock nets: %d, %d marked as clock" {*}[mark_clock_nets]]

# With TRUNK_SCHEME=1 or 2, trunk cells move clear of the M5 straps and M6 bundles, locked and
# padded from here on
if {$trunk_scheme} {
    source flow/trunk_cells.tcl
    trunk_cells_place $block
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
}

# Electrical repair and setup at the slow corner
repair_design
repair_timing -setup -repair_tns 100

# Hold at both corners in both modes
repair_hold_both_modes
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
puts [format "clock nets after repair: %d, %d marked as clock" {*}[mark_clock_nets]]

# Trunk nets reach no register, clock gate or macro clock pin. The global router kept the
# clock layers only for the trunk nets that carry a non-default rule, which the tree builder
# gives to its own upper nets, and routed the trunk and delay nets built here on M4 and M5.
# Those get the same double spacing.
create_ndr -name clock_trunk -spacing *2 -width *1
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
    set loads 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ([regexp {^(SDF|DFF|ICG)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")} {
            incr sinks
        }
    }
    if {$loads && !$sinks} {
        $net setNonDefaultRule $trunk_rule
        incr trunk_nets
    }
}
puts "clock trunk rule on $trunk_nets more nets"

estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/5_clock_skew.txt
report_stage 5_clock
write_db $build_dir/5_clock.odb
