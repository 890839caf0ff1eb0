// Radix-2 butterfly

module fft_butterfly (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [15:0] a_real,
    input  logic signed [15:0] a_imag,
    input  logic signed [15:0] b_real,
    input  logic signed [15:0] b_imag,
    input  logic signed [15:0] cosine,
    input  logic signed [15:0] sine,
    output logic        [15:0] top_real,
    output logic        [15:0] top_imag,
    output logic        [15:0] bottom_real,
    output logic        [15:0] bottom_imag
);

    localparam logic signed [31:0] HALF_LSB = 32'sd16384;

    logic signed [8:0]  cosine_low;
    logic signed [7:0]  cosine_high;
    logic signed [8:0]  sine_low;
    logic signed [7:0]  sine_high;
    logic signed [23:0] product_rc_low;
    logic signed [23:0] product_rc_high;
    logic signed [23:0] product_is_low;
    logic signed [23:0] product_is_high;
    logic signed [23:0] product_ic_low;
    logic signed [23:0] product_ic_high;
    logic signed [23:0] product_rs_low;
    logic signed [23:0] product_rs_high;
    logic signed [15:0] a_real_q1;
    logic signed [15:0] a_imag_q1;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [31:0] rotated_real_sum;
    logic signed [31:0] rotated_imag_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [16:0] rotated_real;
    logic signed [16:0] rotated_imag;
    logic signed [15:0] a_real_q2;
    logic signed [15:0] a_imag_q2;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [17:0] top_real_sum;
    logic signed [17:0] top_imag_sum;
    logic signed [17:0] bottom_real_sum;
    logic signed [17:0] bottom_imag_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    function automatic logic [15:0] saturate(input logic [16:0] value);
        if (value[16] != value[15]) begin
            saturate = value[16] ? 16'h8000 : 16'h7fff;
        end else begin
            saturate = value[15:0];
        end
    endfunction

    // Multiply by each byte of the twiddle
    // Each 16 x 16 product is split into two 16 x 8 halves over two stages,
    // because a whole multiply leaves too little slack at the slow corner.
    assign cosine_low  = signed'({1'b0, cosine[7:0]});
    assign cosine_high = cosine[15:8];
    assign sine_low    = signed'({1'b0, sine[7:0]});
    assign sine_high   = sine[15:8];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_rc_low  <= '0;
            product_rc_high <= '0;
            product_is_low  <= '0;
            product_is_high <= '0;
            product_ic_low  <= '0;
            product_ic_high <= '0;
            product_rs_low  <= '0;
            product_rs_high <= '0;
            a_real_q1       <= '0;
            a_imag_q1       <= '0;
        end else begin
            product_rc_low  <= b_real * cosine_low;
            product_rc_high <= b_real * cosine_high;
            product_is_low  <= b_imag * sine_low;
            product_is_high <= b_imag * sine_high;
            product_ic_low  <= b_imag * cosine_low;
            product_ic_high <= b_imag * cosine_high;
            product_rs_low  <= b_real * sine_low;
            product_rs_high <= b_real * sine_high;
            a_real_q1       <= a_real;
            a_imag_q1       <= a_imag;
        end
    end

    // Sum the halves and round the rotated operand
    // Both sums stay within 32 bits because no twiddle part reaches -32768.
    assign rotated_real_sum = ((32'(product_rc_high) + 32'(product_is_high)) <<< 8)
                            + 32'(product_rc_low) + 32'(product_is_low) + HALF_LSB;
    assign rotated_imag_sum = ((32'(product_ic_high) - 32'(product_rs_high)) <<< 8)
                            + 32'(product_ic_low) - 32'(product_rs_low) + HALF_LSB;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotated_real <= '0;
            rotated_imag <= '0;
            a_real_q2    <= '0;
            a_imag_q2    <= '0;
        end else begin
            rotated_real <= rotated_real_sum[31:15];
            rotated_imag <= rotated_imag_sum[31:15];
            a_real_q2    <= a_real_q1;
            a_imag_q2    <= a_imag_q1;
        end
    end

    // Add, halve and saturate
    assign top_real_sum    = 18'(a_real_q2) + 18'(rotated_real) + 18'sd1;
    assign top_imag_sum    = 18'(a_imag_q2) + 18'(rotated_imag) + 18'sd1;
    assign bottom_real_sum = 18'(a_real_q2) - 18'(rotated_real) + 18'sd1;
    assign bottom_imag_sum = 18'(a_imag_q2) - 18'(rotated_imag) + 18'sd1;

    assign top_real    = saturate(top_real_sum[17:1]);
    assign top_imag    = saturate(top_imag_sum[17:1]);
    assign bottom_real = saturate(bottom_real_sum[17:1]);
    assign bottom_imag = saturate(bottom_imag_sum[17:1]);

endmodule
