// Frame sums, forgetting merge and exact phase-ramp solve of each good frame.
module fit_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        line_valid,
    input  logic        line_first,
    input  logic        line_last,
    input  logic [7:0]  line_k,
    input  logic [11:0] line_weight,
    input  logic [24:0] line_phase,
    input  logic        line_half,
    input  logic [7:0]  line_turns_offset,
    input  logic [7:0]  line_turns_spacing,
    input  logic        run_start,
    input  logic [2:0]  cfg_forget,
    input  logic [15:0] cfg_min_weight,
    input  logic [23:0] cfg_seed_offset,
    input  logic [23:0] cfg_seed_spacing,
    output logic [23:0] pred_offset,
    output logic [23:0] pred_spacing,
    output logic [7:0]  pred_turns_offset,
    output logic [7:0]  pred_turns_spacing,
    output logic        fit_valid,
    output logic [23:0] fit_offset,
    output logic [23:0] fit_spacing,
    output logic        pass_start,
    output logic        pass_half,
    output logic [23:0] pass_offset,
    output logic [23:0] pass_spacing,
    output logic        frame_event,
    output logic        singular_event,
    output logic        fit_busy
);

    // PORT REGISTER
    logic        port_valid;
    logic [11:0] port_weight;
    logic [24:0] port_phase;
    logic [7:0]  port_k;
    logic        port_first;
    logic        port_last;

    fit_register #(.WIDTH(47)) u_port (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (line_valid),
        .d       ({line_weight, line_phase, line_k, line_first, line_last}),
        .q       ({port_weight, port_phase, port_k, port_first, port_last})
    );

    // LINE PRODUCTS
    // Stage 1 reduces the partial products of w k and w phi to carry-save pairs, and stage 2
    // adds each pair. Stage 3 forms w k k and w k phi from the low nibble of k and in the
    // next cycle from the high nibble, which is safe because lines arrive at most every other
    // cycle, and both parts are added into their sums.
    logic              stage1_valid;
    logic              stage2_valid;
    logic              stage3_valid;
    logic              stage3_second;
    logic [7:0][19:0]  wk_rows;
    logic [11:0][36:0] wp_rows;
    logic [19:0]       wk_sum;
    logic [19:0]       wk_carry;
    logic [36:0]       wp_sum;
    logic [36:0]       wp_carry;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            wk_rows[i] = port_k[i] ? 20'(port_weight) << i : 20'd0;
        end
        for (int i = 0; i < 12; i++) begin
            wp_rows[i] = port_weight[i] ? 37'($signed(port_phase)) << i : 37'd0;
        end
    end

    fit_carry_save #(.ROWS(8), .BITS(20)) u_wk_tree (
        .rows  (wk_rows),
        .sum   (wk_sum),
        .carry (wk_carry)
    );

    fit_carry_save #(.ROWS(12), .BITS(37)) u_wp_tree (
        .rows  (wp_rows),
        .sum   (wp_sum),
        .carry (wp_carry)
    );

    logic [19:0] stage1_wk_sum;
    logic [19:0] stage1_wk_carry;
    logic [36:0] stage1_wp_sum;
    logic [36:0] stage1_wp_carry;
    logic [7:0]  stage1_k;
    logic        stage1_first;
    logic        stage1_last;

    fit_register #(.WIDTH(124)) u_stage1 (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (port_valid),
        .d       ({wk_sum, wk_carry, wp_sum, wp_carry, port_k, port_first, port_last}),
        .q       ({stage1_wk_sum, stage1_wk_carry, stage1_wp_sum, stage1_wp_carry,
                   stage1_k, stage1_first, stage1_last})
    );

    logic [19:0] stage2_wk;
    logic [36:0] stage2_wp;
    logic [3:0]  stage2_k_high;
    logic [3:0]  stage2_nibble;
    logic        stage2_first;
    logic        stage2_last;

    fit_sum_register #(.WIDTH(20)) u_stage2_wk (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (stage1_valid),
        .x       (stage1_wk_sum),
        .y       (stage1_wk_carry),
        .q       (stage2_wk)
    );

    fit_sum_register #(.WIDTH(37)) u_stage2_wp (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (stage1_valid),
        .x       (stage1_wp_sum),
        .y       (stage1_wp_carry),
        .q       (stage2_wp)
    );

    fit_register #(.WIDTH(6)) u_stage2 (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (stage1_valid),
        .d       ({stage1_k[7:4], stage1_first, stage1_last}),
        .q       ({stage2_k_high, stage2_first, stage2_last})
    );

    // The nibble has its own register so that no select sits in front of the multipliers.
    fit_register #(.WIDTH(4)) u_nibble (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (stage1_valid || stage2_valid),
        .d       (stage1_valid ? stage1_k[3:0] : stage2_k_high),
        .q       (stage2_nibble)
    );

    logic [3:0][23:0] wkk_rows;
    logic [3:0][40:0] wkp_rows;
    logic [23:0]      wkk_sum;
    logic [23:0]      wkk_carry;
    logic [40:0]      wkp_sum;
    logic [40:0]      wkp_carry;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            wkk_rows[i] = stage2_nibble[i] ? 24'(stage2_wk) << i : 24'd0;
            wkp_rows[i] = stage2_nibble[i] ? 41'($signed(stage2_wp)) << i : 41'd0;
        end
    end

    fit_carry_save #(.ROWS(4), .BITS(24)) u_wkk_tree (
        .rows  (wkk_rows),
        .sum   (wkk_sum),
        .carry (wkk_carry)
    );

    fit_carry_save #(.ROWS(4), .BITS(41)) u_wkp_tree (
        .rows  (wkp_rows),
        .sum   (wkp_sum),
        .carry (wkp_carry)
    );

    logic [23:0] stage3_wkk;
    logic [40:0] stage3_wkp;
    logic        stage3_high;
    logic        stage3_first;
    logic        stage3_last;

    fit_sum_register #(.WIDTH(24)) u_stage3_wkk (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (stage2_valid || stage3_second),
        .x       (wkk_sum),
        .y       (wkk_carry),
        .q       (stage3_wkk)
    );

    fit_sum_register #(.WIDTH(41)) u_stage3_wkp (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (stage2_valid || stage3_second),
        .x       (wkp_sum),
        .y       (wkp_carry),
        .q       (stage3_wkp)
    );

    fit_register #(.WIDTH(3)) u_stage3 (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (stage2_valid || stage3_second),
        .d       ({stage3_second, stage2_first, stage2_last}),
        .q       ({stage3_high, stage3_first, stage3_last})
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage3_second <= 1'b0;
        end else begin
            port_valid <= line_valid;
            stage1_valid <= port_valid;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid || stage3_second;
            stage3_second <= stage2_valid;
        end
    end

    // FRAME SUMS
    // Each sum restarts with line 0 and is copied to its held register in the cycle after
    // line 255 is added, before line 0 of the next frame can overwrite it. The solve starts
    // with the high part of line 255, and the held w k k and w k phi are first read three
    // steps later.
    logic [19:0] frame_w;
    logic [26:0] frame_wk;
    logic [34:0] frame_wkk;
    logic [44:0] frame_wp;
    logic [52:0] frame_wkp;
    fit_sum_register #(.WIDTH(20)) u_frame_w (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (port_valid),
        .x       (port_first ? 20'd0 : frame_w),
        .y       (20'(port_weight)),
        .q       (frame_w)
    );

    fit_sum_register #(.WIDTH(27)) u_frame_wk (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (stage2_valid),
        .x       (stage2_first ? 27'd0 : frame_wk),
        .y       (27'(stage2_wk)),
        .q       (frame_wk)
    );

    fit_sum_register #(.WIDTH(45)) u_frame_wp (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (stage2_valid),
        .x       (stage2_first ? 45'd0 : frame_wp),
        .y       (45'($signed(stage2_wp))),
        .q       (frame_wp)
    );

    fit_sum_register #(.WIDTH(35)) u_frame_wkk (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (stage3_valid),
        .x       (stage3_first && !stage3_high ? 35'd0 : frame_wkk),
        .y       (stage3_high ? 35'({stage3_wkk, 4'd0}) : 35'(stage3_wkk)),
        .q       (frame_wkk)
    );

    fit_sum_register #(.WIDTH(53)) u_frame_wkp (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (stage3_valid),
        .x       (stage3_first && !stage3_high ? 53'd0 : frame_wkp),
        .y       (stage3_high ? 53'($signed({stage3_wkp, 4'd0})) : 53'($signed(stage3_wkp))),
        .q       (frame_wkp)
    );

    // Frame tags
    logic [7:0] frame_turns_offset;
    logic [7:0] frame_turns_spacing;

    fit_register #(.WIDTH(17)) u_frame_tags (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (line_valid && line_last),
        .d       ({line_turns_offset, line_turns_spacing, line_half}),
        .q       ({frame_turns_offset, frame_turns_spacing, pass_half})
    );

    // HELD FRAME SUMS
    logic [19:0] held_w;
    logic [26:0] held_wk;
    logic [34:0] held_wkk;
    logic [52:0] held_wp;
    logic [60:0] held_wkp;
    logic        hold_w;
    logic        hold_wk_wp;
    logic        hold_wkk_wkp;
    logic        adder_valid;
    logic [3:0]  adder_tag;
    logic [96:0] adder_result;
    logic        write_held_wp;
    logic        write_held_wkp;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_w       <= 1'b0;
            hold_wk_wp   <= 1'b0;
            hold_wkk_wkp <= 1'b0;
        end else begin
            hold_w       <= port_valid && port_last;
            hold_wk_wp   <= stage2_valid && stage2_last;
            hold_wkk_wkp <= stage3_valid && stage3_high && stage3_last;
        end
    end

    fit_register #(.WIDTH(20)) u_held_w (
        .clk (clk), .scan_en (scan_en), .enable (hold_w), .d (frame_w), .q (held_w)
    );

    fit_register #(.WIDTH(27)) u_held_wk (
        .clk (clk), .scan_en (scan_en), .enable (hold_wk_wp), .d (frame_wk), .q (held_wk)
    );

    fit_register #(.WIDTH(35)) u_held_wkk (
        .clk (clk), .scan_en (scan_en), .enable (hold_wkk_wkp), .d (frame_wkk), .q (held_wkk)
    );

    fit_register #(.WIDTH(53)) u_held_wp (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (hold_wk_wp || write_held_wp),
        .d       (write_held_wp ? adder_result[52:0] : 53'($signed(frame_wp))),
        .q       (held_wp)
    );

    fit_register #(.WIDTH(61)) u_held_wkp (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (hold_wkk_wkp || write_held_wkp),
        .d       (write_held_wkp ? adder_result[60:0] : 61'($signed(frame_wkp))),
        .q       (held_wkp)
    );

    // SOLVE SCHEDULE
    // The solve runs on a fixed schedule that starts in the cycle after the low part of
    // line 255. Each multiply-accumulate is loaded at its step and converted by the adder as
    // soon as its last nibble is in. The two numerators go to their own dividers one after
    // the other, and the wrap of the phase sums follows the fit. Every decode of the step is
    // made from the step ahead and registered, so that no compare of the step drives a wide
    // select.
    localparam int CHUNKS_CORRECT = 2;
    localparam int CHUNKS_DET = 9;
    localparam int CHUNKS_NUM_OFFSET = 11;
    localparam int CHUNKS_NUM_SPACING = 9;
    localparam int CHUNKS_SPREAD = 7;
    localparam int CHUNKS_WRAP = 3;
    localparam int DIVIDE_CYCLES = 35;

    localparam int STEP_CORRECT_WP = 0;
    localparam int STEP_CORRECT_WKP = 3;
    localparam int STEP_DET = 6;
    localparam int STEP_NUM_OFFSET = 16;
    localparam int STEP_NUM_SPACING = STEP_NUM_OFFSET + CHUNKS_NUM_OFFSET + 1;
    localparam int STEP_SPREAD = STEP_NUM_SPACING + CHUNKS_NUM_SPACING + 1;
    localparam int STEP_DECIDE = STEP_NUM_SPACING + CHUNKS_NUM_SPACING + 2 + DIVIDE_CYCLES;
    localparam int STEP_WRAP_WP = STEP_DECIDE;
    localparam int STEP_WRAP_WKP = STEP_WRAP_WP + CHUNKS_WRAP + 1;
    localparam int STEP_DONE = STEP_WRAP_WKP + CHUNKS_WRAP + 3;

    logic       solving;
    logic [6:0] step;
    logic       frame_done;
    logic       ahead_valid;
    logic [6:0] ahead;

    assign frame_done = stage3_valid && !stage3_high && stage3_last;
    assign ahead_valid = frame_done || (solving && step != 7'(STEP_DONE));
    assign ahead = frame_done ? 7'd0 : step + 7'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            solving <= 1'b0;
            step    <= '0;
        end else if (frame_done) begin
            solving <= 1'b1;
            step    <= '0;
        end else if (solving) begin
            solving <= step != 7'(STEP_DONE);
            step    <= step + 7'd1;
        end
    end

    // SUMS
    logic [26:0] sum_w;
    logic [34:0] sum_wk;
    logic [42:0] sum_wkk;
    logic [52:0] sum_wp;
    logic [60:0] sum_wkp;
    logic [70:0] det;
    logic        spread_negative;
    logic        fitted;

    // Adder destinations
    localparam logic [3:0] TO_W = 4'd0;
    localparam logic [3:0] TO_WK = 4'd1;
    localparam logic [3:0] TO_WKK = 4'd2;
    localparam logic [3:0] TO_WP = 4'd3;
    localparam logic [3:0] TO_WKP = 4'd4;
    localparam logic [3:0] TO_HELD_WP = 4'd5;
    localparam logic [3:0] TO_HELD_WKP = 4'd6;
    localparam logic [3:0] TO_DET = 4'd7;
    localparam logic [3:0] TO_NUM_OFFSET = 4'd8;
    localparam logic [3:0] TO_NUM_SPACING = 4'd9;
    localparam logic [3:0] TO_SPREAD = 4'd10;
    localparam logic [3:0] TO_WRAP_WP = 4'd11;
    localparam logic [3:0] TO_WRAP_WKP = 4'd12;

    logic write_w;
    logic write_wk;
    logic write_wkk;
    logic write_wp;
    logic write_wkp;

    assign write_w = adder_valid && adder_tag == TO_W;
    assign write_wk = adder_valid && adder_tag == TO_WK;
    assign write_wkk = adder_valid && adder_tag == TO_WKK;
    assign write_wp = adder_valid && (adder_tag == TO_WP || (adder_tag == TO_WRAP_WP && fitted));
    assign write_wkp = adder_valid && (adder_tag == TO_WKP || (adder_tag == TO_WRAP_WKP && fitted));
    assign write_held_wp = adder_valid && adder_tag == TO_HELD_WP;
    assign write_held_wkp = adder_valid && adder_tag == TO_HELD_WKP;

    // Reset and run start clear every sum.
    logic clear_sums;

    assign clear_sums = !rst_n || run_start;

    fit_register #(.WIDTH(27)) u_sum_w (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (clear_sums || write_w),
        .d       (clear_sums ? 27'd0 : adder_result[26:0]),
        .q       (sum_w)
    );

    fit_register #(.WIDTH(35)) u_sum_wk (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (clear_sums || write_wk),
        .d       (clear_sums ? 35'd0 : adder_result[34:0]),
        .q       (sum_wk)
    );

    fit_register #(.WIDTH(43)) u_sum_wkk (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (clear_sums || write_wkk),
        .d       (clear_sums ? 43'd0 : adder_result[42:0]),
        .q       (sum_wkk)
    );

    fit_register #(.WIDTH(53)) u_sum_wp (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (clear_sums || write_wp),
        .d       (clear_sums ? 53'd0 : adder_result[52:0]),
        .q       (sum_wp)
    );

    fit_register #(.WIDTH(61)) u_sum_wkp (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (clear_sums || write_wkp),
        .d       (clear_sums ? 61'd0 : adder_result[60:0]),
        .q       (sum_wkp)
    );

    fit_register #(.WIDTH(71)) u_det (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (adder_valid && adder_tag == TO_DET),
        .d       (adder_result[70:0]),
        .q       (det)
    );

    // MULTIPLY-ACCUMULATE
    logic [96:0] acc_sum;
    logic [96:0] acc_carry;
    logic        mac_load;
    logic [3:0]  mac_chunks;
    logic        mac_negate_first;
    logic        mac_negate_second;
    logic [60:0] mac_first_a;
    logic [43:0] mac_first_b;
    logic [60:0] mac_second_a;
    logic [43:0] mac_second_b;
    logic [7:0]  turns_offset;
    logic [7:0]  turns_spacing;
    logic [7:0]  delta_offset;
    logic [7:0]  delta_spacing;
    logic [31:0] quotient_offset;
    logic [31:0] quotient_spacing;
    logic [8:0]  wrap_offset;
    logic [8:0]  wrap_spacing;

    assign delta_offset = turns_offset - frame_turns_offset;
    assign delta_spacing = turns_spacing - frame_turns_spacing;

    // Whole turns removed by the wrap: O = n 2^24 + sext(O[23:0]).
    assign wrap_offset = {quotient_offset[31], quotient_offset[31:24]} + 9'(quotient_offset[23]);
    assign wrap_spacing = {quotient_spacing[31], quotient_spacing[31:24]} + 9'(quotient_spacing[23]);

    // Operation decode
    localparam logic [2:0] DO_CORRECT_WP = 3'd0;
    localparam logic [2:0] DO_CORRECT_WKP = 3'd1;
    localparam logic [2:0] DO_DET = 3'd2;
    localparam logic [2:0] DO_NUM_OFFSET = 3'd3;
    localparam logic [2:0] DO_NUM_SPACING = 3'd4;
    localparam logic [2:0] DO_SPREAD = 3'd5;
    localparam logic [2:0] DO_WRAP_WP = 3'd6;
    localparam logic [2:0] DO_WRAP_WKP = 3'd7;

    logic       next_mac_load;
    logic [2:0] next_mac_operation;
    logic [2:0] mac_operation;

    always_comb begin
        next_mac_load = ahead_valid;
        next_mac_operation = DO_CORRECT_WP;
        case (ahead)
            7'(STEP_CORRECT_WP):  next_mac_operation = DO_CORRECT_WP;
            7'(STEP_CORRECT_WKP): next_mac_operation = DO_CORRECT_WKP;
            7'(STEP_DET):         next_mac_operation = DO_DET;
            7'(STEP_NUM_OFFSET):  next_mac_operation = DO_NUM_OFFSET;
            7'(STEP_NUM_SPACING): next_mac_operation = DO_NUM_SPACING;
            7'(STEP_SPREAD):      next_mac_operation = DO_SPREAD;
            7'(STEP_WRAP_WP):     next_mac_operation = DO_WRAP_WP;
            7'(STEP_WRAP_WKP):    next_mac_operation = DO_WRAP_WKP;
            default:              next_mac_load = 1'b0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mac_load      <= 1'b0;
            mac_operation <= DO_CORRECT_WP;
        end else begin
            mac_load      <= next_mac_load;
            mac_operation <= next_mac_operation;
        end
    end

    // Operand select
    always_comb begin
        mac_chunks = 4'(CHUNKS_CORRECT);
        mac_negate_first = 1'b1;
        mac_negate_second = 1'b1;
        mac_first_a = '0;
        mac_first_b = '0;
        mac_second_a = '0;
        mac_second_b = '0;
        case (mac_operation)
            DO_CORRECT_WP: begin
                mac_first_a = {25'd0, held_w, 16'd0};
                mac_second_a = {18'd0, held_wk, 16'd0};
                mac_first_b = {delta_offset, 36'd0};
                mac_second_b = {delta_spacing, 36'd0};
            end
            DO_CORRECT_WKP: begin
                mac_first_a = {18'd0, held_wk, 16'd0};
                mac_second_a = {10'd0, held_wkk, 16'd0};
                mac_first_b = {delta_offset, 36'd0};
                mac_second_b = {delta_spacing, 36'd0};
            end
            DO_DET: begin
                mac_chunks = 4'(CHUNKS_DET);
                mac_negate_first = 1'b0;
                mac_first_a = {18'd0, sum_wkk};
                mac_first_b = {9'd0, sum_w, 8'd0};
                mac_second_a = {26'd0, sum_wk};
                mac_second_b = {1'b0, sum_wk, 8'd0};
            end
            DO_NUM_OFFSET: begin
                mac_chunks = 4'(CHUNKS_NUM_OFFSET);
                mac_negate_first = 1'b0;
                mac_first_a = 61'($signed(sum_wp));
                mac_first_b = {1'b0, sum_wkk};
                mac_second_a = sum_wkp;
                mac_second_b = {9'd0, sum_wk};
            end
            DO_NUM_SPACING: begin
                mac_chunks = 4'(CHUNKS_NUM_SPACING);
                mac_negate_first = 1'b0;
                mac_first_a = sum_wkp;
                mac_first_b = {9'd0, sum_w, 8'd0};
                mac_second_a = 61'($signed(sum_wp));
                mac_second_b = {1'b0, sum_wk, 8'd0};
            end
            DO_SPREAD: begin
                mac_chunks = 4'(CHUNKS_SPREAD);
                mac_first_a = {34'd0, sum_w};
                mac_first_b = {1'b0, sum_w, 16'd0};
            end
            DO_WRAP_WP: begin
                mac_chunks = 4'(CHUNKS_WRAP);
                mac_first_a = {18'd0, sum_w, 16'd0};
                mac_second_a = {10'd0, sum_wk, 16'd0};
                mac_first_b = {{3{wrap_offset[8]}}, wrap_offset, 32'd0};
                mac_second_b = {{3{wrap_spacing[8]}}, wrap_spacing, 32'd0};
            end
            default: begin
                mac_chunks = 4'(CHUNKS_WRAP);
                mac_first_a = {10'd0, sum_wk, 16'd0};
                mac_second_a = {2'd0, sum_wkk, 16'd0};
                mac_first_b = {{3{wrap_offset[8]}}, wrap_offset, 32'd0};
                mac_second_b = {{3{wrap_spacing[8]}}, wrap_spacing, 32'd0};
            end
        endcase
    end

    fit_mac u_mac (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .load          (mac_load),
        .chunks        (mac_chunks),
        .negate_first  (mac_negate_first),
        .negate_second (mac_negate_second),
        .first_a       (mac_first_a),
        .first_b       (mac_first_b),
        .second_a      (mac_second_a),
        .second_b      (mac_second_b),
        .acc_sum       (acc_sum),
        .acc_carry     (acc_carry)
    );

    // ADDER ISSUE
    // A merge adds S + H + ~(S >>> m) + carry, which is S - dec(S) + H, where the carry is 0
    // only for a positive S with nonzero bits shifted out. A conversion adds the
    // accumulator pair to an addend.
    localparam logic [2:0] PICK_W = 3'd0;
    localparam logic [2:0] PICK_WK = 3'd1;
    localparam logic [2:0] PICK_WKK = 3'd2;
    localparam logic [2:0] PICK_WP = 3'd3;
    localparam logic [2:0] PICK_WKP = 3'd4;
    localparam logic [2:0] PICK_DET = 3'd5;
    localparam logic [2:0] PICK_NONE = 3'd6;

    logic       issue;
    logic       issue_merge;
    logic [2:0] issue_pick;
    logic [3:0] issue_tag;
    logic       next_issue;
    logic       next_merge;
    logic [2:0] next_pick;
    logic [3:0] next_tag;

    always_comb begin
        next_issue = ahead_valid;
        next_merge = 1'b0;
        next_pick = PICK_NONE;
        next_tag = TO_W;
        case (ahead)
            7'(STEP_CORRECT_WP + CHUNKS_CORRECT): begin
                next_pick = PICK_WP;
                next_tag = TO_HELD_WP;
            end
            7'(STEP_CORRECT_WKP + CHUNKS_CORRECT): begin
                next_pick = PICK_WKP;
                next_tag = TO_HELD_WKP;
            end
            7'(0): begin
                next_merge = 1'b1;
                next_pick = PICK_W;
                next_tag = TO_W;
            end
            7'(1): begin
                next_merge = 1'b1;
                next_pick = PICK_WK;
                next_tag = TO_WK;
            end
            7'(3): begin
                next_merge = 1'b1;
                next_pick = PICK_WKK;
                next_tag = TO_WKK;
            end
            7'(6): begin
                next_merge = 1'b1;
                next_pick = PICK_WP;
                next_tag = TO_WP;
            end
            7'(7): begin
                next_merge = 1'b1;
                next_pick = PICK_WKP;
                next_tag = TO_WKP;
            end
            7'(STEP_DET + CHUNKS_DET): begin
                next_tag = TO_DET;
            end
            7'(STEP_NUM_OFFSET + CHUNKS_NUM_OFFSET): begin
                next_tag = TO_NUM_OFFSET;
            end
            7'(STEP_NUM_SPACING + CHUNKS_NUM_SPACING): begin
                next_tag = TO_NUM_SPACING;
            end
            7'(STEP_SPREAD + CHUNKS_SPREAD): begin
                next_pick = PICK_DET;
                next_tag = TO_SPREAD;
            end
            7'(STEP_WRAP_WP + CHUNKS_WRAP): begin
                next_pick = PICK_WP;
                next_tag = TO_WRAP_WP;
            end
            7'(STEP_WRAP_WKP + CHUNKS_WRAP): begin
                next_pick = PICK_WKP;
                next_tag = TO_WRAP_WKP;
            end
            default: begin
                next_issue = 1'b0;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue       <= 1'b0;
            issue_merge <= 1'b0;
            issue_pick  <= PICK_NONE;
            issue_tag   <= TO_W;
        end else begin
            issue       <= next_issue;
            issue_merge <= next_merge;
            issue_pick  <= next_pick;
            issue_tag   <= next_tag;
        end
    end

    // Sum pick
    function automatic logic [60:0] pick_sum(logic [2:0] pick);
        case (pick)
            PICK_W:   return 61'(sum_w);
            PICK_WK:  return 61'(sum_wk);
            PICK_WKK: return 61'(sum_wkk);
            PICK_WP:  return 61'($signed(sum_wp));
            default:  return sum_wkp;
        endcase
    endfunction

    function automatic logic [60:0] pick_held(logic [2:0] pick);
        case (pick)
            PICK_W:   return 61'(held_w);
            PICK_WK:  return 61'(held_wk);
            PICK_WKK: return 61'(held_wkk);
            PICK_WP:  return 61'($signed(held_wp));
            default:  return held_wkp;
        endcase
    endfunction

    // Forgetting operand, fetched one cycle ahead of the add
    logic [60:0] fetch_sum;
    logic [60:0] fetch_shifted;
    logic        fetch_carry;
    logic        merge;
    logic [2:0]  pick;
    logic [3:0]  tag;
    logic        add;
    logic [60:0] forget_term;
    logic        forget_carry;

    always_comb begin
        fetch_sum = pick_sum(issue_pick);
    end

    assign fetch_shifted = $signed(fetch_sum) >>> cfg_forget;
    assign fetch_carry = fetch_sum[60] || (fetch_sum[6:0] & ~(7'h7f << cfg_forget)) == 7'd0;

    fit_register #(.WIDTH(61 + 1 + 1 + 3 + 4)) u_fetch (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (issue),
        .d       ({~fetch_shifted, fetch_carry, issue_merge, issue_pick, issue_tag}),
        .q       ({forget_term, forget_carry, merge, pick, tag})
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            add <= 1'b0;
        end else begin
            add <= issue;
        end
    end

    // WIDE ADDER
    logic [96:0] add_x;
    logic [96:0] add_y;
    logic [96:0] add_z;

    always_comb begin
        if (merge) begin
            add_x = 97'($signed(pick_sum(pick)));
            add_y = 97'($signed(forget_term));
            add_z = 97'($signed(pick_held(pick)));
        end else begin
            add_x = acc_sum;
            add_y = acc_carry;
            case (pick)
                PICK_WP:  add_z = 97'($signed(tag == TO_HELD_WP ? held_wp : sum_wp));
                PICK_WKP: add_z = 97'($signed(tag == TO_HELD_WKP ? held_wkp : sum_wkp));
                PICK_DET: add_z = 97'($signed(det));
                default:  add_z = '0;
            endcase
        end
    end

    fit_adder u_adder (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .issue        (add),
        .issue_tag    (tag),
        .x            (add_x),
        .y            (add_y),
        .z            (add_z),
        .carry_in     (merge && forget_carry),
        .result_valid (adder_valid),
        .result_tag   (adder_tag),
        .result       (adder_result)
    );

    always_ff @(posedge clk) begin
        if (adder_valid && adder_tag == TO_SPREAD) begin
            spread_negative <= adder_result[96];
        end
    end

    // DIVISION
    logic spacing_done;
    logic in_range_offset;
    logic in_range_spacing;

    fit_divider u_divide_offset (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .load      (adder_valid && adder_tag == TO_NUM_OFFSET),
        .numerator (adder_result),
        .divisor   (det),
        .done      (),
        .quotient  (quotient_offset),
        .in_range  (in_range_offset)
    );

    fit_divider u_divide_spacing (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .load      (adder_valid && adder_tag == TO_NUM_SPACING),
        .numerator (adder_result),
        .divisor   (det),
        .done      (spacing_done),
        .quotient  (quotient_spacing),
        .in_range  (in_range_spacing)
    );

    // DECISION
    logic decide;
    logic singular;
    logic light;

    // The spacing quotient is the later of the two, and it decides the fit.
    assign decide = spacing_done;

    // Schedule check
    // The check waits for a first reset in this domain, because a random start shows step
    // and divider states that no input can lead to. Only the assertion reads the flag, so
    // synthesis drops it.
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
                     decide == (solving && step == 7'(STEP_DECIDE)))
        else $error("spacing quotient off the solve schedule");

    // Sw is merged long before the decision, so its compare has a cycle of its own.
    always_ff @(posedge clk) begin
        if (solving) begin
            light <= sum_w < 27'(cfg_min_weight);
        end
    end

    assign singular = light || spread_negative || !in_range_offset || !in_range_spacing;

    always_ff @(posedge clk) begin
        if (decide) begin
            fitted <= !singular;
        end
    end

    // PREDICTION AND TURN COUNTERS
    logic fit_now;

    assign fit_now = decide && !singular;

    fit_register #(.WIDTH(64)) u_prediction (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (clear_sums || fit_now),
        .d       (!rst_n ? 64'd0
                : run_start ? {cfg_seed_offset, cfg_seed_spacing, 16'd0}
                : {quotient_offset[23:0], quotient_spacing[23:0],
                   turns_offset + wrap_offset[7:0], turns_spacing + wrap_spacing[7:0]}),
        .q       ({pred_offset, pred_spacing, turns_offset, turns_spacing})
    );

    assign pred_turns_offset = turns_offset;
    assign pred_turns_spacing = turns_spacing;
    assign pass_offset = pred_offset;
    assign pass_spacing = pred_spacing;

    // FIT PORT
    fit_register #(.WIDTH(48)) u_fit_port (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (!rst_n || fit_now),
        .d       (!rst_n ? 48'd0 : {quotient_offset[23:0], quotient_spacing[23:0]}),
        .q       ({fit_offset, fit_spacing})
    );

    // EVENTS AND BUSY
    logic frame_open;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fit_valid      <= 1'b0;
            pass_start     <= 1'b0;
            frame_event    <= 1'b0;
            singular_event <= 1'b0;
            frame_open     <= 1'b0;
        end else begin
            fit_valid      <= fit_now;
            pass_start     <= fit_now;
            frame_event    <= frame_done;
            singular_event <= decide && singular;
            if (line_valid) begin
                frame_open <= !line_last;
            end
        end
    end

    assign fit_busy = frame_open || line_valid || port_valid || stage1_valid || stage2_valid || stage3_valid || solving;

endmodule
