// Caracara-CSR top level with pad ring

module caracara (
    input  wire        adc_clk,
    input  wire [13:0] adc_data,
    input  wire        adc_ovr,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pps,
    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        irq,
    output wire [1:0]  fe_band,
    output wire [1:0]  fe_atten,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,
    output wire        bist_done,
    output wire        bist_fail
);

    wire        adc_clk_core;
    wire [13:0] adc_data_core;
    wire        adc_ovr_core;
    wire        clk_core;
    wire        rst_n_core;
    wire        pps_core;
    wire        spi_sck_core;
    wire        spi_cs_n_core;
    wire        spi_mosi_core;
    wire        spi_miso_core;
    wire        irq_core;
    wire [1:0]  fe_band_core;
    wire [1:0]  fe_atten_core;
    wire        scan_en_core;
    wire        test_mode_core;
    wire [3:0]  scan_in_core;
    wire [3:0]  scan_out_core;
    wire        bist_done_core;
    wire        bist_fail_core;

    caracara_core u_core (
        .clk      (clk_core),
        .rst_n    (rst_n_core),
        .pps      (pps_core),
        .adc_clk  (adc_clk_core),
        .adc_data (adc_data_core),
        .adc_ovr  (adc_ovr_core),
        .spi_sck  (spi_sck_core),
        .spi_cs_n (spi_cs_n_core),
        .spi_mosi (spi_mosi_core),
        .spi_miso (spi_miso_core),
        .irq      (irq_core),
        .fe_band  (fe_band_core),
        .fe_atten (fe_atten_core),
        .scan_en  (scan_en_core),
        .test_mode(test_mode_core),
        .scan_in  (scan_in_core),
        .scan_out (scan_out_core),
        .bist_done(bist_done_core),
        .bist_fail(bist_fail_core)
    );

    // West side, south to north
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
    sg13g2_IOPadIn u_pad_adc_data13 (.pad(adc_data[13]), .p2c(adc_data_core[13]));
    sg13g2_IOPadIn u_pad_adc_data12 (.pad(adc_data[12]), .p2c(adc_data_core[12]));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();
    sg13g2_IOPadIn u_pad_adc_data11 (.pad(adc_data[11]), .p2c(adc_data_core[11]));
    sg13g2_IOPadIn u_pad_adc_data10 (.pad(adc_data[10]), .p2c(adc_data_core[10]));
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w1 ();
    sg13g2_IOPadIn u_pad_adc_data9 (.pad(adc_data[9]), .p2c(adc_data_core[9]));
    sg13g2_IOPadIn u_pad_adc_data8 (.pad(adc_data[8]), .p2c(adc_data_core[8]));
    sg13g2_IOPadIn u_pad_adc_data7 (.pad(adc_data[7]), .p2c(adc_data_core[7]));
    sg13g2_IOPadIn u_pad_adc_clk (.pad(adc_clk), .p2c(adc_clk_core));

    // North side, west to east
    sg13g2_IOPadIn u_pad_adc_data6 (.pad(adc_data[6]), .p2c(adc_data_core[6]));
    sg13g2_IOPadIn u_pad_adc_data5 (.pad(adc_data[5]), .p2c(adc_data_core[5]));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();
    sg13g2_IOPadIn u_pad_adc_data4 (.pad(adc_data[4]), .p2c(adc_data_core[4]));
    sg13g2_IOPadIn u_pad_adc_data3 (.pad(adc_data[3]), .p2c(adc_data_core[3]));
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
    sg13g2_IOPadIn u_pad_adc_data2 (.pad(adc_data[2]), .p2c(adc_data_core[2]));
    sg13g2_IOPadIn u_pad_adc_data1 (.pad(adc_data[1]), .p2c(adc_data_core[1]));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();
    sg13g2_IOPadIn u_pad_adc_data0 (.pad(adc_data[0]), .p2c(adc_data_core[0]));
    sg13g2_IOPadIn u_pad_adc_ovr (.pad(adc_ovr), .p2c(adc_ovr_core));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_n2 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_n2 ();

    // South side, west to east
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();
    sg13g2_IOPadOut16mA u_pad_fe_atten1 (.pad(fe_atten[1]), .c2p(fe_atten_core[1]));
    sg13g2_IOPadOut16mA u_pad_fe_atten0 (.pad(fe_atten[0]), .c2p(fe_atten_core[0]));
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
    sg13g2_IOPadOut16mA u_pad_fe_band1 (.pad(fe_band[1]), .c2p(fe_band_core[1]));
    sg13g2_IOPadOut16mA u_pad_fe_band0 (.pad(fe_band[0]), .c2p(fe_band_core[0]));
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
    sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(irq_core));
    sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_core));
    (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();
    sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
    sg13g2_IOPadIn u_pad_pps (.pad(pps), .p2c(pps_core));
    sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(spi_sck_core));
    sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
    sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
    sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));

    // East side, south to north
    sg13g2_IOPadOut16mA u_pad_bist_fail (.pad(bist_fail), .c2p(bist_fail_core));
    sg13g2_IOPadOut16mA u_pad_bist_done (.pad(bist_done), .c2p(bist_done_core));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
    sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
    (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
    (* keep *) sg13g2_IOPadIn u_pad_scan_in0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
    sg13g2_IOPadOut16mA u_pad_scan_out0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
    (* keep *) sg13g2_IOPadIn u_pad_scan_in1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));
    sg13g2_IOPadOut16mA u_pad_scan_out1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
    (* keep *) sg13g2_IOPadIn u_pad_scan_in2 (.pad(scan_in[2]), .p2c(scan_in_core[2]));
    sg13g2_IOPadOut16mA u_pad_scan_out2 (.pad(scan_out[2]), .c2p(scan_out_core[2]));
    (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
    (* keep *) sg13g2_IOPadIn u_pad_scan_in3 (.pad(scan_in[3]), .p2c(scan_in_core[3]));
    sg13g2_IOPadOut16mA u_pad_scan_out3 (.pad(scan_out[3]), .c2p(scan_out_core[3]));

endmodule
