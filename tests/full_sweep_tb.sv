// Full-rate sweep case on the RTL

module full_sweep_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam logic [15:0] REG_STATUS = 16'h0002;
    localparam int          DATAPATH_BUSY = 6;
    localparam logic [7:0]  SPI_WRITE = 8'h02;
    localparam logic [7:0]  SPI_READ = 8'h03;
    localparam real         SCK_HALF_NS = 25.0;
    localparam real         MOSI_DELAY_NS = 5.0;
    localparam real         CS_LAG_NS = 10.0;
    localparam real         CS_HIGH_NS = 50.0;
    localparam real         PI = 3.14159265358979323846;

    // Chip pads
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        pps = 1'b0;
    logic        adc_clk = 1'b0;
    logic [13:0] adc_data = 14'h0000;
    logic        adc_ovr = 1'b0;
    logic        spi_sck = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    wire         spi_miso;
    wire         irq;
    wire  [1:0]  fe_band;
    wire  [1:0]  fe_atten;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [3:0]  scan_in = 4'h0;
    wire  [3:0]  scan_out;
    wire         bist_done;
    wire         bist_fail;

    caracara dut (
        .adc_clk  (adc_clk),
        .adc_data (adc_data),
        .adc_ovr  (adc_ovr),
        .clk      (clk),
        .rst_n    (rst_n),
        .pps      (pps),
        .spi_sck  (spi_sck),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .spi_miso (spi_miso),
        .irq      (irq),
        .fe_band  (fe_band),
        .fe_atten (fe_atten),
        .scan_en  (scan_en),
        .test_mode(test_mode),
        .scan_in  (scan_in),
        .scan_out (scan_out),
        .bist_done(bist_done),
        .bist_fail(bist_fail)
    );

    // Run settings
    string case_name = "full";
    string case_folder = "tests/cases";
    real   period_ns = 8.474;
    real   adc_phase_ns = 3.1;
    real   adc_data_delay_ns = 4.5;
    real   watchdog_deadline = 5.0e6;
    int    error_count = 0;

    function automatic longint cycle();
        return longint'($floor($realtime / period_ns));
    endfunction

    task automatic wait_cycles(input longint count);
        if (count > 0) begin
            #(real'(count) * period_ns);
        end
    endtask

    function automatic void report_error(input string message);
        error_count++;
        if (error_count <= 40) begin
            $display("[%0.1f ns] error: %s", $realtime, message);
        end
    endfunction

    // ------------------------------------------------------------------
    // Clocks

    event adc_rise_slot;
    logic adc_gate = 1'b1;

    task automatic drive_clock();
        forever begin
            #(period_ns / 2.0);
            clk = ~clk;
        end
    endtask

    // adc_clk rises adc_phase_ns after every other rising edge of clk, in
    // whole picoseconds, so that the two stay locked at exactly 2:1. The
    // gate holds it low for whole periods, which keeps the phase.
    task automatic drive_adc_clock();
        bit rising;
        #(1.5 * period_ns + adc_phase_ns);
        forever begin
            rising = adc_gate;
            adc_clk = adc_gate;
            ->adc_rise_slot;
            #(adc_data_delay_ns);
            if (rising) begin
                next_stimulus();
            end
            #(period_ns - adc_data_delay_ns);
            adc_clk = 1'b0;
            #(period_ns);
        end
    endtask

    task automatic watchdog();
        forever begin
            #(100000.0);
            if ($realtime > watchdog_deadline) begin
                $display("[%0.1f ns] error: watchdog, the run is stuck", $realtime);
                $display("FULL_SWEEP FAIL watchdog");
                $finish;
            end
        end
    endtask

    // ------------------------------------------------------------------
    // SPI master, mode 0

    logic [31:0] spi_words [0:255];

    function automatic logic frame_bit(input logic [7:0] command, input logic [15:0] address, input int index);
        int position;
        if (index < 8) begin
            return command[7 - index];
        end
        if (index < 24) begin
            return address[23 - index];
        end
        if (command == SPI_READ) begin
            return 1'b1;
        end
        position = index - 24;
        return spi_words[position / 32][31 - position % 32];
    endfunction

    // A read has a dummy byte before its data, a write none
    task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input int words);
        int total;
        int position;
        bit reading;
        reading = (command == SPI_READ);
        total = reading ? 32 + 32 * words : 24 + 32 * words;
        spi_cs_n = 1'b0;
        for (int index = 0; index < total; index++) begin
            if (index > 0) begin
                #(MOSI_DELAY_NS);
            end
            spi_mosi = frame_bit(command, address, index);
            #(index > 0 ? SCK_HALF_NS - MOSI_DELAY_NS : SCK_HALF_NS);
            if (reading && index >= 32) begin
                position = index - 32;
                spi_words[position / 32][31 - position % 32] = spi_miso;
            end
            spi_sck = 1'b1;
            #(SCK_HALF_NS);
            spi_sck = 1'b0;
        end
        #(CS_LAG_NS);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(CS_HIGH_NS);
    endtask

    task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
        spi_words[0] = data;
        spi_frame(SPI_WRITE, address, 1);
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
        spi_frame(SPI_READ, address, 1);
        data = spi_words[0];
    endtask

    // ------------------------------------------------------------------
    // Case files

    logic [31:0] case_config [0:65535];
    logic [31:0] case_expect [0:65535];
    int          write_count = 0;
    int          sample_count = 0;
    int          decim = 12;
    int          expect_count = 0;
    logic [15:0] expect_address [0:32767];
    logic [31:0] expect_data [0:32767];
    logic [31:0] read_data [0:32767];

    int          mode_count = 0;
    int          mode_link [0:63];
    int          mode_delay [0:63];
    int          mode_amplitude [0:63];
    int          mode_first [0:63];
    int          mode_last [0:63];
    logic [31:0] mode_phase [0:63];
    logic [63:0] mode_frequency [0:63];

    int          link_offset [0:3];
    logic [31:0] link_freq_start [0:3];
    logic [31:0] link_rate [0:3];

    shortint     sine_quarter [0:255];
    logic [15:0] noise_state = 16'hACE1;

    function automatic void build_sine_table();
        real value;
        for (int offset = 0; offset < 256; offset++) begin
            value = 32767.0 * $sin(2.0 * PI * (real'(offset) + 0.5) / 1024.0);
            sine_quarter[offset] = 16'($rtoi(value + 0.5));
        end
    endfunction

    function automatic int sine_of(input logic [31:0] phase);
        logic [7:0] offset;
        offset = phase[29:22];
        case (phase[31:30])
            2'd0: return int'(sine_quarter[offset]);
            2'd1: return int'(sine_quarter[8'd255 - offset]);
            2'd2: return -int'(sine_quarter[offset]);
            default: return -int'(sine_quarter[8'd255 - offset]);
        endcase
    endfunction

    // Read the configuration and the expected reads, and write the registers
    task automatic load_and_configure();
        string       path;
        int          pointer;
        logic [15:0] address;
        logic [31:0] data;

        for (int index = 0; index < 65536; index++) begin
            case_config[index] = 32'hFFFF_FFFF;
            case_expect[index] = 32'hFFFF_FFFF;
        end
        path = {case_folder, "/", case_name, ".cfg.hex"};
        $readmemh(path, case_config);
        path = {case_folder, "/", case_name, ".exp.hex"};
        $readmemh(path, case_expect);

        write_count = int'(case_config[0]);
        if (write_count <= 0 || write_count > 4096) begin
            $display("FULL_SWEEP FAIL cannot read %s/%s.cfg.hex", case_folder, case_name);
            $finish;
        end
        for (int link = 0; link < 4; link++) begin
            link_offset[link] = 0;
            link_freq_start[link] = 32'h0;
            link_rate[link] = 32'h0;
        end
        pointer = 1;
        for (int index = 0; index < write_count; index++) begin
            address = case_config[pointer][15:0];
            data = case_config[pointer + 1];
            pointer += 2;
            if (address >= 16'h0100 && address < 16'h0140) begin
                case (address[3:0])
                    4'd3: link_offset[address[5:4]] = int'(data[25:0]);
                    4'd5: link_freq_start[address[5:4]] = data;
                    4'd6: link_rate[address[5:4]] = data;
                    default: begin
                    end
                endcase
            end
            reg_write(address, data);
        end

        mode_count = int'(case_config[pointer]);
        pointer++;
        if (mode_count < 0 || mode_count > 64) begin
            $display("FULL_SWEEP FAIL bad mode count %0d", mode_count);
            $finish;
        end
        for (int mode = 0; mode < mode_count; mode++) begin
            mode_link[mode] = int'(case_config[pointer]);
            mode_delay[mode] = int'(case_config[pointer + 1]);
            mode_amplitude[mode] = int'(case_config[pointer + 2]);
            mode_first[mode] = int'(case_config[pointer + 3]);
            mode_last[mode] = int'(case_config[pointer + 4]);
            pointer += 5;
        end
        sample_count = int'(case_config[pointer]);
        decim = int'(case_config[pointer + 1]);
        if (sample_count <= 0 || sample_count > 32'h03FF_FFFF || decim < 4 || decim > 12) begin
            $display("FULL_SWEEP FAIL bad sample count %0d or DECIM_LOG2 %0d", sample_count, decim);
            $finish;
        end

        expect_count = int'(case_expect[0]);
        if (expect_count <= 0 || expect_count > 32768 || case_expect[2 * expect_count] === 32'hFFFF_FFFF) begin
            $display("FULL_SWEEP FAIL cannot read %s/%s.exp.hex", case_folder, case_name);
            $finish;
        end
        for (int index = 0; index < expect_count; index++) begin
            expect_address[index] = case_expect[1 + 2 * index][15:0];
            expect_data[index] = case_expect[2 + 2 * index];
        end
        $display("case %s: %0d writes, %0d modes, %0d samples, DECIM_LOG2 %0d, %0d expected reads", case_name,
                 write_count, mode_count, sample_count, decim, expect_count);
    endtask

    // ------------------------------------------------------------------
    // ADC stimulus

    int  stimulus_next = 0;
    bit  stimulus_running = 1'b0;

    // One sample of the synthetic sweep, in index order
    task automatic sweep_sample(input int index, output logic [13:0] data, output logic overrange);
        int     total;
        int     relative;
        int     frame_index;
        int     link;
        longint product;
        logic   feedback;

        feedback = noise_state[0] ^ noise_state[2] ^ noise_state[3] ^ noise_state[5];
        noise_state = {feedback, noise_state[15:1]};
        total = int'(noise_state[3:0]) - 8;

        for (int mode = 0; mode < mode_count; mode++) begin
            link = mode_link[mode];
            relative = index - link_offset[link];
            if (relative - mode_delay[mode] >= 0) begin
                frame_index = relative >> (9 + decim);
                if (frame_index >= mode_first[mode] && frame_index <= mode_last[mode]) begin
                    product = longint'(mode_amplitude[mode]) * longint'(sine_of(mode_phase[mode]));
                    total += int'(product >>> 15);
                end
                mode_phase[mode] = mode_phase[mode] + mode_frequency[mode][63:32];
                mode_frequency[mode] = mode_frequency[mode] + {{32{link_rate[link][31]}}, link_rate[link]};
            end
        end

        overrange = 1'b0;
        if (total > 8191) begin
            total = 8191;
            overrange = 1'b1;
        end else if (total < -8192) begin
            total = -8192;
            overrange = 1'b1;
        end
        data = 14'(total);
    endtask

    task automatic drive_sample(input int index);
        logic [13:0] data;
        logic        overrange;
        sweep_sample(index, data, overrange);
        adc_data = data;
        adc_ovr = overrange;
    endtask

    // After each rising edge of adc_clk, which captured the sample before
    task automatic next_stimulus();
        if (stimulus_running) begin
            if (stimulus_next < sample_count) begin
                drive_sample(stimulus_next);
                stimulus_next++;
                if (stimulus_next % 500000 == 0) begin
                    $display("[%0.1f ns] %0d of %0d samples", $realtime, stimulus_next, sample_count);
                end
            end else begin
                adc_data = 14'h0000;
                adc_ovr = 1'b0;
                adc_gate = 1'b0;
                stimulus_running = 1'b0;
            end
        end
    endtask

    // adc_clk is held low around the PPS edge, so that the first sample
    // after it is unambiguous whatever the synchroniser and FIFO latency
    task automatic pps_and_samples();
        adc_data = 14'h0000;
        adc_ovr = 1'b0;
        adc_gate = 1'b1;
        wait_cycles(32);
        adc_gate = 1'b0;
        wait_cycles(40);
        pps = 1'b1;
        wait_cycles(40);
        pps = 1'b0;
        noise_state = 16'hACE1;
        for (int mode = 0; mode < mode_count; mode++) begin
            mode_phase[mode] = 32'h0;
            mode_frequency[mode] = {link_freq_start[mode_link[mode]], 32'h0};
        end
        @(adc_rise_slot);
        #(adc_data_delay_ns);
        drive_sample(0);
        stimulus_next = 1;
        stimulus_running = 1'b1;
        adc_gate = 1'b1;
    endtask

    // Poll rather than wait on an expression, which Verilator would
    // evaluate at every time step
    task automatic wait_samples_done();
        while (stimulus_running) begin
            #(1000.0);
        end
    endtask

    task automatic settle_datapath();
        logic [31:0] value;
        wait_cycles(30000);
        for (int poll = 0; poll < 40; poll++) begin
            reg_read(REG_STATUS, value);
            if (!value[DATAPATH_BUSY]) begin
                return;
            end
            wait_cycles(2000);
        end
        $display("[%0.1f ns] note: STATUS.DATAPATH_BUSY still set before the readout", $realtime);
    endtask

    // Read every expected address in bursts of consecutive words
    task automatic read_expected();
        int index;
        int run;
        int mismatches;
        index = 0;
        mismatches = 0;
        while (index < expect_count) begin
            run = 1;
            while (index + run < expect_count && run < 256 &&
                   32'(expect_address[index + run]) == 32'(expect_address[index]) + 32'(run)) begin
                run++;
            end
            spi_frame(SPI_READ, expect_address[index], run);
            for (int word = 0; word < run; word++) begin
                read_data[index + word] = spi_words[word];
                if (spi_words[word] !== expect_data[index + word]) begin
                    mismatches++;
                    report_error($sformatf("0x%04h read 0x%08h, expected 0x%08h", expect_address[index + word],
                                           spi_words[word], expect_data[index + word]));
                end
            end
            index += run;
        end
        $display("[%0.1f ns] %0d expected words read, %0d mismatches", $realtime, expect_count, mismatches);
    endtask

    // Print the results that the summary compares with the model
    task automatic print_results();
        for (int index = 0; index < expect_count; index++) begin
            if ((expect_address[index] >= 16'h0012 && expect_address[index] <= 16'h0019) ||
                (expect_address[index] >= 16'h3000 && expect_address[index] < 16'h3040)) begin
                $display("WORD 0x%04h 0x%08h 0x%08h", expect_address[index], read_data[index], expect_data[index]);
            end
        end
        for (int link = 0; link < 4; link++) begin
            $display("LINK %0d RATE 0x%08h DECIM_LOG2 %0d", link, link_rate[link], decim);
        end
    endtask

    // ------------------------------------------------------------------
    // Main

    initial begin
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("cases=%s", case_folder));
        void'($value$plusargs("period_ns=%f", period_ns));
        build_sine_table();
        watchdog_deadline = 1.0e6;
        fork
            drive_clock();
            drive_adc_clock();
            watchdog();
        join_none
        $display("full_sweep_tb: case %s from %s, clk %0.3f ns, adc_clk %0.3f ns at +%0.2f ns", case_name, case_folder,
                 period_ns, 2.0 * period_ns, adc_phase_ns);

        // Reset, then leave the SPI quiet for 2 us
        #(500.0);
        rst_n = 1'b1;
        #(2000.0);
        $display("[%0.1f ns] chip reset released", $realtime);

        load_and_configure();
        watchdog_deadline = $realtime + (3.0 * real'(sample_count) + 600.0 * real'(expect_count) + 1.0e6) * period_ns;
        $display("[%0.1f ns] pps, then %0d samples", $realtime, sample_count);
        pps_and_samples();
        wait_samples_done();
        $display("[%0.1f ns] samples done at cycle %0d", $realtime, cycle());
        settle_datapath();
        read_expected();
        print_results();
        $display("FIGURE cycles %0d", cycle());
        if (error_count == 0) begin
            $display("FULL_SWEEP PASS %0d reads", expect_count);
        end else begin
            $display("FULL_SWEEP FAIL %0d of %0d reads wrong", error_count, expect_count);
        end
        $finish;
    end

endmodule
