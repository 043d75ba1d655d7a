# Scan swap, sourced by flow/floorplan.tcl: DFFHQNxN becomes SDFHxN with SE on scan_en.
# SI stays open until flow/scan_stitch.tcl orders the chains by placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan swap: no scan_en net" }
set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_L$} $name -> drive]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set connections [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        set instance_name [$inst getName]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $instance_name]
        dict for {pin net} $connections { [$inst findITerm $pin] connect $net }
        [$inst findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[$inst getMaster] ne "NULL" && [regexp {^(DFF|DHL|DLL|SDF)} $name] && ![string match SDF* $name]} {
        lappend unswapped [$inst getName]
    }
}
if {[llength $unswapped]} { error "scan swap: registers without a scan twin: [lrange $unswapped 0 9]" }

set handle [open $report_dir/scan_swap.txt w]
puts $handle "swapped_flops $swapped"
close $handle
puts "scan swap: $swapped flops to SDFH"
