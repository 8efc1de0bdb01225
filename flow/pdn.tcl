# Power grid

# Supply nets
# The SRAMs' array supply joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# Rails on Metal1 climb straight to the TopMetal1 straps, which are the block's supply pins.
# Metal5 is kept free of core straps, since it carries the spine's signals and its stacks would clash with those vias.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM grid
# Metal5 straps run along each macro row across every SRAM's upright Metal4 supply pins, and climb to the TopMetal1 straps above.
# The grid takes no halo, so that the rails in the row next to a macro still get their vias.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -halo {0 0 0 0} \
  -cells {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 3.0 -pitch 30.24 -offset 7.56
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
