// Radix-2 butterfly of one FFT stage with its feedback through a flop chain.
module fft_butterfly #(
    parameter int         WIDTH          = 14,
    parameter int         DEPTH          = 64,    // feedback words, 2^(9-s) in stage s
    parameter bit         ROTATE         = 1'b0,  // -j rotation after this stage
    parameter logic [8:0] RESET_POSITION = '0     // slot position of the input word after reset
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    scan_en,
    input  logic                    advance,
    input  logic                    scale,
    input  logic signed [WIDTH-1:0] in_re,
    input  logic signed [WIDTH-1:0] in_im,
    output logic signed [WIDTH-1:0] out_re,
    output logic signed [WIDTH-1:0] out_im,
    output logic                    overflow
);

    localparam int HALF_BIT   = $clog2(DEPTH);
    localparam int WORD_BITS  = 2 * WIDTH;
    localparam int BANK_WORDS = 64 / WORD_BITS;
    localparam int BANKS      = (DEPTH + BANK_WORDS - 1) / BANK_WORDS;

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

    // x - y + bit with one adder: a half-adder row splits x + ~y into two rows, whose carry row has a free
    // bit 0 for the extra bit, and the subtraction of the inverted carry row adds the final one.
    function automatic logic signed [WIDTH+1:0] minus(input logic signed [WIDTH-1:0] x, input logic signed [WIDTH-1:0] y, input logic bit_in);
        logic [WIDTH+1:0] half_sum;
        logic [WIDTH+1:0] half_carry;
        half_sum   = (WIDTH+2)'(x) ^ ~(WIDTH+2)'(y);
        half_carry = {(WIDTH+1)'(x) & ~(WIDTH+1)'(y), bit_in};
        return half_sum - ~half_carry;
    endfunction

    // Saturated negation, flag on top
    function automatic logic [WIDTH:0] negate(input logic signed [WIDTH-1:0] value);
        if (value == {1'b1, {(WIDTH - 1){1'b0}}}) begin
            return {1'b1, 1'b0, {(WIDTH - 1){1'b1}}};
        end
        return {1'b0, -value};
    endfunction

    // POSITION COUNTER
    logic              position_clock;
    logic [HALF_BIT:0] position;  // low bits of the input word's slot position

    clock_gate u_position_gate (
        .clk         (clk),
        .enable      (advance || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (position_clock)
    );

    always_ff @(posedge position_clock) begin
        if (!rst_n) begin
            position <= RESET_POSITION[HALF_BIT:0];
        end else begin
            position <= position + 1'b1;
        end
    end

    // FEEDBACK CHAIN
    logic [BANKS-1:0]        chain_clock;
    logic signed [WIDTH-1:0] delayed_re;
    logic signed [WIDTH-1:0] delayed_im;
    logic signed [WIDTH-1:0] loop_re;
    logic signed [WIDTH-1:0] loop_im;

    for (genvar k = 0; k < BANKS; k++) begin : g_bank
        clock_gate u_gate (
            .clk         (clk),
            .enable      (advance),
            .test_enable (scan_en),
            .gated_clk   (chain_clock[k])
        );
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_word
        logic [WORD_BITS-1:0] word;

        if (i == 0) begin : g_head
            always_ff @(posedge chain_clock[0]) begin
                word <= {loop_re, loop_im};
            end
        end else begin : g_tail
            always_ff @(posedge chain_clock[i / BANK_WORDS]) begin
                word <= g_word[i-1].word;
            end
        end
    end

    assign delayed_re = g_word[DEPTH-1].word[WORD_BITS-1:WIDTH];
    assign delayed_im = g_word[DEPTH-1].word[WIDTH-1:0];

    // BUTTERFLY
    logic                    upper;
    logic [WIDTH:0]          sum_re;
    logic [WIDTH:0]          sum_im;
    logic [WIDTH:0]          difference_re;
    logic [WIDTH:0]          difference_im;

    assign upper = position[HALF_BIT];

    assign sum_re        = limit(plus(delayed_re, in_re, scale), scale);
    assign sum_im        = limit(plus(delayed_im, in_im, scale), scale);
    assign difference_re = limit(minus(delayed_re, in_re, scale), scale);
    assign difference_im = limit(minus(delayed_im, in_im, scale), scale);

    assign loop_re = upper ? difference_re[WIDTH-1:0] : in_re;
    assign loop_im = upper ? difference_im[WIDTH-1:0] : in_im;

    // DELAYED OUTPUT
    logic                    rotating;
    logic [WIDTH:0]          negated;
    logic signed [WIDTH-1:0] delayed_out_re;
    logic signed [WIDTH-1:0] delayed_out_im;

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
