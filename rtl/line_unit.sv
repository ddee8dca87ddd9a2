// Line selection, vectoring CORDIC and phase unwrap of every good frame.
module line_unit #(
    parameter int FFT_WIDTH = 14
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 fft_valid,
    input  logic                 fft_first,
    input  logic                 fft_good,
    input  logic [FFT_WIDTH-1:0] fft_re,
    input  logic [FFT_WIDTH-1:0] fft_im,
    input  logic [23:0]          pred_offset,
    input  logic [23:0]          pred_spacing,
    input  logic [7:0]           pred_turns_offset,
    input  logic [7:0]           pred_turns_spacing,
    output logic                 bin_write,
    output logic [8:0]           bin_addr,
    output logic [31:0]          bin_wdata,
    output logic                 line_valid,
    output logic                 line_first,
    output logic                 line_last,
    output logic [7:0]           line_k,
    output logic [11:0]          line_weight,
    output logic [24:0]          line_phase,
    output logic                 line_half,
    output logic [7:0]           line_turns_offset,
    output logic [7:0]           line_turns_spacing,
    output logic                 line_busy
);

    localparam int W = FFT_WIDTH;
    localparam int XW = FFT_WIDTH + 4;
    localparam int ITERATIONS = 15;
    localparam int INDEX_STAGE = ITERATIONS - 3;

    // LINE SELECTION
    logic [8:0] position;
    logic [8:0] position_now;
    logic       select;
    logic [7:0] select_k;

    assign position_now = fft_first ? 9'd0 : position;
    assign select = fft_valid && fft_good && !position_now[0];

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            select_k[i] = position_now[8 - i];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            position <= '0;
        end else if (fft_valid) begin
            position <= position_now + 9'd1;
        end
    end

    // INPUT REGISTER
    logic         input_valid;
    logic         input_clk;
    logic [W-1:0] input_re;
    logic [W-1:0] input_im;
    logic [7:0]   input_k;
    logic         input_first;

    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (select),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
        input_re    <= fft_re;
        input_im    <= fft_im;
        input_k     <= select_k;
        input_first <= fft_first;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= select;
        end
    end

    // BIN BUFFER WRITE
    logic bin_half;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bin_half <= 1'b0;
        end else if (input_valid && &input_k) begin
            bin_half <= ~bin_half;
        end
    end

    assign bin_write = input_valid;
    assign bin_addr = {bin_half, input_k};
    assign bin_wdata = {16'($signed(input_re)), 16'($signed(input_im))};

    // QUADRANT PRE-ROTATION
    logic [XW-1:0] rotate_x;
    logic [XW-1:0] rotate_y;
    logic          rotate_half_turn;

    assign rotate_half_turn = input_re[W-1];
    assign rotate_x = rotate_half_turn ? -{{2{input_re[W-1]}}, input_re, 2'b00}
                                       : {{2{input_re[W-1]}}, input_re, 2'b00};
    assign rotate_y = rotate_half_turn ? -{{2{input_im[W-1]}}, input_im, 2'b00}
                                       : {{2{input_im[W-1]}}, input_im, 2'b00};

    // CORDIC ITERATIONS
    // Stage i runs iteration i on its own adder pair. The iteration directions are kept
    // instead of z, and the line index is carried up to the stage that picks its product.
    logic [XW-1:0] next_x [ITERATIONS];
    logic [XW-1:0] next_y [ITERATIONS];
    logic          direction [ITERATIONS];
    logic          stage_valid [ITERATIONS];

    for (genvar i = 0; i < ITERATIONS; i++) begin : g_stage
        logic [XW-1:0] x;
        logic [XW-1:0] y;
        logic [i:0]    record;
        logic          valid;
        logic          load;
        logic [XW-1:0] shift_x;
        logic [XW-1:0] shift_y;
        logic [XW:0]   sum_x;
        logic [XW:0]   sum_y;
        logic          stage_clk;

        // Iteration
        assign direction[i] = !y[XW-1];
        assign shift_x = $signed(x) >>> i;
        assign shift_y = $signed(y) >>> i;
        // The subtract carry enters through an extra low bit, which keeps a two-operand adder.
        assign sum_x = {x, 1'b1} + {shift_y ^ {XW{!direction[i]}}, !direction[i]};
        assign sum_y = {y, 1'b1} + {shift_x ^ {XW{direction[i]}}, direction[i]};
        assign next_x[i] = sum_x[XW:1];
        assign next_y[i] = sum_y[XW:1];

        // Stage register
        if (i == 0) begin : g_load
            assign load = input_valid;
        end else begin : g_load
            assign load = stage_valid[i-1];
        end

        assign stage_valid[i] = valid;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (stage_clk)
        );

        if (i == 0) begin : g_data
            always_ff @(posedge stage_clk) begin
                x      <= rotate_x;
                y      <= rotate_y;
                record <= rotate_half_turn;
            end
        end else begin : g_data
            always_ff @(posedge stage_clk) begin
                x      <= next_x[i-1];
                y      <= next_y[i-1];
                record <= {g_stage[i-1].record, direction[i-1]};
            end
        end

        if (i <= INDEX_STAGE) begin : g_first
            logic first;

            if (i == 0) begin : g_source
                always_ff @(posedge stage_clk) begin
                    first <= input_first;
                end
            end else begin : g_source
                always_ff @(posedge stage_clk) begin
                    first <= g_stage[i-1].g_first.first;
                end
            end
        end

        // Stage control
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                valid <= 1'b0;
            end else begin
                valid <= load;
            end
        end
    end

    // CORDIC RESULT
    logic        result_valid;
    logic        result_clk;
    logic [11:0] result_magnitude;
    logic [15:0] result_record;

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (stage_valid[ITERATIONS-1]),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    // The weight is mag >> (W - 10) with mag = x >>> 2, and x is never negative here.
    always_ff @(posedge result_clk) begin
        result_magnitude <= next_x[ITERATIONS-1][XW-1:W-8];
        result_record    <= {g_stage[ITERATIONS-1].record, direction[ITERATIONS-1]};
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= stage_valid[ITERATIONS-1];
        end
    end

    // PREDICTION LATCH
    // Line 0 of a frame latches the prediction in stage 12, three cycles before its phase is
    // done. The index and offset of each product are picked there too, so that the product
    // in the next cycle starts from registers. Line 0 needs only the offset since k = 0.
    logic        index_go;
    logic        product_go;
    logic        latch_clk;
    logic [23:0] latched_offset;
    logic [23:0] latched_spacing;
    logic [7:0]  latched_turns_offset;
    logic [7:0]  latched_turns_spacing;

    assign index_go = stage_valid[INDEX_STAGE];
    assign product_go = stage_valid[INDEX_STAGE+1];

    clock_gate u_latch_gate (
        .clk         (clk),
        .enable      (index_go && g_stage[INDEX_STAGE].g_first.first),
        .test_enable (scan_en),
        .gated_clk   (latch_clk)
    );

    always_ff @(posedge latch_clk) begin
        latched_offset        <= pred_offset;
        latched_spacing       <= pred_spacing;
        latched_turns_offset  <= pred_turns_offset;
        latched_turns_spacing <= pred_turns_spacing;
    end

    // PREDICTED PHASE
    logic [7:0]  next_index;
    logic [7:0]  index;
    logic [7:0]  index_reversed;
    logic        index_clk;
    logic [7:0]  product_k;
    logic [23:0] product_offset;
    logic        product_first;
    logic [32:0] product_low;
    logic [28:0] product_high;

    assign index = g_stage[INDEX_STAGE].g_first.first ? 8'd0 : next_index;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            index_reversed[i] = index[7 - i];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            next_index <= '0;
        end else if (index_go) begin
            next_index <= index + 8'd1;
        end
    end

    clock_gate u_index_gate (
        .clk         (clk),
        .enable      (index_go),
        .test_enable (scan_en),
        .gated_clk   (index_clk)
    );

    always_ff @(posedge index_clk) begin
        product_k      <= index_reversed;
        product_offset <= g_stage[INDEX_STAGE].g_first.first ? pred_offset : latched_offset;
        product_first  <= g_stage[INDEX_STAGE].g_first.first;
    end

    // The rounding constant of rnd(p24, 8) rides along with the offset.
    assign product_low = 33'($signed(latched_spacing) * $signed({1'b0, product_k[3:0]}))
                       + 33'($signed(product_offset)) + 33'd128;
    assign product_high = 29'($signed(latched_spacing) * $signed({1'b0, product_k[7:4]}));

    // Split product registers
    logic        product_valid;
    logic        product_clk;
    logic [32:0] split_low;
    logic [28:0] split_high;
    logic [7:0]  split_k;
    logic        split_first;

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (product_go),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
        split_low   <= product_low;
        split_high  <= product_high;
        split_k     <= product_k;
        split_first <= product_first;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= product_go;
        end
    end

    // Rounded prediction
    logic        predict_clk;
    logic [24:0] predict_sum;
    logic [24:0] predict_phase;
    logic [7:0]  predict_k;
    logic        predict_first;

    assign predict_sum = 25'((split_low + {split_high, 4'b0000}) >> 8);

    clock_gate u_predict_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (scan_en),
        .gated_clk   (predict_clk)
    );

    always_ff @(posedge predict_clk) begin
        predict_phase <= predict_sum;
        predict_k     <= split_k;
        predict_first <= split_first;
    end

    // UNWRAP
    // z is rebuilt from the directions: z = z0 - sum(A) + 2 sum(A[i] where y >= 0).
    localparam logic [15:0] ARCTAN [15] = '{
        16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
        16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1, 16'd1
    };
    localparam logic [15:0] ARCTAN_SUM = 16'd18182;

    logic [15:0] difference;
    logic        unwrap_valid;
    logic        unwrap_clk;
    logic [15:0] unwrap_difference;
    logic [11:0] unwrap_weight;
    logic [24:0] unwrap_prediction;
    logic [7:0]  unwrap_k;
    logic        unwrap_first;

    always_comb begin
        difference = {result_record[15], 15'd0} - ARCTAN_SUM - predict_phase[15:0];
        for (int i = 0; i < 15; i++) begin
            difference = difference + (result_record[14 - i] ? {ARCTAN[i][14:0], 1'b0} : 16'd0);
        end
    end

    clock_gate u_unwrap_gate (
        .clk         (clk),
        .enable      (result_valid),
        .test_enable (scan_en),
        .gated_clk   (unwrap_clk)
    );

    always_ff @(posedge unwrap_clk) begin
        unwrap_difference <= difference;
        unwrap_weight     <= predict_first ? 12'd0 : result_magnitude;
        unwrap_prediction <= predict_phase;
        unwrap_k          <= predict_k;
        unwrap_first      <= predict_first;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            unwrap_valid <= 1'b0;
        end else begin
            unwrap_valid <= result_valid;
        end
    end

    // LINE OUTPUT
    logic output_clk;
    logic turns_clk;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (unwrap_valid),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        line_phase  <= unwrap_prediction + {{9{unwrap_difference[15]}}, unwrap_difference};
        line_weight <= unwrap_weight;
        line_k      <= unwrap_k;
        line_first  <= unwrap_first;
        line_last   <= &unwrap_k;
    end

    // The next frame latches while the last lines of this one are still in flight, so the
    // turn counters are copied again when line 0 leaves.
    clock_gate u_turns_gate (
        .clk         (clk),
        .enable      (unwrap_valid && unwrap_first),
        .test_enable (scan_en),
        .gated_clk   (turns_clk)
    );

    always_ff @(posedge turns_clk) begin
        line_turns_offset  <= latched_turns_offset;
        line_turns_spacing <= latched_turns_spacing;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            line_valid <= 1'b0;
            line_half  <= 1'b0;
        end else begin
            line_valid <= unwrap_valid;
            if (line_valid && line_last) begin
                line_half <= ~line_half;
            end
        end
    end

    // BUSY
    always_comb begin
        line_busy = input_valid || result_valid || product_valid || unwrap_valid || line_valid;
        for (int i = 0; i < ITERATIONS; i++) begin
            line_busy = line_busy || stage_valid[i];
        end
    end

endmodule
