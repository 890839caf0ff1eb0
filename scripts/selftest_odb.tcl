# Broken copies of a database for the check self-tests

set odb_file $::env(CHECK_ODB)
set broken_file $::env(BROKEN_ODB)
set kind $::env(BROKEN_KIND)

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc plain_name { inst } {
  return [string map {\\/ /} [$inst getName]]
}

# Find the macro of a unit
proc find_macro { unit } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match "*$unit/u_macro" [plain_name $inst]] } {
      return $inst
    }
  }
  error "macro of $unit not found"
}

# Break the copy
switch $kind {
  core {
    # Shrink the core by 5% on each side
    set core [$block getCoreArea]
    set dx [expr {[$core dx] / 20}]
    set dy [expr {[$core dy] / 20}]
    $block setCoreArea [odb::new_Rect [expr {[$core xMin] + $dx}] [expr {[$core yMin] + $dy}] \
      [expr {[$core xMax] - $dx}] [expr {[$core yMax] - $dy}]]
    puts "core shrunk to [expr {double([$core dx] - 2 * $dx) / $dbu}] x [expr {double([$core dy] - 2 * $dy) / $dbu}] um"
  }
  macro {
    # Move the track table from the south-west corner of the core to the north-east one
    set inst [find_macro u_tracks]
    set core [$block getCoreArea]
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$core xMax] - [$box getDX]}] [expr {[$core yMax] - [$box getDY]}]
    puts "moved [plain_name $inst] to [$inst getLocation]"
  }
  hold {
    # Add unplaced delay cells named as each hold repair names them, 9% of the cell area
    # Three quarters take the names of the flow's own hold stages, so that a
    # check that counted hold<N> alone would see only 2.25% and pass.
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if { [$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} } {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
      }
    }
    set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set count [expr {int(ceil(0.09 * $cell_area / 0.91 / $area))}]
    set prefixes {hold hold_shift_ hold_shift_eco_ hold_branch_}
    for {set index 1} {$index <= $count} {incr index} {
      odb::dbInst_create $block $master [lindex $prefixes [expr {$index % 4}]]$index
    }
    puts "added $count hold buffers"
  }
  tm2 {
    # Add a 2 um strap 2.5 um above the longest wide TopMetal2 line
    # The 200 um strap stays inside the 5 um gap between the rings.
    set layer [[ord::get_db_tech] findLayer TopMetal2]
    set longest ""
    foreach net [$block getNets] {
      if { [$net getSigType] ni {POWER GROUND} } continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if { [$box isVia] || [$box getTechLayer] ne $layer } continue
          if { [$box getDY] > 5 * $dbu && [$box getDX] > 400 * $dbu && ($longest eq "" || [$box getDX] > [lindex $longest 1 2]) } {
            set longest [list $net [list [$box xMin] [$box yMin] [$box getDX] [$box yMax]]]
          }
        }
      }
    }
    if { $longest eq "" } {
      error "no wide horizontal TopMetal2 line found"
    }
    lassign $longest net box
    lassign $box x0 y0 length y1
    set wire [odb::dbSWire_create $net ROUTED]
    set x [expr {$x0 + $length / 2}]
    odb::dbSBox_create $wire $layer $x [expr {$y1 + 2500}] [expr {$x + 200 * $dbu}] [expr {$y1 + 4500}] STRIPE
    puts "added a TopMetal2 strap of [$net getName] 2.5 um above the line at y [expr {double($y1) / $dbu}] um"
  }
  top_layer {
    # Run 10 um of TopMetal1 from the first point of the first routed signal net
    set layer [[ord::get_db_tech] findLayer TopMetal1]
    set target ""
    foreach net [$block getNets] {
      if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
        set target $net
        break
      }
    }
    if { $target eq "" } {
      error "no routed signal net found"
    }
    set wire [$target getWire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while { [set opcode [$decoder next]] != $odb::dbWireDecoder_POINT } {
      if { $opcode == $odb::dbWireDecoder_END_DECODE } {
        error "[$target getName] has a wire without a point"
      }
    }
    lassign [$decoder getPoint] x y
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + 10 * $dbu}] $y
    $encoder end
    puts "added 10 um of TopMetal1 to [$target getName] at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um"
  }
  default {
    error "unknown kind $kind"
  }
}

# Write the broken copy
write_db $broken_file
puts "Wrote $broken_file"
