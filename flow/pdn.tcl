# Taps and power grid of fosston_vcs
source flow/setup.tcl
load_stage $build_dir/2_floorplan.odb
source $build_dir/rule_set.tcl
set block [ord::get_db_block]

# Taps and end caps, rows cut around the macros
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap centres (pdngen offsets are to the centre, from the core origin). M6 and M7 straps are one track wide and sit midway between reserved
# tracks (M6 track index 1 mod 5, M7 track index 1 mod 4, counted from the die origin).
# M8 straps are centred over the M6 straps and M9 straps over the M7 straps, so every
# crossing stacks straight up. M8 pitch 6.08 um keeps the macros under 6.3 um.
set core_origin 1.08
set m6_first 2.000
set m6_pair 2.880
set m8_pitch 6.080
set m7_first 2.128
set m7_pair 5.120
set m9_pitch 10.240
set narrow 0.032
set wide 1.600

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $narrow -spacing [expr {$m6_pair - $narrow}] -pitch $m8_pitch \
    -offset [expr {$m6_first - $core_origin}]
add_pdn_stripe -grid core -layer M7 -width $narrow -spacing [expr {$m7_pair - $narrow}] -pitch $m9_pitch \
    -offset [expr {$m7_first - $core_origin}]
add_pdn_stripe -grid core -layer M8 -width $wide -spacing [expr {$m6_pair - $wide}] -pitch $m8_pitch \
    -offset [expr {$m6_first - $core_origin}]
add_pdn_stripe -grid core -layer M9 -width $wide -spacing [expr {$m7_pair - $wide}] -pitch $m9_pitch \
    -offset [expr {$m7_first - $core_origin}]

# The M8 to M9 arrays are spread because pdngen's default cut pitch breaks the V8 spacing
# of the kit's deck
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M6 M7}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: dense M5 over their M4 supply rails
set macro_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_cells [[$inst getMaster] getName] }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_cells] -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.6 -pitch 1.44 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# M5 to M6 vias by hand. pdngen fits a via inside the crossing of the two straps, and no
# via of the kit fits under a one-track M6 strap, so each crossing gets the kit's
# single-cut VIA56, whose M5 and M6 ends run along their own straps.
proc strap_boxes {net layer_name} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}
set via56 [[ord::get_db_tech] findVia VIA56]
set added 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    set m6_boxes [strap_boxes $net M6]
    foreach m5 [strap_boxes $net M5] {
        lassign $m5 x1 y1 x2 y2
        foreach m6 $m6_boxes {
            lassign $m6 u1 v1 u2 v2
            if {$u1 > $x1 || $u2 < $x2 || $v1 < $y1 || $v2 > $y2} continue
            odb::dbSBox_create $swire $via56 [expr {($x1 + $x2) / 2}] [expr {($v1 + $v2) / 2}] STRIPE
            incr added
        }
    }
}
puts "M5 to M6 vias: $added"
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_pdn.odb
