# ============================================================================
# floorplan.tcl  Grade netlist on the base revision's floorplan
# ============================================================================

source [file join [file dirname [info script]] ../flow/puppis_trig/setup.tcl]
source $flow_dir/scan.tcl

load_netlist $::env(SYNTH_NETLIST)
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline, rows, tracks, macros, pins and blockages
# ----------------------------------------------------------------------------
# The base floorplan DEF without its standard cells and supply nets
set floorplan_def $::env(FLOORPLAN_DEF)
read_def -floorplan_initialize $floorplan_def
set_routing_layers -signal $signal_layers -clock $clock_layers

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin in $floorplan_def"
    }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# The swap replaces each flop by a new instance, so it comes before the
# region's group takes its members.
scan::swap_flops $scan_swap

# ----------------------------------------------------------------------------
# Trigger-event region
# ----------------------------------------------------------------------------
# The DEF reader takes no regions or groups in this mode, so the region and
# its registers are set up again by name.
set channel [open $floorplan_def]
set text [read $channel]
close $channel
if {![regexp {REGIONS 1 ;\s*- (\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;} $text -> name x0 y0 x1 y1]} {
    error "no single region in $floorplan_def"
}
if {![regexp {GROUPS 1 ;\s*- (\S+) ([^;+]*?)\s*\+ REGION \S+ ;} $text -> group_name members]} {
    error "no single group in $floorplan_def"
}
set region [odb::dbRegion_create $block $name]
odb::dbBox_create $region $x0 $y0 $x1 $y1
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region $group_name]
foreach member $members {
    set inst [$block findInst [string map {\\ {}} $member]]
    if {$inst eq "NULL"} {
        error "group member $member is not in the netlist"
    }
    $group addInst $inst
}
puts "trigger-event registers in the corner region: [llength $members]"

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source $flow_dir/pdn.tcl

check_macros
save_stage 2_floorplan def
