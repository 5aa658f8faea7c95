# ============================================================================
# image.tcl  Picture of the cells added by the arming ECO
# ============================================================================

foreach lef [concat [list $::env(TECH_LEF)] $::env(CELL_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# New cells and registers
set patterns {arming_* u_core_regs.pre_count* u_datapath.u_compare.compare_armed*
              u_datapath.u_edge_qual.qualifier_armed* u_datapath.u_edge_qual.armed*}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set box   {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
        if {[string match $pattern $name] && ![string match ARMING_FILLER_* $name]} {
            set bbox [$inst getBBox]
            set edges [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
            if {$box eq ""} {
                set box $edges
            } else {
                set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] \
                              [expr {min([lindex $box 1], [lindex $edges 1])}] \
                              [expr {max([lindex $box 2], [lindex $edges 2])}] \
                              [expr {max([lindex $box 3], [lindex $edges 3])}]]
            }
        }
    }
}
if {$box eq ""} {
    error "image: no cell of the arming ECO in $::env(IMAGE_DEF)"
}

# Cell outlines only, the new ones highlighted
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach pattern $patterns {
    select -type Inst -name $pattern -highlight 1
}

set margin [expr {20.0 * $dbu}]
set area [list [expr {([lindex $box 0] - $margin) / $dbu}] [expr {([lindex $box 1] - $margin) / $dbu}] \
               [expr {([lindex $box 2] + $margin) / $dbu}] [expr {([lindex $box 3] + $margin) / $dbu}]]
save_image -area $area -width 1000 $::env(IMAGE_PNG)
exit
