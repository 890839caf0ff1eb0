// Host register file

module reg_file #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   dp_rst_n,
    input  logic                   scan_en,
    input  logic                   req_toggle,
    input  logic                   req_write,
    input  logic                   req_follow,
    input  logic [15:0]            req_addr,
    input  logic [31:0]            req_wdata,
    output logic                   ack_toggle,
    output logic [31:0]            rdata,
    output logic                   soft_reset,
    output logic [3:0]             decim_log2,
    output logic [7:0]             frames_per_strip,
    output logic [19:0]            track_config,
    output logic [31:0]            wdata,
    output logic                   seconds_we,
    input  logic [31:0]            seconds,
    input  logic [25:0]            sample_count,
    input  logic                   ovr_sample,
    input  logic                   fifo_overflow,
    output logic [LANES-1:0]       lane_we,
    output logic [3:0]             lane_addr,
    output logic [1:0]             lane_rsel,
    input  logic [31:0]            lane_rdata,
    input  logic [LANES-1:0]       lane_enabled,
    input  logic [LANES-1:0]       lane_overrun,
    output logic                   lane_enable_block,
    input  logic [LANES-1:0][7:0]  lost_frames,
    output logic                   fe_write,
    input  logic                   fe_pending,
    input  logic [3:0]             fe_applied,
    output logic                   quarter_en,
    input  logic [LANES-1:0]       strip_event,
    input  logic [LANES-1:0][15:0] strip_count,
    input  logic [LANES-1:0][7:0]  paused_frames,
    input  logic [LANES-1:0][16:0] muf,
    input  logic [LANES-1:0][7:0]  dropped_peaks,
    input  logic [15:0]            fft_cycles,
    input  logic                   track_clear_busy,
    input  logic                   datapath_busy,
    output logic                   bist_start,
    input  logic                   bist_busy,
    input  logic                   bist_finished,
    input  logic                   bist_done,
    input  logic                   bist_fail,
    input  logic [8:0]             bist_fail_bits,
    output logic                   host_slot_next,
    output logic [1:0]             acc_men,
    output logic [8:0]             acc_addr,
    input  logic [1:0][63:0]       acc_dout,
    output logic [1:0]             his_men,
    output logic [8:0]             his_addr,
    input  logic [1:0][63:0]       his_dout,
    output logic                   trk_men,
    output logic [5:0]             trk_addr,
    input  logic [63:0]            trk_dout,
    output logic                   irq
);

    localparam logic [31:0] CHIP_ID   = 32'hCA5A_0001;
    localparam logic [31:0] BAD_READ  = 32'hBAD0_BAD0;
    localparam logic [3:0]  LANE_LAST = 4'(LANES - 1);
    localparam int          SHOWN_LANES = (LANES < 4) ? LANES : 4;

    localparam logic [7:0] ADDR_ID               = 8'h00;
    localparam logic [7:0] ADDR_CONTROL          = 8'h01;
    localparam logic [7:0] ADDR_STATUS           = 8'h02;
    localparam logic [7:0] ADDR_IRQ_STATUS       = 8'h03;
    localparam logic [7:0] ADDR_IRQ_ENABLE       = 8'h04;
    localparam logic [7:0] ADDR_DECIM_LOG2       = 8'h05;
    localparam logic [7:0] ADDR_FRAMES_PER_STRIP = 8'h06;
    localparam logic [7:0] ADDR_SECONDS          = 8'h07;
    localparam logic [7:0] ADDR_SAMPLE_COUNT     = 8'h08;
    localparam logic [7:0] ADDR_FE_CONTROL       = 8'h09;
    localparam logic [7:0] ADDR_FE_APPLIED       = 8'h0A;
    localparam logic [7:0] ADDR_BIST_CONTROL     = 8'h0B;
    localparam logic [7:0] ADDR_BIST_STATUS      = 8'h0C;
    localparam logic [7:0] ADDR_OVERRANGE_COUNT  = 8'h0D;
    localparam logic [7:0] ADDR_TRACK_CONFIG     = 8'h0E;
    localparam logic [7:0] ADDR_DROPPED_PEAKS    = 8'h0F;
    localparam logic [7:0] ADDR_LOST_FRAMES      = 8'h10;
    localparam logic [7:0] ADDR_PAUSED_FRAMES    = 8'h11;
    localparam logic [7:0] ADDR_MUF              = 8'h12;
    localparam logic [7:0] ADDR_STRIP_COUNT      = 8'h16;
    localparam logic [7:0] ADDR_FFT_CYCLES       = 8'h1A;

    typedef enum logic [2:0] {
        IDLE,
        DECODE,
        LANE_WAIT,
        SLOT_WAIT,
        SLOT,
        MEMORY_WAIT,
        DONE
    } state_t;

    state_t      state;
    logic        host_slot_ahead;
    logic        gclk;
    logic        host_enable;
    logic        request_level;
    logic        request_pending;
    logic        command_write;
    logic        command_follow;
    logic [15:0] command_addr;
    logic [1:0]  wait_count;
    logic [3:0]  slot_gap;
    logic [4:0]  memory_select;
    logic        memory_half;

    logic        global_space;
    logic        lane_space;
    logic        acc_space;
    logic        his_space;
    logic        trk_space;
    logic        memory_space;
    logic        decode_write;
    logic        decode_read;
    logic [31:0] global_rdata;
    logic [31:0] memory_rdata;
    logic [63:0] memory_word;
    logic        bist_allowed;

    logic        control_q;
    logic        fifo_overflow_q;
    logic        datapath_busy_q;
    logic        host_error_q;
    logic [1:0]  bad_words;
    logic        bist_refused_q;
    logic [8:0]  irq_status_q;
    logic [8:0]  irq_enable_q;
    logic [8:0]  irq_set;
    logic [3:0]  fe_control_q;
    logic [15:0] overrange_q;
    logic [1:0]  quarter_count;
    logic [3:0]  decim_written;

    logic [31:0] status_word;
    logic [31:0] dropped_word;
    logic [31:0] lost_word;
    logic [31:0] paused_word;
    logic [3:0][31:0] muf_word;
    logic [3:0][31:0] strip_word;

    // Synchronise the request toggle
    sync_2ff u_sync_request (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (req_toggle),
        .q    (request_level)
    );

    assign request_pending = request_level ^ ack_toggle;

    // Announce the slot to the datapath copies
    // host_slot_ahead rises when the state leaves SLOT_WAIT with no gap left,
    // and the gate is always open in SLOT_WAIT, so a register loaded from
    // this term with the same reset equals host_slot_ahead in every cycle.
    assign host_slot_next = (state == SLOT_WAIT) && (slot_gap == 4'd0);

    // Gate the request logic while no request is open
    assign host_enable = request_pending | (state != IDLE);

    // The gate also opens during reset, so that a reset that starts at power-up
    // without a falling edge still loads the registers behind it.
    clock_gate u_cg_host (
        .clk        (clk),
        .enable     (host_enable | ~rst_n),
        .test_enable(scan_en),
        .gclk       (gclk)
    );

    // Classify the address
    assign global_space = command_addr[15:8] == 8'h00;
    assign lane_space   = (command_addr[15:8] == 8'h01) & (command_addr[7:4] <= LANE_LAST) & (command_addr[3:0] <= 4'd8);
    assign acc_space    = (command_addr[15:11] == 5'b00010) & ({2'b00, command_addr[10:9]} <= LANE_LAST);
    assign his_space    = (command_addr[15:11] == 5'b00100) & ({2'b00, command_addr[10:9]} <= LANE_LAST);
    assign trk_space    = command_addr[15:6] == 10'b0011_0000_00;
    assign memory_space = acc_space | his_space | trk_space;
    assign decode_write = (state == DECODE) & command_write;
    assign decode_read  = (state == DECODE) & ~command_write;

    assign bist_allowed = ~datapath_busy & ~(|lane_enabled) & ~bist_busy & ~track_clear_busy;

    // Pack the per-lane counters
    always_comb begin
        dropped_word = '0;
        lost_word    = '0;
        paused_word  = '0;
        for (int n = 0; n < SHOWN_LANES; n++) begin
            dropped_word[8*n +: 8] = dropped_peaks[n];
            lost_word[8*n +: 8]    = lost_frames[n];
            paused_word[8*n +: 8]  = paused_frames[n];
        end
    end

    for (genvar n = 0; n < 4; n++) begin : gen_link_words
        if (n < LANES) begin : gen_link
            assign muf_word[n]   = {muf[n][16], 15'd0, muf[n][15:0]};
            assign strip_word[n] = {16'd0, strip_count[n]};
        end else begin : gen_absent
            assign muf_word[n]   = '0;
            assign strip_word[n] = '0;
        end
    end

    assign status_word = {25'd0, datapath_busy_q, fe_pending, track_clear_busy, bist_busy,
                          bist_refused_q, host_error_q, fifo_overflow_q};

    // Select a global register
    always_comb begin
        global_rdata = '0;
        case (command_addr[7:0])
            ADDR_ID:               global_rdata = CHIP_ID;
            ADDR_CONTROL:          global_rdata = {31'd0, control_q};
            ADDR_STATUS:           global_rdata = status_word;
            ADDR_IRQ_STATUS:       global_rdata = {23'd0, irq_status_q};
            ADDR_IRQ_ENABLE:       global_rdata = {23'd0, irq_enable_q};
            ADDR_DECIM_LOG2:       global_rdata = {28'd0, decim_log2};
            ADDR_FRAMES_PER_STRIP: global_rdata = {24'd0, frames_per_strip};
            ADDR_SECONDS:          global_rdata = seconds;
            ADDR_SAMPLE_COUNT:     global_rdata = {6'd0, sample_count};
            ADDR_FE_CONTROL:       global_rdata = {28'd0, fe_control_q};
            ADDR_FE_APPLIED:       global_rdata = {28'd0, fe_applied};
            ADDR_BIST_STATUS:      global_rdata = {21'd0, bist_fail_bits, bist_fail, bist_done};
            ADDR_OVERRANGE_COUNT:  global_rdata = {16'd0, overrange_q};
            ADDR_TRACK_CONFIG:     global_rdata = {12'd0, track_config};
            ADDR_DROPPED_PEAKS:    global_rdata = dropped_word;
            ADDR_LOST_FRAMES:      global_rdata = lost_word;
            ADDR_PAUSED_FRAMES:    global_rdata = paused_word;
            ADDR_MUF:              global_rdata = muf_word[0];
            ADDR_MUF + 8'd1:       global_rdata = muf_word[1];
            ADDR_MUF + 8'd2:       global_rdata = muf_word[2];
            ADDR_MUF + 8'd3:       global_rdata = muf_word[3];
            ADDR_STRIP_COUNT:      global_rdata = strip_word[0];
            ADDR_STRIP_COUNT + 8'd1: global_rdata = strip_word[1];
            ADDR_STRIP_COUNT + 8'd2: global_rdata = strip_word[2];
            ADDR_STRIP_COUNT + 8'd3: global_rdata = strip_word[3];
            ADDR_FFT_CYCLES:       global_rdata = {16'd0, fft_cycles};
            default:               global_rdata = '0;
        endcase
    end

    // Select the memory word and its half
    always_comb begin
        memory_word = '0;
        case (1'b1)
            memory_select[0]: memory_word = acc_dout[0];
            memory_select[1]: memory_word = acc_dout[1];
            memory_select[2]: memory_word = his_dout[0];
            memory_select[3]: memory_word = his_dout[1];
            memory_select[4]: memory_word = trk_dout;
            default:          memory_word = '0;
        endcase
    end

    assign memory_rdata = memory_half ? memory_word[63:32] : memory_word[31:0];

    // Clamp the decimation
    always_comb begin
        if (wdata[3:0] < 4'd4) begin
            decim_written = 4'd4;
        end else if (wdata[3:0] > 4'd12) begin
            decim_written = 4'd12;
        end else begin
            decim_written = wdata[3:0];
        end
    end

    // Run the request
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= IDLE;
            ack_toggle      <= 1'b0;
            command_write   <= 1'b0;
            command_follow  <= 1'b0;
            command_addr    <= '0;
            wdata           <= '0;
            rdata           <= '0;
            wait_count      <= '0;
            memory_select   <= '0;
            memory_half     <= 1'b0;
            lane_we         <= '0;
            lane_addr       <= '0;
            lane_rsel       <= '0;
            seconds_we      <= 1'b0;
            fe_write        <= 1'b0;
            bist_start      <= 1'b0;
            host_slot_ahead <= 1'b0;
            acc_men         <= '0;
            acc_addr        <= '0;
            his_men         <= '0;
            his_addr        <= '0;
            trk_men         <= 1'b0;
            trk_addr        <= '0;
        end else begin
            lane_we         <= '0;
            seconds_we      <= 1'b0;
            fe_write        <= 1'b0;
            bist_start      <= 1'b0;
            host_slot_ahead <= 1'b0;
            acc_men         <= '0;
            acc_addr        <= '0;
            his_men         <= '0;
            his_addr        <= '0;
            trk_men         <= 1'b0;
            trk_addr        <= '0;
            case (state)
                // Capture the held words once the toggle has crossed
                IDLE: begin
                    if (request_pending) begin
                        state         <= DECODE;
                        command_write <= req_write;
                        command_follow <= req_follow;
                        command_addr  <= req_addr;
                        wdata         <= req_wdata;
                    end
                end

                DECODE: begin
                    state <= DONE;
                    if (command_write) begin
                        if (lane_space) begin
                            lane_we[command_addr[5:4]] <= 1'b1;
                            lane_addr                  <= command_addr[3:0];
                        end
                        if (global_space && command_addr[7:0] == ADDR_SECONDS) begin
                            seconds_we <= 1'b1;
                        end
                        if (global_space && command_addr[7:0] == ADDR_FE_CONTROL) begin
                            fe_write <= 1'b1;
                        end
                        if (global_space && command_addr[7:0] == ADDR_BIST_CONTROL && wdata[0]) begin
                            bist_start <= bist_allowed;
                        end
                    end else if (lane_space) begin
                        state      <= LANE_WAIT;
                        wait_count <= '0;
                        lane_addr  <= command_addr[3:0];
                        lane_rsel  <= command_addr[5:4];
                    end else if (memory_space && bist_busy) begin
                        rdata <= BAD_READ;
                    end else if (memory_space) begin
                        state         <= SLOT_WAIT;
                        memory_select <= {trk_space,
                                          his_space & command_addr[10],
                                          his_space & ~command_addr[10],
                                          acc_space & command_addr[10],
                                          acc_space & ~command_addr[10]};
                        memory_half   <= command_addr[0];
                    end else if (global_space) begin
                        rdata <= global_rdata;
                    end else begin
                        rdata <= '0;
                    end
                end

                // Read a lane register four cycles after addressing it
                LANE_WAIT: begin
                    wait_count <= wait_count + 2'd1;
                    if (wait_count == 2'd3) begin
                        rdata <= lane_rdata;
                        state <= DONE;
                    end
                end

                // Announce the memory slot one cycle ahead
                SLOT_WAIT: begin
                    if (slot_gap == 4'd0) begin
                        host_slot_ahead <= 1'b1;
                        state           <= SLOT;
                    end
                end

                SLOT: begin
                    state      <= MEMORY_WAIT;
                    wait_count <= '0;
                    if (memory_select[0] || memory_select[1]) begin
                        acc_men  <= memory_select[1:0];
                        acc_addr <= command_addr[9:1];
                    end
                    if (memory_select[2] || memory_select[3]) begin
                        his_men  <= memory_select[3:2];
                        his_addr <= command_addr[9:1];
                    end
                    if (memory_select[4]) begin
                        trk_men  <= 1'b1;
                        trk_addr <= command_addr[6:1];
                    end
                end

                // Take the word two cycles after the slot
                MEMORY_WAIT: begin
                    wait_count <= wait_count + 2'd1;
                    if (wait_count == 2'd2) begin
                        rdata <= memory_rdata;
                        state <= DONE;
                    end
                end

                DONE: begin
                    state      <= IDLE;
                    ack_toggle <= ~ack_toggle;
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Space the memory slots at least 16 cycles apart
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_gap <= '0;
        end else if (host_slot_ahead) begin
            slot_gap <= 4'd15;
        end else if (slot_gap != 4'd0) begin
            slot_gap <= slot_gap - 4'd1;
        end
    end

    // Write the host registers
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            control_q        <= 1'b0;
            irq_enable_q     <= '0;
            decim_log2       <= 4'd12;
            frames_per_strip <= 8'd16;
            fe_control_q     <= '0;
            track_config     <= 20'h2_0440;
            host_error_q     <= 1'b0;
            bad_words        <= '0;
            bist_refused_q   <= 1'b0;
        end else begin
            if (decode_write && global_space) begin
                case (command_addr[7:0])
                    ADDR_CONTROL:          control_q        <= wdata[0];
                    ADDR_IRQ_ENABLE:       irq_enable_q     <= wdata[8:0];
                    ADDR_DECIM_LOG2:       decim_log2       <= decim_written;
                    ADDR_FRAMES_PER_STRIP: frames_per_strip <= (wdata[7:0] == 8'd0) ? 8'd1 : wdata[7:0];
                    ADDR_FE_CONTROL:       fe_control_q     <= wdata[3:0];
                    ADDR_TRACK_CONFIG:     track_config     <= wdata[19:0];
                    default: ;
                endcase
            end

            // Set wins over a clear in the same cycle
            if (decode_write && global_space && command_addr[7:0] == ADDR_STATUS) begin
                if (wdata[1]) begin
                    host_error_q <= 1'b0;
                end
                if (wdata[2]) begin
                    bist_refused_q <= 1'b0;
                end
            end
            // Flag a refused window word once the frame has shifted it out
            // A read frame fetches each word one word ahead, so the word
            // after its last is fetched but never sent. A following request
            // shows that the word fetched two requests earlier went out whole.
            if (decode_read) begin
                if (command_follow && bad_words[1]) begin
                    host_error_q <= 1'b1;
                end
                bad_words <= {command_follow & bad_words[0], memory_space & bist_busy};
            end else if (decode_write) begin
                bad_words <= '0;
            end
            if (decode_write && global_space && command_addr[7:0] == ADDR_BIST_CONTROL && wdata[0] && !bist_allowed) begin
                bist_refused_q <= 1'b1;
            end
        end
    end

    assign soft_reset = control_q;

    // Keep the FIFO overflow flag on the datapath reset
    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            fifo_overflow_q <= 1'b0;
        end else if (fifo_overflow) begin
            fifo_overflow_q <= 1'b1;
        end else if (decode_write && global_space && command_addr[7:0] == ADDR_STATUS && wdata[0]) begin
            fifo_overflow_q <= 1'b0;
        end
    end

    // Register the busy flag for the status read
    // The flag gathers the busy outputs of every band of the die, so the read
    // takes it a cycle late to keep those wires out of the read mux path.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            datapath_busy_q <= 1'b0;
        end else begin
            datapath_busy_q <= datapath_busy;
        end
    end

    // Collect interrupt events
    always_comb begin
        irq_set    = '0;
        irq_set[8] = bist_finished;
        for (int n = 0; n < SHOWN_LANES; n++) begin
            irq_set[n]     = strip_event[n];
            irq_set[4 + n] = lane_overrun[n];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status_q <= '0;
        end else if (decode_write && global_space && command_addr[7:0] == ADDR_IRQ_STATUS) begin
            irq_status_q <= (irq_status_q & ~wdata[8:0]) | irq_set;
        end else begin
            irq_status_q <= irq_status_q | irq_set;
        end
    end

    // Count overrange samples until a write clears them
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overrange_q <= '0;
        end else if (decode_write && global_space && command_addr[7:0] == ADDR_OVERRANGE_COUNT) begin
            overrange_q <= {15'd0, ovr_sample};
        end else if (ovr_sample && overrange_q != 16'hFFFF) begin
            overrange_q <= overrange_q + 16'd1;
        end
    end

    // Make the divide-by-four enable and update irq on it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quarter_count <= '0;
            quarter_en    <= 1'b0;
            irq           <= 1'b0;
        end else begin
            quarter_count <= quarter_count + 2'd1;
            quarter_en    <= quarter_count == 2'd3;
            if (quarter_en) begin
                irq <= |(irq_status_q & irq_enable_q);
            end
        end
    end

    assign lane_enable_block = bist_busy | track_clear_busy;

endmodule
