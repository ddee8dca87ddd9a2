// Streaming 512-point radix-2^3 delay-feedback FFT with its delay and twiddle macros.
module fft_unit #(
    parameter int FFT_WIDTH = 14
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 win_valid,
    input  logic                 win_first,
    input  logic                 win_last,
    input  logic                 win_good,
    input  logic [FFT_WIDTH-1:0] win_data,
    input  logic [8:0]           cfg_fft_scale,
    input  logic                 tw_req,
    input  logic                 tw_write,
    input  logic [7:0]           tw_addr,
    input  logic [31:0]          tw_wdata,
    output logic                 tw_ack,
    output logic [31:0]          tw_rdata,
    output logic                 fft_valid,
    output logic                 fft_first,
    output logic                 fft_good,
    output logic [FFT_WIDTH-1:0] fft_re,
    output logic [FFT_WIDTH-1:0] fft_im,
    output logic                 fft_overflow
);

    localparam int W = FFT_WIDTH;

    // PIPELINE OFFSETS
    // Enabled cycles from a word on win_data to the same word in the input register of each step.
    localparam int OFFSET_STAGE1   = 1;
    localparam int OFFSET_STAGE2   = OFFSET_STAGE1 + 256 + 2;
    localparam int OFFSET_ROTATE2  = OFFSET_STAGE2 + 128 + 1;
    localparam int OFFSET_STAGE3   = OFFSET_ROTATE2 + 3;
    localparam int OFFSET_TWIDDLE3 = OFFSET_STAGE3 + 64 + 1;
    localparam int OFFSET_STAGE4   = OFFSET_TWIDDLE3 + 2;
    localparam int OFFSET_STAGE5   = OFFSET_STAGE4 + 32 + 1;
    localparam int OFFSET_ROTATE5  = OFFSET_STAGE5 + 16 + 1;
    localparam int OFFSET_STAGE6   = OFFSET_ROTATE5 + 3;
    localparam int OFFSET_TWIDDLE6 = OFFSET_STAGE6 + 8 + 1;
    localparam int OFFSET_STAGE7   = OFFSET_TWIDDLE6 + 2;
    localparam int OFFSET_STAGE8   = OFFSET_STAGE7 + 4 + 1;
    localparam int OFFSET_ROTATE8  = OFFSET_STAGE8 + 2 + 1;
    localparam int OFFSET_STAGE9   = OFFSET_ROTATE8 + 3;
    localparam int OFFSET_OUTPUT   = OFFSET_STAGE9 + 1 + 1;

    // CONTROL
    // position resets to the last word of a slot, as after a stop, because the delay macros take the
    // address of the first word in the cycle of win_first. fill counts the enabled cycles since the FFT
    // last started, up to the full pipeline, and clears in the first cycle with win_valid low.
    // Stages 3 to 9 keep their own position counters, reset to match position, so that no position bus
    // crosses the FFT. They stay in step because every slot runs 512 enabled cycles, which is asserted.
    logic             control_clock;
    logic [8:0]       position;       // slot position of the stage 1 input register
    logic [9:0]       fill;
    logic             pending_good;   // win_good of the slot now leaving the input
    logic             slot_good;      // win_good of the slot now at the output
    logic             saturated;
    logic             output_first;
    logic             output_live;
    logic             output_good;

    clock_gate u_control_gate (
        .clk         (clk),
        .enable      (win_valid || fill != '0 || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (control_clock)
    );

    assign output_first = position == 9'(OFFSET_OUTPUT - 2);
    assign output_live  = fill >= 10'(OFFSET_OUTPUT - 1);
    assign output_good  = output_first ? pending_good : slot_good;

    always_ff @(posedge control_clock) begin
        if (!rst_n) begin
            position     <= '1;
            fill         <= '0;
            pending_good <= 1'b0;
            slot_good    <= 1'b0;
            fft_valid    <= 1'b0;
            fft_first    <= 1'b0;
            fft_good     <= 1'b0;
            fft_overflow <= 1'b0;
        end else if (win_valid) begin
            position     <= win_first ? '0 : position + 9'd1;
            fill         <= fill == 10'(OFFSET_OUTPUT) ? fill : fill + 10'd1;
            pending_good <= win_last ? win_good : pending_good;
            slot_good    <= output_good;
            fft_valid    <= output_live;
            fft_first    <= output_live && output_first;
            fft_good     <= output_live && output_good;
            fft_overflow <= saturated;
        end else begin
            fill         <= '0;
            fft_valid    <= 1'b0;
            fft_first    <= 1'b0;
            fft_good     <= 1'b0;
            fft_overflow <= 1'b0;
        end
    end

    // SLOT ALIGNMENT
    // The check waits for a first reset in this domain, because from a random start the synchronizer
    // can read released before any reset, with position anywhere in a slot. Only the assertion reads
    // the flag, so synthesis drops it.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && reset_seen && win_valid) begin
            assert (win_first == (position == '1))
            else $error("fft_unit: win_first at slot position %0d", position + 9'd1);
        end
    end

    // SCALE REGISTER
    logic       scale_clock;
    logic [8:0] scale;

    clock_gate u_scale_gate (
        .clk         (clk),
        .enable      (win_valid),
        .test_enable (scan_en),
        .gated_clk   (scale_clock)
    );

    always_ff @(posedge scale_clock) begin
        scale <= cfg_fft_scale;
    end

    // STAGE POSITIONS
    logic [8:0] stage1_position;
    logic [8:0] stage2_position;

    assign stage1_position = position - 9'(OFFSET_STAGE1 - 1);
    assign stage2_position = position - 9'(OFFSET_STAGE2 - 1);

    // STAGE 1
    // Port 0 addresses the word of the next cycle, since the write data follows its address by a cycle, and
    // port 1 the word needed three cycles later. The macros run on the ungated clock, so the reads and the
    // write in flight when win_valid falls are lost. They belong to the last slot before a stop, whose
    // output never leaves the FFT.
    logic [31:0]         delay256_read;
    logic [31:0]         stage1_write;
    logic signed [W-1:0] stage1_re;
    logic signed [W-1:0] stage1_im;
    logic                stage1_overflow;

    sram_256x32 #(
        .READ0     (1'b0),
        .WDATA_REG (1'b0)
    ) u_delay256 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .cs0     (win_valid),
        .we0     (win_valid),
        .addr0   (8'(stage1_position + 9'd1)),
        .wdata0  (stage1_write),
        .rdata0  (),
        .cs1     (win_valid),
        .addr1   (8'(stage1_position + 9'd3)),
        .rdata1  (delay256_read)
    );

    fft_memory_butterfly #(
        .WIDTH  (W),
        .DEPTH  (256),
        .ROTATE (1'b1)
    ) u_stage1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .advance    (win_valid),
        .scale      (scale[0]),
        .position   (stage1_position),
        .in_re      (win_data),
        .in_im      ('0),
        .read_word  ({delay256_read[31:16], 16'd0}),
        .write_word (stage1_write),
        .out_re     (stage1_re),
        .out_im     (stage1_im),
        .overflow   (stage1_overflow)
    );

    // STAGE 2
    logic [31:0]         delay128_read;
    logic [31:0]         stage2_write;
    logic signed [W-1:0] stage2_re;
    logic signed [W-1:0] stage2_im;
    logic                stage2_overflow;

    sram_256x32 #(
        .READ0     (1'b0),
        .WDATA_REG (1'b0)
    ) u_delay128 (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .cs0     (win_valid),
        .we0     (win_valid),
        .addr0   ({1'b0, 7'(stage2_position + 9'd1)}),
        .wdata0  (stage2_write),
        .rdata0  (),
        .cs1     (win_valid),
        .addr1   ({1'b0, 7'(stage2_position + 9'd3)}),
        .rdata1  (delay128_read)
    );

    fft_memory_butterfly #(
        .WIDTH  (W),
        .DEPTH  (128),
        .ROTATE (1'b0)
    ) u_stage2 (
        .clk        (clk),
        .scan_en    (scan_en),
        .advance    (win_valid),
        .scale      (scale[1]),
        .position   (stage2_position),
        .in_re      (stage1_re),
        .in_im      (stage1_im),
        .read_word  (delay128_read),
        .write_word (stage2_write),
        .out_re     (stage2_re),
        .out_im     (stage2_im),
        .overflow   (stage2_overflow)
    );

    // W8 ROTATION 2
    logic signed [W-1:0] rotate2_re;
    logic signed [W-1:0] rotate2_im;
    logic                rotate2_overflow;

    fft_rotate_w8 #(
        .WIDTH          (W),
        .BIT            (6),
        .RESET_POSITION (9'(-OFFSET_ROTATE2))
    ) u_rotate2 (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .advance  (win_valid),
        .in_re    (stage2_re),
        .in_im    (stage2_im),
        .out_re   (rotate2_re),
        .out_im   (rotate2_im),
        .overflow (rotate2_overflow)
    );

    // STAGE 3
    logic signed [W-1:0] stage3_re;
    logic signed [W-1:0] stage3_im;
    logic                stage3_overflow;

    fft_butterfly #(
        .WIDTH          (W),
        .DEPTH          (64),
        .ROTATE         (1'b0),
        .RESET_POSITION (9'(-OFFSET_STAGE3))
    ) u_stage3 (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .advance  (win_valid),
        .scale    (scale[2]),
        .in_re    (rotate2_re),
        .in_im    (rotate2_im),
        .out_re   (stage3_re),
        .out_im   (stage3_im),
        .overflow (stage3_overflow)
    );

    // TWIDDLE 3 AND HOST ACCESS
    // The host reaches the table through port 0 only while the FFT is stopped, so its request simply takes the port.
    logic [6:0]          twiddle3_address;
    logic [31:0]         twiddle3_word;
    logic [31:0]         twiddle6_word;
    logic [6:0]          twiddle6_address;
    logic signed [W-1:0] twiddle3_re;
    logic signed [W-1:0] twiddle3_im;
    logic                twiddle3_overflow;

    sram_256x32 u_twiddle (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .cs0     (tw_req || win_valid),
        .we0     (tw_req && tw_write),
        .addr0   (tw_req ? tw_addr : {1'b0, twiddle3_address}),
        .wdata0  (tw_wdata),
        .rdata0  (twiddle3_word),
        .cs1     (win_valid),
        .addr1   ({1'b0, twiddle6_address}),
        .rdata1  (twiddle6_word)
    );

    fft_twiddle_multiplier #(
        .WIDTH          (W),
        .STAGE          (3),
        .RESET_POSITION (9'(-OFFSET_TWIDDLE3))
    ) u_twiddle3 (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .advance        (win_valid),
        .table_address  (twiddle3_address),
        .table_word     (twiddle3_word),
        .in_re          (stage3_re),
        .in_im          (stage3_im),
        .out_re         (twiddle3_re),
        .out_im         (twiddle3_im),
        .overflow       (twiddle3_overflow)
    );

    // HOST ACKNOWLEDGE
    logic       request_clock;
    logic [2:0] request;

    clock_gate u_request_gate (
        .clk         (clk),
        .enable      (tw_req || request != '0 || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (request_clock)
    );

    always_ff @(posedge request_clock) begin
        if (!rst_n) begin
            request <= '0;
        end else begin
            request <= {request[1:0], tw_req};
        end
    end

    assign tw_ack   = request[2];
    assign tw_rdata = twiddle3_word;

    // STAGE 4
    logic signed [W-1:0] stage4_re;
    logic signed [W-1:0] stage4_im;
    logic                stage4_overflow;

    fft_butterfly #(
        .WIDTH          (W),
        .DEPTH          (32),
        .ROTATE         (1'b1),
        .RESET_POSITION (9'(-OFFSET_STAGE4))
    ) u_stage4 (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .advance  (win_valid),
        .scale    (scale[3]),
        .in_re    (twiddle3_re),
        .in_im    (twiddle3_im),
        .out_re   (stage4_re),
        .out_im   (stage4_im),
        .overflow (stage4_overflow)
    );

    // STAGE 5
    logic signed [W-1:0] stage5_re;
    logic signed [W-1:0] stage5_im;
    logic                stage5_overflow;

    fft_butterfly #(
        .WIDTH          (W),
        .DEPTH          (16),
        .ROTATE         (1'b0),
        .RESET_POSITION (9'(-OFFSET_STAGE5))
    ) u_stage5 (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .advance  (win_valid),
        .scale    (scale[4]),
        .in_re    (stage4_re),
        .in_im    (stage4_im),
        .out_re   (stage5_re),
        .out_im   (stage5_im),
        .overflow (stage5_overflow)
    );

    // W8 ROTATION 5
    logic signed [W-1:0] rotate5_re;
    logic signed [W-1:0] rotate5_im;
    logic                rotate5_overflow;

    fft_rotate_w8 #(
        .WIDTH          (W),
        .BIT            (3),
        .RESET_POSITION (9'(-OFFSET_ROTATE5))
    ) u_rotate5 (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .advance  (win_valid),
        .in_re    (stage5_re),
        .in_im    (stage5_im),
        .out_re   (rotate5_re),
        .out_im   (rotate5_im),
        .overflow (rotate5_overflow)
    );

    // STAGE 6
    logic signed [W-1:0] stage6_re;
    logic signed [W-1:0] stage6_im;
    logic                stage6_overflow;

    fft_butterfly #(
        .WIDTH          (W),
        .DEPTH          (8),
        .ROTATE         (1'b0),
        .RESET_POSITION (9'(-OFFSET_STAGE6))
    ) u_stage6 (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .advance  (win_valid),
        .scale    (scale[5]),
        .in_re    (rotate5_re),
        .in_im    (rotate5_im),
        .out_re   (stage6_re),
        .out_im   (stage6_im),
        .overflow (stage6_overflow)
    );

    // TWIDDLE 6
    logic signed [W-1:0] twiddle6_re;
    logic signed [W-1:0] twiddle6_im;
    logic                twiddle6_overflow;

    fft_twiddle_multiplier #(
        .WIDTH          (W),
        .STAGE          (6),
        .RESET_POSITION (9'(-OFFSET_TWIDDLE6))
    ) u_twiddle6 (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .advance        (win_valid),
        .table_address  (twiddle6_address),
        .table_word     (twiddle6_word),
        .in_re          (stage6_re),
        .in_im          (stage6_im),
        .out_re         (twiddle6_re),
        .out_im         (twiddle6_im),
        .overflow       (twiddle6_overflow)
    );

    // STAGE 7
    logic signed [W-1:0] stage7_re;
    logic signed [W-1:0] stage7_im;
    logic                stage7_overflow;

    fft_butterfly #(
        .WIDTH          (W),
        .DEPTH          (4),
        .ROTATE         (1'b1),
        .RESET_POSITION (9'(-OFFSET_STAGE7))
    ) u_stage7 (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .advance  (win_valid),
        .scale    (scale[6]),
        .in_re    (twiddle6_re),
        .in_im    (twiddle6_im),
        .out_re   (stage7_re),
        .out_im   (stage7_im),
        .overflow (stage7_overflow)
    );

    // STAGE 8
    logic signed [W-1:0] stage8_re;
    logic signed [W-1:0] stage8_im;
    logic                stage8_overflow;

    fft_butterfly #(
        .WIDTH          (W),
        .DEPTH          (2),
        .ROTATE         (1'b0),
        .RESET_POSITION (9'(-OFFSET_STAGE8))
    ) u_stage8 (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .advance  (win_valid),
        .scale    (scale[7]),
        .in_re    (stage7_re),
        .in_im    (stage7_im),
        .out_re   (stage8_re),
        .out_im   (stage8_im),
        .overflow (stage8_overflow)
    );

    // W8 ROTATION 8
    logic signed [W-1:0] rotate8_re;
    logic signed [W-1:0] rotate8_im;
    logic                rotate8_overflow;

    fft_rotate_w8 #(
        .WIDTH          (W),
        .BIT            (0),
        .RESET_POSITION (9'(-OFFSET_ROTATE8))
    ) u_rotate8 (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .advance  (win_valid),
        .in_re    (stage8_re),
        .in_im    (stage8_im),
        .out_re   (rotate8_re),
        .out_im   (rotate8_im),
        .overflow (rotate8_overflow)
    );

    // STAGE 9
    logic stage9_overflow;

    fft_butterfly #(
        .WIDTH          (W),
        .DEPTH          (1),
        .ROTATE         (1'b0),
        .RESET_POSITION (9'(-OFFSET_STAGE9))
    ) u_stage9 (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .advance  (win_valid),
        .scale    (scale[8]),
        .in_re    (rotate8_re),
        .in_im    (rotate8_im),
        .out_re   (fft_re),
        .out_im   (fft_im),
        .overflow (stage9_overflow)
    );

    // OVERFLOW
    // Each saturation flag sits in the output register of its step, and counts once that register holds
    // words of a slot that ran. The delay lines hold stale words after a start, which must not raise fft_overflow.
    assign saturated = (stage1_overflow   && fill >= 10'(OFFSET_STAGE2 - 1))
                    || (stage2_overflow   && fill >= 10'(OFFSET_ROTATE2))
                    || (rotate2_overflow  && fill >= 10'(OFFSET_STAGE3))
                    || (stage3_overflow   && fill >= 10'(OFFSET_TWIDDLE3))
                    || (twiddle3_overflow && fill >= 10'(OFFSET_STAGE4))
                    || (stage4_overflow   && fill >= 10'(OFFSET_STAGE5))
                    || (stage5_overflow   && fill >= 10'(OFFSET_ROTATE5))
                    || (rotate5_overflow  && fill >= 10'(OFFSET_STAGE6))
                    || (stage6_overflow   && fill >= 10'(OFFSET_TWIDDLE6))
                    || (twiddle6_overflow && fill >= 10'(OFFSET_STAGE7))
                    || (stage7_overflow   && fill >= 10'(OFFSET_STAGE8))
                    || (stage8_overflow   && fill >= 10'(OFFSET_ROTATE8))
                    || (rotate8_overflow  && fill >= 10'(OFFSET_STAGE9))
                    || (stage9_overflow   && fill >= 10'(OFFSET_OUTPUT));

endmodule
