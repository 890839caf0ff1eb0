// PPS time base

module pps_sync (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        dp_rst_n,
    input  logic        pps,
    input  logic        in_valid,
    input  logic [13:0] in_data,
    input  logic        in_ovr,
    input  logic        seconds_we,
    input  logic [31:0] seconds_wdata,
    output logic        ts_valid,
    output logic [13:0] ts_data,
    output logic        ts_ovr,
    output logic [31:0] ts_second,
    output logic [25:0] ts_index,
    output logic [31:0] seconds
);

    // Detect the rising edge
    logic       pps_sync_q;
    logic [2:0] pps_history;
    logic       pps_edge;

    sync_2ff u_sync_pps (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (pps),
        .q    (pps_sync_q)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pps_history <= '0;
        end else begin
            pps_history <= {pps_history[1:0], pps_sync_q};
        end
    end

    // Take the edge two cycles late to match the FIFO latency, so that index 0
    // goes to the first sample that adc_clk captures at or after the clk edge
    // at which the synchroniser first samples pps high.
    assign pps_edge = pps_history[1] & ~pps_history[2];

    // Count seconds, a host write wins over the edge
    logic [31:0] seconds_next;

    always_comb begin
        seconds_next = seconds;
        if (seconds_we) begin
            seconds_next = seconds_wdata;
        end else if (pps_edge) begin
            seconds_next = seconds + 32'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seconds <= '0;
        end else begin
            seconds <= seconds_next;
        end
    end

    // Every update of SECONDS lands at a clock edge, so in the cycle of a
    // strobe the register still holds the value that applied to its sample
    assign ts_second = seconds;

    // Count the samples since the edge. Each sample is stamped with the count
    // before it, and the count steps in the cycle after its strobe, so that
    // SAMPLE_COUNT reads N once N samples have followed the edge.
    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            ts_valid <= 1'b0;
            ts_data  <= '0;
            ts_ovr   <= 1'b0;
            ts_index <= '0;
        end else begin
            ts_valid <= in_valid;
            if (in_valid) begin
                ts_data <= in_data;
                ts_ovr  <= in_ovr;
            end
            if (pps_edge) begin
                ts_index <= '0;
            end else if (ts_valid) begin
                ts_index <= ts_index + 26'd1;
            end
        end
    end

endmodule
