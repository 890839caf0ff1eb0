# Caracara-CSR scan stitching

set block [ord::get_db_block]
set chain_count 4

# Find the net on a pad's core-side pin
proc pad_net { pad pin } {
  set block [ord::get_db_block]
  set inst [$block findInst $pad]
  if { $inst eq "NULL" } {
    error "pad $pad not found"
  }
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] eq "NULL" } {
    $iterm connect [odb::dbNet_create $block ${pad}_$pin]
  }
  return [$iterm getNet]
}

# Find the test clock branch of a clock pin
# Walks from the pin against the signal through buffers, inverters and clock
# gates, and stops at the test clock mux, a pad or any other driver. An odd
# number of inverters marks a branch of its own.
proc clock_branch { iterm } {
  set inverted 0
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return "[$net getName]/$inverted"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] } {
      set inverted [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
      set net [[$inst findITerm A] getNet]
    } elseif { [string match sg13g2_*lgcp_* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return "[$inst getName]/$inverted"
    }
  }
  return "unclocked/$inverted"
}

# Collect the scan flops by branch
set dbu [$block getDefUnits]
set branches [dict create]
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  set scd [$inst findITerm SCD]
  if { $sce eq "NULL" || $scd eq "NULL" || [[$inst getMaster] isBlock] } continue
  if { [string match sg13g2_*lgcp_* [[$inst getMaster] getName]] } continue
  dict lappend branches [clock_branch [$inst findITerm CLK]] $inst
}
set flop_count 0
dict for {branch flops} $branches {
  puts [format "Scan branch %-40s %6d flops" $branch [llength $flops]]
  incr flop_count [llength $flops]
}

# Order each branch along a serpentine of 60 um strips
set strip [expr {60 * $dbu}]
set ordered [dict create]
dict for {branch flops} $branches {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  dict set ordered $branch [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    list [lindex $flop 2] $branch
  }]
}

# Build balanced chains
# Each smaller branch opens a chain of its own and the largest branch fills
# the rest, so that every branch boundary is a crossing into or out of the
# main clock branch, which the constraints bound.
set sizes [lsort -integer -decreasing -index 0 [lmap branch [dict keys $branches] {
  list [llength [dict get $branches $branch]] $branch
}]]
set main [lindex $sizes 0 1]
set chains [lrepeat $chain_count {}]
set index 0
foreach item [lrange $sizes 1 end] {
  set chain [expr {$index % $chain_count}]
  lset chains $chain [concat [lindex $chains $chain] [dict get $ordered [lindex $item 1]]]
  incr index
}
set filler [dict get $ordered $main]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {($chain + 1) * $flop_count / $chain_count - $chain * $flop_count / $chain_count}]
  set missing [expr {$length - [llength [lindex $chains $chain]]}]
  lset chains $chain [concat [lindex $chains $chain] [lrange $filler 0 [expr {$missing - 1}]]]
  set filler [lrange $filler $missing end]
}

# Keep synchroniser first stages off the chain ends
# A chain that ended on a synchroniser's first stage would make scan_out a
# crossing, so the last other flop is moved to the end.
proc ends_on_synchroniser { inst } {
  return [string match *stage1_q* [$inst getName]]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set end [expr {[llength $members] - 1}]
  while { $end > 0 && [ends_on_synchroniser [lindex $members $end 0]] } {
    incr end -1
  }
  if { $end < [llength $members] - 1 } {
    set moved [lindex $members $end]
    lset chains $chain [linsert [lreplace $members $end $end] end $moved]
  }
}

# Stitch the chains
# A lockup latch, open while the launching clock is low, joins two branches,
# so that skew between the test clock branches cannot cause a hold race.
set scan_enable [pad_net u_pad_scan_en p2c]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set test_mode_net [pad_net u_pad_test_mode p2c]
set core_box [$block getCoreArea]
set core_x0 [$core_box xMin]
set core_y0 [$core_box yMin]
set core_x1 [expr {[$core_box xMax] - [$gate_master getWidth]}]
set core_y1 [expr {[$core_box yMax] - [$gate_master getHeight]}]
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [pad_net u_pad_scan_in$chain p2c]
  set previous_branch ""
  foreach member [lindex $chains $chain] {
    lassign $member inst branch
    if { $previous_branch ne "" && $branch ne $previous_branch } {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$latches]
      set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_${chain}_$latches]
      set tie_net [odb::dbNet_create $block scan_lockup_tie_${chain}_${latches}_net]
      set latch_net [odb::dbNet_create $block scan_lockup_${chain}_${latches}_q]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$previous_inst getLocation]
        $cell setPlacementStatus PLACED
      }
      set previous $latch_net
      incr latches
    }
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set q [$inst findITerm Q]
    if { [$q getNet] eq "NULL" } {
      $q connect [odb::dbNet_create $block scan_q_[$inst getId]]
    }
    set previous [$q getNet]
    set previous_branch $branch
    set previous_inst $inst
  }

  # Hand the chain's end to scan_out through a gate, in place of its tie cell
  # The gate holds scan_out at 0 while test_mode is 0, as the interface
  # states. Its test_mode input comes from the pad's own net, which runs up
  # the east edge past the scan_out pads. The gate drives only the pad's c2p
  # pin, so the smallest AND is enough, and it is placed at that pin for the
  # legaliser to move.
  set out_pin [[$block findInst u_pad_scan_out$chain] findITerm c2p]
  set tied [$out_pin getNet]
  $out_pin disconnect
  set gate [odb::dbInst_create $block $gate_master scan_out_gate$chain]
  set gated_net [odb::dbNet_create $block scan_out_gated$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm X] connect $gated_net
  $out_pin connect $gated_net
  lassign [$out_pin getAvgXY] found pin_x pin_y
  $gate setLocation [expr {min(max($pin_x, $core_x0), $core_x1)}] [expr {min(max($pin_y, $core_y0), $core_y1)}]
  $gate setPlacementStatus PLACED
  if { $tied ne "NULL" && [llength [$tied getITerms]] == 1 } {
    set tie_cell [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie_cell
    odb::dbNet_destroy $tied
  }
  puts [format "Chain %d: %d flops" $chain [llength [lindex $chains $chain]]]
}
puts "Lockup latches: $latches"
global_connect
