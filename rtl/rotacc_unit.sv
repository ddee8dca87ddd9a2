// Bin buffer, counter-rotation of each fitted frame and the I/Q spectrum accumulators.
module rotacc_unit #(
    parameter int FFT_WIDTH = 14
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        bin_write,
    input  logic [8:0]  bin_addr,
    input  logic [31:0] bin_wdata,

    input  logic        pass_start,
    input  logic        pass_half,
    input  logic [23:0] pass_offset,
    input  logic [23:0] pass_spacing,

    input  logic        cfg_hold,
    input  logic        clear_request,

    input  logic        acc_req,
    input  logic [1:0]  acc_select,
    input  logic [8:0]  acc_addr,
    output logic        acc_ack,
    output logic [31:0] acc_rdata,

    output logic        clear_pending,
    output logic        acc_overflow,
    output logic        pass_event,
    output logic        rotacc_busy
);

    localparam int W = FFT_WIDTH;
    localparam int WIDTH = W + 4;
    localparam logic [1:0] SELECT_I = 2'd0;
    localparam logic [1:0] SELECT_Q = 2'd1;
    localparam logic [1:0] SELECT_BINS = 2'd2;

    // PASS PARAMETERS
    logic        start_q;
    logic        half_q;
    logic [23:0] spacing_q;
    logic        parameter_clk;

    clock_gate u_parameter_gate (
        .clk         (clk),
        .enable      (pass_start),
        .test_enable (scan_en),
        .gated_clk   (parameter_clk)
    );

    always_ff @(posedge parameter_clk) begin
        half_q    <= pass_half;
        spacing_q <= pass_spacing;
    end

    // PASS CONTROL
    // HOLD and the clear request are sampled in the cycle that would read line 0.
    logic       go;
    logic       reading;
    logic       read_busy_q;
    logic [7:0] read_k;
    logic       pass_clear_q;

    assign go      = start_q && !cfg_hold;
    assign reading = go || read_busy_q;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            start_q       <= 1'b0;
            read_busy_q   <= 1'b0;
            read_k        <= 8'd0;
            pass_clear_q  <= 1'b0;
            clear_pending <= 1'b0;
            pass_event    <= 1'b0;
        end else begin
            start_q       <= pass_start;
            read_busy_q   <= reading && (read_k != 8'd255);
            read_k        <= read_k + {7'd0, reading};
            pass_event    <= go;
            clear_pending <= (clear_pending && !go) || clear_request;
            if (go) begin
                pass_clear_q <= clear_pending;
            end
        end
    end

    // Overlap check
    // The check waits for a first reset in this domain, because from a random start the synchronizer
    // can read released before any reset, with start_q and read_busy_q both set. Only the assertion
    // reads the flag, so synthesis drops it.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && reset_seen && start_q) begin
            assert (!read_busy_q)
            else $error("rotacc_unit: pass start while a pass reads the bin buffer");
        end
    end

    // PIPELINE FLAGS
    logic [2:0]  fetch_valid;
    logic [15:0] cordic_valid;
    logic [1:0]  gain_valid;
    logic        sum_valid;
    logic        accum_read;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid  <= 3'b000;
            cordic_valid <= 16'd0;
            gain_valid   <= 2'b00;
            sum_valid    <= 1'b0;
        end else begin
            fetch_valid  <= {fetch_valid[1:0], reading};
            cordic_valid <= {cordic_valid[14:0], fetch_valid[2]};
            gain_valid   <= {gain_valid[0], cordic_valid[15]};
            sum_valid    <= gain_valid[1];
        end
    end

    // The accumulator read for a line is issued three cycles before its gain-corrected I and Q.
    assign accum_read = cordic_valid[14];

    // ACCUMULATOR COUNTERS
    logic [7:0]  accum_read_k;
    logic [7:0]  accum_write_k;
    logic        accum_pass_read;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accum_read_k  <= 8'd0;
            accum_write_k <= 8'd0;
        end else begin
            accum_read_k  <= accum_read_k + {7'd0, accum_read};
            accum_write_k <= accum_write_k + {7'd0, sum_valid};
        end
    end

    // A clearing pass writes I and Q alone, so it leaves the accumulator read ports idle.
    assign accum_pass_read = accum_read && !pass_clear_q;

    // HOST READS
    // A read waits while the pass owns port 1 or while a port 0 write to its word has not yet
    // been issued, so it returns the word after every write issued before it.
    logic        host_pending_q;
    logic [1:0]  host_select_q;
    logic [8:0]  host_addr_q;
    logic        host_clk;
    logic [7:0]  host_distance;
    logic [7:0]  writes_in_flight;
    logic        accum_write_pending;
    logic        bins_write_now;
    logic        host_issue;
    logic        bins_host_read;
    logic        accum_host_read_i;
    logic        accum_host_read_q;
    logic [2:0]  host_return;

    clock_gate u_host_gate (
        .clk         (clk),
        .enable      (acc_req),
        .test_enable (scan_en),
        .gated_clk   (host_clk)
    );

    always_ff @(posedge host_clk) begin
        host_select_q <= acc_select;
        host_addr_q   <= acc_addr;
    end

    assign host_distance       = host_addr_q[7:0] - accum_write_k;
    assign writes_in_flight    = accum_read_k - accum_write_k;
    assign accum_write_pending = host_distance < writes_in_flight;
    assign bins_write_now      = bin_write && (bin_addr == host_addr_q);

    always_comb begin
        if (host_select_q == SELECT_BINS) begin
            host_issue = host_pending_q && !reading && !bins_write_now;
        end else begin
            host_issue = host_pending_q && !accum_pass_read && !accum_write_pending;
        end
    end

    assign bins_host_read    = host_issue && (host_select_q == SELECT_BINS);
    assign accum_host_read_i = host_issue && (host_select_q == SELECT_I);
    assign accum_host_read_q = host_issue && (host_select_q == SELECT_Q);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            host_pending_q <= 1'b0;
            host_return    <= 3'b000;
            acc_ack        <= 1'b0;
        end else begin
            host_pending_q <= acc_req || (host_pending_q && !host_issue);
            host_return    <= {host_return[1:0], host_issue};
            acc_ack        <= host_return[2];
        end
    end

    // BIN BUFFER
    logic [31:0] bins_word;
    logic [31:0] bins_unused;

    sram_512x32 #(
        .READ0 (1'b0)
    ) u_bins (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .cs0     (bin_write),
        .we0     (bin_write),
        .addr0   (bin_addr),
        .wdata0  (bin_wdata),
        .rdata0  (bins_unused),
        .cs1     (reading || bins_host_read),
        .addr1   (reading ? {half_q, read_k} : host_addr_q),
        .rdata1  (bins_word)
    );

    // ROTATION ANGLE
    // theta = -rnd(o + s k, 8) mod 2^16 becomes ~a[23:8] + !a[7] on the 24-bit angle.
    logic [23:0]        angle_q;
    logic               angle_clk;
    logic [15:0]        theta;
    logic               flip;
    logic signed [W-1:0] bin_re;
    logic signed [W-1:0] bin_im;
    logic signed [WIDTH-1:0] start_x;
    logic signed [WIDTH-1:0] start_y;

    clock_gate u_angle_gate (
        .clk         (clk),
        .enable      (pass_start || fetch_valid[2]),
        .test_enable (scan_en),
        .gated_clk   (angle_clk)
    );

    always_ff @(posedge angle_clk) begin
        if (pass_start) begin
            angle_q <= pass_offset;
        end else begin
            angle_q <= angle_q + spacing_q;
        end
    end

    assign theta   = ~angle_q[23:8] + {15'd0, !angle_q[7]};
    assign flip    = theta[15] ^ theta[14];
    assign bin_re  = bins_word[16 +: W];
    assign bin_im  = bins_word[0 +: W];
    assign start_x = WIDTH'(bin_re) <<< 2;
    assign start_y = WIDTH'(bin_im) <<< 2;

    // PRE-ROTATION
    // A half turn brings theta within a quarter turn, the CORDIC's range.
    logic [15:0][WIDTH-1:0] cordic_x;
    logic [15:0][WIDTH-1:0] cordic_y;
    logic [15:0][15:0]      cordic_z;
    logic                    prerotate_clk;

    clock_gate u_prerotate_gate (
        .clk         (clk),
        .enable      (fetch_valid[2]),
        .test_enable (scan_en),
        .gated_clk   (prerotate_clk)
    );

    always_ff @(posedge prerotate_clk) begin
        cordic_x[0] <= flip ? -start_x : start_x;
        cordic_y[0] <= flip ? -start_y : start_y;
        cordic_z[0] <= {theta[15] ^ flip, theta[14:0]};
    end

    // CORDIC ITERATIONS
    for (genvar i = 0; i < 15; i++) begin : g_iteration
        rotacc_cordic_stage #(
            .WIDTH (WIDTH),
            .SHIFT (i)
        ) u_stage (
            .clk      (clk),
            .scan_en  (scan_en),
            .valid_in (cordic_valid[i]),
            .x_in     (cordic_x[i]),
            .y_in     (cordic_y[i]),
            .z_in     (cordic_z[i]),
            .x_out    (cordic_x[i+1]),
            .y_out    (cordic_y[i+1]),
            .z_out    (cordic_z[i+1])
        );
    end

    // GAIN REMOVAL
    logic signed [W+1:0] line_i;
    logic signed [W+1:0] line_q;

    rotacc_gain #(
        .WIDTH (WIDTH)
    ) u_gain_i (
        .clk          (clk),
        .scan_en      (scan_en),
        .valid_in     (cordic_valid[15]),
        .valid_middle (gain_valid[0]),
        .value        (cordic_x[15]),
        .result       (line_i)
    );

    rotacc_gain #(
        .WIDTH (WIDTH)
    ) u_gain_q (
        .clk          (clk),
        .scan_en      (scan_en),
        .valid_in     (cordic_valid[15]),
        .valid_middle (gain_valid[0]),
        .value        (cordic_y[15]),
        .result       (line_q)
    );

    // ACCUMULATORS
    logic [7:0]  accum_read_addr;
    logic [31:0] accum_i_word;
    logic [31:0] accum_q_word;
    logic [31:0] accum_i_unused;
    logic [31:0] accum_q_unused;
    logic [31:0] write_i;
    logic [31:0] write_q;

    assign accum_read_addr = accum_pass_read ? accum_read_k : host_addr_q[7:0];

    sram_256x32 #(
        .READ0 (1'b0)
    ) u_accum_i (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .cs0     (sum_valid),
        .we0     (sum_valid),
        .addr0   (accum_write_k),
        .wdata0  (write_i),
        .rdata0  (accum_i_unused),
        .cs1     (accum_pass_read || accum_host_read_i),
        .addr1   (accum_read_addr),
        .rdata1  (accum_i_word)
    );

    sram_256x32 #(
        .READ0 (1'b0)
    ) u_accum_q (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .cs0     (sum_valid),
        .we0     (sum_valid),
        .addr0   (accum_write_k),
        .wdata0  (write_q),
        .rdata0  (accum_q_unused),
        .cs1     (accum_pass_read || accum_host_read_q),
        .addr1   (accum_read_addr),
        .rdata1  (accum_q_word)
    );

    // ADD
    logic signed [32:0] sum_i;
    logic signed [32:0] sum_q;
    logic               sum_clk;

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (gain_valid[1]),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        if (pass_clear_q) begin
            sum_i <= 33'(line_i);
            sum_q <= 33'(line_q);
        end else begin
            sum_i <= 33'($signed(accum_i_word)) + 33'(line_i);
            sum_q <= 33'($signed(accum_q_word)) + 33'(line_q);
        end
    end

    // SATURATE
    logic overflow_i;
    logic overflow_q;

    assign overflow_i = sum_i[32] ^ sum_i[31];
    assign overflow_q = sum_q[32] ^ sum_q[31];
    assign write_i    = overflow_i ? {sum_i[32], {31{!sum_i[32]}}} : sum_i[31:0];
    assign write_q    = overflow_q ? {sum_q[32], {31{!sum_q[32]}}} : sum_q[31:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            acc_overflow <= 1'b0;
        end else begin
            acc_overflow <= sum_valid && (overflow_i || overflow_q);
        end
    end

    // HOST RETURN
    logic return_clk;

    clock_gate u_return_gate (
        .clk         (clk),
        .enable      (host_return[2]),
        .test_enable (scan_en),
        .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk) begin
        case (host_select_q)
            SELECT_I: acc_rdata <= accum_i_word;
            SELECT_Q: acc_rdata <= accum_q_word;
            default:  acc_rdata <= bins_word;
        endcase
    end

    // BUSY
    assign rotacc_busy = pass_start || start_q || reading || (fetch_valid != 3'b000)
                         || (cordic_valid != 16'd0) || (gain_valid != 2'b00) || sum_valid;

endmodule
