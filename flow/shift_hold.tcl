# Caracara-CSR hold repair in scan shift

# Read the tree with the shift constraints
# In shift the test clock muxes hand clk to the adc_clk and spi_sck
# registers, so paths between those branches get a hold check that the
# functional constraints leave out.
source $::env(CARACARA_ROOT)/flow/common.tcl
set ::clock_tree_built 1
read_db $::env(FLOW_BUILD)/6_2_cts.odb
read_corner_libraries
read_sdc $::env(CARACARA_ROOT)/constraints/shift.sdc
set_stage_options
set_routing_options
estimate_parasitics -placement

# Repair hold with the same margin as the functional mode
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area
report_hold_area
write_stage 6_3_shift.odb
