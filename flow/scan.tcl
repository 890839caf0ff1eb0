# Caracara-CSR scan replacement

source $::env(CARACARA_ROOT)/flow/common.tcl
load_stage 2_floorplan.odb

# Swap every flop for its scan twin
# The swap must come before the power grid, because scan_replace fails on a
# database that already holds one. Chains are stitched after placement.
set_dft_config -max_chains 4 -clock_mixing clock_mix
report_dft_config
scan_replace

# Count the scan flops
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
puts "Scan flops: $scan_flops"

write_stage 3_scan.odb
