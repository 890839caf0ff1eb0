// Caracara-CSR core

module caracara_core #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pps,
    input  logic        adc_clk,
    input  logic [13:0] adc_data,
    input  logic        adc_ovr,
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        irq,
    output logic [1:0]  fe_band,
    output logic [1:0]  fe_atten,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,
    output logic        bist_done,
    output logic        bist_fail
);

    // Scan chains are stitched after placement
    assign scan_out = 4'b0000;

    // Test clock muxes
    logic adc_clk_m;
    logic spi_sck_m;

    clock_mux u_adc_clk_mux (
        .clk0   (adc_clk),
        .clk1   (clk),
        .select (test_mode),
        .clk_out(adc_clk_m)
    );

    clock_mux u_spi_clk_mux (
        .clk0   (spi_sck),
        .clk1   (clk),
        .select (test_mode),
        .clk_out(spi_sck_m)
    );

    // Resets
    logic rst_n_core;
    logic dp_rst_n;
    logic adc_rst_n;
    logic soft_reset;

    reset_sync u_rst_sync (
        .clk       (clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .test_rst_n(rst_n),
        .rst_n     (rst_n_core)
    );

    reset_sync u_dp_rst_sync (
        .clk       (clk),
        .arst_n    (rst_n_core & ~soft_reset),
        .test_mode (test_mode),
        .test_rst_n(rst_n),
        .rst_n     (dp_rst_n)
    );

    reset_sync u_adc_rst_sync (
        .clk       (adc_clk_m),
        .arst_n    (dp_rst_n),
        .test_mode (test_mode),
        .test_rst_n(rst_n),
        .rst_n     (adc_rst_n)
    );

    // ADC capture and FIFO
    logic [14:0] adc_word;
    logic        adc_word_valid;
    logic        fifo_valid;
    logic [14:0] fifo_word;
    logic        fifo_overflow;

    adc_capture u_adc_capture (
        .adc_clk   (adc_clk_m),
        .adc_rst_n (adc_rst_n),
        .adc_data  (adc_data),
        .adc_ovr   (adc_ovr),
        .word      (adc_word),
        .word_valid(adc_word_valid)
    );

    adc_fifo u_adc_fifo (
        .wclk          (adc_clk_m),
        .wrst_n        (adc_rst_n),
        .wdata         (adc_word),
        .wen           (adc_word_valid),
        .rclk          (clk),
        .rrst_n        (dp_rst_n),
        .rdata         (fifo_word),
        .rvalid        (fifo_valid),
        .overflow_pulse(fifo_overflow)
    );

    // Time base
    logic        ts_valid;
    logic [13:0] ts_data;
    logic        ts_ovr;
    logic [31:0] ts_second;
    logic [25:0] ts_index;
    logic [31:0] seconds;
    logic        seconds_we;
    logic [31:0] reg_wdata;

    pps_sync u_pps_sync (
        .clk          (clk),
        .rst_n        (rst_n_core),
        .dp_rst_n     (dp_rst_n),
        .pps          (pps),
        .in_valid     (fifo_valid),
        .in_data      (fifo_word[13:0]),
        .in_ovr       (fifo_word[14]),
        .seconds_we   (seconds_we),
        .seconds_wdata(reg_wdata),
        .ts_valid     (ts_valid),
        .ts_data      (ts_data),
        .ts_ovr       (ts_ovr),
        .ts_second    (ts_second),
        .ts_index     (ts_index),
        .seconds      (seconds)
    );

    // Dechirp lanes
    logic [LANES-1:0]        lane_we;
    logic [3:0]              lane_addr;
    logic [LANES-1:0][31:0]  lane_rdata;
    logic [31:0]             lane_rdata_sel;
    logic [1:0]              lane_rsel;
    logic                    lane_enable_block;
    logic [3:0]              decim_log2;
    logic [LANES-1:0]        lane_overrun;
    logic [LANES-1:0]        lane_enabled;
    logic [LANES-1:0]        lane_active;
    logic [LANES-1:0]        dec_valid;
    logic [LANES-1:0][31:0]  dec_iq;
    logic [LANES-1:0][8:0]   dec_index;
    logic [LANES-1:0][15:0]  dec_frame;
    logic [LANES-1:0]        dec_last_frame;
    logic [LANES-1:0]        sweep_start;
    logic [LANES-1:0]        sweep_abort;

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
        dechirp_lane u_lane (
            .clk         (clk),
            .rst_n       (rst_n_core),
            .dp_rst_n    (dp_rst_n),
            .scan_en     (scan_en),
            .cfg_we      (lane_we[lane]),
            .cfg_addr    (lane_addr),
            .cfg_wdata   (reg_wdata),
            .cfg_rdata   (lane_rdata[lane]),
            .enable_block(lane_enable_block),
            .decim_log2  (decim_log2),
            .ts_valid    (ts_valid),
            .ts_data     (ts_data),
            .ts_second   (ts_second),
            .ts_index    (ts_index),
            .overrun     (lane_overrun[lane]),
            .enabled     (lane_enabled[lane]),
            .active      (lane_active[lane]),
            .out_valid   (dec_valid[lane]),
            .out_iq      (dec_iq[lane]),
            .out_index   (dec_index[lane]),
            .out_frame   (dec_frame[lane]),
            .out_last    (dec_last_frame[lane]),
            .sweep_start (sweep_start[lane]),
            .sweep_abort (sweep_abort[lane])
        );
    end

    // Lane read mux, kept in the lane band
    always_ff @(posedge clk or negedge rst_n_core) begin
        if (!rst_n_core) begin
            lane_rdata_sel <= '0;
        end else begin
            lane_rdata_sel <= lane_rdata[lane_rsel];
        end
    end

    // Macro ports, OR-ed between users that never drive in the same cycle
    logic [1:0]        smp_men_w, smp_wen_w, smp_men_r, smp_ren_r;
    logic [1:0][8:0]   smp_addr_w, smp_addr_r;
    logic [1:0][63:0]  smp_din, smp_bm, smp_dout;

    logic [1:0]        fft_a_men_e, fft_a_men_d, fft_b_men_l, fft_b_men_e;
    logic [1:0][7:0]   fft_a_addr_e, fft_a_addr_d, fft_b_addr_l, fft_b_addr_e;
    logic [1:0][31:0]  fft_b_din_l, fft_b_din_e, fft_a_dout;

    logic [1:0]        acc_men_d, acc_wen_d, acc_men_h;
    logic [1:0][8:0]   acc_addr_d;
    logic [8:0]        acc_addr_h;
    logic [1:0][63:0]  acc_din_d, acc_dout;

    logic [1:0]        his_men_d, his_men_t, his_men_h;
    logic [1:0][8:0]   his_addr_d, his_addr_t;
    logic [8:0]        his_addr_h;
    logic [1:0][63:0]  his_din_d, his_dout;

    logic              trk_men_t, trk_wen_t, trk_men_h;
    logic [5:0]        trk_addr_t, trk_addr_h;
    logic [63:0]       trk_din_t, trk_dout;

    // Sample store
    logic        load_active;
    logic [1:0]  load_lane;
    logic [9:0]  load_addr;
    logic        load_release;
    logic [1:0]  smp_write_next;
    logic        q_valid;
    logic [1:0]  q_lane;
    logic [15:0] q_frame;
    logic        q_first;
    logic        q_last;
    logic        q_stale;
    logic        q_pop;
    logic        writer_busy;
    logic        fe_changing;
    logic [LANES-1:0][7:0] lost_frames;

    sample_writer u_sample_writer (
        .clk          (clk),
        .rst_n        (dp_rst_n),
        .in_valid     (dec_valid),
        .in_iq        (dec_iq),
        .in_index     (dec_index),
        .in_frame     (dec_frame),
        .in_last      (dec_last_frame),
        .sweep_start  (sweep_start),
        .sweep_abort  (sweep_abort),
        .fe_changing  (fe_changing),
        .load_active  (load_active),
        .load_lane    (load_lane),
        .load_addr    (load_addr),
        .load_release (load_release),
        .write_next   (smp_write_next),
        .mem_men      (smp_men_w),
        .mem_wen      (smp_wen_w),
        .mem_addr     (smp_addr_w),
        .mem_din      (smp_din),
        .mem_bm       (smp_bm),
        .q_valid      (q_valid),
        .q_lane       (q_lane),
        .q_frame      (q_frame),
        .q_first      (q_first),
        .q_last       (q_last),
        .q_stale      (q_stale),
        .q_pop        (q_pop),
        .overrun      (lane_overrun),
        .lost_frames  (lost_frames),
        .busy         (writer_busy)
    );

    // Loader, FFT and detector sequencing
    logic        fft_start;
    logic        fft_done;
    logic        fft_busy;
    logic        det_start;
    logic [1:0]  det_lane;
    logic        det_first;
    logic        det_last;
    logic        det_stale;
    logic        det_done;
    logic        loader_busy;
    logic [15:0] fft_cycles;

    fft_loader u_fft_loader (
        .clk          (clk),
        .rst_n        (dp_rst_n),
        .scan_en      (scan_en),
        .q_valid      (q_valid),
        .q_lane       (q_lane),
        .q_frame      (q_frame),
        .q_first      (q_first),
        .q_last       (q_last),
        .q_stale      (q_stale),
        .fe_changing  (fe_changing),
        .q_pop        (q_pop),
        .write_next   (smp_write_next),
        .load_active  (load_active),
        .load_lane    (load_lane),
        .load_addr    (load_addr),
        .load_release (load_release),
        .smp_men      (smp_men_r),
        .smp_ren      (smp_ren_r),
        .smp_addr     (smp_addr_r),
        .smp_dout     (smp_dout),
        .bank_men     (fft_b_men_l),
        .bank_addr    (fft_b_addr_l),
        .bank_din     (fft_b_din_l),
        .fft_start    (fft_start),
        .fft_done     (fft_done),
        .det_start    (det_start),
        .det_lane     (det_lane),
        .det_first    (det_first),
        .det_last     (det_last),
        .det_stale    (det_stale),
        .det_done     (det_done),
        .busy         (loader_busy)
    );

    fft_engine u_fft_engine (
        .clk        (clk),
        .rst_n      (dp_rst_n),
        .scan_en    (scan_en),
        .start      (fft_start),
        .done       (fft_done),
        .busy       (fft_busy),
        .cycles     (fft_cycles),
        .rd_men     (fft_a_men_e),
        .rd_addr    (fft_a_addr_e),
        .rd_dout    (fft_a_dout),
        .wr_men     (fft_b_men_e),
        .wr_addr    (fft_b_addr_e),
        .wr_din     (fft_b_din_e)
    );

    // Detector and tracker
    logic        host_slot_next;
    logic        det_slot_ahead;
    logic        trk_slot_ahead;
    logic [7:0]  frames_per_strip;
    logic [19:0] track_config;
    logic        fe_write;
    logic        fe_pending;
    logic [3:0]  fe_applied;
    logic        quarter_en;
    logic        close_valid;
    logic        close_ready;
    logic [1:0]  close_link;
    logic [15:0] close_strip;
    logic        close_first;
    logic        det_busy;
    logic [LANES-1:0]       strip_event;
    logic [LANES-1:0][15:0] strip_count;
    logic [LANES-1:0][7:0]  paused_frames;

    // Copy the slot announcement beside each datapath
    // One register in the register file drove both stall inputs across the
    // core and missed setup into the tracker by 0.23 ns (run clean-04). Each
    // copy takes the register's next value under the same reset, so it
    // equals host_slot_ahead in every cycle and is placed with its loads.
    always_ff @(posedge clk or negedge rst_n_core) begin
        if (!rst_n_core) begin
            det_slot_ahead <= 1'b0;
            trk_slot_ahead <= 1'b0;
        end else begin
            det_slot_ahead <= host_slot_next;
            trk_slot_ahead <= host_slot_next;
        end
    end

    detector u_detector (
        .clk             (clk),
        .rst_n           (rst_n_core),
        .dp_rst_n        (dp_rst_n),
        .scan_en         (scan_en),
        .start           (det_start),
        .lane            (det_lane),
        .first           (det_first),
        .last            (det_last),
        .stale           (det_stale),
        .done            (det_done),
        .busy            (det_busy),
        .frames_per_strip(frames_per_strip),
        .host_slot_ahead (det_slot_ahead),
        .fft_men         (fft_a_men_d),
        .fft_addr        (fft_a_addr_d),
        .fft_dout        (fft_a_dout),
        .acc_men         (acc_men_d),
        .acc_wen         (acc_wen_d),
        .acc_addr        (acc_addr_d),
        .acc_din         (acc_din_d),
        .acc_dout        (acc_dout),
        .his_men         (his_men_d),
        .his_addr        (his_addr_d),
        .his_din         (his_din_d),
        .close_valid     (close_valid),
        .close_ready     (close_ready),
        .close_link      (close_link),
        .close_strip     (close_strip),
        .close_first     (close_first),
        .lane_active     (lane_active),
        .fe_write        (fe_write),
        .fe_wdata        (reg_wdata[3:0]),
        .quarter_en      (quarter_en),
        .fe_pending      (fe_pending),
        .fe_changing     (fe_changing),
        .fe_applied      (fe_applied),
        .fe_band         (fe_band),
        .fe_atten        (fe_atten),
        .strip_event     (strip_event),
        .strip_count     (strip_count),
        .paused_frames   (paused_frames)
    );

    logic                   track_clear_busy;
    logic                   trk_busy;
    logic                   bist_busy;
    logic                   bist_finished;
    logic [LANES-1:0][16:0] muf;
    logic [LANES-1:0][7:0]  dropped_peaks;

    tracker u_tracker (
        .clk             (clk),
        .rst_n           (dp_rst_n),
        .scan_en         (scan_en),
        .track_config    (track_config),
        .clear_request   (bist_finished),
        .bist_busy       (bist_busy),
        .clear_busy      (track_clear_busy),
        .busy            (trk_busy),
        .close_valid     (close_valid),
        .close_ready     (close_ready),
        .close_link      (close_link),
        .close_strip     (close_strip),
        .close_first     (close_first),
        .host_slot_ahead (trk_slot_ahead),
        .his_men         (his_men_t),
        .his_addr        (his_addr_t),
        .his_dout        (his_dout),
        .trk_men         (trk_men_t),
        .trk_wen         (trk_wen_t),
        .trk_addr        (trk_addr_t),
        .trk_din         (trk_din_t),
        .trk_dout        (trk_dout),
        .muf             (muf),
        .dropped_peaks   (dropped_peaks)
    );

    // Memory test
    logic        bist_start;
    logic        bist_en;
    logic        bist_valid;
    logic        bist_write;
    logic [8:0]  bist_addr;
    logic        bist_invert;
    logic        bist_checker;
    logic        bist_port;
    logic        bist_clear;
    logic [8:0]  bist_fail_bits;

    mbist_ctrl u_mbist_ctrl (
        .clk        (clk),
        .rst_n      (rst_n_core),
        .scan_en    (scan_en),
        .start      (bist_start),
        .busy       (bist_busy),
        .finished   (bist_finished),
        .bist_en    (bist_en),
        .bist_valid (bist_valid),
        .bist_write (bist_write),
        .bist_addr  (bist_addr),
        .bist_invert(bist_invert),
        .bist_checker(bist_checker),
        .bist_port  (bist_port),
        .bist_clear (bist_clear),
        .fail_bits  (bist_fail_bits),
        .done       (bist_done),
        .fail       (bist_fail)
    );

    // Host interface
    logic        spi_req_toggle;
    logic        spi_req_write;
    logic        spi_req_follow;
    logic [15:0] spi_req_addr;
    logic [31:0] spi_req_wdata;
    logic        spi_ack_toggle;
    logic [31:0] spi_rdata;
    logic        datapath_busy;

    assign datapath_busy = (|lane_enabled) | writer_busy | loader_busy | fft_busy | det_busy | trk_busy;

    spi_slave u_spi_slave (
        .sck         (spi_sck_m),
        .cs_n        (spi_cs_n),
        .mosi        (spi_mosi),
        .miso        (spi_miso),
        .rst_n       (rst_n_core),
        .test_mode   (test_mode),
        .test_rst_n  (rst_n),
        .req_toggle  (spi_req_toggle),
        .req_write   (spi_req_write),
        .req_follow  (spi_req_follow),
        .req_addr    (spi_req_addr),
        .req_wdata   (spi_req_wdata),
        .ack_toggle  (spi_ack_toggle),
        .rdata       (spi_rdata)
    );

    reg_file #(
        .LANES(LANES)
    ) u_reg_file (
        .clk             (clk),
        .rst_n           (rst_n_core),
        .dp_rst_n        (dp_rst_n),
        .scan_en         (scan_en),
        .req_toggle      (spi_req_toggle),
        .req_write       (spi_req_write),
        .req_follow      (spi_req_follow),
        .req_addr        (spi_req_addr),
        .req_wdata       (spi_req_wdata),
        .ack_toggle      (spi_ack_toggle),
        .rdata           (spi_rdata),
        .soft_reset      (soft_reset),
        .decim_log2      (decim_log2),
        .frames_per_strip(frames_per_strip),
        .track_config    (track_config),
        .wdata           (reg_wdata),
        .seconds_we      (seconds_we),
        .seconds         (seconds),
        .sample_count    (ts_index),
        .ovr_sample      (ts_valid & ts_ovr),
        .fifo_overflow   (fifo_overflow),
        .lane_we         (lane_we),
        .lane_addr       (lane_addr),
        .lane_rsel       (lane_rsel),
        .lane_rdata      (lane_rdata_sel),
        .lane_enabled    (lane_enabled),
        .lane_overrun    (lane_overrun),
        .lane_enable_block(lane_enable_block),
        .lost_frames     (lost_frames),
        .fe_write        (fe_write),
        .fe_pending      (fe_pending),
        .fe_applied      (fe_applied),
        .quarter_en      (quarter_en),
        .strip_event     (strip_event),
        .strip_count     (strip_count),
        .paused_frames   (paused_frames),
        .muf             (muf),
        .dropped_peaks   (dropped_peaks),
        .fft_cycles      (fft_cycles),
        .track_clear_busy(track_clear_busy),
        .datapath_busy   (datapath_busy),
        .bist_start      (bist_start),
        .bist_busy       (bist_busy),
        .bist_finished   (bist_finished),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail),
        .bist_fail_bits  (bist_fail_bits),
        .host_slot_next  (host_slot_next),
        .acc_men         (acc_men_h),
        .acc_addr        (acc_addr_h),
        .acc_dout        (acc_dout),
        .his_men         (his_men_h),
        .his_addr        (his_addr_h),
        .his_dout        (his_dout),
        .trk_men         (trk_men_h),
        .trk_addr        (trk_addr_h),
        .trk_dout        (trk_dout),
        .irq             (irq)
    );

    // Sample memories
    logic [1:0]      smp_men;
    logic [1:0][8:0] smp_addr;

    assign smp_men  = smp_men_w | smp_men_r;
    assign smp_addr = smp_addr_w | smp_addr_r;

    sram_sp512x64 u_samples0 (
        .clk(clk),
        .rst_n(rst_n_core),
        .men(smp_men[0]),
        .wen(smp_wen_w[0]),
        .ren(smp_ren_r[0]),
        .addr(smp_addr[0]),
        .din(smp_din[0]),
        .bm(smp_bm[0]),
        .dout(smp_dout[0]),
        .bist_en(bist_en),
        .bist_valid(bist_valid),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_invert(bist_invert),
        .bist_checker(bist_checker),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail_bits[0])
    );

    sram_sp512x64 u_samples1 (
        .clk(clk),
        .rst_n(rst_n_core),
        .men(smp_men[1]),
        .wen(smp_wen_w[1]),
        .ren(smp_ren_r[1]),
        .addr(smp_addr[1]),
        .din(smp_din[1]),
        .bm(smp_bm[1]),
        .dout(smp_dout[1]),
        .bist_en(bist_en),
        .bist_valid(bist_valid),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_invert(bist_invert),
        .bist_checker(bist_checker),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail_bits[1])
    );

    // FFT banks
    sram_dp256x32 u_fft0 (
        .clk(clk),
        .rst_n(rst_n_core),
        .a_men(fft_a_men_e[0] | fft_a_men_d[0]),
        .a_addr(fft_a_addr_e[0] | fft_a_addr_d[0]),
        .a_dout(fft_a_dout[0]),
        .b_men(fft_b_men_l[0] | fft_b_men_e[0]),
        .b_addr(fft_b_addr_l[0] | fft_b_addr_e[0]),
        .b_din(fft_b_din_l[0] | fft_b_din_e[0]),
        .bist_en(bist_en),
        .bist_valid(bist_valid),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_invert(bist_invert),
        .bist_checker(bist_checker),
        .bist_port(bist_port),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail_bits[2])
    );

    sram_dp256x32 u_fft1 (
        .clk(clk),
        .rst_n(rst_n_core),
        .a_men(fft_a_men_e[1] | fft_a_men_d[1]),
        .a_addr(fft_a_addr_e[1] | fft_a_addr_d[1]),
        .a_dout(fft_a_dout[1]),
        .b_men(fft_b_men_l[1] | fft_b_men_e[1]),
        .b_addr(fft_b_addr_l[1] | fft_b_addr_e[1]),
        .b_din(fft_b_din_l[1] | fft_b_din_e[1]),
        .bist_en(bist_en),
        .bist_valid(bist_valid),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_invert(bist_invert),
        .bist_checker(bist_checker),
        .bist_port(bist_port),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail_bits[3])
    );

    // Strip accumulators
    sram_sp512x64 u_accum0 (
        .clk(clk),
        .rst_n(rst_n_core),
        .men(acc_men_d[0] | acc_men_h[0]),
        .wen(acc_wen_d[0]),
        .ren(~acc_wen_d[0]),
        .addr(acc_addr_d[0] | (acc_men_h[0] ? acc_addr_h : 9'd0)),
        .din(acc_din_d[0]),
        .bm({64{1'b1}}),
        .dout(acc_dout[0]),
        .bist_en(bist_en),
        .bist_valid(bist_valid),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_invert(bist_invert),
        .bist_checker(bist_checker),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail_bits[4])
    );

    sram_sp512x64 u_accum1 (
        .clk(clk),
        .rst_n(rst_n_core),
        .men(acc_men_d[1] | acc_men_h[1]),
        .wen(acc_wen_d[1]),
        .ren(~acc_wen_d[1]),
        .addr(acc_addr_d[1] | (acc_men_h[1] ? acc_addr_h : 9'd0)),
        .din(acc_din_d[1]),
        .bm({64{1'b1}}),
        .dout(acc_dout[1]),
        .bist_en(bist_en),
        .bist_valid(bist_valid),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_invert(bist_invert),
        .bist_checker(bist_checker),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail_bits[5])
    );

    // Strip history
    sram_sp512x64 u_history0 (
        .clk(clk),
        .rst_n(rst_n_core),
        .men(his_men_d[0] | his_men_t[0] | his_men_h[0]),
        .wen(his_men_d[0]),
        .ren(~his_men_d[0]),
        .addr(his_addr_d[0] | his_addr_t[0] | (his_men_h[0] ? his_addr_h : 9'd0)),
        .din(his_din_d[0]),
        .bm({64{1'b1}}),
        .dout(his_dout[0]),
        .bist_en(bist_en),
        .bist_valid(bist_valid),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_invert(bist_invert),
        .bist_checker(bist_checker),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail_bits[6])
    );

    sram_sp512x64 u_history1 (
        .clk(clk),
        .rst_n(rst_n_core),
        .men(his_men_d[1] | his_men_t[1] | his_men_h[1]),
        .wen(his_men_d[1]),
        .ren(~his_men_d[1]),
        .addr(his_addr_d[1] | his_addr_t[1] | (his_men_h[1] ? his_addr_h : 9'd0)),
        .din(his_din_d[1]),
        .bm({64{1'b1}}),
        .dout(his_dout[1]),
        .bist_en(bist_en),
        .bist_valid(bist_valid),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_invert(bist_invert),
        .bist_checker(bist_checker),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail_bits[7])
    );

    // Track table
    sram_sp64x64 u_tracks (
        .clk(clk),
        .rst_n(rst_n_core),
        .men(trk_men_t | trk_men_h),
        .wen(trk_wen_t),
        .ren(~trk_wen_t),
        .addr(trk_addr_t | (trk_men_h ? trk_addr_h : 6'd0)),
        .din(trk_din_t),
        .bm({64{1'b1}}),
        .dout(trk_dout),
        .bist_en(bist_en),
        .bist_valid(bist_valid),
        .bist_write(bist_write),
        .bist_addr(bist_addr),
        .bist_invert(bist_invert),
        .bist_checker(bist_checker),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail_bits[8])
    );

endmodule
