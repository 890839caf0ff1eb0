# Caracara-CSR scan mode

set clk_period 40.0

# Clock
# adc_clk and spi_sck get no clock here, because the test clock muxes replace
# both by clk and every register runs on clk.
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins
# Hold test_mode high to select clk at the test clock muxes and bypass the
# reset synchronisers. scan_en stays free, so that both shift and capture
# paths are timed.
set_case_analysis 1 [get_ports test_mode]

# Board driver and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan ports
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay -clock clk -min 0.0 $scan_inputs
set_input_delay -clock clk -max 8.0 $scan_inputs
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -max 8.0 [get_ports {scan_out[*]}]

# Functional inputs
# The tester holds these steady around every capture edge. The zero input
# delay only gives the timer a start, and the paths are bounded to one shift
# period without a hold check.
set held_inputs [get_ports {adc_data[*] adc_ovr spi_mosi spi_cs_n pps rst_n}]
set_input_delay -clock clk 0.0 $held_inputs
set_max_delay -ignore_clock_latency $clk_period -from $held_inputs
set_false_path -hold -from $held_inputs

# Functional outputs
# The tester strobes these once per pattern, well after the capture edge, so
# only a bound of one shift period is kept and hold is not checked.
set held_outputs [get_ports {spi_miso irq fe_band[*] fe_atten[*] bist_done bist_fail}]
set_output_delay -clock clk 0.0 $held_outputs
set_max_delay -ignore_clock_latency $clk_period -to $held_outputs
set_false_path -hold -to $held_outputs
