// Strip detector

module detector (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             dp_rst_n,
    input  logic             scan_en,
    input  logic             start,
    input  logic [1:0]       lane,
    input  logic             first,
    input  logic             last,
    input  logic             stale,
    output logic             done,
    output logic             busy,
    input  logic [7:0]       frames_per_strip,
    input  logic             host_slot_ahead,
    output logic [1:0]       fft_men,
    output logic [1:0][7:0]  fft_addr,
    input  logic [1:0][31:0] fft_dout,
    output logic [1:0]       acc_men,
    output logic [1:0]       acc_wen,
    output logic [1:0][8:0]  acc_addr,
    output logic [1:0][63:0] acc_din,
    input  logic [1:0][63:0] acc_dout,
    output logic [1:0]       his_men,
    output logic [1:0][8:0]  his_addr,
    output logic [1:0][63:0] his_din,
    output logic             close_valid,
    input  logic             close_ready,
    output logic [1:0]       close_link,
    output logic [15:0]      close_strip,
    output logic             close_first,
    input  logic [3:0]       lane_active,
    input  logic             fe_write,
    input  logic [3:0]       fe_wdata,
    input  logic             quarter_en,
    output logic             fe_pending,
    output logic             fe_changing,
    output logic [3:0]       fe_applied,
    output logic [1:0]       fe_band,
    output logic [1:0]       fe_atten,
    output logic [3:0]       strip_event,
    output logic [3:0][15:0] strip_count,
    output logic [3:0][7:0]  paused_frames
);

    localparam int LINKS = 4;

    // Pass steps: bin k is read at step k, its accumulator word is written
    // at step 2(k/2) + 7 and its level is packed at step k + 8.
    localparam logic [9:0] LAST_STEP = 10'd520;

    typedef enum logic [2:0] {
        IDLE,
        DECIDE,
        WAIT_READY,
        RUN,
        CLOSE,
        FINISH
    } state_t;

    state_t state;

    logic [1:0]             link;
    logic                   first_q;
    logic                   last_q;
    logic                   stale_q;
    logic                   write_mode;
    logic                   close_pass;
    logic [9:0]             step;
    logic [LINKS-1:0][7:0]  frame_count;

    logic [7:0] count_now;
    logic       strip_open;
    logic [7:0] count_next;
    logic       discard;
    logic       closes;

    logic       stall;
    logic       advance;
    logic [1:0] stall_history;
    logic       late;

    // Decide what the frame does
    // A pending front-end change holds back every new strip, including one
    // that a FIRST frame would start, and so does a frame begun before the
    // last change, so no strip spans two settings.
    assign count_now  = frame_count[link];
    assign strip_open = !first_q && (count_now != 8'd0);
    assign count_next = strip_open ? count_now + 8'd1 : 8'd1;
    assign discard    = (fe_pending || stale_q) && !strip_open;
    assign closes     = last_q || (count_next >= frames_per_strip);

    // A host slot freezes the pass for one cycle. Read data that was in
    // flight is then taken one cycle late, so for three cycles after each
    // slot announcement it comes from a skid register instead of the macro.
    assign stall   = host_slot_ahead;
    assign advance = (state == RUN) && !stall;

    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            stall_history <= '0;
            late          <= 1'b0;
        end else begin
            stall_history <= {stall_history[0], stall};
            late          <= stall || (|stall_history);
        end
    end

    // Sequence the frame
    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            state         <= IDLE;
            link          <= '0;
            first_q       <= 1'b0;
            last_q        <= 1'b0;
            stale_q       <= 1'b0;
            write_mode    <= 1'b0;
            close_pass    <= 1'b0;
            step          <= '0;
            frame_count   <= '0;
            strip_count   <= '0;
            paused_frames <= '0;
            strip_event   <= '0;
        end else begin
            strip_event <= '0;
            case (state)
                IDLE: begin
                    if (start) begin
                        link    <= lane;
                        first_q <= first;
                        last_q  <= last;
                        stale_q <= stale || fe_pending || fe_changing;
                        state   <= DECIDE;
                    end
                end
                DECIDE: begin
                    if (first_q) begin
                        strip_count[link] <= '0;
                    end
                    if (discard) begin
                        frame_count[link] <= '0;
                        if (paused_frames[link] != 8'hFF) begin
                            paused_frames[link] <= paused_frames[link] + 8'd1;
                        end
                        state <= FINISH;
                    end else begin
                        frame_count[link] <= count_next;
                        write_mode        <= !strip_open;
                        close_pass        <= closes;
                        step              <= '0;
                        if (closes) begin
                            state <= WAIT_READY;
                        end else begin
                            state <= RUN;
                        end
                    end
                end
                WAIT_READY: begin
                    if (close_ready) begin
                        state <= RUN;
                    end
                end
                RUN: begin
                    if (!stall) begin
                        if (step == LAST_STEP && close_pass) begin
                            state <= CLOSE;
                        end else if (step == LAST_STEP) begin
                            state <= FINISH;
                        end else begin
                            step <= step + 10'd1;
                        end
                    end
                end
                CLOSE: begin
                    if (close_ready) begin
                        strip_count[link] <= strip_count[link] + 16'd1;
                        strip_event[link] <= 1'b1;
                        frame_count[link] <= '0;
                        state             <= FINISH;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign done        = (state == FINISH);
    assign busy        = (state != IDLE);
    assign close_valid = (state == CLOSE);
    assign close_link  = link;
    assign close_strip = strip_count[link];
    assign close_first = (strip_count[link] == 16'd0);

    // Stage front-end changes
    logic [3:0] fe_staged;
    logic       links_between;
    logic       fe_apply;

    always_comb begin
        links_between = 1'b1;
        for (int l = 0; l < LINKS; l++) begin
            if (lane_active[l] && (frame_count[l] != 8'd0)) begin
                links_between = 1'b0;
            end
        end
    end

    assign fe_apply = fe_pending && quarter_en && links_between;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fe_staged  <= '0;
            fe_pending <= 1'b0;
            fe_band    <= '0;
            fe_atten   <= '0;
        end else begin
            if (fe_write) begin
                fe_staged  <= fe_wdata;
                fe_pending <= 1'b1;
            end else if (fe_apply) begin
                fe_pending <= 1'b0;
            end
            if (fe_apply) begin
                fe_band  <= fe_staged[1:0];
                fe_atten <= fe_staged[3:2];
            end
        end
    end

    assign fe_applied = {fe_atten, fe_band};

    // Flag the change to the sample writer
    // The flag stays up for 16 cycles after the pins move, longer than an ADC
    // sample takes from its capture through the FIFO to a lane, so a sweep
    // that starts on a sample captured before the change is marked too.
    logic [3:0] fe_settle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fe_settle   <= '0;
            fe_changing <= 1'b0;
        end else begin
            if (fe_apply) begin
                fe_settle <= 4'd15;
            end else if (fe_settle != 4'd0) begin
                fe_settle <= fe_settle - 4'd1;
            end
            fe_changing <= fe_apply || (fe_settle != 4'd0);
        end
    end

    // Gate the datapath outside a pass
    logic datapath_clk;

    // The gate also opens during reset, so that a reset that starts at power-up
    // without a falling edge still loads the registers behind it.
    clock_gate u_cg_datapath (
        .clk        (clk),
        .enable     (state == RUN || !dp_rst_n),
        .test_enable(scan_en),
        .gclk       (datapath_clk)
    );

    // Return FFT bins
    logic        fft_bank_d1;
    logic        fft_bank_d2;
    logic [31:0] fft_rdata;
    logic [31:0] fft_skid;
    logic [31:0] fft_return;

    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            fft_bank_d1 <= 1'b0;
            fft_bank_d2 <= 1'b0;
        end else begin
            fft_bank_d1 <= fft_men[1];
            fft_bank_d2 <= fft_bank_d1;
        end
    end

    assign fft_rdata  = fft_bank_d2 ? fft_dout[1] : fft_dout[0];
    assign fft_return = late ? fft_skid : fft_rdata;

    // Return accumulator words
    logic [63:0] acc_rdata;
    logic [63:0] acc_skid;
    logic [63:0] acc_return;

    assign acc_rdata  = acc_dout[link[1]];
    assign acc_return = late ? acc_skid : acc_rdata;

    // Form the power of one bin per cycle
    logic [31:0] sample;
    logic [30:0] product_i;
    logic [30:0] product_q;
    logic [30:0] square_i;
    logic [30:0] square_q;
    logic [31:0] power;
    logic [31:0] power_prev;

    signed_square u_square_i (
        .value (sample[31:16]),
        .square(product_i)
    );

    signed_square u_square_q (
        .value (sample[15:0]),
        .square(product_q)
    );

    // Add a word pair with saturation
    function automatic logic [31:0] add_saturate(input logic [31:0] a, input logic [31:0] b);
        logic [32:0] total;
        total = {1'b0, a} + {1'b0, b};
        return total[32] ? 32'hFFFF_FFFF : total[31:0];
    endfunction

    logic [31:0] sum_even;
    logic [31:0] sum_odd;

    assign sum_even = write_mode ? power_prev : add_saturate(acc_return[31:0], power_prev);
    assign sum_odd  = write_mode ? power : add_saturate(acc_return[63:32], power);

    // Convert sums to levels
    logic [63:0] sum_pair;
    logic [55:0] level_pack;
    logic [7:0]  level;

    log_power u_log_power (
        .sum  (step[0] ? sum_pair[63:32] : sum_pair[31:0]),
        .level(level)
    );

    // Schedule the pass
    logic fft_issue;
    logic acc_read;
    logic acc_write;
    logic log_step;
    logic his_write;

    assign fft_issue = advance && (step < 10'd512);
    assign acc_read  = advance && !write_mode && !step[0] && (step >= 10'd4) && (step <= 10'd514);
    assign acc_write = advance && step[0] && (step >= 10'd7) && (step <= 10'd517);
    assign log_step  = advance && close_pass && (step >= 10'd8) && (step <= 10'd519);
    assign his_write = log_step && (step[2:0] == 3'd7);

    always_ff @(posedge datapath_clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            fft_skid   <= '0;
            acc_skid   <= '0;
            sample     <= '0;
            square_i   <= '0;
            square_q   <= '0;
            power      <= '0;
            power_prev <= '0;
            sum_pair   <= '0;
            level_pack <= '0;
        end else begin
            fft_skid <= fft_rdata;
            acc_skid <= acc_rdata;
            if (advance) begin
                sample     <= fft_return;
                square_i   <= product_i;
                square_q   <= product_q;
                power      <= {1'b0, square_i} + {1'b0, square_q};
                power_prev <= power;
            end
            // Keep the sums apart from the write data, which clears in a host slot
            if (acc_write && close_pass) begin
                sum_pair <= {sum_odd, sum_even};
            end
            if (log_step && (step[2:0] != 3'd7)) begin
                level_pack <= {level, level_pack[55:8]};
            end
        end
    end

    // Drive the macro ports
    logic [1:0]       fft_men_next;
    logic [1:0][7:0]  fft_addr_next;
    logic [1:0]       acc_men_next;
    logic [1:0]       acc_wen_next;
    logic [1:0][8:0]  acc_addr_next;
    logic [1:0][63:0] acc_din_next;
    logic [1:0]       his_men_next;
    logic [1:0][8:0]  his_addr_next;
    logic [1:0][63:0] his_din_next;
    logic             fft_bank;
    logic [7:0]       read_row;
    logic [7:0]       write_row;
    logic [5:0]       his_word;

    assign fft_bank  = ^step[8:0];
    assign read_row  = step[8:1] - 8'd2;
    assign write_row = step[8:1] - 8'd3;
    assign his_word  = step[8:3] - 6'd1;

    always_comb begin
        fft_men_next  = '0;
        fft_addr_next = '0;
        acc_men_next  = '0;
        acc_wen_next  = '0;
        acc_addr_next = '0;
        acc_din_next  = '0;
        his_men_next  = '0;
        his_addr_next = '0;
        his_din_next  = '0;
        if (fft_issue) begin
            fft_men_next[fft_bank]  = 1'b1;
            fft_addr_next[fft_bank] = step[8:1];
        end
        if (acc_read) begin
            acc_men_next[link[1]]  = 1'b1;
            acc_addr_next[link[1]] = {link[0], read_row};
        end
        if (acc_write) begin
            acc_men_next[link[1]]  = 1'b1;
            acc_wen_next[link[1]]  = 1'b1;
            acc_addr_next[link[1]] = {link[0], write_row};
            acc_din_next[link[1]]  = {sum_odd, sum_even};
        end
        if (his_write) begin
            his_men_next[link[1]]  = 1'b1;
            his_addr_next[link[1]] = {link[0], close_strip[1:0], his_word};
            his_din_next[link[1]]  = {level, level_pack};
        end
    end

    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            fft_men  <= '0;
            fft_addr <= '0;
            acc_men  <= '0;
            acc_wen  <= '0;
            acc_addr <= '0;
            acc_din  <= '0;
            his_men  <= '0;
            his_addr <= '0;
            his_din  <= '0;
        end else begin
            fft_men  <= fft_men_next;
            fft_addr <= fft_addr_next;
            acc_men  <= acc_men_next;
            acc_wen  <= acc_wen_next;
            acc_addr <= acc_addr_next;
            acc_din  <= acc_din_next;
            his_men  <= his_men_next;
            his_addr <= his_addr_next;
            his_din  <= his_din_next;
        end
    end

endmodule
