# Caracara-CSR final timing report

source $::env(CARACARA_ROOT)/flow/common.tcl
set ::clock_tree_built 1
load_stage 6_final.odb
read_spef -corner slow $::env(FLOW_BUILD)/6_final_slow.spef
read_spef -corner fast $::env(FLOW_BUILD)/6_final_fast.spef

# Report the clocks, timing and area on extracted parasitics
source $::env(CARACARA_ROOT)/scripts/clock_report.tcl
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area
report_hold_area
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $::env(FLOW_BUILD)/6_final_timing.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded \
  >> $::env(FLOW_BUILD)/6_final_timing.rpt
puts "Timing paths in $::env(FLOW_BUILD)/6_final_timing.rpt"
