# Caracara-CSR clock tree structure

# Name the class of a clock tree cell
proc clock_class { inst } {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if { [string match sg13g2_IOPad* $cell] } {
    return pad
  }
  if { [string match *lgcp* $cell] } {
    return [expr {[regexp {u_icg(_band[0-9]+|_leaf[0-9]+)?$} $name] ? "coarse_gate" : "fine_gate"}]
  }
  if { [string match *mux* $cell] } {
    return test_mux
  }
  if { [string match clock_root_* $name] } {
    return root
  }
  if { [string match sram_clock_* $name] } {
    return sram
  }
  if { [regexp {^(clock|shift)_delay_} $name] || [regexp {_(split|slew[0-9]_)[0-9]+$} $name] } {
    return balance
  }
  if { [regexp {_leaf[0-9]+_buf[0-9]+$|^_[0-9]+__buf[0-9]+$|u_icg_buf[0-9]+$} $name] } {
    return gate_leaf
  }
  if { [string match sg13g2_buf_* $cell] } {
    return tree
  }
  return other
}

# Give the driver pins from the clock port down to a load pin's net
# Each cell is followed back through the input that carries the clock, which
# takes the selected side of a test clock mux. Paths are kept per net.
set clock_nets [dict create]
proc clock_path { pin clock } {
  global clock_nets
  set net [get_nets -of_objects $pin]
  set key "$clock [get_full_name $net]"
  if { [dict exists $clock_nets $key] } {
    return [dict get $clock_nets $key]
  }
  set path {}
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver] == 1 } {
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if { $clock in [lmap source [get_property $input clocks] { get_name $source }] } {
        set path [clock_path $input $clock]
        break
      }
    }
    lappend path $driver
  }
  dict set clock_nets $key $path
  return $path
}

# Give the class of a driver pin's cell
set driver_classes [dict create]
proc driver_class { pin } {
  global driver_classes
  set name [get_full_name $pin]
  if { ![dict exists $driver_classes $name] } {
    dict set driver_classes $name [clock_class [get_cells -of_objects $pin]]
  }
  return [dict get $driver_classes $name]
}

# Collect the register clock pins of each clock
set sinks [dict create]
set registers [register_clock_sinks]
foreach pin $registers {
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] $pin
  }
}
puts "Tracing the clock paths of [llength $registers] register clock pins"

# Report arrivals and levels of each clock at each corner
# Levels count every cell from the pad to the register, the pad included.
set arrivals [dict create]
set gate_depths [dict create]
puts [format "%-8s %-5s %6s %8s %8s %8s %8s %6s %6s %6s" clock corner sinks first_ns mean_ns last_ns \
  skew_ns lvl_min lvl_avg lvl_max]
dict for {clock pins} $sinks {
  set levels {}
  set by_corner [dict create]
  foreach pin $pins {
    set path [clock_path $pin $clock]
    lappend levels [llength $path]
    set gates 0
    foreach driver $path {
      if { [string match *_gate [driver_class $driver]] } {
        incr gates
      }
    }
    dict incr gate_depths "$clock $gates"
    dict for {corner arrival} [rise_arrivals $pin] {
      dict lappend by_corner $corner [list $arrival $pin]
    }
  }
  set level_mean [expr {double([::tcl::mathop::+ {*}$levels]) / [llength $levels]}]
  dict for {corner values} $by_corner {
    set values [lsort -real -index 0 $values]
    dict set arrivals $clock $corner $values
    set first [lindex $values 0 0]
    set last [lindex $values end 0]
    set mean [expr {[::tcl::mathop::+ {*}[lmap value $values { lindex $value 0 }]] / [llength $values]}]
    puts [format "%-8s %-5s %6d %8.3f %8.3f %8.3f %8.3f %6d %6.1f %6d" $clock $corner [llength $values] \
      [expr {$first * 1e9}] [expr {$mean * 1e9}] [expr {$last * 1e9}] [expr {($last - $first) * 1e9}] \
      [tcl::mathfunc::min {*}$levels] $level_mean [tcl::mathfunc::max {*}$levels]]
  }
}

# Report the register clock pins behind each number of clock gates
puts [format "%-8s %6s %6s" clock gates sinks]
foreach key [lsort [dict keys $gate_depths]] {
  lassign $key clock gates
  puts [format "%-8s %6d %6d" $clock $gates [dict get $gate_depths $key]]
}

# Report a register's clock path with each cell's share of its arrival
# A cell's share runs from the output of the cell before it, so it takes
# the wire into the cell as well.
proc report_clock_path { clock corner label pin } {
  set previous 0.0
  set shares [dict create]
  puts "$clock $corner $label register [get_full_name $pin]"
  puts [format "  %-64s %-20s %-11s %8s %8s" cell master class delay_ns arr_ns]
  foreach driver [clock_path $pin $clock] {
    set inst [get_cells -of_objects $driver]
    set class [driver_class $driver]
    set arrival [dict get [rise_arrivals $driver] $corner]
    set share [expr {$arrival - $previous}]
    dict set shares $class [expr {([dict exists $shares $class] ? [dict get $shares $class] : 0.0) + $share}]
    puts [format "  %-64s %-20s %-11s %8.3f %8.3f" [get_full_name $inst] [get_property $inst ref_name] \
      $class [expr {$share * 1e9}] [expr {$arrival * 1e9}]]
    set previous $arrival
  }
  set arrival [dict get [rise_arrivals $pin] $corner]
  dict set shares leaf_net [expr {$arrival - $previous}]
  puts [format "  %-64s %-20s %-11s %8.3f %8.3f" "(leaf net)" "" leaf_net \
    [expr {($arrival - $previous) * 1e9}] [expr {$arrival * 1e9}]]
  puts -nonewline "  by class:"
  dict for {class share} $shares {
    puts -nonewline [format " %s %.3f" $class [expr {$share * 1e9}]]
  }
  puts ""
}

# Report the earliest and latest clk register at each corner
if { [dict exists $arrivals clk] } {
  dict for {corner values} [dict get $arrivals clk] {
    report_clock_path clk $corner earliest [lindex $values 0 1]
    report_clock_path clk $corner latest [lindex $values end 1]
  }
}

# Count the clock tree cells on the way to every clock pin
# SRAM clock pins are taken too, so that their buffers are counted.
puts "Counting the clock tree cells"
set tree_cells [dict create]
foreach pin [all_registers -clock_pins] {
  foreach clock [get_property $pin clocks] {
    foreach driver [clock_path $pin [get_name $clock]] {
      dict set tree_cells [get_full_name $driver] $driver
    }
  }
}
set cell_counts [dict create]
set cell_areas [dict create]
dict for {name driver} $tree_cells {
  set inst [get_cells -of_objects $driver]
  set key [list [driver_class $driver] [get_property $inst ref_name]]
  dict incr cell_counts $key
  dict set cell_areas $key [expr {([dict exists $cell_areas $key] ? [dict get $cell_areas $key] : 0.0) +
    [get_property [get_lib_cells -of_objects $inst] area]}]
}

# Report the cells and area of each class and master
# The pads are listed but left out of the total, which is core cell area.
puts [format "%-11s %-20s %6s %10s" class master cells area_um2]
set total_cells 0
set total_area 0.0
foreach key [lsort [dict keys $cell_counts]] {
  set area [dict get $cell_areas $key]
  puts [format "%-11s %-20s %6d %10.1f" {*}$key [dict get $cell_counts $key] $area]
  if { [lindex $key 0] eq "pad" } continue
  incr total_cells [dict get $cell_counts $key]
  set total_area [expr {$total_area + $area}]
}
puts [format "%-11s %-20s %6d %10.1f" core_total "" $total_cells $total_area]
