# Caracara-CSR power grid

source $::env(CARACARA_ROOT)/flow/common.tcl
load_stage 3_scan.odb

# Connect cell, macro and pad supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring, rails and straps
# Supply enters only at the pads, so the grid has no pins of its own. The
# rings are 10 um wide and TopMetal2 lines wider than 5 um that run side by
# side must stay 5 um apart (TM2.bR), so the rings are spaced 5 um and kept
# 5 um off the core, where the outermost straps end.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} \
  -spacings {5.0 5.0} -core_offsets {5.0 5.0} -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Macro grid
# The core straps do not reach the SRAM supplies, which run upright on
# Metal4. Metal5 stripes cross them, VSS and VDD alternating every 10 um from
# 5 um above the macro's edge, so that both the periphery pins (VDD!) and the
# array pins (VDDARRAY!, only 18.9 um tall in u_tracks) meet a VDD stripe in
# either orientation. TopMetal1 straps feed the stripes from above.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells [lsort -unique $sram_masters]
add_pdn_stripe -grid sram_grid -layer Metal5 -width 1.6 -pitch 20.0 -offset 4.2 -spacing 8.4
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Check each supply net
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(FLOW_BUILD)/4_pdn_$net.rpt
}

write_stage 4_pdn.odb
