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
# The tester changes these between 10 ns and 18 ns after each rising edge of
# clk, so they are steady from before the clock tree's insertion delay until
# after it at every capture edge. rst_n drives the resets directly in test
# mode, and its recovery and removal are timed from the same window.
set held_inputs [get_ports {adc_data[*] adc_ovr spi_mosi spi_cs_n pps rst_n}]
set_input_delay -clock clk -min 10.0 $held_inputs
set_input_delay -clock clk -max 18.0 $held_inputs

# Functional outputs
# The tester strobes these as it strobes scan_out, 8 ns before the next rising
# edge of clk, and needs nothing held after the edge.
set held_outputs [get_ports {spi_miso irq fe_band[*] fe_atten[*] bist_done bist_fail}]
set_output_delay -clock clk -min 0.0 $held_outputs
set_output_delay -clock clk -max 8.0 $held_outputs
