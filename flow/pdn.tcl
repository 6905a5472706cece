# Dalby-SPC power grid

# Connect the supplies
# The SRAMs' array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# Metal1 rails and vertical TopMetal1 straps, which are the block's supply
# pins. TopMetal2 is left to the SoC.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# Horizontal Metal5 straps cross the SRAMs' supply pins, which stand upright
# on Metal4, and reach the TopMetal1 straps above. VDD! covers only the
# bottom 38.8 um and VDDARRAY! the rest, so the straps are close enough that
# at least two cross each band.
# Core-wide Metal5 straps are left out: pdngen drops them wherever they
# would pass over an SRAM and then cannot reconnect the rails beneath
# (PDN-0179), and the rails reach TopMetal1 directly.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 12.6 -offset 6.3
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
