# ============================================================================
# window_power.tcl  Power of one activity window of a netlist
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}

# The placement estimate needs cell locations, so it reads the DEF that was
# written with the netlist.
set wires $::env(POWER_WIRES)
if {$wires eq "placement"} {
    read_def $::env(POWER_DEF)
} else {
    read_verilog $::env(POWER_NETLIST)
    link_design $::env(POWER_DESIGN)
}

read_sdc $::env(POWER_SDC)

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
switch $wires {
    spef {
        read_spef $::env(POWER_SPEF)
    }
    placement {
        source $::env(POWER_RC)
        estimate_parasitics -placement
    }
    none {
        puts "no wire parasitics: pin capacitance only"
    }
    default {
        error "POWER_WIRES is $wires, not spef, placement or none"
    }
}

# ----------------------------------------------------------------------------
# Activity and power
# ----------------------------------------------------------------------------
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# Pins left without activity would get default rates, so at least 95% must
# come from the VCD, as in sign-off.
with_output_to_variable annotation {report_activity_annotation}
puts $annotation
set counts [regexp -all -inline -line {^\s*(\S+)\s+(\d+)\s*$} $annotation]
set total 0
set from_vcd 0
foreach {line source count} $counts {
    incr total $count
    if {$source eq "vcd"} {
        set from_vcd $count
    }
}
if {$total == 0 || $from_vcd < 0.95 * $total} {
    error "the VCD gives the activity of $from_vcd of $total pins, fewer than 95%"
}

report_power -digits 6
report_power -format json -digits 9 > $::env(POWER_REPORT)
