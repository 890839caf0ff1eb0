// Reset X check on the netlist

`timescale 1ns/1ps

module reset_x_tb;

    // Clocks and reset timing
    parameter real CLK_HALF_NS = 4.237;
    parameter real ADC_HALF_NS = 8.4745;
    parameter real ADC_PHASE_NS = 3.1;
    parameter real RESET_NS = 500.0;
    parameter integer RESET_ACTED_CYCLES = 8;
    parameter integer RUN_CYCLES = 2000;

    reg         clk = 1'b0;
    reg         adc_clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         pps = 1'b0;
    reg  [13:0] adc_data = 14'h0000;
    reg         adc_ovr = 1'b0;
    reg         spi_sck = 1'b0;
    reg         spi_cs_n = 1'b1;
    reg         spi_mosi = 1'b0;
    reg         scan_en = 1'b0;
    reg         test_mode = 1'b0;
    reg  [3:0]  scan_in = 4'h0;
    wire        spi_miso;
    wire        irq;
    wire [1:0]  fe_band;
    wire [1:0]  fe_atten;
    wire [3:0]  scan_out;
    wire        bist_done;
    wire        bist_fail;

    caracara dut (
        .clk      (clk),
        .adc_clk  (adc_clk),
        .adc_data (adc_data),
        .adc_ovr  (adc_ovr),
        .rst_n    (rst_n),
        .pps      (pps),
        .spi_sck  (spi_sck),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso),
        .irq      (irq),
        .fe_band  (fe_band),
        .fe_atten (fe_atten),
        .scan_en  (scan_en),
        .test_mode(test_mode),
        .scan_in  (scan_in),
        .scan_out (scan_out),
        .bist_done(bist_done),
        .bist_fail(bist_fail)
    );

    // Free-running clocks
    always #(CLK_HALF_NS) clk = ~clk;

    initial begin
        #(ADC_PHASE_NS);
        forever #(ADC_HALF_NS) adc_clk = ~adc_clk;
    end

    // Outputs in one vector, names in the same order
    wire [11:0] outputs = {spi_miso, irq, fe_band, fe_atten, bist_done, bist_fail, scan_out};

    function [8 * 12 - 1:0] output_name;
        input integer index;
        case (index)
            11: output_name = "spi_miso";
            10: output_name = "irq";
            9: output_name = "fe_band[1]";
            8: output_name = "fe_band[0]";
            7: output_name = "fe_atten[1]";
            6: output_name = "fe_atten[0]";
            5: output_name = "bist_done";
            4: output_name = "bist_fail";
            3: output_name = "scan_out[3]";
            2: output_name = "scan_out[2]";
            1: output_name = "scan_out[1]";
            0: output_name = "scan_out[0]";
            default: output_name = "?";
        endcase
    endfunction

    // Sample every output at each falling clock edge once reset has acted
    integer cycle = 0;
    integer checks = 0;
    integer bad_samples = 0;
    integer first_bad [0:11];
    reg     checking = 1'b0;
    integer index;

    initial begin
        for (index = 0; index < 12; index = index + 1) begin
            first_bad[index] = -1;
        end
    end

    always @(negedge clk) begin
        cycle = cycle + 1;
        if (checking) begin
            checks = checks + 1;
            for (index = 0; index < 12; index = index + 1) begin
                if (outputs[index] !== 1'b0 && outputs[index] !== 1'b1) begin
                    bad_samples = bad_samples + 1;
                    if (first_bad[index] < 0) begin
                        first_bad[index] = cycle;
                        $display("[%0.1f ns] %0s is %b", $realtime, output_name(index), outputs[index]);
                    end
                end
            end
        end
    end

    // Reset, release, run
    initial begin
        $display("reset_x: rst_n low for %0.0f ns, clk %0.3f ns, adc_clk %0.3f ns, spi_sck idle low",
                 RESET_NS, 2.0 * CLK_HALF_NS, 2.0 * ADC_HALF_NS);
        repeat (RESET_ACTED_CYCLES) @(posedge clk);
        checking = 1'b1;
        $display("[%0.1f ns] checking outputs from cycle %0d of reset", $realtime, RESET_ACTED_CYCLES);
        #(RESET_NS - $realtime);
        rst_n = 1'b1;
        $display("[%0.1f ns] rst_n released", $realtime);
        repeat (RUN_CYCLES) @(posedge clk);
        @(negedge clk);
        #1;
        $display("[%0.1f ns] %0d cycles sampled after reset acted, %0d X or Z samples", $realtime, checks,
                 bad_samples);
        $display("outputs at the end: spi_miso %b irq %b fe_band %b fe_atten %b bist_done %b bist_fail %b scan_out %b",
                 spi_miso, irq, fe_band, fe_atten, bist_done, bist_fail, scan_out);
        for (index = 11; index >= 0; index = index - 1) begin
            if (first_bad[index] >= 0) begin
                $display("RESULT %0s X_FROM_CYCLE %0d", output_name(index), first_bad[index]);
            end else begin
                $display("RESULT %0s CLEAN", output_name(index));
            end
        end
        $display("RESULT CHECKS %0d BAD %0d", checks, bad_samples);
        $finish;
    end

endmodule
