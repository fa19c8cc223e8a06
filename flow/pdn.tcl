source flow/setup.tcl
read_db $build/scan.odb
set block [ord::get_db_block]

# SUPPLIES
# The SRAM's array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 followpins and TopMetal1 straps north-south that carry the block's
# supply pins. The rails join TopMetal1 by stacked vias where they cross.
# Metal5 stays clear over the logic: a Metal5 strap there blocks those stacks
# within about 7 um (the grid's channel check fails), and joining it to the
# rail below instead builds a wall of vias that closes Metal2 to Metal4 to
# vertical wiring along the whole strap.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 5.0 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM's supply pins run upright on Metal4. Metal5 straps cross them
# over the whole macro and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 1.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Every supply pin must sit on its net, and every macro pin must touch the
# grid.
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build/pdn.odb
write_def $build/pdn.def
