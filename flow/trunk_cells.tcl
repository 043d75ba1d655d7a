# Clock trunk cells: placed so that each trunk pin can climb straight to M6
#
# The router treats M2 to M5 as ordinary routing inside a pin's global-routing cell, so a
# trunk net bends on those layers wherever the way straight up is taken. After the tree, each
# trunk cell whose pins lie under an M5 strap or an M6 bundle moves to the nearest free place
# where they do not, and every trunk cell is locked with a placement blockage two sites wide on
# each side, which keeps other pins out of the walls that routing puts round the trunk pins.

proc trunk_is_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { return 1 }
    return [expr {[regexp {^(SDF|DFF|ICG)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc trunk_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads 0
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            if {[trunk_is_sink $iterm]} { incr sinks }
        }
        if {$loads && !$sinks} { lappend nets $net }
    }
    return $nets
}

proc trunk_box {iterm} {
    set box [$iterm getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc trunk_cells {block} {
    set cells [dict create]
    foreach net [trunk_nets $block] {
        foreach iterm [$net getITerms] { dict set cells [[$iterm getInst] getName] [$iterm getInst] }
    }
    return [dict values $cells]
}

# A trunk pin can climb straight to M6 only with a free M5 column over it and a free M6
# track over its row. The M5 strap pairs and the M6 bundles, reserved tracks and the tracks
# beside them (the trunk rule doubles the spacing) take many of both.
set trunk_m5_clearance 0.07
set trunk_m6_clearance 0.08
set trunk_padding_sites 2
set trunk_search_sites 40
set trunk_search_rows 4

proc trunk_supply_index {block} {
    global trunk_index
    set dbu [$block getDefUnits]
    set bin [expr {2 * $dbu}]
    set trunk_index [dict create m5 [dict create] m6 [dict create] bin $bin]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni {M5 M6}} continue
                trunk_index_add [string tolower $layer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "M6"} continue
        trunk_index_add m6 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set tech [[$block getDataBase] getTech]
    dict set trunk_index m6_tracks [lsort -integer [[$block findTrackGrid [$tech findLayer M6]] getGridY]]
}

# M5 boxes go in x bins, M6 boxes in y bins
proc trunk_index_add {layer box} {
    global trunk_index
    set bin [dict get $trunk_index bin]
    lassign $box x0 y0 x1 y1
    if {$layer eq "m5"} { set low $x0; set high $x1 } else { set low $y0; set high $y1 }
    for {set key [expr {$low / $bin}]} {$key <= $high / $bin} {incr key} {
        dict update trunk_index $layer boxes { dict lappend boxes $key $box }
    }
}

proc trunk_index_boxes {layer low high} {
    global trunk_index
    set bin [dict get $trunk_index bin]
    set found {}
    for {set key [expr {$low / $bin - 1}]} {$key <= $high / $bin + 1} {incr key} {
        if {[dict exists $trunk_index $layer $key]} { lappend found {*}[dict get $trunk_index $layer $key] }
    }
    return [lsort -unique $found]
}

proc trunk_pin_clear {iterm dbu} {
    global trunk_index trunk_m5_clearance trunk_m6_clearance
    lassign [trunk_box $iterm] px0 py0 px1 py1
    set row [[$iterm getInst] getBBox]
    set ry0 [$row yMin]
    set ry1 [$row yMax]
    set reach [expr {round(0.05 * $dbu)}]

    # Free M5 column over the pin
    set gap [expr {round($trunk_m5_clearance * $dbu)}]
    set blocked {}
    foreach box [trunk_index_boxes m5 [expr {$px0 - $reach - $gap}] [expr {$px1 + $reach + $gap}]] {
        lassign $box x0 y0 x1 y1
        if {$y1 <= $ry0 || $y0 >= $ry1} continue
        lappend blocked [list [expr {$x0 - $gap}] [expr {$x1 + $gap}]]
    }
    set x [expr {$px0 - $reach}]
    foreach interval [lsort -integer -index 0 $blocked] {
        lassign $interval low high
        if {$low > $x} break
        set x [expr {max($x, $high)}]
    }
    if {$x >= $px1 + $reach} { return 0 }

    # Free M6 track over the row
    set gap [expr {round($trunk_m6_clearance * $dbu)}]
    set span [expr {round(0.3 * $dbu)}]
    set boxes {}
    foreach box [trunk_index_boxes m6 $ry0 $ry1] {
        lassign $box x0 y0 x1 y1
        if {$x1 <= $px0 - $span || $x0 >= $px1 + $span} continue
        lappend boxes $box
    }
    foreach track [dict get $trunk_index m6_tracks] {
        if {$track < $ry0} continue
        if {$track > $ry1} break
        set free 1
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$track > $y0 - $gap && $track < $y1 + $gap} { set free 0; break }
        }
        if {$free} { return 1 }
    }
    return 0
}

proc trunk_cell_clear {inst trunk_pins dbu} {
    foreach iterm $trunk_pins {
        if {![trunk_pin_clear $iterm $dbu]} { return 0 }
    }
    return 1
}

# Moves each trunk cell whose pins are not clear to the nearest free place where they are,
# then locks every trunk cell and pads it, so that the legaliser keeps other cells apart
proc trunk_cells_place {block} {
    global trunk_padding_sites trunk_search_sites trunk_search_rows
    set dbu [$block getDefUnits]
    trunk_supply_index $block
    set trunk [dict create]
    foreach net [trunk_nets $block] {
        foreach iterm [$net getITerms] { dict lappend trunk [[$iterm getInst] getName] $iterm }
    }

    # Rows by height, and what the cells may not overlap: fixed cells, macros with their halos,
    # and placed trunk cells with their padding
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    set first_row [[lindex [$block getRows] 0] getBBox]
    set row_height [expr {[$first_row yMax] - [$first_row yMin]}]
    set taken [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        if {[[$inst getMaster] isBlock]} {
            set halo [$inst getHalo]
            if {$halo ne "NULL"} {
                set x0 [expr {$x0 - [$halo xMin]}]; set y0 [expr {$y0 - [$halo yMin]}]
                set x1 [expr {$x1 + [$halo xMax]}]; set y1 [expr {$y1 + [$halo yMax]}]
            }
        } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
            continue
        }
        dict for {row_y row} $rows {
            if {$row_y + $row_height <= $y0 || $row_y >= $y1} continue
            dict lappend taken $row_y [list $x0 $x1]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        dict for {row_y row} $rows {
            if {$row_y + $row_height <= [$box yMin] || $row_y >= [$box yMax]} continue
            dict lappend taken $row_y [list [$box xMin] [$box xMax]]
        }
    }

    set moved 0
    set stuck 0
    set distance 0
    foreach name [lsort [dict keys $trunk]] {
        set inst [$block findInst $name]
        set pins [dict get $trunk $name]
        set width [[$inst getMaster] getWidth]
        set site [lindex [dict get $rows [[$inst getBBox] yMin]] 0 3]
        set pad [expr {$trunk_padding_sites * $site}]
        lassign [$inst getLocation] home_x home_y
        set home_orient [$inst getOrient]
        set best ""
        set best_cost ""
        for {set dr 0} {$dr <= $trunk_search_rows} {incr dr} {
            foreach row_y [lsort -unique [list [expr {$home_y - $dr * $row_height}] [expr {$home_y + $dr * $row_height}]]] {
                if {![dict exists $rows $row_y]} continue
                set segments [dict get $rows $row_y]
                set orient [lindex $segments 0 2]
                for {set ds 0} {$ds <= $trunk_search_sites} {incr ds} {
                    foreach x [lsort -unique [list [expr {$home_x - $ds * $site}] [expr {$home_x + $ds * $site}]]] {
                        set cost [expr {abs($x - $home_x) + abs($row_y - $home_y)}]
                        if {$best_cost ne "" && $cost >= $best_cost} continue
                        set inside 0
                        foreach segment $segments {
                            lassign $segment segment_x0 segment_x1
                            if {$x < $segment_x0 || $x + $width > $segment_x1} continue
                            if {($x - $segment_x0) % $site} continue
                            set inside 1
                            break
                        }
                        if {!$inside} continue
                        set free 1
                        if {[dict exists $taken $row_y]} {
                            foreach interval [dict get $taken $row_y] {
                                lassign $interval low high
                                if {$x - $pad < $high && $x + $width + $pad > $low} { set free 0; break }
                            }
                        }
                        if {!$free} continue
                        $inst setOrient $orient
                        $inst setLocation $x $row_y
                        if {[trunk_cell_clear $inst $pins $dbu]} {
                            set best [list $x $row_y $orient]
                            set best_cost $cost
                        }
                    }
                }
            }
        }
        if {$best eq ""} {
            $inst setOrient $home_orient
            $inst setLocation $home_x $home_y
            incr stuck
            puts "trunk cell $name: no clear place within reach, left at [expr {$home_x / double($dbu)}] [expr {$home_y / double($dbu)}]"
        } else {
            lassign $best x y orient
            $inst setOrient $orient
            $inst setLocation $x $y
            if {$best_cost > 0} {
                incr moved
                set distance [expr {$distance + $best_cost}]
            }
        }
        lassign [$inst getLocation] x y
        dict lappend taken $y [list $x [expr {$x + $width}]]
        $inst setPlacementStatus LOCKED
    }
    puts [format "trunk cells: %d, %d moved clear of the supply (%.1f um in all), %d left where they were" \
        [dict size $trunk] $moved [expr {$distance / double($dbu)}] $stuck]
    trunk_cells_pad $block
}

# Placement blockages a padding wide each side of the trunk cells keep other cells off while
# the later stages legalise; the route stage takes them out ahead of fill.
proc trunk_cells_pad {block} {
    global trunk_padding_sites
    set fixed [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
        set box [$inst getBBox]
        dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set pad [expr {$trunk_padding_sites * $site}]
    set count 0
    foreach inst [trunk_cells $block] {
        set box [$inst getBBox]
        foreach {x0 x1} [list [expr {[$box xMin] - $pad}] [$box xMin] [$box xMax] [expr {[$box xMax] + $pad}]] {
            set clear 1
            foreach interval [dict get $fixed [$box yMin]] {
                lassign $interval low high
                if {$x0 < $high && $x1 > $low && !($low == [$box xMin] && $high == [$box xMax])} { set clear 0; break }
            }
            if {!$clear} continue
            odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]
            incr count
        }
    }
    puts "trunk padding: $count placement blockages"
}

proc trunk_padding_remove {block} {
    global trunk_padding_sites
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set first_row [[lindex [$block getRows] 0] getBBox]
    set row_height [expr {[$first_row yMax] - [$first_row yMin]}]
    set count 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box getDX] != $trunk_padding_sites * $site || [$box getDY] != $row_height} continue
        odb::dbBlockage_destroy $blockage
        incr count
    }
    puts "trunk padding: $count placement blockages removed"
}

