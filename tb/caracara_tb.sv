// Caracara-CSR chip testbench

module caracara_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // Global registers
    localparam logic [15:0] REG_ID               = 16'h0000;
    localparam logic [15:0] REG_CONTROL          = 16'h0001;
    localparam logic [15:0] REG_STATUS           = 16'h0002;
    localparam logic [15:0] REG_IRQ_STATUS       = 16'h0003;
    localparam logic [15:0] REG_IRQ_ENABLE       = 16'h0004;
    localparam logic [15:0] REG_DECIM_LOG2       = 16'h0005;
    localparam logic [15:0] REG_FRAMES_PER_STRIP = 16'h0006;
    localparam logic [15:0] REG_SECONDS          = 16'h0007;
    localparam logic [15:0] REG_SAMPLE_COUNT     = 16'h0008;
    localparam logic [15:0] REG_FE_CONTROL       = 16'h0009;
    localparam logic [15:0] REG_FE_APPLIED       = 16'h000A;
    localparam logic [15:0] REG_BIST_CONTROL     = 16'h000B;
    localparam logic [15:0] REG_BIST_STATUS      = 16'h000C;
    localparam logic [15:0] REG_OVERRANGE_COUNT  = 16'h000D;
    localparam logic [15:0] REG_TRACK_CONFIG     = 16'h000E;
    localparam logic [15:0] REG_DROPPED_PEAKS    = 16'h000F;
    localparam logic [15:0] REG_LOST_FRAMES      = 16'h0010;
    localparam logic [15:0] REG_PAUSED_FRAMES    = 16'h0011;
    localparam logic [15:0] REG_MUF              = 16'h0012;
    localparam logic [15:0] REG_STRIP_COUNT      = 16'h0016;
    localparam logic [15:0] REG_FFT_CYCLES       = 16'h001A;
    localparam int          GLOBAL_COUNT         = 27;

    // Lane registers, at 0x0100 + 16 lane
    localparam int LANE_CONTROL   = 0;
    localparam int START_SECOND   = 1;
    localparam int REPEAT_SECONDS = 2;
    localparam int START_OFFSET   = 3;
    localparam int SWEEP_FRAMES   = 4;
    localparam int FREQ_START     = 5;
    localparam int RATE           = 6;
    localparam int LANE_STATUS    = 7;
    localparam int NEXT_START     = 8;

    // Memory windows
    localparam logic [15:0] ACCUM_BASE   = 16'h1000;
    localparam logic [15:0] HISTORY_BASE = 16'h2000;
    localparam logic [15:0] TRACK_BASE   = 16'h3000;

    localparam logic [31:0] ID_VALUE = 32'hCA5A_0001;
    localparam logic [31:0] BAD_WORD = 32'hBAD0_BAD0;

    // STATUS bits
    localparam int FIFO_OVERFLOW    = 0;
    localparam int HOST_ERROR       = 1;
    localparam int BIST_REFUSED     = 2;
    localparam int BIST_BUSY        = 3;
    localparam int TRACK_CLEAR_BUSY = 4;
    localparam int FE_PENDING       = 5;
    localparam int DATAPATH_BUSY    = 6;

    // SPI master
    localparam logic [7:0] SPI_WRITE     = 8'h02;
    localparam logic [7:0] SPI_READ      = 8'h03;
    localparam real        SCK_HALF_NS   = 25.0;
    localparam real        MOSI_DELAY_NS = 5.0;
    localparam real        CS_LAG_NS     = 10.0;
    localparam real        CS_HIGH_NS    = 50.0;

    // Stimulus kinds
    localparam int QUIET     = 0;
    localparam int SWEEP     = 1;
    localparam int RANDOM    = 2;
    localparam int OVERRANGE = 3;
    localparam int FRONT_END = 4;

    localparam real PI = 3.14159265358979323846;

    // Chip pads
    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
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

    // Three-cycle hold of the slow outputs
    output_hold_check u_hold_irq      (.period_ns(period_ns), .rst_n(rst_n), .value({1'b0, irq}));
    output_hold_check u_hold_fe_band  (.period_ns(period_ns), .rst_n(rst_n), .value(fe_band));
    output_hold_check u_hold_fe_atten (.period_ns(period_ns), .rst_n(rst_n), .value(fe_atten));

    // BIST pins move only where a march starts or ends
    bist_output_check u_bist_pins (.period_ns(period_ns), .rst_n(rst_n), .done(bist_done), .fail(bist_fail));

    // scan_out stays low outside test mode
    // Sampled on every rising clk edge, since the bench moves test_mode only
    // while clk is low.
    always @(posedge clk) begin
        if (test_mode === 1'b0 && scan_out !== 4'b0000) begin
            $error("scan_out is %b while test_mode is 0", scan_out);
        end
    end

    // Run settings
    string test_name = "";
    string case_folder = "tests/cases";
    real   period_ns = 8.474;
    real   adc_phase_ns = 3.1;
    real   adc_data_delay_ns = 4.5;
    int    seed = 1;
    real   watchdog_deadline = 5.0e6;
    int    error_count = 0;
    int    check_count = 0;

    logic [31:0] random_state = 32'h2545_F491;

    real    release_time = 0.0;

    // ------------------------------------------------------------------
    // Reporting

    function automatic void report_error(input string message);
        error_count++;
        if (error_count <= 60) begin
            $display("[%0.1f ns] error: %s", $realtime, message);
        end else if (error_count == 61) begin
            $display("[%0.1f ns] further errors are counted only", $realtime);
        end
    endfunction

    function automatic void expect_bits(input string what, input logic [31:0] value, input logic [31:0] expected,
                                        input logic [31:0] mask);
        check_count++;
        if (((value ^ expected) & mask) !== 32'h0) begin
            report_error($sformatf("%s: read 0x%08h, expected 0x%08h (mask 0x%08h)", what, value, expected, mask));
        end
    endfunction

    function automatic void expect_true(input string what, input bit condition);
        check_count++;
        if (!condition) begin
            report_error(what);
        end
    endfunction

    // clk cycles since time 0, from the time so that no process runs each cycle
    function automatic longint cycle();
        return longint'($floor($realtime / period_ns));
    endfunction

    task automatic wait_cycles(input longint count);
        if (count > 0) begin
            #(real'(count) * period_ns);
        end
    endtask

    task automatic finish_run();
        $display("FIGURE cycles %0d", cycle());
        $display("%s: %0d checks, %0d errors", test_name, check_count, error_count);
        if (check_count == 0) begin
            report_error("no check ran");
        end
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
        end
        $finish;
    endtask

    function automatic logic [31:0] next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic logic [15:0] lane_register(input int lane, input int offset);
        return 16'h0100 + 16'(16 * lane + offset);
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

    // adc_clk rises adc_phase_ns after every other rising edge of clk. Both
    // are timed in whole picoseconds, so they stay locked at exactly 2:1.
    // The gate holds adc_clk low for whole periods, which keeps the phase.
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
            #(20000.0);
            if ($realtime > watchdog_deadline) begin
                $display("[%0.1f ns] error: watchdog, the run is stuck", $realtime);
                $display("BENCH FAIL: watchdog in test %s", test_name);
                $finish;
            end
        end
    endtask

    function automatic void extend_watchdog(input real cycles);
        watchdog_deadline = $realtime + cycles * period_ns;
    endfunction

    // ------------------------------------------------------------------
    // Resets

    task automatic chip_reset(input real low_ns);
        rst_n = 1'b0;
        #(low_ns);
        rst_n = 1'b1;
        release_time = $realtime;
    endtask

    task automatic wait_after_reset();
        if ($realtime < release_time + 2000.0) begin
            #(release_time + 2000.0 - $realtime);
        end
    endtask

    task automatic power_on_reset();
        // Start high, so that the reset makes an edge that the registers see
        #(1.0);
        chip_reset(500.0);
        wait_after_reset();
        $display("[%0.1f ns] chip reset released", release_time);
    endtask

    // ------------------------------------------------------------------
    // SPI master, mode 0

    logic [31:0] spi_words [0:4095];
    int          spi_cut = -1;
    bit          spi_abort = 1'b0;
    int          spi_bit = -1;
    longint      spi_edge_cycle [0:1023];
    longint      spi_start_cycle = 0;
    longint      spi_end_cycle = 0;
    event        spi_final_edge;
    int          miso_errors = 0;
    bit          host_logging = 1'b0;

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

    function automatic void miso_error(input int index, input string where);
        miso_errors++;
        if (miso_errors <= 10) begin
            report_error($sformatf("spi_miso is %b at frame bit %0d, %s", spi_miso, index, where));
        end else begin
            error_count++;
        end
    endfunction

    // One frame: the words of a write come from spi_words, the words of a
    // read go there. spi_cut ends it after that many bits, spi_abort at the
    // next falling edge. spi_cs_n rises at the earliest allowed time.
    task automatic spi_shift(input logic [7:0] command, input logic [15:0] address, input int words);
        int  total;
        int  position;
        bit  reading;
        reading = (command == SPI_READ);
        total = reading ? 32 + 32 * words : 24 + 32 * words;
        if (spi_cut >= 0 && spi_cut < total) begin
            total = spi_cut;
        end
        if (rst_n === 1'b1) begin
            wait_after_reset();
        end
        spi_start_cycle = cycle();
        spi_cs_n = 1'b0;
        for (int index = 0; index < total; index++) begin
            if (index > 0) begin
                #(MOSI_DELAY_NS);
            end
            spi_mosi = frame_bit(command, address, index);
            spi_bit = index;
            #(index > 0 ? SCK_HALF_NS - MOSI_DELAY_NS : SCK_HALF_NS);

            // sample just before the rising edge
            if (reading && index >= 32) begin
                position = index - 32;
                spi_words[position / 32][31 - position % 32] = spi_miso;
                if (rst_n !== 1'b1 && spi_miso !== 1'b0) begin
                    miso_error(index, "during chip reset");
                end
            end else if (spi_miso !== 1'b0) begin
                miso_error(index, reading ? "before the read data" : "in a frame that is no read");
            end
            spi_sck = 1'b1;
            if (index < 1024) begin
                spi_edge_cycle[index] = cycle();
            end
            if (index == total - 1) begin
                ->spi_final_edge;
            end
            #(SCK_HALF_NS);
            spi_sck = 1'b0;
            if (spi_abort) begin
                break;
            end
        end
        #(CS_LAG_NS);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        spi_end_cycle = cycle();
        spi_abort = 1'b0;
        spi_bit = -1;
        #(CS_HIGH_NS - 1.0);
        if (spi_miso !== 1'b0) begin
            miso_error(total, "while spi_cs_n is high");
        end
        #(1.0);
        if (host_logging && reading && spi_cut < 0) begin
            log_window_reads(address, words);
        end
    endtask

    // Every frame is shifted by one server process. Verilator inlines a task
    // at each call, and the bench has hundreds of frames in its code.
    event        spi_request;
    event        spi_done;
    bit          spi_pending = 1'b0;
    logic [7:0]  request_command = 8'h00;
    logic [15:0] request_address = 16'h0000;
    int          request_words = 0;

    task automatic spi_server();
        forever begin
            while (!spi_pending) begin
                @(spi_request);
            end
            spi_shift(request_command, request_address, request_words);
            spi_pending = 1'b0;
            ->spi_done;
        end
    endtask

    task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input int words);
        request_command = command;
        request_address = address;
        request_words = words;
        spi_pending = 1'b1;
        ->spi_request;
        while (spi_pending) begin
            @(spi_done);
        end
    endtask

    task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
        spi_words[0] = data;
        spi_frame(SPI_WRITE, address, 1);
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
        spi_frame(SPI_READ, address, 1);
        data = spi_words[0];
    endtask

    task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                  input string what);
        logic [31:0] value;
        reg_read(address, value);
        expect_bits($sformatf("%s (0x%04h)", what, address), value, expected, mask);
    endtask

    task automatic check_status_bit(input int position, input bit expected, input string what);
        check_register(REG_STATUS, 32'(expected) << position, 32'h1 << position, what);
    endtask

    // ------------------------------------------------------------------
    // Register shadow

    logic [31:0] expect_global [0:GLOBAL_COUNT - 1];
    logic [31:0] mask_global [0:GLOBAL_COUNT - 1];
    logic [31:0] expect_lane [0:3][0:8];
    logic [31:0] mask_lane [0:3][0:8];
    bit          enable_blocked = 1'b0;

    function automatic void shadow_reset();
        for (int index = 0; index < GLOBAL_COUNT; index++) begin
            expect_global[index] = 32'h0;
            mask_global[index] = 32'hFFFF_FFFF;
        end
        expect_global[REG_ID] = ID_VALUE;
        expect_global[REG_DECIM_LOG2] = 32'd12;
        expect_global[REG_FRAMES_PER_STRIP] = 32'd16;
        expect_global[REG_TRACK_CONFIG] = 32'h0002_0440;
        mask_global[REG_BIST_CONTROL] = 32'h0;
        mask_global[REG_SAMPLE_COUNT] = 32'h0;
        // the interface gives DATAPATH_BUSY no exact meaning
        mask_global[REG_STATUS] = ~(32'h1 << DATAPATH_BUSY);
        for (int lane = 0; lane < 4; lane++) begin
            for (int offset = 0; offset < 9; offset++) begin
                expect_lane[lane][offset] = 32'h0;
                mask_lane[lane][offset] = 32'hFFFF_FFFF;
            end
        end
    endfunction

    // Expected effect of one register write while no lane runs
    function automatic void shadow_write(input logic [15:0] address, input logic [31:0] data);
        int lane;
        int offset;
        int field;
        if (address < 16'(GLOBAL_COUNT)) begin
            case (address)
                REG_CONTROL: expect_global[REG_CONTROL] = data & 32'h1;
                REG_STATUS: expect_global[REG_STATUS] &= ~(data & 32'h7);
                REG_IRQ_STATUS: expect_global[REG_IRQ_STATUS] &= ~(data & 32'h1FF);
                REG_IRQ_ENABLE: expect_global[REG_IRQ_ENABLE] = data & 32'h1FF;
                REG_DECIM_LOG2: begin
                    field = int'(data[3:0]);
                    expect_global[REG_DECIM_LOG2] = 32'(field < 4 ? 4 : (field > 12 ? 12 : field));
                end
                REG_FRAMES_PER_STRIP: begin
                    expect_global[REG_FRAMES_PER_STRIP] = (data[7:0] == 8'h00) ? 32'd1 : 32'(data[7:0]);
                end
                REG_SECONDS: expect_global[REG_SECONDS] = data;
                REG_FE_CONTROL: begin
                    expect_global[REG_FE_CONTROL] = data & 32'hF;
                    expect_global[REG_FE_APPLIED] = data & 32'hF;
                end
                REG_OVERRANGE_COUNT: expect_global[REG_OVERRANGE_COUNT] = 32'h0;
                REG_TRACK_CONFIG: expect_global[REG_TRACK_CONFIG] = data & 32'h000F_FFFF;
                default: begin
                end
            endcase
        end else if (address >= 16'h0100 && address < 16'h0140 && address[3:0] < 4'd9) begin
            lane = int'(address[5:4]);
            offset = int'(address[3:0]);
            case (offset)
                LANE_CONTROL: expect_lane[lane][LANE_CONTROL] = enable_blocked ? 32'h0 : (data & 32'h1);
                START_SECOND: begin
                    expect_lane[lane][START_SECOND] = data;
                    expect_lane[lane][NEXT_START] = data;
                end
                REPEAT_SECONDS: expect_lane[lane][REPEAT_SECONDS] = data & 32'h0000_FFFF;
                START_OFFSET: expect_lane[lane][START_OFFSET] = data & 32'h03FF_FFFF;
                SWEEP_FRAMES: expect_lane[lane][SWEEP_FRAMES] = data & 32'h0000_FFFF;
                FREQ_START: expect_lane[lane][FREQ_START] = data;
                RATE: expect_lane[lane][RATE] = data;
                default: begin
                end
            endcase
        end
    endfunction

    task automatic shadow_reg_write(input logic [15:0] address, input logic [31:0] data);
        reg_write(address, data);
        shadow_write(address, data);
    endtask

    // Read every register and the gaps of the lane blocks
    task automatic check_register_map(input string what);
        spi_frame(SPI_READ, REG_ID, GLOBAL_COUNT);
        for (int index = 0; index < GLOBAL_COUNT; index++) begin
            expect_bits($sformatf("%s, register 0x%04h", what, index), spi_words[index], expect_global[index],
                        mask_global[index]);
        end
        for (int lane = 0; lane < 4; lane++) begin
            spi_frame(SPI_READ, lane_register(lane, 0), 16);
            for (int offset = 0; offset < 16; offset++) begin
                if (offset < 9) begin
                    expect_bits($sformatf("%s, lane %0d register %0d", what, lane, offset), spi_words[offset],
                                expect_lane[lane][offset], mask_lane[lane][offset]);
                end else begin
                    expect_bits($sformatf("%s, unmapped 0x%04h", what, lane_register(lane, offset)), spi_words[offset],
                                32'h0, 32'hFFFF_FFFF);
                end
            end
        end
        expect_bits($sformatf("%s, fe pins against FE_APPLIED", what), {28'h0, fe_atten, fe_band},
                    expect_global[REG_FE_APPLIED], 32'hF);
        expect_bits($sformatf("%s, irq pin", what), {31'h0, irq},
                    32'(|(expect_global[REG_IRQ_STATUS] & expect_global[REG_IRQ_ENABLE])), 32'h1);
    endtask

    // Whole map as read, to show that a refused request changes nothing
    logic [31:0] snapshot [0:GLOBAL_COUNT + 63];

    task automatic snapshot_map();
        spi_frame(SPI_READ, REG_ID, GLOBAL_COUNT);
        for (int index = 0; index < GLOBAL_COUNT; index++) begin
            snapshot[index] = spi_words[index];
        end
        for (int lane = 0; lane < 4; lane++) begin
            spi_frame(SPI_READ, lane_register(lane, 0), 16);
            for (int offset = 0; offset < 16; offset++) begin
                snapshot[GLOBAL_COUNT + 16 * lane + offset] = spi_words[offset];
            end
        end
    endtask

    task automatic compare_snapshot(input string what, input logic [31:0] status_changes);
        logic [31:0] earlier [0:GLOBAL_COUNT + 63];
        logic [31:0] mask;
        earlier = snapshot;
        snapshot_map();
        for (int index = 0; index < GLOBAL_COUNT + 64; index++) begin
            mask = 32'hFFFF_FFFF;
            if (index == int'(REG_SAMPLE_COUNT) || index == int'(REG_BIST_CONTROL)) begin
                mask = 32'h0;
            end
            if (index == int'(REG_STATUS)) begin
                mask = ~status_changes;
            end
            expect_bits($sformatf("%s, word %0d of the map", what, index), snapshot[index], earlier[index], mask);
        end
    endtask

    // ------------------------------------------------------------------
    // Case files

    logic [31:0] case_config [0:65535];
    logic [31:0] case_expect [0:65535];

    int          case_write_count = 0;
    logic [15:0] case_write_address [0:4095];
    logic [31:0] case_write_data [0:4095];
    int          case_sample_count = 0;
    int          case_decim = 12;
    int          case_frames_per_strip = 16;
    int          expect_count = 0;
    logic [15:0] expect_address [0:32767];
    logic [31:0] expect_data [0:32767];

    int          mode_count = 0;
    int          mode_link [0:63];
    int          mode_delay [0:63];
    int          mode_amplitude [0:63];
    int          mode_first [0:63];
    int          mode_last [0:63];
    logic [31:0] mode_phase [0:63];
    logic [63:0] mode_frequency [0:63];

    int          link_offset [0:3];
    int          link_frames [0:3];
    bit          link_enabled [0:3];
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

    task automatic load_case(input string name);
        string path;
        int    pointer;
        int    lane;
        int    offset;
        logic [15:0] address;

        path = {case_folder, "/", name, ".cfg.hex"};
        for (int index = 0; index < 65536; index++) begin
            case_config[index] = 32'hFFFF_FFFF;
            case_expect[index] = 32'hFFFF_FFFF;
        end
        $readmemh(path, case_config);
        path = {case_folder, "/", name, ".exp.hex"};
        $readmemh(path, case_expect);

        // read the register writes
        pointer = 1;
        case_write_count = int'(case_config[0]);
        if (case_write_count < 0 || case_write_count > 4096) begin
            report_error($sformatf("case %s: cannot read %s.cfg.hex (write count 0x%08h)", name, name, case_config[0]));
            finish_run();
            return;
        end
        for (int index = 0; index < 4; index++) begin
            link_offset[index] = 0;
            link_frames[index] = 0;
            link_enabled[index] = 1'b0;
            link_freq_start[index] = 32'h0;
            link_rate[index] = 32'h0;
        end
        case_frames_per_strip = 16;
        for (int index = 0; index < case_write_count; index++) begin
            address = case_config[pointer][15:0];
            case_write_address[index] = address;
            case_write_data[index] = case_config[pointer + 1];
            pointer += 2;
            if (address >= 16'h0100 && address < 16'h0140) begin
                lane = int'(address[5:4]);
                offset = int'(address[3:0]);
                case (offset)
                    LANE_CONTROL: link_enabled[lane] = case_write_data[index][0];
                    START_OFFSET: link_offset[lane] = int'(case_write_data[index][25:0]);
                    SWEEP_FRAMES: link_frames[lane] = int'(case_write_data[index][15:0]);
                    FREQ_START: link_freq_start[lane] = case_write_data[index];
                    RATE: link_rate[lane] = case_write_data[index];
                    default: begin
                    end
                endcase
            end
            if (address == REG_FRAMES_PER_STRIP) begin
                case_frames_per_strip = (case_write_data[index][7:0] == 8'h00) ? 1 : int'(case_write_data[index][7:0]);
            end
        end

        // read the modes
        mode_count = int'(case_config[pointer]);
        pointer++;
        if (mode_count < 0 || mode_count > 64) begin
            report_error($sformatf("case %s: bad mode count %0d", name, mode_count));
            finish_run();
            return;
        end
        for (int index = 0; index < mode_count; index++) begin
            mode_link[index] = int'(case_config[pointer]);
            mode_delay[index] = int'(case_config[pointer + 1]);
            mode_amplitude[index] = int'(case_config[pointer + 2]);
            mode_first[index] = int'(case_config[pointer + 3]);
            mode_last[index] = int'(case_config[pointer + 4]);
            pointer += 5;
            if (mode_link[index] < 0 || mode_link[index] > 3 || mode_amplitude[index] < 0 || mode_amplitude[index] > 8191) begin
                report_error($sformatf("case %s: bad mode %0d", name, index));
                finish_run();
            end
        end
        case_sample_count = int'(case_config[pointer]);
        case_decim = int'(case_config[pointer + 1]);
        if (case_sample_count <= 0 || case_sample_count > 32'h03FF_FFFF || case_decim < 4 || case_decim > 12) begin
            report_error($sformatf("case %s: bad sample count %0d or DECIM_LOG2 %0d", name, case_sample_count, case_decim));
            finish_run();
            return;
        end

        // read the expected words
        expect_count = int'(case_expect[0]);
        if (expect_count <= 0 || expect_count > 32768) begin
            report_error($sformatf("case %s: cannot read %s.exp.hex (read count 0x%08h)", name, name, case_expect[0]));
            finish_run();
            return;
        end
        for (int index = 0; index < expect_count; index++) begin
            expect_address[index] = case_expect[1 + 2 * index][15:0];
            expect_data[index] = case_expect[2 + 2 * index];
        end
        if (case_expect[2 * expect_count] === 32'hFFFF_FFFF && case_expect[2 * expect_count - 1] === 32'hFFFF_FFFF) begin
            report_error($sformatf("case %s: %s.exp.hex ends before its %0d reads", name, name, expect_count));
        end
        $display("case %s: %0d writes, %0d modes, %0d samples, DECIM_LOG2 %0d, %0d expected reads", name,
                 case_write_count, mode_count, case_sample_count, case_decim, expect_count);
    endtask

    task automatic apply_case_writes(input string name);
        for (int index = 0; index < case_write_count; index++) begin
            reg_write(case_write_address[index], case_write_data[index]);
        end
        $display("[%0.1f ns] case %s: %0d register writes done", $realtime, name, case_write_count);
    endtask

    // ------------------------------------------------------------------
    // ADC stimulus

    int     stimulus_kind = QUIET;
    int     stimulus_length = 0;
    int     stimulus_next = 0;
    int     stimulus_captured = 0;
    bit     stimulus_running = 1'b0;
    longint first_capture_cycle = 0;
    longint last_capture_cycle = 0;

    // One sample of the synthetic sweep, in index order
    task automatic sweep_sample(input int index, output logic [13:0] data, output logic overrange);
        int     total;
        int     relative;
        int     tap;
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
            tap = relative - mode_delay[mode];
            if (tap >= 0) begin
                frame_index = relative >> (9 + case_decim);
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
        logic [31:0] word;
        data = 14'h0000;
        overrange = 1'b0;
        case (stimulus_kind)
            SWEEP: sweep_sample(index, data, overrange);
            RANDOM: begin
                word = next_random();
                data = word[13:0];
            end
            OVERRANGE: begin
                data = 14'h1FFF;
                overrange = 1'b1;
            end
            // Pass a DC level at attenuator 0 and mute it at any other setting
            FRONT_END: begin
                if (fe_atten == 2'd0) begin
                    data = 14'd4000;
                end
            end
            default: begin
            end
        endcase
        adc_data = data;
        adc_ovr = overrange;
    endtask

    // After each rising edge of adc_clk, which captured the sample before
    task automatic next_stimulus();
        if (stimulus_running) begin
            if (stimulus_captured == 0) begin
                first_capture_cycle = cycle();
            end
            last_capture_cycle = cycle();
            stimulus_captured++;
            if (stimulus_next < stimulus_length) begin
                drive_sample(stimulus_next);
                stimulus_next++;
                if (stimulus_next % 100000 == 0) begin
                    $display("[%0.1f ns] %0d of %0d samples", $realtime, stimulus_next, stimulus_length);
                end
            end else begin
                adc_data = 14'h0000;
                adc_ovr = 1'b0;
                adc_gate = 1'b0;
                stimulus_running = 1'b0;
            end
        end
    endtask

    // Sample 0 changes the usual delay after a gated rising edge
    task automatic start_samples(input int kind, input int length);
        stimulus_kind = kind;
        stimulus_length = length;
        stimulus_captured = 0;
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

    // Poll rather than wait on an expression, which would be evaluated at
    // every time step of the simulation.
    task automatic wait_samples_done();
        while (stimulus_running) begin
            #(100.0);
        end
    endtask

    task automatic stop_samples();
        stimulus_length = stimulus_next;
        wait_samples_done();
    endtask

    // adc_clk is held low around the PPS edge, so that the first sample
    // after it is unambiguous whatever the synchroniser and FIFO latency.
    task automatic pps_and_samples(input int kind, input int length);
        adc_data = 14'h0000;
        adc_ovr = 1'b0;
        adc_gate = 1'b1;
        wait_cycles(32);
        adc_gate = 1'b0;
        wait_cycles(40);
        pps = 1'b1;
        wait_cycles(40);
        pps = 1'b0;
        start_samples(kind, length);
    endtask

    task automatic wait_samples(input int index);
        while (stimulus_next < index && stimulus_running) begin
            #(100.0);
        end
    endtask

    // ------------------------------------------------------------------
    // Case run and comparison

    // The last pass of a case ends within about 11,000 cycles of its last
    // sample. STATUS.DATAPATH_BUSY cannot tell, since it stays set while a
    // lane is enabled.
    task automatic settle_datapath();
        wait_cycles(30000);
    endtask

    function automatic string window_name(input logic [15:0] address);
        if (address >= TRACK_BASE && address < TRACK_BASE + 16'h0040) begin
            return $sformatf("track link %0d mode %0d half %0d", address[5:4], address[3:1], address[0]);
        end
        if (address >= HISTORY_BASE && address < HISTORY_BASE + 16'h0800) begin
            return $sformatf("history link %0d slot %0d word %0d", address[10:9], address[8:7], address[6:0]);
        end
        if (address >= ACCUM_BASE && address < ACCUM_BASE + 16'h0800) begin
            return $sformatf("accumulator lane %0d bin %0d", address[10:9], address[8:0]);
        end
        return "register";
    endfunction

    // A partial readout takes every register and track entry, and the
    // accumulator and history words that hold a peak or fall every eighth word.
    function automatic bit expect_taken(input int index, input bit partial);
        logic [31:0] value;
        logic [15:0] address;
        address = expect_address[index];
        value = expect_data[index];
        if (!partial || address < ACCUM_BASE || address >= TRACK_BASE || address[2:0] == 3'd0) begin
            return 1'b1;
        end
        if (address < HISTORY_BASE) begin
            return 1'b0;
        end
        return value[31] | value[23] | value[15] | value[7];
    endfunction

    task automatic compare_expected(input string name, input bit partial);
        int index;
        int run;
        int mismatches;
        int taken;
        index = 0;
        mismatches = 0;
        taken = 0;
        while (index < expect_count) begin
            if (!expect_taken(index, partial)) begin
                index++;
                continue;
            end
            run = 1;
            while (index + run < expect_count && run < 256 && expect_taken(index + run, partial) &&
                   32'(expect_address[index + run]) == 32'(expect_address[index]) + 32'(run)) begin
                run++;
            end
            taken += run;
            spi_frame(SPI_READ, expect_address[index], run);
            for (int word = 0; word < run; word++) begin
                check_count++;
                if (spi_words[word] !== expect_data[index + word]) begin
                    mismatches++;
                    report_error($sformatf("case %s: 0x%04h (%s) read 0x%08h, expected 0x%08h", name,
                                           expect_address[index + word], window_name(expect_address[index + word]),
                                           spi_words[word], expect_data[index + word]));
                end
            end
            index += run;
            if (index % 512 < run) begin
                $display("[%0.1f ns] case %s: %0d of %0d expected words passed", $realtime, name, index, expect_count);
            end
        end
        $display("[%0.1f ns] case %s: %0d of %0d expected words read, %0d mismatches", $realtime, name, taken,
                 expect_count, mismatches);
    endtask

    // Interrupt and status bits that follow from the counters
    task automatic check_case_flags(input string name, input bit interrupts_cleared);
        logic [31:0] status;
        logic [31:0] interrupts;
        logic [31:0] lost;
        logic [31:0] strips;
        logic [31:0] lane_status;
        reg_read(REG_STATUS, status);
        expect_bits($sformatf("case %s: STATUS.FIFO_OVERFLOW", name), status, 32'h0, 32'h1);
        reg_read(REG_IRQ_STATUS, interrupts);
        reg_read(REG_LOST_FRAMES, lost);
        for (int lane = 0; lane < 4; lane++) begin
            reg_read(REG_STRIP_COUNT + 16'(lane), strips);
            reg_read(lane_register(lane, LANE_STATUS), lane_status);
            expect_bits($sformatf("case %s: LANE_STATUS.OVERRUN of lane %0d against LOST_FRAMES", name, lane),
                        lane_status, 32'(lost[8 * lane +: 8] != 8'h00) << 2, 32'h4);
            if (!interrupts_cleared) begin
                expect_bits($sformatf("case %s: IRQ_STATUS.STRIP of link %0d against STRIP_COUNT", name, lane),
                            interrupts, 32'(strips[15:0] != 16'h0) << lane, 32'h1 << lane);
                expect_bits($sformatf("case %s: IRQ_STATUS.OVERRUN of lane %0d against LOST_FRAMES", name, lane),
                            interrupts, 32'(lost[8 * lane +: 8] != 8'h00) << (4 + lane), 32'h1 << (4 + lane));
            end
        end
    endtask

    task automatic run_case(input string name, input bit host_traffic, input bit partial);
        load_case(name);
        extend_watchdog(2.0 * real'(case_sample_count) + 400.0 * real'(expect_count + case_write_count) + 4.0e5);
        apply_case_writes(name);
        $display("[%0.1f ns] case %s: pps, then %0d samples", $realtime, name, case_sample_count);
        pps_and_samples(SWEEP, case_sample_count);
        if (host_traffic) begin
            host_reads_during_run();
        end
        wait_samples_done();
        $display("[%0.1f ns] case %s: samples done", $realtime, name);
        settle_datapath();
        compare_expected(name, partial);
    endtask

    // ------------------------------------------------------------------
    // Host reads during the datapath passes

    int          host_log_count = 0;
    logic [15:0] host_log_address [0:16383];
    logic [31:0] host_log_value [0:16383];
    longint      host_log_from [0:16383];
    longint      host_log_until [0:16383];

    int          window_count [0:3];
    longint      window_from [0:3][0:255];
    longint      window_until [0:3][0:255];

    // Word j of a read burst is fetched after the address is complete and
    // before its first bit leaves on the edge after frame bit 31 + 32 j.
    function automatic void log_window_reads(input logic [15:0] address, input int words);
        logic [15:0] word_address;
        for (int word = 0; word < words; word++) begin
            word_address = address + 16'(word);
            if (word_address >= ACCUM_BASE && word_address < TRACK_BASE + 16'h0040 && host_log_count < 16384) begin
                host_log_address[host_log_count] = word_address;
                host_log_value[host_log_count] = spi_words[word];
                host_log_from[host_log_count] = spi_edge_cycle[23];
                host_log_until[host_log_count] = (31 + 32 * word < 1024) ? spi_edge_cycle[31 + 32 * word] : spi_end_cycle;
                host_log_count++;
            end
        end
    endfunction

    function automatic int window_owner(input logic [15:0] address);
        if (address >= TRACK_BASE) begin
            return int'(address[5:4]);
        end
        return int'(address[10:9]);
    endfunction

    // Pick the expected word of a window region with the most nonzero bytes
    function automatic logic [15:0] busiest_word(input logic [15:0] base, input int length, input int span);
        logic [15:0] best;
        int          best_score;
        int          score;
        best = base;
        best_score = -1;
        for (int index = 0; index < expect_count; index++) begin
            if (expect_address[index] >= base && 32'(expect_address[index]) < 32'(base) + 32'(length) - 32'(span) + 1) begin
                score = 0;
                for (int part = 0; part < 4; part++) begin
                    score += (expect_data[index][8 * part +: 8] != 8'h00) ? 1 : 0;
                end
                if (score > best_score) begin
                    best_score = score;
                    best = expect_address[index];
                end
            end
        end
        return best;
    endfunction

    int          job_count = 0;
    longint      job_cycle [0:4095];
    logic [15:0] job_address [0:4095];
    int          job_words [0:4095];

    function automatic void add_job(input longint at, input logic [15:0] address, input int words);
        int place;
        if (job_count >= 4096) begin
            return;
        end
        place = job_count;
        while (place > 0 && job_cycle[place - 1] > at) begin
            job_cycle[place] = job_cycle[place - 1];
            job_address[place] = job_address[place - 1];
            job_words[place] = job_words[place - 1];
            place--;
        end
        job_cycle[place] = at;
        job_address[place] = address;
        job_words[place] = words;
        job_count++;
    endfunction

    // Each frame end of a lane opens a window in which its accumulators,
    // its strip history and its track entries may change: the copy, FFT,
    // detector and tracker passes, with three other lanes queued ahead.
    localparam longint PASS_WINDOW = 20000;

    task automatic host_reads_during_run();
        longint      frame_end;
        int          frame_length;
        int          strip;
        logic [15:0] accum_word;
        logic [15:0] history_word;
        logic [15:0] track_word;
        logic [31:0] value;
        longint      shift;

        while (stimulus_captured == 0) begin
            #(10.0);
        end
        frame_length = 512 << case_decim;
        job_count = 0;
        host_log_count = 0;
        for (int lane = 0; lane < 4; lane++) begin
            window_count[lane] = 0;
            if (!link_enabled[lane]) begin
                continue;
            end
            accum_word = busiest_word(ACCUM_BASE + 16'(512 * lane), 512, 4);
            track_word = TRACK_BASE + 16'(16 * lane);
            for (int frame = 0; frame < link_frames[lane] && window_count[lane] < 256; frame++) begin
                frame_end = longint'(link_offset[lane]) + longint'(frame + 1) * longint'(frame_length) - 1;
                if (frame_end >= longint'(case_sample_count)) begin
                    break;
                end
                frame_end = first_capture_cycle + 2 * frame_end;
                window_from[lane][window_count[lane]] = frame_end;
                window_until[lane][window_count[lane]] = frame_end + PASS_WINDOW;
                window_count[lane]++;
                strip = frame / case_frames_per_strip;
                history_word = busiest_word(HISTORY_BASE + 16'(512 * lane + 128 * (strip % 4)), 128, 2);

                // read during the passes and after them
                // The accumulator words are fetched during the FFT pass, the
                // history words during the detector pass in most frames, and
                // the track entries after it. Of the accumulator burst, only
                // the read-ahead of a word that is never shifted out reaches
                // the detector pass, so accumulator reads during that pass
                // are checked in partner_reads_during_passes. Shift the reads
                // by part of a slot period from frame to frame, so that the
                // slots meet the passes at different steps.
                shift = (37 * (4 * frame + lane)) % 189;
                add_job(frame_end + 2000 + shift, accum_word, 4);
                add_job(frame_end + 3150 + shift, history_word, 2);
                add_job(frame_end + 3750 + shift, track_word, 4);
                add_job(frame_end + PASS_WINDOW + 3000, accum_word, 4);
                add_job(frame_end + PASS_WINDOW + 3000, history_word, 2);
                add_job(frame_end + PASS_WINDOW + 3000, track_word, 4);
            end
        end
        $display("[%0.1f ns] host: %0d read bursts scheduled", $realtime, job_count);

        host_logging = 1'b1;
        for (int job = 0; job < job_count; job++) begin
            while (cycle() < job_cycle[job] && stimulus_running) begin
                wait_cycles(job_cycle[job] - cycle() < 200 ? job_cycle[job] - cycle() : 200);
            end
            if (!stimulus_running && cycle() < job_cycle[job]) begin
                break;
            end
            spi_frame(SPI_READ, job_address[job], job_words[job]);
            if (job % 64 == 63) begin
                $display("[%0.1f ns] host: %0d of %0d read bursts done", $realtime, job + 1, job_count);
            end
        end
    endtask

    // Every read must give the stable value of its interval, or while a
    // pass may write the word, the value before or after that pass.
    task automatic check_window_reads();
        logic [31:0] stable [longint];
        longint      key;
        int          owner;
        int          period;
        int          first_window;
        int          last_window;
        int          clean;
        int          during;
        int          verified;
        int          unknown;
        bit          matched;
        bit          complete;

        clean = 0;
        during = 0;
        verified = 0;
        unknown = 0;

        // collect stable values between passes
        for (int entry = 0; entry < host_log_count; entry++) begin
            owner = window_owner(host_log_address[entry]);
            period = 0;
            first_window = -1;
            for (int window = 0; window < window_count[owner]; window++) begin
                if (window_until[owner][window] < host_log_from[entry]) begin
                    period = window + 1;
                end else if (window_from[owner][window] <= host_log_until[entry] && first_window < 0) begin
                    first_window = window;
                end
            end
            if (first_window >= 0) begin
                continue;
            end
            clean++;
            key = longint'(host_log_address[entry]) * 1024 + longint'(period);
            if (stable.exists(key)) begin
                if (stable[key] !== host_log_value[entry]) begin
                    report_error($sformatf("host: 0x%04h (%s) changed outside a pass, 0x%08h then 0x%08h",
                                           host_log_address[entry], window_name(host_log_address[entry]), stable[key],
                                           host_log_value[entry]));
                end
            end else begin
                stable[key] = host_log_value[entry];
            end
        end

        // check reads that meet a pass
        for (int entry = 0; entry < host_log_count; entry++) begin
            owner = window_owner(host_log_address[entry]);
            first_window = -1;
            last_window = -1;
            for (int window = 0; window < window_count[owner]; window++) begin
                if (window_from[owner][window] <= host_log_until[entry] && window_until[owner][window] >= host_log_from[entry]) begin
                    if (first_window < 0) begin
                        first_window = window;
                    end
                    last_window = window;
                end
            end
            if (first_window < 0) begin
                continue;
            end
            during++;
            matched = 1'b0;
            complete = 1'b1;
            for (int candidate = first_window; candidate <= last_window + 1; candidate++) begin
                key = longint'(host_log_address[entry]) * 1024 + longint'(candidate);
                if (!stable.exists(key)) begin
                    complete = 1'b0;
                end else if (stable[key] === host_log_value[entry]) begin
                    matched = 1'b1;
                end
            end
            check_count++;
            if (matched) begin
                verified++;
            end else if (!complete) begin
                unknown++;
            end else begin
                report_error($sformatf("host: 0x%04h (%s) read 0x%08h during a pass, neither the old nor the new value",
                                       host_log_address[entry], window_name(host_log_address[entry]),
                                       host_log_value[entry]));
            end
        end
        $display("host: %0d window reads, %0d between passes, %0d during passes (%0d old or new, %0d without both values)",
                 host_log_count, clean, during, verified, unknown);
        expect_true("host: no read met a pass", during > 0);
        expect_true("host: no read during a pass could be checked", verified > 0);
    endtask

    // ------------------------------------------------------------------
    // Reads of one link's accumulators during the other link's passes

    // Links 2 and 3 share the macro u_accum1, and in a host slot the detector
    // issues no access to any macro (Caracara-CSR specification, section Host
    // accesses). After the case, lane 2 is idle and its accumulator words
    // hold the case's final sums, while link 3 runs frames of its own: two
    // strips of two frames, so that its passes both write and add. The host
    // reads lane 2's first words in bursts, one after the other, until link
    // 3's last pass is over. A word is fetched in a slot about every 190
    // cycles, at changing steps of link 3's passes, and each word must give
    // the case's value.
    localparam int PARTNER_FRAMES = 4;
    localparam int PARTNER_WORDS  = 16;
    localparam int PARTNER_TAIL   = 8000;

    task automatic partner_reads_during_passes();
        logic [15:0] base;
        logic [31:0] expected [0:PARTNER_WORDS - 1];
        bit          known [0:PARTNER_WORDS - 1];
        logic [31:0] seconds;
        int          samples;
        int          bursts;
        int          mismatches;
        longint      stop_cycle;

        base = ACCUM_BASE + 16'd1024;
        for (int word = 0; word < PARTNER_WORDS; word++) begin
            known[word] = 1'b0;
        end
        for (int index = 0; index < expect_count; index++) begin
            if (expect_address[index] >= base && expect_address[index] < base + 16'(PARTNER_WORDS)) begin
                expected[expect_address[index] - base] = expect_data[index];
                known[expect_address[index] - base] = 1'b1;
            end
        end
        for (int word = 0; word < PARTNER_WORDS; word++) begin
            expect_true($sformatf("partner: the case gives no value for 0x%04h", base + 16'(word)), known[word]);
        end

        for (int lane = 0; lane < 4; lane++) begin
            reg_write(lane_register(lane, LANE_CONTROL), 32'h0);
        end
        read_seconds(seconds);
        reg_write(REG_DECIM_LOG2, 32'd4);
        reg_write(REG_FRAMES_PER_STRIP, 32'd2);
        configure_lane(3, seconds + 1, 0, PARTNER_FRAMES, 32'h0400_0000, 32'h0001_0000);
        samples = PARTNER_FRAMES * 8192 + 64;
        extend_watchdog(2.0 * real'(samples) + 2.0 * real'(PARTNER_TAIL) + 1.0e5);
        $display("[%0.1f ns] partner: link 3 runs %0d frames, the host reads lane 2's words 0x%04h to 0x%04h",
                 $realtime, PARTNER_FRAMES, base, base + 16'(PARTNER_WORDS - 1));
        pps_and_samples(RANDOM, samples);

        bursts = 0;
        mismatches = 0;
        stop_cycle = -1;
        while (stop_cycle < 0 || cycle() < stop_cycle) begin
            spi_frame(SPI_READ, base, PARTNER_WORDS);
            bursts++;
            for (int word = 0; word < PARTNER_WORDS; word++) begin
                check_count++;
                if (spi_words[word] !== expected[word]) begin
                    mismatches++;
                    report_error($sformatf("partner: 0x%04h (%s) read 0x%08h while link 3 ran, expected 0x%08h",
                                           base + 16'(word), window_name(base + 16'(word)), spi_words[word],
                                           expected[word]));
                end
            end
            if (stop_cycle < 0 && !stimulus_running) begin
                stop_cycle = cycle() + PARTNER_TAIL;
            end
        end
        $display("[%0.1f ns] partner: %0d bursts, %0d words read, %0d mismatches", $realtime, bursts,
                 bursts * PARTNER_WORDS, mismatches);

        // The passes ran: the sweep's FIRST frame restarts the strip count
        check_register(REG_STRIP_COUNT + 16'd3, 32'(PARTNER_FRAMES / 2), 32'hFFFF,
                       "partner: STRIP_COUNT of link 3 after its frames");
    endtask

    // ------------------------------------------------------------------
    // Lane set-up for the bench's own traffic

    task automatic configure_lane(input int lane, input logic [31:0] start_second, input int offset, input int frames,
                                  input logic [31:0] frequency, input logic [31:0] rate);
        spi_words[0] = start_second;
        spi_words[1] = 32'h0;
        spi_words[2] = 32'(offset);
        spi_words[3] = 32'(frames);
        spi_words[4] = frequency;
        spi_words[5] = rate;
        spi_frame(SPI_WRITE, lane_register(lane, START_SECOND), 6);
        reg_write(lane_register(lane, LANE_CONTROL), 32'h1);
    endtask

    task automatic read_seconds(output logic [31:0] seconds);
        reg_read(REG_SECONDS, seconds);
    endtask

    // Two lanes a half frame apart, one strip per frame, at DECIM_LOG2 4
    task automatic start_traffic(input int frames, input int samples);
        logic [31:0] seconds;
        read_seconds(seconds);
        reg_write(REG_DECIM_LOG2, 32'd4);
        reg_write(REG_FRAMES_PER_STRIP, 32'd1);
        configure_lane(0, seconds + 1, 0, frames, 32'h0400_0000, 32'h0001_0000);
        configure_lane(1, seconds + 1, 4096, frames, 32'h0C00_0000, 32'hFFFF_8000);
        pps_and_samples(RANDOM, samples);
        $display("[%0.1f ns] traffic: two lanes of %0d frames, %0d random samples", $realtime, frames, samples);
    endtask

    // Check that exactly the samples after a PPS edge are counted
    task automatic check_sample_path(input int count, input string what);
        pps_and_samples(RANDOM, count);
        wait_samples_done();
        wait_cycles(40);
        check_register(REG_SAMPLE_COUNT, 32'(count), 32'h03FF_FFFF, {what, ": SAMPLE_COUNT after a PPS edge"});
        check_status_bit(FIFO_OVERFLOW, 1'b0, {what, ": STATUS.FIFO_OVERFLOW"});
    endtask

    // With a zero input every power, strip and track entry is zero, so any
    // word left from before a reset shows up.
    task automatic quiet_sweep_check(input string what);
        logic [31:0] seconds;
        read_seconds(seconds);
        reg_write(lane_register(1, LANE_CONTROL), 32'h0);
        reg_write(REG_DECIM_LOG2, 32'd4);
        reg_write(REG_FRAMES_PER_STRIP, 32'd1);
        configure_lane(0, seconds + 1, 0, 1, 32'h0400_0000, 32'h0);
        pps_and_samples(QUIET, 8192 + 64);
        wait_samples_done();
        wait_cycles(15000);
        check_register(REG_STRIP_COUNT, 32'h1, 32'hFFFF, {what, ": STRIP_COUNT of link 0 after one quiet frame"});
        check_register(REG_LOST_FRAMES, 32'h0, 32'hFFFF_FFFF, {what, ": LOST_FRAMES"});
        check_register(REG_MUF, 32'h0, 32'hFFFF_FFFF, {what, ": MUF of link 0"});
        check_register(lane_register(0, LANE_STATUS), 32'h0, 32'h7, {what, ": LANE_STATUS of lane 0"});
        spi_frame(SPI_READ, HISTORY_BASE, 32);
        for (int word = 0; word < 32; word++) begin
            expect_bits($sformatf("%s: history link 0 slot 0 word %0d", what, word), spi_words[word], 32'h0, 32'hFFFF_FFFF);
        end
        spi_frame(SPI_READ, ACCUM_BASE, 16);
        for (int word = 0; word < 16; word++) begin
            expect_bits($sformatf("%s: accumulator lane 0 bin %0d", what, word), spi_words[word], 32'h0, 32'hFFFF_FFFF);
        end
        spi_frame(SPI_READ, TRACK_BASE, 16);
        for (int word = 0; word < 16; word++) begin
            expect_bits($sformatf("%s: track link 0 word %0d", what, word), spi_words[word], 32'h0, 32'hFFFF_FFFF);
        end
        reg_write(lane_register(0, LANE_CONTROL), 32'h0);
        $display("[%0.1f ns] %s: quiet sweep checked", $realtime, what);
    endtask

    // ------------------------------------------------------------------
    // Runs

    task automatic test_workload();
        logic [31:0] counted;
        real         cycles_per_sample;
        power_on_reset();
        run_case("workload", 1'b0, 1'b1);
        reg_read(REG_SAMPLE_COUNT, counted);
        counted &= 32'h03FF_FFFF;
        cycles_per_sample = counted == 0 ? 0.0 : real'(last_capture_cycle - first_capture_cycle + 2) / real'(counted);
        $display("FIGURE cycles_per_sample %0.4f", cycles_per_sample);
        $display("FIGURE dropped_samples %0d", case_sample_count - int'(counted));
        expect_true($sformatf("workload: %0d samples driven, %0d counted", case_sample_count, counted),
                    int'(counted) == case_sample_count);
        check_case_flags("workload", 1'b0);
    endtask

    task automatic test_sweep();
        logic [31:0] value;
        power_on_reset();
        run_case("sweep", 1'b0, 1'b0);
        reg_read(REG_FFT_CYCLES, value);
        $display("FIGURE fft_cycles %0d", value[15:0]);
        expect_true("sweep: FFT_CYCLES is zero", value[15:0] != 16'h0);
        check_case_flags("sweep", 1'b0);
    endtask

    // The march ends on the zero pattern of the checkerboard, 0x5555... at
    // even macro addresses and 0xAAAA... at odd ones. Bit 1 of an accumulator,
    // history or track window address is the parity of its macro address.
    function automatic logic [31:0] march_pattern(input logic [15:0] address);
        return address[1] ? 32'hAAAA_AAAA : 32'h5555_5555;
    endfunction

    // A read frame completes its address 139 cycles after chip select falls,
    // and the request reaches the register file a few cycles later. Starting
    // 135 cycles before bist_done puts the slot early in the 64-cycle clear.
    localparam longint CLEAR_READ_LEAD = 135;

    // A test ends 10,248 cycles after its start frame. A datapath reset that
    // is released in the last 64 cycles starts its table clear while the
    // BIST enable falls, so the release is aimed at 48 cycles before the end.
    localparam longint BIST_RUN_CYCLES = 10248;
    localparam longint DATAPATH_RELEASE_LEAD = 48;

    task automatic check_march_contents(input string what);
        logic [15:0] address;
        for (int lane = 0; lane < 4; lane++) begin
            address = ACCUM_BASE + 16'(512 * lane + 72 * lane);
            spi_frame(SPI_READ, address, 8);
            for (int word = 0; word < 8; word++) begin
                expect_bits($sformatf("%s: accumulator lane %0d bin %0d", what, lane, 72 * lane + word),
                            spi_words[word], march_pattern(address + 16'(word)), 32'hFFFF_FFFF);
            end
            address = HISTORY_BASE + 16'(512 * lane + 128 * lane + 20 * lane);
            spi_frame(SPI_READ, address, 8);
            for (int word = 0; word < 8; word++) begin
                expect_bits($sformatf("%s: history link %0d slot %0d word %0d", what, lane, lane, 20 * lane + word),
                            spi_words[word], march_pattern(address + 16'(word)), 32'hFFFF_FFFF);
            end
        end
    endtask

    function automatic bit in_window(input logic [15:0] address);
        return (address >= ACCUM_BASE && address < ACCUM_BASE + 16'h0800) ||
               (address >= HISTORY_BASE && address < HISTORY_BASE + 16'h0800) ||
               (address >= TRACK_BASE && address < TRACK_BASE + 16'h0040);
    endfunction

    // One read frame during BIST, from a cleared HOST_ERROR. A frame fetches
    // the word after its last one as well, but only the words it sends may
    // set HOST_ERROR.
    task automatic window_edge_read(input logic [15:0] address, input int words);
        logic [31:0] expected;
        bit          sent_window;
        string       what;

        what = $sformatf("bist: %0d-word read at 0x%04h", words, address);
        reg_write(REG_STATUS, 32'h1 << HOST_ERROR);
        spi_frame(SPI_READ, address, words);
        sent_window = 1'b0;
        for (int word = 0; word < words; word++) begin
            expected = in_window(address + 16'(word)) ? BAD_WORD : 32'h0;
            sent_window |= in_window(address + 16'(word));
            expect_bits($sformatf("%s, word %0d", what, word), spi_words[word], expected, 32'hFFFF_FFFF);
        end
        check_register(REG_STATUS, (32'h1 << BIST_BUSY) | (32'(sent_window) << HOST_ERROR), 32'h3F,
                       $sformatf("%s, STATUS after it", what));
    endtask

    task automatic test_bist();
        logic [31:0] value;
        longint      start_cycle;
        longint      done_cycle;
        longint      run_cycles;
        longint      release_cycle;

        power_on_reset();

        // reset the chip in the middle of a march
        $display("[%0.1f ns] bist: chip reset during the march", $realtime);
        reg_write(REG_BIST_CONTROL, 32'h1);
        wait_cycles(50);
        @(posedge clk);
        #(1.0);
        chip_reset(200.0);
        expect_true("bist: bist_done or bist_fail after a chip reset in the march", bist_done === 1'b0 && bist_fail === 1'b0);
        wait_after_reset();
        check_register(REG_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, "bist: BIST_STATUS after a chip reset in the march");
        check_register(REG_STATUS, 32'h0, 32'h3F, "bist: STATUS after a chip reset in the march");
        shadow_reset();

        // refuse a start while a lane is enabled
        $display("[%0.1f ns] bist: start with lane 2 enabled", $realtime);
        reg_write(lane_register(2, LANE_CONTROL), 32'h1);
        snapshot_map();
        reg_write(REG_BIST_CONTROL, 32'h1);
        check_status_bit(BIST_REFUSED, 1'b1, "bist: STATUS.BIST_REFUSED with a lane enabled");
        compare_snapshot("bist: refused start", 32'h1 << BIST_REFUSED);
        expect_true("bist: bist_done rose on a refused start", bist_done === 1'b0);
        reg_write(REG_STATUS, 32'h1 << BIST_REFUSED);
        reg_write(lane_register(2, LANE_CONTROL), 32'h0);
        check_register(REG_STATUS, 32'h0, 32'h3F, "bist: STATUS after clearing BIST_REFUSED");

        // run the test
        reg_write(REG_IRQ_ENABLE, 32'h100);
        $display("[%0.1f ns] bist: start", $realtime);
        done_cycle = 0;
        fork
            begin
                @(posedge bist_done);
                done_cycle = cycle();
            end
        join_none
        begin
            begin
                reg_write(REG_BIST_CONTROL, 32'h1);
                start_cycle = spi_end_cycle;
                check_status_bit(BIST_BUSY, 1'b1, "bist: STATUS.BIST_BUSY while running");
                check_register(REG_BIST_STATUS, 32'h0, 32'h3, "bist: BIST_STATUS while running");
                check_register(TRACK_BASE + 16'h0040, 32'h0, 32'hFFFF_FFFF, "bist: unmapped read after the track window");
                check_register(TRACK_BASE + 16'h0041, 32'h0, 32'hFFFF_FFFF, "bist: unmapped read after the track window");
                check_register(TRACK_BASE + 16'h007F, 32'h0, 32'hFFFF_FFFF, "bist: unmapped read after the track window");
                check_status_bit(HOST_ERROR, 1'b0, "bist: STATUS.HOST_ERROR after unmapped reads");
                check_register(ACCUM_BASE + 16'h0123, BAD_WORD, 32'hFFFF_FFFF, "bist: accumulator read while running");
                check_register(HISTORY_BASE + 16'h0456, BAD_WORD, 32'hFFFF_FFFF, "bist: history read while running");
                check_register(TRACK_BASE + 16'h0021, BAD_WORD, 32'hFFFF_FFFF, "bist: track read while running");
                check_status_bit(HOST_ERROR, 1'b1, "bist: STATUS.HOST_ERROR after a window read");
                reg_write(lane_register(0, LANE_CONTROL), 32'h1);
                check_register(lane_register(0, LANE_CONTROL), 32'h0, 32'h1, "bist: lane enable while running");
                expect_true("bist: bist_done before the run ended", bist_done === 1'b0);

                // release a datapath reset just before the end
                reg_write(REG_CONTROL, 32'h1);
                wait_cycles(start_cycle + BIST_RUN_CYCLES - DATAPATH_RELEASE_LEAD - (spi_end_cycle - spi_start_cycle) -
                            cycle());
                $display("[%0.1f ns] bist: release the datapath reset near the end", $realtime);
                reg_write(REG_CONTROL, 32'h0);
                release_cycle = spi_end_cycle;
            end
            for (int count = 0; count < 300 && bist_done !== 1'b1; count++) begin
                wait_cycles(100);
            end
        end
        expect_true("bist: bist_done did not rise within 30,000 cycles of the start", bist_done === 1'b1);
        if (bist_done === 1'b1) begin
            $display("[%0.1f ns] bist: done after %0d cycles", $realtime, done_cycle - start_cycle);
            $display("FIGURE bist_cycles %0d", done_cycle - start_cycle);
            expect_true($sformatf("bist: the datapath reset was released %0d cycles before bist_done, not in the last 64",
                                  done_cycle - release_cycle),
                        done_cycle > release_cycle && done_cycle - release_cycle < 64);
        end
        wait_cycles(8);
        expect_true("bist: bist_fail is set", bist_fail === 1'b0);
        expect_true("bist: irq did not follow IRQ_STATUS.BIST_DONE", irq === 1'b1);
        check_register(REG_BIST_STATUS, 32'h1, 32'h7FF, "bist: BIST_STATUS at the end");
        check_register(REG_IRQ_STATUS, 32'h100, 32'h1FF, "bist: IRQ_STATUS at the end");
        check_register(REG_STATUS, 32'h1 << HOST_ERROR, 32'h3F, "bist: STATUS at the end");
        check_register(lane_register(0, LANE_CONTROL), 32'h0, 32'h1, "bist: lane enable refused while running");
        reg_write(REG_IRQ_STATUS, 32'h100);
        reg_write(REG_STATUS, 32'h1 << HOST_ERROR);
        check_register(REG_IRQ_STATUS, 32'h0, 32'h1FF, "bist: IRQ_STATUS after clearing BIST_DONE");
        check_register(REG_STATUS, 32'h0, 32'h3F, "bist: STATUS after clearing HOST_ERROR");
        expect_true("bist: irq still high after the clear", irq === 1'b0);
        reg_write(REG_IRQ_ENABLE, 32'h0);

        // expect a cleared track table
        spi_frame(SPI_READ, TRACK_BASE, 64);
        for (int word = 0; word < 64; word++) begin
            expect_bits($sformatf("bist: track word %0d after the run", word), spi_words[word], 32'h0, 32'hFFFF_FFFF);
        end
        check_march_contents("bist: after the run");

        // repeat the sweep, which must match a run from reset
        run_case("sweep", 1'b0, 1'b1);
        check_case_flags("sweep after bist", 1'b0);
        expect_true("bist: bist_done fell during the sweep", bist_done === 1'b1);
        check_register(REG_BIST_STATUS, 32'h1, 32'h7FF, "bist: BIST_STATUS after the sweep");

        // refuse a start with the case's lanes enabled
        reg_write(REG_BIST_CONTROL, 32'h1);
        check_status_bit(BIST_REFUSED, 1'b1, "bist: STATUS.BIST_REFUSED with lanes enabled");
        check_register(REG_BIST_STATUS, 32'h1, 32'h7FF, "bist: BIST_STATUS after a refused start");
        expect_true("bist: bist_done fell on a refused start", bist_done === 1'b1);

        // run again with a track read in the clear pass
        $display("[%0.1f ns] bist: second run", $realtime);
        run_cycles = done_cycle - start_cycle;
        for (int lane = 0; lane < 4; lane++) begin
            reg_write(lane_register(lane, LANE_CONTROL), 32'h0);
        end
        reg_write(REG_STATUS, 32'h1 << BIST_REFUSED);
        reg_write(REG_BIST_CONTROL, 32'h1);
        start_cycle = spi_end_cycle;
        expect_true("bist: bist_done still high after the second start", bist_done === 1'b0);
        wait_cycles(start_cycle + run_cycles - CLEAR_READ_LEAD - cycle());
        reg_read(TRACK_BASE + 16'h0011, value);
        expect_true($sformatf("bist: track read in the clear pass gave 0x%08h, neither the march pattern nor zero", value),
                    value === 32'h0 || value === march_pattern(TRACK_BASE + 16'h0011));
        for (int count = 0; count < 300 && bist_done !== 1'b1; count++) begin
            wait_cycles(100);
        end
        expect_true("bist: bist_done did not rise after the second start", bist_done === 1'b1);
        wait_cycles(8);
        expect_true("bist: bist_fail is set after the second run", bist_fail === 1'b0);
        check_register(REG_BIST_STATUS, 32'h1, 32'h7FF, "bist: BIST_STATUS after the second run");
        check_register(REG_STATUS, 32'h0, 32'h3F, "bist: STATUS after the second run");
        spi_frame(SPI_READ, TRACK_BASE, 64);
        for (int word = 0; word < 64; word++) begin
            expect_bits($sformatf("bist: track word %0d after the second run", word), spi_words[word], 32'h0,
                        32'hFFFF_FFFF);
        end
        check_march_contents("bist: after the second run");

        // run a third time for one-word reads next to the windows
        $display("[%0.1f ns] bist: third run, reads next to the windows", $realtime);
        reg_write(REG_BIST_CONTROL, 32'h1);
        expect_true("bist: bist_done still high after the third start", bist_done === 1'b0);
        window_edge_read(ACCUM_BASE - 16'h1, 1);
        window_edge_read(HISTORY_BASE - 16'h1, 1);
        window_edge_read(TRACK_BASE - 16'h1, 1);
        window_edge_read(HISTORY_BASE + 16'h0321, 1);
        window_edge_read(ACCUM_BASE - 16'h1, 2);
        window_edge_read(TRACK_BASE + 16'h003F, 1);
        for (int count = 0; count < 300 && bist_done !== 1'b1; count++) begin
            wait_cycles(100);
        end
        expect_true("bist: bist_done did not rise after the third start", bist_done === 1'b1);
        wait_cycles(8);
        reg_write(REG_STATUS, 32'h1 << HOST_ERROR);
        check_register(REG_STATUS, 32'h0, 32'h3F, "bist: STATUS after the third run");
    endtask

    // With +sram_fault every macro model has a stuck read bit, on port B
    // alone for the two-port banks, so that only the march's second
    // background can find their fault. With +sram_pattern_fault every model
    // has a read bit that fails only inside a word of equal bits, on port A
    // alone for the two-port banks, so that only the solid background can
    // find it there. Each run must find its fault in all nine macros.
    task automatic test_bist_fault(input string fault);
        string       macro_names [0:8];
        logic [31:0] value;

        macro_names = '{"u_samples0", "u_samples1", "u_fft0", "u_fft1", "u_accum0", "u_accum1", "u_history0",
                        "u_history1", "u_tracks"};
        power_on_reset();
        expect_true($sformatf("%s: the run needs +%s", test_name, fault), $test$plusargs(fault) != 0);

        // start right after a strip history read
        reg_write(REG_IRQ_ENABLE, 32'h100);
        reg_read(HISTORY_BASE + 16'h0400, value);
        $display("[%0.1f ns] %s: start with a faulty read bit in every macro", $realtime, test_name);
        reg_write(REG_BIST_CONTROL, 32'h1);
        check_status_bit(BIST_BUSY, 1'b1, $sformatf("%s: STATUS.BIST_BUSY while running", test_name));
        for (int count = 0; count < 300 && bist_done !== 1'b1; count++) begin
            wait_cycles(100);
        end
        expect_true($sformatf("%s: bist_done did not rise within 30,000 cycles of the start", test_name), bist_done === 1'b1);
        $display("[%0.1f ns] %s: done", $realtime, test_name);

        // expect every fail bit
        wait_cycles(8);
        expect_true($sformatf("%s: bist_fail is low", test_name), bist_fail === 1'b1);
        expect_true($sformatf("%s: irq did not follow IRQ_STATUS.BIST_DONE", test_name), irq === 1'b1);
        reg_read(REG_BIST_STATUS, value);
        expect_bits($sformatf("%s: BIST_STATUS.DONE and FAIL", test_name), value, 32'h3, 32'h3);
        for (int index = 0; index < 9; index++) begin
            expect_bits($sformatf("%s: BIST_STATUS fail bit of %s", test_name, macro_names[index]), value,
                        32'h1 << (2 + index), 32'h1 << (2 + index));
        end
        expect_bits($sformatf("%s: BIST_STATUS reserved bits", test_name), value, 32'h0, 32'hFFFF_F800);
        check_status_bit(BIST_BUSY, 1'b0, $sformatf("%s: STATUS.BIST_BUSY after the run", test_name));

        // clear the result with a chip reset
        chip_reset(200.0);
        expect_true($sformatf("%s: bist_done or bist_fail after the chip reset", test_name), bist_done === 1'b0 && bist_fail === 1'b0);
        wait_after_reset();
        check_register(REG_BIST_STATUS, 32'h0, 32'hFFFF_FFFF, $sformatf("%s: BIST_STATUS after the chip reset", test_name));
    endtask

    // Register access over SPI, with no ADC samples flowing
    task automatic test_spi();
        logic [15:0] writable [0:13];
        logic [15:0] read_only [0:15];
        logic [15:0] unmapped [0:17];
        logic [31:0] value;
        logic [31:0] pattern;
        logic [15:0] address;
        logic [7:0]  commands [0:7];
        int          decim_in [0:7];
        int          decim_out [0:7];

        writable = '{REG_CONTROL, REG_IRQ_ENABLE, REG_DECIM_LOG2, REG_FRAMES_PER_STRIP, REG_SECONDS, REG_FE_CONTROL,
                     REG_TRACK_CONFIG, 16'(LANE_CONTROL), 16'(START_SECOND), 16'(REPEAT_SECONDS), 16'(START_OFFSET),
                     16'(SWEEP_FRAMES), 16'(FREQ_START), 16'(RATE)};
        read_only = '{REG_ID, REG_SAMPLE_COUNT, REG_FE_APPLIED, REG_BIST_STATUS, REG_OVERRANGE_COUNT,
                      REG_DROPPED_PEAKS, REG_LOST_FRAMES, REG_PAUSED_FRAMES, REG_MUF, REG_MUF + 16'd3,
                      REG_STRIP_COUNT, REG_STRIP_COUNT + 16'd3, REG_FFT_CYCLES, lane_register(1, LANE_STATUS),
                      lane_register(3, NEXT_START), REG_STATUS};
        unmapped = '{16'h001B, 16'h001F, 16'h0080, 16'h00FF, 16'h0109, 16'h014F, 16'h0200, 16'h0800, 16'h0FFF,
                     16'h1800, 16'h1FFF, 16'h2800, 16'h2FFF, 16'h3040, 16'h3FFF, 16'h4000, 16'h8000, 16'hFFFF};
        commands = '{8'h00, 8'h01, 8'h04, 8'h06, 8'h0B, 8'h42, 8'h83, 8'hFF};
        decim_in = '{0, 3, 4, 12, 13, 15, 7, 32'hFFFF_FFF5};
        decim_out = '{4, 4, 4, 12, 12, 12, 7, 5};

        power_on_reset();
        shadow_reset();

        // keep the ADC still from here, after its reset has been released
        wait_cycles(200);
        adc_gate = 1'b0;

        $display("[%0.1f ns] spi: reset values", $realtime);
        check_register_map("reset values");
        foreach (unmapped[index]) begin
            check_register(unmapped[index], 32'h0, 32'hFFFF_FFFF, "spi: unmapped read");
        end
        spi_frame(SPI_READ, TRACK_BASE, 64);
        for (int word = 0; word < 64; word++) begin
            expect_bits($sformatf("spi: track word %0d after reset", word), spi_words[word], 32'h0, 32'hFFFF_FFFF);
        end

        // write every register back to back
        for (int round = 0; round < 5; round++) begin
            $display("[%0.1f ns] spi: write round %0d", $realtime, round);
            for (int lane = -1; lane < 4; lane++) begin
                foreach (writable[index]) begin
                    if ((lane < 0) != (index < 7)) begin
                        continue;
                    end
                    address = lane < 0 ? writable[index] : lane_register(lane, int'(writable[index]));
                    case (round)
                        0: pattern = 32'hFFFF_FFFF;
                        1: pattern = 32'h0000_0000;
                        2: pattern = 32'h5A5A_5A5A ^ {address, address};
                        default: pattern = next_random();
                    endcase
                    if (address == REG_CONTROL) begin
                        pattern[0] = 1'b0;
                    end
                    shadow_reg_write(address, pattern);
                end
            end
            check_register_map($sformatf("write round %0d", round));
        end

        // clamp DECIM_LOG2 and FRAMES_PER_STRIP
        foreach (decim_in[index]) begin
            reg_write(REG_DECIM_LOG2, 32'(decim_in[index]));
            check_register(REG_DECIM_LOG2, 32'(decim_out[index]), 32'hFFFF_FFFF, $sformatf("spi: DECIM_LOG2 written %0d", decim_in[index]));
        end
        shadow_write(REG_DECIM_LOG2, 32'(decim_in[7]));
        foreach (decim_in[index]) begin
            pattern = index == 0 ? 32'h0 : (index == 1 ? 32'h100 : 32'(index * 37));
            shadow_reg_write(REG_FRAMES_PER_STRIP, pattern);
            check_register(REG_FRAMES_PER_STRIP, expect_global[REG_FRAMES_PER_STRIP], 32'hFFFF_FFFF,
                           $sformatf("spi: FRAMES_PER_STRIP written 0x%0h", pattern));
        end

        // write the read-only registers
        $display("[%0.1f ns] spi: writes to read-only registers", $realtime);
        foreach (read_only[index]) begin
            shadow_reg_write(read_only[index], 32'hFFFF_FFF8);
        end
        check_register_map("after writes to read-only registers");

        // write and read bursts
        $display("[%0.1f ns] spi: bursts", $realtime);
        for (int word = 0; word < 6; word++) begin
            spi_words[word] = next_random();
            shadow_write(lane_register(2, START_SECOND + word), spi_words[word]);
        end
        spi_frame(SPI_WRITE, lane_register(2, START_SECOND), 6);
        for (int word = 0; word < 4; word++) begin
            spi_words[word] = next_random();
            shadow_write(REG_IRQ_ENABLE + 16'(word), spi_words[word]);
        end
        spi_frame(SPI_WRITE, REG_IRQ_ENABLE, 4);
        check_register_map("after burst writes");

        // cut a write word short
        spi_words[0] = 32'h0000_0123;
        spi_words[1] = 32'h0000_0006;
        spi_cut = 24 + 32 + 16;
        spi_frame(SPI_WRITE, REG_IRQ_ENABLE, 2);
        shadow_write(REG_IRQ_ENABLE, 32'h0000_0123);
        spi_words[0] = 32'h0000_0055;
        spi_cut = 24 + 31;
        spi_frame(SPI_WRITE, REG_IRQ_ENABLE, 1);
        spi_cut = -1;
        check_register_map("after cut writes");

        // send other commands
        foreach (commands[index]) begin
            spi_words[0] = 32'hFFFF_FFFF;
            spi_words[1] = 32'hFFFF_FFFF;
            spi_frame(commands[index], REG_IRQ_ENABLE, 2);
            spi_frame(commands[index], lane_register(0, START_SECOND), 1);
        end
        check_register_map("after other commands");

        // wrap the address and write the windows
        spi_words[0] = 32'hFFFF_FFFF;
        spi_words[1] = 32'h1234_5678;
        spi_frame(SPI_WRITE, 16'hFFFF, 2);
        spi_words[0] = 32'hFFFF_FFFF;
        spi_words[1] = 32'hFFFF_FFFF;
        spi_frame(SPI_WRITE, TRACK_BASE, 2);
        spi_frame(SPI_READ, 16'hFFFF, 3);
        expect_bits("spi: burst read at 0xFFFF", spi_words[0], 32'h0, 32'hFFFF_FFFF);
        expect_bits("spi: burst read wrapped to ID", spi_words[1], ID_VALUE, 32'hFFFF_FFFF);
        expect_bits("spi: burst read wrapped to CONTROL", spi_words[2], expect_global[REG_CONTROL], 32'hFFFF_FFFF);
        spi_frame(SPI_READ, TRACK_BASE, 2);
        expect_bits("spi: track word 0 after a write", spi_words[0], 32'h0, 32'hFFFF_FFFF);
        expect_bits("spi: track word 1 after a write", spi_words[1], 32'h0, 32'hFFFF_FFFF);
        check_register_map("after wrapped and window writes");

        // clear STATUS.BIST_REFUSED
        $display("[%0.1f ns] spi: STATUS clear", $realtime);
        for (int lane = 0; lane < 4; lane++) begin
            shadow_reg_write(lane_register(lane, LANE_CONTROL), lane == 3 ? 32'h1 : 32'h0);
        end
        reg_write(REG_BIST_CONTROL, 32'h1);
        expect_global[REG_STATUS] = 32'h1 << BIST_REFUSED;
        check_register_map("after a refused BIST start");
        shadow_reg_write(REG_STATUS, 32'h0000_0003);
        shadow_reg_write(REG_STATUS, 32'hFFFF_FFF8);
        check_register(REG_STATUS, 32'h1 << BIST_REFUSED, ~(32'h1 << DATAPATH_BUSY), "spi: STATUS after clears of other bits");
        shadow_reg_write(REG_STATUS, 32'h1 << BIST_REFUSED);
        check_register(REG_STATUS, 32'h0, ~(32'h1 << DATAPATH_BUSY), "spi: STATUS after clearing BIST_REFUSED");
        expect_true("spi: bist_done after a refused start", bist_done === 1'b0);
        shadow_reg_write(lane_register(3, LANE_CONTROL), 32'h0);

        // hold the datapath in reset
        $display("[%0.1f ns] spi: datapath reset", $realtime);
        shadow_reg_write(REG_FE_CONTROL, 32'h0);
        shadow_reg_write(REG_CONTROL, 32'h1);
        mask_global[REG_STATUS] = ~((32'h1 << TRACK_CLEAR_BUSY) | (32'h1 << DATAPATH_BUSY));
        check_register_map("during a datapath reset");
        shadow_reg_write(REG_SECONDS, 32'h0000_0777);
        shadow_reg_write(REG_CONTROL, 32'h0);
        mask_global[REG_STATUS] = ~(32'h1 << DATAPATH_BUSY);
        check_register_map("after a datapath reset");

        // count samples after a PPS edge
        $display("[%0.1f ns] spi: sample counts", $realtime);
        pps_and_samples(OVERRANGE, 100);
        wait_samples_done();
        wait_cycles(40);
        expect_global[REG_SECONDS] += 1;
        expect_global[REG_SAMPLE_COUNT] = 32'd100;
        mask_global[REG_SAMPLE_COUNT] = 32'hFFFF_FFFF;
        expect_global[REG_OVERRANGE_COUNT] = 32'd100;
        check_register_map("after 100 overrange samples");
        shadow_reg_write(REG_OVERRANGE_COUNT, 32'h0000_1234);
        pps_and_samples(RANDOM, 50);
        wait_samples_done();
        wait_cycles(40);
        expect_global[REG_SECONDS] += 1;
        expect_global[REG_SAMPLE_COUNT] = 32'd50;
        check_register_map("after 50 samples in range");

        // write a register with the SPI slave on clk
        $display("[%0.1f ns] spi: write frame in test mode", $realtime);
        reg_write(lane_register(3, FREQ_START), 32'h0);
        test_mode_write(lane_register(3, FREQ_START), 32'h5A3C_96E1);
        check_register(lane_register(3, FREQ_START), 32'h5A3C_96E1, 32'hFFFF_FFFF, "spi: FREQ_START written in test mode");
    endtask

    // The test clock mux gives the SPI slave clk, and the test reset holds
    // its frame state, so the bits follow clk from the first rising edge in
    // test mode. test_mode changes while clk is low to avoid an extra edge,
    // and falls before a second data word can end.
    task automatic test_mode_write(input logic [15:0] address, input logic [31:0] data);
        logic [55:0] frame;
        frame = {SPI_WRITE, address, data};
        @(negedge clk);
        test_mode = 1'b1;
        for (int index = 0; index < 56; index++) begin
            spi_mosi = frame[55 - index];
            @(negedge clk);
        end
        spi_mosi = 1'b0;
        repeat (16) @(negedge clk);
        test_mode = 1'b0;
        wait_cycles(8);
    endtask

    // Front-end changes between strips
    localparam int FE_FRAME = 8192;

    longint fe_change_cycle [0:15];
    logic [3:0] fe_change_value [0:15];
    int fe_change_count = 0;

    task automatic watch_fe_pins();
        logic [3:0] previous;
        previous = {fe_atten, fe_band};
        forever begin
            @(fe_band or fe_atten);
            if ({fe_atten, fe_band} !== previous && rst_n === 1'b1) begin
                if (fe_change_count < 16) begin
                    fe_change_cycle[fe_change_count] = cycle();
                    fe_change_value[fe_change_count] = {fe_atten, fe_band};
                end
                fe_change_count++;
                $display("[%0.1f ns] fe: pins now band %0d atten %0d", $realtime, fe_band, fe_atten);
            end
            previous = {fe_atten, fe_band};
        end
    endtask

    function automatic longint sample_cycle(input int index);
        return first_capture_cycle + 2 * longint'(index);
    endfunction

    // Front-end changes with frames waiting or lost

    // Index of the ADC sample of a sweep at which the lane delivers sample
    // 509 of the frame before, which begins the frame
    function automatic int frame_begin_sample(input int offset, input int decim, input int frame);
        return offset + ((512 * (frame - 1) + 509) << decim) + (1 << decim) - 1;
    endfunction

    function automatic int frame_end_sample(input int offset, input int decim, input int frame);
        return offset + ((512 * (frame + 1)) << decim) - 1;
    endfunction

    task automatic check_link_frames(input string what, input int link, input int strips, input int paused,
                                     input int lost);
        check_register(REG_STRIP_COUNT + 16'(link), 32'(strips), 32'hFFFF,
                       $sformatf("%s: STRIP_COUNT of link %0d", what, link));
        check_register(REG_PAUSED_FRAMES, 32'(paused) << (8 * link), 32'hFF << (8 * link),
                       $sformatf("%s: PAUSED_FRAMES of link %0d", what, link));
        check_register(REG_LOST_FRAMES, 32'(lost) << (8 * link), 32'hFF << (8 * link),
                       $sformatf("%s: LOST_FRAMES of lane %0d", what, link));
    endtask

    // Expect one pin change, to the value given, between the two cycles
    function automatic void expect_one_fe_move(input string what, input logic [3:0] value, input longint after_cycle,
                                               input string after_event, input longint before_cycle,
                                               input string before_event);
        string moved;
        expect_true($sformatf("%s: %0d pin changes, expected 1", what, fe_change_count), fe_change_count == 1);
        if (fe_change_count >= 1) begin
            moved = $sformatf("pins moved %0d cycles after %s and %0d cycles before %s", fe_change_cycle[0] - after_cycle,
                              after_event, before_cycle - fe_change_cycle[0], before_event);
            $display("[%0.1f ns] %s: %s", $realtime, what, moved);
            expect_bits($sformatf("%s: applied value", what), 32'(fe_change_value[0]), 32'(value), 32'hF);
            expect_true($sformatf("%s: %s", what, moved),
                        fe_change_cycle[0] > after_cycle && fe_change_cycle[0] < before_cycle);
        end
    endfunction

    task automatic fe_case_setup(input int decim, input int frames_per_strip);
        fe_change_count = 0;
        reg_write(REG_SECONDS, 32'd3);
        reg_write(REG_DECIM_LOG2, 32'(decim));
        reg_write(REG_FRAMES_PER_STRIP, 32'(frames_per_strip));
    endtask

    // Lane 1 starts a frame and 435 samples after lane 0 and loses its odd
    // frames behind it. Its strip closes at frame 2, lane 0's strip 2 at
    // frame 5, and lane 1's frame 4 is complete and queued when the pins move.
    task automatic fe_completed_frame();
        localparam int LATE = 435;
        string what;
        int    offset;

        what = "fe: completed frame";
        $display("[%0.1f ns] %s: lanes 0 and 1", $realtime, what);
        fe_case_setup(4, 2);
        extend_watchdog(3.0e5);

        // start lane 1 behind lane 0
        offset = FE_FRAME + LATE;
        configure_lane(0, 32'd4, 0, 8, 32'h0200_0000, 32'h0);
        configure_lane(1, 32'd4, offset, 5, 32'h0300_0000, 32'h0);
        pps_and_samples(FRONT_END, 8 * FE_FRAME + 256);

        // stage the change in lane 0's strip 2
        wait_samples(FE_FRAME * 57 / 10);
        check_register(REG_STRIP_COUNT, 32'd2, 32'hFFFF, {what, ": STRIP_COUNT of link 0 before the change"});
        check_register(REG_STRIP_COUNT + 16'd1, 32'd1, 32'hFFFF, {what, ": STRIP_COUNT of link 1 before the change"});
        reg_write(REG_FE_CONTROL, 32'h8);
        $display("[%0.1f ns] %s: FE_CONTROL 0x8 staged", $realtime, what);
        check_status_bit(FE_PENDING, 1'b1, {what, ": FE_PENDING with link 0 inside a strip"});
        wait_samples_done();
        wait_cycles(12000);

        // expect the move after lane 1's frame 4
        expect_one_fe_move(what, 4'h8, sample_cycle(frame_end_sample(offset, 4, 4)),
                           "lane 1's frame 4 ended", sample_cycle(frame_begin_sample(0, 4, 7)),
                           "lane 0's frame 7 began");

        // expect lane 1's frame 4 paused
        check_link_frames(what, 0, 4, 1, 0);
        check_link_frames(what, 1, 1, 1, 2);

        // expect the muted input alone in lane 0's resumed strip
        spi_frame(SPI_READ, HISTORY_BASE + 16'h0180 + 16'd96, 32);
        for (int word = 0; word < 32; word++) begin
            expect_bits($sformatf("%s: history link 0 slot 3 bins %0d to %0d", what, 384 + 4 * word, 387 + 4 * word),
                        spi_words[word], 32'h0, 32'hFFFF_FFFF);
        end
    endtask

    // Lanes 2 and 3 start together and lane 3 loses its odd frames. Lane 3's
    // sweep ends at its lost frame 3, in the cycles in which lane 2's frame 3
    // completes, and that is when the pins move.
    task automatic fe_same_cycle_frame();
        string what;

        what = "fe: frame completed with the move";
        $display("[%0.1f ns] %s: lanes 2 and 3", $realtime, what);
        fe_case_setup(4, 3);
        extend_watchdog(3.0e5);

        // start lanes 2 and 3 together
        configure_lane(2, 32'd4, 0, 4, 32'h0200_0000, 32'h0);
        configure_lane(3, 32'd4, 0, 4, 32'h0300_0000, 32'h0);
        pps_and_samples(FRONT_END, 4 * FE_FRAME + 256);

        // stage the change in link 3's strip
        wait_samples(FE_FRAME * 7 / 2);
        check_register(REG_STRIP_COUNT + 16'd2, 32'd1, 32'hFFFF, {what, ": STRIP_COUNT of link 2 before the change"});
        check_register(REG_STRIP_COUNT + 16'd3, 32'd0, 32'hFFFF, {what, ": STRIP_COUNT of link 3 before the change"});
        reg_write(REG_FE_CONTROL, 32'h6);
        $display("[%0.1f ns] %s: FE_CONTROL 0x6 staged", $realtime, what);
        check_status_bit(FE_PENDING, 1'b1, {what, ": FE_PENDING with link 3 inside a strip"});
        wait_samples_done();
        wait_cycles(12000);

        // expect the move with lane 2's frame 3 still queued
        // Its copy and FFT take about 3,000 cycles, so a move within 1,000
        // cycles of the frame end finds it waiting.
        expect_one_fe_move(what, 4'h6, sample_cycle(frame_end_sample(0, 4, 3)),
                           "both frame 3s ended", sample_cycle(frame_end_sample(0, 4, 3)) + 1000,
                           "the 1,000-cycle limit");

        // expect lane 2's frame 3 paused
        check_link_frames(what, 2, 1, 1, 0);
        check_link_frames(what, 3, 0, 0, 2);
    endtask

    // Lane 3 starts a frame after lane 1, ends each frame with it and loses
    // its odd frames. The pins move after its frame 6 closes strip 1, and
    // frame 8 begins after them, behind the lost frame 7. Only frame 8
    // carries a tone, 100 bins above the lane frequency, so the strip that
    // holds it shows the tone.
    localparam logic [31:0] LOST_FREQ = 32'h0400_0000;
    localparam int          TONE_BIN  = 100;

    function automatic void lost_frame_tone();
        mode_count = 1;
        mode_link[0] = 3;
        mode_delay[0] = 0;
        mode_amplitude[0] = 3000;
        mode_first[0] = 8;
        mode_last[0] = 8;
        for (int link = 0; link < 4; link++) begin
            link_offset[link] = 0;
            link_freq_start[link] = LOST_FREQ;
            link_rate[link] = 32'h0;
        end
        link_offset[3] = FE_FRAME;
        link_freq_start[3] = LOST_FREQ + 32'(TONE_BIN) * 32'h0008_0000;
        case_decim = 4;
    endfunction

    // Highest level in four history words from the given bin on
    task automatic strip_peak(input int link, input int slot, input int bin, output int level);
        spi_frame(SPI_READ, HISTORY_BASE + 16'(512 * link + 128 * slot + bin / 4), 4);
        level = 0;
        for (int word = 0; word < 4; word++) begin
            for (int part = 0; part < 4; part++) begin
                if (int'(spi_words[word][8 * part +: 8]) > level) begin
                    level = int'(spi_words[word][8 * part +: 8]);
                end
            end
        end
    endtask

    task automatic fe_after_lost_frame();
        string what;
        int    level;

        what = "fe: lost frame";
        $display("[%0.1f ns] %s: lanes 1 and 3", $realtime, what);
        fe_case_setup(4, 2);
        extend_watchdog(4.0e5);

        // start lane 3 behind lane 1
        lost_frame_tone();
        configure_lane(1, 32'd4, 0, 12, LOST_FREQ, 32'h0);
        configure_lane(3, 32'd4, FE_FRAME, 11, LOST_FREQ, 32'h0);
        pps_and_samples(SWEEP, 12 * FE_FRAME + 256);

        // stage the change in link 3's strip 1
        wait_samples(FE_FRAME * 66 / 10);
        check_register(REG_STRIP_COUNT + 16'd1, 32'd3, 32'hFFFF, {what, ": STRIP_COUNT of link 1 before the change"});
        check_register(REG_STRIP_COUNT + 16'd3, 32'd1, 32'hFFFF, {what, ": STRIP_COUNT of link 3 before the change"});
        reg_write(REG_FE_CONTROL, 32'h4);
        $display("[%0.1f ns] %s: FE_CONTROL 0x4 staged", $realtime, what);
        check_status_bit(FE_PENDING, 1'b1, {what, ": FE_PENDING with link 3 inside a strip"});
        wait_samples_done();
        wait_cycles(15000);

        // expect the move before lane 3's frame 8
        expect_one_fe_move(what, 4'h4, sample_cycle(frame_end_sample(FE_FRAME, 4, 6)), "lane 3's frame 6 ended",
                           sample_cycle(frame_begin_sample(FE_FRAME, 4, 8)), "lane 3's frame 8 began");

        // expect link 3 to resume at frame 8
        check_link_frames(what, 1, 5, 3, 0);
        check_link_frames(what, 3, 3, 0, 5);

        // expect frame 8's tone in strip 2 alone
        strip_peak(3, 2, TONE_BIN - 8, level);
        expect_true($sformatf("%s: frame 8's tone in strip 2 of link 3 at level %0d", what, level), level >= 160);
        strip_peak(3, 1, TONE_BIN - 8, level);
        expect_true($sformatf("%s: strip 1 of link 3 near the tone bin at level %0d", what, level), level < 100);
    endtask

    task automatic test_fe();
        logic [31:0] seconds;
        logic [31:0] lane_status;
        longint      close_cycle;
        logic [31:0] paused;
        int          resumed_frame;
        longint      resumed_cycle;

        power_on_reset();
        fork
            watch_fe_pins();
        join_none
        read_seconds(seconds);
        reg_write(REG_DECIM_LOG2, 32'd4);
        reg_write(REG_FRAMES_PER_STRIP, 32'd4);

        // start link 1 2.5 frames behind link 0
        configure_lane(0, seconds + 1, 0, 14, 32'h0200_0000, 32'h0);
        configure_lane(1, seconds + 1, 5 * FE_FRAME / 2, 8, 32'h0300_0000, 32'h0);
        pps_and_samples(FRONT_END, 14 * FE_FRAME + 256);

        // stage a change while both links are inside a strip
        wait_samples(FE_FRAME * 785 / 100);
        reg_write(REG_FE_CONTROL, 32'h6);
        check_status_bit(FE_PENDING, 1'b1, "fe: FE_PENDING after the first write");
        check_register(REG_FE_APPLIED, 32'h0, 32'hF, "fe: FE_APPLIED while staged");
        check_register(REG_FE_CONTROL, 32'h6, 32'hF, "fe: FE_CONTROL holds the staged value");
        wait_samples(FE_FRAME * 95 / 10);
        check_status_bit(FE_PENDING, 1'b1, "fe: FE_PENDING while link 0 pauses");
        reg_write(REG_FE_CONTROL, 32'h9);
        check_register(REG_FE_APPLIED, 32'h0, 32'hF, "fe: FE_APPLIED after the second write");
        expect_true("fe: pins changed before every link closed its strip", fe_change_count == 0);

        // expect it after link 1 closes its strip at its frame 7
        wait_samples(FE_FRAME * 1075 / 100);
        check_status_bit(FE_PENDING, 1'b0, "fe: FE_PENDING after every link closed");
        check_register(REG_FE_APPLIED, 32'h9, 32'hF, "fe: FE_APPLIED after the first change");
        close_cycle = sample_cycle(5 * FE_FRAME / 2 + 8 * FE_FRAME - 1);
        expect_true($sformatf("fe: %0d pin changes by link 1's close, expected 1", fe_change_count), fe_change_count == 1);
        if (fe_change_count >= 1) begin
            expect_bits("fe: first applied value", 32'(fe_change_value[0]), 32'h9, 32'hF);
            expect_true($sformatf("fe: first change %0d cycles after the frame end of link 1's close",
                                  fe_change_cycle[0] - close_cycle),
                        fe_change_cycle[0] > close_cycle && fe_change_cycle[0] < close_cycle + 10000);
        end

        // stage one while only link 0 runs, in its last strip
        wait_samples(FE_FRAME * 125 / 10);
        reg_write(REG_FE_CONTROL, 32'h3);
        check_status_bit(FE_PENDING, 1'b1, "fe: FE_PENDING with one link idle");
        wait_samples_done();
        wait_cycles(20000);
        close_cycle = sample_cycle(14 * FE_FRAME - 1);
        expect_true($sformatf("fe: %0d pin changes by link 0's last close, expected 2", fe_change_count), fe_change_count == 2);
        if (fe_change_count >= 2) begin
            expect_bits("fe: second applied value", 32'(fe_change_value[1]), 32'h3, 32'hF);
            expect_true($sformatf("fe: second change %0d cycles after the frame end of link 0's close",
                                  fe_change_cycle[1] - close_cycle),
                        fe_change_cycle[1] > close_cycle && fe_change_cycle[1] < close_cycle + 10000);
        end
        check_register(REG_FE_APPLIED, 32'h3, 32'hF, "fe: FE_APPLIED after the second change");

        // apply one with every link idle
        reg_write(REG_FE_CONTROL, 32'hC);
        check_status_bit(FE_PENDING, 1'b0, "fe: FE_PENDING with every link idle");
        check_register(REG_FE_APPLIED, 32'hC, 32'hF, "fe: FE_APPLIED with every link idle");
        expect_true("fe: pins do not show the third value", fe_change_count == 3 && {fe_atten, fe_band} == 4'hC);

        // count the paused frames 8 to 10 of link 0, frame 10 begun before the pins moved
        check_register(REG_PAUSED_FRAMES, 32'h0000_0003, 32'hFFFF_FFFF, "fe: PAUSED_FRAMES");
        reg_read(REG_PAUSED_FRAMES, paused);
        resumed_frame = 8 + int'(paused[7:0]);
        resumed_cycle = sample_cycle((512 * resumed_frame - 1) * 16);
        expect_true($sformatf("fe: link 0 resumed at frame %0d, whose CIC input starts %0d cycles after the first change",
                              resumed_frame, resumed_cycle - fe_change_cycle[0]),
                    resumed_cycle > fe_change_cycle[0]);

        // expect the muted input alone in the resumed strip, with the DC beat near bin 448
        spi_frame(SPI_READ, HISTORY_BASE + 16'h0100 + 16'd96, 32);
        for (int word = 0; word < 32; word++) begin
            expect_bits($sformatf("fe: history link 0 slot 2 bins %0d to %0d", 384 + 4 * word, 387 + 4 * word),
                        spi_words[word], 32'h0, 32'hFFFF_FFFF);
        end
        check_register(REG_STRIP_COUNT, 32'd3, 32'hFFFF, "fe: STRIP_COUNT of link 0");
        check_register(REG_STRIP_COUNT + 16'd1, 32'd2, 32'hFFFF, "fe: STRIP_COUNT of link 1");
        check_register(REG_LOST_FRAMES, 32'h0, 32'hFFFF_FFFF, "fe: LOST_FRAMES");

        // keep a 4097-frame sweep running past its first frame
        $display("[%0.1f ns] fe: sweep of 4097 frames", $realtime);
        read_seconds(seconds);
        reg_write(REG_FRAMES_PER_STRIP, 32'd1);
        configure_lane(0, seconds + 1, 0, 4097, 32'h0200_0000, 32'h0);
        pps_and_samples(QUIET, 3 * FE_FRAME / 2);
        wait_samples_done();
        wait_cycles(6000);
        reg_read(lane_register(0, LANE_STATUS), lane_status);
        expect_bits("fe: LANE_STATUS.ACTIVE of the 4097-frame sweep after one frame", lane_status, 32'h1, 32'h1);
        expect_true($sformatf("fe: frame number %0d of the 4097-frame sweep, expected 1", lane_status[31:16]),
                    lane_status[31:16] == 16'd1);

        // stop it with the lane enable
        reg_write(lane_register(0, LANE_CONTROL), 32'h0);
        wait_cycles(200);
        check_register(lane_register(0, LANE_STATUS), 32'h0, 32'h1, "fe: LANE_STATUS.ACTIVE after the lane enable cleared");
        $display("[%0.1f ns] fe: 4097-frame sweep checked", $realtime);

        // start a one-frame sweep on lane 2
        $display("[%0.1f ns] fe: start condition during a sweep", $realtime);
        read_seconds(seconds);
        configure_lane(2, seconds + 1, 0, 1, 32'h0300_0000, 32'h0);
        reg_write(lane_register(2, REPEAT_SECONDS), 32'd3);
        pps_and_samples(QUIET, FE_FRAME / 2);
        wait_samples_done();
        check_register(lane_register(2, NEXT_START), seconds + 4, 32'hFFFF_FFFF, "fe: NEXT_START after the sweep start");
        check_register(lane_register(2, LANE_STATUS), 32'h1, 32'h7, "fe: LANE_STATUS of lane 2 half way through its sweep");

        // meet it with the next start
        reg_write(REG_SECONDS, seconds + 3);
        pps_and_samples(QUIET, FE_FRAME / 2 + 64);
        wait_samples_done();
        wait_cycles(15000);
        check_register(lane_register(2, LANE_STATUS), 32'h2, 32'h7, "fe: LANE_STATUS.START_MISSED after a start during the sweep");
        check_register(lane_register(2, NEXT_START), seconds + 4, 32'hFFFF_FFFF, "fe: NEXT_START kept by a missed start");
        check_register(REG_STRIP_COUNT + 16'd2, 32'd1, 32'hFFFF, "fe: STRIP_COUNT of link 2 after a missed start");

        // clear START_MISSED after OVERRUN
        reg_write(lane_register(2, LANE_STATUS), 32'h4);
        check_register(lane_register(2, LANE_STATUS), 32'h2, 32'h7, "fe: LANE_STATUS after an OVERRUN clear");
        reg_write(lane_register(2, LANE_STATUS), 32'h2);
        check_register(lane_register(2, LANE_STATUS), 32'h0, 32'h7, "fe: LANE_STATUS after a START_MISSED clear");
        reg_write(lane_register(2, LANE_CONTROL), 32'h0);

        // stage changes with frames queued or lost, each from a chip reset
        chip_reset(200.0);
        wait_after_reset();
        fe_completed_frame();
        chip_reset(200.0);
        wait_after_reset();
        fe_same_cycle_frame();
        chip_reset(200.0);
        wait_after_reset();
        fe_after_lost_frame();
    endtask

    task automatic test_overrun();
        logic [31:0] lost;
        logic [31:0] lane_status;
        bit          any_lost;
        power_on_reset();
        reg_write(REG_IRQ_ENABLE, 32'h0F0);
        run_case("overrun", 1'b0, 1'b0);
        check_case_flags("overrun", 1'b0);
        reg_read(REG_LOST_FRAMES, lost);
        any_lost = lost != 32'h0;
        expect_true("overrun: no lane lost a frame", any_lost);
        expect_true("overrun: irq does not show the OVERRUN interrupt", irq === any_lost);

        // clear the sticky bits
        for (int lane = 0; lane < 4; lane++) begin
            reg_write(lane_register(lane, LANE_STATUS), 32'h4);
            reg_read(lane_register(lane, LANE_STATUS), lane_status);
            expect_bits($sformatf("overrun: LANE_STATUS of lane %0d after the clear", lane), lane_status, 32'h0, 32'h6);
        end
        reg_write(REG_IRQ_STATUS, 32'h0F0);
        check_register(REG_IRQ_STATUS, 32'h0, 32'h0F0, "overrun: IRQ_STATUS after the clear");
        wait_cycles(8);
        expect_true("overrun: irq after the clear", irq === 1'b0);
        check_register(REG_LOST_FRAMES, lost, 32'hFFFF_FFFF, "overrun: LOST_FRAMES kept after the clear");
        reg_write(REG_IRQ_ENABLE, 32'h0);
    endtask

    // A constant full-scale input gives bin 0 a power of about 2^28 in every
    // frame after the first, so a strip of 17 frames passes 2^32.
    task automatic full_scale_strip();
        logic [31:0] seconds;
        int          samples;
        $display("[%0.1f ns] strong: full-scale DC strip", $realtime);
        for (int lane = 0; lane < 4; lane++) begin
            reg_write(lane_register(lane, LANE_CONTROL), 32'h0);
        end
        reg_write(REG_OVERRANGE_COUNT, 32'h0);
        read_seconds(seconds);
        reg_write(REG_DECIM_LOG2, 32'd4);
        reg_write(REG_FRAMES_PER_STRIP, 32'd17);
        configure_lane(0, seconds + 1, 0, 17, 32'h0, 32'h0);
        samples = 17 * 8192 + 64;
        extend_watchdog(2.0 * real'(samples) + 1.0e5);
        pps_and_samples(OVERRANGE, samples);
        wait_samples_done();
        wait_cycles(15000);
        check_register(REG_STRIP_COUNT, 32'h1, 32'hFFFF, "strong: STRIP_COUNT of link 0 after the DC strip");
        check_register(ACCUM_BASE, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "strong: accumulator of bin 0 saturated");
        check_register(HISTORY_BASE, 32'h0000_00FF, 32'h0000_00FF, "strong: level of bin 0 at 2^32 - 1");
        check_register(REG_OVERRANGE_COUNT, 32'h0000_FFFF, 32'hFFFF_FFFF, "strong: OVERRANGE_COUNT saturated");
        check_register(REG_SAMPLE_COUNT, 32'(samples), 32'h03FF_FFFF, "strong: SAMPLE_COUNT after the DC strip");
        check_register(lane_register(0, LANE_STATUS), 32'h0, 32'h7, "strong: LANE_STATUS of lane 0 after the DC strip");
    endtask

    task automatic test_strong();
        power_on_reset();
        run_case("strong", 1'b0, 1'b1);
        check_case_flags("strong", 1'b0);
        full_scale_strip();
    endtask

    task automatic test_host();
        power_on_reset();
        run_case("workload", 1'b1, 1'b0);
        check_window_reads();
        check_case_flags("host", 1'b0);
        partner_reads_during_passes();
    endtask

    // ------------------------------------------------------------------
    // Sweep that follows a completed sweep

    localparam int          SWEEPS_OFFSET  = 50;
    localparam int          SWEEPS_SAMPLES = SWEEPS_OFFSET + 8192 + 64;
    localparam logic [31:0] SWEEPS_FREQ    = 32'h0400_0000;

    // A tone of 3,000 LSB, 40.5 bins above the lane frequency, that runs on
    // into the frame after the sweep
    function automatic void sweeps_tone();
        mode_count = 1;
        mode_link[0] = 0;
        mode_delay[0] = 0;
        mode_amplitude[0] = 3000;
        mode_first[0] = 0;
        mode_last[0] = 1;
        link_offset[0] = SWEEPS_OFFSET;
        link_freq_start[0] = SWEEPS_FREQ + 32'h0144_0000;
        link_rate[0] = 32'h0;
        case_decim = 4;
    endfunction

    // Run lane 0's next one-frame sweep on the given input, which goes on
    // 64 samples past the sweep, and wait for its strip to close
    task automatic sweeps_run(input int kind, input string what);
        $display("[%0.1f ns] sweeps: %s", $realtime, what);
        reg_write(REG_IRQ_STATUS, 32'h1);
        pps_and_samples(kind, SWEEPS_SAMPLES);
        wait_samples_done();
        wait_cycles(5000);
        check_register(lane_register(0, LANE_STATUS), 32'h0, 32'h7, $sformatf("sweeps: LANE_STATUS after the %s", what));
        check_register(REG_IRQ_STATUS, 32'h1, 32'h1, $sformatf("sweeps: IRQ_STATUS.STRIP of link 0 after the %s", what));
        check_register(REG_STRIP_COUNT, 32'h1, 32'hFFFF, $sformatf("sweeps: STRIP_COUNT after the %s", what));
    endtask

    task automatic test_sweeps();
        int nonzero;
        power_on_reset();
        reg_write(REG_DECIM_LOG2, 32'd4);
        reg_write(REG_FRAMES_PER_STRIP, 32'd1);
        reg_write(REG_SECONDS, 32'd50);
        configure_lane(0, 32'd51, SWEEPS_OFFSET, 1, SWEEPS_FREQ, 32'h0);
        reg_write(lane_register(0, REPEAT_SECONDS), 32'd1);
        sweeps_tone();

        sweeps_run(SWEEP, "first sweep, with a tone");
        check_register(lane_register(0, NEXT_START), 32'd52, 32'hFFFF_FFFF, "sweeps: NEXT_START after the first sweep");

        // expect nothing from a zero input
        sweeps_run(QUIET, "second sweep, on a zero input");
        spi_frame(SPI_READ, ACCUM_BASE, 512);
        nonzero = 0;
        for (int bin = 0; bin < 512; bin++) begin
            check_count++;
            if (spi_words[bin] !== 32'h0) begin
                nonzero++;
                if (nonzero <= 8) begin
                    report_error($sformatf("sweeps: accumulator lane 0 bin %0d read 0x%08h after the zero sweep, expected 0",
                                           bin, spi_words[bin]));
                end
            end
        end
        $display("[%0.1f ns] sweeps: %0d of 512 accumulator bins nonzero after the zero sweep", $realtime, nonzero);
        expect_true($sformatf("sweeps: %0d of 512 accumulator bins nonzero after the zero sweep", nonzero), nonzero == 0);
    endtask

    // ------------------------------------------------------------------
    // Resets

    task automatic reset_values_check(input string what);
        shadow_reset();
        check_register_map(what);
    endtask

    task automatic random_configuration();
        reg_write(REG_IRQ_ENABLE, next_random());
        reg_write(REG_TRACK_CONFIG, next_random());
        reg_write(REG_FE_CONTROL, next_random());
        reg_write(REG_SECONDS, next_random() & 32'h0000_FFFF);
        spi_words[0] = next_random();
        spi_words[1] = next_random();
        spi_words[2] = next_random();
        spi_words[3] = next_random() & 32'h0000_00FF;
        spi_words[4] = next_random();
        spi_words[5] = next_random();
        spi_frame(SPI_WRITE, lane_register(2, START_SECOND), 6);
        reg_write(lane_register(2, LANE_CONTROL), 32'h1);
        spi_words[3] = next_random() & 32'h0000_00FF;
        spi_frame(SPI_WRITE, lane_register(3, START_SECOND), 6);
    endtask

    task automatic test_resets();
        logic [31:0] value;
        logic [31:0] irq_enable;
        int          nonzero;

        power_on_reset();
        random_configuration();

        // reset the chip during traffic and a burst read
        $display("[%0.1f ns] resets: chip reset in mid-traffic", $realtime);
        start_traffic(4, 40000);
        wait_samples(11800);
        spi_frame(SPI_READ, HISTORY_BASE, 8);
        nonzero = 0;
        for (int word = 0; word < 8; word++) begin
            nonzero += (spi_words[word] != 32'h0) ? 1 : 0;
        end
        expect_true("resets: strip 0 of link 0 is empty before the reset, so the check proves nothing", nonzero > 0);
        fork
            spi_frame(SPI_READ, HISTORY_BASE, 16);
            begin
                while (spi_bit < 150) begin
                    #(5.0);
                end
                #(7.0);
                rst_n = 1'b0;
                #(1.0);
                expect_true("resets: outputs during chip reset",
                            irq === 1'b0 && fe_band === 2'b00 && fe_atten === 2'b00 && bist_done === 1'b0 &&
                            bist_fail === 1'b0 && spi_miso === 1'b0);
                #(199.0);
                rst_n = 1'b1;
                release_time = $realtime;
                spi_abort = 1'b1;
            end
        join
        wait_after_reset();
        reset_values_check("first access after chip reset");

        // send frames during a chip reset
        fork
            chip_reset(7000.0);
            begin
                #(100.0);
                reg_write(REG_IRQ_ENABLE, 32'h1FF);
                spi_frame(SPI_READ, REG_ID, 1);
                expect_bits("resets: read during chip reset", spi_words[0], 32'h0, 32'hFFFF_FFFF);
            end
        join
        wait_after_reset();
        check_register(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "resets: write during chip reset");
        wait_samples_done();
        quiet_sweep_check("after chip reset");

        // reset the datapath during traffic
        $display("[%0.1f ns] resets: datapath reset in mid-traffic", $realtime);
        reg_write(REG_TRACK_CONFIG, 32'h0003_0530);
        reg_write(REG_IRQ_ENABLE, 32'h0A5);
        reg_write(REG_FE_CONTROL, 32'h6);
        start_traffic(4, 40000);
        wait_samples(12600);
        check_register(REG_STRIP_COUNT, 32'h1, 32'hFFFF, "resets: STRIP_COUNT of link 0 before the datapath reset");
        reg_write(REG_CONTROL, 32'h1);
        check_register(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "resets: CONTROL during the datapath reset");
        check_register(REG_SAMPLE_COUNT, 32'h0, 32'h03FF_FFFF, "resets: samples are discarded during the datapath reset");
        check_register(REG_LOST_FRAMES, 32'h0, 32'hFFFF_FFFF, "resets: LOST_FRAMES cleared");
        check_register(REG_STRIP_COUNT, 32'h0, 32'hFFFF, "resets: STRIP_COUNT cleared");
        check_register(REG_MUF, 32'h0, 32'hFFFF_FFFF, "resets: MUF cleared");
        check_register(lane_register(0, LANE_STATUS), 32'h0, 32'hFFFF_0007, "resets: LANE_STATUS of lane 0 cleared");
        check_register(lane_register(1, LANE_STATUS), 32'h0, 32'hFFFF_0007, "resets: LANE_STATUS of lane 1 cleared");
        check_register(lane_register(0, LANE_CONTROL), 32'h1, 32'h1, "resets: lane 0 keeps ENABLE");
        check_register(lane_register(1, START_OFFSET), 32'd4096, 32'hFFFF_FFFF, "resets: lane 1 keeps START_OFFSET");
        check_register(lane_register(0, FREQ_START), 32'h0400_0000, 32'hFFFF_FFFF, "resets: lane 0 keeps FREQ_START");
        check_register(REG_DECIM_LOG2, 32'd4, 32'hFFFF_FFFF, "resets: DECIM_LOG2 kept");
        check_register(REG_FRAMES_PER_STRIP, 32'd1, 32'hFFFF_FFFF, "resets: FRAMES_PER_STRIP kept");
        check_register(REG_TRACK_CONFIG, 32'h0003_0530, 32'hFFFF_FFFF, "resets: TRACK_CONFIG kept");
        check_register(REG_IRQ_ENABLE, 32'h0A5, 32'hFFFF_FFFF, "resets: IRQ_ENABLE kept");
        check_register(REG_FE_CONTROL, 32'h6, 32'hFFFF_FFFF, "resets: FE_CONTROL kept");
        reg_write(lane_register(0, LANE_CONTROL), 32'h0);
        reg_write(lane_register(1, LANE_CONTROL), 32'h0);
        reg_write(REG_CONTROL, 32'h0);
        check_register(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "resets: first access after the datapath reset");
        check_status_bit(FIFO_OVERFLOW, 1'b0, "resets: STATUS.FIFO_OVERFLOW after the datapath reset");
        reg_read(REG_SAMPLE_COUNT, value);
        expect_true("resets: samples are counted again after the datapath reset", value[25:0] != 26'h0);
        stop_samples();
        reg_write(REG_IRQ_ENABLE, 32'h0);
        quiet_sweep_check("after datapath reset");

        // cut frames at every bit during traffic
        $display("[%0.1f ns] resets: frames cut at every bit", $realtime);
        start_traffic(4, 45000);
        irq_enable = 32'h0000_0155;
        reg_write(REG_IRQ_ENABLE, irq_enable);
        for (int cut = 1; cut <= 56; cut++) begin
            spi_cut = cut;
            reg_write(REG_IRQ_ENABLE, ~irq_enable);
            spi_cut = -1;
            if (cut == 56) begin
                irq_enable = ~irq_enable & 32'h1FF;
            end
            check_register(REG_IRQ_ENABLE, irq_enable, 32'hFFFF_FFFF, $sformatf("resets: write cut after %0d bits", cut));
        end
        for (int cut = 1; cut < 64; cut++) begin
            spi_cut = cut;
            spi_frame(SPI_READ, REG_ID, 1);
            spi_cut = -1;
            check_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, $sformatf("resets: read after a read cut after %0d bits", cut));
        end
        wait_samples_done();
        wait_cycles(20000);
        check_register(REG_STRIP_COUNT, 32'd4, 32'hFFFF, "resets: STRIP_COUNT of link 0 after cut frames");
        check_register(REG_STRIP_COUNT + 16'd1, 32'd4, 32'hFFFF, "resets: STRIP_COUNT of link 1 after cut frames");
        check_register(REG_LOST_FRAMES, 32'h0, 32'hFFFF_FFFF, "resets: LOST_FRAMES after cut frames");
        reg_write(lane_register(0, LANE_CONTROL), 32'h0);
        reg_write(lane_register(1, LANE_CONTROL), 32'h0);

        // reset the chip in each cycle after a write
        $display("[%0.1f ns] resets: chip reset after a write, cycle by cycle", $realtime);
        for (int delay = 0; delay < 10; delay++) begin
            fork
                reg_write(REG_IRQ_ENABLE, 32'h1A5);
                begin
                    @(spi_final_edge);
                    repeat (delay) @(posedge clk);
                    #(1.0);
                    chip_reset(200.0);
                end
            join
            wait_after_reset();
            spi_frame(SPI_READ, REG_ID, 8);
            expect_bits($sformatf("resets: ID, reset %0d cycles after a write", delay), spi_words[0], ID_VALUE, 32'hFFFF_FFFF);
            expect_bits($sformatf("resets: IRQ_ENABLE, reset %0d cycles after a write", delay), spi_words[4], 32'h0, 32'hFFFF_FFFF);
            expect_bits($sformatf("resets: DECIM_LOG2, reset %0d cycles after a write", delay), spi_words[5], 32'd12, 32'hFFFF_FFFF);
            expect_bits($sformatf("resets: SECONDS, reset %0d cycles after a write", delay), spi_words[7], 32'h0, 32'hFFFF_FFFF);
        end

        // reset in each phase of the ADC crossing
        $display("[%0.1f ns] resets: resets in each phase of the ADC crossing", $realtime);
        for (int phase = 0; phase < 8; phase++) begin
            pps_and_samples(RANDOM, 1000000);
            wait_samples(200);
            @(adc_rise_slot);
            #(real'(phase) * period_ns / 4.0);
            reg_write(REG_CONTROL, 32'h1);
            reg_write(REG_CONTROL, 32'h0);
            stop_samples();
            check_sample_path(64, $sformatf("datapath reset in phase %0d", phase));
        end
        for (int phase = 0; phase < 8; phase++) begin
            pps_and_samples(RANDOM, 1000000);
            wait_samples(200);
            @(adc_rise_slot);
            #(real'(phase) * period_ns / 4.0);
            chip_reset(200.0);
            stop_samples();
            wait_after_reset();
            check_sample_path(64, $sformatf("chip reset in phase %0d", phase));
        end

        // apply all three resets together
        $display("[%0.1f ns] resets: all resets together", $realtime);
        start_traffic(4, 30000);
        wait_samples(13000);
        reg_write(REG_CONTROL, 32'h1);
        fork
            spi_frame(SPI_READ, REG_ID, 4);
            begin
                while (spi_bit < 20) begin
                    #(5.0);
                end
                #(5.0);
                spi_abort = 1'b1;
                chip_reset(200.0);
            end
        join
        stop_samples();
        wait_after_reset();
        reset_values_check("first access after all resets");
        check_sample_path(64, "after all resets");
        reg_write(REG_IRQ_ENABLE, 32'h055);
        check_register(REG_IRQ_ENABLE, 32'h055, 32'hFFFF_FFFF, "resets: write after all resets");
    endtask

    // ------------------------------------------------------------------
    // Main

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("cases=%s", case_folder));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("adc_phase_ns=%f", adc_phase_ns));
        void'($value$plusargs("period_ns=%f", period_ns));
        random_state = random_state ^ 32'(seed * 32'h9E37_79B9);
        if (random_state == 32'h0) begin
            random_state = 32'h1;
        end
        build_sine_table();
        shadow_reset();
        extend_watchdog(1.0e6);
        fork
            drive_clock();
            drive_adc_clock();
            watchdog();
            spi_server();
        join_none
        $display("caracara_tb: test %s, clk %0.3f ns, adc_clk %0.3f ns at +%0.2f ns, ADC data +%0.2f ns, seed %0d",
                 test_name, period_ns, 2.0 * period_ns, adc_phase_ns, adc_data_delay_ns, seed);
        case (test_name)
            "workload": test_workload();
            "sweep": test_sweep();
            "bist": test_bist();
            "bist_fault": test_bist_fault("sram_fault");
            "bist_pattern": test_bist_fault("sram_pattern_fault");
            "spi": test_spi();
            "host": test_host();
            "resets": test_resets();
            "overrun": test_overrun();
            "fe": test_fe();
            "strong": test_strong();
            "sweeps": test_sweeps();
            default: report_error($sformatf("unknown test '%s'", test_name));
        endcase
        finish_run();
    end

endmodule
