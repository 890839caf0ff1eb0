# Caracara-CSR hold repair in scan shift

# Read the tree with the shift constraints
# In shift the test clock muxes hand clk to the adc_clk and spi_sck
# registers, so paths between those branches get a hold check that the
# functional constraints leave out.
source $::env(CARACARA_ROOT)/flow/common.tcl
set ::clock_tree_built 1
load_stage 6_2_cts.odb $::env(CARACARA_ROOT)/constraints/shift.sdc
estimate_parasitics -placement

# Balance the muxed branches in shift
# In shift the adc_clk and spi_sck registers take clk through their test
# clock muxes, whose trees are short. In run route-01 the spi_sck registers
# were clocked 1.47 ns ahead of the mean of all registers at the slow
# corner. Buffers of about 0.12 ns between the clock root and each mux's clk
# input lift the branch's mean arrival to the mean of the other clk
# registers. The functional modes select the other mux input and are not
# changed.
source $::env(CARACARA_ROOT)/flow/clock_balance.tcl
set muxes {u_core/u_adc_clk_mux/u_mux u_core/u_spi_clk_mux/u_mux}
set branch_pins [dict create]
set in_branch [dict create]
foreach mux $muxes {
  set pins [registers_below [[sta::sta_to_db_pin [get_pins $mux/X]] getNet]]
  if { ![llength $pins] } {
    error "no registers found behind $mux"
  }
  dict set branch_pins $mux $pins
  foreach pin $pins { dict set in_branch [get_full_name $pin] 1 }
}
set other_pins {}
foreach pin [register_clock_sinks] {
  if { ![dict exists $in_branch [get_full_name $pin]] } {
    lappend other_pins $pin
  }
}
set target [mean_arrival $other_pins]
dict for {mux pins} $branch_pins {
  set added 0
  while { $target - [mean_arrival $pins] > 0.06e-9 } {
    if { $added == 12 } {
      error "$mux: twelve buffers did not reach the target"
    }
    set input [get_pins $mux/A1]
    set name shift_delay_[string map {/ _} [file dirname $mux]]_$added
    lassign [[sta::sta_to_db_pin $input] getAvgXY] ok x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $input -buffer_name $name -net_name $name \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    estimate_parasitics -placement
    incr added
  }
  puts [format "%s: %d registers at %.3f ns against %.3f ns, %d buffers" $mux [llength $pins] \
    [expr {[mean_arrival $pins] * 1e9}] [expr {$target * 1e9}] $added]
}
detailed_placement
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
