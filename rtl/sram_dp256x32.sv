// Two-port 256x32 SRAM wrapper

module sram_dp256x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        a_men,
    input  logic [7:0]  a_addr,
    output logic [31:0] a_dout,
    input  logic        b_men,
    input  logic [7:0]  b_addr,
    input  logic [31:0] b_din,
    input  logic        bist_en,
    input  logic        bist_valid,
    input  logic        bist_write,
    input  logic [8:0]  bist_addr,
    input  logic        bist_invert,
    input  logic        bist_checker,
    input  logic        bist_port,
    input  logic        bist_clear,
    output logic        bist_fail
);

    logic [31:0] macro_a_dout;
    logic [31:0] macro_b_dout;
    logic [31:0] b_dout_q;
    logic        in_range;
    logic        bist_en_q;
    logic        bist_a_men_q;
    logic        bist_b_men_q;
    logic        bist_wen_q;
    logic        bist_ren_q;
    logic [7:0]  bist_addr_q;
    logic        bist_even_q;
    logic        bist_odd_q;
    logic        bist_clear_q;
    logic [31:0] bist_din;
    logic        check_a_q1;
    logic        check_b_q1;
    logic        check_a_q2;
    logic        check_b_q2;
    logic        expect_even_q1;
    logic        expect_odd_q1;
    logic        expect_even_q2;
    logic        expect_odd_q2;
    logic [31:0] expected;
    logic        mismatch;
    logic        fail_q;

    // Act only on the lowest 256 addresses
    assign in_range = bist_valid & ~bist_addr[8];

    // Take the BIST enable at a clock edge, also in reset
    // The chip reset clears the BIST bus at once, but this enable must not
    // fall between edges right after a march access. It falls at the first
    // edge of the reset instead, with the macro idle for a cycle on each side.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bist_en_q <= 1'b0;
        end else begin
            bist_en_q <= bist_en;
        end
    end

    // Register the BIST bus
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_a_men_q <= 1'b0;
            bist_b_men_q <= 1'b0;
            bist_wen_q   <= 1'b0;
            bist_ren_q   <= 1'b0;
            bist_addr_q  <= '0;
            bist_even_q  <= 1'b0;
            bist_odd_q   <= 1'b0;
            bist_clear_q <= 1'b0;
        end else begin
            bist_a_men_q <= in_range & ~bist_port;
            bist_b_men_q <= in_range & bist_port;
            bist_wen_q   <= in_range & bist_write;
            bist_ren_q   <= in_range & ~bist_write;
            bist_addr_q  <= bist_addr[7:0];
            bist_even_q  <= bist_invert ^ (bist_checker & ~bist_addr[0]);
            bist_odd_q   <= bist_invert ^ (bist_checker & bist_addr[0]);
            bist_clear_q <= bist_clear;
        end
    end

    assign bist_din = {16{bist_odd_q, bist_even_q}};

    // Connect the macro, port A for reads and port B for writes
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (a_men),
        .A_WEN      (1'b0),
        .A_REN      (1'b1),
        .A_ADDR     (a_addr),
        .A_DIN      ({32{1'b0}}),
        .A_DLY      (1'b1),
        .A_DOUT     (macro_a_dout),
        .A_BM       ({32{1'b0}}),
        .A_BIST_CLK (clk),
        .A_BIST_EN  (bist_en_q),
        .A_BIST_MEN (bist_a_men_q),
        .A_BIST_WEN (bist_wen_q),
        .A_BIST_REN (bist_ren_q),
        .A_BIST_ADDR(bist_addr_q),
        .A_BIST_DIN (bist_din),
        .A_BIST_BM  ({32{1'b1}}),
        .B_CLK      (clk),
        .B_MEN      (b_men),
        .B_WEN      (1'b1),
        .B_REN      (1'b0),
        .B_ADDR     (b_addr),
        .B_DIN      (b_din),
        .B_DLY      (1'b1),
        .B_DOUT     (macro_b_dout),
        .B_BM       ({32{1'b1}}),
        .B_BIST_CLK (clk),
        .B_BIST_EN  (bist_en_q),
        .B_BIST_MEN (bist_b_men_q),
        .B_BIST_WEN (bist_wen_q),
        .B_BIST_REN (bist_ren_q),
        .B_BIST_ADDR(bist_addr_q),
        .B_BIST_DIN (bist_din),
        .B_BIST_BM  ({32{1'b1}})
    );

    // Register the read data at the pin edge
    // Keep any logic off these paths, because the read alone takes up to
    // 6.7 ns. Only the march reads port B, so its register stays inside.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_dout   <= '0;
            b_dout_q <= '0;
        end else begin
            a_dout   <= macro_a_dout;
            b_dout_q <= macro_b_dout;
        end
    end

    // Delay the expected pattern to the read data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_a_q1     <= 1'b0;
            check_b_q1     <= 1'b0;
            check_a_q2     <= 1'b0;
            check_b_q2     <= 1'b0;
            expect_even_q1 <= 1'b0;
            expect_odd_q1  <= 1'b0;
            expect_even_q2 <= 1'b0;
            expect_odd_q2  <= 1'b0;
        end else begin
            check_a_q1     <= bist_a_men_q & bist_ren_q;
            check_b_q1     <= bist_b_men_q & bist_ren_q;
            check_a_q2     <= check_a_q1;
            check_b_q2     <= check_b_q1;
            expect_even_q1 <= bist_even_q;
            expect_odd_q1  <= bist_odd_q;
            expect_even_q2 <= expect_even_q1;
            expect_odd_q2  <= expect_odd_q1;
        end
    end

    // Compare and keep the fail bit
    assign expected = {16{expect_odd_q2, expect_even_q2}};
    assign mismatch = (check_a_q2 & (a_dout != expected)) | (check_b_q2 & (b_dout_q != expected));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_q <= 1'b0;
        end else if (mismatch) begin
            fail_q <= 1'b1;
        end else if (bist_clear_q) begin
            fail_q <= 1'b0;
        end
    end

    assign bist_fail = fail_q;

endmodule
