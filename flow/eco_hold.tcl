# Caracara-CSR hold ECO on the routed database

source $::env(CARACARA_ROOT)/flow/common.tcl
set ::clock_tree_built 1
set hold_in [expr {[info exists ::env(HOLD_IN)] ? $::env(HOLD_IN) : "6_6_eco"}]
set hold_out [expr {[info exists ::env(HOLD_OUT)] ? $::env(HOLD_OUT) : "6_7_hold"}]
load_stage $hold_in.odb
set block [ord::get_db_block]

# Read the extracted parasitics of each corner
read_spef -corner slow $::env(FLOW_BUILD)/${hold_in}_slow.spef
read_spef -corner fast $::env(FLOW_BUILD)/${hold_in}_fast.spef

# Estimate the nets that the ECO changes from their placement
est::set_parasitics_src placement
puts "Before the hold ECO"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators > $::env(FLOW_BUILD)/${hold_out}_drv_before.rpt

# Record every net and every cell's master before the edits
record_eco_start

# Setup slack that a delayed pin keeps
# Paths into and out of the macros keep the 0.4 ns of the SRAM budget.
set setup_keep 0.1
set macro_keep 0.4

# Tell whether the worst setup path through a pin starts or ends at a macro
proc on_macro_path { pin } {
  set paths [find_timing_paths -path_delay max -through $pin -group_path_count 1 -sort_by_slack]
  foreach path $paths {
    foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
      if { [$end is_top_level_port] } continue
      if { [string match RM_IHPSG13_* [get_property [$end instance] ref_name]] } {
        return 1
      }
    }
  }
  return 0
}

# Tell whether a pin has room for a delay cell ahead of it
proc has_room { pin cell } {
  set late [dict get $::delay_cells $cell late]
  set slack [setup_slack $pin]
  if { $slack < $late + $::setup_keep } {
    return 0
  }
  if { $slack < $late + $::macro_keep && [on_macro_path $pin] } {
    return 0
  }
  return 1
}

# Open the routed design for edits
remove_fillers
global_route -start_incremental

# Delay the inputs that miss hold in shift
# The list comes from the shift constraints on the input's extraction. As in
# the first ECO, each pin gets one delay cell ahead of it where its
# functional setup slack leaves room. These go in first, so that the
# functional repair below sees them.
set shift_entries [read_shift_list $::env(FLOW_BUILD)/${hold_in}_shift_hold.txt]
set shift_margin 0.05
set shift_delays 0
foreach entry $shift_entries {
  lassign $entry name slack
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    puts "Shift hold: $name is a port, left to the port budget"
    continue
  }
  set needed [expr {$shift_margin - $slack}]
  set cell [pick_delay_cell [dict create fast $needed slow $needed]]
  if { ![has_room $pin $cell] } {
    puts [format "Shift hold: %s needs %.3f ns, left with %.3f ns of setup" $name $needed [setup_slack $pin]]
    continue
  }
  set cell_name hold_shift_eco_$shift_delays
  buffer_loads $cell $cell_name ${cell_name}_net [list [sta::sta_to_db_pin $pin]]
  incr shift_delays
}
puts "Shift hold delay cells: $shift_delays of [llength $shift_entries] pins"

# Share of the slew and capacitance limits that this stage buffers
# The first ECO's reroute can take a net that it left alone over its limit,
# so the nets are listed again on this extraction. This stage's own reroute
# took an untouched 500 um net from 0.2685 to 0.3228 pF against 0.30 pF
# (his_din[94], run eco-08), so it buffers from 0.8 of the limit.
set hold_drv_margin 0.8

# Give the endpoints under the hold margin, each corner's slack and path pins
# The pins are kept by name from the endpoint back, because a path found
# before an edit cannot be expanded after it.
proc hold_misses { margin } {
  set misses [dict create]
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    foreach path $paths {
      set name [get_full_name [get_property $path endpoint]]
      set pins [lreverse [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]]
      dict set misses $name $corner [list [get_property $path slack] $pins]
    }
  }
  return $misses
}

# Repair hold in passes, each timed again once legalised
# Each pass buffers the nets near their limits, repairs hold, delays the
# branches that the repair left, then legalises what the ECO added and
# estimates every changed net again, since legalisation can move a new cell
# far from where the repair put it. A pass follows while an endpoint is under
# the hold margin or a net is near its limits, three at most.
set branch_delays 0
set drv_nets [drv_nets $::env(FLOW_BUILD)/${hold_out}_drv_list_0.rpt $hold_drv_margin]
for {set pass 1} {$pass <= 3} {incr pass} {
  # Buffer the nets near their limits at the driver
  set drv_cells [buffer_drv_nets $drv_nets drv_hold_$pass]
  puts "Pass $pass: slew and capacitance buffers: [llength $drv_cells]"

  # Repair functional hold
  # The hold repair buffers at the endpoint, so it can stop where the
  # endpoint's setup slack is short, such as a register whose D pin also ends
  # a long path.
  repair_timing -hold -hold_margin $::routed_hold_margin -setup_margin $setup_keep

  # Delay the branches that the repair left
  # Each miss walks its hold path back from the endpoint and takes the first
  # input pin whose setup slack leaves room for the cell. The delay cell then
  # drives that pin alone, so a long path that leaves the hold path before
  # that pin keeps its slack. Each round times the design again, because one
  # cell can mend several endpoints and a path can need a second cell.
  set branch_left {}
  for {set round 1} {$round <= 3} {incr round} {
    set misses [hold_misses $::routed_hold_margin]
    puts "Hold round $round: [dict size $misses] endpoints under $::routed_hold_margin ns"
    if { [dict size $misses] == 0 } break
    set delayed [dict create]
    set branch_left {}
    dict for {name by_corner} $misses {
      set needed [dict create fast 0.0 slow 0.0]
      set worst {}
      set worst_slack 1e6
      dict for {corner found} $by_corner {
        lassign $found slack pins
        dict set needed $corner [expr {$::routed_hold_margin - $slack}]
        if { $slack < $worst_slack } {
          set worst_slack $slack
          set worst $pins
        }
      }
      set cell [pick_delay_cell $needed]
      set target ""
      foreach pin_name [lrange $worst 0 end-1] {
        set pin [get_pins -quiet $pin_name]
        if { $pin eq "" || ![$pin is_load] } continue
        if { [dict exists $delayed $pin_name] } {
          set target skip
          break
        }
        if { [has_room $pin $cell] } {
          set target $pin
          break
        }
      }
      if { $target eq "skip" } continue
      if { $target eq "" } {
        lappend branch_left $name
        continue
      }
      dict set delayed [get_full_name $target] 1
      set cell_name hold_branch_$branch_delays
      puts [format "Hold: %s ahead of %s for %s, %.3f ns of setup" $cell [get_full_name $target] $name [setup_slack $target]]
      buffer_loads $cell $cell_name ${cell_name}_net [list [sta::sta_to_db_pin $target]]
      incr branch_delays
    }
    puts "Hold round $round: [dict size $delayed] delay cells, [llength $branch_left] endpoints without room"
    if { [dict size $delayed] == 0 } break
  }
  puts "Branch delay cells: $branch_delays"
  foreach name $branch_left {
    puts "Hold: $name has no pin with room on its hold path"
  }

  # Legalise only what the hold ECO added or resized, and time it again
  legalise_eco_cells "hold ECO"
  puts "Pass $pass: nets estimated again after legalisation: [estimate_eco_nets]"
  puts "Pass $pass: after the hold edits, legalised, on the estimate"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  set left [dict size [hold_misses $::routed_hold_margin]]
  set drv_nets [drv_nets $::env(FLOW_BUILD)/${hold_out}_drv_list_$pass.rpt $hold_drv_margin]
  puts "Pass $pass: $left endpoints under $::routed_hold_margin ns, [dict size $drv_nets] nets near their limits"
  if { $left == 0 && [dict size $drv_nets] == 0 } break
}

# Route the changed nets again, fill and write
finish_eco "Hold ECO" $hold_out
