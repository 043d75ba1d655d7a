# E1: stub session. Each trunk pin becomes a two-pin net from the cell pin to an M6 landing
# (a block pin); every other net special without guides
source flow/setup.tcl
load_stage $::env(W_IN)
source $::env(W_RULES)
source flow/trunk_cells.tcl
source runs/trunk_stacks/landings_window.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set trunk [trunk_nets $block]
set trunk_names [dict create]
foreach n $trunk { dict set trunk_names [$n getName] 1 }
set landings [m6_landings $block]
puts "trunk nets [llength $trunk] landings [llength $landings]"
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    $net clearGuides
    $net setSpecial
}
set ::fh [open $::env(W_OUT).map w]
set index 0
foreach l $landings {
    lassign $l iterm net x0 y0 x1 y1
    set stub [odb::dbNet_create $block stub_$index]
    $stub setSigType CLOCK
    $iterm disconnect
    $iterm connect $stub
    set bterm [odb::dbBTerm_create $stub stub_$index]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m6 $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    puts $::fh "stub_$index [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    incr index
}
close $::fh
foreach access [$block getAccessPoints] { odb::dbAccessPoint_destroy $access }
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose
set start [clock seconds]
detailed_route -output_drc $::env(W_OUT).drc.rpt -verbose 1 -droute_end_iter 10
puts "stub detailed_route seconds [expr {[clock seconds] - $start}]"
write_db $::env(W_OUT).odb
