# Caracara-CSR clock tree power estimate

# Read a stage at the typical corner
# Sign-off reports power at the typical corner on the final database with
# the activity of its workload run. This estimate takes a sign-off run's
# activity onto an earlier stage, so that trees can be compared before
# routing. It is no sign-off figure.
set run $::env(SIGNOFF_RUN)
foreach file [list $run/activity/activity.tcl $run/power/ports.sdc] {
  if { ![file exists $file] } {
    error "tree_power: $file is missing"
  }
}
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FLOW_BUILD)/$::env(TREE_STAGE)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set ::flow_scan_enable_free 1
read_sdc $::env(CARACARA_ROOT)/constraints/func.sdc
estimate_parasitics -placement
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

# Annotate the activity of the workload run
# The activity file sets each pin that both netlists share. A gate copy
# takes its original gate's activity. A gate's clock pin takes the activity
# of the pin that drives it, or that of the clk port where that pin is new.
namespace eval ::so {}
source $run/activity/activity.tcl
proc activity_name { pin } {
  return [string map {\\ {} / .} [get_full_name $pin]]
}
set copies 0
foreach pin [get_pins -hierarchical *_leaf*] {
  regsub {_leaf[0-9]+\.} [activity_name $pin] . original
  if { [info exists ::so::activity($original)] } {
    sta::set_power_pin_activity $pin {*}$::so::activity($original)
    incr copies
  }
}
set clock_activity $::so::activity(clk)
set gate_clocks 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ *lgcp*"] {
  set pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set name [expr {[llength $driver] ? [activity_name $driver] : ""}]
  set activity [expr {[info exists ::so::activity($name)] ? $::so::activity($name) : $clock_activity}]
  sta::set_power_pin_activity $pin {*}$activity
  incr gate_clocks
}
puts "Activity of $copies gate copy pins and $gate_clocks gate clock pins set"

# Report the groups and the clock cells by master
report_power
set power [dict create]
set count [dict create]
foreach inst [sta::network_leaf_instances] {
  set output [lindex [get_pins -quiet -of_objects $inst -filter "direction == output"] 0]
  if { $output eq "" || [set net [get_nets -quiet -of_objects $output]] eq "" } continue
  if { [[sta::sta_to_db_net $net] getSigType] ne "CLOCK" } continue
  set master [get_property $inst ref_name]
  dict incr count $master
  set total [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  dict set power $master [expr {([dict exists $power $master] ? [dict get $power $master] : 0.0) + $total}]
}
puts [format "%-24s %6s %9s" master cells power_mw]
dict for {master total} $power {
  puts [format "%-24s %6d %9.3f" $master [dict get $count $master] [expr {$total * 1e3}]]
}
