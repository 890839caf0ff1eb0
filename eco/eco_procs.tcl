# Caracara-CSR scan_out ECO procedures

# Give the run of abutting fillers that exactly covers a width, nearest to a
# point, in the rows within 250 um of it
proc filler_run { x y width } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set reach [expr {250 * $dbu}]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { abs(([$box yMin] + [$box yMax]) / 2 - $y) <= $reach } {
      dict set rows [$box yMin] $row
    }
  }
  set fillers [dict create]
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_fill_* [[$inst getMaster] getName]] } continue
    set box [$inst getBBox]
    if { ![dict exists $rows [$box yMin]] } continue
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }

  # Walk each row's fillers from west to east, over runs that abut
  set best ""
  set best_distance ""
  dict for {row_y row_fillers} $fillers {
    set row_fillers [lsort -integer -index 0 $row_fillers]
    for {set first 0} {$first < [llength $row_fillers]} {incr first} {
      set left [lindex $row_fillers $first 0]
      set right $left
      set run {}
      for {set index $first} {$index < [llength $row_fillers]} {incr index} {
        lassign [lindex $row_fillers $index] x_min x_max inst
        if { $x_min != $right } break
        lappend run $inst
        set right $x_max
        if { $right - $left >= $width } break
      }
      if { $right - $left != $width } continue
      set distance [expr {abs(($left + $right) / 2 - $x) + abs($row_y - $y)}]
      if { $best eq "" || $distance < $best_distance } {
        set best [list [dict get $rows $row_y] $left $run]
        set best_distance $distance
      }
    }
  }
  if { $best eq "" } {
    error "no run of fillers [expr {$width / double($dbu)}] um wide within 250 um of ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um"
  }
  return $best
}

# Put a new cell in place of the fillers nearest to a point
set ::replaced {}
proc place_in_fillers { master name x y } {
  set block [ord::get_db_block]
  lassign [filler_run $x $y [$master getWidth]] row left fillers
  set names [lmap filler $fillers { $filler getName }]
  foreach filler $fillers {
    odb::dbInst_destroy $filler
  }
  lappend ::replaced {*}$names
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  set dbu [$block getDefUnits]
  puts [format "scan_out ECO: %s at (%.2f, %.2f) um in place of %s" $name \
    [expr {$left / double($dbu)}] [expr {[[$row getBBox] yMin] / double($dbu)}] [join $names " "]]
  return $inst
}

# Give the net and pin of each antenna violation in a report
proc antenna_pins { report } {
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set pins [dict create]
  set net ""
  set pin ""
  foreach line $lines {
    if { [regexp {^Net: (\S+)} $line -> net] } continue
    if { [regexp {^\s+Pin: +(\S+)} $line -> pin] } continue
    if { [string match *VIOLATED* $line] } {
      if { $net eq "" || $pin eq "" } {
        error "$report: violation outside a net and pin: '$line'"
      }
      dict set pins $pin $net
    }
  }
  return $pins
}

# List the shapes of a wire: {via VIA X Y XMIN YMIN XMAX YMAX} for each via
# and {box LAYER XMIN YMIN XMAX YMAX} for each segment and each patch
# dbWirePathItr gives the paths' segments and vias but skips the RECT
# patches that the router adds for minimum area (DEF "RECT ( dx1 dy1 dx2
# dy2 )" after a point); left out of the held copy, one of them let the
# route of run scan-out-05 break the Metal2 spacing rule beside it. The
# decoder gives each patch's point and layer, and the wire's own data the
# four offsets, in the same order: the counts must agree.
proc wire_shapes { wire } {
  # One set of iterators for every call
  if { ![info exists ::wire_iterators] } {
    set ::wire_iterators [list [odb::dbWirePath] [odb::dbWirePathShape] [odb::dbWirePathItr] \
      [odb::dbWireDecoder]]
  }
  lassign $::wire_iterators path path_shape paths decoder
  set shapes {}
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        lappend shapes [list via $via [$point getX] [$point getY] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend shapes [list box [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  # Offsets of each patch: opcode RECT (14 under the opcode mask 0x1f) and
  # the three operands after it
  set offsets {}
  set length [$wire length]
  for { set i 0 } { $i < $length } { incr i } {
    if { ([$wire getOpcode $i] & 0x1f) == 14 } {
      lappend offsets [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
    }
  }
  $decoder begin $wire
  set patches 0
  while { [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
    if { $opcode != $::odb::dbWireDecoder_RECT } continue
    if { $patches >= [llength $offsets] } break
    lassign [$decoder getPoint] x y
    lassign [lindex $offsets $patches] dx1 dy1 dx2 dy2
    lappend shapes [list box [$decoder getLayer] [expr {$x + min($dx1, $dx2)}] \
      [expr {$y + min($dy1, $dy2)}] [expr {$x + max($dx1, $dx2)}] [expr {$y + max($dy1, $dy2)}]]
    incr patches
  }
  if { $patches != [llength $offsets] || $opcode != $::odb::dbWireDecoder_END_DECODE } {
    error "net [[$wire getNet] getName]: [llength $offsets] patches in the wire's data, the decoder reads more or fewer"
  }
  return $shapes
}

# Hold every routed net as special wiring
# The router rips up and reroutes the neighbours of the nets that it routes,
# the clock trunks among them (63 nets in run scan-out-03), and a wire type
# of FIXED does not stop it. Special wiring is never rerouted, so every net
# that has a wire is copied shape for shape, patches too, into special
# wiring, and the router sees only the unrouted nets. It then drops the held
# nets' own wires, which the splice below takes back from the database
# written before the route. With nets held, the router's pin access crashes
# as it writes the access points, so they are found in the session ahead.
proc hold_nets { } {
  set block [ord::get_db_block]
  set held 0
  set boxes 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } continue
    set wire [$net getWire]
    if { $wire eq "NULL" } continue
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if { [lindex $shape 0] eq "via" } {
        lassign $shape - via x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        lassign $shape - layer x_min y_min x_max y_max
        odb::dbSBox_create $special $layer $x_min $y_min $x_max $y_max NONE
      }
      incr boxes
    }
    $net clearGuides
    $net setSpecial
    incr held
  }
  puts "scan_out ECO: $held nets held as $boxes special shapes"
}

# Copy the wires of the nets routed alone into this database
# Both databases come from one session's database with the same technology,
# vias and pins, so each wire is appended as it stands.
proc splice_routes { odb } {
  set block [ord::get_db_block]
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $::env(FLOW_BUILD)/$odb
  set routed_block [[$routed_db getChip] getBlock]
  if { [llength [$routed_block getVias]] != [llength [$block getVias]] } {
    error "$odb has [llength [$routed_block getVias]] vias, this database [llength [$block getVias]]"
  }
  set spliced {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] ne "NULL" } continue
    set routed_net [$routed_block findNet [$net getName]]
    if { $routed_net eq "NULL" || [$routed_net isSpecial] || [$routed_net getWire] eq "NULL" } continue
    set wire [odb::dbWire_create $net]
    $wire append [$routed_net getWire]
    lappend spliced [$net getName]
  }
  odb::dbDatabase_destroy $routed_db
  puts "scan_out ECO: routes spliced from $odb: [llength $spliced]: [join $spliced " "]"
  return $spliced
}

# List the nets whose pins changed or moved since the ECO began, and the
# nets whose wires cross a new cell, and unroute them all
# A new cell sits where fillers stood, under wires that the held route could
# not move: in run scan-out-04 a Metal2 wire over scan_out_gate3 shorted to
# the wire that the router brought to the gate's pin. Those nets are routed
# again with the changed ones, within 0.5 um of the cell's outline.
proc unroute_changed { } {
  set block [ord::get_db_block]
  set margin [expr {[$block getDefUnits] / 2}]
  set outlines {}
  foreach inst [$block getInsts] {
    if { [dict exists $::eco_masters [$inst getName]] } continue
    set box [$inst getBBox]
    lappend outlines [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set changed [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] ni {SIGNAL CLOCK} } continue
    set name [$net getName]
    set wire [$net getWire]
    set unroute [expr {![dict exists $::eco_nets $name] || [dict get $::eco_nets $name] ne [net_pins $net]}]
    if { !$unroute && $wire ne "NULL" } {
      foreach shape [wire_shapes $wire] {
        lassign [lrange $shape end-3 end] s_x_min s_y_min s_x_max s_y_max
        foreach outline $outlines {
          lassign $outline x_min y_min x_max y_max
          if { $s_x_max > $x_min && $s_x_min < $x_max && $s_y_max > $y_min && $s_y_min < $y_max } {
            set unroute 1
            break
          }
        }
        if { $unroute } {
          puts "scan_out ECO: net $name crosses a new cell"
          break
        }
      }
    }
    if { !$unroute } continue
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    dict set changed $name 1
  }
  return $changed
}
