// FFT frame loader

module fft_loader (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             q_valid,
    input  logic [1:0]       q_lane,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]      q_frame,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic             q_first,
    input  logic             q_last,
    input  logic             q_stale,
    input  logic             fe_changing,
    output logic             q_pop,
    input  logic [1:0]       write_next,
    output logic             load_active,
    output logic [1:0]       load_lane,
    output logic [9:0]       load_addr,
    output logic             load_release,
    output logic [1:0]       smp_men,
    output logic [1:0]       smp_ren,
    output logic [1:0][8:0]  smp_addr,
    input  logic [1:0][63:0] smp_dout,
    output logic [1:0]       bank_men,
    output logic [1:0][7:0]  bank_addr,
    output logic [1:0][31:0] bank_din,
    output logic             fft_start,
    input  logic             fft_done,
    output logic             det_start,
    output logic [1:0]       det_lane,
    output logic             det_first,
    output logic             det_last,
    output logic             det_stale,
    input  logic             det_done,
    output logic             busy
);

    typedef enum logic [2:0] {
        IDLE,
        COPY,
        DRAIN,
        TRANSFORM,
        DETECT
    } state_t;

    state_t      state;
    logic        gclk;
    logic        copy_enable;
    logic        read_now;
    logic        memory;
    logic        half;
    logic        stage1_valid;
    logic        stage2_valid;
    logic [8:0]  stage1_index;
    logic [8:0]  stage2_index;
    logic [7:0]  target_row;
    logic        target_bank;
    logic [63:0] sample_word;
    logic [31:0] sample;

    assign memory = load_lane[1];
    assign half   = load_lane[0];

    // Take the oldest frame when idle
    assign q_pop = (state == IDLE) & q_valid;

    // Read unless the writer takes this memory in the next cycle
    assign read_now = load_active & ~write_next[memory];

    // Step through the frame
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            load_active  <= 1'b0;
            load_lane    <= '0;
            load_addr    <= '0;
            load_release <= 1'b0;
            det_lane     <= '0;
            det_first    <= 1'b0;
            det_last     <= 1'b0;
            det_stale    <= 1'b0;
            fft_start    <= 1'b0;
            det_start    <= 1'b0;
        end else begin
            load_release <= 1'b0;
            fft_start    <= 1'b0;
            det_start    <= 1'b0;
            case (state)
                IDLE: begin
                    if (q_valid) begin
                        state       <= COPY;
                        load_active <= 1'b1;
                        load_lane   <= q_lane;
                        load_addr   <= '0;
                        det_lane    <= q_lane;
                        det_first   <= q_first;
                        det_last    <= q_last;
                        det_stale   <= q_stale | fe_changing;
                    end
                end
                COPY: begin
                    if (read_now) begin
                        load_addr <= load_addr + 10'd1;
                        if (load_addr == 10'd511) begin
                            state        <= DRAIN;
                            load_active  <= 1'b0;
                            load_release <= 1'b1;
                        end
                    end
                end
                // Start once the last bank write is presented
                DRAIN: begin
                    if (~|smp_men & ~stage1_valid & ~stage2_valid) begin
                        state     <= TRANSFORM;
                        fft_start <= 1'b1;
                    end
                end
                TRANSFORM: begin
                    if (fft_done) begin
                        state     <= DETECT;
                        det_start <= 1'b1;
                    end
                end
                DETECT: begin
                    if (det_done) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase

            // Mark the frame in hand on a front-end change
            if (fe_changing && (state != IDLE)) begin
                det_stale <= 1'b1;
            end
        end
    end

    assign busy = (state != IDLE);

    // Present reads of the sample memory
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_men  <= '0;
            smp_ren  <= '0;
            smp_addr <= '0;
        end else begin
            smp_men  <= '0;
            smp_ren  <= '0;
            smp_addr <= '0;
            if (read_now) begin
                smp_men[memory]  <= 1'b1;
                smp_ren[memory]  <= 1'b1;
                smp_addr[memory] <= load_addr[8:0];
            end
        end
    end

    // Gate the copy datapath outside copy and drain
    assign copy_enable = (state == COPY) | (state == DRAIN);

    // The gate also opens during reset, so that a reset that starts at power-up
    // without a falling edge still loads the registers behind it.
    clock_gate u_cg_copy (
        .clk        (clk),
        .enable     (copy_enable | ~rst_n),
        .test_enable(scan_en),
        .gclk       (gclk)
    );

    // Follow each read to its data
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage1_index <= '0;
            stage2_index <= '0;
        end else begin
            stage1_valid <= |smp_men;
            stage2_valid <= stage1_valid;
            stage1_index <= smp_addr[memory];
            stage2_index <= stage1_index;
        end
    end

    // Write sample n to index bitrev9(n)
    // The row bitrev9(n)[8:1] is n[7:0] reversed, and the bank is parity(n).
    always_comb begin
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            target_row[bit_index] = stage2_index[7 - bit_index];
        end
    end

    assign target_bank = ^stage2_index;
    assign sample_word = memory ? smp_dout[1] : smp_dout[0];
    assign sample      = half ? sample_word[63:32] : sample_word[31:0];

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            bank_men  <= '0;
            bank_addr <= '0;
            bank_din  <= '0;
        end else begin
            bank_men  <= '0;
            bank_addr <= '0;
            bank_din  <= '0;
            if (stage2_valid) begin
                bank_men[target_bank]  <= 1'b1;
                bank_addr[target_bank] <= target_row;
                bank_din[target_bank]  <= sample;
            end
        end
    end

endmodule
