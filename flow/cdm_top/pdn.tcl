# Top power grid

# Connect cells, SRAMs and partitions to the two supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails, TopMetal1 straps and TopMetal2 straps, which are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -spacing 33.8 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -spacing 31.8 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join each partition's TopMetal1 supply pins from the TopMetal2 straps
define_pdn_grid -name partition -macro -cells cdm_demod -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# The turned SRAMs' Metal4 supply pins lie across: cross them with TopMetal1 straps
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer TopMetal1 -width 4.0 -pitch 20.0 -spacing 6.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}
