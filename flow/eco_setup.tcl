# Caracara-CSR setup ECO on the routed database

source $::env(CARACARA_ROOT)/flow/common.tcl
set ::clock_tree_built 1
load_stage 6_7_hold.odb
set block [ord::get_db_block]

# Read the extracted parasitics of each corner
read_spef -corner slow $::env(FLOW_BUILD)/6_7_hold_slow.spef
read_spef -corner fast $::env(FLOW_BUILD)/6_7_hold_fast.spef

# Scale the slow corner's estimate to this database's routed wires
# The factor comes from flow/wire_scale.tcl, run in a session of its own.
set file [open $::env(FLOW_BUILD)/6_7_hold_wire_scale.txt]
set wire_scale [string trim [read $file]]
close $file
if { ![string is double -strict $wire_scale] || $wire_scale < 1.0 || $wire_scale > 3.0 } {
  error "wire scale '$wire_scale' is not a number from 1 to 3"
}
# set_corner_rc gives the clock wires the platform's values again, and
# set_routing_options puts back those of the clock layers.
dict set ::corner_wire_scale slow [expr {[dict get $::corner_wire_scale slow] * $wire_scale}]
set_corner_rc
set_routing_options
puts [format "Slow corner estimates scaled by %.3f, to %.3f of the platform's values" $wire_scale \
  [dict get $::corner_wire_scale slow]]

# Estimate the nets that the ECO changes from their placement
est::set_parasitics_src placement
sta::delays_invalid
puts "Before the setup ECO"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
write_paths 6_8_setup_paths_before.rpt

# Record every net and every cell's master before the edits
record_eco_start

# Open the routed design for edits
remove_fillers
global_route -start_incremental

# Delay the inputs that miss hold in shift by the wider margin
# The hold stage picks its shift delays on its own estimate, and in run
# clean-09 its reroute left 28 scan-enable pins at -0.032 ns at the fast
# corner on this extraction, as sign-off read them. This round lists the
# pins under 0.10 ns, so that its own reroute keeps them above 0, and gives
# each the smallest delay cell that covers the rest at both corners (the
# table in flow/common.tcl), where the functional setup slack keeps 0.4 ns
# beside the cell's slow delay, the SRAM budget, so that no macro path is
# checked apart.
set shift_margin 0.10
set shift_entries [read_shift_list $::env(FLOW_BUILD)/6_7_hold_shift_hold.txt]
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
  set setup [setup_slack $pin]
  if { $setup < [dict get $delay_cells $cell late] + 0.4 } {
    puts [format "Shift hold: %s needs %.3f ns, left with %.3f ns of setup" $name $needed $setup]
    continue
  }
  set cell_name hold_shift_setup_$shift_delays
  buffer_loads $cell $cell_name ${cell_name}_net [list [sta::sta_to_db_pin $pin]]
  incr shift_delays
}
puts "Shift hold delay cells: $shift_delays of [llength $shift_entries] pins"

# Repair the paths under the setup margin
# The hold stage reroutes its own nets, and in run clean-09 that left the
# detector's strip counter at -0.085 ns on this extraction, as sign-off read
# it, with the long path through a 32-bit increment and an and3_2, the kit's
# largest AND3, driving 0.38 pF. Sizing alone left that path as it was (run
# clean-10), so the repair may buffer too. Unbuffering is left out, because
# it would take out hold buffers. The margin covers the rerouted nets, as in
# the timing ECO.
repair_timing -setup -setup_margin 0.15 -sequence "sizeup,swap,buffer"

# Take out the chains of single-fanout buffers that the buffering strung
# In run clean-13 the buffer move strung 39 sg13g2_buf_1 cells in series
# on one net of the detector's accumulator path. Stacked at the driver they
# cost 0.093 ns each on the estimate and the path read +0.098 ns, but
# legalisation spread them over up to 125 um, each picked up about 0.01 pF
# of wire, and the routed path read -2.19 ns. Every new buffer that drives
# only another new buffer, or is driven only by one, in a chain of four or
# more, is removed, and the sizing and pin swaps run again without buffering.
# On that stage's database this left +0.178 ns of setup after legalisation.
proc new_buffer_chains { min_length } {
  set new [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $::eco_masters $name] && [string match rebuffer* $name] } {
      dict set new $name $inst
    }
  }
  set next [dict create]
  dict for {name inst} $new {
    set loads {}
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } continue
      foreach load [[$iterm getNet] getITerms] {
        if { [$load isInputSignal] } { lappend loads [[$load getInst] getName] }
      }
    }
    if { [llength $loads] == 1 && [dict exists $new [lindex $loads 0]] } {
      dict set next $name [lindex $loads 0]
    }
  }
  set chained {}
  set followers [dict values $next]
  dict for {name inst} $new {
    if { $name in $followers } continue
    set chain [list $name]
    while { [dict exists $next [lindex $chain end]] } {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if { [llength $chain] >= $min_length } {
      puts "Buffer chain from $name: [llength $chain] cells"
      lappend chained {*}$chain
    }
  }
  return $chained
}
set chained [new_buffer_chains 4]
puts "New buffers in chains of four or more: [llength $chained]"
if { [llength $chained] > 0 } {
  # remove_buffers with no name removes every buffer, so it runs only here
  remove_buffers {*}$chained
  set left [llength [new_buffer_chains 4]]
  if { $left > 0 } {
    error "$left new buffers are still in chains after their removal"
  }
  puts "Nets estimated again after the chains' removal: [estimate_eco_nets]"
  report_worst_slack -max -digits 3
  repair_timing -setup -setup_margin 0.15 -sequence "sizeup,swap"
}

# Restore hold where a faster cell took it
repair_timing -hold -hold_margin $::routed_hold_margin -setup_margin 0.05

# Legalise only what this ECO resized or added, and time it again
legalise_eco_cells "setup ECO"
puts "Nets estimated again after legalisation: [estimate_eco_nets]"
puts "After the setup edits, legalised, on the estimate"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Route the changed nets again, fill and write
finish_eco "Setup ECO" 6_8_setup
