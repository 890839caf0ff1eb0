// Range FFT engine

module fft_engine (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             start,
    output logic             done,
    output logic             busy,
    output logic [15:0]      cycles,
    output logic [1:0]       rd_men,
    output logic [1:0][7:0]  rd_addr,
    input  logic [1:0][31:0] rd_dout,
    output logic [1:0]       wr_men,
    output logic [1:0][7:0]  wr_addr,
    output logic [1:0][31:0] wr_din
);

    localparam logic [3:0] LAST_PASS = 4'd8;

    logic        gclk;
    logic        reading;
    logic [3:0]  pass;
    logic [8:0]  pass_bit;
    logic [8:0]  low_mask;
    logic [7:0]  read_count;
    logic [7:0]  write_count;
    logic [7:0]  twiddle_step;
    logic [7:0]  twiddle_next;
    logic [15:0] cycle_count;
    logic        finish;
    logic        finish_q;

    logic [7:0]  read_top;
    logic [7:0]  read_bottom;
    logic        read_parity;
    logic [7:0]  write_top;
    logic [7:0]  write_bottom;
    logic        write_parity;
    logic        last_write;

    // Valid flags and bank parity of each stage
    logic        valid_read;
    logic        valid_access;
    logic        valid_data;
    logic        valid_operand;
    logic        valid_product;
    logic        valid_rotated;
    logic        parity_read;
    logic        parity_access;
    logic        parity_data;

    // Twiddle pipeline
    logic [7:0]  twiddle;
    logic [6:0]  octant_index;
    logic        octant_swap;
    logic        octant_negate;
    logic [6:0]  table_index;
    logic        table_swap;
    logic        table_negate;
    logic [14:0] table_cosine;
    logic [14:0] table_sine;
    logic [14:0] cosine_magnitude;
    logic [14:0] sine_magnitude;
    logic        cosine_negate;
    logic signed [15:0] cosine;
    logic signed [15:0] sine;

    // Operands and results
    logic signed [15:0] a_real;
    logic signed [15:0] a_imag;
    logic signed [15:0] b_real;
    logic signed [15:0] b_imag;
    logic [31:0] a_word;
    logic [31:0] b_word;
    logic [15:0] top_real;
    logic [15:0] top_imag;
    logic [15:0] bottom_real;
    logic [15:0] bottom_imag;
    logic [31:0] top_word;
    logic [31:0] bottom_word;

    // Gate the datapath while idle
    // The gate also opens during reset, so that a reset that starts at power-up
    // without a falling edge still loads the registers behind it.
    clock_gate u_cg_datapath (
        .clk        (clk),
        .enable     (busy | ~rst_n),
        .test_enable(scan_en),
        .gclk       (gclk)
    );

    // Insert a zero at bit pass of the butterfly count
    // The top index a has bit pass clear and the bottom one is a + 2^pass. Only
    // the rows a[8:1] are formed, and the bank is the parity of the count.
    assign read_top     = ({1'b0, read_count[7:1]} & low_mask[8:1]) | (read_count & ~low_mask[8:1] & ~pass_bit[8:1]);
    assign read_bottom  = read_top | pass_bit[8:1];
    assign read_parity  = ^read_count;
    assign write_top    = ({1'b0, write_count[7:1]} & low_mask[8:1]) | (write_count & ~low_mask[8:1] & ~pass_bit[8:1]);
    assign write_bottom = write_top | pass_bit[8:1];
    assign write_parity = ^write_count;

    // Step the twiddle exponent by 2^(8 - pass)
    assign twiddle_step = {pass_bit[1], pass_bit[2], pass_bit[3], pass_bit[4],
                           pass_bit[5], pass_bit[6], pass_bit[7], pass_bit[8]};
    assign twiddle_next = twiddle + twiddle_step;

    assign last_write = valid_rotated & (write_count == 8'd255);
    assign finish     = last_write & (pass == LAST_PASS);

    // Sequence passes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy        <= 1'b0;
            reading     <= 1'b0;
            pass        <= '0;
            pass_bit    <= 9'd1;
            low_mask    <= '0;
            read_count  <= '0;
            write_count <= '0;
        end else begin
            if (start & ~busy) begin
                busy       <= 1'b1;
                reading    <= 1'b1;
                pass       <= '0;
                pass_bit   <= 9'd1;
                low_mask   <= '0;
                read_count <= '0;
            end else if (reading) begin
                read_count <= read_count + 8'd1;
                if (read_count == 8'd255) begin
                    reading <= 1'b0;
                end
            end

            if (valid_rotated) begin
                write_count <= write_count + 8'd1;
            end

            // Start the next pass once the last write of this one is out
            // Passes never overlap, so no read can fetch a word that the
            // previous pass has yet to write back.
            if (last_write & (pass != LAST_PASS)) begin
                reading  <= 1'b1;
                pass     <= pass + 4'd1;
                pass_bit <= {pass_bit[7:0], 1'b0};
                low_mask <= {low_mask[7:0], 1'b1};
            end

            if (done) begin
                busy <= 1'b0;
            end
        end
    end

    // Present reads on port A
    // The exponent restarts at zero with each pass.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_men      <= '0;
            rd_addr     <= '0;
            valid_read  <= 1'b0;
            parity_read <= 1'b0;
            twiddle     <= '0;
        end else begin
            valid_read  <= reading;
            parity_read <= read_parity;
            if (reading) begin
                rd_men     <= 2'b11;
                rd_addr[0] <= read_parity ? read_bottom : read_top;
                rd_addr[1] <= read_parity ? read_top : read_bottom;
                twiddle    <= (read_count == 8'd0) ? 8'd0 : twiddle_next;
            end else begin
                rd_men  <= '0;
                rd_addr <= '0;
            end
        end
    end

    // Track reads through the macro and the butterfly
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_access  <= 1'b0;
            valid_data    <= 1'b0;
            valid_operand <= 1'b0;
            valid_product <= 1'b0;
            valid_rotated <= 1'b0;
            parity_access <= 1'b0;
            parity_data   <= 1'b0;
        end else begin
            valid_access  <= valid_read;
            valid_data    <= valid_access;
            valid_operand <= valid_data;
            valid_product <= valid_operand;
            valid_rotated <= valid_product;
            parity_access <= parity_read;
            parity_data   <= parity_access;
        end
    end

    // Fold the exponent into the first octant
    always_comb begin
        octant_index  = twiddle[6:0];
        octant_swap   = 1'b0;
        octant_negate = 1'b0;
        if (twiddle <= 8'd64) begin
            octant_index = twiddle[6:0];
        end else if (twiddle <= 8'd128) begin
            octant_index = 7'(8'd128 - twiddle);
            octant_swap  = 1'b1;
        end else if (twiddle <= 8'd192) begin
            octant_index  = 7'(twiddle - 8'd128);
            octant_swap   = 1'b1;
            octant_negate = 1'b1;
        end else begin
            octant_index  = 7'(9'd256 - {1'b0, twiddle});
            octant_negate = 1'b1;
        end
    end

    twiddle_table u_twiddle_table (
        .index (table_index),
        .cosine(table_cosine),
        .sine  (table_sine)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            table_index      <= '0;
            table_swap       <= 1'b0;
            table_negate     <= 1'b0;
            cosine_magnitude <= '0;
            sine_magnitude   <= '0;
            cosine_negate    <= 1'b0;
            cosine           <= '0;
            sine             <= '0;
        end else begin
            table_index      <= octant_index;
            table_swap       <= octant_swap;
            table_negate     <= octant_negate;
            cosine_magnitude <= table_swap ? table_sine : table_cosine;
            sine_magnitude   <= table_swap ? table_cosine : table_sine;
            cosine_negate    <= table_negate;
            cosine           <= cosine_negate ? -signed'({1'b0, cosine_magnitude}) : signed'({1'b0, cosine_magnitude});
            sine             <= signed'({1'b0, sine_magnitude});
        end
    end

    // Register the operands straight from the banks
    assign a_word = parity_data ? rd_dout[1] : rd_dout[0];
    assign b_word = parity_data ? rd_dout[0] : rd_dout[1];

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            a_real <= '0;
            a_imag <= '0;
            b_real <= '0;
            b_imag <= '0;
        end else begin
            a_real <= a_word[31:16];
            a_imag <= a_word[15:0];
            b_real <= b_word[31:16];
            b_imag <= b_word[15:0];
        end
    end

    fft_butterfly u_butterfly (
        .clk        (gclk),
        .rst_n      (rst_n),
        .a_real     (a_real),
        .a_imag     (a_imag),
        .b_real     (b_real),
        .b_imag     (b_imag),
        .cosine     (cosine),
        .sine       (sine),
        .top_real   (top_real),
        .top_imag   (top_imag),
        .bottom_real(bottom_real),
        .bottom_imag(bottom_imag)
    );

    assign top_word    = {top_real, top_imag};
    assign bottom_word = {bottom_real, bottom_imag};

    // Present writes on port B, in place
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_men  <= '0;
            wr_addr <= '0;
            wr_din  <= '0;
        end else if (valid_rotated) begin
            wr_men     <= 2'b11;
            wr_addr[0] <= write_parity ? write_bottom : write_top;
            wr_addr[1] <= write_parity ? write_top : write_bottom;
            wr_din[0]  <= write_parity ? bottom_word : top_word;
            wr_din[1]  <= write_parity ? top_word : bottom_word;
        end else begin
            wr_men  <= '0;
            wr_addr <= '0;
            wr_din  <= '0;
        end
    end

    // Signal done once the last write has been taken
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finish_q    <= 1'b0;
            done        <= 1'b0;
            cycle_count <= '0;
            cycles      <= '0;
        end else begin
            finish_q <= finish;
            done     <= finish_q;
            if (start & ~busy) begin
                cycle_count <= 16'd1;
            end else if (busy) begin
                cycle_count <= cycle_count + 16'd1;
            end
            if (done) begin
                cycles <= cycle_count;
            end
        end
    end

endmodule
