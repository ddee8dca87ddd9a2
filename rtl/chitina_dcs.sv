// Chitina-DCS dual-comb line tracking engine.
module chitina_dcs #(
    parameter int FFT_WIDTH = 13
) (
    input  logic        core_clk,
    input  logic        axi_clk,
    input  logic        scan_clk,
    input  logic        core_rst_n,
    input  logic        axi_rst_n,

    input  logic        sample_valid,
    input  logic        sample_frame,
    input  logic [13:0] sample_data,

    output logic        fit_valid,
    output logic [23:0] fit_offset,
    output logic [23:0] fit_spacing,

    input  logic [13:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [13:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int W = FFT_WIDTH;

    // CLOCKS AND RESET
    logic clk;
    logic axi_tree_clk;
    logic rst_n;

    clock_mux u_core_clock_mux (
        .functional_clk (core_clk),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .clk            (clk)
    );

    clock_mux u_axi_clock_mux (
        .functional_clk (axi_clk),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .clk            (axi_tree_clk)
    );

    reset_sync u_core_reset (
        .clk         (clk),
        .reset_in_n  (core_rst_n),
        .scan_mode   (scan_mode),
        .reset_out_n (rst_n)
    );

    // Chains are stitched after synthesis.
    assign scan_out = 8'd0;

    // CONFIGURATION
    logic        cfg_run;
    logic        cfg_hold;
    logic [8:0]  cfg_fft_scale;
    logic [2:0]  cfg_forget;
    logic [15:0] cfg_min_weight;
    logic [23:0] cfg_seed_offset;
    logic [23:0] cfg_seed_spacing;

    // WINDOW
    logic         win_valid;
    logic         win_first;
    logic         win_last;
    logic         win_good;
    logic [W-1:0] win_data;
    logic         run_start;
    logic         acquiring;
    logic         drained;
    logic         tables_free;
    logic         drop_event;
    logic         line_busy;
    logic         fit_busy;
    logic         rotacc_busy;
    logic         tab_req;
    logic         tab_write;
    logic [7:0]   tab_addr;
    logic [31:0]  tab_wdata;
    logic         tab_ack;
    logic [31:0]  tab_rdata;

    window_unit #(
        .FFT_WIDTH (W)
    ) u_window (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .sample_valid (sample_valid),
        .sample_frame (sample_frame),
        .sample_data  (sample_data),
        .cfg_run      (cfg_run),
        .line_busy    (line_busy),
        .fit_busy     (fit_busy),
        .rotacc_busy  (rotacc_busy),
        .tab_req      (tab_req),
        .tab_write    (tab_write),
        .tab_addr     (tab_addr),
        .tab_wdata    (tab_wdata),
        .tab_ack      (tab_ack),
        .tab_rdata    (tab_rdata),
        .win_valid    (win_valid),
        .win_first    (win_first),
        .win_last     (win_last),
        .win_good     (win_good),
        .win_data     (win_data),
        .run_start    (run_start),
        .acquiring    (acquiring),
        .drained      (drained),
        .tables_free  (tables_free),
        .drop_event   (drop_event)
    );

    // FFT
    logic         fft_valid;
    logic         fft_first;
    logic         fft_good;
    logic [W-1:0] fft_re;
    logic [W-1:0] fft_im;
    logic         fft_overflow;
    logic         tw_req;
    logic         tw_write;
    logic [7:0]   tw_addr;
    logic [31:0]  tw_wdata;
    logic         tw_ack;
    logic [31:0]  tw_rdata;

    fft_unit #(
        .FFT_WIDTH (W)
    ) u_fft (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .win_valid     (win_valid),
        .win_first     (win_first),
        .win_last      (win_last),
        .win_good      (win_good),
        .win_data      (win_data),
        .cfg_fft_scale (cfg_fft_scale),
        .tw_req        (tw_req),
        .tw_write      (tw_write),
        .tw_addr       (tw_addr),
        .tw_wdata      (tw_wdata),
        .tw_ack        (tw_ack),
        .tw_rdata      (tw_rdata),
        .fft_valid     (fft_valid),
        .fft_first     (fft_first),
        .fft_good      (fft_good),
        .fft_re        (fft_re),
        .fft_im        (fft_im),
        .fft_overflow  (fft_overflow)
    );

    // LINE PHASE
    logic [23:0] pred_offset;
    logic [23:0] pred_spacing;
    logic [7:0]  pred_turns_offset;
    logic [7:0]  pred_turns_spacing;
    logic        bin_write;
    logic [8:0]  bin_addr;
    logic [31:0] bin_wdata;
    logic        line_valid;
    logic        line_first;
    logic        line_last;
    logic [7:0]  line_k;
    logic [11:0] line_weight;
    logic [24:0] line_phase;
    logic        line_half;
    logic [7:0]  line_turns_offset;
    logic [7:0]  line_turns_spacing;

    line_unit #(
        .FFT_WIDTH (W)
    ) u_line (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .fft_valid          (fft_valid),
        .fft_first          (fft_first),
        .fft_good           (fft_good),
        .fft_re             (fft_re),
        .fft_im             (fft_im),
        .pred_offset        (pred_offset),
        .pred_spacing       (pred_spacing),
        .pred_turns_offset  (pred_turns_offset),
        .pred_turns_spacing (pred_turns_spacing),
        .bin_write          (bin_write),
        .bin_addr           (bin_addr),
        .bin_wdata          (bin_wdata),
        .line_valid         (line_valid),
        .line_first         (line_first),
        .line_last          (line_last),
        .line_k             (line_k),
        .line_weight        (line_weight),
        .line_phase         (line_phase),
        .line_half          (line_half),
        .line_turns_offset  (line_turns_offset),
        .line_turns_spacing (line_turns_spacing),
        .line_busy          (line_busy)
    );

    // FIT
    logic        pass_start;
    logic        pass_half;
    logic [23:0] pass_offset;
    logic [23:0] pass_spacing;
    logic        frame_event;
    logic        singular_event;

    fit_unit u_fit (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .line_valid         (line_valid),
        .line_first         (line_first),
        .line_last          (line_last),
        .line_k             (line_k),
        .line_weight        (line_weight),
        .line_phase         (line_phase),
        .line_half          (line_half),
        .line_turns_offset  (line_turns_offset),
        .line_turns_spacing (line_turns_spacing),
        .run_start          (run_start),
        .cfg_forget         (cfg_forget),
        .cfg_min_weight     (cfg_min_weight),
        .cfg_seed_offset    (cfg_seed_offset),
        .cfg_seed_spacing   (cfg_seed_spacing),
        .pred_offset        (pred_offset),
        .pred_spacing       (pred_spacing),
        .pred_turns_offset  (pred_turns_offset),
        .pred_turns_spacing (pred_turns_spacing),
        .fit_valid          (fit_valid),
        .fit_offset         (fit_offset),
        .fit_spacing        (fit_spacing),
        .pass_start         (pass_start),
        .pass_half          (pass_half),
        .pass_offset        (pass_offset),
        .pass_spacing       (pass_spacing),
        .frame_event        (frame_event),
        .singular_event     (singular_event),
        .fit_busy           (fit_busy)
    );

    // ROTATE-ACCUMULATE
    logic        clear_request;
    logic        clear_pending;
    logic        acc_overflow;
    logic        pass_event;
    logic        acc_req;
    logic [1:0]  acc_select;
    logic [8:0]  acc_addr;
    logic        acc_ack;
    logic [31:0] acc_rdata;

    rotacc_unit #(
        .FFT_WIDTH (W)
    ) u_rotacc (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .bin_write     (bin_write),
        .bin_addr      (bin_addr),
        .bin_wdata     (bin_wdata),
        .pass_start    (pass_start),
        .pass_half     (pass_half),
        .pass_offset   (pass_offset),
        .pass_spacing  (pass_spacing),
        .cfg_hold      (cfg_hold),
        .clear_request (clear_request),
        .acc_req       (acc_req),
        .acc_select    (acc_select),
        .acc_addr      (acc_addr),
        .acc_ack       (acc_ack),
        .acc_rdata     (acc_rdata),
        .clear_pending (clear_pending),
        .acc_overflow  (acc_overflow),
        .pass_event    (pass_event),
        .rotacc_busy   (rotacc_busy)
    );

    // HOST
    host_unit u_host (
        .axi_clk          (axi_tree_clk),
        .clk              (clk),
        .core_rst_n       (core_rst_n),
        .axi_rst_n        (axi_rst_n),
        .scan_mode        (scan_mode),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .acquiring        (acquiring),
        .drained          (drained),
        .tables_free      (tables_free),
        .clear_pending    (clear_pending),
        .fft_overflow     (fft_overflow),
        .acc_overflow     (acc_overflow),
        .fit_valid        (fit_valid),
        .fit_offset       (fit_offset),
        .fit_spacing      (fit_spacing),
        .frame_event      (frame_event),
        .drop_event       (drop_event),
        .singular_event   (singular_event),
        .pass_event       (pass_event),
        .run_start        (run_start),
        .cfg_run          (cfg_run),
        .cfg_hold         (cfg_hold),
        .cfg_fft_scale    (cfg_fft_scale),
        .cfg_forget       (cfg_forget),
        .cfg_min_weight   (cfg_min_weight),
        .cfg_seed_offset  (cfg_seed_offset),
        .cfg_seed_spacing (cfg_seed_spacing),
        .tab_req          (tab_req),
        .tab_write        (tab_write),
        .tab_addr         (tab_addr),
        .tab_wdata        (tab_wdata),
        .tab_ack          (tab_ack),
        .tab_rdata        (tab_rdata),
        .tw_req           (tw_req),
        .tw_write         (tw_write),
        .tw_addr          (tw_addr),
        .tw_wdata         (tw_wdata),
        .tw_ack           (tw_ack),
        .tw_rdata         (tw_rdata),
        .acc_req          (acc_req),
        .acc_select       (acc_select),
        .acc_addr         (acc_addr),
        .acc_ack          (acc_ack),
        .acc_rdata        (acc_rdata),
        .clear_request    (clear_request)
    );

endmodule
