// Rotation by a power of W8 after FFT stages 2, 5 and 8.
module fft_rotate_w8 #(
    parameter int         WIDTH          = 14,
    parameter int         BIT            = 6,   // position bit of the rotated words
    parameter logic [8:0] RESET_POSITION = '0   // slot position of the input word after reset
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    advance,
    input  logic signed [WIDTH-1:0] in_re,
    input  logic signed [WIDTH-1:0] in_im,
    output logic signed [WIDTH-1:0] out_re,
    output logic signed [WIDTH-1:0] out_im,
    output logic                    overflow
);

    localparam int K    = 11585;  // 1/sqrt(2), 14 fractional bits
    localparam int HALF = 8192;
    localparam int BITS = WIDTH + 15;

    // K is 2^13 + 2^11 + 2^10 + 2^8 + 2^6 + 1
    localparam logic [5:0][3:0] SHIFTS = {4'd13, 4'd11, 4'd10, 4'd8, 4'd6, 4'd0};

    // Saturated negation, flag on top
    function automatic logic [WIDTH:0] negate(input logic signed [WIDTH-1:0] value);
        if (value == {1'b1, {(WIDTH - 1){1'b0}}}) begin
            return {1'b1, 1'b0, {(WIDTH - 1){1'b1}}};
        end
        return {1'b0, -value};
    endfunction

    // Saturation, flag on top
    function automatic logic [WIDTH:0] clamp(input logic signed [WIDTH:0] value);
        if (value[WIDTH] == value[WIDTH-1]) begin
            return {1'b0, value[WIDTH-1:0]};
        end
        return {1'b1, value[WIDTH], {(WIDTH - 1){~value[WIDTH]}}};
    endfunction

    // The rows carry their inverted sign bit without extension, and this constant removes the
    // 2^(WIDTH+shift) that each inverted sign adds. It also holds the rounding half.
    function automatic logic [BITS-1:0] correction();
        logic [BITS-1:0] value;
        value = BITS'(HALF);
        for (int row = 0; row < 6; row++) begin
            value = value - (BITS'(1) << (WIDTH + SHIFTS[row]));
        end
        return value;
    endfunction

    // POSITION COUNTER
    logic           position_clock;
    logic [BIT+2:0] position;  // low bits of the input word's slot position

    clock_gate u_position_gate (
        .clk         (clk),
        .enable      (advance || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (position_clock)
    );

    always_ff @(posedge position_clock) begin
        if (!rst_n) begin
            position <= RESET_POSITION[BIT+2:0];
        end else begin
            position <= position + 1'b1;
        end
    end

    // OPERANDS
    logic [1:0]            power;
    logic signed [WIDTH:0] sum;
    logic signed [WIDTH:0] difference;
    logic [WIDTH:0]        negated;
    logic signed [WIDTH:0] operand_re_next;
    logic signed [WIDTH:0] operand_im_next;
    logic                  multiply_next;
    logic                  complement_next;
    logic                  flag_next;

    assign power      = {position[BIT+1], position[BIT+2]};
    assign sum        = in_re + in_im;
    assign difference = in_im - in_re;
    assign negated    = negate(in_re);

    // For m = 3 the imaginary operand is the complement of a + b, and K is added back in the tree.
    always_comb begin
        operand_re_next = in_re;
        operand_im_next = in_im;
        multiply_next   = 1'b0;
        complement_next = 1'b0;
        flag_next       = 1'b0;
        if (position[BIT]) begin
            case (power)
                2'd1: begin
                    operand_re_next = sum;
                    operand_im_next = difference;
                    multiply_next   = 1'b1;
                end
                2'd2: begin
                    operand_re_next = in_im;
                    operand_im_next = $signed(negated[WIDTH-1:0]);
                    flag_next       = negated[WIDTH];
                end
                2'd3: begin
                    operand_re_next = difference;
                    operand_im_next = ~sum;
                    multiply_next   = 1'b1;
                    complement_next = 1'b1;
                end
                default: ;
            endcase
        end
    end

    // OPERAND REGISTER
    logic                  operand_clock;
    logic signed [WIDTH:0] operand_re;
    logic signed [WIDTH:0] operand_im;
    logic                  multiply;
    logic                  complement;
    logic                  flag;

    clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (operand_clock)
    );

    always_ff @(posedge operand_clock) begin
        operand_re <= operand_re_next;
        operand_im <= operand_im_next;
        multiply   <= multiply_next;
        complement <= complement_next;
        flag       <= flag_next;
    end

    // PRODUCT TREES
    logic [WIDTH:0]       biased_re;
    logic [WIDTH:0]       biased_im;
    logic [6:0][BITS-1:0] rows_re;
    logic [6:0][BITS-1:0] rows_im;
    logic [BITS-1:0]      sum_re_next;
    logic [BITS-1:0]      carry_re_next;
    logic [BITS-1:0]      sum_im_next;
    logic [BITS-1:0]      carry_im_next;

    assign biased_re = {~operand_re[WIDTH], operand_re[WIDTH-1:0]};
    assign biased_im = {~operand_im[WIDTH], operand_im[WIDTH-1:0]};

    for (genvar row = 0; row < 6; row++) begin : g_row
        assign rows_re[row] = BITS'(biased_re) << SHIFTS[row];
        assign rows_im[row] = BITS'(biased_im) << SHIFTS[row];
    end

    assign rows_re[6] = correction();
    assign rows_im[6] = complement ? correction() + BITS'(K) : correction();

    fft_carry_save #(
        .ROWS (7),
        .BITS (BITS)
    ) u_real_tree (
        .rows    (rows_re),
        .reduced ({carry_re_next, sum_re_next})
    );

    fft_carry_save #(
        .ROWS (7),
        .BITS (BITS)
    ) u_imaginary_tree (
        .rows    (rows_im),
        .reduced ({carry_im_next, sum_im_next})
    );

    // CARRY-SAVE REGISTERS
    // Words that are not multiplied pass beside the trees.
    logic                    real_clock;
    logic                    imaginary_clock;
    logic                    bypass_clock;
    logic [BITS-1:0]         sum_re;
    logic [BITS-1:0]         carry_re;
    logic [BITS-1:0]         sum_im;
    logic [BITS-1:0]         carry_im;
    logic signed [WIDTH-1:0] bypass_re;
    logic signed [WIDTH-1:0] bypass_im;
    logic                    bypass;
    logic                    bypass_flag;

    clock_gate u_real_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (real_clock)
    );

    clock_gate u_imaginary_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (imaginary_clock)
    );

    clock_gate u_bypass_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (bypass_clock)
    );

    always_ff @(posedge real_clock) begin
        sum_re   <= sum_re_next;
        carry_re <= carry_re_next;
    end

    always_ff @(posedge imaginary_clock) begin
        sum_im   <= sum_im_next;
        carry_im <= carry_im_next;
    end

    always_ff @(posedge bypass_clock) begin
        bypass_re   <= operand_re[WIDTH-1:0];
        bypass_im   <= operand_im[WIDTH-1:0];
        bypass      <= !multiply;
        bypass_flag <= flag;
    end

    // FINAL ADDERS
    logic [BITS-1:0] product_re;
    logic [BITS-1:0] product_im;
    logic [WIDTH:0]  rotated_re;
    logic [WIDTH:0]  rotated_im;

    assign product_re = sum_re + carry_re;
    assign product_im = sum_im + carry_im;
    assign rotated_re = clamp(product_re[BITS-1:14]);
    assign rotated_im = clamp(product_im[BITS-1:14]);

    // OUTPUT REGISTER
    logic output_clock;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (output_clock)
    );

    always_ff @(posedge output_clock) begin
        if (bypass) begin
            out_re   <= bypass_re;
            out_im   <= bypass_im;
            overflow <= bypass_flag;
        end else begin
            out_re   <= rotated_re[WIDTH-1:0];
            out_im   <= rotated_im[WIDTH-1:0];
            overflow <= rotated_re[WIDTH] | rotated_im[WIDTH];
        end
    end

endmodule
