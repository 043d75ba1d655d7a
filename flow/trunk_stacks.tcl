# Stacked clock trunk (TRUNK_SCHEME=2): each trunk pin climbs straight to M6, and the trunk
# runs on M6 and M7 only
#
# The detailed router has no layer range for a net and bends a trunk net's via stacks on M2
# to M5 even with no other net on the die, but a two-pin net from a cell pin to a pin on M6
# right above it comes out as a straight stack. So the trunk is routed apart from the other
# nets, in a scratch session of its own (flow/trunk_stacks_route.tcl):
#   1. stubs: each trunk pin gets an M6 landing on a free M6 track above it, and a two-pin net
#      from the cell pin to a block pin on the landing, routed alone;
#   2. tops: each trunk net gets its landings as block pins and is routed on M6 and M7 only;
#   3. join: stubs, landings (as M6 metal) and tops become the trunk net's wiring.
# The routing stage copies that wiring into its database and holds it while it routes every
# other net: a held net is special, with its wiring as special wires that the router keeps its
# rules from, and its metal on M2 to M5 stands in as obstructions grown for the corner spacing
# (trunk_hold_add). The router drops the wires of special nets, so the trunk wiring is copied
# in again afterwards. The ECO stage holds it the same way.
source flow/trunk_cells.tcl

# Half the landing's length along M6, in um
set trunk_landing_half 0.1
# Largest distance from a pin's centre to its landing track, in um; it keeps the stub inside
# the rule's pin access (the pin's box grown by 0.25 um)
set trunk_landing_reach 0.25
# Free M6 track kept at each end of a landing, in um. The router climbs to M6 beside the
# landing and enters it along the track from either end (in run R9, 1,427 of 1,430 stubs);
# where both ends were taken, a stub beside an M5 strap pair climbed 0.4 um off its pin.
set trunk_landing_lane 0.12

# M6 landings, one per trunk pin: a free M6 track (no reserved-track blockage, no supply and
# no other landing within the spacing, with its lanes) nearest the pin's centre, clear of the
# landings on the tracks beside it where one is. Returns a list of
# {iterm net x0 y0 x1 y1}; a pin without a free track is an error.
proc trunk_landings {block} {
    global trunk_landing_half trunk_landing_reach trunk_landing_lane
    set tech [[$block getDataBase] getTech]
    set dbu [$block getDefUnits]
    set m6 [$tech findLayer M6]
    set width [$m6 getWidth]
    set half [expr {$width / 2}]
    set spacing [$m6 getSpacing]
    set along [expr {round($trunk_landing_half * $dbu)}]
    set reach [expr {round($trunk_landing_reach * $dbu)}]
    set lane [expr {round($trunk_landing_lane * $dbu)}]
    set ys [lsort -integer [[$block findTrackGrid $m6] getGridY]]

    # M6 shapes that a landing must keep clear of: reserved tracks and supply
    set shapes {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M6"} continue
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                    lassign [$sbox getViaXY] vx vy
                    foreach vbox [$via getBoxes] {
                        if {[$vbox getTechLayer] eq "NULL" || [[$vbox getTechLayer] getName] ne "M6"} continue
                        lappend shapes [list [expr {$vx + [$vbox xMin]}] [expr {$vy + [$vbox yMin]}] \
                            [expr {$vx + [$vbox xMax]}] [expr {$vy + [$vbox yMax]}]]
                    }
                } elseif {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getName] eq "M6"} {
                    lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }
    }
    # Blocked spans per track
    set pitch [expr {[lindex $ys 1] - [lindex $ys 0]}]
    set first [lindex $ys 0]
    set blocked [dict create]
    foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        set low [expr {max(0, ($y0 - $half - $spacing - $first) / $pitch)}]
        set high [expr {($y1 + $half + $spacing - $first) / $pitch + 1}]
        for {set i $low} {$i <= $high && $i < [llength $ys]} {incr i} {
            set y [lindex $ys $i]
            if {$y + $half + $spacing > $y0 && $y - $half - $spacing < $y1} { dict lappend blocked $y [list $x0 $x1] }
        }
    }

    # Two landings on tracks side by side, with their ends close, break M6's corner spacing
    # (in run R10, 17 router markers between trunk nets: landings 6 to 10 nm apart at their
    # corners). A landing takes a track whose neighbours hold no landing within its span, its
    # lanes and the corner spacing (LEF58_CORNERSPACING, 0.04 um on M6) where it can.
    set corner [expr {round(0.04 * $dbu)}]
    set beside [dict create]
    set ::trunk_landings_beside 0
    set landings {}
    foreach net [trunk_nets $block] {
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2}]
            set x0 [expr {$cx - $along}]
            set x1 [expr {$cx + $along}]
            # A track clear of the landings on the tracks beside it too, else one clear on its own
            set best ""
            foreach pass {beside own} {
                set low [expr {max(0, ($cy - $reach - $first) / $pitch)}]
                for {set i $low} {$i < [llength $ys]} {incr i} {
                    set y [lindex $ys $i]
                    if {$y > $cy + $reach} break
                    set distance [expr {abs($y - $cy)}]
                    if {$distance > $reach} continue
                    set free 1
                    if {[dict exists $blocked $y]} {
                        foreach span [dict get $blocked $y] {
                            lassign $span b0 b1
                            if {$b0 < $x1 + $lane + $spacing && $b1 > $x0 - $lane - $spacing} { set free 0; break }
                        }
                    }
                    if {$free && $pass eq "beside" && [dict exists $beside $y]} {
                        foreach span [dict get $beside $y] {
                            lassign $span b0 b1
                            if {$b0 < $x1 + $lane + $corner && $b1 > $x0 - $lane - $corner} { set free 0; break }
                        }
                    }
                    if {$free && ($best eq "" || $distance < $best_distance)} {
                        set best $y
                        set best_distance $distance
                    }
                }
                if {$best ne ""} break
                incr ::trunk_landings_beside
            }
            if {$best eq ""} {
                error "trunk landing: no free M6 track within reach of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            # The landing blocks its span with its lanes on its own track, and keeps the tracks
            # beside it clear for the other landings where it can
            dict lappend blocked $best [list [expr {$x0 - $lane}] [expr {$x1 + $lane}]]
            foreach y [list [expr {$best - $pitch}] [expr {$best + $pitch}]] {
                dict lappend beside $y [list [expr {$x0 - $lane}] [expr {$x1 + $lane}]]
            }
            lappend landings [list $iterm $net $x0 [expr {$best - $half}] $x1 [expr {$best + $half}]]
        }
    }
    puts "trunk landing: [llength $landings] landings, $::trunk_landings_beside of them beside another one's span"
    return $landings
}

proc trunk_pin_names {net} {
    set names {}
    foreach iterm [$net getITerms] { lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    return [lsort $names]
}

# The trunk nets lose the trunk rule, as in the trunk session: below M6 they are only their
# stacks, and on M6 and M7 the tops were routed with the default spacing
proc trunk_rule_drop {block} {
    set count 0
    foreach net [trunk_nets $block] {
        if {[$net getNonDefaultRule] eq "NULL"} continue
        $net setNonDefaultRule NULL
        incr count
    }
    puts "trunk stacks: trunk rule taken off $count nets"
}

# Copy each trunk net's wiring from another database of the same design; the net must have
# the same pins there
proc trunk_stacks_import {block path} {
    set source_db [odb::dbDatabase_create]
    odb::read_db $source_db $path
    set source [[$source_db getChip] getBlock]
    set count 0
    foreach net [trunk_nets $block] {
        set source_net [$source findNet [$net getName]]
        if {$source_net eq "NULL" || [$source_net getWire] eq "NULL"} {
            error "trunk stacks: [$net getName] has no wiring in $path"
        }
        if {[trunk_pin_names $net] ne [trunk_pin_names $source_net]} {
            error "trunk stacks: [$net getName] has other pins than in $path"
        }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        set wire [odb::dbWire_create $net]
        $wire append [$source_net getWire]
        # A copied wire counts as altered, and the ECO stage reroutes altered nets
        $net setWireAltered 0
        incr count
    }
    odb::dbDatabase_destroy $source_db
    puts "trunk stacks: wiring of $count trunk nets copied from $path"
}

# Corner spacing of M2 to M5 in um (LEF58_CORNERSPACING of the platform's technology LEF): the
# router keeps it from the wires that it routes, but not from shapes that it holds fixed
set trunk_corner_spacing {M2 0.02 M3 0.02 M4 0.04 M5 0.04}

# Hold the trunk wiring while the other nets are routed. Each trunk net becomes special, with
# its wiring as special wires: the router then keeps the spacing, end-of-line and cut rules
# from them as it does from the supply grid (obstructions in their place, in run R10, kept only
# plain spacing, and left 44 markers). The router keeps no corner spacing from any fixed shape
# (a window run with the trunk as special wires left two corner-spacing markers on M3), so the
# trunk's metal on M2 to M5 is also an obstruction grown by the corner spacing less the layer's
# spacing. Returns nothing; trunk_hold_remove undoes it.
proc trunk_hold_add {block} {
    global trunk_corner_spacing
    set ::trunk_hold_obstructions {}
    set ::trunk_held_nets {}
    set dbu [$block getDefUnits]
    set shapes 0
    foreach net [trunk_nets $block] {
        if {[$net getWire] eq "NULL"} { error "trunk hold: [$net getName] has no wiring" }
        set swire [odb::dbSWire_create $net ROUTED]
        set itr [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $itr begin [$net getWire]
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    lassign [$shape getViaXY] x y
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
                incr shapes
            }
        }
        foreach box [trunk_wire_boxes $net] {
            lassign $box layer x0 y0 x1 y1
            if {![dict exists $trunk_corner_spacing [$layer getName]]} continue
            set grow [expr {round([dict get $trunk_corner_spacing [$layer getName]] * $dbu) - [$layer getSpacing]}]
            if {$grow <= 0} continue
            lappend ::trunk_hold_obstructions [odb::dbObstruction_create $block $layer \
                [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
        }
        $net clearGuides
        $net setSpecial
        lappend ::trunk_held_nets $net
    }
    puts "trunk hold: [llength $::trunk_held_nets] trunk nets as $shapes special shapes, [llength $::trunk_hold_obstructions] corner obstructions"
}

proc trunk_hold_remove {} {
    foreach obstruction $::trunk_hold_obstructions { odb::dbObstruction_destroy $obstruction }
    foreach net $::trunk_held_nets {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
    }
    puts "trunk hold: special wiring of [llength $::trunk_held_nets] nets and [llength $::trunk_hold_obstructions] obstructions removed"
    set ::trunk_hold_obstructions {}
    set ::trunk_held_nets {}
}

# Stored pin access points of earlier router sessions; a session that sees a different set of
# routed pins crashed in its write-back with them in place
proc trunk_clear_access_points {block} {
    set count 0
    foreach access [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $access
        incr count
    }
    puts "trunk stacks: $count stored access points destroyed"
}

# Shapes of a net's wire as {layer x0 y0 x1 y1}, vias' metal included, and their cuts too
# when cuts is 1
proc trunk_wire_boxes {net {cuts 0}} {
    set boxes {}
    set itr [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || (!$cuts && [$layer getType] ne "ROUTING")} continue
                    lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            } else {
                lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $boxes
}

# Stubs whose wires below M6 leave the rule's reach of their pin
proc trunk_stubs_astray {block} {
    global trunk_landing_reach
    set reach [expr {round($trunk_landing_reach * [$block getDefUnits])}]
    set astray {}
    foreach net [$block getNets] {
        if {![string match trunk_stub_* [$net getName]] || [$net getWire] eq "NULL"} continue
        set pin [[lindex [$net getITerms] 0] getBBox]
        foreach box [trunk_wire_boxes $net] {
            lassign $box layer x0 y0 x1 y1
            if {[$layer getName] ni {M2 M3 M4 M5}} continue
            if {$x0 < [$pin xMin] - $reach || $y0 < [$pin yMin] - $reach || $x1 > [$pin xMax] + $reach || $y1 > [$pin yMax] + $reach} {
                lappend astray $net
                break
            }
        }
    }
    return $astray
}

# A stub that left its pin's reach is routed again inside a ring of minimum-width obstructions
# on M2 to M5 just within the reach; pieces of the ring that would touch another stub's metal
# are left out
set trunk_retry_ring 0.03
proc trunk_stub_retry {block report} {
    global trunk_landing_reach trunk_retry_ring
    set astray [trunk_stubs_astray $block]
    puts "trunk stacks: [llength $astray] stubs beyond the pin's reach"
    if {![llength $astray]} { return }
    set dbu [$block getDefUnits]
    set tech [[$block getDataBase] getTech]
    set inner [expr {round(($trunk_landing_reach - $trunk_retry_ring) * $dbu)}]
    # Metal of the other stubs near the ones to route again
    set others {}
    foreach net [$block getNets] {
        if {![string match trunk_stub_* [$net getName]] || [$net getWire] eq "NULL" || $net in $astray} continue
        lappend others {*}[trunk_wire_boxes $net]
    }
    set obstructions {}
    foreach net $astray {
        odb::dbWire_destroy [$net getWire]
        set pin [[lindex [$net getITerms] 0] getBBox]
        set wx0 [expr {[$pin xMin] - $inner}]
        set wy0 [expr {[$pin yMin] - $inner}]
        set wx1 [expr {[$pin xMax] + $inner}]
        set wy1 [expr {[$pin yMax] + $inner}]
        foreach layer_name {M2 M3 M4 M5} {
            set layer [$tech findLayer $layer_name]
            set wall [$layer getWidth]
            set gap [$layer getSpacing]
            foreach ring [list \
                [list [expr {$wx0 - $wall}] [expr {$wy0 - $wall}] $wx0 [expr {$wy1 + $wall}]] \
                [list $wx1 [expr {$wy0 - $wall}] [expr {$wx1 + $wall}] [expr {$wy1 + $wall}]] \
                [list $wx0 [expr {$wy0 - $wall}] $wx1 $wy0] \
                [list $wx0 $wy1 $wx1 [expr {$wy1 + $wall}]]] {
                lassign $ring rx0 ry0 rx1 ry1
                set clear 1
                foreach other $others {
                    lassign $other other_layer ox0 oy0 ox1 oy1
                    if {$other_layer ne $layer} continue
                    if {$ox0 < $rx1 + $gap && $ox1 > $rx0 - $gap && $oy0 < $ry1 + $gap && $oy1 > $ry0 - $gap} { set clear 0; break }
                }
                if {$clear} { lappend obstructions [odb::dbObstruction_create $block $layer $rx0 $ry0 $rx1 $ry1] }
            }
        }
    }
    puts "trunk stacks: [llength $astray] stubs routed again inside [llength $obstructions] obstructions"
    detailed_route -output_drc $report -droute_end_iter 20 -verbose 1
    foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
    puts "trunk stacks: [llength [trunk_stubs_astray $block]] stubs beyond the pin's reach after the second routing"
}
