# Caracara-CSR stage setup

# Leave scan_en free in the functional constraints
set ::flow_scan_enable_free 1

# Read the timing views of every corner
proc read_corner_libraries { } {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

# Read the last stage's database and the constraints
proc load_stage { odb { sdc "" } } {
  read_db $::env(FLOW_BUILD)/$odb
  read_corner_libraries
  read_sdc [expr {$sdc eq "" ? $::env(FLOW_SDC) : $sdc}]
  set_stage_options
  set_routing_options
}

# Apply what the database does not keep
proc set_stage_options { } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_corner_rc
  set_dont_use $::env(DONT_USE_CELLS)
}

# Scale the wire estimates of each corner
# Run route-01 extracted 836 pF of wire capacitance at the typical corner,
# where its routed length on each layer at the platform's values gives
# 763 pF. The slow and fast corners take 1.12 and 0.88 of the typical (936
# and 736 pF), so their estimates are scaled by 936/763 and 736/763 to let
# placement and global routing repair the wires that routing gives.
set ::corner_wire_scale {slow 1.227 fast 0.964}
proc set_corner_rc { } {
  set file [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $file] "\n"]
  close $file
  set commands 0
  foreach line $lines {
    if { ![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments] } continue
    dict for {corner scale} $::corner_wire_scale {
      set scaled {}
      set next_is_cap 0
      foreach word $arguments {
        if { $next_is_cap } {
          set word [expr {$word * $scale}]
          set next_is_cap 0
        } elseif { $word eq "-capacitance" } {
          set next_is_cap 1
        }
        lappend scaled $word
      }
      $command {*}$scaled -corner $corner
    }
    incr commands
  }
  if { $commands < 7 } {
    error "setRC.tcl gave $commands RC settings, fewer than the layers and wire kinds"
  }
}

# Set the routing layers and adjustments
# When CLOCK_LAYERS is set, clock nets route on those layers and their
# estimates take those layers' values.
proc set_routing_options { } {
  set layers [list -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)]
  set clock_layers [expr {[info exists ::env(CLOCK_LAYERS)] ? $::env(CLOCK_LAYERS) : ""}]
  if { $clock_layers ne "" } {
    lappend layers -clock [join $clock_layers -]
  }
  set_routing_layers {*}$layers
  if { $clock_layers ne "" } {
    foreach corner [dict keys $::corner_wire_scale] {
      set_wire_rc -clock -layers $clock_layers -corner $corner
    }
  }
  # Metal2 carries most pin access and the SRAM pins, so it gets the largest
  # share held back. This took under half the router time of a flat setting.
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
}

# Repair slew, capacitance and fanout ahead of routing
# The routed nets near the limits in run clean-02 carried up to 2.4 times
# their placement estimate (90th percentile of the 200 worst, run
# parasitics-01), so capacitance is repaired to half its limit. Margins of
# 65% for both split long wires into chains of up to 28 buf_1 cells and left
# -0.51 ns at placement (run clean-03, stopped), so slew keeps 50%.
proc repair_electrical { } {
  repair_design -slew_margin 50 -cap_margin 50
}

# Repair setup on routed parasitics without buffering
# Buffering put chains of up to 40 buf_1 cells on long paths, which read
# well before they were legalised and were the worst paths afterwards (runs
# clean-04 and eco-06), so routed stages only size, swap pins and unbuffer.
set ::routed_setup_moves "unbuffer,sizeup,swap"

# Hold margin of the routed hold repair
# The ECO's estimate of the nets that it changes read +0.050 ns of hold
# where sign-off read -0.015 ns at the slow corner and -0.025 ns at the fast
# one after the reroute (run clean-04), so the ECO's repair aims at 0.1 ns.
# The shift delay cells keep 0.05 ns, since no miss came from them.
set ::routed_hold_margin 0.1

# List the nets whose slew or capacitance comes within the margin of the limit
# The check lists the worst pins of each kind with their limit. The pads'
# bond pins and the nets of the ports are left out, since their limits are
# below any board load. The list fails when its last line is still within
# the margin, since more pins may follow.
proc drv_nets { report margin } {
  set count 2000
  report_check_types -max_slew -max_capacitance -max_count $count -digits 4 > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set nets [dict create]
  set listed 0
  set last_within 0
  foreach line $lines {
    if { [regexp {^\s*$|^Pin\s|^-+$} $line] } continue
    if { [regexp {^max (slew|capacitance)$} $line] } {
      if { $listed >= $count && $last_within } {
        error "$report: more than $count pins within [expr {$margin * 100}]% of their limit"
      }
      set listed 0
      continue
    }
    if { ![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((VIOLATED|MET)\)$} $line -> name limit value] } {
      error "$report: unparsed line '$line'"
    }
    incr listed
    set last_within [expr {$value > $margin * $limit}]
    if { !$last_within } continue
    if { [string match u_pad_*/pad $name] } continue
    set pin [get_pins -quiet $name]
    if { $pin eq "" } continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] } continue
    dict set nets [$net getName] $net
  }
  if { $listed >= $count && $last_within } {
    error "$report: more than $count pins within [expr {$margin * 100}]% of their limit"
  }
  return $nets
}

# Give each listed net a buffer beside its driver that takes the whole net
# The nets that come near their limits run long or around the macros.
proc buffer_drv_nets { nets prefix } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cells {}
  dict for {name net} $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
    }
    if { $driver eq "" } {
      error "no driver on net $name"
    }
    lassign [$driver getAvgXY] ok x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax]) / double([$block getDefUnits])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax]) / double([$block getDefUnits])}]
    set cell_name ${prefix}_[llength $cells]
    lappend cells [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] -buffer_name $cell_name \
      -net_name ${cell_name}_net -location [list $x $y]]
  }
  return $cells
}

# Give an instance's hierarchical name without escapes
proc plain_name { inst } {
  return [string map {\\/ /} [$inst getName]]
}

# Give a clock pin's rising arrivals
# Each corner's arrival is taken midway between its early and late paths.
proc rise_arrivals { pin } {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set found [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ \S+ \^ \(clock (?:prop|ideal)\)} [$path tag] -> corner] } {
        dict lappend found $corner [$path arrival]
      }
    }
    $paths finish
  }
  set arrivals [dict create]
  dict for {corner values} $found {
    dict set arrivals $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  return $arrivals
}

# Give the mean slow-corner arrival of clock pins
proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [dict get [rise_arrivals $pin] slow]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# List the register clock sinks
# Clock gates pass the clock on and are no sinks. The SRAMs hang on the
# tree by their own buffers and are left out.
proc register_clock_sinks { } {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if { [string match *lgcp* $cell] || [string match RM_IHPSG13_* $cell] } continue
    lappend sinks $pin
  }
  return $sinks
}

# Buffer load pins at their centre
proc buffer_loads { cell name net_name iterms } {
  set dbu [[ord::get_db_block] getDefUnits]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [expr {double([llength $iterms])}]
  return [insert_buffer -buffer_cell $cell -load_pins [lmap iterm $iterms { sta_pin $iterm }] \
    -buffer_name $name -net_name $net_name \
    -location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]]
}

# Give the timing pin of a database pin
proc sta_pin { iterm } {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Report the hold buffer share
proc report_hold_area { } {
  set dbu [[ord::get_db_block] getDefUnits]
  set hold 0.0
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isCore] || [string match sg13g2_fill* [$master getName]] } continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set total [expr {$total + $area}]
    if { [string match hold* [$inst getName]] } {
      set hold [expr {$hold + $area}]
    }
  }
  puts [format "Hold buffers %.0f um2 of %.0f um2 cell area (%.2f%%)" $hold $total [expr {100.0 * $hold / $total}]]
}

# Report slack at both corners and the area
proc report_stage { } {
  report_tns -digits 3
  report_wns -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_design_area
  report_hold_area
}

# Write slow setup and fast hold paths
proc write_paths { report } {
  set path $::env(FLOW_BUILD)/$report
  report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} > $path
  report_checks -corner fast -path_delay min -group_path_count 10 -format full_clock_expanded >> $path
}

# Give each net's pins and their places
proc net_pins { net } {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
  }]]
}

# Record every net and every cell's master before an ECO's edits
proc record_eco_start { } {
  set ::eco_nets [dict create]
  set ::eco_masters [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {SIGNAL CLOCK} } {
      dict set ::eco_nets [$net getName] [net_pins $net]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
  }
}

# Estimate again every net whose pins changed or moved since the ECO began
# Legalisation moves the new cells without new estimates: a hold cell put
# 250 um from its legal place read +0.19 ns of hold at a scan input, and
# sign-off read -0.072 ns once the cell sat beside the driver (run eco-07).
# Delays are then computed afresh: after 60 branch cells on the database
# ahead of the first ECO, the incremental worst slack read -9.061 ns where
# every setup path read -0.458 ns. Gives the number of nets estimated.
proc estimate_eco_nets { } {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ni {SIGNAL CLOCK} } continue
    set name [$net getName]
    if { [dict exists $::eco_nets $name] && [dict get $::eco_nets $name] eq [net_pins $net] } continue
    set sta_net [get_nets -quiet $name]
    if { $sta_net eq "" } {
      error "net $name has no timing net"
    }
    est::estimate_parasitic_net $sta_net
    incr count
  }
  sta::delays_invalid
  return $count
}

# Legalise only what an ECO added or resized
proc legalise_eco_cells { label } {
  set fixed {}
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" } continue
    set name [$inst getName]
    if { [dict exists $::eco_masters $name] && [dict get $::eco_masters $name] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    } else {
      incr moved
    }
  }
  puts "Cells added or resized by the $label: $moved"

  # Widen the search where the default window is full
  # Shift hold delays land on the scan-enable pins of dense register groups,
  # and in one trial run 12 of 1,419 cells found no site within the default
  # 500 sites and 100 rows (DPL-0036), so a second pass looks three times as
  # far for the cells that are left.
  if { [catch { detailed_placement } message] } {
    puts "Legalisation of the $label within the default window failed: $message"
    detailed_placement -max_displacement {720 1134}
  }
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
}

# Route an ECO's changed nets again, fill and write the database
# Every net whose pins changed or moved is unrouted first. Antenna repair
# gets three rounds at most.
proc finish_eco { label out } {
  set touched 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ni {SIGNAL CLOCK} } continue
    set name [$net getName]
    if { [dict exists $::eco_nets $name] && [dict get $::eco_nets $name] eq [net_pins $net] } continue
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  puts "$label nets to route again: $touched"
  global_route -end_incremental -congestion_report_file $::env(FLOW_BUILD)/${out}_congestion.rpt
  detailed_route -output_drc $::env(FLOW_BUILD)/${out}_drc.rpt -verbose 1

  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    detailed_route -output_drc $::env(FLOW_BUILD)/${out}_drc.rpt -verbose 1
  }
  check_antennas -report_file $::env(FLOW_BUILD)/${out}_antennas.rpt

  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  report_design_area
  report_hold_area
  write_stage $out.odb
}

# Write a stage's database
proc write_stage { odb } {
  write_db $::env(FLOW_BUILD)/$odb
  puts "Wrote $::env(FLOW_BUILD)/$odb"
}

# Delay cells with their hold gain at each corner and their late delay
# The figures are read from the kit's Liberty tables at 0.1 ns of input slew
# into 10 fF, with the 5% derates of the constraints. The late delay is what
# a cell takes from the setup slack of the pin that it drives.
set delay_cells {
  sg13g2_buf_1         {fast 0.06 slow 0.12 late 0.22}
  sg13g2_dlygate4sd1_1 {fast 0.11 slow 0.23 late 0.36}
  sg13g2_dlygate4sd2_1 {fast 0.15 slow 0.31 late 0.45}
  sg13g2_dlygate4sd3_1 {fast 0.27 slow 0.57 late 0.80}
}

# Give the smallest delay cell that covers the hold needed at each corner
proc pick_delay_cell { needed } {
  foreach {cell gains} $::delay_cells {
    if { [dict get $gains fast] >= [dict get $needed fast] && [dict get $gains slow] >= [dict get $needed slow] } {
      return $cell
    }
  }
  return $cell
}

# Give the setup slack of a pin, or a large value when it has none
proc setup_slack { pin } {
  set slack [get_property $pin slack_max]
  if { ![string is double -strict $slack] || $slack > 1e6 } {
    return 1e6
  }
  return $slack
}

# Read a shift hold list
# Each line gives a register input and its worst hold slack in ns, as
# flow/shift_endpoints.tcl writes it.
proc read_shift_list { path } {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set entries {}
  foreach line $lines {
    if { $line eq "" } continue
    if { ![regexp {^(\S+) (-?[0-9.]+)$} $line -> name slack] } {
      error "$path: unparsed line '$line'"
    }
    lappend entries [list $name $slack]
  }
  return $entries
}
