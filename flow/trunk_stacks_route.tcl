# Trunk sessions of TRUNK_SCHEME=2 (see flow/trunk_stacks.tcl), run by flow/route.tcl on a
# scratch copy of its database, one process each (TRUNK_PHASE): "stubs" writes
# $build_dir/6_trunk_stubs.odb, "retry" routes astray stubs again in it, and "tops" routes the
# tops, joins them to the stubs and writes $build_dir/6_trunk.odb, whose trunk nets carry the
# joined wiring (the rest of that database is not used). A second global and detailed routing
# in one process took the pins of the first.
source flow/setup.tcl
set phase $::env(TRUNK_PHASE)
if {$phase ni {stubs retry tops}} { error "TRUNK_PHASE must be stubs, retry or tops, not $phase" }
load_stage [expr {$phase eq "stubs" ? "$build_dir/6_trunk_in.odb" : "$build_dir/6_trunk_stubs.odb"}]
source $build_dir/rule_set.tcl
source flow/trunk_stacks.tcl
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]

# The router must end each session without a marker
proc trunk_markers {report} {
    set count [regexp -all -line {^violation type} [exec cat $report]]
    if {$count} { error "trunk stacks: $count markers left in $report" }
}

# Each stub's guides grow to every global-routing cell within the rule's reach of its pin. The
# router keeps to its guides where it can, and a pin near the edge of its cell, beside an M5
# strap pair, found its only free M5 column inside the guide beyond the strap: in run R9, 11
# stubs climbed there, 0.4 um off the pin, while free columns lay within reach on the other side
proc trunk_stub_guides {block} {
    global trunk_landing_reach
    set dbu [$block getDefUnits]
    set reach [expr {round($trunk_landing_reach * $dbu)}]
    set grid_x [[$block getGCellGrid] getGridX]
    set grid_y [[$block getGCellGrid] getGridY]
    set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
    set die [$block getDieArea]
    set grown 0
    foreach net [$block getNets] {
        if {![string match trunk_stub_* [$net getName]]} continue
        set pin [[lindex [$net getITerms] 0] getBBox]
        set x0 [expr {max([$die xMin], ([$pin xMin] - $reach) / $step_x * $step_x)}]
        set y0 [expr {max([$die yMin], ([$pin yMin] - $reach) / $step_y * $step_y)}]
        set x1 [expr {min([$die xMax], (([$pin xMax] + $reach) / $step_x + 1) * $step_x)}]
        set y1 [expr {min([$die yMax], (([$pin yMax] + $reach) / $step_y + 1) * $step_y)}]
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide isCongested] [$guide isJumper] \
                [$guide isConnectedToTerm] [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        $net clearGuides
        foreach entry $guides {
            lassign $entry layer via congested jumper term gx0 gy0 gx1 gy1
            set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $gx0 $gy0 $gx1 $gy1] $congested]
            if {$jumper} { $guide setIsJumper 1 }
            if {$term} { $guide setIsConnectedToTerm 1 }
        }
        incr grown
    }
    puts "trunk stacks: guides of $grown stubs grown to the pin's reach"
}

if {$phase eq "stubs"} {
    set landings [trunk_landings $block]
    puts "trunk stacks: [llength $landings] landings"

    # Every net out of the router's view
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        $net clearGuides
        $net setSpecial
    }

    # 1. Stubs: cell pin to a block pin on the landing; each stub names its trunk net
    set index 0
    foreach landing $landings {
        lassign $landing iterm net x0 y0 x1 y1
        set stub [odb::dbNet_create $block trunk_stub_$index]
        $stub setSigType CLOCK
        $iterm disconnect
        $iterm connect $stub
        set bterm [odb::dbBTerm_create $stub trunk_stub_$index]
        $bterm setIoType INPUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m6 $x0 $y0 $x1 $y1
        $bpin setPlacementStatus FIRM
        odb::dbStringProperty_create $stub trunk_net [$net getName]
        incr index
    }
    trunk_clear_access_points $block
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -verbose
    trunk_stub_guides $block
    detailed_route -output_drc $report_dir/6_trunk_stubs_drc.rpt -droute_end_iter 20 -verbose 1
    trunk_markers $report_dir/6_trunk_stubs_drc.rpt
    write_db $build_dir/6_trunk_stubs.odb
    exit
}

# 1b. Stubs that left their pin's reach, routed again in a process of their own: a second
# detailed routing in the stubs process gave back the first one's wires (run R10)
if {$phase eq "retry"} {
    file delete $report_dir/6_trunk_stubs_retry_drc.rpt
    trunk_stub_retry $block $report_dir/6_trunk_stubs_retry_drc.rpt
    if {[file exists $report_dir/6_trunk_stubs_retry_drc.rpt]} { trunk_markers $report_dir/6_trunk_stubs_retry_drc.rpt }
    write_db $build_dir/6_trunk_stubs.odb
    exit
}

set stubs {}
foreach stub [$block getNets] {
    if {![string match trunk_stub_* [$stub getName]]} continue
    set net [$block findNet [[odb::dbStringProperty_find $stub trunk_net] getValue]]
    lappend stubs [list $stub $net [$block findBTerm [$stub getName]] [lindex [$stub getITerms] 0]]
}
puts "trunk stacks: [llength $stubs] stubs"

# 2. Tops: the landings become block pins of their trunk nets, routed on M6 and M7 only
set trunk_names [dict create]
# A stub climbs to M6 beside its landing and runs into it along the track. Its M6 and M7
# metal joins the landing's pin as further shapes, so that the tops see it: in run R9 the tops
# of four trunk nets crossed such pieces of the trunk net on the other side of a buffer (four
# shorts). A single box over the landing and its stub spanned two tracks where a stub ran on
# another one, and the landing drawn along its middle missed both (one open net, run F7).
# A pin has no cut shapes, so a stub's V6 cuts stand in as obstructions: in run R10 a top
# dropped a V6 32 nm from its stub's V6, under the stub's M7 (one cut-spacing marker).
set landing_boxes [dict create]
set cut_obstructions {}
foreach entry $stubs {
    lassign $entry stub net bterm iterm
    set bpin [lindex [$bterm getBPins] 0]
    set box [$bterm getBBox]
    dict set landing_boxes [$stub getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach shape [trunk_wire_boxes $stub 1] {
        lassign $shape layer sx0 sy0 sx1 sy1
        if {[$layer getName] eq "V6"} {
            lappend cut_obstructions [odb::dbObstruction_create $block $layer $sx0 $sy0 $sx1 $sy1]
        }
        if {[$layer getName] ni {M6 M7}} continue
        odb::dbBox_create $bpin $layer $sx0 $sy0 $sx1 $sy1
    }
}
puts "trunk stacks: [llength $cut_obstructions] V6 cuts of stubs held as obstructions"
foreach entry $stubs {
    lassign $entry stub net bterm iterm
    $bterm disconnect
    $bterm connect $net
    $stub clearGuides
    $stub setSpecial
    dict set trunk_names [$net getName] $net
}
# The tops take the default width and spacing: with the trunk rule's double spacing the router
# did not clear its markers round the landings (134 left after 6 passes on a window)
foreach net [dict values $trunk_names] {
    $net clearSpecial
    $net setNonDefaultRule NULL
}
trunk_clear_access_points $block
set_routing_layers -signal M6-M7 -clock M6-M7
global_route -verbose
detailed_route -output_drc $report_dir/6_trunk_tops_drc.rpt -droute_end_iter 20 -verbose 1
trunk_markers $report_dir/6_trunk_tops_drc.rpt
foreach obstruction $cut_obstructions { odb::dbObstruction_destroy $obstruction }

# 3. Join: the router drops the wires of special nets, so the stubs come from the stub
# session's database. Each landing was a pin to both sessions and becomes M6 metal of the
# trunk net, which joins its stub and its top.
set stub_db [odb::dbDatabase_create]
odb::read_db $stub_db $build_dir/6_trunk_stubs.odb
set stub_block [[$stub_db getChip] getBlock]
set half [expr {[$m6 getWidth] / 2}]
foreach entry $stubs {
    lassign $entry stub net bterm iterm
    set stub_wire [[$stub_block findNet [$stub getName]] getWire]
    if {$stub_wire eq "NULL"} { error "trunk stacks: [$stub getName] was not routed" }
    if {[$net getWire] eq "NULL"} { error "trunk stacks: [$net getName] was not routed" }
    lassign [dict get $landing_boxes [$stub getName]] lx0 ly0 lx1 ly1
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    set y [expr {($ly0 + $ly1) / 2}]
    $encoder newPath $m6 ROUTED
    $encoder addPoint [expr {$lx0 + $half}] $y
    $encoder addPoint [expr {$lx1 - $half}] $y
    $encoder end
    [$net getWire] append $stub_wire
}
foreach entry $stubs {
    lassign $entry stub net bterm iterm
    odb::dbBTerm_destroy $bterm
    $iterm disconnect
    $iterm connect $net
    odb::dbNet_destroy $stub
}
odb::dbDatabase_destroy $stub_db
puts "trunk stacks: [llength $stubs] stubs joined to [dict size $trunk_names] trunk nets"
write_db $build_dir/6_trunk.odb
