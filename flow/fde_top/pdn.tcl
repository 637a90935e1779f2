# Top-level power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails and TopMetal1 straps serve the corner, the strips and the channels. TopMetal2
# carries power only and is the level's supply pin layer. The grid generator would run our
# TopMetal1 straps between a partition's own straps, where top-level wires cross, so we
# block TopMetal1 over each partition while it runs. pdn_unblock.tcl lifts the blockage.
set block [ord::get_db_block]
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fde_chan"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $topmetal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
# A partition's supply pins are its own TopMetal1 straps, which we only join from TopMetal2.
define_pdn_grid -name partition -macro -cells fde_chan -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Pilot-table SRAM
# Its VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so Metal5 straps cross them and
# carry the supply up to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
