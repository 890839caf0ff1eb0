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

# SRAM macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped before the grid and chains are stitched by placement; scan_out is tied low in the RTL"

# Scan ports in shift, timed against the tester's 40 ns clock at the pads
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# Output pads drive the 10 pF board load beyond their own limit
[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_fe_band0/pad", "u_pad_fe_band1/pad", "u_pad_fe_atten0/pad", "u_pad_fe_atten1/pad", "u_pad_scan_out0/pad", "u_pad_scan_out1/pad", "u_pad_scan_out2/pad", "u_pad_scan_out3/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad"]
reason = "sg13g2_IOPadOut16mA states max_capacitance 2.1 pF at the slow corner while its delay tables reach 15 pF; the board load is 10 pF"
