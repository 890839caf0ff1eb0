// Single-port 64x64 SRAM wrapper

module sram_sp64x64 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [5:0]  addr,
    input  logic [63:0] din,
    input  logic [63:0] bm,
    output logic [63:0] dout,
    input  logic        bist_en,
    input  logic        bist_valid,
    input  logic        bist_write,
    input  logic [8:0]  bist_addr,
    input  logic        bist_invert,
    input  logic        bist_checker,
    input  logic        bist_clear,
    output logic        bist_fail
);

    logic [63:0] macro_dout;
    logic        bist_en_q;
    logic        bist_men_q;
    logic        bist_wen_q;
    logic        bist_ren_q;
    logic [5:0]  bist_addr_q;
    logic        bist_even_q;
    logic        bist_odd_q;
    logic        bist_clear_q;
    logic [63:0] bist_din;
    logic        check_q1;
    logic        check_q2;
    logic        expect_even_q1;
    logic        expect_odd_q1;
    logic        expect_even_q2;
    logic        expect_odd_q2;
    logic        mismatch;
    logic        fail_q;
    logic        in_range;

    // Act only on the lowest 64 addresses
    assign in_range = bist_valid & (bist_addr[8:6] == 3'd0);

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
            bist_men_q   <= 1'b0;
            bist_wen_q   <= 1'b0;
            bist_ren_q   <= 1'b0;
            bist_addr_q  <= '0;
            bist_even_q  <= 1'b0;
            bist_odd_q   <= 1'b0;
            bist_clear_q <= 1'b0;
        end else begin
            bist_men_q   <= in_range;
            bist_wen_q   <= in_range & bist_write;
            bist_ren_q   <= in_range & ~bist_write;
            bist_addr_q  <= bist_addr[5:0];
            bist_even_q  <= bist_invert ^ (bist_checker & ~bist_addr[0]);
            bist_odd_q   <= bist_invert ^ (bist_checker & bist_addr[0]);
            bist_clear_q <= bist_clear;
        end
    end

    assign bist_din = {32{bist_odd_q, bist_even_q}};

    // Connect the macro
    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (men),
        .A_WEN      (wen),
        .A_REN      (ren),
        .A_ADDR     (addr),
        .A_DIN      (din),
        .A_DLY      (1'b1),
        .A_DOUT     (macro_dout),
        .A_BM       (bm),
        .A_BIST_CLK (clk),
        .A_BIST_EN  (bist_en_q),
        .A_BIST_MEN (bist_men_q),
        .A_BIST_WEN (bist_wen_q),
        .A_BIST_REN (bist_ren_q),
        .A_BIST_ADDR(bist_addr_q),
        .A_BIST_DIN (bist_din),
        .A_BIST_BM  ({64{1'b1}})
    );

    // Register the read data at the pin edge
    // Keep any logic off this path, because the read alone takes up to 6.7 ns.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dout <= '0;
        end else begin
            dout <= macro_dout;
        end
    end

    // Delay the expected pattern to the read data
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_q1       <= 1'b0;
            check_q2       <= 1'b0;
            expect_even_q1 <= 1'b0;
            expect_odd_q1  <= 1'b0;
            expect_even_q2 <= 1'b0;
            expect_odd_q2  <= 1'b0;
        end else begin
            check_q1       <= bist_men_q & bist_ren_q;
            check_q2       <= check_q1;
            expect_even_q1 <= bist_even_q;
            expect_odd_q1  <= bist_odd_q;
            expect_even_q2 <= expect_even_q1;
            expect_odd_q2  <= expect_odd_q1;
        end
    end

    // Compare and keep the fail bit
    assign mismatch = check_q2 & (dout != {32{expect_odd_q2, expect_even_q2}});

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
