// Twiddle multiplication after FFT stages 3 and 6 from the quarter-wave table.
module fft_twiddle_multiplier #(
    parameter int WIDTH = 14,
    parameter int STAGE = 3
) (
    input  logic                    clk,
    input  logic                    scan_en,
    input  logic                    advance,
    input  logic [8:0]              table_position,  // slot position of the word entering four cycles later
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

    // EXPONENT
    logic [2:0] group;
    logic [8:0] product;
    logic [8:0] exponent;

    assign group         = {table_position[FIELD_BITS], table_position[FIELD_BITS+1], table_position[FIELD_BITS+2]};
    assign product       = table_position[FIELD_BITS-1:0] * group;
    assign exponent      = product << (STAGE - 3);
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
    logic [WIDTH+16:0] sum_re;
    logic [WIDTH+16:0] carry_re;
    logic [WIDTH+16:0] sum_im;
    logic [WIDTH+16:0] carry_im;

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
        .sum           (sum_re),
        .carry         (carry_re)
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
        .sum           (sum_im),
        .carry         (carry_im)
    );

    // FINAL ADDERS
    logic signed [WIDTH+16:0] total_re;
    logic signed [WIDTH+16:0] total_im;
    logic [WIDTH:0]           rotated_re;
    logic [WIDTH:0]           rotated_im;

    assign total_re   = sum_re + carry_re;
    assign total_im   = sum_im + carry_im;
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
