# Caracara-CSR stage setup

# Leave scan_en free in the functional constraints
set ::flow_scan_enable_free 1

# Read the timing views of every corner
proc read_corner_libraries { } {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

# Read the last stage's database and the constraints
proc load_stage { odb } {
  read_db $::env(FLOW_BUILD)/$odb
  read_corner_libraries
  read_sdc $::env(FLOW_SDC)
  set_stage_options
  set_routing_options
}

# Apply what the database does not keep
proc set_stage_options { } {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Set the routing layers and the share of each held back
proc set_routing_options { } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  # Metal2 carries most pin access and the SRAM pins, so it gets the largest
  # share held back. This took under half the router time of a flat setting.
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
}

# Give an instance's hierarchical name without escapes
proc plain_name { inst } {
  return [string map {\\/ /} [$inst getName]]
}

# Write a stage's database
proc write_stage { odb } {
  write_db $::env(FLOW_BUILD)/$odb
  puts "Wrote $::env(FLOW_BUILD)/$odb"
}
