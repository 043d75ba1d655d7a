# Pin placement from flow/pin_order.cfg, sourced by flow/floorplan.tcl
set tech [ord::get_db_tech]
set pin_depth 0.24
set edge_gap 2.0
set max_pitch 2.0

# Read the order file
set order {}
set handle [open flow/pin_order.cfg]
while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 3} { error "pin_order.cfg: cannot read '$line'" }
    lassign $line edge layer name
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus first last]} {
        set step [expr {$first <= $last ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} { dict lappend order $edge [list $layer "$bus\[$bit\]"] }
    } else {
        dict lappend order $edge [list $layer $name]
    }
}
close $handle

# Every port must be in the file once
set listed {}
dict for {edge pins} $order { foreach pin $pins { lappend listed [lindex $pin 1] } }
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $listed [$bterm getName]] < 0} { error "pin_order.cfg does not place port [$bterm getName]" }
}
if {[llength $listed] != [llength [lsort -unique $listed]]} { error "pin_order.cfg names a port twice" }

# Track coordinates of a layer across the pin's edge
proc track_coordinates {layer_name axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    return [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
}

proc nearest_track {tracks target {modulus 0} {residue 0}} {
    set best ""
    set index 0
    foreach track $tracks {
        if {$modulus == 0 || $index % $modulus == $residue} {
            if {$best eq "" || abs($track - $target) < abs($best - $target)} { set best $track }
        }
        incr index
    }
    return $best
}

# Edges: start point, direction along the edge, and the inward direction
set edges [dict create \
    notch_south [list $notch_x $notch_y 1 0 0 -1 [expr {$width - $notch_x}]] \
    notch_west [list $notch_x $notch_y 0 1 -1 0 [expr {$height - $notch_y}]] \
    west [list 0 0 0 1 1 0 $height]]

dict for {edge pins} $order {
    if {![dict exists $edges $edge]} { error "pin_order.cfg: unknown edge $edge" }
    lassign [dict get $edges $edge] start_x start_y along_x along_y in_x in_y length
    set count [llength $pins]
    set pitch [expr {min($max_pitch, ($length - 2 * $edge_gap) / max(1, $count - 1))}]
    set first [expr {$edge eq "west" ? ($length - $pitch * ($count - 1)) / 2 : $edge_gap}]
    set slot 0
    foreach pin $pins {
        lassign $pin layer_name name
        set layer [$tech findLayer $layer_name]
        set half [expr {[$layer getWidth] / 2}]
        set offset [expr {$first + $slot * $pitch}]
        set axis [expr {$along_x ? "x" : "y"}]
        set tracks [track_coordinates $layer_name $axis]
        set target [expr {round((($along_x ? $start_x : $start_y) + $offset) * $dbu)}]

        # Clock pins sit on M7 midway between two reserved tracks (every fourth, index 3 mod 4)
        if {$layer_name eq "M7"} {
            set center [nearest_track $tracks $target 4 1]
        } else {
            set center [nearest_track $tracks $target]
        }

        set edge_coordinate [expr {round(($along_x ? $start_y : $start_x) * $dbu)}]
        set inner [expr {$edge_coordinate + round(($along_x ? $in_y : $in_x) * $pin_depth * $dbu)}]
        if {$along_x} {
            set box [list [expr {$center - $half}] [expr {min($edge_coordinate, $inner)}] [expr {$center + $half}] [expr {max($edge_coordinate, $inner)}]]
        } else {
            set box [list [expr {min($edge_coordinate, $inner)}] [expr {$center - $half}] [expr {max($edge_coordinate, $inner)}] [expr {$center + $half}]]
        }

        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { error "pin_order.cfg names $name, which is no port of $design" }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$box
        $bpin setPlacementStatus FIRM
        incr slot
    }
}
