// March C- memory test controller

module mbist_ctrl (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       start,
    output logic       busy,
    output logic       finished,
    output logic       bist_en,
    output logic       bist_valid,
    output logic       bist_write,
    output logic [8:0] bist_addr,
    output logic       bist_invert,
    output logic       bist_checker,
    output logic       bist_port,
    output logic       bist_clear,
    input  logic [8:0] fail_bits,
    output logic       done,
    output logic       fail
);

    typedef enum logic [1:0] {
        IDLE,
        SETTLE,
        MARCH,
        DRAIN
    } state_t;

    state_t      state;
    logic        gclk;
    logic        clock_enable;
    logic [2:0]  wait_count;
    logic        enable_off;
    logic [2:0]  element;
    logic        second_op;
    logic        background;
    logic [8:0]  step;
    logic        element_down;
    logic        two_ops;
    logic        last_op;
    logic        last_step;
    logic        op_write;
    logic        op_invert;

    // Gate the clock while idle
    assign clock_enable = start | busy | finished;

    // The gate also opens during reset, so that a reset that starts at power-up
    // without a falling edge still loads the registers behind it.
    clock_gate u_cg_bist (
        .clk        (clk),
        .enable     (clock_enable | ~rst_n),
        .test_enable(scan_en),
        .gclk       (gclk)
    );

    // Decode the element
    // Elements 0 to 5 are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0
    // and up r0.
    assign element_down = (element == 3'd3) | (element == 3'd4);
    assign two_ops      = (element != 3'd0) & (element != 3'd5);
    assign last_op      = second_op | ~two_ops;
    assign last_step    = step == 9'd511;

    // Select the operation and its polarity
    always_comb begin
        op_write  = 1'b0;
        op_invert = 1'b0;
        case (element)
            3'd0: begin
                op_write  = 1'b1;
                op_invert = 1'b0;
            end
            3'd1, 3'd3: begin
                op_write  = second_op;
                op_invert = second_op;
            end
            3'd2, 3'd4: begin
                op_write  = second_op;
                op_invert = ~second_op;
            end
            default: begin
                op_write  = 1'b0;
                op_invert = 1'b0;
            end
        endcase
    end

    // Sequence the march
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            busy         <= 1'b0;
            finished     <= 1'b0;
            done         <= 1'b0;
            fail         <= 1'b0;
            bist_en      <= 1'b0;
            bist_valid   <= 1'b0;
            bist_write   <= 1'b0;
            bist_addr    <= '0;
            bist_invert  <= 1'b0;
            bist_checker <= 1'b0;
            bist_port    <= 1'b0;
            bist_clear   <= 1'b0;
            wait_count   <= '0;
            enable_off   <= 1'b0;
            element      <= '0;
            second_op    <= 1'b0;
            background   <= 1'b0;
            step         <= '0;
        end else begin
            finished     <= 1'b0;
            bist_clear   <= 1'b0;
            bist_valid   <= 1'b0;
            bist_write   <= 1'b0;
            bist_addr    <= '0;
            bist_invert  <= 1'b0;
            bist_checker <= 1'b0;
            bist_port    <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state      <= SETTLE;
                        busy       <= 1'b1;
                        done       <= 1'b0;
                        fail       <= 1'b0;
                        bist_en    <= 1'b1;
                        bist_clear <= 1'b1;
                        wait_count <= '0;
                        element    <= '0;
                        second_op  <= 1'b0;
                        background <= 1'b0;
                        step       <= '0;
                    end
                end

                // Keep the macros idle while their BIST enable settles
                SETTLE: begin
                    wait_count <= wait_count + 3'd1;
                    if (wait_count == 3'd1) begin
                        state <= MARCH;
                    end
                end

                MARCH: begin
                    bist_valid   <= 1'b1;
                    bist_write   <= op_write;
                    bist_invert  <= op_invert;
                    bist_checker <= background;
                    bist_port    <= background;
                    bist_addr    <= element_down ? ~step : step;

                    // Advance operation, address, element and background
                    if (!last_op) begin
                        second_op <= 1'b1;
                    end else begin
                        second_op <= 1'b0;
                        step      <= step + 9'd1;
                        if (last_step) begin
                            if (element != 3'd5) begin
                                element <= element + 3'd1;
                            end else begin
                                element <= '0;
                                if (!background) begin
                                    background <= 1'b1;
                                end else begin
                                    state      <= DRAIN;
                                    wait_count <= '0;
                                    enable_off <= 1'b0;
                                end
                            end
                        end
                    end
                end

                // Wait out the compare pipeline, then drop the BIST enable
                // with an idle cycle on each side before reporting.
                DRAIN: begin
                    wait_count <= wait_count + 3'd1;
                    if (!enable_off && wait_count == 3'd3) begin
                        bist_en    <= 1'b0;
                        enable_off <= 1'b1;
                        wait_count <= '0;
                    end
                    if (enable_off && wait_count == 3'd1) begin
                        state        <= IDLE;
                        busy         <= 1'b0;
                        finished     <= 1'b1;
                        done         <= 1'b1;
                        fail         <= |fail_bits;
                        enable_off   <= 1'b0;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
