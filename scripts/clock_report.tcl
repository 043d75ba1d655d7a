# Clock skew per domain and clk_core insertion delay of a database with a built tree
# Usage: CLOCK_ODB=build/fosston_vcs/7_final.odb [CLOCK_SPEF=...] [CLOCK_REPORT=file] openroad -exit scripts/clock_report.tcl
source flow/setup.tcl

# The specification's limits, in ps
set skew_limit 80.0
set insertion_limit 350.0
set lead_low 30.0
set lead_high 100.0

proc fail {message} {
    puts "FAIL clock_report: $message"
    exit 1
}

if {![info exists ::env(CLOCK_ODB)]} { fail "CLOCK_ODB is not set" }
set odb $::env(CLOCK_ODB)
if {![file readable $odb]} { fail "cannot read $odb" }
if {[catch {
    read_libraries
    read_db $odb
} message]} { fail "cannot load $odb: $message" }
set_thread_count $threads
set block [ord::get_db_block]

set ::clock_tree_built 1
read_func_sdc
set_propagated_clock [all_clocks]

# Parasitics: the given SPEF, else extraction of a routed database, else placement estimates
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {[info exists ::env(CLOCK_SPEF)]} {
    if {![file readable $::env(CLOCK_SPEF)]} { fail "cannot read $::env(CLOCK_SPEF)" }
    read_spef -corner slow $::env(CLOCK_SPEF)
    read_spef -corner fast $::env(CLOCK_SPEF)
    set source "SPEF [file tail $::env(CLOCK_SPEF)]"
} elseif {$routed} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set source "extracted wires"
} else {
    set_parasitics
    estimate_parasitics -placement
    set source "placement estimates"
}

# A clock port that still drives registers directly has no tree to judge
foreach clock_port {clk_core clk_fab} {
    set net [$block findNet $clock_port]
    if {$net eq "NULL"} { fail "no net $clock_port" }
    if {[llength [$net getITerms]] > 16} { fail "$clock_port drives [llength [$net getITerms]] pins directly: no clock tree" }
}

# Macro clock pins by the clock port above them. The register lists miss the write clocks of
# the register files, whose models time writes by checks only.
source flow/clock_trace.tcl
set macro_pins [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} continue
        set port [clock_port_above $iterm]
        if {$port ni {clk_core clk_fab}} { fail "[$inst getName]/[[$iterm getMTerm] getName] has no clock port above it" }
        dict lappend macro_pins $port [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
}

# Clock gate pins, which the register lists also miss
set gate_pins [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set port [clock_port_above $iterm]
    if {$port ni {clk_core clk_fab}} { fail "[$inst getName]/CLK has no clock port above it" }
    dict lappend gate_pins $port [get_pins [$inst getName]/CLK]
}

# Earliest and latest arrival over a pin list, with the pins that set them
proc arrival_span {pins property} {
    set arrivals {}
    foreach pin $pins {
        set arrival [get_property $pin $property]
        if {![string is double -strict $arrival] || $arrival > 1e6} { fail "no arrival at [get_full_name $pin]" }
        lappend arrivals [list $arrival [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    return [concat [lindex $arrivals 0] [lindex $arrivals end]]
}

set lines {}
lappend lines "# Clock report of [file tail $odb] ($source), arrivals with the sign-off derates, ps"
lappend lines [format "%-9s %-6s %9s %9s %9s %9s %s" clock corner sinks earliest latest skew verdict]
set failures {}
foreach clock {clk_core clk_fab} {
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend registers $pin }
    }
    set macros [expr {[dict exists $macro_pins $clock] ? [dict get $macro_pins $clock] : {}}]
    set gates [expr {[dict exists $gate_pins $clock] ? [dict get $gate_pins $clock] : {}}]
    if {[llength $registers] == 0} { fail "no registers on $clock" }
    set sinks [concat $registers $gates $macros]
    lappend lines [format "%-9s sinks  %d registers, %d clock gates, %d macro clock pins" $clock \
        [llength $registers] [llength $gates] [llength $macros]]
    foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
        lassign [arrival_span $sinks $property] earliest earliest_pin latest latest_pin
        set skew [expr {$latest - $earliest}]
        set verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            lappend failures [format "%s skew %.1f ps at %s, limit %.0f" $clock $skew $corner $skew_limit]
        }
        lappend lines [format "%-9s %-6s %9d %9.1f %9.1f %9.1f %s skew over all sinks, limit %.0f" $clock $corner \
            [llength $sinks] $earliest $latest $skew $verdict $skew_limit]
        lappend lines [format "%-9s %-6s %9s earliest %s, latest %s" $clock $corner "" $earliest_pin $latest_pin]
        lassign [arrival_span $registers $property] register_earliest - register_latest
        lappend lines [format "%-9s %-6s %9d %9.1f %9.1f %9.1f registers only, for information" $clock $corner \
            [llength $registers] $register_earliest $register_latest [expr {$register_latest - $register_earliest}]]
        if {$clock eq "clk_core" && $corner eq "slow"} {
            set verdict [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}]
            if {$verdict eq "FAIL"} {
                lappend failures [format "%s insertion delay %.1f ps at %s, limit %.0f" $clock $latest $corner $insertion_limit]
            }
            lappend lines [format "%-9s %-6s %9s %9s %9.1f %9s %s insertion delay, limit %.0f" $clock $corner \
                "" "" $latest "" $verdict $insertion_limit]
        }
    }

    # Macro taps: each clock pin against the mean arrival at the registers that drive the
    # macro's inputs, at SS
    set clock_registers [dict create]
    foreach pin $registers { dict set clock_registers [get_full_name $pin] 1 }
    foreach pin $macros {
        set cell [get_cells -of_objects $pin]
        set inputs [get_pins -quiet [get_full_name $cell]/* -filter "direction == input"]
        set launch {}
        foreach start [get_fanin -to $inputs -startpoints_only -flat] {
            if {[dict exists $clock_registers [get_full_name $start]]} { lappend launch [get_property $start arrival_max_rise] }
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[llength $launch] == 0} { fail "no $clock registers drive [get_full_name $cell]" }
        set mean [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
        set lead [expr {$mean - $arrival}]
        set verdict [expr {$lead >= $lead_low && $lead <= $lead_high ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
            lappend failures [format "%s lead %.1f ps of %s, limits %.0f to %.0f" $clock $lead \
                [get_full_name $pin] $lead_low $lead_high]
        }
        lappend lines [format "%-9s macro  %s at %.1f (slow), %.1f (fast), lead %.1f on %d launch registers %s" $clock \
            [get_full_name $pin] $arrival [get_property $pin arrival_min_rise] $lead [llength $launch] $verdict]
    }
}

set text [join $lines "\n"]
puts $text
if {[info exists ::env(CLOCK_REPORT)]} {
    set handle [open $::env(CLOCK_REPORT) w]
    puts $handle $text
    close $handle
}
foreach failure $failures { puts "FAIL clock_report: $failure" }
if {[llength $failures]} { exit 1 }
puts "PASS clock_report"
