# ============================================================================
# pdn.tcl  Power grid with SRAM macro grids
# ============================================================================

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps, which
# are the block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

# Each Metal5 strap lies midway between two rails (VDD between rails 6 and
# 7, VSS between rails 15 and 16 of every 20) and overlaps none of them. A
# rail under a strap of its own net would get no TopMetal1 stack, so every
# rail is fed through the TopMetal1 stacks.
add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer Metal5    -width 2.20 -pitch 75.60 -offset 24.57 \
    -spacing 31.82 -starts_with POWER
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# Each SRAM brings VDD!, VDDARRAY! and VSS! up on Metal4 along its pin edge.
# Metal5 straps across that band join them to the TopMetal1 straps above.
# The grid takes a halo of its own, because with the placement halo of a
# mirrored SRAM it cut the core straps off the rails in the ring channel.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -grid_over_pg_pins \
    -cells {RM_IHPSG13_1P_.*} -halo 2.0

add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.00 -pitch 10.00 -offset 2.00
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
