# acq_tile power grid: Metal1 rails, Metal5 straps, TopMetal1 straps as supply pins
source flow/common/open.tcl
source flow/common/checks.tcl
source flow/acq_tile/settings.tcl

open_design $build/2_floorplan.odb $::env(SDC) slow

# Supply nets
# The SRAMs' array supply joins the core supply; the tile has one supply pair.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal5 runs east-west like the rails and would join nothing in the logic, so the
# rails climb straight to TopMetal1 and Metal5 straps are drawn over the SRAMs only.
# TopMetal1 keeps the 75.6 um pitch of the chip's TopMetal2 straps above it.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.28 -pitch 75.6 -offset 37.8
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The kit grid does not reach an SRAM: its VDD!, VDDARRAY! and VSS! bars run upright
# on Metal4, so Metal5 straps cross them over the whole macro.
define_pdn_grid -name srams -macro -cells $sram_masters -halo [list $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 2.2 -pitch 18.9 -offset 9.45
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}

pdngen
check_supplies

save_stage 3_pdn
