# Scan stitching by placement, sourced by flow/place.tcl after global placement.
# One clock domain a chain: scan_in[0] to scan_out[0] on clk_fab, [7:1] on clk_core.
# SDFH has only QN, so every stage inverts.
set block [ord::get_db_block]
set chain_ports {clk_fab {0} clk_core {1 2 3 4 5 6 7}}
set band_height 10.0

proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return ""
}

# Clock port behind a flop's clock pin, through clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq ""} { return "" }
        if {[string match *dbBTerm* $driver]} { return [$driver getName] }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] ne $::clock_gate_master} { return "" }
        set iterm [$inst findITerm CLK]
    }
    return ""
}

# Source of a D pin through buffers and inverters: a flop instance, a port name, or ""
proc data_source {iterm} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq ""} { return "" }
        if {[string match *dbBTerm* $driver]} { return [$driver getName] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return $inst }
        if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
        set iterm [$inst findITerm A]
    }
    return ""
}

# Flops by domain
set domain_of {}
set flops {clk_fab {} clk_core {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni {clk_fab clk_core}} { error "scan stitch: [$inst getName] is clocked from '$root'" }
    dict set domain_of [$inst getName] $root
    dict lappend flops $root $inst
}

# Synchronizer first stages take their D from the other domain or from a pin. Each is
# kept just ahead of the flop that it feeds, so that no chain ends on one.
set first_stages {}
set follower {}
foreach inst [$block getInsts] {
    if {![dict exists $domain_of [$inst getName]]} continue
    set source [data_source [$inst findITerm D]]
    if {$source eq ""} continue
    if {[string match *dbInst* $source]} {
        set source_domain [dict get $domain_of [$source getName]]
        if {$source_domain ne [dict get $domain_of [$inst getName]]} {
            dict set first_stages [$inst getName] 1
        } elseif {[dict exists $first_stages [$source getName]] || [string match *stage1_q* [$source getName]]} {
            dict set follower [$source getName] $inst
        }
    } elseif {$source in {rst_core_n rst_fab_n}} {
        dict set first_stages [$inst getName] 1
    }
}
foreach name [dict keys $domain_of] {
    if {[string match *stage1_q* $name]} { dict set first_stages $name 1 }
}
dict for {name next} $follower {
    if {![dict exists $first_stages $name]} { dict unset follower $name }
}

set dbu [$block getDefUnits]
proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

set report [open $report_dir/scan_chains.txt w]
set order_file [open $report_dir/scan_order.txt w]
set longest 0
set chain_count 0
dict for {domain ports} $chain_ports {
    # Units: a first stage with its follower, or a single flop, in serpentine order
    set followers {}
    dict for {name next} $follower { dict set followers [$next getName] 1 }
    set units {}
    foreach inst [dict get $flops $domain] {
        set name [$inst getName]
        if {[dict exists $followers $name]} continue
        set unit [list $inst]
        if {[dict exists $follower $name]} { lappend unit [dict get $follower $name] }
        lassign [location $inst] x y
        set band [expr {int($y / ($band_height * $dbu))}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend units [list $band $key $unit]
    }
    set units [lsort -integer -index 1 $units]
    set units [lsort -integer -index 0 $units]
    set ordered {}
    foreach unit $units { lappend ordered {*}[lindex $unit 2] }

    # Cut the serpentine into chains of equal length
    set count [llength $ports]
    set total [llength $ordered]
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set stop [expr {($chain + 1) * $total / $count}]
        set members [lrange $ordered $start [expr {$stop - 1}]]
        set start $stop
        if {![llength $members]} { error "scan stitch: chain $chain of $domain is empty" }

        # No chain ends on a synchronizer's first stage
        set last [expr {[llength $members] - 1}]
        while {$last >= 0 && [dict exists $first_stages [[lindex $members $last] getName]]} { incr last -1 }
        if {$last < 0} { error "scan stitch: chain of $domain holds only synchronizer first stages" }
        if {$last != [llength $members] - 1} {
            set tail [lindex $members $last]
            set members [concat [lreplace $members $last $last] [list $tail]]
        }

        set port_index [lindex $ports $chain]
        set scan_in [$block findBTerm "scan_in\[$port_index\]"]
        set scan_out [$block findBTerm "scan_out\[$port_index\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$port_index\]"]
            $scan_in connect $previous
        }
        foreach inst $members {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                $output connect $previous
            }
            puts $order_file "$port_index [$inst getName]"
        }

        # The RTL ties scan_out low: move the port onto the chain's last QN
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        if {$tied ne "NULL" && [$tied getBTermCount] == 0} {
            set loads 0
            set tie ""
            foreach iterm [$tied getITerms] {
                if {[$iterm isOutputSignal]} { set tie [$iterm getInst] } else { incr loads }
            }
            if {$loads == 0} {
                if {$tie ne ""} { odb::dbInst_destroy $tie }
                odb::dbNet_destroy $tied
            }
        }

        set length [llength $members]
        set longest [expr {max($longest, $length)}]
        incr chain_count
        puts $report "chain $port_index domain $domain length $length inversions $length first [[lindex $members 0] getName] last [[lindex $members end] getName]"
    }
}
puts $report "chains $chain_count"
puts $report "longest_chain $longest"
puts $report "synchronizer_first_stages [dict size $first_stages]"
close $report
close $order_file
puts "scan stitch: $chain_count chains, longest $longest"
