// SPI mode 0 slave

module spi_slave (
    input  logic        sck,
    input  logic        cs_n,
    input  logic        mosi,
    output logic        miso,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        test_rst_n,
    output logic        req_toggle,
    output logic        req_write,
    output logic        req_follow,
    output logic [15:0] req_addr,
    output logic [31:0] req_wdata,
    input  logic        ack_toggle,
    input  logic [31:0] rdata
);

    localparam logic [7:0] COMMAND_WRITE = 8'h02;
    localparam logic [7:0] COMMAND_READ  = 8'h03;

    logic        frame_rst_n;
    logic [4:0]  bit_count;
    logic        data_phase;
    logic [30:0] shift;
    logic        write_frame;
    logic        read_frame;
    logic        word_started;
    logic        word_ready;
    logic        miso_q;
    logic [7:0]  command;
    logic [15:0] address;
    logic [31:0] word;
    logic        command_end;
    logic        address_end;
    logic        write_end;
    logic        read_load;
    logic        answered;

    // Reset the frame state while chip select is high
    // In test mode the test reset takes over, so that chip select cannot
    // clear these flops while the chains shift.
    assign frame_rst_n = test_mode ? test_rst_n : (rst_n & ~cs_n);

    // Decode the frame position
    // A write word ends on bit 55 + 32k and a read word starts shifting
    // out after bit 31 + 32k.
    assign command     = {shift[6:0], mosi};
    assign address     = {shift[14:0], mosi};
    assign word        = {shift, mosi};
    assign command_end = ~data_phase & (bit_count == 5'd7);
    assign address_end = ~data_phase & (bit_count == 5'd23);
    assign write_end   = write_frame & data_phase & (bit_count == 5'd23);
    assign read_load   = read_frame & (bit_count == 5'd31);
    assign answered    = ack_toggle == req_toggle;

    // Count bits and shift
    always_ff @(posedge sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            bit_count    <= '0;
            data_phase   <= 1'b0;
            shift        <= '0;
            write_frame  <= 1'b0;
            read_frame   <= 1'b0;
            word_started <= 1'b0;
            word_ready   <= 1'b0;
            miso_q       <= 1'b0;
        end else begin
            bit_count <= bit_count + 5'd1;
            if (bit_count == 5'd31) begin
                data_phase <= 1'b1;
            end

            if (command_end) begin
                write_frame <= command == COMMAND_WRITE;
                read_frame  <= command == COMMAND_READ;
            end

            if (write_end) begin
                word_started <= 1'b1;
            end

            // Load the read word, or send zeros if it has not been answered
            if (read_load) begin
                shift      <= rdata[30:0];
                word_ready <= answered;
                miso_q     <= rdata[31] & answered;
            end else begin
                shift  <= {shift[29:0], mosi};
                miso_q <= read_frame & data_phase & word_ready & shift[30];
            end
        end
    end

    assign miso = miso_q;

    // Issue requests with held words
    // These sit on the chip reset only, so that chip select rising right
    // after the last edge neither clears a request nor makes a new one.
    always_ff @(posedge sck or negedge rst_n) begin
        if (!rst_n) begin
            req_toggle <= 1'b0;
            req_write  <= 1'b0;
            req_follow <= 1'b0;
            req_addr   <= '0;
            req_wdata  <= '0;
        end else begin
            if (address_end && (write_frame || read_frame)) begin
                req_addr   <= address;
                req_follow <= 1'b0;
                if (read_frame) begin
                    req_toggle <= ~req_toggle;
                    req_write  <= 1'b0;
                end
            end

            if (write_end) begin
                req_toggle <= ~req_toggle;
                req_write  <= 1'b1;
                req_wdata  <= word;
                if (word_started) begin
                    req_addr <= req_addr + 16'd1;
                end
            end

            // Request the next read word as this one starts shifting
            // Such a request also tells the register file that the word
            // before this one has been shifted out whole.
            if (read_load) begin
                req_toggle <= ~req_toggle;
                req_write  <= 1'b0;
                req_follow <= 1'b1;
                req_addr   <= req_addr + 16'd1;
            end
        end
    end

endmodule
