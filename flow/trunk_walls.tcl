# Walls round the clock trunk pins for detailed routing
#
# Each trunk pin gets a window (its box grown by trunk_window_x across and its row grown by
# trunk_window_y), cut back half way to any other signal pin in the row, and a ring of
# obstructions on M2 to M5 round the window. Inside, the trunk net can only climb to M6. Other
# nets route round the rings. The walls are taken out again before the database is written.
source flow/trunk_cells.tcl

set trunk_window_x 0.15
set trunk_window_y 0.02
# Each wall is a minimum-width line of its layer: on M4 and M5 a shape 0.025 um wide or more
# counts as wide and wants 0.072 um of spacing, which a narrow window cannot give
set trunk_wall 0.024
set trunk_wall_layers {M2 0.018 M3 0.018 M4 0.024 M5 0.024}

# Window of one trunk pin, cut back half way to each other pin in its row
proc trunk_window {iterm neighbours dbu} {
    global trunk_window_x trunk_window_y trunk_wall
    lassign [trunk_box $iterm] px0 py0 px1 py1
    set row [[$iterm getInst] getBBox]
    set half [expr {round($trunk_wall * $dbu / 2.0)}]
    set wx0 [expr {$px0 - round($trunk_window_x * $dbu)}]
    set wx1 [expr {$px1 + round($trunk_window_x * $dbu)}]
    set wy0 [expr {[$row yMin] - round($trunk_window_y * $dbu)}]
    set wy1 [expr {[$row yMax] + round($trunk_window_y * $dbu)}]
    foreach other $neighbours {
        lassign $other qx0 qy0 qx1 qy1
        if {$qy1 <= [$row yMin] || $qy0 >= [$row yMax]} continue
        if {$qx0 >= $px1 && $qx0 < $wx1 + 2 * $half} {
            set wx1 [expr {min($wx1, ($px1 + $qx0) / 2 - $half)}]
        } elseif {$qx1 <= $px0 && $qx1 > $wx0 - 2 * $half} {
            set wx0 [expr {max($wx0, ($qx1 + $px0) / 2 + $half)}]
        }
    }
    return [list $wx0 $wy0 $wx1 $wy1]
}

# The trunk rule's double spacing is kept on M6 and M7, where the trunk runs. Below M6 the
# trunk is only its via stacks inside the windows, which are too narrow for it.
proc trunk_spacing_below_m6 {block} {
    set tech [[$block getDataBase] getTech]
    set rules [dict create]
    foreach net [trunk_nets $block] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} { dict set rules [$rule getName] $rule }
    }
    foreach rule [dict values $rules] {
        foreach layer_name {M1 M2 M3 M4 M5} {
            set layer [$tech findLayer $layer_name]
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule ne "NULL"} { $layer_rule setSpacing [$layer getSpacing] }
        }
    }
    puts "trunk rules: [dict size $rules] with the default spacing below M6"
}

proc trunk_walls_add {block} {
    global trunk_wall trunk_wall_layers
    set dbu [$block getDefUnits]
    set tech [[$block getDataBase] getTech]
    set wall [expr {round($trunk_wall * $dbu)}]
    set bin [expr {2 * $dbu}]

    # Signal pins by 2 um bins
    set pins [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set box [trunk_box $iterm]
            set key "[expr {[lindex $box 0] / $bin}],[expr {[lindex $box 1] / $bin}]"
            dict lappend pins $key [list $iterm $box]
        }
    }

    set windows 0
    set ::trunk_wall_obstructions {}
    foreach net [trunk_nets $block] {
        foreach iterm [$net getITerms] {
            lassign [trunk_box $iterm] px0 py0
            set neighbours {}
            for {set i -1} {$i <= 1} {incr i} {
                for {set j -1} {$j <= 1} {incr j} {
                    set key "[expr {$px0 / $bin + $i}],[expr {$py0 / $bin + $j}]"
                    if {![dict exists $pins $key]} continue
                    foreach entry [dict get $pins $key] {
                        lassign $entry other box
                        if {$other ne $iterm} { lappend neighbours $box }
                    }
                }
            }
            lassign [trunk_window $iterm $neighbours $dbu] wx0 wy0 wx1 wy1
            incr windows
            foreach {layer_name width} $trunk_wall_layers {
                set layer [$tech findLayer $layer_name]
                set wall [expr {round($width * $dbu)}]
                set ring [list \
                    [list [expr {$wx0 - $wall}] [expr {$wy0 - $wall}] $wx0 [expr {$wy1 + $wall}]] \
                    [list $wx1 [expr {$wy0 - $wall}] [expr {$wx1 + $wall}] [expr {$wy1 + $wall}]] \
                    [list $wx0 [expr {$wy0 - $wall}] $wx1 $wy0] \
                    [list $wx0 $wy1 $wx1 [expr {$wy1 + $wall}]]]
                foreach box $ring {
                    lappend ::trunk_wall_obstructions [odb::dbObstruction_create $block $layer {*}$box]
                }
            }
        }
    }
    puts "trunk walls: $windows pin windows, [llength $::trunk_wall_obstructions] obstructions on [dict keys $trunk_wall_layers]"
    trunk_spacing_below_m6 $block
}

proc trunk_walls_remove {} {
    foreach obstruction $::trunk_wall_obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    puts "trunk walls: [llength $::trunk_wall_obstructions] obstructions removed"
    set ::trunk_wall_obstructions {}
}
