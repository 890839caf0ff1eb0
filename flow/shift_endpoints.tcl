# Caracara-CSR shift hold endpoints on the routed database

# Read the routed database with the shift constraints
# The repairs at global route and in the ECO run on the functional
# constraints, where the crossings out of the adc_clk and spi_sck branches
# have no hold check. In shift those branches run on clk, so their hold is
# read here on the extracted parasitics and mended by the ECO.
source $::env(CARACARA_ROOT)/flow/common.tcl
set ::clock_tree_built 1
set eco_in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "6_5_route"}]
load_stage $eco_in.odb $::env(CARACARA_ROOT)/constraints/shift.sdc
read_spef -corner slow $::env(FLOW_BUILD)/${eco_in}_slow.spef
read_spef -corner fast $::env(FLOW_BUILD)/${eco_in}_fast.spef
report_worst_slack -min -digits 3

# List every register input under the hold margin at either corner
# Each line gives the pin and its worst hold slack in ns.
set margin [expr {[info exists ::env(SHIFT_MARGIN)] ? $::env(SHIFT_MARGIN) : 0.05}]
set slacks [dict create]
foreach corner $::env(CORNERS) {
  set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin]
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if { ![dict exists $slacks $pin] || $slack < [dict get $slacks $pin] } {
      dict set slacks $pin $slack
    }
  }
}
set out [open $::env(FLOW_BUILD)/${eco_in}_shift_hold.txt w]
dict for {pin slack} $slacks {
  puts $out [format "%s %.4f" $pin $slack]
}
close $out
puts "Shift hold endpoints under $margin ns: [dict size $slacks]"
