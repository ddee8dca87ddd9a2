// Host interface: AXI4-Lite slave in axi_clk and the bridge to the core domain.
module host_unit (
    input  logic        axi_clk,
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        axi_rst_n,
    input  logic        scan_mode,
    input  logic        rst_n,
    input  logic        scan_en,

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

    input  logic        acquiring,
    input  logic        drained,
    input  logic        tables_free,
    input  logic        clear_pending,
    input  logic        fft_overflow,
    input  logic        acc_overflow,
    input  logic        fit_valid,
    input  logic [23:0] fit_offset,
    input  logic [23:0] fit_spacing,
    input  logic        frame_event,
    input  logic        drop_event,
    input  logic        singular_event,
    input  logic        pass_event,
    input  logic        run_start,

    output logic        cfg_run,
    output logic        cfg_hold,
    output logic [8:0]  cfg_fft_scale,
    output logic [2:0]  cfg_forget,
    output logic [15:0] cfg_min_weight,
    output logic [23:0] cfg_seed_offset,
    output logic [23:0] cfg_seed_spacing,

    output logic        tab_req,
    output logic        tab_write,
    output logic [7:0]  tab_addr,
    output logic [31:0] tab_wdata,
    input  logic        tab_ack,
    input  logic [31:0] tab_rdata,

    output logic        tw_req,
    output logic        tw_write,
    output logic [7:0]  tw_addr,
    output logic [31:0] tw_wdata,
    input  logic        tw_ack,
    input  logic [31:0] tw_rdata,

    output logic        acc_req,
    output logic [1:0]  acc_select,
    output logic [8:0]  acc_addr,
    input  logic        acc_ack,
    input  logic [31:0] acc_rdata,

    output logic        clear_request
);

    // RESETS
    logic axi_reset_n;
    logic core_reset_axi_n;
    logic axi_reset_core_n;

    reset_sync u_axi_reset (
        .clk         (axi_clk),
        .reset_in_n  (axi_rst_n),
        .scan_mode   (scan_mode),
        .reset_out_n (axi_reset_n)
    );

    reset_sync u_bridge_axi_reset (
        .clk         (axi_clk),
        .reset_in_n  (core_rst_n),
        .scan_mode   (scan_mode),
        .reset_out_n (core_reset_axi_n)
    );

    reset_sync u_bridge_core_reset (
        .clk         (clk),
        .reset_in_n  (axi_rst_n),
        .scan_mode   (scan_mode),
        .reset_out_n (axi_reset_core_n)
    );

    // BRIDGE
    logic        req_toggle;
    logic        req_write;
    logic [11:0] req_addr;
    logic [31:0] req_wdata;
    logic        ack_toggle;
    logic        core_ready;
    logic        resp_error;
    logic [31:0] resp_rdata;

    host_axi u_axi (
        .clk              (axi_clk),
        .reset_n          (axi_reset_n),
        .bridge_reset_n   (axi_reset_n && core_reset_axi_n),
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
        .cfg_run          (cfg_run),
        .cfg_hold         (cfg_hold),
        .cfg_fft_scale    (cfg_fft_scale),
        .cfg_forget       (cfg_forget),
        .cfg_min_weight   (cfg_min_weight),
        .cfg_seed_offset  (cfg_seed_offset),
        .cfg_seed_spacing (cfg_seed_spacing),
        .req_toggle       (req_toggle),
        .req_write        (req_write),
        .req_addr         (req_addr),
        .req_wdata        (req_wdata),
        .ack_toggle       (ack_toggle),
        .core_ready       (core_ready),
        .resp_error       (resp_error),
        .resp_rdata       (resp_rdata)
    );

    host_core u_core (
        .clk            (clk),
        .rst_n          (rst_n),
        .bridge_reset_n (rst_n && axi_reset_core_n),
        .scan_en        (scan_en),
        .req_toggle     (req_toggle),
        .req_write      (req_write),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .ack_toggle     (ack_toggle),
        .core_ready     (core_ready),
        .resp_error     (resp_error),
        .resp_rdata     (resp_rdata),
        .acquiring      (acquiring),
        .drained        (drained),
        .tables_free    (tables_free),
        .clear_pending  (clear_pending),
        .fft_overflow   (fft_overflow),
        .acc_overflow   (acc_overflow),
        .fit_valid      (fit_valid),
        .fit_offset     (fit_offset),
        .fit_spacing    (fit_spacing),
        .frame_event    (frame_event),
        .drop_event     (drop_event),
        .singular_event (singular_event),
        .pass_event     (pass_event),
        .run_start      (run_start),
        .tab_req        (tab_req),
        .tab_write      (tab_write),
        .tab_addr       (tab_addr),
        .tab_wdata      (tab_wdata),
        .tab_ack        (tab_ack),
        .tab_rdata      (tab_rdata),
        .tw_req         (tw_req),
        .tw_write       (tw_write),
        .tw_addr        (tw_addr),
        .tw_wdata       (tw_wdata),
        .tw_ack         (tw_ack),
        .tw_rdata       (tw_rdata),
        .acc_req        (acc_req),
        .acc_select     (acc_select),
        .acc_addr       (acc_addr),
        .acc_ack        (acc_ack),
        .acc_rdata      (acc_rdata),
        .clear_request  (clear_request)
    );

endmodule
