// SRAM macro models

// Idle cycles around a BIST enable change
module sram_enable_check (
    input logic clk,
    input logic bist_en,
    input logic enabled
);

    // The datasheet allows no access in the cycle before and the cycle after
    // a change of the BIST enable, with both memory enables at 0.
    bit   started = 1'b0;
    logic bist_en_last = 1'b0;
    logic enabled_last = 1'b0;

    always @(posedge clk) begin
        if (started && bist_en !== bist_en_last && (enabled !== 1'b0 || enabled_last !== 1'b0)) begin
            $error("%m: memory enabled next to a BIST enable change to %b", bist_en);
        end
        started      <= 1'b1;
        bist_en_last <= bist_en;
        enabled_last <= enabled;
    end

endmodule

// Read faults of one port
// STUCK: bit 21 of row 37 reads 1 while +sram_fault is given.
// PATTERN: bit 1 of row 36 reads 0 while bits 0 to 2 of the word are all 1
// and +sram_pattern_fault is given. A word of equal bits shows it, and the
// checkerboard background never does.
module sram_read_fault #(
    parameter int WIDTH = 64,
    parameter int ADDRESS_BITS = 9,
    parameter bit STUCK = 1'b1,
    parameter bit PATTERN = 1'b1
) (
    input  logic                    clk,
    input  logic                    read,
    input  logic [ADDRESS_BITS-1:0] address,
    input  logic [WIDTH-1:0]        core_dout,
    output logic [WIDTH-1:0]        dout
);

    localparam int STUCK_ROW = 37;
    localparam int STUCK_BIT = 21;
    localparam int PATTERN_ROW = 36;

    bit                      stuck_active = 1'b0;
    bit                      pattern_active = 1'b0;
    logic [ADDRESS_BITS-1:0] read_address = '0;
    logic [WIDTH-1:0]        stuck_dout;

    initial begin
        stuck_active   = STUCK && $test$plusargs("sram_fault");
        pattern_active = PATTERN && $test$plusargs("sram_pattern_fault");
    end

    always @(posedge clk) begin
        if (read) begin
            read_address <= address;
        end
    end

    assign stuck_dout = (stuck_active && read_address == ADDRESS_BITS'(STUCK_ROW)) ?
                        core_dout | (WIDTH'(1) << STUCK_BIT) : core_dout;
    assign dout = (pattern_active && read_address == ADDRESS_BITS'(PATTERN_ROW) && stuck_dout[2:0] == 3'b111) ?
                  stuck_dout & ~WIDTH'(2) : stuck_dout;

endmodule

// Single-port macro, the kit's core with the idle check and two read faults
module sram_1p_model #(
    parameter int WIDTH = 64,
    parameter int ADDRESS_BITS = 9
) (
    input  logic                    A_CLK,
    input  logic                    A_MEN,
    input  logic                    A_WEN,
    input  logic                    A_REN,
    input  logic [ADDRESS_BITS-1:0] A_ADDR,
    input  logic [WIDTH-1:0]        A_DIN,
    input  logic                    A_DLY,
    output logic [WIDTH-1:0]        A_DOUT,
    input  logic [WIDTH-1:0]        A_BM,
    input  logic                    A_BIST_CLK,
    input  logic                    A_BIST_EN,
    input  logic                    A_BIST_MEN,
    input  logic                    A_BIST_WEN,
    input  logic                    A_BIST_REN,
    input  logic [ADDRESS_BITS-1:0] A_BIST_ADDR,
    input  logic [WIDTH-1:0]        A_BIST_DIN,
    input  logic [WIDTH-1:0]        A_BIST_BM
);

    logic [WIDTH-1:0] core_dout;

    SRAM_1P_behavioral_bm_bist #(
        .P_DATA_WIDTH(WIDTH),
        .P_ADDR_WIDTH(ADDRESS_BITS)
    ) i_SRAM_1P_behavioral_bm_bist (
        .A_CLK      (A_CLK),
        .A_MEN      (A_MEN),
        .A_WEN      (A_WEN),
        .A_REN      (A_REN),
        .A_ADDR     (A_ADDR),
        .A_DLY      (A_DLY),
        .A_DIN      (A_DIN),
        .A_DOUT     (core_dout),
        .A_BM       (A_BM),
        .A_BIST_CLK (A_BIST_CLK),
        .A_BIST_EN  (A_BIST_EN),
        .A_BIST_MEN (A_BIST_MEN),
        .A_BIST_WEN (A_BIST_WEN),
        .A_BIST_REN (A_BIST_REN),
        .A_BIST_ADDR(A_BIST_ADDR),
        .A_BIST_DIN (A_BIST_DIN),
        .A_BIST_BM  (A_BIST_BM)
    );

    sram_enable_check u_enable_check (
        .clk    (A_CLK),
        .bist_en(A_BIST_EN),
        .enabled(A_MEN | A_BIST_MEN)
    );

    sram_read_fault #(
        .WIDTH       (WIDTH),
        .ADDRESS_BITS(ADDRESS_BITS)
    ) u_read_fault (
        .clk      (A_BIST_EN ? A_BIST_CLK : A_CLK),
        .read     (A_BIST_EN ? A_BIST_MEN & A_BIST_REN : A_MEN & A_REN),
        .address  (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
        .core_dout(core_dout),
        .dout     (A_DOUT)
    );

endmodule

// Two-port macro, the stuck bit on the read data of port B alone and the
// pattern fault on port A alone, each where only one background reads
module sram_2p_model #(
    parameter int WIDTH = 32,
    parameter int ADDRESS_BITS = 8
) (
    input  logic                    A_CLK,
    input  logic                    A_MEN,
    input  logic                    A_WEN,
    input  logic                    A_REN,
    input  logic [ADDRESS_BITS-1:0] A_ADDR,
    input  logic [WIDTH-1:0]        A_DIN,
    input  logic                    A_DLY,
    output logic [WIDTH-1:0]        A_DOUT,
    input  logic [WIDTH-1:0]        A_BM,
    input  logic                    A_BIST_CLK,
    input  logic                    A_BIST_EN,
    input  logic                    A_BIST_MEN,
    input  logic                    A_BIST_WEN,
    input  logic                    A_BIST_REN,
    input  logic [ADDRESS_BITS-1:0] A_BIST_ADDR,
    input  logic [WIDTH-1:0]        A_BIST_DIN,
    input  logic [WIDTH-1:0]        A_BIST_BM,
    input  logic                    B_CLK,
    input  logic                    B_MEN,
    input  logic                    B_WEN,
    input  logic                    B_REN,
    input  logic [ADDRESS_BITS-1:0] B_ADDR,
    input  logic [WIDTH-1:0]        B_DIN,
    input  logic                    B_DLY,
    output logic [WIDTH-1:0]        B_DOUT,
    input  logic [WIDTH-1:0]        B_BM,
    input  logic                    B_BIST_CLK,
    input  logic                    B_BIST_EN,
    input  logic                    B_BIST_MEN,
    input  logic                    B_BIST_WEN,
    input  logic                    B_BIST_REN,
    input  logic [ADDRESS_BITS-1:0] B_BIST_ADDR,
    input  logic [WIDTH-1:0]        B_BIST_DIN,
    input  logic [WIDTH-1:0]        B_BIST_BM
);

    logic [WIDTH-1:0] core_a_dout;
    logic [WIDTH-1:0] core_b_dout;

    SRAM_2P_behavioral_bm_bist #(
        .P_DATA_WIDTH(WIDTH),
        .P_ADDR_WIDTH(ADDRESS_BITS)
    ) i_SRAM_2P_behavioral_bm_bist (
        .A_CLK      (A_CLK),
        .A_MEN      (A_MEN),
        .A_WEN      (A_WEN),
        .A_REN      (A_REN),
        .A_ADDR     (A_ADDR),
        .A_DLY      (A_DLY),
        .A_DIN      (A_DIN),
        .A_DOUT     (core_a_dout),
        .A_BM       (A_BM),
        .A_BIST_CLK (A_BIST_CLK),
        .A_BIST_EN  (A_BIST_EN),
        .A_BIST_MEN (A_BIST_MEN),
        .A_BIST_WEN (A_BIST_WEN),
        .A_BIST_REN (A_BIST_REN),
        .A_BIST_ADDR(A_BIST_ADDR),
        .A_BIST_DIN (A_BIST_DIN),
        .A_BIST_BM  (A_BIST_BM),
        .B_CLK      (B_CLK),
        .B_MEN      (B_MEN),
        .B_WEN      (B_WEN),
        .B_REN      (B_REN),
        .B_ADDR     (B_ADDR),
        .B_DLY      (B_DLY),
        .B_DIN      (B_DIN),
        .B_DOUT     (core_b_dout),
        .B_BM       (B_BM),
        .B_BIST_CLK (B_BIST_CLK),
        .B_BIST_EN  (B_BIST_EN),
        .B_BIST_MEN (B_BIST_MEN),
        .B_BIST_WEN (B_BIST_WEN),
        .B_BIST_REN (B_BIST_REN),
        .B_BIST_ADDR(B_BIST_ADDR),
        .B_BIST_DIN (B_BIST_DIN),
        .B_BIST_BM  (B_BIST_BM)
    );

    sram_enable_check u_enable_check_a (
        .clk    (A_CLK),
        .bist_en(A_BIST_EN),
        .enabled(A_MEN | A_BIST_MEN)
    );

    sram_enable_check u_enable_check_b (
        .clk    (B_CLK),
        .bist_en(B_BIST_EN),
        .enabled(B_MEN | B_BIST_MEN)
    );

    sram_read_fault #(
        .WIDTH       (WIDTH),
        .ADDRESS_BITS(ADDRESS_BITS),
        .STUCK       (1'b0)
    ) u_read_fault_a (
        .clk      (A_BIST_EN ? A_BIST_CLK : A_CLK),
        .read     (A_BIST_EN ? A_BIST_MEN & A_BIST_REN : A_MEN & A_REN),
        .address  (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
        .core_dout(core_a_dout),
        .dout     (A_DOUT)
    );

    sram_read_fault #(
        .WIDTH       (WIDTH),
        .ADDRESS_BITS(ADDRESS_BITS),
        .PATTERN     (1'b0)
    ) u_read_fault_b (
        .clk      (B_BIST_EN ? B_BIST_CLK : B_CLK),
        .read     (B_BIST_EN ? B_BIST_MEN & B_BIST_REN : B_MEN & B_REN),
        .address  (B_BIST_EN ? B_BIST_ADDR : B_ADDR),
        .core_dout(core_b_dout),
        .dout     (B_DOUT)
    );

endmodule

// Macros of the design
module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [8:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [8:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

    sram_1p_model #(
        .WIDTH       (64),
        .ADDRESS_BITS(9)
    ) u_model (.*);

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [5:0]  A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [5:0]  A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

    sram_1p_model #(
        .WIDTH       (64),
        .ADDRESS_BITS(6)
    ) u_model (.*);

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM,
    input  logic        B_CLK,
    input  logic        B_MEN,
    input  logic        B_WEN,
    input  logic        B_REN,
    input  logic [7:0]  B_ADDR,
    input  logic [31:0] B_DIN,
    input  logic        B_DLY,
    output logic [31:0] B_DOUT,
    input  logic [31:0] B_BM,
    input  logic        B_BIST_CLK,
    input  logic        B_BIST_EN,
    input  logic        B_BIST_MEN,
    input  logic        B_BIST_WEN,
    input  logic        B_BIST_REN,
    input  logic [7:0]  B_BIST_ADDR,
    input  logic [31:0] B_BIST_DIN,
    input  logic [31:0] B_BIST_BM
);

    sram_2p_model #(
        .WIDTH       (32),
        .ADDRESS_BITS(8)
    ) u_model (.*);

endmodule
