// Radix-2 butterfly of one FFT stage whose feedback runs through a delay macro.
module fft_memory_butterfly #(
    parameter int WIDTH  = 14,
    parameter int DEPTH  = 256,   // feedback words, 2^(9-s) in stage s
    parameter bit ROTATE = 1'b0   // -j rotation after this stage
) (
    input  logic                    clk,
    input  logic                    scan_en,
    input  logic                    advance,
    input  logic                    scale,
    input  logic [8:0]              position,    // slot position of the registered input word
    input  logic signed [WIDTH-1:0] in_re,
    input  logic signed [WIDTH-1:0] in_im,
    input  logic [31:0]             read_word,   // macro read register, {re, im}
    output logic [31:0]             write_word,  // macro write pins, {re, im}
    output logic signed [WIDTH-1:0] out_re,
    output logic signed [WIDTH-1:0] out_im,
    output logic                    overflow
);

    localparam int HALF_BIT = $clog2(DEPTH);

    // Halving or saturation, flag on top. Halving max - min still gives 2^(W-1), which is clamped and flagged.
    function automatic logic [WIDTH:0] limit(input logic signed [WIDTH+1:0] value, input logic halve);
        logic signed [WIDTH+1:0] scaled;
        scaled = halve ? value >>> 1 : value;
        if (scaled[WIDTH+1:WIDTH-1] == '0 || scaled[WIDTH+1:WIDTH-1] == '1) begin
            return {1'b0, scaled[WIDTH-1:0]};
        end
        return {1'b1, scaled[WIDTH+1], {(WIDTH - 1){~scaled[WIDTH+1]}}};
    endfunction

    // One adder forms x + y + bit, the bit entering below the LSB of both operands.
    function automatic logic signed [WIDTH+1:0] plus(input logic signed [WIDTH-1:0] x, input logic signed [WIDTH-1:0] y, input logic bit_in);
        logic signed [WIDTH+1:0] twice;
        twice = {x[WIDTH-1], x, bit_in} + {y[WIDTH-1], y, bit_in};
        return twice >>> 1;
    endfunction

    // Saturated negation, flag on top
    function automatic logic [WIDTH:0] negate(input logic signed [WIDTH-1:0] value);
        if (value == {1'b1, {(WIDTH - 1){1'b0}}}) begin
            return {1'b1, 1'b0, {(WIDTH - 1){1'b1}}};
        end
        return {1'b0, -value};
    endfunction

    // INPUT REGISTERS
    // The negated input plus the rounding bit is formed here, so that the loop from the
    // read register to the write pins holds a single adder.
    logic                    input_clock;
    logic                    negated_clock;
    logic signed [WIDTH-1:0] input_re;
    logic signed [WIDTH-1:0] input_im;
    logic                    halve;
    logic signed [WIDTH:0]   subtrahend_re;
    logic signed [WIDTH:0]   subtrahend_im;

    clock_gate u_input_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (input_clock)
    );

    clock_gate u_negated_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (negated_clock)
    );

    always_ff @(posedge input_clock) begin
        input_re <= in_re;
        input_im <= in_im;
        halve    <= scale;
    end

    always_ff @(posedge negated_clock) begin
        subtrahend_re <= $signed({1'b0, scale}) - in_re;
        subtrahend_im <= $signed({1'b0, scale}) - in_im;
    end

    // FEEDBACK LOOP
    logic                    upper;
    logic signed [WIDTH-1:0] delayed_re;
    logic signed [WIDTH-1:0] delayed_im;
    logic [WIDTH:0]          difference_re;
    logic [WIDTH:0]          difference_im;

    assign upper      = position[HALF_BIT];
    assign delayed_re = read_word[WIDTH+15:16];
    assign delayed_im = read_word[WIDTH-1:0];

    assign difference_re = limit(delayed_re + subtrahend_re, halve);
    assign difference_im = limit(delayed_im + subtrahend_im, halve);

    always_comb begin
        if (upper) begin
            write_word = {16'($signed(difference_re[WIDTH-1:0])), 16'($signed(difference_im[WIDTH-1:0]))};
        end else begin
            write_word = {16'(input_re), 16'(input_im)};
        end
    end

    // SUM AND DELAYED OUTPUT
    logic [WIDTH:0]          sum_re;
    logic [WIDTH:0]          sum_im;
    logic                    rotating;
    logic [WIDTH:0]          negated;
    logic signed [WIDTH-1:0] delayed_out_re;
    logic signed [WIDTH-1:0] delayed_out_im;

    assign sum_re = limit(plus(delayed_re, input_re, halve), halve);
    assign sum_im = limit(plus(delayed_im, input_im, halve), halve);

    if (ROTATE) begin : g_rotate
        assign rotating = position[HALF_BIT-1];
    end else begin : g_straight
        assign rotating = 1'b0;
    end

    assign negated        = negate(delayed_re);
    assign delayed_out_re = rotating ? delayed_im : delayed_re;
    assign delayed_out_im = rotating ? negated[WIDTH-1:0] : delayed_im;

    // OUTPUT REGISTER
    logic output_clock;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (output_clock)
    );

    always_ff @(posedge output_clock) begin
        if (upper) begin
            out_re   <= sum_re[WIDTH-1:0];
            out_im   <= sum_im[WIDTH-1:0];
            overflow <= sum_re[WIDTH] | sum_im[WIDTH] | difference_re[WIDTH] | difference_im[WIDTH];
        end else begin
            out_re   <= delayed_out_re;
            out_im   <= delayed_out_im;
            overflow <= rotating & negated[WIDTH];
        end
    end

endmodule
