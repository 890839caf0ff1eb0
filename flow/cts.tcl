# Caracara-CSR clock tree

source $::env(CARACARA_ROOT)/flow/common.tcl
source $::env(CARACARA_ROOT)/flow/clock_balance.tcl
load_stage 5_place.odb
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net
# The tree builder would balance the macros with the registers. They are hung
# on the register tree once it is built, ahead of their neighbours.
set sram_clocks [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  foreach iterm [$inst getITerms] {
    if { [string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
      dict lappend sram_clocks $inst $iterm
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [llength [concat {*}[dict values $sram_clocks]]]"

# Take the test clock muxes' clk inputs off the clock net
# The tree builder would hang them on a leaf of the gate tree, and their
# branches, which are trees of their own, then came 1.1 ns after the clk
# registers in shift. They join the tree again once it is balanced.
set test_muxes {u_core/u_adc_clk_mux/u_mux u_core/u_spi_clk_mux/u_mux}
set mux_clocks {}
foreach mux $test_muxes {
  set iterm [sta::sta_to_db_pin [get_pins $mux/A1]]
  if { [$iterm getNet] ne [[[$block findInst u_pad_clk] findITerm p2c] getNet] } {
    error "$mux/A1 does not take the clk pad's net"
  }
  lappend mux_clocks $iterm
  $iterm disconnect
}

# Merge each gate that sits behind another gate into it
# A register behind two gates waits for two gate subtrees, which the tree
# builder balances one at a time. The inner gate takes the ungated clock
# instead, and its enable is ANDed with the outer gate's. Both latches are
# open while the clock is low, so the gated clock is the same, provided that
# both gates take the same test enable.
proc net_source { net } {
  while { [set driver [$net getFirstOutput]] ne "NULL" } {
    set inst [$driver getInst]
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } break
    set net [[$inst findITerm A] getNet]
  }
  return $net
}
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set merged 0
foreach gate [$block getInsts] {
  if { [$gate getMaster] ne $gate_master } continue
  set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
  if { $driver eq "NULL" || [[$driver getInst] getMaster] ne $gate_master } continue
  set outer [$driver getInst]
  set outer_driver [[[$outer findITerm CLK] getNet] getFirstOutput]
  if { $outer_driver ne "NULL" && [[$outer_driver getInst] getMaster] eq $gate_master } {
    error "[$gate getName] sits behind two gates"
  }
  if { [net_source [[$outer findITerm SCE] getNet]] ne [net_source [[$gate findITerm SCE] getNet]] } {
    error "[$gate getName] and [$outer getName] take different test enables"
  }
  set name [$gate getName]_enable
  set and [odb::dbInst_create $block $and_master $name]
  set net [odb::dbNet_create $block $name]
  [$and findITerm A] connect [[$outer findITerm GATE] getNet]
  [$and findITerm B] connect [[$gate findITerm GATE] getNet]
  [$gate findITerm GATE] disconnect
  [$gate findITerm GATE] connect $net
  [$and findITerm X] connect $net
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [[$outer findITerm CLK] getNet]
  $and setLocation {*}[$gate getLocation]
  $and setPlacementStatus PLACED
  incr merged
}
puts "Gates merged into the gate above them: $merged"

# Give each gate copy one region of its registers
# Each copy sits in the region that it gates and drives a buf_4 for each
# leaf cluster there, so that every gated register is a gate and a buffer
# from the tree. The tree builder then takes the copies' clock pins as sinks
# beside the ungated registers. The registers of one enable are scattered,
# about three to a 60 um cluster, and every copy's clock pin toggles in
# every cycle. A copy for each leaf cluster (2,558 gates, run clock-02) gave
# 71% more clock power than release 1.0, so a copy takes up to 40 registers
# within 200 um, which its weak output (0.26 ns into 23 fF at the slow
# corner) still drives through five buffers at most.
proc leaf_clusters { placed size span } {
  set xs [lmap load $placed { lindex $load 1 }]
  set ys [lmap load $placed { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $placed]
  if { $count <= $size && $width + $height <= $span } {
    return [list $placed]
  }
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set placed [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $placed]
  set first [expr {$count * ($parts / 2) / $parts}]
  return [concat [leaf_clusters [lrange $placed 0 $first-1] $size $span] \
                 [leaf_clusters [lrange $placed $first end] $size $span]]
}
set dbu [$block getDefUnits]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set gates [lmap inst [$block getInsts] { expr {[$inst getMaster] eq $gate_master ? $inst : [continue]} }]
set copies 0
set leaf_buffers 0
foreach gate $gates {
  set loads [net_loads [[$gate findITerm GCLK] getNet]]
  if { ![llength $loads] } {
    odb::dbInst_destroy $gate
    continue
  }
  set placed [lmap iterm $loads { list $iterm {*}[[$iterm getInst] getLocation] }]
  set index 0
  foreach region [leaf_clusters $placed 40 [expr {200 * $dbu}]] {
    set copy $gate
    if { $index > 0 } {
      set name [$gate getName]_leaf$index
      set copy [odb::dbInst_create $block $gate_master $name]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach load $region {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
      }
      incr copies
    }
    $copy setLocation {*}[central_load $region]
    $copy setPlacementStatus PLACED

    # Buffer each leaf cluster of the region
    set gated_clock [[$copy findITerm GCLK] getNet]
    set sub 0
    foreach cluster [leaf_clusters $region 8 [expr {100 * $dbu}]] {
      set name [$copy getName]_buf$sub
      set buffer [odb::dbInst_create $block $leaf_master $name]
      [$buffer findITerm A] connect $gated_clock
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
      foreach load $cluster {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
      }
      $buffer setLocation {*}[central_load $cluster]
      $buffer setPlacementStatus PLACED
      incr sub
      incr leaf_buffers
    }
    incr index
  }
}
global_connect
detailed_placement
puts "Gate copies: $copies more than the [llength $gates] gates, with $leaf_buffers leaf buffers"

# Build the tree
# The Liberty fanout limit of 8 holds on clock nets too, so every cluster
# takes 8 sinks at most, within 100 um. The tree builder finds no layout for
# its dummy loads here (CTS-0118), so it balances without them. Only the
# root nets are named, so that the gated nets get no buffers of their own.
set root_nets {}
foreach pin [list u_pad_clk/p2c {*}[lmap mux $test_muxes { string cat $mux /X }]] {
  lappend root_nets [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getName]
}
# The builder's own long-wire repair is left out: it can drive a tree net
# whose leaves lie on both sides of an SRAM row from a buffer on one side,
# so that a leaf on the far side arrives late. Slow tree nets are split
# below and strengthened at global routing, where their wires are seen.
clock_tree_synthesis -clk_nets [join $root_nets] -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 100 -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load -obstruction_aware

# Split a tree buffer's loads into groups along their longer spread
# Each group gets a buffer of the same size at its central load.
proc split_loads { inst groups suffix } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set net [[$inst findITerm X] getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
  set placed [lmap iterm $loads { lassign [[$iterm getInst] getLocation] x y; list $iterm $x $y }]
  set xs [lmap load $placed { lindex $load 1 }]
  set ys [lmap load $placed { lindex $load 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set placed [lsort -integer -index $axis $placed]
  set size [expr {([llength $placed] + $groups - 1) / $groups}]
  set added 0
  for { set first 0 } { $first < [llength $placed] } { incr first $size } {
    set group [lrange $placed $first [expr {$first + $size - 1}]]
    lassign [central_load $group] x y
    set name [$inst getName]_${suffix}$first
    insert_buffer -buffer_cell [[$inst getMaster] getName] \
      -load_pins [lmap load $group { sta_pin [lindex $load 0] }] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name $name
    incr added
  }
  return $added
}
# List the clock tree buffers
proc clock_tree_buffers { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![tree_buffer $inst] } continue
    set net [[$inst findITerm X] getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
      lappend found $inst
    }
  }
  return $found
}

# Split tree buffers that drive more than eight pins
# The tree builder gave one clock gate's root buffer sixteen loads (run
# route-01), over the Liberty fanout limit of 8. Such loads are taken in
# groups of eight at most.
set splits 0
foreach inst [clock_tree_buffers] {
  set loads [expr {[llength [[[$inst findITerm X] getNet] getITerms]] - 1}]
  if { $loads > 8 } {
    incr splits [split_loads $inst [expr {($loads + 7) / 8}] split]
  }
}
puts "Clock buffers added to keep tree fanout at eight: $splits"

# Drive the clock root from a strong buffer at the pad
# The pad's core pin drove the root wire to the first tree buffers with
# 0.45 ns of slew at the slow corner (run clean-02). A buf_16 placed at the
# pin takes the whole net, so the pad sees a short wire only.
set pad_pin [[$block findInst u_pad_clk] findITerm p2c]
lassign [$pad_pin getAvgXY] ok pad_x pad_y
set root_buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_16 \
  -buffer_name clock_root_clk -net_name clock_root_clk \
  -load_pins [lmap iterm [net_loads [$pad_pin getNet]] { sta_pin $iterm }] \
  -location [list [expr {$pad_x / double($dbu)}] [expr {$pad_y / double($dbu)}]]]]
[[$root_buffer findITerm X] getNet] setSigType CLOCK
puts "Clock root buffer [$root_buffer getName] at ([expr {$pad_x / $dbu}], [expr {$pad_y / $dbu}]) um"

# Legalise the tree before measuring it
detailed_placement

# Propagate the clocks
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Split tree nets whose far registers see a slow clock edge
# Sign-off allows 150 ps of clock slew at the typical corner. In run
# route-01 20 register clock pins were over it, on upper tree nets that
# reach a few registers hundreds of um away. A tree buffer with a register
# load over 0.12 ns at the slow corner (in the SDC's unit, ns) gets its loads
# split in two, twice at most.
set slew_limit 0.12
for { set round 0 } { $round < 2 } { incr round } {
  set splits 0
  foreach inst [clock_tree_buffers] {
    set net [[$inst findITerm X] getNet]
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } continue
      set pin [sta_pin $iterm]
      if { [get_property $pin is_register_clock] } {
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
      }
    }
    if { $worst > $slew_limit && [llength [$net getITerms]] > 2 } {
      incr splits [split_loads $inst 2 slew${round}_]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts "Clock slew round $round: $splits buffers added"
}

# Lift the early subtrees of each clock
# The gate copies and the ungated registers hang on subtrees of their own
# below each root, and registers behind a gate see its delay as well. The
# earliest subtree at the first branching below a root gets a buffer at its
# input, one at a time, until every subtree's registers arrive within half
# a buffer of the latest subtree's.
set clock_root [[$root_buffer findITerm X] getNet]
set roots [list $clock_root]
foreach mux $test_muxes {
  lappend roots [[sta::sta_to_db_pin [get_pins $mux/X]] getNet]
}
foreach root $roots {
  lassign [lift_subtrees $root sg13g2_buf_4 0.12e-9 clock_delay] latest added
  puts [format "Lift below %s: latest subtree at %.3f ns, %d buffers" [$root getName] \
    [expr {$latest * 1e9}] $added]
}
detailed_placement
estimate_parasitics -placement

# Lift the early leaves of clk
# A leaf buffer whose registers arrive more than 0.2 ns ahead of the mean of
# all clk registers at the slow corner gets a buffer at its input for each
# 0.12 ns beyond 0.08 ns.
set clk_pins [clock_registers clk]
set clk_mean [mean_arrival $clk_pins]
set leaves [dict create]
foreach pin $clk_pins {
  dict lappend leaves [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst] $pin
}
set lifted 0
dict for {leaf pins} $leaves {
  if { ![tree_buffer $leaf] } continue
  set count [expr {int(floor(($clk_mean - [mean_arrival $pins] - 0.08e-9) / 0.12e-9))}]
  lassign [$leaf getLocation] x y
  for { set index 0 } { $index < $count } { incr index } {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [sta_pin [$leaf findITerm A]]] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name clock_delay_$::balance_count -net_name clock_delay_$::balance_count
    incr ::balance_count
    incr lifted
  }
}
detailed_placement
estimate_parasitics -placement
puts [format "Early leaves of clk lifted toward the mean of %.3f ns: %d buffers" [expr {$clk_mean * 1e9}] $lifted]

# Hang each test clock mux on the clk tree ahead of its branch
# In shift each mux passes clk to a tree of its own, so its clk input joins
# the tree net near the mux that arrives that tree's depth and the mux's
# delay ahead of the mean of the clk registers.
set mux_delay 0.15e-9
foreach iterm $mux_clocks {
  set output [[$iterm getInst] findITerm X]
  set branch [expr {[mean_arrival [registers_below [$output getNet]]] -
                    [dict get [rise_arrivals [sta_pin $output]] slow]}]
  set target [expr {$clk_mean - $branch - $mux_delay}]
  lassign [$iterm getAvgXY] ok mux_x mux_y
  set chosen [tree_net_before [nearest_register $clk_pins $mux_x $mux_y] $target]
  $iterm connect $chosen
  puts [format "%s joins %s, branch %.3f ns deep, target %.3f ns" [plain_name [$iterm getInst]] \
    [$chosen getName] [expr {$branch * 1e9}] [expr {$target * 1e9}]]
}
estimate_parasitics -placement

# Hang each SRAM on the register tree ahead of its wrapper
# The read takes up to 6.7 ns and the macro inputs need up to 1.05 ns of
# hold at the slow corner, so each macro is clocked sram_lead ahead of the
# registers next to it. Its clock pins join the tree net, found from the
# nearest wrapper register up to the last clock gate, that arrives at least
# sram_lead and one buffer earlier, and a buffer at the pins drives them.
set sram_lead 0.45e-9
set buffer_delay 0.15e-9
set registers {}
foreach pin [all_registers -clock_pins] {
  if { ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
    lappend registers $pin
  }
}
set sram_nets [dict create]
dict for {macro pins} $sram_clocks {
  set wrapper [file dirname [plain_name $macro]]
  lassign [[lindex $pins 0] getAvgXY] ok pin_x pin_y

  # Find the nearest register of the wrapper and the mean arrival of all
  set wrapper_pins [lmap pin $registers { expr {[string match $wrapper/* [get_full_name $pin]] ? $pin : [continue]} }]
  set nearest [nearest_register $wrapper_pins $pin_x $pin_y]
  set reference [mean_arrival $wrapper_pins]
  set target [expr {$reference - $sram_lead - $buffer_delay}]

  # Walk up the tree from that register
  set chosen [tree_net_before $nearest $target]
  dict set sram_nets $macro $chosen
  puts [format "%-12s joins %s, wrapper registers at %.3f ns, target %.3f ns" [file tail $wrapper] \
    [$chosen getName] [expr {$reference * 1e9}] [expr {($target + $buffer_delay) * 1e9}]]
}

# Connect the SRAM clock pins and buffer them
dict for {macro pins} $sram_clocks {
  foreach iterm $pins {
    $iterm connect [dict get $sram_nets $macro]
  }
}
estimate_parasitics -placement
dict for {macro pins} $sram_clocks {
  set unit [file tail [file dirname [plain_name $macro]]]
  lassign [[lindex $pins 0] getAvgXY] ok pin_x pin_y
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap iterm $pins { sta_pin $iterm }] \
    -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]] \
    -buffer_name sram_clock_$unit -net_name sram_clock_$unit
}

# Legalise the tree and the SRAM clock buffers
detailed_placement
estimate_parasitics -placement

# Report the tree before repair
source $::env(CARACARA_ROOT)/scripts/clock_report.tcl
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_stage 6_1_tree.odb

# Repair slew and capacitance that the moves left
repair_electrical
detailed_placement
estimate_parasitics -placement

# Repair setup, then hold with a small margin at both corners
# Hold is repaired last and may not give back setup.
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired tree and timing
source $::env(CARACARA_ROOT)/scripts/clock_report.tcl
report_stage
write_stage 6_2_cts.odb
