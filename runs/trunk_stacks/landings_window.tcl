# Landings: for each trunk pin, an M6 box above it, on a free M6 track (not reserved, clear of
# M6 supply and of other landings); used by the stub and top sessions
proc m6_landings {block} {
    set tech [[ord::get_db] getTech]
    set m6 [$tech findLayer M6]
    set width [$m6 getWidth]
    set spacing [$m6 getSpacing]
    set grid [$block findTrackGrid $m6]
    set ys [lsort -integer [$grid getGridY]]
    # blocked intervals per track y: reserved obstructions and supply
    set blocked [dict create]
    foreach obs [$block getObstructions] {
        set box [$obs getBBox]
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
                        if {[$vbox getTechLayer] ne "NULL" && [[$vbox getTechLayer] getName] eq "M6"} {
                            lappend shapes [list [expr {$vx + [$vbox xMin]}] [expr {$vy + [$vbox yMin]}] [expr {$vx + [$vbox xMax]}] [expr {$vy + [$vbox yMax]}]]
                        }
                    }
                    continue
                }
                if {[$sbox getTechLayer] eq "NULL" || [[$sbox getTechLayer] getName] ne "M6"} continue
                lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    # index shapes by track
    set half [expr {$width / 2}]
    foreach s $shapes {
        lassign $s x0 y0 x1 y1
        foreach y $ys {
            if {$y + $half + $spacing > $y0 && $y - $half - $spacing < $y1} { dict lappend blocked $y [list $x0 $x1] }
        }
    }
    set result {}
    foreach net [trunk_nets $block] {
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2}]
            set x0 [expr {$cx - 100}]
            set x1 [expr {$cx + 100}]
            set best ""
            foreach y $ys {
                set d [expr {abs($y - $cy)}]
                if {$d > 250} continue
                set free 1
                if {[dict exists $blocked $y]} {
                    foreach iv [dict get $blocked $y] {
                        lassign $iv b0 b1
                        if {$b0 < $x1 + $spacing && $b1 > $x0 - $spacing} { set free 0; break }
                    }
                }
                if {$free && ($best eq "" || $d < $bestd)} { set best $y; set bestd $d }
            }
            if {$best eq ""} { puts "landing: none for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"; continue }
            # block this track span for later landings (and the neighbour tracks by spacing)
            foreach y $ys {
                if {abs($y - $best) < $width + $spacing} { dict lappend blocked $y [list [expr {$x0 - $spacing}] [expr {$x1 + $spacing}]] }
            }
            lappend result [list $iterm $net $x0 [expr {$best - $half}] $x1 [expr {$best + $half}]]
        }
    }
    return $result
}
