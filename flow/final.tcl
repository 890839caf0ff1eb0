# Caracara-CSR final database

source $::env(CARACARA_ROOT)/flow/common.tcl
set ::clock_tree_built 1
load_stage 6_8_setup.odb

# Write the database and the DEF
write_stage 6_final.odb
write_def $::env(FLOW_BUILD)/6_final.def
