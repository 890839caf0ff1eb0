rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/adc_capture.sv
rtl/adc_fifo.sv
rtl/pps_sync.sv
rtl/sine_table.sv
rtl/dechirp_lane.sv
rtl/sample_writer.sv
rtl/twiddle_table.sv
rtl/fft_butterfly.sv
rtl/fft_engine.sv
rtl/fft_loader.sv
rtl/log_power.sv
rtl/signed_square.sv
rtl/detector.sv
rtl/tracker.sv
rtl/spi_slave.sv
rtl/reg_file.sv
rtl/mbist_ctrl.sv
rtl/sram_sp512x64.sv
rtl/sram_dp256x32.sv
rtl/sram_sp64x64.sv
rtl/caracara_core.sv
rtl/caracara.sv
