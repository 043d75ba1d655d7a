# Instance boxes of a database, grouped by unit, for flow/picture.py. With PICTURE_ADDED (an
# ECO's list of added cells, one name first on each line) the units are left grey and the added
# cells drawn on top, each at least 3 um wide so that it shows at 800 pixels.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set units {u_rx u_status_fifo u_update u_config u_pacer u_class_sched u_flow_sched u_bank_xbar gen_bank u_credit_out u_init u_reset}
set out [open $::env(PICTURE_BOXES) w]

set added [dict create]
if {[info exists ::env(PICTURE_ADDED)]} {
    set handle [open $::env(PICTURE_ADDED)]
    while {[gets $handle line] >= 0} { dict set added [lindex [split $line " "] 0] 1 }
    close $handle
    set units {}
}

set corners {}
set vertices [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$vertices size]} {incr index} {
    set point [$vertices get $index]
    lappend corners [$point getX] [$point getY]
}
puts $out "die [$block getDefUnits] $corners"

set marked {}
set half [expr {round(1.5 * [$block getDefUnits])}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[dict exists $added [$inst getName]]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend marked "eco [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]"
        continue
    }
    if {[$master isBlock]} {
        set group macro
    } elseif {[$master getType] ne "CORE"} {
        continue
    } else {
        set group other
        set name [$inst getName]
        foreach unit $units {
            if {[string first $unit $name] == 0} {
                set group $unit
                break
            }
        }
    }
    puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach line $marked { puts $out $line }
close $out
exit
