# Clock port above a clock pin, traced up through buffers and clock gates
proc clock_port_above {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] { return [$bterm getName] }
            return ""
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { set input [[$driver getInst] findITerm CLK] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}
