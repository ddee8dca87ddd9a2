// Core half of the host bridge with the core status registers and counters.
module host_core (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bridge_reset_n,
    input  logic        scan_en,

    input  logic        req_toggle,
    input  logic        req_write,
    input  logic [11:0] req_addr,
    input  logic [31:0] req_wdata,
    output logic        ack_toggle,
    output logic        core_ready,
    output logic        resp_error,
    output logic [31:0] resp_rdata,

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

    typedef enum logic [1:0] {
        TARGET_WINDOW   = 2'd0,
        TARGET_TWIDDLE  = 2'd1,
        TARGET_SPECTRUM = 2'd2,
        TARGET_REGISTER = 2'd3
    } target_t;

    // DECODE
    // The AXI half forwards only mapped accesses that it allows, so the word address alone
    // tells the target here.
    target_t target;

    always_comb begin
        if (req_addr[11:10] != 2'b00) begin
            target = TARGET_SPECTRUM;
        end else if (req_addr[9]) begin
            target = TARGET_TWIDDLE;
        end else if (req_addr[8]) begin
            target = TARGET_WINDOW;
        end else begin
            target = TARGET_REGISTER;
        end
    end

    assign tab_write  = req_write;
    assign tab_addr   = req_addr[7:0];
    assign tab_wdata  = req_wdata;
    assign tw_write   = req_write;
    assign tw_addr    = req_addr[7:0];
    assign tw_wdata   = req_wdata;
    assign acc_select = req_addr[11] ? 2'd2 : {1'b0, req_addr[8]};
    assign acc_addr   = {req_addr[11] && req_addr[8], req_addr[7:0]};

    // UNIT REQUESTS IN FLIGHT
    // These follow the units' own reset, so an answer to a request dropped by an AXI reset is
    // still waited for before that unit gets a new one.
    logic tab_open;
    logic tw_open;
    logic acc_open;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tab_open <= 1'b0;
            tw_open  <= 1'b0;
            acc_open <= 1'b0;
        end else begin
            tab_open <= tab_req || (tab_open && !tab_ack);
            tw_open  <= tw_req || (tw_open && !tw_ack);
            acc_open <= acc_req || (acc_open && !acc_ack);
        end
    end

    // BRIDGE CONTROL
    // A table request is issued in the cycle that sees tables_free, so the window unit cannot
    // leave STOPPED underneath it.
    logic        waiting;
    logic        fresh;
    logic        table_refused;
    logic        register_done;
    logic        unit_done;
    logic        answer;
    logic [31:0] unit_rdata;
    logic [31:0] register_rdata;

    // A request seen in the cycle that the bridge reset is asserted is dropped, since its AXI half
    // is being reset too.
    assign fresh = bridge_reset_n && core_ready && !waiting && (req_toggle != ack_toggle);

    assign table_refused = fresh && !target[1] && !tables_free;
    assign register_done = fresh && (target == TARGET_REGISTER);
    assign tab_req       = fresh && (target == TARGET_WINDOW) && tables_free && !tab_open;
    assign tw_req        = fresh && (target == TARGET_TWIDDLE) && tables_free && !tw_open;
    assign acc_req       = fresh && (target == TARGET_SPECTRUM) && !acc_open;

    always_comb begin
        case (target)
            TARGET_WINDOW:  begin unit_done = tab_ack; unit_rdata = tab_rdata; end
            TARGET_TWIDDLE: begin unit_done = tw_ack;  unit_rdata = tw_rdata;  end
            default:        begin unit_done = acc_ack; unit_rdata = acc_rdata; end
        endcase
    end

    assign answer = table_refused || register_done || (waiting && unit_done);

    always_ff @(posedge clk) begin
        if (!bridge_reset_n) begin
            core_ready <= 1'b0;
            waiting    <= 1'b0;
            ack_toggle <= 1'b0;
            resp_error <= 1'b1;
        end else begin
            core_ready <= 1'b1;
            if (tab_req || tw_req || acc_req) begin
                waiting <= 1'b1;
            end else if (answer) begin
                waiting    <= 1'b0;
                ack_toggle <= !ack_toggle;
                resp_error <= table_refused;
            end
        end
    end

    logic response_clk;

    clock_gate u_response_gate (
        .clk         (clk),
        .enable      (answer),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        if (table_refused) begin
            resp_rdata <= 32'd0;
        end else if (register_done) begin
            resp_rdata <= register_rdata;
        end else begin
            resp_rdata <= unit_rdata;
        end
    end

    // STATUS AND COMMAND
    // An overflow in the same cycle as its W1C keeps the bit set.
    logic register_write;
    logic fft_overflow_sticky;
    logic acc_overflow_sticky;

    assign register_write = register_done && req_write;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fft_overflow_sticky <= 1'b0;
            acc_overflow_sticky <= 1'b0;
            clear_request       <= 1'b0;
        end else begin
            if (fft_overflow) begin
                fft_overflow_sticky <= 1'b1;
            end else if (register_write && (req_addr[4:0] == 5'h10) && req_wdata[3]) begin
                fft_overflow_sticky <= 1'b0;
            end
            if (acc_overflow) begin
                acc_overflow_sticky <= 1'b1;
            end else if (register_write && (req_addr[4:0] == 5'h10) && req_wdata[4]) begin
                acc_overflow_sticky <= 1'b0;
            end
            clear_request <= register_write && (req_addr[4:0] == 5'h11) && req_wdata[0];
        end
    end

    // LATEST FIT
    logic [23:0] fit_offset_q;
    logic [23:0] fit_spacing_q;
    logic        fit_clk;

    clock_gate u_fit_gate (
        .clk         (clk),
        .enable      (fit_valid || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (fit_clk)
    );

    always_ff @(posedge fit_clk) begin
        if (!rst_n) begin
            fit_offset_q  <= 24'd0;
            fit_spacing_q <= 24'd0;
        end else begin
            fit_offset_q  <= fit_offset;
            fit_spacing_q <= fit_spacing;
        end
    end

    // COUNTERS
    logic [15:0] frame_count;
    logic [15:0] drop_count;
    logic [15:0] singular_count;
    logic [15:0] pass_count;
    logic        count_clk;

    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (frame_event || drop_event || singular_event || pass_event || run_start || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (!rst_n) begin
            frame_count    <= 16'd0;
            drop_count     <= 16'd0;
            singular_count <= 16'd0;
            pass_count     <= 16'd0;
        end else begin
            if (run_start) begin
                frame_count    <= 16'd0;
                drop_count     <= 16'd0;
                singular_count <= 16'd0;
            end else begin
                frame_count    <= frame_count + {15'd0, frame_event};
                drop_count     <= drop_count + {15'd0, drop_event};
                singular_count <= singular_count + {15'd0, singular_event};
            end
            pass_count <= pass_count + {15'd0, pass_event};
        end
    end

    // REGISTER READ
    always_comb begin
        case (req_addr[3:0])
            4'h0:    register_rdata = {27'd0, acc_overflow_sticky, fft_overflow_sticky,
                                       clear_pending, drained, acquiring};
            4'h2:    register_rdata = {{8{fit_offset_q[23]}}, fit_offset_q};
            4'h3:    register_rdata = {{8{fit_spacing_q[23]}}, fit_spacing_q};
            4'h4:    register_rdata = {16'd0, frame_count};
            4'h5:    register_rdata = {16'd0, drop_count};
            4'h6:    register_rdata = {16'd0, singular_count};
            4'h7:    register_rdata = {16'd0, pass_count};
            default: register_rdata = 32'd0;
        endcase
    end

endmodule
