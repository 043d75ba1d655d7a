# Release 1.2 ECO: the PORT_STOP register, hand-mapped onto release 1.1's final database
source flow/setup.tcl
set start_dir $::env(ECO_START_DIR)
set start_odb $start_dir/7_final.odb
load_stage $start_odb
source $start_dir/rule_set.tcl
file copy -force $start_dir/rule_set.tcl $build_dir/rule_set.tcl
set ::clock_tree_built 1
read_func_sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $start_dir/7_final.spef
read_spef -corner fast $start_dir/7_final.spef
set_flow_dont_use
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc eco_error {message} {
    error "eco port_stop: $message"
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { eco_error "no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { eco_error "no net $name" }
    return $net
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { eco_error "[$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_register {inst} {
    return [string match SDFH* [master_of $inst]]
}

# The net ahead of a chain of buffers
proc through_buffers {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [master_of [$driver getInst]]]} { return $net }
        set net [pin_net [$driver getInst] A]
    }
    eco_error "buffer chain at [$net getName] does not end"
}

# Nets in the fan-in of a net within some gates, buffers not counted, registers not entered
proc fanin_nets {net depth} {
    set net [through_buffers $net]
    set nets [list [$net getName]]
    set driver [driver_of $net]
    if {$depth == 0 || $driver eq "" || [is_register [$driver getInst]]} { return $nets }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets {*}[fanin_nets [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return [lsort -unique $nets]
}

# Registers in the fan-in of a net
proc fanin_registers {net depth} {
    set net [through_buffers $net]
    set driver [driver_of $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {[is_register $inst]} { return [list [$inst getName]] }
    if {$depth == 0} { return {} }
    set registers {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend registers {*}[fanin_registers [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return [lsort -unique $registers]
}

# Registers by their RTL names, without the suffix that synthesis gives the cell kind
set registers_by_name [dict create]
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    dict set registers_by_name [lindex [split [$inst getName] {$}] 0] $inst
}
proc find_register {name} {
    if {![dict exists $::registers_by_name $name]} { eco_error "no register $name" }
    return [dict get $::registers_by_name $name]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Write decode of the PACE and WRR registers. Each clock-gate enable is the core reset OR'ed
# with register_write and the address decode. The reset is the enable drivers' shared B input,
# and register_write the one other net shared by all 32 enable cones within three gates.
set enable_drivers {}
set enable_cones {}
foreach unit {u_pace_gate u_wrr_gate} {
    for {set port 0} {$port < 16} {incr port} {
        set net [find_net [format {u_config.gen_port_register\[%d\].%s.enable} $port $unit]]
        set driver [driver_of $net]
        if {$driver eq "" || [master_of [$driver getInst]] ne "AO21x1_ASAP7_75t_L"} {
            eco_error "[$net getName] is not driven by an AO21"
        }
        lappend enable_drivers [$driver getInst]
        lappend enable_cones [fanin_nets $net 3]
    }
}
set reset_roots [lsort -unique [lmap inst $enable_drivers { [through_buffers [pin_net $inst B]] getName }]]
if {[llength $reset_roots] != 1} { eco_error "the enable drivers have B inputs from $reset_roots" }
set reset_net [pin_net [lindex $enable_drivers 0] B]
set shared [lindex $enable_cones 0]
foreach cone $enable_cones {
    set kept {}
    foreach name $shared { if {$name in $cone} { lappend kept $name } }
    set shared $kept
}
set reset_cone [fanin_nets [find_net [lindex $reset_roots 0]] 3]
set write_candidates {}
foreach name $shared {
    if {$name in $reset_cone} continue
    lappend write_candidates $name
}
if {[llength $write_candidates] != 1} { eco_error "register_write candidates: $write_candidates" }
set write_net [find_net [lindex $write_candidates 0]]
puts "eco port_stop: core reset [$reset_net getName], register_write [$write_net getName]"

# Command address bits, as the response register loads them
set address {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend address [through_buffers [pin_net [find_register [format {response_address\[%d\]} $bit]] D]]
}

# Write data with the reset folded in, as each PACE register bit loads it
set data {}
for {set bit 0} {$bit < 16} {incr bit} {
    set net [through_buffers [pin_net [find_register [format {pace_rate\[%d\]} $bit]] D]]
    set driver [driver_of $net]
    if {$driver eq "" || [is_register [$driver getInst]]} { eco_error "PACE bit $bit has no data gate" }
    lappend data $net
}

# Read data into the response register
set response {}
for {set bit 0} {$bit < 16} {incr bit} { lappend response [find_register [format {response_data\[%d\]} $bit]] }

# Eligibility of each port: a three-input gate of the in-flight flag, the row-active term and
# the pacer's ready term. An AND3 gives eligible, an OR3 (behind an inverter of the flag) its
# complement. The stop bit joins the pacer term, so that it adds no gate between the row-active
# registers and the grant.
set eligibility {}
for {set port 0} {$port < 16} {incr port} {
    set flag [find_register [format {u_class_sched.in_flight_q\[%d\]} $port]]
    set flag_net [pin_net $flag QN]
    set found {}
    foreach iterm [$flag_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [is_register $inst]} continue
        set kind ""
        if {[master_of $inst] eq "AND3x1_ASAP7_75t_L"} {
            set gate $inst
            set kind and
        } elseif {[string match INV* [master_of $inst]]} {
            foreach load [[pin_net $inst Y] getITerms] {
                if {[$load isInputSignal] && [master_of [$load getInst]] eq "OR3x1_ASAP7_75t_L"} {
                    set gate [$load getInst]
                    set kind or
                }
            }
        }
        if {$kind eq ""} continue
        set pacer ""
        set row ""
        foreach input [$gate getITerms] {
            if {![$input isInputSignal]} continue
            set registers [fanin_registers [$input getNet] 8]
            set from_row [llength [lsearch -all -glob $registers {row_active*}]]
            set bucket [format {u_pacer.gen_bucket\[%d\].} $port]
            set from_pacer [llength [lmap name $registers { expr {[string first $bucket $name] == 0 ? $name : [continue]} }]]
            if {$from_row && !$from_pacer} { set row $input }
            if {$from_pacer && !$from_row && [lsearch -glob $registers *in_flight*] < 0} { set pacer $input }
        }
        if {$pacer ne "" && $row ne "" && [llength [[$pacer getNet] getITerms]] == 2} {
            lappend found [list $kind $gate $pacer]
        }
    }
    if {[llength $found] != 1} { eco_error "port $port: [llength $found] eligibility gates" }
    lappend eligibility [lindex $found 0]
}
puts "eco port_stop: eligibility gates [lmap entry $eligibility { [lindex $entry 1] getName }]"

# Timing of the row-active to grant path before the edits, for the record
set report_handle [open $report_dir/eco_grant_path.txt w]
puts $report_handle "# Worst row-active to grant paths at SS, before the ECO"
close $report_handle
set grant_pins [get_pins -quiet u_class_sched.pointer_q*/D]
report_checks -path_delay max -corner slow -from [get_cells row_active*] -to [all_registers -data_pins] \
    -through [get_pins [lmap entry $eligibility { format %s/Y [[lindex $entry 1] getName] }]] \
    -format full -digits 1 >> $report_dir/eco_grant_path.txt

# Free sites: fill leaves, every start cell is locked, and global routing tracks the change
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] { dict set start_cells [$inst getName] 1 }
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst }
}
global_route -start_incremental

# New cells, placed first at a target point that the detailed placer legalizes nearby
set db [ord::get_db]
set new_cells {}
proc add_cell {master name point} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { eco_error "cannot create $name" }
    $inst setLocation [lindex $point 0] [lindex $point 1]
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $inst
}
# New nets are named port_stop_*, new cells eco_port_stop_*: a netlist reader takes a cell and a
# net of one name for a clash
proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { eco_error "cannot create net $name" }
    return $net
}
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}
proc driver_point {net} {
    set driver [driver_of $net]
    if {$driver eq ""} { eco_error "[$net getName] has no driving cell" }
    return [centre [$driver getInst]]
}
proc mean_point {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Address 0x0002: bits [15:2] and [0] low, bit [1] high
set groups [list [lrange $address 11 15] [lrange $address 6 10] [concat [lrange $address 2 5] [lindex $address 0]]]
set group_nets {}
set index 0
foreach group $groups {
    set point [mean_point [lmap net $group { driver_point $net }]]
    set gate [add_cell OR5x1_ASAP7_75t_L eco_port_stop_address_or_$index $point]
    foreach pin {A B C D E} net $group { connect $gate $pin $net }
    set net [add_net port_stop_address_or_$index]
    connect $gate Y $net
    lappend group_nets $net
    incr index
}
set point [mean_point [lmap net $group_nets { driver_point $net }]]
set gate [add_cell NOR3x1_ASAP7_75t_L eco_port_stop_address_low $point]
foreach pin {A B C} net $group_nets { connect $gate $pin $net }
set low_net [add_net port_stop_address_low]
connect $gate Y $low_net
set gate [add_cell AND2x4_ASAP7_75t_L eco_port_stop_address_hit [mean_point [list $point [driver_point [lindex $address 1]]]]]
connect $gate A $low_net
connect $gate B [lindex $address 1]
set hit_net [add_net port_stop_address_hit]
connect $gate Y $hit_net

# Load enable: the core reset, or register_write at the PORT_STOP address
set point [mean_point [list [driver_point $write_net] [driver_point $hit_net] [driver_point $reset_net]]]
set gate [add_cell AO21x2_ASAP7_75t_L eco_port_stop_enable $point]
connect $gate A1 $write_net
connect $gate A2 $hit_net
connect $gate B $reset_net
set enable_net [add_net port_stop_enable]
connect $gate Y $enable_net
set gate [add_cell INVx3_ASAP7_75t_L eco_port_stop_enable_n $point]
connect $gate A $enable_net
set enable_n_net [add_net port_stop_enable_n]
connect $gate Y $enable_n_net

# Clock and scan enable of the nearest ungated clk_core register
proc nearest_leaf_register {point} {
    set best ""
    set best_distance 0
    foreach inst [dict values $::registers_by_name] {
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || ![string match clknet_leaf_*clk_core* [$clock getName]]} continue
        set gap [distance $point [centre $inst]]
        if {$best eq "" || $gap < $best_distance} {
            set best $inst
            set best_distance $gap
        }
    }
    if {$best eq ""} { eco_error "no clk_core leaf register" }
    return $best
}

# Per port: the stop flop with its load-enable mux, the read term and the eligibility term
set stop_flops {}
for {set bit 0} {$bit < 16} {incr bit} {
    lassign [lindex $eligibility $bit] kind eligible_gate pacer_pin
    set read_point [centre [lindex $response $bit]]
    set gate_point [centre $eligible_gate]
    set data_net [lindex $data $bit]
    set point [mean_point [list $read_point $gate_point [driver_point $data_net]]]

    set flop [add_cell SDFHx1_ASAP7_75t_L [format {port_stop\[%d\]$_SDFFE_PP0P_} $bit] $point]
    set neighbour [nearest_leaf_register $point]
    connect $flop CLK [pin_net $neighbour CLK]
    connect $flop SE [pin_net $neighbour SE]
    set stop_n_net [add_net [format {port_stop_n\[%d\]} $bit]]
    connect $flop QN $stop_n_net
    lappend stop_flops $flop

    set inverter [add_cell INVx1_ASAP7_75t_L eco_port_stop_inv_$bit $point]
    connect $inverter A $stop_n_net
    set stop_net [add_net [format {port_stop_bit\[%d\]} $bit]]
    connect $inverter Y $stop_net

    set mux [add_cell AO22x1_ASAP7_75t_L eco_port_stop_next_$bit $point]
    connect $mux A1 $enable_net
    connect $mux A2 $data_net
    connect $mux B1 $enable_n_net
    connect $mux B2 $stop_net
    set next_net [add_net [format {port_stop_next\[%d\]} $bit]]
    connect $mux Y $next_net
    connect $flop D $next_net

    # Read data: PORT_STOP is the only source at its address, so its term is OR'ed in last
    set register [lindex $response $bit]
    set old_net [pin_net $register D]
    set gate [add_cell AO21x1_ASAP7_75t_L eco_port_stop_read_$bit $read_point]
    connect $gate A1 $hit_net
    connect $gate A2 $stop_net
    connect $gate B $old_net
    set read_net [add_net [format {port_stop_read\[%d\]} $bit]]
    connect $gate Y $read_net
    connect $register D $read_net

    # Eligibility: the pacer term of an AND3 is ready, of an OR3 its complement
    set ready_net [$pacer_pin getNet]
    set joined_net [add_net [format {port_stop_ready\[%d\]} $bit]]
    if {$kind eq "and"} {
        set gate [add_cell AND2x2_ASAP7_75t_L eco_port_stop_ready_$bit $gate_point]
        connect $gate A $ready_net
        connect $gate B $stop_n_net
    } else {
        set gate [add_cell OR2x2_ASAP7_75t_L eco_port_stop_ready_$bit $gate_point]
        connect $gate A $ready_net
        connect $gate B $stop_net
    }
    connect $gate Y $joined_net
    $pacer_pin disconnect
    $pacer_pin connect $joined_net
}
puts "eco port_stop: [llength $new_cells] cells added by the edit"
detailed_placement

# Scan: each stop flop joins a clk_core chain just ahead of the nearest chain member, and the
# chains that were shorter take more flops, so that their lengths stay within one of each other
set order [dict create]
set handle [open $start_dir/reports/scan_order.txt]
# Register names hold backslashes, so report lines are split, never read as lists
while {[gets $handle line] >= 0} {
    lassign [split $line " "] chain name
    dict lappend order $chain $name
}
close $handle
set core_chains {}
set handle [open $start_dir/reports/scan_chains.txt]
while {[gets $handle line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "chain" && [lindex $fields 3] eq "clk_core"} { lappend core_chains [lindex $fields 1] }
}
close $handle
set total [llength $stop_flops]
foreach chain $core_chains { incr total [llength [dict get $order $chain]] }
set quota [dict create]
set sorted [lsort -command {apply {{a b} {
    expr {[llength [dict get $::order $a]] - [llength [dict get $::order $b]]}
}}} $core_chains]
set rank 0
foreach chain $sorted {
    set target [expr {$total / [llength $core_chains] + ($rank < $total % [llength $core_chains] ? 1 : 0)}]
    dict set quota $chain [expr {$target - [llength [dict get $order $chain]]}]
    incr rank
}
if {[tcl::mathop::+ {*}[dict values $quota]] != [llength $stop_flops] || [tcl::mathfunc::min {*}[dict values $quota]] < 0} {
    eco_error "chain quotas [dict get $quota] do not add up"
}
# Shortest hop first over all flops and chain members, so that no flop takes a long hop for
# the sake of an earlier one
set member_points [dict create]
foreach chain $core_chains {
    dict set member_points $chain [lmap name [dict get $order $chain] { centre [find_inst $name] }]
}
set waiting $stop_flops
while {[llength $waiting]} {
    set best ""
    foreach flop $waiting {
        set point [centre $flop]
        foreach chain $core_chains {
            if {[dict get $quota $chain] <= 0} continue
            set points [dict get $member_points $chain]
            for {set index 1} {$index < [llength $points]} {incr index} {
                set gap [distance $point [lindex $points $index]]
                if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $flop $chain $index] }
            }
        }
    }
    lassign $best gap flop chain index
    set members [dict get $order $chain]
    set next [find_inst [lindex $members $index]]
    connect $flop SI [pin_net $next SI]
    connect $next SI [pin_net $flop QN]
    dict set order $chain [linsert $members $index [$flop getName]]
    dict set member_points $chain [linsert [dict get $member_points $chain] $index [centre $flop]]
    dict incr quota $chain -1
    set waiting [lsearch -all -inline -not -exact $waiting $flop]
    puts [format "eco port_stop: %s into chain %d ahead of %s (%.1f um)" [$flop getName] $chain [$next getName] \
        [expr {double($gap) / $dbu}]]
}
file mkdir $report_dir
file copy -force $start_dir/reports/scan_chains.txt $report_dir/scan_chains_start.txt
set handle [open $report_dir/scan_chains.txt w]
set source [open $start_dir/reports/scan_chains.txt]
set longest 0
while {[gets $source line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "chain"} {
        set members [dict get $order [lindex $fields 1]]
        set length [llength $members]
        if {[lindex $fields 9] ne [lindex $members 0] || [lindex $fields 11] ne [lindex $members end]} {
            eco_error "chain [lindex $fields 1] has new ends"
        }
        set line [join [lreplace [lreplace $fields 7 7 $length] 5 5 $length] " "]
        set longest [expr {max($longest, $length)}]
    } elseif {[lindex $fields 0] eq "longest_chain"} {
        set line "longest_chain $longest"
    }
    puts $handle $line
}
close $source
close $handle
set handle [open $report_dir/scan_order.txt w]
dict for {chain members} $order {
    foreach name $members { puts $handle "$chain $name" }
}
close $handle

# Hold in both modes, as the routed stage's ECO repairs it: the new scan hops have no cell
# between two flops, and the flow's hold repair ran before them. The guard is release 1.1's
# ECO guard, since the other nets carry extracted parasitics already.
set_parasitics
set eco_hold_margin 2
proc report_slacks {label} {
    set setup [worst_setup_slack]
    set hold [worst_hold_slack]
    read_flow_sdc
    set_false_path -hold -to [get_pins */SE]
    set scan_hold [worst_hold_slack]
    unset_reset_exceptions
    read_sdc constraints/shift.sdc
    set shift_hold [worst_hold_slack]
    read_func_sdc
    puts [format "eco port_stop: %s setup %.1f ps, hold %.1f ps, scan hold %.1f ps, shift hold %.1f ps" \
        $label $setup $hold $scan_hold $shift_hold]
}
proc worst_setup_slack {} {
    set worst 1e9
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
    }
    return $worst
}
report_slacks "after the edit"
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $report_dir/eco_hold_edit.txt
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1 > $report_dir/eco_setup_edit.txt
set flow_hold_margin $eco_hold_margin
repair_hold_both_modes
report_slacks "after hold repair"
detailed_placement
foreach inst $locked { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
global_connect
check_placement -verbose

# Only the nets of the new cells lose their wires and are routed again, since every changed
# connection has a new cell on it. Release 1.1's ECO also rerouted the nets of the neighbours
# within 2 um, for pin access: around these 93 cells that took 3,742 nets, and the router
# still had 1,154 violations at 80% of its second pass, after 40 minutes. The wire-altered flag
# is no guide either, because it is set on most nets of the start database (with it, 46,233 nets
# lost their wires). The clock trunk is held as in the routed stage.
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} { lappend added $inst }
}
set touched [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
source flow/trunk_stacks.tcl
set trunk [dict create]
foreach net [trunk_nets $block] { dict set trunk [$net getName] 1 }
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $trunk [$net getName]]} continue
    if {[dict exists $touched [$net getName]]} {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr rerouted
    }
}
puts "eco port_stop: [llength $added] cells added, $rerouted nets routed again"
set handle [open $report_dir/eco_cells.txt w]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $handle [format "%s %s %.3f %.3f" [$inst getName] [master_of $inst] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $handle
global_route -end_incremental
set fill_masters {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL}
filler_placement $fill_masters
global_connect
trunk_stacks_import $block $start_odb
trunk_clear_access_points $block
trunk_hold_add $block
detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1
trunk_hold_remove
trunk_stacks_import $block $start_odb

# Final database, DEF and netlist, then extraction and the final reports
write_db $build_dir/7_final.odb
write_def $build_dir/7_final.def
write_verilog $build_dir/7_final.v
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/7_final.spef
report_stage 7_final
report_slacks "routed"
set report_handle [open $report_dir/eco_grant_path.txt a]
puts $report_handle "\n# Worst row-active to grant paths at SS, after the ECO"
close $report_handle
report_checks -path_delay max -corner slow -from [get_cells row_active*] -to [all_registers -data_pins] \
    -through [get_pins [lmap entry $eligibility { format %s/Y [[lindex $entry 1] getName] }]] \
    -format full -digits 1 >> $report_dir/eco_grant_path.txt
