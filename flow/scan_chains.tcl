# Caracara-CSR scan chains on the global placement
# For continuous integration: the early check and the floorplan check read
# this database, with the chains stitched as the placement stage stitches
# them and the cells legalised, but without the placement repair.

source $::env(CARACARA_ROOT)/flow/common.tcl
load_stage 5_1_global.odb

# Stitch the scan chains by location
source $::env(CARACARA_ROOT)/flow/stitch_scan.tcl

# Legalise, which moves the cells out of the hard keep-outs
detailed_placement
check_placement -verbose
write_stage 5_2_chains.odb
