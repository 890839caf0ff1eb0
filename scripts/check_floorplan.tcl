# Caracara-CSR floorplan and scan check

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(FLOW_BUILD)/5_place.odb"}]
set failures 0

# Print one result and count the failures
proc result { ok what } {
  global failures
  if { $ok } {
    puts "PASS  $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

# Print the verdict and exit
proc finish { } {
  global failures
  if { $failures } {
    puts "Floorplan check: $failures failed"
    exit 1
  }
  puts "Floorplan check: all passed"
  exit 0
}

# Convert database units and names
proc um { value } {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc plain_name { inst } {
  return [string map {\\/ /} [$inst getName]]
}

# Targets
set target_utilisation 56.0
set utilisation_margin 1.0
set target_halo 40.0
set wide_macro_width 784.48
set chain_count 4
set macro_plan {
  u_samples0 RM_IHPSG13_1P_512x64_c2_bm_bist MX west
  u_samples1 RM_IHPSG13_1P_512x64_c2_bm_bist MX east
  u_fft0     RM_IHPSG13_2P_256x32_c2_bm_bist R0 west
  u_fft1     RM_IHPSG13_2P_256x32_c2_bm_bist R0 east
  u_accum0   RM_IHPSG13_1P_512x64_c2_bm_bist MX west
  u_accum1   RM_IHPSG13_1P_512x64_c2_bm_bist MX east
  u_history0 RM_IHPSG13_1P_512x64_c2_bm_bist R0 west
  u_history1 RM_IHPSG13_1P_512x64_c2_bm_bist R0 east
  u_tracks   RM_IHPSG13_1P_64x64_c2_bm_bist  MX west
}
set pad_sides {
  west {adc_clk adc_data13 adc_data12 adc_data11 adc_data10 adc_data9 adc_data8 adc_data7
        vdd_w0 vdd_w1 vss_w0 vss_w1 iovdd_w0 iovdd_w1 iovss_w0 iovss_w1}
  north {adc_data6 adc_data5 adc_data4 adc_data3 adc_data2 adc_data1 adc_data0 adc_ovr
         vdd_n0 vdd_n1 vdd_n2 vss_n0 vss_n1 vss_n2 iovdd_n0 iovss_n0}
  south {clk rst_n pps spi_sck spi_cs_n spi_mosi spi_miso irq fe_band1 fe_band0 fe_atten1 fe_atten0
         vdd_s0 vss_s0 iovdd_s0 iovss_s0}
  east {scan_en test_mode scan_in0 scan_in1 scan_in2 scan_in3 scan_out0 scan_out1 scan_out2 scan_out3
        bist_done bist_fail vdd_e0 vss_e0 iovdd_e0 iovss_e0}
}
set outputs {spi_miso irq fe_band1 fe_band0 fe_atten1 fe_atten0 scan_out0 scan_out1 scan_out2
  scan_out3 bist_done bist_fail}

# Read the placed design
puts "Reading $odb_file"
if { ![file exists $odb_file] } {
  result 0 "placed database $odb_file exists"
  finish
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um" [um $core_width] [um $core_height] \
  [um [$die dx]] [um [$die dy]]]

# Check the outline fixed at RTL freeze
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
result [expr {abs([um $core_width] - 1877.28) < 0.005 && abs([um $core_height] - 1878.66) < 0.005}] \
  [format "core %.2f x %.2f um (frozen 1877.28 x 1878.66)" [um $core_width] [um $core_height]]
result [expr {$die_area <= 6969600.0}] [format "die area %.0f um2 (at most 6969600)" $die_area]

# Check the flow settings
result [expr {$::env(CORE_UTILIZATION) == $target_utilisation}] \
  "CORE_UTILIZATION is $::env(CORE_UTILIZATION) (target $target_utilisation)"
result [expr {$::env(MACRO_HALO) >= $target_halo}] "MACRO_HALO is $::env(MACRO_HALO) um (at least $target_halo)"
result [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
  "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (Metal2 to Metal5)"

# Check the utilisation of the synthesised netlist
# Cell area counts every standard cell of the synthesised netlist except the
# synthesis buffers, which the flow removes, over the core area.
set netlist_file $::env(NETLIST)
if { ![file exists $netlist_file] } {
  result 0 "synthesised netlist $netlist_file exists"
  finish
}
set counts [dict create]
set handle [open $netlist_file]
while { [gets $handle line] >= 0 } {
  if { [regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> master]
       && $master ne "module" } {
    dict incr counts $master
  }
}
close $handle
set cell_area 0.0
set macro_area 0.0
set unknown {}
dict for {name count} $counts {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    lappend unknown $name
    continue
  }
  set area [expr {$count * [um [$master getWidth]] * [um [$master getHeight]]}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { [$master isCore] && ![string match sg13g2_buf_* $name] } {
    set cell_area [expr {$cell_area + $area}]
  }
}
result [expr {![llength $unknown]}] "every netlist cell has a master (unknown: $unknown)"
set utilisation [expr {100.0 * ($cell_area + $macro_area) / [um $core_width] / [um $core_height]}]
result [expr {abs($utilisation - $target_utilisation) <= $utilisation_margin}] \
  [format "utilisation %.2f%% (cells %.0f um2 + macros %.0f um2), target %.1f +/- %.1f" \
    $utilisation $cell_area $macro_area $target_utilisation $utilisation_margin]
result [expr {abs($core_width - $core_height) < $row_height}] \
  [format "core is square: %.2f x %.2f um" [um $core_width] [um $core_height]]

# Check each macro
set macros [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set macros [lindex [split [plain_name $inst] /] end-1] $inst
  }
}
result [expr {[dict size $macros] == 9}] "nine macros placed, found [dict size $macros]"
set blockages [$block getBlockages]
foreach {unit master_name orient side} $macro_plan {
  if { ![dict exists $macros $unit] } {
    result 0 "$unit/u_macro exists"
    continue
  }
  set inst [dict get $macros $unit]
  set box [$inst getBBox]
  set master [$inst getMaster]
  result [expr {[$master getName] eq $master_name}] "$unit is $master_name"
  result [expr {[$inst getOrient] eq $orient}] "$unit orientation [$inst getOrient] (plan $orient)"
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$unit is fixed ([$inst getPlacementStatus])"
  set on_grid [expr {([$box xMin] - [$core xMin]) % $site_width == 0 && ([$box yMin] - [$core yMin]) % $row_height == 0}]
  result $on_grid [format "%s at (%.2f, %.2f) on the site and row grid" $unit [um [$box xMin]] [um [$box yMin]]]
  if { $side eq "west" } {
    set offset [expr {[$box xMin] - [$core xMin]}]
  } else {
    set offset [expr {[$core xMax] - [$box xMax]}]
  }
  result [expr {$offset >= 0 && $offset < $site_width}] \
    [format "%s flush with the %s core edge (%.2f um off)" $unit $side [um $offset]]

  # Find the pin edge from the master's signal pins and the orientation
  set pin_y {}
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } continue
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend pin_y [$geometry yMin]
      }
    }
  }
  set pins_low [expr {[tcl::mathfunc::max {*}$pin_y] < [$master getHeight] / 2}]
  set facing [expr {($pins_low ^ ([$inst getOrient] eq "MX")) ? "south" : "north"}]
  set halo [expr {round($target_halo * $dbu)}]
  if { $facing eq "north" } {
    set edge [$box yMax]
    set strip [list [$box xMin] $edge [$box xMax] [expr {$edge + $halo}]]
  } else {
    set edge [$box yMin]
    set strip [list [$box xMin] [expr {$edge - $halo}] [$box xMax] $edge]
  }
  lassign $strip sx0 sy0 sx1 sy1

  # Check that a hard blockage covers the strip beyond the pin edge
  set covered 0
  foreach blockage $blockages {
    set b [$blockage getBBox]
    if { ![$blockage isSoft] && [$b xMin] <= $sx0 && [$b xMax] >= $sx1 && [$b yMin] <= $sy0 && [$b yMax] >= $sy1 } {
      set covered 1
    }
  }
  result $covered [format "%s pins face %s with a %.0f um hard keep-out" $unit $facing $target_halo]

  # Check that rows of a logic band lie beyond the halo
  set facing_rows 0
  foreach row $rows {
    set r [$row getBBox]
    if { [$r xMax] <= $sx0 || [$r xMin] >= $sx1 } continue
    if { $facing eq "north" && [$r yMin] >= $sy1 && [$r yMin] < $sy1 + 2 * $row_height } {
      set facing_rows 1
    }
    if { $facing eq "south" && [$r yMax] <= $sy0 && [$r yMax] > $sy0 - 2 * $row_height } {
      set facing_rows 1
    }
  }
  result $facing_rows "$unit pin edge faces a logic band"
}

# Check that no cell sits in a keep-out
set intruders 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isCore] || ![$inst isPlaced] } continue
  set b [$inst getBBox]
  foreach blockage $blockages {
    if { [$blockage isSoft] } continue
    set k [$blockage getBBox]
    if { [$b xMin] < [$k xMax] && [$b xMax] > [$k xMin] && [$b yMin] < [$k yMax] && [$b yMax] > [$k yMin] } {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] "no cell inside a hard keep-out ($intruders found)"

# Check the corridors between the two-macro rows
set corridor_target [expr {[um $core_width] - 2 * $wide_macro_width}]
foreach pair {{u_samples0 u_samples1} {u_accum0 u_accum1} {u_history0 u_history1}} {
  lassign $pair west east
  if { ![dict exists $macros $west] || ![dict exists $macros $east] } continue
  set west_box [[dict get $macros $west] getBBox]
  set east_box [[dict get $macros $east] getBBox]
  set width [um [expr {[$east_box xMin] - [$west_box xMax]}]]
  result [expr {abs($width - $corridor_target) <= 2 * [um $site_width]}] \
    [format "corridor beside %s %.2f um (core width - 2 x %.2f = %.2f)" $east $width $wide_macro_width $corridor_target]
  set soft 0
  foreach blockage $blockages {
    set b [$blockage getBBox]
    if { [$blockage isSoft] && [$b xMin] <= [$west_box xMax] + $site_width && [$b yMin] < [$west_box yMin]
         && [$b yMax] > [$west_box yMax] } {
      set soft 1
    }
  }
  result $soft "soft blockage over the corridor and mouths beside $east"
}

# Check the macro row order and pairs
set order {u_samples0 u_fft0 u_accum0 u_history0 u_tracks}
for {set i 0} {$i < [llength $order] - 1} {incr i} {
  set upper [lindex $order $i]
  set lower [lindex $order [expr {$i + 1}]]
  if { ![dict exists $macros $upper] || ![dict exists $macros $lower] } continue
  result [expr {[[[dict get $macros $upper] getBBox] yMin] > [[[dict get $macros $lower] getBBox] yMax]}] \
    "$upper lies north of $lower"
}
foreach {upper lower} {u_samples0 u_fft0 u_accum0 u_history0} {
  if { ![dict exists $macros $upper] || ![dict exists $macros $lower] } continue
  set gap [expr {[[[dict get $macros $upper] getBBox] yMin] - [[[dict get $macros $lower] getBBox] yMax]}]
  result [expr {$gap >= 0 && $gap <= 2 * $row_height}] [format "%s back to back with %s (%.2f um apart)" $upper $lower [um $gap]]
}

# Check the pads of each side
set pads [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isPad] && [string match u_pad_* [$inst getName]] } {
    dict set pads [string range [$inst getName] 6 end] $inst
  }
}
result [expr {[dict size $pads] == 64}] "64 pads, found [dict size $pads]"
set supply_count [dict create sg13g2_IOPadVdd 0 sg13g2_IOPadVss 0 sg13g2_IOPadIOVdd 0 sg13g2_IOPadIOVss 0]
dict for {side names} $pad_sides {
  set wrong {}
  foreach name $names {
    if { ![dict exists $pads $name] } {
      lappend wrong "$name missing"
      continue
    }
    set inst [dict get $pads $name]
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set found [expr {$cx < [$core xMin] ? "west" : $cx > [$core xMax] ? "east" : $cy > [$core yMax] ? "north" : "south"}]
    if { $found ne $side } {
      lappend wrong "$name on $found"
    }
    set master [[$inst getMaster] getName]
    if { [dict exists $supply_count $master] } {
      dict incr supply_count $master
    } elseif { $master ne ($name in $outputs ? "sg13g2_IOPadOut16mA" : "sg13g2_IOPadIn") } {
      lappend wrong "$name is $master"
    }
  }
  result [expr {![llength $wrong]}] "$side pads [llength $names] as planned [join $wrong {, }]"
}
result [expr {[dict values $supply_count] eq {7 7 5 5}}] "supply pads VDD, VSS, IOVDD, IOVSS: [dict values $supply_count] (7 7 5 5)"

# Check the scan chains
# Each chain runs from its scan_in pad through the scan inputs of flops and
# lockup latches to its scan_out pad, which it reaches through buffers and
# the AND gate with test_mode ahead of the pad.
proc is_buffer { inst } {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc chain_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if { [is_buffer $inst] && $name eq "A" } {
      lappend loads {*}[chain_loads [[$inst findITerm X] getNet]]
    } elseif { $name eq "SCD" || ($name eq "D" && [string match sg13g2_dllrq_* [[$inst getMaster] getName]]) } {
      lappend loads $inst
    }
  }
  return $loads
}
set test_mode_net [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
proc passes { inst pin_name } {
  if { [is_buffer $inst] } {
    return [expr {$pin_name eq "A"}]
  }
  if { ![string match sg13g2_and2_* [[$inst getMaster] getName]] || $pin_name ni {A B} } {
    return 0
  }
  set other [expr {$pin_name eq "A" ? "B" : "A"}]
  return [expr {[[$inst findITerm $other] getNet] eq $::test_mode_net}]
}
proc reaches { net pin } {
  if { $net eq [$pin getNet] } {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [passes $inst [[$iterm getMTerm] getName]] && [reaches [[$inst findITerm X] getNet] $pin] } {
      return 1
    }
  }
  return 0
}
proc root_net { net } {
  while { $net ne "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![is_buffer $driver] } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
set scan_flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] ne "NULL" } {
    lappend scan_flops $inst
  }
}
puts "Scan flops: [llength $scan_flops]"
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set loose 0
foreach inst $scan_flops {
  if { [root_net [[$inst findITerm SCE] getNet]] ne $scan_enable } {
    incr loose
  }
}
result [expr {[llength $scan_flops] > 0 && $loose == 0}] "every scan flop's SCE on scan_en ($loose not)"
set lengths {}
set visited 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[[$block findInst u_pad_scan_in$chain] findITerm p2c] getNet]
  set out [[$block findInst u_pad_scan_out$chain] findITerm c2p]
  set length 0
  set last ""
  set steps 0
  while { $net ne "NULL" && ![reaches $net $out] && $steps <= [llength $scan_flops] + 100 } {
    set loads [chain_loads $net]
    if { [llength $loads] != 1 } break
    set last [lindex $loads 0]
    if { [$last findITerm SCD] ne "NULL" } {
      incr length
    }
    set net [[$last findITerm Q] getNet]
    incr steps
  }
  set reached [expr {$net ne "NULL" && [reaches $net $out]}]
  result $reached "chain $chain reaches scan_out$chain after $length flops"
  if { $reached } {
    result [expr {![string match *stage1_q* [$last getName]]}] "chain $chain does not end on a synchroniser's first stage"
  }
  lappend lengths $length
  incr visited $length
}
result [expr {$visited == [llength $scan_flops]}] "chains hold all [llength $scan_flops] scan flops ($visited)"
result [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chains balanced: $lengths"

finish
