# Area of the hold buffers against the cell area

set odb_file $::env(CHECK_ODB)
set limit_pct 8.0

puts "hold_buffers: cells that hold repair inserted under $limit_pct% of the standard-cell area"
if { ![file exists $odb_file] } {
  puts "FAIL hold_buffers: cannot run: $odb_file is missing"
  exit 1
}
if { [catch { read_db $odb_file } message] } {
  puts "FAIL hold_buffers: cannot run: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sum the standard cells
# Every cell that a hold repair inserts has a name that starts with hold,
# whatever stage added it: hold<N> from the resizer's repair (placement, clock
# tree, shift and routed stages), hold_shift_<N> and hold_shift_eco_<N> from
# the shift-mode delays of the routed stages (hold_shift_setup_<N> in the
# setup round), and hold_branch_<N> from the
# branch delays of the hold stage. Fill, decap, tap and antenna cells are no
# logic and are left out.
set cell_area 0.0
set hold_area 0.0
set holds 0
set cells 0
set delay_cells 0
set hold_kinds [dict create]
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} } continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if { [string match hold* [$inst getName]] } {
    set hold_area [expr {$hold_area + $area}]
    incr holds
    regsub {_?[0-9]+$} [$inst getName] {} kind
    dict incr hold_kinds $kind
    dict incr hold_masters [$master getName]
  } elseif { [string match sg13g2_dlygate* [$master getName]] } {
    incr delay_cells
  }
}
if { $cells == 0 } {
  puts "FAIL hold_buffers: cannot run: no standard cell in $odb_file"
  exit 1
}

# Judge the hold buffer share
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "  %d standard cells, %.0f um2" $cells $cell_area]
puts [format "  %d hold cells, %.0f um2" $holds $hold_area]
puts "  by name: $hold_kinds"
puts "  by cell: $hold_masters"
puts "  $delay_cells other delay cells (clock balance, synthesis), not counted"
if { $holds == 0 } {
  puts "note: $odb_file holds no hold cell, as before the clock tree"
}
if { $share >= $limit_pct } {
  puts [format "FAIL hold_buffers: %.2f%% of the cell area (%.0f of %.0f um2), limit %.1f%%" \
    $share $hold_area $cell_area $limit_pct]
  exit 1
}
puts [format "PASS hold_buffers: %.2f%% of the cell area (%d hold cells, %.0f um2)" $share $holds $hold_area]
exit 0
