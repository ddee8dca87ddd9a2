// AXI4-Lite slave, configuration registers and the AXI half of the bridge.
module host_axi (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        bridge_reset_n,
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

    output logic        cfg_run,
    output logic        cfg_hold,
    output logic [8:0]  cfg_fft_scale,
    output logic [2:0]  cfg_forget,
    output logic [15:0] cfg_min_weight,
    output logic [23:0] cfg_seed_offset,
    output logic [23:0] cfg_seed_spacing,

    output logic        req_toggle,
    output logic        req_write,
    output logic [11:0] req_addr,
    output logic [31:0] req_wdata,
    input  logic        ack_toggle,
    input  logic        core_ready,
    input  logic        resp_error,
    input  logic [31:0] resp_rdata
);

    localparam logic [31:0] BLOCK_ID = 32'h4443_5301;
    localparam logic [1:0]  OKAY = 2'b00;
    localparam logic [1:0]  SLVERR = 2'b10;

    typedef enum logic [2:0] {
        IDLE      = 3'd0,
        HANDSHAKE = 3'd1,
        ACCEPT    = 3'd2,
        WAIT      = 3'd3,
        RESPOND   = 3'd4
    } slave_state_t;

    slave_state_t state;

    // PORT REGISTERS
    logic        awvalid_q;
    logic        wvalid_q;
    logic        arvalid_q;
    logic [11:0] awaddr_q;
    logic [31:0] wdata_q;
    logic [3:0]  wstrb_q;
    logic [11:0] araddr_q;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            awvalid_q <= 1'b0;
            wvalid_q  <= 1'b0;
            arvalid_q <= 1'b0;
        end else begin
            awvalid_q <= s_axi_awvalid;
            wvalid_q  <= s_axi_wvalid;
            arvalid_q <= s_axi_arvalid;
        end
    end

    // Address bits 1:0 are ignored.
    always_ff @(posedge clk) begin
        awaddr_q <= s_axi_awaddr[13:2];
        wdata_q  <= s_axi_wdata;
        wstrb_q  <= s_axi_wstrb;
        araddr_q <= s_axi_araddr[13:2];
    end

    // ARBITRATION
    logic write_waiting;
    logic read_waiting;
    logic take_write;
    logic take_read;
    logic last_read;

    assign write_waiting = awvalid_q && wvalid_q;
    assign read_waiting  = arvalid_q;
    assign take_write    = (state == IDLE) && write_waiting && (!read_waiting || last_read);
    assign take_read     = (state == IDLE) && read_waiting && !take_write;

    // HANDSHAKE CHECK
    // An access acts one cycle after its READY, and only if the VALIDs caught at that edge were
    // still high. A master drops VALID without a handshake only for its reset, which reaches the
    // slave through the synchronizer cycles later.
    logic accepted;
    logic withdrawn;

    assign accepted  = (state == ACCEPT) && (req_write ? (awvalid_q && wvalid_q) : arvalid_q);
    assign withdrawn = (state == ACCEPT) && !accepted;

    // ACCESS REGISTERS
    // They also hold the bridge request until the next access.
    logic strobe_ok;
    logic access_clk;

    clock_gate u_access_gate (
        .clk         (clk),
        .enable      (take_write || take_read),
        .test_enable (scan_en),
        .gated_clk   (access_clk)
    );

    always_ff @(posedge access_clk) begin
        req_write <= take_write;
        req_addr  <= take_write ? awaddr_q : araddr_q;
        req_wdata <= wdata_q;
        strobe_ok <= (wstrb_q == 4'b1111);
    end

    // DECODE
    logic is_id;
    logic is_config;
    logic is_status;
    logic is_command;
    logic is_core_readonly;
    logic is_table;
    logic is_spectrum;
    logic local_access;
    logic local_error;
    logic core_access;

    assign is_id            = (req_addr == 12'h000);
    assign is_config        = (req_addr >= 12'h001) && (req_addr <= 12'h006);
    assign is_status        = (req_addr == 12'h010);
    assign is_command       = (req_addr == 12'h011);
    assign is_core_readonly = (req_addr >= 12'h012) && (req_addr <= 12'h017);
    assign is_table         = (req_addr[11:10] == 2'b00) && (req_addr[9] != req_addr[8]);
    assign is_spectrum      = (req_addr[11:9] == 3'b010) || (req_addr[11:9] == 3'b100);

    assign local_access = is_config || (is_id && !req_write);
    assign core_access  = (req_write && strobe_ok && (is_status || is_command || is_table))
                          || (!req_write && (is_status || is_command || is_core_readonly
                                             || is_table || is_spectrum));
    assign local_error  = !local_access && !core_access;

    // CONFIGURATION REGISTERS
    logic local_write;
    logic config_write;
    logic config_clk;
    logic seed_write;
    logic seed_clk;

    assign local_write  = accepted && req_write && strobe_ok && is_config;
    assign config_write = local_write && (req_addr[2:0] <= 3'd4);
    assign seed_write   = local_write && (req_addr[2:0] >= 3'd5);

    clock_gate u_config_gate (
        .clk         (clk),
        .enable      (config_write || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk) begin
        if (!reset_n) begin
            cfg_run        <= 1'b0;
            cfg_hold       <= 1'b0;
            cfg_fft_scale  <= 9'h1FF;
            cfg_forget     <= 3'd4;
            cfg_min_weight <= 16'd16;
        end else begin
            case (req_addr[2:0])
                3'd1: {cfg_hold, cfg_run} <= req_wdata[1:0];
                3'd2: cfg_fft_scale       <= req_wdata[8:0];
                3'd3: cfg_forget          <= req_wdata[2:0];
                3'd4: cfg_min_weight      <= req_wdata[15:0];
                default: ;
            endcase
        end
    end

    clock_gate u_seed_gate (
        .clk         (clk),
        .enable      (seed_write || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (seed_clk)
    );

    always_ff @(posedge seed_clk) begin
        if (!reset_n) begin
            cfg_seed_offset  <= 24'd0;
            cfg_seed_spacing <= 24'd0;
        end else if (req_addr[2:0] == 3'd5) begin
            cfg_seed_offset <= req_wdata[23:0];
        end else begin
            cfg_seed_spacing <= req_wdata[23:0];
        end
    end

    logic [31:0] local_rdata;

    always_comb begin
        case (req_addr[2:0])
            3'd0:    local_rdata = BLOCK_ID;
            3'd1:    local_rdata = {30'd0, cfg_hold, cfg_run};
            3'd2:    local_rdata = {23'd0, cfg_fft_scale};
            3'd3:    local_rdata = {29'd0, cfg_forget};
            3'd4:    local_rdata = {16'd0, cfg_min_weight};
            3'd5:    local_rdata = {8'd0, cfg_seed_offset};
            default: local_rdata = {8'd0, cfg_seed_spacing};
        endcase
    end

    // BRIDGE REQUEST
    // The request may only cross when the core half is out of reset and the toggles agree.
    logic bridge_open;
    logic bridge_issue;
    logic bridge_lost;

    assign bridge_open  = core_ready && bridge_reset_n && (req_toggle == ack_toggle);
    assign bridge_issue = accepted && core_access && bridge_open;
    assign bridge_lost  = !core_ready || !bridge_reset_n;

    always_ff @(posedge clk) begin
        if (!bridge_reset_n) begin
            req_toggle <= 1'b0;
        end else if (bridge_issue) begin
            req_toggle <= !req_toggle;
        end
    end

    // SLAVE CONTROL
    logic        respond;
    logic        respond_error;
    logic [31:0] respond_rdata;

    always_comb begin
        respond       = 1'b0;
        respond_error = 1'b1;
        respond_rdata = 32'd0;
        if (accepted) begin
            if (local_access && (!req_write || strobe_ok)) begin
                respond       = 1'b1;
                respond_error = 1'b0;
                respond_rdata = local_rdata;
            end else if (local_access || local_error || !bridge_open) begin
                respond = 1'b1;
            end
        end else if (state == WAIT) begin
            if (bridge_lost) begin
                respond = 1'b1;
            end else if (ack_toggle == req_toggle) begin
                respond       = 1'b1;
                respond_error = resp_error;
                respond_rdata = resp_rdata;
            end
        end
    end

    // The response VALID is the only register fed by a pin through logic: it must fall in the
    // cycle after the handshake, which a registered READY would see one cycle too late.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            state         <= IDLE;
            last_read     <= 1'b0;
            s_axi_awready <= 1'b0;
            s_axi_wready  <= 1'b0;
            s_axi_arready <= 1'b0;
            s_axi_bvalid  <= 1'b0;
            s_axi_rvalid  <= 1'b0;
        end else begin
            s_axi_awready <= take_write;
            s_axi_wready  <= take_write;
            s_axi_arready <= take_read;
            case (state)
                IDLE: begin
                    if (take_write || take_read) begin
                        state     <= HANDSHAKE;
                        last_read <= take_read;
                    end
                end
                HANDSHAKE: begin
                    state <= ACCEPT;
                end
                ACCEPT, WAIT: begin
                    if (withdrawn) begin
                        state <= IDLE;
                    end else if (respond) begin
                        state        <= RESPOND;
                        s_axi_bvalid <= req_write;
                        s_axi_rvalid <= !req_write;
                    end else begin
                        state <= WAIT;
                    end
                end
                default: begin
                    s_axi_bvalid <= s_axi_bvalid && !s_axi_bready;
                    s_axi_rvalid <= s_axi_rvalid && !s_axi_rready;
                    if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // RESPONSE REGISTERS
    logic response_clk;

    clock_gate u_response_gate (
        .clk         (clk),
        .enable      (respond || !reset_n),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    // The response codes are control outputs, so they leave reset as OKAY. The read data is not reset.
    always_ff @(posedge response_clk) begin
        if (!reset_n) begin
            s_axi_bresp <= OKAY;
            s_axi_rresp <= OKAY;
        end else begin
            s_axi_bresp <= respond_error ? SLVERR : OKAY;
            s_axi_rresp <= respond_error ? SLVERR : OKAY;
        end
        s_axi_rdata <= respond_rdata;
    end

endmodule
