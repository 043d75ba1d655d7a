# ECO round on the routed database: timing repair on extracted parasitics, or the edits in ECO_TCL
source flow/setup.tcl
load_stage $build_dir/6_route.odb
source $build_dir/rule_set.tcl
set ::clock_tree_built 1
read_func_sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $build_dir/6_route.spef
read_spef -corner fast $build_dir/6_route.spef
set_flow_dont_use

# The repairs size new buffers by the platform's wire values; the routed nets keep their
# extracted parasitics
set_parasitics
set block [ord::get_db_block]

# Macro leads on the routed wires. A macro clock pin must see the clock 30 to 100 ps ahead of
# the mean arrival at the registers that drive its inputs (specification, Macro taps), and
# routing can move the registers' arrival by 20 ps. A lead under 35 ps gets the SLVT flavour of
# the pin's own clock buffer, which keeps its footprint and its wires.
set lead_floor 35.0
source flow/clock_trace.tcl
set domain_registers [dict create]
foreach domain {clk_core clk_fab} {
    foreach pin [all_registers -clock $domain -clock_pins] { dict set domain_registers $domain [get_full_name $pin] 1 }
}
set lead_swaps 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
        set driver ""
        foreach candidate [[$iterm getNet] getITerms] { if {[$candidate isOutputSignal]} { set driver [$candidate getInst] } }
        if {$driver eq "" || [[$driver getMaster] getName] ne "BUFx4f_ASAP7_75t_L"} continue
        set macro_pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set domain [clock_port_above $iterm]
        if {$domain ni {clk_core clk_fab}} continue
        set inputs [get_pins -quiet [$inst getName]/* -filter "direction == input"]
        set launch {}
        foreach start [get_fanin -to $inputs -startpoints_only -flat] {
            if {[dict exists $domain_registers $domain [get_full_name $start]]} { lappend launch [get_property $start arrival_max_rise] }
        }
        if {[llength $launch] == 0} continue
        set lead [expr {[tcl::mathop::+ {*}$launch] / [llength $launch] - [get_property $macro_pin arrival_max_rise]}]
        if {$lead < $lead_floor} {
            $driver swapMaster [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
            incr lead_swaps
            puts [format "eco: %s lead %.1f ps, its clock buffer %s to SLVT" [get_full_name $macro_pin] $lead [$driver getName]]
        }
    }
}

# Violations left by routing: setup at the slow corner, hold at either corner, DRC markers
proc worst_slack {side} {
    set worst 1e9
    foreach corner {slow fast} {
        foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1] {
            set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
        }
    }
    return $worst
}
set setup_slack [worst_slack max]
set hold_slack [worst_slack min]
read_flow_sdc
set_false_path -hold -to [get_pins */SE]
set scan_hold_slack [worst_slack min]
unset_reset_exceptions
read_sdc constraints/shift.sdc
set shift_hold_slack [worst_slack min]
read_func_sdc
set slew_violations [sta::max_slew_violation_count]
set drc_markers 0
if {[file exists $report_dir/6_route_drc.rpt]} {
    set drc_markers [regexp -all -line {^violation type} [exec cat $report_dir/6_route_drc.rpt]]
}
puts [format "eco: setup %.1f ps, hold %.1f ps, scan hold %.1f ps, shift hold %.1f ps, %d slew violations, %d DRC markers" \
    $setup_slack $hold_slack $scan_hold_slack $shift_hold_slack $slew_violations $drc_markers]

# With nothing to repair, the routed database passes on unchanged
if {![info exists ::env(ECO_TCL)] && $setup_slack >= 0 && $hold_slack >= 0 && $scan_hold_slack >= 0 && $shift_hold_slack >= 0
    && $slew_violations == 0} {
    write_db $build_dir/6_eco.odb
    exit
}

# Unchanged cells are locked so that only new and resized cells move
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
}

# The ECO repairs hold with a 2 ps guard, not the 10 ps of the earlier stages. Those stages
# allow for the change from estimated to extracted wires, and here the wires are extracted
# already. In run R3 the 5 ps guard put 104 buffers into the routed rows, and the router could
# not finish around them (DRT-1231 on an untouched flop).
set eco_hold_margin 2
global_route -start_incremental
if {[info exists ::env(ECO_TCL)]} {
    source $::env(ECO_TCL)
} else {
    # A routed wire can slow an edge past the FF library's 320 ps limit where the placement
    # estimate did not, on a long net with many loads
    if {$slew_violations > 0} {
        repair_design -slew_margin 5
    }
    repair_timing -setup -repair_tns 100
    repair_timing -hold -hold_margin $eco_hold_margin
    read_flow_sdc
    set_false_path -hold -to [get_pins */SE]
    repair_timing -hold -hold_margin $eco_hold_margin
    unset_reset_exceptions
    read_sdc constraints/shift.sdc
    repair_timing -hold -hold_margin $eco_hold_margin
    read_func_sdc
    repair_timing -setup -repair_tns 100
}
detailed_placement
foreach inst $locked { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
global_connect

# New cells and their neighbours within 2 um, whose pin access the new cells can take. Clock
# nets keep their wires.
set was_locked [dict create]
foreach inst $locked { dict set was_locked [$inst getName] 1 }
set new_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $was_locked [$inst getName]]} { lappend new_cells $inst }
}
set dbu [$block getDefUnits]
set reach [expr {round(2.0 * $dbu)}]
set touched [dict create]
foreach inst $new_cells {
    set box [$inst getBBox]
    set x_min [expr {[$box xMin] - $reach}]
    set x_max [expr {[$box xMax] + $reach}]
    set y_min [expr {[$box yMin] - $reach}]
    set y_max [expr {[$box yMax] + $reach}]
    foreach neighbour [$block getInsts] {
        if {[[$neighbour getMaster] isBlock]} continue
        set other [$neighbour getBBox]
        if {[$other xMax] < $x_min || [$other xMin] > $x_max || [$other yMax] < $y_min || [$other yMin] > $y_max} continue
        foreach iterm [$neighbour getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} { dict set touched [$net getName] $net }
        }
    }
}
puts "eco: [llength $new_cells] new cells, [dict size $touched] nets around them routed again"

# Those nets, and the nets whose pins moved, lose their wires and are routed again
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL"} continue
    if {[$net isWireAltered] || [dict exists $touched [$net getName]]} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
set fill_masters {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL}
filler_placement $fill_masters
global_connect
if {$trunk_scheme == 1} {
    source flow/trunk_walls.tcl
    trunk_walls_add $block
}
# The stacked trunk is held again, with its wiring copied from the routed database: the
# repairs leave the trunk nets' pins as they were (their cells are locked), but the stage
# reroutes every net whose wire counts as altered
if {$trunk_scheme == 2} {
    source flow/trunk_stacks.tcl
    trunk_stacks_import $block $build_dir/6_route.odb
    trunk_clear_access_points $block
    trunk_hold_add $block
}
detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
if {$trunk_scheme == 1} { trunk_walls_remove }
if {$trunk_scheme == 2} {
    trunk_hold_remove
    trunk_stacks_import $block $build_dir/6_route.odb
}
write_db $build_dir/6_eco.odb
