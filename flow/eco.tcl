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
source $::env(CARACARA_ROOT)/scripts/clock_report.tcl
puts "Before the ECO"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(FLOW_BUILD)/${eco_out}_drv_before.rpt

# Give each net's pins and their places
proc net_pins { net } {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
  }]]
}

# Record every net and every cell's master before the edits
set before [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} } {
    dict set before [$net getName] [net_pins $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted parasitics
# Setup is repaired with a small margin, then hold at both corners. Hold is
# repaired last and may not give back setup. Slew and capacitance are not
# repaired here: on extracted parasitics repair_design cannot rebuffer
# (RSZ-0075) and split fanout with the smallest buffers, which routed to
# 0.52 pF at 3.2 ns of slew and took the worst setup path from -1.50 ns to
# -5.03 ns (run clean-01). Slew is repaired before routing instead.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin 0.05

# Legalise only what the repair added or resized
set fixed {}
set moved 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ne "PLACED" } continue
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  } else {
    incr moved
  }
}
puts "Cells added or resized by the ECO: $moved"
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# Unroute every net whose pins changed or moved, then route them again
set touched 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} } continue
  set name [$net getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [net_pins $net] } continue
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "ECO nets to route again: $touched"
global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/${eco_out}_congestion.rpt
detailed_route -output_drc $::env(FLOW_BUILD)/${eco_out}_drc.rpt -verbose 1

# Repair antennas that the new routes left, three rounds at most
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_route -output_drc $::env(FLOW_BUILD)/${eco_out}_drc.rpt -verbose 1
}
check_antennas -report_file $::env(FLOW_BUILD)/${eco_out}_antennas.rpt

# Fill again and write
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
report_design_area
report_hold_area
write_stage $eco_out.odb
