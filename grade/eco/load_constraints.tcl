# ============================================================================
# load_constraints.tcl  Revision's constraints read on a database
# ============================================================================

source [file join [file dirname [info script]] ../../eco/setup.tcl]

set constraint_dir $::env(LOAD_CONSTRAINT_DIR)
set database       $::env(LOAD_DATABASE)

read_libraries
read_db $database
read_scenes

puts "constraints: [join [lmap mode $modes { format %s_%s.sdc $eco_level $mode }] {, }]\
      read on [file tail $database] without a warning"
