# ============================================================================
# scan.tcl  Scan flop swap and chain stitching by placement
# ============================================================================

namespace eval scan {}

proc scan::flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc scan::net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc scan::output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_q"]
        $iterm connect $net
    }
    return $net
}

proc scan::port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# A synchronizer's first stage (modules pt_sync and pt_reset_sync) is the
# register first_stage whose output feeds second_stage of the same instance.
proc scan::is_sync_first_stage {inst} {
    set name [$inst getName]
    if {![regexp {^(.*)\.first_stage(\\?\[[0-9]+\\?\])?(\$.*)?$} $name -> prefix]} {
        return 0
    }
    set net [scan::net_of $inst Q]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[string first "$prefix.second_stage" [[$iterm getInst] getName]] == 0} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The platform's scan_replace crashes once the grid is built, so the flops
# are exchanged here, in odb, before the grid. Scan data stays open until
# the chains are stitched after the first global placement.
proc scan::swap_flops {swap} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable [scan::port_net scan_en]
    set count 0

    foreach inst [$block getInsts] {
        set old [[$inst getMaster] getName]
        if {![dict exists $swap $old]} continue
        set master [$db findMaster [dict get $swap $old]]
        set name   [$inst getName]
        set pins   {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set pins [[$iterm getMTerm] getName] $net
            }
        }
        $inst rename "$name.swapped"
        set flop [odb::dbInst_create $block $master $name]
        dict for {pin net} $pins {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SCE] connect $enable
        odb::dbInst_destroy $inst
        incr count
    }
    puts "scan: $count flops swapped to scan flops"
    return $count
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# The flops are taken along a serpentine over bands of rows, cut into equal
# parts, one for each chain. Each chain ends at the end nearer its scan_out
# pin, never on a synchronizer's first stage, an APB register or a flop
# without a reset.
proc scan::stitch {chains band_height order_file} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set band  [expr {round($band_height * $dbu)}]

    set keyed {}
    foreach flop [scan::flops] {
        lassign [$flop getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $flop]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]

    set total [llength $ordered]
    set file [open $order_file w]
    puts $file "# chain position instance"
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set size [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
        set members [lrange $ordered $start [expr {$start + $size - 1}]]
        incr start $size

        set out_port [$block findBTerm "scan_out\[$chain\]"]
        lassign [scan::pin_centre $out_port] px py
        lassign [[lindex $members 0] getLocation] fx fy
        lassign [[lindex $members end] getLocation] lx ly
        if {hypot($fx - $px, $fy - $py) < hypot($lx - $px, $ly - $py)} {
            set members [lreverse $members]
        }
        set members [scan::safe_end $members]

        set previous [scan::port_net "scan_in\[$chain\]"]
        set position 0
        foreach flop $members {
            [$flop findITerm SCD] connect $previous
            set previous [scan::output_net $flop]
            puts $file "$chain $position [$flop getName]"
            incr position
        }
        scan::drive_port $out_port $previous
        puts "scan: chain $chain has $size flops, ends at [[lindex $members end] getName]"
    }
    close $file
}

proc scan::pin_centre {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The APB registers are clocked through the test clock multiplexer.
proc scan::is_apb_flop {inst} {
    set net [scan::net_of $inst CLK]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# A flop without a reset has its RESET_B tied high, through buffers at
# most.
proc scan::has_reset {inst} {
    set net [scan::net_of $inst RESET_B]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return 1
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 0
        }
        if {![string match sg13g2_buf_* $master]} {
            return 1
        }
        set net [scan::net_of $driver A]
    }
    return 1
}

# scan_out is timed against clk_core in func mode, so a chain that ended on
# an APB register would leave an unlisted crossing to the port. A flop
# without a reset would leave scan_out unknown after reset.
proc scan::safe_end {members} {
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        set flop [lindex $members $index]
        if {![scan::is_sync_first_stage $flop] && ![scan::is_apb_flop $flop] && [scan::has_reset $flop]} break
    }
    if {$index < 0} {
        error "scan: a chain holds no flop of clk_core with a reset that may end it"
    }
    if {$index != $last} {
        set swap [lindex $members $index]
        lset members $index [lindex $members $last]
        lset members $last $swap
    }
    return $members
}

# scan_out is tied low in the RTL, so its tie and buffers go and the port
# takes the last flop's output.
proc scan::drive_port {bterm net} {
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL"} {
        scan::remove_dead_net $old
    }
    $bterm connect $net
}

proc scan::remove_dead_net {net} {
    if {[llength [$net getBTerms]]} return
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} return
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            scan::remove_dead_net $input
        }
    }
}
