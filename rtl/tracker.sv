// Mode tracker

module tracker (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic [19:0]      track_config,
    input  logic             clear_request,
    input  logic             bist_busy,
    output logic             clear_busy,
    output logic             busy,
    input  logic             close_valid,
    output logic             close_ready,
    input  logic [1:0]       close_link,
    input  logic [15:0]      close_strip,
    input  logic             close_first,
    input  logic             host_slot_ahead,
    output logic [1:0]       his_men,
    output logic [1:0][8:0]  his_addr,
    input  logic [1:0][63:0] his_dout,
    output logic             trk_men,
    output logic             trk_wen,
    output logic [5:0]       trk_addr,
    output logic [63:0]      trk_din,
    input  logic [63:0]      trk_dout,
    output logic [3:0][16:0] muf,
    output logic [3:0][7:0]  dropped_peaks
);

    localparam int MODES = 8;

    // Entry fields
    localparam int VALID       = 63;
    localparam int CLOSED      = 62;
    localparam int DELAY_LSB   = 53;
    localparam int LAST_LSB    = 21;
    localparam int MISSES_LSB  = 17;
    localparam int LEVEL_LSB   = 9;

    // Entry steps: a read at step 4m, its data taken from the read word at
    // step 4m + 4 (load) or written back merged at step 4m + 5.
    localparam logic [5:0] LOAD_LAST  = 6'd32;
    localparam logic [5:0] WRITE_LAST = 6'd33;

    typedef enum logic [2:0] {
        CLEAR,
        IDLE,
        LOAD,
        SCAN,
        WRITE,
        FINISH
    } state_t;

    state_t state;

    logic [5:0]  step;
    logic [1:0]  link;
    logic [15:0] strip;
    logic        first_q;
    logic [7:0]  threshold;
    logic [7:0]  gate;
    logic [3:0]  max_miss;

    logic stall;
    logic clear_wait;
    logic advance;
    logic scan_done;

    // Hold a clear that a datapath reset starts during a memory test
    // The test owns the macros until it ends, and its own clear request then
    // restarts the pass from row 0.
    assign clear_wait = (state == CLEAR) && bist_busy;

    assign stall   = host_slot_ahead;
    assign advance = (state != IDLE) && (state != FINISH) && !stall && !clear_wait;

    assign close_ready = (state == IDLE) && !clear_request;
    assign busy        = (state != IDLE);
    assign clear_busy  = (state == CLEAR) || clear_request;

    // Sequence the close
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state     <= CLEAR;
            step      <= '0;
            link      <= '0;
            strip     <= '0;
            first_q   <= 1'b0;
            threshold <= '0;
            gate      <= '0;
            max_miss  <= '0;
        end else if (clear_request) begin
            state <= CLEAR;
            step  <= '0;
        end else begin
            case (state)
                CLEAR: begin
                    if (advance) begin
                        step <= step + 6'd1;
                        if (step == 6'd63) begin
                            state <= IDLE;
                        end
                    end
                end
                IDLE: begin
                    step <= '0;
                    if (close_valid) begin
                        link      <= close_link;
                        strip     <= close_strip;
                        first_q   <= close_first;
                        threshold <= track_config[7:0];
                        gate      <= track_config[15:8];
                        max_miss  <= track_config[19:16];
                        state     <= LOAD;
                    end
                end
                LOAD: begin
                    if (advance) begin
                        if (step == LOAD_LAST) begin
                            step  <= '0;
                            state <= SCAN;
                        end else begin
                            step <= step + 6'd1;
                        end
                    end
                end
                SCAN: begin
                    if (advance && scan_done) begin
                        state <= WRITE;
                    end
                end
                WRITE: begin
                    if (advance) begin
                        if (step == WRITE_LAST) begin
                            state <= FINISH;
                        end else begin
                            step <= step + 6'd1;
                        end
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Gate the datapath while idle or clearing
    logic datapath_clk;

    // The gate also opens during reset, so that a reset that starts at power-up
    // without a falling edge still loads the registers behind it.
    clock_gate u_cg_datapath (
        .clk        (clk),
        .enable     ((state == LOAD) || (state == SCAN) || (state == WRITE) || (state == FINISH) || !rst_n),
        .test_enable(scan_en),
        .gclk       (datapath_clk)
    );

    // Capture read data when it returns
    logic        his_read_d1;
    logic        his_read_d2;
    logic        trk_read_d1;
    logic        trk_read_d2;
    logic [63:0] read_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            his_read_d1 <= 1'b0;
            his_read_d2 <= 1'b0;
            trk_read_d1 <= 1'b0;
            trk_read_d2 <= 1'b0;
        end else begin
            his_read_d1 <= |his_men;
            his_read_d2 <= his_read_d1;
            trk_read_d1 <= trk_men && !trk_wen;
            trk_read_d2 <= trk_read_d1;
        end
    end

    // Reads are spaced so that each word is used at least one cycle after
    // its capture and before the next one, with or without a host slot.
    always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word <= '0;
        end else if (his_read_d2) begin
            read_word <= his_dout[link[1]];
        end else if (trk_read_d2) begin
            read_word <= trk_dout;
        end
    end

    // Scan the strip one bin per step
    // Each history word takes nine steps, eight bins and an idle one, so the
    // next word lands in the read word between the last and first use.
    logic [5:0] scan_word;
    logic [3:0] scan_phase;
    logic       primed;
    logic       consume;
    logic       scan_read;
    logic [8:0] bin;
    logic [7:0] bin_level;
    logic [7:0] level_older;
    logic [7:0] level_old;
    logic       candidate;
    logic       is_peak;
    logic [3:0] peak_total;
    logic       peak_valid;
    logic [8:0] peak_bin;
    logic [7:0] peak_level;

    assign consume   = (state == SCAN) && primed && !scan_phase[3];
    assign scan_read = (state == SCAN) && (scan_phase == 4'd5) && (!primed || (scan_word != 6'd63));
    assign scan_done = primed && (scan_word == 6'd63) && (scan_phase == 4'd8);
    assign bin       = {scan_word, scan_phase[2:0]};
    assign bin_level = read_word[{scan_phase[2:0], 3'b000} +: 8];
    assign candidate = (bin >= 9'd2);
    assign is_peak   = (level_old >= threshold) && (level_old > level_older) && (level_old >= bin_level);

    // Associate a peak with the modes
    logic [MODES-1:0]       mode_valid;
    logic [MODES-1:0]       mode_closed;
    logic [MODES-1:0]       mode_taken;
    logic [MODES-1:0]       mode_created;
    logic [MODES-1:0][8:0]  mode_delay;
    logic [MODES-1:0][7:0]  mode_level;
    logic [9:0]             gate_high;
    logic [8:0]             gate_low;
    logic [MODES-1:0]       match;
    logic                   join_hit;
    logic [2:0]             join_index;
    logic                   free_hit;
    logic [2:0]             free_index;

    assign gate_high = {1'b0, peak_bin} + {2'b00, gate};
    assign gate_low  = (peak_bin > {1'b0, gate}) ? (peak_bin - {1'b0, gate}) : 9'd0;

    always_comb begin
        for (int m = 0; m < MODES; m++) begin
            match[m] = mode_valid[m] && !mode_closed[m] && !mode_taken[m] && (mode_delay[m] >= gate_low) && ({1'b0, mode_delay[m]} <= gate_high);
        end
    end

    always_comb begin
        join_hit   = 1'b0;
        join_index = 3'd0;
        free_hit   = 1'b0;
        free_index = 3'd0;
        for (int m = MODES - 1; m >= 0; m--) begin
            if (match[m]) begin
                join_hit   = 1'b1;
                join_index = 3'(m);
            end
            if (!mode_valid[m]) begin
                free_hit   = 1'b1;
                free_index = 3'(m);
            end
        end
    end

    // Merge an entry for the write back
    logic [2:0]  entry_mode;
    logic [63:0] entry_old;
    logic [63:0] entry_new;
    logic [4:0]  misses_count;
    logic [3:0]  misses_next;
    logic [8:0]  hits_next;

    assign entry_mode   = step[4:2] - 3'd1;
    assign entry_old    = first_q ? 64'd0 : read_word;
    assign misses_count = {1'b0, entry_old[MISSES_LSB +: 4]} + 5'd1;
    assign misses_next  = misses_count[4] ? 4'hF : misses_count[3:0];
    assign hits_next    = (entry_old[8:0] == 9'h1FF) ? 9'h1FF : entry_old[8:0] + 9'd1;

    always_comb begin
        entry_new = entry_old;
        if (mode_created[entry_mode]) begin
            entry_new = {1'b1, 1'b0, mode_delay[entry_mode], strip, strip, 4'd0, mode_level[entry_mode], 9'd1};
        end else if (mode_taken[entry_mode]) begin
            entry_new[DELAY_LSB +: 9]  = mode_delay[entry_mode];
            entry_new[LAST_LSB +: 16]  = strip;
            entry_new[MISSES_LSB +: 4] = 4'd0;
            entry_new[LEVEL_LSB +: 8]  = mode_level[entry_mode];
            entry_new[8:0]             = hits_next;
        end else if (entry_old[VALID] && !entry_old[CLOSED]) begin
            entry_new[MISSES_LSB +: 4] = misses_next;
            entry_new[CLOSED]          = (misses_next > max_miss);
        end
    end

    // Schedule the macro accesses
    logic load_read;
    logic load_take;
    logic write_read;
    logic write_back;

    assign load_read  = advance && (state == LOAD) && !first_q && (step[1:0] == 2'd0) && (step < 6'd32);
    assign load_take  = advance && (state == LOAD) && (step[1:0] == 2'd0) && (step >= 6'd4);
    assign write_read = advance && (state == WRITE) && !first_q && (step[1:0] == 2'd0) && (step < 6'd32);
    assign write_back = advance && (state == WRITE) && (step[1:0] == 2'd1) && (step >= 6'd5);

    // Update the scan and the modes
    logic [15:0] muf_max;
    logic        muf_any;

    always_ff @(posedge datapath_clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_word    <= '0;
            scan_phase   <= '0;
            primed       <= 1'b0;
            level_older  <= '0;
            level_old    <= '0;
            peak_total   <= '0;
            peak_valid   <= 1'b0;
            peak_bin     <= '0;
            peak_level   <= '0;
            mode_valid   <= '0;
            mode_closed  <= '0;
            mode_taken   <= '0;
            mode_created <= '0;
            mode_delay   <= '0;
            mode_level   <= '0;
            muf_max      <= '0;
            muf_any      <= 1'b0;
        end else begin
            if (load_take) begin
                mode_valid[entry_mode]   <= !first_q && read_word[VALID];
                mode_closed[entry_mode]  <= !first_q && read_word[CLOSED];
                mode_delay[entry_mode]   <= read_word[DELAY_LSB +: 9];
                mode_taken[entry_mode]   <= 1'b0;
                mode_created[entry_mode] <= 1'b0;
            end

            if (advance && (state == LOAD) && (step == LOAD_LAST)) begin
                scan_word  <= 6'd63;
                scan_phase <= 4'd5;
                primed     <= 1'b0;
                peak_total <= '0;
                peak_valid <= 1'b0;
                muf_max    <= '0;
                muf_any    <= 1'b0;
            end

            if (advance && (state == SCAN)) begin
                if (scan_phase == 4'd8) begin
                    scan_phase <= '0;
                    scan_word  <= scan_word + 6'd1;
                    primed     <= 1'b1;
                end else begin
                    scan_phase <= scan_phase + 4'd1;
                end

                if (consume) begin
                    level_older <= level_old;
                    level_old   <= bin_level;
                end

                if (consume && candidate && is_peak && (peak_total != 4'd8)) begin
                    peak_valid <= 1'b1;
                    peak_bin   <= bin - 9'd1;
                    peak_level <= level_old;
                    peak_total <= peak_total + 4'd1;
                end else begin
                    peak_valid <= 1'b0;
                end

                if (peak_valid) begin
                    if (join_hit) begin
                        mode_taken[join_index] <= 1'b1;
                        mode_delay[join_index] <= peak_bin;
                        mode_level[join_index] <= peak_level;
                    end else if (free_hit) begin
                        mode_valid[free_index]   <= 1'b1;
                        mode_taken[free_index]   <= 1'b1;
                        mode_created[free_index] <= 1'b1;
                        mode_delay[free_index]   <= peak_bin;
                        mode_level[free_index]   <= peak_level;
                    end
                end
            end

            if (write_back && entry_new[VALID]) begin
                muf_any <= 1'b1;
                if (entry_new[LAST_LSB +: 16] > muf_max) begin
                    muf_max <= entry_new[LAST_LSB +: 16];
                end
            end
        end
    end

    // Keep link results
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            muf           <= '0;
            dropped_peaks <= '0;
        end else begin
            if (state == CLEAR) begin
                muf <= '0;
            end else if (state == FINISH) begin
                muf[link] <= {muf_any, muf_max};
            end
            if (advance && (state == SCAN) && peak_valid && !join_hit && !free_hit && (dropped_peaks[link] != 8'hFF)) begin
                dropped_peaks[link] <= dropped_peaks[link] + 8'd1;
            end
        end
    end

    // Drive the macro ports
    logic [1:0]      his_men_next;
    logic [1:0][8:0] his_addr_next;
    logic            trk_men_next;
    logic            trk_wen_next;
    logic [5:0]      trk_addr_next;
    logic [63:0]     trk_din_next;

    always_comb begin
        his_men_next  = '0;
        his_addr_next = '0;
        trk_men_next  = 1'b0;
        trk_wen_next  = 1'b0;
        trk_addr_next = '0;
        trk_din_next  = '0;
        if (advance && scan_read) begin
            his_men_next[link[1]]  = 1'b1;
            his_addr_next[link[1]] = {link[0], strip[1:0], scan_word + 6'd1};
        end
        if (advance && (state == CLEAR)) begin
            trk_men_next  = 1'b1;
            trk_wen_next  = 1'b1;
            trk_addr_next = step;
        end
        if (load_read || write_read) begin
            trk_men_next  = 1'b1;
            trk_addr_next = {1'b0, link, step[4:2]};
        end
        if (write_back) begin
            trk_men_next  = 1'b1;
            trk_wen_next  = 1'b1;
            trk_addr_next = {1'b0, link, entry_mode};
            trk_din_next  = entry_new;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            his_men  <= '0;
            his_addr <= '0;
            trk_men  <= 1'b0;
            trk_wen  <= 1'b0;
            trk_addr <= '0;
            trk_din  <= '0;
        end else begin
            his_men  <= his_men_next;
            his_addr <= his_addr_next;
            trk_men  <= trk_men_next;
            trk_wen  <= trk_wen_next;
            trk_addr <= trk_addr_next;
            trk_din  <= trk_din_next;
        end
    end

endmodule
