# Power grid: Metal1 rails, TopMetal1 straps, a Metal5 grid over each SRAM

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip. Metal5 straps run
# only over the SRAMs, because the rails below them run the same way and could not reach them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 60.48 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The macros bring VDD!, VDDARRAY! and VSS! up on Metal4 columns, which the Metal5 straps cross.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist} -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 25.2 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
