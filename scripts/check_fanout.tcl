# Register fanout after placement: the sinks of a register are the input pins that
# its output reaches through buffers and inverters alone. Exits 1 if any register
# has more than the limit, or if nothing was counted.
#
# openroad -exit scripts/check_fanout.tcl with env: FANOUT_DESIGN (placed .def or
# synthesized .v), FANOUT_TOP, FANOUT_LIMIT (default 24), FANOUT_REPORT (output file)

set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(FANOUT_DESIGN)
set limit [expr {[info exists ::env(FANOUT_LIMIT)] ? $::env(FANOUT_LIMIT) : 24}]
set report_file $::env(FANOUT_REPORT)

# libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach lib [glob $platform/lib/NLDM/*_SS_nldm_*.lib*] {
    if {[string match *SRAM* $lib] || [string match *FAKE* $lib]} {
        continue
    }
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# design
if {[string match *.def $design]} {
    read_def $design
} else {
    read_verilog $design
    link_design $::env(FANOUT_TOP)
}

set block [ord::get_db_block]

proc is_repeater {master} {
    regexp {^(BUF|INV|HB)} [$master getName]
}

proc count_sinks {net depth} {
    set sinks 0
    if {$depth > 64} {
        error "buffer chain deeper than 64 on [$net getName]"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[is_repeater $master]} {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    incr sinks [count_sinks [$out getNet] [expr {$depth + 1}]]
                }
            }
        } else {
            incr sinks
        }
    }
    incr sinks [llength [$net getBTerms]]
    return $sinks
}

# count
set registers 0
set over {}
set worst 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    # macros and clock gates drive no register data
    if {[[$inst getMaster] getType] eq "BLOCK" || [string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr registers
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set sinks [count_sinks [$iterm getNet] 0]
        if {$sinks > $worst} {
            set worst $sinks
        }
        if {$sinks > $limit} {
            lappend over [list $sinks [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}

set out [open $report_file w]
puts $out "registers $registers"
puts $out "limit $limit"
puts $out "worst $worst"
puts $out "over [llength $over]"
foreach item [lsort -integer -decreasing -index 0 $over] {
    puts $out "[lindex $item 0] [lindex $item 1]"
}
close $out

puts "fanout: $registers registers, worst $worst sinks, [llength $over] over $limit"
if {$registers == 0} {
    puts "fanout: no registers found"
    exit 1
}
exit [expr {[llength $over] > 0}]
