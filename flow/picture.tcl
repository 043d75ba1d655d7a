# Instance boxes of a database, grouped by unit, for flow/picture.py
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set units {u_rx u_status_fifo u_update u_config u_pacer u_class_sched u_flow_sched u_bank_xbar gen_bank u_credit_out u_init u_reset}
set out [open $::env(PICTURE_BOXES) w]

set corners {}
set vertices [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$vertices size]} {incr index} {
    set point [$vertices get $index]
    lappend corners [$point getX] [$point getY]
}
puts $out "die [$block getDefUnits] $corners"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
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
    set box [$inst getBBox]
    puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
exit
