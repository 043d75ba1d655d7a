# Trunk sessions of TRUNK_SCHEME=2 (see flow/trunk_stacks.tcl), run by flow/route.tcl on a
# scratch copy of its database, one process each (TRUNK_PHASE): "stubs" writes
# $build_dir/6_trunk_stubs.odb; "tops" routes the tops, joins them to the stubs and writes
# $build_dir/6_trunk.odb, whose trunk nets carry the joined wiring (the rest of that database
# is not used). A second global and detailed routing in one process took the pins of the first.
source flow/setup.tcl
set phase $::env(TRUNK_PHASE)
if {$phase ni {stubs tops}} { error "TRUNK_PHASE must be stubs or tops, not $phase" }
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
    detailed_route -output_drc $report_dir/6_trunk_stubs_drc.rpt -droute_end_iter 20 -verbose 1
    trunk_markers $report_dir/6_trunk_stubs_drc.rpt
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
    set box [$bterm getBBox]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    $encoder newPath $m6 ROUTED
    $encoder addPoint [expr {[$box xMin] + $half}] $y
    $encoder addPoint [expr {[$box xMax] - $half}] $y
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
