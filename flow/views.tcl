# Caracara-CSR hand-off views

source $::env(CARACARA_ROOT)/flow/common.tcl
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
file mkdir $views

# Read the final database with this corner alone, so that its timing view
# carries only this corner's delays
read_db $::env(FINAL_ODB)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set_stage_options
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Extract parasitics with the platform's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $views/caracara_$corner.spef
read_spef $views/caracara_$corner.spef

# Timing view of the whole chip at this corner
write_timing_model -library_name caracara_$corner $views/caracara_$corner.lib

# Corner-independent views, written once from the typical session
if {$corner == "typ"} {
  write_verilog $views/caracara.v
  write_abstract_lef -bloat_occupied_layers $views/caracara.lef
  foreach mode {func shift bist} {
    file copy -force $::env(CARACARA_ROOT)/constraints/$mode.sdc $views/$mode.sdc
  }
}
puts "views: wrote the $corner views into $views"
