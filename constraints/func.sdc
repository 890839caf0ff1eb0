# Caracara-CSR functional mode

set clk_period 8.474

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name adc_clk -period 16.949 [get_ports adc_clk]
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]
foreach clock {clk adc_clk spi_sck} {
  set_clock_uncertainty -setup 0.25 [get_clocks $clock]
  set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins
# Hold test_mode and scan_en low, because functional operation never uses the
# test clock muxes, reset bypasses or scan path.
set_case_analysis 0 [get_ports test_mode]
# The implementation flow sets flow_scan_enable_free and leaves scan_en free,
# so that the resizer buffers its net and the shift paths get hold repair.
if {![info exists ::flow_scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Board driver and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ADC interface
set adc_inputs [get_ports {adc_data[*] adc_ovr}]
set_input_delay -clock adc_clk -min 2.0 $adc_inputs
set_input_delay -clock adc_clk -max 7.0 $adc_inputs

# SPI interface
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -clock_fall -min 0.0 $spi_inputs
set_input_delay -clock spi_sck -clock_fall -max 20.0 $spi_inputs
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -max 22.0 [get_ports spi_miso]

# Front-end controls and interrupt
set slow_outputs [get_ports {fe_band[*] fe_atten[*] irq}]
set_output_delay -clock clk -min 0.0 $slow_outputs
set_output_delay -clock clk -max 13.42 $slow_outputs
# These registers load only on the divide-by-four enable, and the testbench
# asserts that each output holds for three cycles, so setup gets three cycles.
set_multicycle_path -setup 3 -to $slow_outputs
# Keep the hold check at the launching edge of the three-cycle path.
set_multicycle_path -hold 2 -to $slow_outputs

# ADC to core crossing
# The FIFO pointers pass Gray-coded synchronisers and the storage is read only
# after its pointer has crossed, so the paths are bounded to one core period.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks adc_clk] -to [get_clocks clk]
# Skip hold between the unrelated edges of an asynchronous crossing.
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]

# Core to ADC crossing
# The read pointer and the datapath reset reach adc_clk through synchronisers,
# so their delay is bounded to one core period.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks adc_clk]
# Skip hold between the unrelated edges of an asynchronous crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]

# SPI to core crossing
# Held command, address and data words are sampled only after their request
# toggle has passed a synchroniser, so the paths are bounded to one core period.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks spi_sck] -to [get_clocks clk]
# Skip hold between the unrelated edges of an asynchronous crossing.
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]

# Core to SPI crossing
# Read data and the acknowledge toggle are held for many SPI periods before
# the shift register loads them, so the paths are bounded to one core period.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks spi_sck]
# Skip hold between the unrelated edges of an asynchronous crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]

# Asynchronous inputs
# pps and rst_n pass synchronisers. The zero input delay only gives the timer
# a start, and the paths are bounded to one core period without a hold check.
set async_inputs [get_ports {pps rst_n}]
set_input_delay -clock clk 0.0 $async_inputs
set_max_delay -ignore_clock_latency $clk_period -from $async_inputs
set_false_path -hold -from $async_inputs

# BIST status
# bist_done and bist_fail are static once a march ends, and no board samples
# them against clk, so their paths are bounded to one core period.
set bist_outputs [get_ports {bist_done bist_fail}]
set_output_delay -clock clk 0.0 $bist_outputs
set_max_delay -ignore_clock_latency $clk_period -to $bist_outputs
set_false_path -hold -to $bist_outputs

# Scan ports
# scan_in is read only while scan_en is 1, which this mode holds at 0, so its
# setup paths are only bounded to one core period, and it reaches no register
# here and has no hold check. Each scan_out pad is gated with test_mode, which
# this mode holds at 0, so scan_out is constant and needs no exception.
set_input_delay -clock clk 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk 0.0 [get_ports {scan_out[*]}]
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
