# ============================================================================
# checks.tcl  Checks that stop a stage on a broken design
# ============================================================================

# check_setup prints one warning line for each kind of gap it finds.
proc check_constraints {} {
    with_output_to_variable text {check_setup -verbose}
    puts $text
    if {[regexp -nocase -line {^warning} $text]} {
        error "check_setup found gaps in the constraints"
    }
}

# The test modes are read beside func and held to the same rules.
proc check_modes {modes} {
    foreach mode $modes {
        read_constraints $mode
        set_mode $mode
        check_constraints
    }
    set_mode func
}

proc check_macros {} {
    set block [ord::get_db_block]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set core  [$block getCoreArea]
    set faults {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed"
        }
        foreach value [list [$box xMin] [$box yMin]] {
            if {$value % $grid} {
                lappend faults "$name is off the manufacturing grid"
            }
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name leaves the core"
        }
        foreach other $macros {
            if {[string compare [$other getName] $name] <= 0} continue
            set area [$other getBBox]
            if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] &&
                [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    foreach fault $faults {
        puts "macro fault: $fault"
    }
    if {[llength $faults]} {
        error "[llength $faults] illegal macros"
    }
    puts "macros: [llength $macros] placed legally"
}

proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}
