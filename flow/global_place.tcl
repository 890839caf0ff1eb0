# Caracara-CSR global placement
# A stage of its own for continuous integration, and the first part of the
# placement stage, which sources it and goes on in the same session.

source $::env(CARACARA_ROOT)/flow/common.tcl
load_stage 4_pdn.odb

set block [ord::get_db_block]

# Lift the blockages outside the bands for global placement
# The placer charges every blockage in the core against each region's free
# area, which put band L1 over 200% (GPL-0301). The halos, gaps and corridors
# lie outside every band, so they are taken out here and put back after it.
proc overlaps_region { box } {
  foreach region [[ord::get_db_block] getRegions] {
    foreach boundary [$region getBoundaries] {
      if { [$box xMin] < [$boundary xMax] && [$box xMax] > [$boundary xMin]
           && [$box yMin] < [$boundary yMax] && [$box yMax] > [$boundary yMin] } {
        return 1
      }
    }
  }
  return 0
}
set lifted {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [overlaps_region $box] } continue
  lappend lifted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]]
  odb::dbBlockage_destroy $blockage
}
puts "Blockages lifted for global placement: [llength $lifted]"

# Place globally, each band's cells inside their region
# Resizer changes are reverted inside the placer, because its buffers would
# join no group and be kept out of the bands.
global_placement -density $::env(PLACE_DENSITY) -timing_driven -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0

# Put the blockages back and drop the band groups
foreach saved $lifted {
  lassign $saved x0 y0 x1 y1 soft
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  if { $soft } {
    $blockage setSoft
  }
}
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
write_stage 5_1_global.odb
