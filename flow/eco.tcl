# Caracara-CSR timing ECO on the routed database

source $::env(CARACARA_ROOT)/flow/common.tcl
set ::clock_tree_built 1
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "6_5_route"}]
set eco_out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "6_6_eco"}]
load_stage $eco_in.odb
set block [ord::get_db_block]

# Read the extracted parasitics of each corner
# The slow corner's capacitance is scaled by 1.12 and the fast corner's by
# 0.88, the spread of the kit's other extraction rules, as sign-off does.
read_spef -corner slow $::env(FLOW_BUILD)/${eco_in}_slow.spef
read_spef -corner fast $::env(FLOW_BUILD)/${eco_in}_fast.spef

# Estimate the nets that the ECO changes from their placement
# Without this a buffered net kept its extracted long wire on the driver and
# the buffer's new net had almost none, so hold on a sped-up path read 0.91
# ns where sign-off read -0.24 ns (run clean-02). Untouched nets keep their
# extracted parasitics.
est::set_parasitics_src placement
source $::env(CARACARA_ROOT)/scripts/clock_report.tcl
puts "Before the ECO"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_BUILD)/${eco_out}_drv_before.rpt

# Record every net and every cell's master before the edits
record_eco_start

# Open the routed design for edits
# repair_design is not run on extracted parasitics, because it cannot
# rebuffer there (RSZ-0075). It split fanout with the smallest buffers, which
# routed to 0.52 pF at 3.2 ns of slew and took the worst setup path from
# -1.50 ns to -5.03 ns (run clean-01). Nets over their limits get a buffer of
# their own below instead.
remove_fillers
global_route -start_incremental

# Delay the inputs that miss hold in shift
# The list comes from the shift constraints on these parasitics. One delay
# cell is added ahead of each pin, the short one where the miss is small,
# and only where the functional setup slack leaves room for the cell's slow
# delay and the 0.4 ns that every SRAM path keeps.
set shift_entries [read_shift_list $::env(FLOW_BUILD)/${eco_in}_shift_hold.txt]
set shift_delays 0
foreach entry $shift_entries {
  lassign $entry name slack
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    puts "Shift hold: $name is a port, left to the port budget"
    continue
  }
  set needed [expr {0.05 - $slack}]
  if { $needed <= 0.07 } {
    set cell sg13g2_dlygate4sd1_1
    set room 0.9
  } else {
    set cell sg13g2_dlygate4sd3_1
    set room 1.3
  }
  set setup [get_property $pin slack_max]
  if { $setup < $room } {
    puts [format "Shift hold: %s needs %.3f ns, left with %.3f ns of setup" $name $needed $setup]
    continue
  }
  set cell_name hold_shift_$shift_delays
  buffer_loads $cell $cell_name ${cell_name}_net [list [sta::sta_to_db_pin $pin]]
  incr shift_delays
}
puts "Shift hold delay cells: $shift_delays of [llength $shift_entries] pins"

# Buffer the nets near their slew or capacitance limit at the driver
# The routed nets that come near these limits run long or around the macros,
# so the driver is given a buffer beside it that takes the whole net. Listed
# against 0.25 pF and 2.2 ns instead of Liberty's limits, 327 nets got a
# buffer and the ECO's incremental global route stopped on congestion
# (GRT-0232, run eco-05), so the list takes each pin's own limit with the
# margin below.
#
# The detector's history registers drive 500 um nets to the history SRAM.
# One read 0.29 pF against its 0.30 pF limit on the routed extraction, was
# left alone and read 0.32 pF after this ECO rerouted its neighbours (runs
# clean-05 and eco-07), so nets are buffered from 0.9 of their limit. On
# clean-05's routed extraction that is 44 driver pins by capacitance and 30
# pins by slew, against 31 and 7 over the limit. The hold stage after this
# one lists the nets again with a margin of its own.
set drv_margin 0.9
set drv_nets [drv_nets $::env(FLOW_BUILD)/${eco_out}_drv_violators.rpt $drv_margin]
set drv_cells [buffer_drv_nets $drv_nets drv_buffer]
set drv_buffers [llength $drv_cells]
puts "Slew and capacitance buffers: $drv_buffers"

# Buffer the register clock pins with a slow edge
# Sign-off allows 150 ps of clock slew at the typical corner, about 0.2 ns
# at the slow one. In run eco-04 eight pins read 166 to 294 ps at typical and
# 218 to 379 ps at slow. Such registers hang far from their tree buffer, so
# each tree net's slow pins get one buffer of their own at their centre.
set slow_pins [dict create]
foreach pin [all_registers -clock_pins] {
  if { [get_property $pin slew_max_rise] > 0.2 } {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend slow_pins [[$iterm getNet] getName] $iterm
  }
}
set clock_buffers 0
dict for {name iterms} $slow_pins {
  set cell_name clkbuf_eco_$clock_buffers
  buffer_loads sg13g2_buf_4 $cell_name ${cell_name}_net $iterms
  incr clock_buffers
}
puts "Clock buffers for slow register clock pins: $clock_buffers"

# Repair setup, then hold
# The new buffers are held apart from the setup repair and freed for the
# hold repair, which buffers their drivers' nets. The setup margin covers
# the rerouted nets. With 0.05 ns the repair ended at +0.061 ns on its
# estimate and sign-off read -0.109 ns on the same path (run eco-04).
#
# The repair only sizes and swaps pins here. Its first unbuffer move on the
# routed design of commit 1e0315b stopped the stage with GRT-0703, where the
# incremental router merges the routes of the two nets around the removed
# buffer and finds no segment at one pin (run clean-11).
if { $drv_buffers } {
  set_dont_touch $drv_cells
}
repair_timing -setup -setup_margin 0.2 -sequence "sizeup,swap"
if { $drv_buffers } {
  unset_dont_touch $drv_cells
}
# The hold repair keeps 0.1 ns of setup: without a setup margin it put a
# 0.64 ns delay cell on u_sample_writer/head_index[30], whose path then
# missed setup by 0.032 ns at sign-off (run eco-07).
repair_timing -hold -hold_margin $::routed_hold_margin -setup_margin 0.1

# Legalise only what the ECO added or resized, and time it again
legalise_eco_cells "ECO"
puts "Nets estimated again after legalisation: [estimate_eco_nets]"
puts "After the ECO's edits, legalised, on the estimate"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Route the changed nets again, fill and write
finish_eco "ECO" $eco_out
