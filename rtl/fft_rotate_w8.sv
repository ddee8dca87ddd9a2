// Rotation by a power of W8 after FFT stages 2, 5 and 8.
module fft_rotate_w8 #(
    parameter int WIDTH = 14,
    parameter int BIT   = 6   // position bit of the rotated words
) (
    input  logic                    clk,
    input  logic                    scan_en,
    input  logic                    advance,
    input  logic [8:0]              position,  // slot position of the input word
    input  logic signed [WIDTH-1:0] in_re,
    input  logic signed [WIDTH-1:0] in_im,
    output logic signed [WIDTH-1:0] out_re,
    output logic signed [WIDTH-1:0] out_im,
    output logic                    overflow
);

    localparam int K    = 11585;  // 1/sqrt(2), 14 fractional bits
    localparam int HALF = 8192;
    localparam int BITS = WIDTH + 17;

    // Saturated negation, flag on top
    function automatic logic [WIDTH:0] negate(input logic signed [WIDTH-1:0] value);
        if (value == {1'b1, {(WIDTH - 1){1'b0}}}) begin
            return {1'b1, 1'b0, {(WIDTH - 1){1'b1}}};
        end
        return {1'b0, -value};
    endfunction

    // Saturation, flag on top
    function automatic logic [WIDTH:0] clamp(input logic signed [WIDTH+2:0] value);
        if (value[WIDTH+2:WIDTH-1] == '0 || value[WIDTH+2:WIDTH-1] == '1) begin
            return {1'b0, value[WIDTH-1:0]};
        end
        return {1'b1, value[WIDTH+2], {(WIDTH - 1){~value[WIDTH+2]}}};
    endfunction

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

    // For m = 3 the imaginary operand is the complement of a + b, and K is added back after the multiplication.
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

    // PRODUCTS
    // K is 2^13 + 2^11 + 2^10 + 2^8 + 2^6 + 1, so each product is a tree of six shifted operands.
    logic [6:0][BITS-1:0] rows_re;
    logic [6:0][BITS-1:0] rows_im;
    logic [BITS-1:0]      sum_re;
    logic [BITS-1:0]      carry_re;
    logic [BITS-1:0]      sum_im;
    logic [BITS-1:0]      carry_im;
    logic [BITS-1:0]      product_re;
    logic [BITS-1:0]      product_im;
    logic [WIDTH:0]       rotated_re;
    logic [WIDTH:0]       rotated_im;

    assign rows_re = {
        BITS'(operand_re) << 13, BITS'(operand_re) << 11, BITS'(operand_re) << 10,
        BITS'(operand_re) << 8, BITS'(operand_re) << 6, BITS'(operand_re), BITS'(HALF)
    };
    assign rows_im = {
        BITS'(operand_im) << 13, BITS'(operand_im) << 11, BITS'(operand_im) << 10,
        BITS'(operand_im) << 8, BITS'(operand_im) << 6, BITS'(operand_im), complement ? BITS'(HALF + K) : BITS'(HALF)
    };

    fft_carry_save #(
        .ROWS (7),
        .BITS (BITS)
    ) u_real_tree (
        .rows  (rows_re),
        .sum   (sum_re),
        .carry (carry_re)
    );

    fft_carry_save #(
        .ROWS (7),
        .BITS (BITS)
    ) u_imaginary_tree (
        .rows  (rows_im),
        .sum   (sum_im),
        .carry (carry_im)
    );

    assign product_re = sum_re + carry_re;
    assign product_im = sum_im + carry_im;
    assign rotated_re = clamp(product_re[WIDTH+16:14]);
    assign rotated_im = clamp(product_im[WIDTH+16:14]);

    // OUTPUT REGISTER
    logic output_clock;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (output_clock)
    );

    always_ff @(posedge output_clock) begin
        if (multiply) begin
            out_re   <= rotated_re[WIDTH-1:0];
            out_im   <= rotated_im[WIDTH-1:0];
            overflow <= rotated_re[WIDTH] | rotated_im[WIDTH];
        end else begin
            out_re   <= operand_re[WIDTH-1:0];
            out_im   <= operand_im[WIDTH-1:0];
            overflow <= flag;
        end
    end

endmodule
