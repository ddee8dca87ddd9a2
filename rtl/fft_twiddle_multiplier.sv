// Twiddle multiplication after FFT stages 3 and 6 from the quarter-wave table.
module fft_twiddle_multiplier #(
    parameter int         WIDTH          = 14,
    parameter int         STAGE          = 3,
    parameter logic [8:0] RESET_POSITION = '0   // slot position of the input word after reset
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    advance,
    output logic [6:0]              table_address,
    input  logic [31:0]             table_word,      // table read register, {C, S}
    input  logic signed [WIDTH-1:0] in_re,
    input  logic signed [WIDTH-1:0] in_im,
    output logic signed [WIDTH-1:0] out_re,
    output logic signed [WIDTH-1:0] out_im,
    output logic                    overflow
);

    localparam int FIELD_BITS = 9 - STAGE;

    // Saturation, flag on top
    function automatic logic [WIDTH:0] clamp(input logic signed [WIDTH+2:0] value);
        if (value[WIDTH+2:WIDTH-1] == '0 || value[WIDTH+2:WIDTH-1] == '1) begin
            return {1'b0, value[WIDTH-1:0]};
        end
        return {1'b1, value[WIDTH+2], {(WIDTH - 1){~value[WIDTH+2]}}};
    endfunction

    // POSITION COUNTER
    // The counter runs five words ahead of the input: one cycle for the exponent register, three
    // for the table read and one for the twiddle register.
    logic                  position_clock;
    logic [FIELD_BITS+2:0] position;  // low bits of the slot position

    clock_gate u_position_gate (
        .clk         (clk),
        .enable      (advance || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (position_clock)
    );

    always_ff @(posedge position_clock) begin
        if (!rst_n) begin
            position <= (FIELD_BITS+3)'(RESET_POSITION + 9'd5);
        end else begin
            position <= position + 1'b1;
        end
    end

    // EXPONENT
    logic [2:0] group;
    logic [8:0] product;
    logic [8:0] exponent_next;
    logic       exponent_clock;
    logic [8:0] exponent;

    assign group         = {position[FIELD_BITS], position[FIELD_BITS+1], position[FIELD_BITS+2]};
    assign product       = position[FIELD_BITS-1:0] * group;
    assign exponent_next = product << (STAGE - 3);

    clock_gate u_exponent_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (exponent_clock)
    );

    always_ff @(posedge exponent_clock) begin
        exponent <= exponent_next;
    end

    assign table_address = exponent[6:0];

    // QUADRANT
    // The table word arrives three cycles after its address, so the quadrant follows it through three registers.
    logic                     twiddle_clock;
    logic [2:0][1:0]          quadrant;
    logic signed [15:0]       cosine;
    logic signed [15:0]       sine;
    logic signed [16:0]       twiddle_cos_next;
    logic signed [16:0]       twiddle_sin_next;
    logic signed [16:0]       twiddle_cos;
    logic signed [16:0]       twiddle_sin;

    assign cosine = table_word[31:16];
    assign sine   = table_word[15:0];

    always_comb begin
        case (quadrant[2])
            2'd0: begin
                twiddle_cos_next = cosine;
                twiddle_sin_next = sine;
            end
            2'd1: begin
                twiddle_cos_next = -sine;
                twiddle_sin_next = cosine;
            end
            2'd2: begin
                twiddle_cos_next = -cosine;
                twiddle_sin_next = -sine;
            end
            default: begin
                twiddle_cos_next = sine;
                twiddle_sin_next = -cosine;
            end
        endcase
    end

    clock_gate u_twiddle_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (twiddle_clock)
    );

    always_ff @(posedge twiddle_clock) begin
        quadrant    <= {quadrant[1:0], exponent[8:7]};
        twiddle_cos <= twiddle_cos_next;
        twiddle_sin <= twiddle_sin_next;
    end

    // PRODUCTS
    logic [2:0][WIDTH+16:0] terms_re;
    logic [2:0][WIDTH+16:0] terms_im;

    fft_product_sum #(
        .WIDTH         (WIDTH),
        .NEGATE_SECOND (1'b0)
    ) u_real (
        .clk           (clk),
        .scan_en       (scan_en),
        .advance       (advance),
        .data_first    (in_re),
        .factor_first  (twiddle_cos),
        .data_second   (in_im),
        .factor_second (twiddle_sin),
        .terms         (terms_re)
    );

    fft_product_sum #(
        .WIDTH         (WIDTH),
        .NEGATE_SECOND (1'b1)
    ) u_imaginary (
        .clk           (clk),
        .scan_en       (scan_en),
        .advance       (advance),
        .data_first    (in_im),
        .factor_first  (twiddle_cos),
        .data_second   (in_re),
        .factor_second (twiddle_sin),
        .terms         (terms_im)
    );

    // FINAL ADDERS
    logic [1:0][WIDTH+16:0]   reduced_re;
    logic [1:0][WIDTH+16:0]   reduced_im;
    logic signed [WIDTH+16:0] total_re;
    logic signed [WIDTH+16:0] total_im;
    logic [WIDTH:0]           rotated_re;
    logic [WIDTH:0]           rotated_im;

    fft_carry_save #(
        .ROWS (3),
        .BITS (WIDTH + 17)
    ) u_real_level (
        .rows    (terms_re),
        .reduced (reduced_re)
    );

    fft_carry_save #(
        .ROWS (3),
        .BITS (WIDTH + 17)
    ) u_imaginary_level (
        .rows    (terms_im),
        .reduced (reduced_im)
    );

    assign total_re   = reduced_re[0] + reduced_re[1];
    assign total_im   = reduced_im[0] + reduced_im[1];
    assign rotated_re = clamp(total_re[WIDTH+16:14]);
    assign rotated_im = clamp(total_im[WIDTH+16:14]);

    // OUTPUT REGISTER
    logic output_clock;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (output_clock)
    );

    always_ff @(posedge output_clock) begin
        out_re   <= rotated_re[WIDTH-1:0];
        out_im   <= rotated_im[WIDTH-1:0];
        overflow <= rotated_re[WIDTH] | rotated_im[WIDTH];
    end

endmodule
