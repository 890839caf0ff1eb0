// Dechirp lane

module dechirp_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        dp_rst_n,
    input  logic        scan_en,
    input  logic        cfg_we,
    input  logic [3:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic [31:0] cfg_rdata,
    input  logic        enable_block,
    input  logic [3:0]  decim_log2,
    input  logic        ts_valid,
    input  logic [13:0] ts_data,
    input  logic [31:0] ts_second,
    input  logic [25:0] ts_index,
    input  logic        overrun,
    output logic        enabled,
    output logic        active,
    output logic        out_valid,
    output logic [31:0] out_iq,
    output logic [8:0]  out_index,
    output logic [15:0] out_frame,
    output logic        out_last,
    output logic        sweep_start,
    output logic        sweep_abort
);

    // Register offsets
    localparam logic [3:0] ADDR_CONTROL        = 4'h0;
    localparam logic [3:0] ADDR_START_SECOND   = 4'h1;
    localparam logic [3:0] ADDR_REPEAT_SECONDS = 4'h2;
    localparam logic [3:0] ADDR_START_OFFSET   = 4'h3;
    localparam logic [3:0] ADDR_SWEEP_FRAMES   = 4'h4;
    localparam logic [3:0] ADDR_FREQ_START     = 4'h5;
    localparam logic [3:0] ADDR_RATE           = 4'h6;
    localparam logic [3:0] ADDR_STATUS         = 4'h7;
    localparam logic [3:0] ADDR_NEXT_START     = 4'h8;

    // Comb sequence
    // The two-cycle steps share their upper state bits, so each adder
    // select is a two-input decode
    typedef enum logic [2:0] {
        COMB_IDLE    = 3'd0,
        COMB_SHIFT   = 3'd1,
        COMB_DIFF1_I = 3'd2,
        COMB_DIFF1_Q = 3'd3,
        COMB_DIFF2_I = 3'd4,
        COMB_DIFF2_Q = 3'd5,
        COMB_ROUND_I = 3'd6,
        COMB_ROUND_Q = 3'd7
    } comb_state_t;

    // Register the host bus at the lane
    // The register file sits in another band, so the bus crosses a macro row
    // and gets a whole cycle of its own. Reads and writes take effect one
    // cycle later, which the register file allows for.
    logic        host_we;
    logic [3:0]  host_addr;
    logic [31:0] host_wdata;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_we    <= 1'b0;
            host_addr  <= '0;
            host_wdata <= '0;
        end else begin
            host_we    <= cfg_we;
            host_addr  <= cfg_addr;
            host_wdata <= cfg_wdata;
        end
    end

    // Register writes
    logic write_control;
    logic write_start_second;
    logic write_repeat_seconds;
    logic write_start_offset;
    logic write_sweep_frames;
    logic write_freq_start;
    logic write_rate;
    logic write_status;

    assign write_control        = host_we && host_addr == ADDR_CONTROL;
    assign write_start_second   = host_we && host_addr == ADDR_START_SECOND;
    assign write_repeat_seconds = host_we && host_addr == ADDR_REPEAT_SECONDS;
    assign write_start_offset   = host_we && host_addr == ADDR_START_OFFSET;
    assign write_sweep_frames   = host_we && host_addr == ADDR_SWEEP_FRAMES;
    assign write_freq_start     = host_we && host_addr == ADDR_FREQ_START;
    assign write_rate           = host_we && host_addr == ADDR_RATE;
    assign write_status         = host_we && host_addr == ADDR_STATUS;

    // Configuration registers
    logic        enable;
    logic [31:0] start_second;
    logic [15:0] repeat_seconds;
    logic [25:0] start_offset;
    logic [15:0] sweep_frames;
    logic [31:0] freq_start;
    logic [31:0] rate;
    logic [31:0] next_start;

    // Schedule
    logic disable_write;
    logic start_match;
    logic start_now;
    logic missed_now;
    logic abort_now;
    logic sweep_done;

    assign disable_write = write_control && !host_wdata[0];
    assign start_match   = ts_valid && enable && sweep_frames != 16'd0
                           && ts_second == next_start && ts_index == start_offset;
    assign start_now     = start_match && !active && !disable_write;
    assign missed_now    = start_match && active;
    assign sweep_done    = out_valid && out_last && out_index == 9'd511;
    assign abort_now     = disable_write && active && !sweep_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable         <= 1'b0;
            start_second   <= '0;
            repeat_seconds <= '0;
            start_offset   <= '0;
            sweep_frames   <= '0;
            freq_start     <= '0;
            rate           <= '0;
            next_start     <= '0;
        end else begin
            if (write_control) begin
                if (!host_wdata[0]) begin
                    enable <= 1'b0;
                end else if (!enable_block) begin
                    enable <= 1'b1;
                end
            end
            if (write_start_second) begin
                start_second <= host_wdata;
            end
            if (write_repeat_seconds) begin
                repeat_seconds <= host_wdata[15:0];
            end
            if (write_start_offset) begin
                start_offset <= host_wdata[25:0];
            end
            if (write_sweep_frames) begin
                sweep_frames <= host_wdata[15:0];
            end
            if (write_freq_start) begin
                freq_start <= host_wdata;
            end
            if (write_rate) begin
                rate <= host_wdata;
            end
            if (write_start_second) begin
                next_start <= host_wdata;
            end else if (start_now) begin
                next_start <= next_start + {16'd0, repeat_seconds};
            end
        end
    end

    assign enabled = enable;

    // Lane status, sweep pulses and the settings taken at the sweep start
    logic        start_missed;
    logic        overrun_seen;
    logic [31:0] rate_step;
    logic [3:0]  sweep_decim;
    logic [15:0] frames_last;

    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            active       <= 1'b0;
            start_missed <= 1'b0;
            overrun_seen <= 1'b0;
            sweep_start  <= 1'b0;
            sweep_abort  <= 1'b0;
            rate_step    <= '0;
            sweep_decim  <= '0;
            frames_last  <= '0;
        end else begin
            if (start_now) begin
                active      <= 1'b1;
                rate_step   <= rate;
                sweep_decim <= decim_log2;
                frames_last <= sweep_frames - 16'd1;
            end else if (abort_now || sweep_done) begin
                active <= 1'b0;
            end
            if (missed_now) begin
                start_missed <= 1'b1;
            end else if (write_status && host_wdata[1]) begin
                start_missed <= 1'b0;
            end
            if (overrun) begin
                overrun_seen <= 1'b1;
            end else if (write_status && host_wdata[2]) begin
                overrun_seen <= 1'b0;
            end
            sweep_start <= start_now;
            sweep_abort <= abort_now;
        end
    end

    // Register read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_rdata <= '0;
        end else begin
            case (host_addr)
                ADDR_CONTROL:        cfg_rdata <= {31'd0, enable};
                ADDR_START_SECOND:   cfg_rdata <= start_second;
                ADDR_REPEAT_SECONDS: cfg_rdata <= {16'd0, repeat_seconds};
                ADDR_START_OFFSET:   cfg_rdata <= {6'd0, start_offset};
                ADDR_SWEEP_FRAMES:   cfg_rdata <= {16'd0, sweep_frames};
                ADDR_FREQ_START:     cfg_rdata <= freq_start;
                ADDR_RATE:           cfg_rdata <= rate;
                ADDR_STATUS:         cfg_rdata <= {out_frame, 13'd0, overrun_seen, start_missed, active};
                ADDR_NEXT_START:     cfg_rdata <= next_start;
                default:             cfg_rdata <= '0;
            endcase
        end
    end

    // Sample input, on the free clock because the start sample arrives
    // while the datapath clock is still gated off
    logic        in_valid_q;
    logic        in_start_q;
    logic [13:0] in_data_q;
    logic        accept;

    assign accept = ts_valid && (start_now || (active && !abort_now));

    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            in_valid_q <= 1'b0;
            in_start_q <= 1'b0;
            in_data_q  <= '0;
        end else begin
            in_valid_q <= accept;
            in_start_q <= start_now;
            if (accept) begin
                in_data_q <= ts_data;
            end
        end
    end

    // Datapath clock gate
    logic datapath_clk;

    // The gate also opens during reset, so that a reset that starts at power-up
    // without a falling edge still loads the registers behind it.
    clock_gate u_cg_datapath (
        .clk        (clk),
        .enable     (active | ~dp_rst_n),
        .test_enable(scan_en),
        .gclk       (datapath_clk)
    );

    logic sweep_clear;

    assign sweep_clear = in_start_q || abort_now;

    // Stage flags
    logic lookup_cos;
    logic lookup_sin;
    logic integrate_i;
    logic integrate_q;

    // Clear the later stages at a sweep start too. A completed sweep takes
    // samples until its last output leaves, and the datapath clock stops with
    // those samples still in flight.
    always_ff @(posedge datapath_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            lookup_cos  <= 1'b0;
            lookup_sin  <= 1'b0;
            integrate_i <= 1'b0;
            integrate_q <= 1'b0;
        end else if (abort_now) begin
            lookup_cos  <= 1'b0;
            lookup_sin  <= 1'b0;
            integrate_i <= 1'b0;
            integrate_q <= 1'b0;
        end else if (in_start_q) begin
            lookup_cos  <= in_valid_q;
            lookup_sin  <= 1'b0;
            integrate_i <= 1'b0;
            integrate_q <= 1'b0;
        end else begin
            lookup_cos  <= in_valid_q;
            lookup_sin  <= lookup_cos;
            integrate_i <= lookup_sin;
            integrate_q <= integrate_i;
        end
    end

    // Chirp NCO, the 64-bit frequency add split over the two cycles of a sample
    logic [31:0] phase;
    logic [31:0] freq_low;
    logic [31:0] freq_high;
    logic        freq_carry;

    // Step the phase only after both table lookups, then the upper frequency half
    always_ff @(posedge datapath_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            phase      <= '0;
            freq_low   <= '0;
            freq_high  <= '0;
            freq_carry <= 1'b0;
        end else if (in_valid_q && in_start_q) begin
            phase      <= '0;
            freq_low   <= '0;
            freq_high  <= freq_start;
            freq_carry <= 1'b0;
        end else begin
            if (lookup_sin) begin
                phase                  <= phase + freq_high;
                {freq_carry, freq_low} <= {1'b0, freq_low} + {1'b0, rate_step};
            end
            if (integrate_i) begin
                freq_high <= freq_high + {32{rate_step[31]}} + {31'd0, freq_carry};
            end
        end
    end

    // Sine table, cosine for I then negated sine for Q
    logic [1:0]         quadrant;
    logic [7:0]         table_address;
    logic               table_negative;
    logic [14:0]        table_magnitude;
    logic signed [15:0] table_value;

    assign quadrant       = lookup_cos ? phase[31:30] + 2'd1 : phase[31:30];
    assign table_address  = quadrant[0] ? ~phase[29:22] : phase[29:22];
    assign table_negative = lookup_cos ? quadrant[1] : ~quadrant[1];

    sine_table u_sine_table (
        .address(table_address),
        .value  (table_magnitude)
    );

    always_ff @(posedge datapath_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            table_value <= '0;
        end else if (lookup_cos || lookup_sin) begin
            table_value <= table_negative ? -$signed({1'b0, table_magnitude}) : $signed({1'b0, table_magnitude});
        end
    end

    // Mixer, one multiplier for I then Q
    logic signed [13:0] mixer_sample;
    logic signed [15:0] product_high;
    logic        [13:0] product_low_unused;
    logic signed [15:0] product;

    assign {product_high, product_low_unused} = mixer_sample * table_value;

    always_ff @(posedge datapath_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            mixer_sample <= '0;
            product      <= '0;
        end else begin
            if (lookup_cos) begin
                mixer_sample <= in_data_q;
            end
            if (lookup_sin || integrate_i) begin
                product <= product_high;
            end
        end
    end

    // CIC integrators, I and Q alternate through head and tail registers
    logic        integrate;
    logic [39:0] integrator1_head;
    logic [39:0] integrator1_tail;
    logic [39:0] integrator2_head;
    logic [39:0] integrator2_tail;

    assign integrate = integrate_i || integrate_q;

    always_ff @(posedge datapath_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            integrator1_head <= '0;
            integrator1_tail <= '0;
            integrator2_head <= '0;
            integrator2_tail <= '0;
        end else if (sweep_clear) begin
            integrator1_head <= '0;
            integrator1_tail <= '0;
            integrator2_head <= '0;
            integrator2_tail <= '0;
        end else if (integrate) begin
            integrator1_head <= integrator1_tail + {{24{product[15]}}, product};
            integrator1_tail <= integrator1_head;
            integrator2_head <= integrator2_tail + integrator1_tail;
            integrator2_tail <= integrator2_head;
        end
    end

    // Decimation count, taken on the I integration of each sample
    logic [11:0] sample_count;
    logic [11:0] decim_mask;
    logic        dump;

    assign decim_mask = ~(12'hFFF << sweep_decim);
    assign dump       = integrate_i && (&(sample_count | ~decim_mask));

    always_ff @(posedge datapath_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            sample_count <= '0;
        end else if (sweep_clear) begin
            sample_count <= '0;
        end else if (integrate_i) begin
            sample_count <= sample_count + 12'd1;
        end
    end

    // CIC combs and output rounding, one adder over several cycles
    comb_state_t comb_state;
    logic [4:0]  shift_count;
    logic        comb_first;
    logic        comb_diff;
    logic        comb_round;
    logic [39:0] comb_a;
    logic [39:0] comb_b;
    logic [39:0] comb_sum;
    logic        comb_carry_unused;
    logic [39:0] work_head;
    logic [39:0] work_tail;
    logic [39:0] last_head;
    logic [39:0] last_tail;
    logic [39:0] diff_head;
    logic [39:0] diff_tail;

    // Select the adder operands
    assign comb_first = comb_state == COMB_DIFF1_I || comb_state == COMB_DIFF1_Q;
    assign comb_diff  = comb_state == COMB_DIFF2_I || comb_state == COMB_DIFF2_Q;
    assign comb_round = comb_state == COMB_ROUND_I || comb_state == COMB_ROUND_Q;

    always_comb begin
        comb_a = comb_first ? integrator2_head : work_head;
        comb_b = '0;
        if (comb_first) begin
            comb_b = ~last_head;
        end else if (comb_diff) begin
            comb_b = ~diff_head;
        end
    end

    // Subtract as a + ~b + 1 and round as a + 1, with the 1 entering as the
    // carry of an extra low bit so that synthesis builds a single adder
    assign {comb_sum, comb_carry_unused} = {comb_a, 1'b1} + {comb_b, 1'b1};

    // I and Q alternate through two-entry rings, I at the head first
    always_ff @(posedge datapath_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            comb_state  <= COMB_IDLE;
            shift_count <= '0;
            work_head   <= '0;
            work_tail   <= '0;
            last_head   <= '0;
            last_tail   <= '0;
            diff_head   <= '0;
            diff_tail   <= '0;
        end else if (sweep_clear) begin
            comb_state  <= COMB_IDLE;
            shift_count <= '0;
            last_head   <= '0;
            last_tail   <= '0;
            diff_head   <= '0;
            diff_tail   <= '0;
        end else begin
            if (comb_first || comb_diff || comb_round) begin
                work_tail <= comb_sum;
                work_head <= work_tail;
            end else if (comb_state == COMB_SHIFT) begin
                work_tail <= {work_tail[39], work_tail[39:1]};
                work_head <= {work_head[39], work_head[39:1]};
            end
            if (comb_first) begin
                last_tail <= integrator2_head;
                last_head <= last_tail;
            end
            if (comb_diff) begin
                diff_tail <= work_head;
                diff_head <= diff_tail;
            end
            case (comb_state)
                COMB_IDLE: begin
                    if (dump) begin
                        comb_state <= COMB_DIFF1_I;
                    end
                end
                COMB_DIFF1_I: begin
                    comb_state <= COMB_DIFF1_Q;
                end
                COMB_DIFF1_Q: begin
                    comb_state <= COMB_DIFF2_I;
                end
                COMB_DIFF2_I: begin
                    comb_state <= COMB_DIFF2_Q;
                end
                COMB_DIFF2_Q: begin
                    shift_count <= {sweep_decim, 1'b0} - 5'd2;
                    comb_state  <= COMB_SHIFT;
                end
                COMB_SHIFT: begin
                    shift_count <= shift_count - 5'd1;
                    if (shift_count == 5'd0) begin
                        comb_state <= COMB_ROUND_I;
                    end
                end
                COMB_ROUND_I: begin
                    comb_state <= COMB_ROUND_Q;
                end
                default: begin
                    comb_state <= COMB_IDLE;
                end
            endcase
        end
    end

    // Saturate the halved rounding result to 16 bits
    logic [15:0] result_i;
    logic [15:0] result_q;

    always_comb begin
        result_i = work_head[16:1];
        if (work_head[39:16] != {24{work_head[39]}}) begin
            result_i = work_head[39] ? 16'h8000 : 16'h7FFF;
        end
        result_q = work_tail[16:1];
        if (work_tail[39:16] != {24{work_tail[39]}}) begin
            result_q = work_tail[39] ? 16'h8000 : 16'h7FFF;
        end
    end

    // The work registers hold the result until the next dump, so the
    // output word needs no register of its own
    assign out_iq = {result_i, result_q};

    // Output strobe, sample index and frame
    always_ff @(posedge datapath_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            out_valid <= 1'b0;
            out_index <= '0;
            out_frame <= '0;
            out_last  <= 1'b0;
        end else if (sweep_clear) begin
            out_valid <= 1'b0;
            if (in_start_q) begin
                out_index <= '0;
                out_frame <= '0;
                out_last  <= frames_last == 16'd0;
            end
        end else begin
            out_valid <= comb_state == COMB_ROUND_Q;
            if (out_valid) begin
                out_index <= out_index + 9'd1;
                if (out_index == 9'd511 && !out_last) begin
                    out_frame <= out_frame + 16'd1;
                    out_last  <= out_frame + 16'd1 == frames_last;
                end
            end
        end
    end

endmodule
