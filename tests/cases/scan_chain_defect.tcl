# Bad scan cases for scan-shift-bad: a database copy with one chain cut open (SCAN_DEFECT=cut)
# or one flop taken out of a chain (SCAN_DEFECT=skip), in the middle of chain SCAN_DEFECT_CHAIN
read_db $::env(SCAN_DEFECT_INPUT)
set block [ord::get_db_block]
set chain $::env(SCAN_DEFECT_CHAIN)

set members {}
set order [open $::env(SCAN_ORDER) r]
while {[gets $order line] >= 0} {
    if {[regexp {^(\d+) (\S+)$} $line -> port name] && $port == $chain} { lappend members $name }
}
close $order
if {[llength $members] < 3} { error "chain $chain has [llength $members] flops in $::env(SCAN_ORDER)" }

set middle [expr {[llength $members] / 2}]
set flop [$block findInst [lindex $members $middle]]
set next_flop [$block findInst [lindex $members [expr {$middle + 1}]]]
if {$flop eq "NULL" || $next_flop eq "NULL"} { error "chain $chain members are not in the database" }

switch $::env(SCAN_DEFECT) {
    cut {
        [$flop findITerm SI] disconnect
        puts "scan defect: SI of [$flop getName] left open, flop $middle of chain $chain"
    }
    skip {
        set scan_net [[$flop findITerm SI] getNet]
        [$next_flop findITerm SI] disconnect
        [$next_flop findITerm SI] connect $scan_net
        puts "scan defect: [$flop getName] bypassed, flop $middle of chain $chain"
    }
    default { error "SCAN_DEFECT must be cut or skip" }
}
write_db $::env(CASE_ODB)
