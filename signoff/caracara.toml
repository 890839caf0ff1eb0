# Caracara-CSR top level, flat with the pad ring
include = "signoff/caracara.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_2_yosys.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Pad views on every corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAM macros, simulated by the kit's behavioural cores inside tb/sram_models.sv
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram_models.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped before the grid and chains are stitched by placement; scan_out is tied low in the RTL"

# Clock-domain crossings in the functional modes
[[crossing]]
scheme = "synchroniser"
from = ["pps"]
to = ["u_core.u_pps_sync.u_sync_pps.stage1_q"]
modes = ["func", "bist"]
reason = "GPS 1 PPS arrives with no relation to clk and is taken by a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_fifo.write_gray", "u_core.u_adc_fifo.read_gray", "u_core.u_adc_fifo.overflow_toggle", "u_core.u_spi_slave.req_toggle"]
modes = ["func", "bist"]
reason = "Gray-coded FIFO pointers, the FIFO overflow toggle and the SPI request toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_rst_sync.stage1_q", "u_core.u_rst_sync.stage2_q"]
modes = ["func", "bist"]
reason = "the chip reset is asserted asynchronously and released through a two-stage synchroniser"

[[crossing]]
scheme = "other"
from = ["u_core.u_rst_sync.stage2_q"]
to = ["u_core.u_spi_slave.*"]
modes = ["func", "bist"]
reason = "the synchronised chip reset clears the SPI frame registers directly, because spi_sck runs only inside a frame and the host starts no frame until the reset has been released"

[[crossing]]
scheme = "reset"
from = ["u_core.u_dp_rst_sync.stage2_q"]
modes = ["func", "bist"]
reason = "the synchronised datapath reset is released again through the ADC domain's own synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.req_addr", "u_core.u_spi_slave.req_write", "u_core.u_spi_slave.req_follow", "u_core.u_spi_slave.req_wdata"]
modes = ["func", "bist"]
reason = "held SPI command words, taken by the register file only once the synchronised request toggle has changed"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_fifo.storage"]
modes = ["func", "bist"]
reason = "ADC FIFO words, read only behind the synchronised Gray write pointer"

[[crossing]]
scheme = "other"
from = ["u_core.u_reg_file.rdata", "u_core.u_reg_file.ack_toggle"]
modes = ["func", "bist"]
reason = "the read word and its answer toggle are sampled on the spi_sck edge after the dummy byte; the register file sets the word a cycle before it toggles the answer, and an unanswered word goes out as zeros"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch joins each pair of chain segments on different clock branches, so shift holds across the branch skew"

# Scan ports in shift, timed against the tester's 40 ns clock at the pads
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Functional pins in shift, timed against the same tester clock: inputs change
# 10 ns to 18 ns after the clk edge, outputs are strobed with scan_out
[[timing.port]]
name = ["adc_data*", "adc_ovr", "spi_mosi", "spi_cs_n", "pps", "rst_n"]
modes = ["shift"]
input_ns = [10.0, 18.0]

[[timing.port]]
name = ["spi_miso", "irq", "fe_*", "bist_*"]
modes = ["shift"]
output_ns = [0.0, 8.0]

# Output pads drive the 10 pF board load beyond their own limit
[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_fe_band0/pad", "u_pad_fe_band1/pad", "u_pad_fe_atten0/pad", "u_pad_fe_atten1/pad", "u_pad_scan_out0/pad", "u_pad_scan_out1/pad", "u_pad_scan_out2/pad", "u_pad_scan_out3/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad"]
reason = "sg13g2_IOPadOut16mA states max_capacitance 2.1 pF at the slow corner while its delay tables reach 15 pF; the board load is 10 pF"
