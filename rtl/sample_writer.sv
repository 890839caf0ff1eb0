// Sample writer and frame queue

module sample_writer #(
    parameter int LANES = 4
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic [LANES-1:0]        in_valid,
    input  logic [LANES-1:0][31:0]  in_iq,
    input  logic [LANES-1:0][8:0]   in_index,
    input  logic [LANES-1:0][15:0]  in_frame,
    input  logic [LANES-1:0]        in_last,
    input  logic [LANES-1:0]        sweep_start,
    input  logic [LANES-1:0]        sweep_abort,
    input  logic                    fe_changing,
    input  logic                    load_active,
    input  logic [1:0]              load_lane,
    input  logic [9:0]              load_addr,
    input  logic                    load_release,
    output logic [1:0]              write_next,
    output logic [1:0]              mem_men,
    output logic [1:0]              mem_wen,
    output logic [1:0][8:0]         mem_addr,
    output logic [1:0][63:0]        mem_din,
    output logic [1:0][63:0]        mem_bm,
    output logic                    q_valid,
    output logic [1:0]              q_lane,
    output logic [15:0]             q_frame,
    output logic                    q_first,
    output logic                    q_last,
    output logic                    q_stale,
    input  logic                    q_pop,
    output logic [LANES-1:0]        overrun,
    output logic [LANES-1:0][7:0]   lost_frames,
    output logic                    busy
);

    localparam int QUEUE_DEPTH = 4;
    localparam logic [8:0] LAST_INDEX = 9'd511;

    // A lane delivers sample 509 of a frame 2^D + 1 ADC samples, less its own
    // latency, ahead of the first sample that the CIC takes into sample 0 of
    // the next frame, so that delivery is taken as the next frame's start.
    localparam logic [8:0] BEGIN_INDEX = 9'd509;

    typedef struct packed {
        logic [1:0]  lane;
        logic [15:0] frame;
        logic        first;
        logic        last;
        logic        stale;
    } queue_entry_t;

    // Pending queue per lane, the head is the oldest
    logic [LANES-1:0]        head_valid;
    logic [LANES-1:0][31:0]  head_iq;
    logic [LANES-1:0][8:0]   head_index;
    logic [LANES-1:0]        tail_valid;
    logic [LANES-1:0][31:0]  tail_iq;
    logic [LANES-1:0][8:0]   tail_index;
    logic [LANES-1:0]        head_valid_next;
    logic [LANES-1:0][31:0]  head_iq_next;
    logic [LANES-1:0][8:0]   head_index_next;
    logic [LANES-1:0]        tail_valid_next;
    logic [LANES-1:0][31:0]  tail_iq_next;
    logic [LANES-1:0][8:0]   tail_index_next;

    // Frame state per lane
    logic [LANES-1:0]        held;
    logic [LANES-1:0]        lost;
    logic [LANES-1:0]        first_armed;
    logic [LANES-1:0][15:0]  complete_frame;
    logic [LANES-1:0]        complete_first;
    logic [LANES-1:0]        complete_last;
    logic [LANES-1:0]        complete_stale;
    logic [LANES-1:0]        frame_stale;
    logic [LANES-1:0]        next_stale;
    logic [LANES-1:0]        lost_next;
    logic [LANES-1:0]        overrun_event;
    logic [LANES-1:0]        capture;
    logic [LANES-1:0]        address_free;
    logic [LANES-1:0]        grant;
    logic                    grant_any;
    logic [1:0]              grant_lane;

    // Write in flight
    logic                    intent_half;
    logic [8:0]              intent_addr;
    logic [31:0]             intent_iq;
    logic [1:0]              write_valid;
    logic [1:0][8:0]         write_addr;
    logic [1:0][31:0]        write_data;
    logic [1:0]              write_upper;
    logic [1:0]              write_lower;

    // Frame queue, entry 0 is the oldest
    queue_entry_t [QUEUE_DEPTH-1:0] queue;
    logic [2:0]              queue_count;
    logic                    push;
    queue_entry_t            push_entry;

    // Find the lanes whose oldest sample may be written
    // An address is free once the loader has read it, or when the lane holds
    // no frame.
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            address_free[lane] = head_valid[lane]
                               & (~held[lane]
                                  | (load_active & (load_lane == 2'(lane))
                                     & (load_addr > {1'b0, head_index[lane]})));
        end
    end

    // Grant the lowest lane
    always_comb begin
        grant      = '0;
        grant_any  = 1'b0;
        grant_lane = '0;
        for (int lane = LANES - 1; lane >= 0; lane--) begin
            if (address_free[lane]) begin
                grant_any  = 1'b1;
                grant_lane = 2'(lane);
            end
        end
        if (grant_any) begin
            grant[grant_lane] = 1'b1;
        end
    end

    assign push = grant_any & (head_index[grant_lane] == LAST_INDEX);

    always_comb begin
        push_entry.lane  = grant_lane;
        push_entry.frame = complete_frame[grant_lane];
        push_entry.first = complete_first[grant_lane];
        push_entry.last  = complete_last[grant_lane];
        push_entry.stale = complete_stale[grant_lane] | fe_changing;
    end

    // Update the pending queues
    always_comb begin
        logic        hold_head;
        logic [31:0] hold_head_iq;
        logic [8:0]  hold_head_index;
        logic        hold_tail;
        logic [31:0] hold_tail_iq;
        logic [8:0]  hold_tail_index;

        head_valid_next = head_valid;
        head_iq_next    = head_iq;
        head_index_next = head_index;
        tail_valid_next = tail_valid;
        tail_iq_next    = tail_iq;
        tail_index_next = tail_index;
        lost_next       = lost;
        overrun_event   = '0;
        capture         = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            hold_head       = head_valid[lane];
            hold_head_iq    = head_iq[lane];
            hold_head_index = head_index[lane];
            hold_tail       = tail_valid[lane];
            hold_tail_iq    = tail_iq[lane];
            hold_tail_index = tail_index[lane];

            // Remove the granted sample
            if (grant[lane]) begin
                hold_head       = hold_tail;
                hold_head_iq    = hold_tail_iq;
                hold_head_index = hold_tail_index;
                hold_tail       = 1'b0;
            end

            // Discard a partial frame on abort
            // A pending sample 511 closes a frame, so it and the samples
            // before it are kept. A sample in the abort cycle is dropped.
            if (sweep_abort[lane]) begin
                if (hold_tail_index != LAST_INDEX) begin
                    hold_tail = 1'b0;
                end
                if ((hold_head_index != LAST_INDEX) & ~hold_tail) begin
                    hold_head = 1'b0;
                end
            end else if (in_valid[lane]) begin
                // Skip the rest of a lost frame
                if (in_index[lane] == 9'd0) begin
                    lost_next[lane] = 1'b0;
                end
                if (~lost[lane] | (in_index[lane] == 9'd0)) begin
                    if (~hold_head) begin
                        hold_head       = 1'b1;
                        hold_head_iq    = in_iq[lane];
                        hold_head_index = in_index[lane];
                        capture[lane]   = (in_index[lane] == LAST_INDEX);
                    end else if (~hold_tail) begin
                        hold_tail       = 1'b1;
                        hold_tail_iq    = in_iq[lane];
                        hold_tail_index = in_index[lane];
                        capture[lane]   = (in_index[lane] == LAST_INDEX);
                    end else begin
                        // Lose the frame of a third waiting sample
                        // Pending samples with a higher index belong to the
                        // previous frame and stay.
                        overrun_event[lane] = 1'b1;
                        lost_next[lane]     = 1'b1;
                        if (hold_tail_index < in_index[lane]) begin
                            hold_tail = 1'b0;
                        end
                        if (hold_head_index < in_index[lane]) begin
                            hold_head = 1'b0;
                        end
                    end
                end
            end

            head_valid_next[lane] = hold_head;
            head_iq_next[lane]    = hold_head_iq;
            head_index_next[lane] = hold_head_index;
            tail_valid_next[lane] = hold_tail;
            tail_iq_next[lane]    = hold_tail_iq;
            tail_index_next[lane] = hold_tail_index;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= '0;
            head_iq    <= '0;
            head_index <= '0;
            tail_valid <= '0;
            tail_iq    <= '0;
            tail_index <= '0;
            lost       <= '0;
        end else begin
            head_valid <= head_valid_next;
            head_iq    <= head_iq_next;
            head_index <= head_index_next;
            tail_valid <= tail_valid_next;
            tail_iq    <= tail_iq_next;
            tail_index <= tail_index_next;
            lost       <= lost_next;
        end
    end

    // Track frames per lane
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held           <= '0;
            first_armed    <= '0;
            complete_frame <= '0;
            complete_first <= '0;
            complete_last  <= '0;
            complete_stale <= '0;
            frame_stale    <= '0;
            next_stale     <= '0;
            overrun        <= '0;
            lost_frames    <= '0;
        end else begin
            overrun <= overrun_event;
            for (int lane = 0; lane < LANES; lane++) begin
                // Hold the buffer from push to release
                if (push & (grant_lane == 2'(lane))) begin
                    held[lane] <= 1'b1;
                end else if (load_release & (load_lane == 2'(lane))) begin
                    held[lane] <= 1'b0;
                end

                // Clear on capture, because a captured frame is always queued
                if (sweep_start[lane]) begin
                    first_armed[lane] <= 1'b1;
                end else if (capture[lane]) begin
                    first_armed[lane] <= 1'b0;
                end

                // Mark the frames begun before a front-end change
                // The mark moves on at sample 511 whether the frame is lost
                // or captured, since a lost frame still ends there.
                if (fe_changing) begin
                    frame_stale[lane] <= 1'b1;
                end else if (sweep_start[lane]) begin
                    frame_stale[lane] <= 1'b0;
                end else if (in_valid[lane] & (in_index[lane] == LAST_INDEX)) begin
                    frame_stale[lane] <= next_stale[lane];
                end

                if (fe_changing) begin
                    next_stale[lane] <= 1'b1;
                end else if (in_valid[lane] & (in_index[lane] == BEGIN_INDEX)) begin
                    next_stale[lane] <= 1'b0;
                end

                // Mark a completed frame that still waits for its queue slot
                if (capture[lane]) begin
                    complete_frame[lane] <= in_frame[lane];
                    complete_first[lane] <= first_armed[lane];
                    complete_last[lane]  <= in_last[lane];
                    complete_stale[lane] <= frame_stale[lane] | fe_changing;
                end else if (fe_changing) begin
                    complete_stale[lane] <= 1'b1;
                end

                if (overrun_event[lane] & (lost_frames[lane] != 8'hff)) begin
                    lost_frames[lane] <= lost_frames[lane] + 8'd1;
                end
            end
        end
    end

    // Announce the write one cycle ahead of the macro access
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_next  <= '0;
            intent_half <= 1'b0;
            intent_addr <= '0;
            intent_iq   <= '0;
        end else begin
            write_next <= '0;
            if (grant_any) begin
                write_next[grant_lane[1]] <= 1'b1;
                intent_half               <= grant_lane[0];
                intent_addr               <= head_index[grant_lane];
                intent_iq                 <= head_iq[grant_lane];
            end
        end
    end

    // Write one half word with the bit mask
    // Both halves of the data carry the sample and the mask picks one, so
    // each memory needs only 32 data flops and two mask flops.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= '0;
            write_addr  <= '0;
            write_data  <= '0;
            write_upper <= '0;
            write_lower <= '0;
        end else begin
            for (int memory = 0; memory < 2; memory++) begin
                if (write_next[memory]) begin
                    write_valid[memory] <= 1'b1;
                    write_addr[memory]  <= intent_addr;
                    write_data[memory]  <= intent_iq;
                    write_upper[memory] <= intent_half;
                    write_lower[memory] <= ~intent_half;
                end else begin
                    write_valid[memory] <= 1'b0;
                    write_addr[memory]  <= '0;
                    write_data[memory]  <= '0;
                    write_upper[memory] <= 1'b0;
                    write_lower[memory] <= 1'b0;
                end
            end
        end
    end

    assign mem_men  = write_valid;
    assign mem_wen  = write_valid;
    assign mem_addr = write_addr;

    always_comb begin
        for (int memory = 0; memory < 2; memory++) begin
            mem_din[memory] = {write_data[memory], write_data[memory]};
            mem_bm[memory]  = {{32{write_upper[memory]}}, {32{write_lower[memory]}}};
        end
    end

    // Keep the frame queue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue       <= '0;
            queue_count <= '0;
        end else begin
            if (q_pop & (queue_count != 3'd0)) begin
                for (int slot = 0; slot < QUEUE_DEPTH - 1; slot++) begin
                    queue[slot] <= queue[slot + 1];
                end
                queue[QUEUE_DEPTH - 1] <= '0;
                if (push) begin
                    queue[queue_count - 3'd1] <= push_entry;
                end else begin
                    queue_count <= queue_count - 3'd1;
                end
            end else if (push) begin
                queue[queue_count[1:0]] <= push_entry;
                queue_count             <= queue_count + 3'd1;
            end

            // Mark every queued frame on a front-end change
            // Each of them was begun before the pins moved. Empty slots
            // take the mark too, which a push overwrites.
            if (fe_changing) begin
                for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
                    queue[slot].stale <= 1'b1;
                end
            end
        end
    end

    assign q_valid = (queue_count != 3'd0);
    assign q_lane  = queue[0].lane;
    assign q_frame = queue[0].frame;
    assign q_first = queue[0].first;
    assign q_last  = queue[0].last;
    assign q_stale = queue[0].stale;

    assign busy = q_valid | (|held) | (|head_valid) | (|write_next) | (|write_valid);

endmodule
