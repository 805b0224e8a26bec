# A flop is behind a clock gate if a gate stands between it and the clk port.
proc behind_gate {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} { return 0 }
        if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}
