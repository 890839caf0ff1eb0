# Caracara-CSR placement

source $::env(CARACARA_ROOT)/flow/global_place.tcl

# Stitch the scan chains by location
source $::env(CARACARA_ROOT)/flow/stitch_scan.tcl

# Repair slew, capacitance and fanout, then legalise
estimate_parasitics -placement
repair_electrical
detailed_placement

# Repair setup and legalise again
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
check_placement -verbose
write_stage 5_place.odb

# Report placed timing
estimate_parasitics -placement
set report $::env(FLOW_BUILD)/5_place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $report
report_checks -corner fast -path_delay min -group_path_count 5 >> $report
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area
puts "Timing paths in $report"

# Estimate congestion from a global route
# A few rip-up rounds are enough for an estimate, and a crowded first
# placement would otherwise run the router into its usage limit (GRT-0229).
global_route -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file $::env(FLOW_BUILD)/5_place_congestion.rpt
