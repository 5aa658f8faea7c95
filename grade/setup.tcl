# ============================================================================
# setup.tcl  Settings of the 150 MHz grade
# ============================================================================

# The base revision's libraries, layers and settings hold unless set below.
source [file join [file dirname [info script]] ../flow/puppis_trig/setup.tcl]

set grade_dir      [file normalize [file dirname [info script]]]
set constraint_dir $grade_dir/constraints
set base_build     $::env(BASE_BUILD_DIR)

# The grade's constraint files carry the level name, puppis_trig_150.
rename read_constraints read_base_constraints
proc read_constraints {{mode func}} {
    set design $::design
    set ::design ${design}_150
    try {
        read_base_constraints $mode
    } finally {
        set ::design $design
    }
}
