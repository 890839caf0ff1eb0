// ADC clock-domain FIFO

module adc_fifo (
    input  logic        wclk,
    input  logic        wrst_n,
    input  logic [14:0] wdata,
    input  logic        wen,
    input  logic        rclk,
    input  logic        rrst_n,
    output logic [14:0] rdata,
    output logic        rvalid,
    output logic        overflow_pulse
);

    localparam int DEPTH = 8;

    logic [DEPTH-1:0][14:0] storage;

    // Write side
    logic [3:0] write_binary;
    logic [3:0] write_binary_next;
    logic [3:0] write_gray;
    logic [3:0] read_gray_sync;
    logic       full;
    logic       write_take;
    logic       overflow_toggle;

    assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
    assign write_take = wen & ~full;
    assign write_binary_next = write_binary + 4'd1;

    always_ff @(posedge wclk or negedge wrst_n) begin
        if (!wrst_n) begin
            write_binary    <= '0;
            write_gray      <= '0;
            overflow_toggle <= 1'b0;
        end else begin
            if (write_take) begin
                write_binary <= write_binary_next;
                write_gray   <= write_binary_next ^ (write_binary_next >> 1);
            end
            if (wen && full) begin
                overflow_toggle <= ~overflow_toggle;
            end
        end
    end

    // Store words in flops
    always_ff @(posedge wclk or negedge wrst_n) begin
        if (!wrst_n) begin
            storage <= '0;
        end else begin
            for (int entry = 0; entry < DEPTH; entry++) begin
                if (write_take && write_binary[2:0] == entry[2:0]) begin
                    storage[entry] <= wdata;
                end
            end
        end
    end

    // Pointer synchronisers
    logic [3:0] read_gray;
    logic [3:0] write_gray_sync;

    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_pointer_sync
        sync_2ff u_sync_read_gray (
            .clk  (wclk),
            .rst_n(wrst_n),
            .d    (read_gray[bit_index]),
            .q    (read_gray_sync[bit_index])
        );

        sync_2ff u_sync_write_gray (
            .clk  (rclk),
            .rst_n(rrst_n),
            .d    (write_gray[bit_index]),
            .q    (write_gray_sync[bit_index])
        );
    end

    // Read side
    logic [3:0] read_binary;
    logic [3:0] read_binary_next;
    logic       empty;
    logic       read_take;

    assign empty = read_gray == write_gray_sync;
    assign read_take = ~empty & ~rvalid;
    assign read_binary_next = read_binary + 4'd1;

    // Read at most every other cycle, so that lanes see one sample per two cycles
    always_ff @(posedge rclk or negedge rrst_n) begin
        if (!rrst_n) begin
            read_binary <= '0;
            read_gray   <= '0;
            rdata       <= '0;
            rvalid      <= 1'b0;
        end else begin
            rvalid <= read_take;
            if (read_take) begin
                read_binary <= read_binary_next;
                read_gray   <= read_binary_next ^ (read_binary_next >> 1);
                rdata       <= storage[read_binary[2:0]];
            end
        end
    end

    // Overflow report
    logic overflow_sync;
    logic overflow_seen;

    sync_2ff u_sync_overflow (
        .clk  (rclk),
        .rst_n(rrst_n),
        .d    (overflow_toggle),
        .q    (overflow_sync)
    );

    always_ff @(posedge rclk or negedge rrst_n) begin
        if (!rrst_n) begin
            overflow_seen  <= 1'b0;
            overflow_pulse <= 1'b0;
        end else begin
            overflow_seen  <= overflow_sync;
            overflow_pulse <= overflow_sync ^ overflow_seen;
        end
    end

endmodule
