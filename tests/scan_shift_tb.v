// Scan shift through the four chains

`timescale 1ns/1ps

module scan_shift_tb;

    // 25 MHz shift clock
    parameter real SHIFT_HALF_NS = 20.0;

    reg         clk = 1'b0;
    reg         adc_clk = 1'b0;
    reg         rst_n = 1'b1;
    reg         pps = 1'b0;
    reg  [13:0] adc_data = 14'h0000;
    reg         adc_ovr = 1'b0;
    reg         spi_sck = 1'b0;
    reg         spi_cs_n = 1'b1;
    reg         spi_mosi = 1'b0;
    reg         scan_en = 1'b1;
    reg         test_mode = 1'b1;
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

    integer cycles;
    integer seed;
    integer trace;
    integer cycle;
    reg [8 * 256 - 1:0] trace_file;
    reg [31:0] pattern;
    reg [3:0]  sampled;

    // Shift a pseudo-random pattern and record both ends once a cycle
    // Each line holds the scan_in value that the next rising edge takes and
    // scan_out as the last rising edge left it, so a chain of N flops gives
    // out[t] = in[t - N].
    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) begin
            cycles = 4096;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("trace=%s", trace_file)) begin
            trace_file = "scan_shift.trace";
        end
        trace = $fopen(trace_file, "w");
        if (trace == 0) begin
            $display("scan_shift: cannot write %0s", trace_file);
            $finish;
        end
        pattern = 32'hACE1_2345 ^ seed;
        $display("scan_shift: test_mode 1, scan_en 1, clk %0.1f ns, %0d cycles", 2.0 * SHIFT_HALF_NS, cycles);
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            #(SHIFT_HALF_NS);
            sampled = scan_out;
            clk = 1'b0;
            pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
            scan_in = pattern[3:0] ^ pattern[19:16];
            $fdisplay(trace, "%b %b", scan_in, sampled);
            #(SHIFT_HALF_NS);
            clk = 1'b1;
            if (cycle % 1000 == 999) begin
                $display("[%0.1f ns] %0d of %0d cycles shifted", $realtime, cycle + 1, cycles);
            end
        end
        $fclose(trace);
        $display("scan_shift: done, %0d cycles", cycles);
        $finish;
    end

endmodule
