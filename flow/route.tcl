# Caracara-CSR global routing

source $::env(CARACARA_ROOT)/flow/common.tcl
set ::clock_tree_built 1
load_stage 6_3_shift.odb
set block [ord::get_db_block]

# Route globally
# The stage stops on any overflow, because detailed routing would not
# converge on it.
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $::env(FLOW_BUILD)/6_4_congestion.rpt

# Estimate parasitics from the global routes
estimate_parasitics -global_routing

# Report timing on routed parasitics
# Slew and capacitance were repaired at placement and after the tree. Run on
# routed parasitics, repair_design legalised after every few buffers and
# had not finished after 30 minutes, so it is left out here.
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Repair setup on routed parasitics
# Hold is left to the tree stage before and the ECO after. Here its repair
# inserted 8 buffers in clean-02 and ran over an hour on 420 endpoints
# without finishing in clean-04.
repair_timing -setup -sequence $::routed_setup_moves
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/6_4_congestion_timing.rpt
estimate_parasitics -global_routing

# Strengthen the tree buffers ahead of late registers on routed wires
# The tree is built on placement estimates, which know no macros, so a tree
# net that crosses an SRAM row can come out far slower routed. Each register
# later than late_limit after the mean of the clk registers is traced up
# through its clock gates, and every tree buffer on the way whose net gives
# a load an edge slower than slew_floor takes the next drive strength. A
# stronger buffer makes its branch earlier, so only late branches are
# touched. Each round legalises, routes the changed nets again and estimates
# them anew. The pass follows the setup repair, because a master swapped
# outside the repair leaves the estimator's state open, and a repair after
# it stops on EST-0104.
source $::env(CARACARA_ROOT)/flow/clock_balance.tcl
set late_limit 0.5e-9
set slew_floor 0.25
set next_size {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set clk_pins [clock_registers clk]
if { [llength $clk_pins] < 1000 } {
  error "only [llength $clk_pins] clk registers found"
}
for { set round 0 } { $round < 4 } { incr round } {
  set mean [mean_arrival $clk_pins]
  set late {}
  set latest 0.0
  foreach pin $clk_pins {
    set lateness [expr {[dict get [rise_arrivals $pin] slow] - $mean}]
    set latest [expr {max($latest, $lateness)}]
    if { $lateness > $late_limit } {
      lappend late $pin
    }
  }
  puts [format "Late clock round %d: mean %.3f ns, %d registers over %.2f ns after it, latest %+.3f ns" \
    $round [expr {$mean * 1e9}] [llength $late] [expr {$late_limit * 1e9}] [expr {$latest * 1e9}]]
  set chosen [dict create]
  foreach pin $late {
    set iterm [sta::sta_to_db_pin $pin]
    while { [set driver [[$iterm getNet] getFirstOutput]] ne "NULL" } {
      set inst [$driver getInst]
      if { [clock_gate $inst] } {
        set iterm [$inst findITerm CLK]
        continue
      }
      if { ![tree_buffer $inst] } break
      set master [[$inst getMaster] getName]
      if { [dict exists $next_size $master] && ![dict exists $chosen [$inst getName]] } {
        set slowest 0.0
        foreach load [net_loads [$driver getNet]] {
          set slowest [expr {max($slowest, [get_property [sta_pin $load] slew_max_rise])}]
        }
        if { $slowest > $slew_floor } {
          dict set chosen [$inst getName] $inst
        }
      }
      set iterm [$inst findITerm A]
    }
  }
  if { [dict size $chosen] == 0 } break
  global_route -start_incremental
  dict for {name inst} $chosen {
    set master [[$inst getMaster] getName]
    $inst swapMaster [[ord::get_db] findMaster [dict get $next_size $master]]
    puts "  $name: $master to [dict get $next_size $master]"
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/6_4_congestion_clock.rpt
  estimate_parasitics -global_routing
}

# Protect gates from antenna charge
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_antennas

check_placement -verbose
write_stage 6_4_grt.odb

# Report routed timing and area
estimate_parasitics -global_routing
report_stage
write_paths 6_4_timing.rpt
