# Caracara-CSR wire scale for the setup round
# Runs in a session of its own ahead of the setup round: an estimate of
# every net registers the estimator's callbacks, and the round's own edits
# would then leave its state open, so that the repair stops on EST-0104.
# Writes the factor for the slow corner's wire estimate to
# 6_7_hold_wire_scale.txt.

source $::env(CARACARA_ROOT)/flow/common.tcl
set ::clock_tree_built 1
load_stage 6_7_hold.odb

# Give each signal net's wire capacitance at the slow corner
proc slow_wire_caps { } {
  set corner [sta::find_scene slow]
  set caps [dict create]
  foreach net [get_nets *] {
    if { [$net is_power] || [$net is_ground] } continue
    dict set caps [get_full_name $net] [$net wire_capacitance $corner max]
  }
  return $caps
}

# Estimate every net from its placement, then read the extracted parasitics
# of each corner over the estimates
estimate_parasitics -placement
set estimated_caps [slow_wire_caps]
read_spef -corner slow $::env(FLOW_BUILD)/6_7_hold_slow.spef
read_spef -corner fast $::env(FLOW_BUILD)/6_7_hold_fast.spef
set extracted_caps [slow_wire_caps]

# Scale the slow corner's estimate to this database's routed wires
# The repair estimates every net whose pins it swaps or resizes from its
# placement, and a routed net can carry nearly twice that wire, so a path
# that the repair leaves as met can miss once routed. Each net of 0.02 pF or
# more on the estimate is compared here with its extraction, and the slow
# corner's estimate is scaled by the ratio that nine in ten of those nets
# stay within. The fast corner keeps its estimate, which is the side that
# hold must fear.
set ratios {}
dict for {name estimate} $estimated_caps {
  if { $estimate < 0.02e-12 } continue
  if { ![dict exists $extracted_caps $name] } {
    error "net $name has an estimate and no extracted capacitance"
  }
  lappend ratios [expr {[dict get $extracted_caps $name] / $estimate}]
}
if { [llength $ratios] < 1000 } {
  error "only [llength $ratios] nets of 0.02 pF or more to compare with their extraction"
}
set ratios [lsort -real $ratios]
set count [llength $ratios]
set median [lindex $ratios [expr {$count / 2}]]
set ratio_90 [lindex $ratios [expr {int(0.9 * $count)}]]
if { $median < 0.5 || $median > 2.0 } {
  error [format "extracted to estimated wire capacitance has a median of %.3f, outside 0.5 to 2" $median]
}
set wire_scale [expr {max(1.0, $ratio_90)}]
puts [format "Extracted to estimated wire capacitance over %d nets of 0.02 pF or more: median %.3f, 90th percentile %.3f" \
  $count $median $ratio_90]
set file [open $::env(FLOW_BUILD)/6_7_hold_wire_scale.txt w]
puts $file [format "%.4f" $wire_scale]
close $file
