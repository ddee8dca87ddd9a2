// Restoring division of 256 n by the determinant to a 32-bit quotient truncated towards zero.
module fit_divider (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        load,        // numerator n, 97-bit signed
    input  logic [96:0] numerator,
    input  logic        start,       // overflow check and first remainder
    input  logic        iterate,     // one quotient bit, 32 times
    input  logic        finish,      // sign and range
    input  logic [70:0] divisor,
    output logic [31:0] quotient,
    output logic        in_range
);

    // The dividend is 256 n, so its 32 low bits are n[23:0] and eight zeros, and the high
    // part n >>> 24 must be below the divisor for the quotient to fit in 32 bits. A negative
    // dividend starts from high + divisor instead, which yields floor(256 n / det) + 2^32.
    logic [72:0] remainder;
    logic [31:0] low;
    logic        negative;
    logic        overflow;
    logic [73:0] operand;
    logic        add;
    logic [74:0] trial_sum;
    logic [73:0] trial;
    logic        trial_negative;

    assign operand = start ? 74'($signed(remainder)) : {1'b0, remainder[71:0], low[31]};
    assign add = start && negative;
    assign trial_sum = {operand, 1'b1} + {74'($signed(divisor)) ^ {74{!add}}, !add};
    assign trial = trial_sum[74:1];
    assign trial_negative = trial[73];

    // RESULT
    logic        nonzero;
    logic [32:0] rounded;
    logic        rounded_in_range;

    assign nonzero = remainder != '0;
    assign rounded = {1'b0, low} + 33'(negative && nonzero);
    assign rounded_in_range = negative ? rounded[32] || rounded[31] : !low[31];

    // REGISTERS
    logic [72:0] next_remainder;
    logic [31:0] next_low;
    logic        next_overflow;
    logic        next_negative;

    always_comb begin
        next_remainder = remainder;
        next_low = low;
        next_overflow = overflow;
        next_negative = negative;
        if (load) begin
            next_remainder = numerator[96:24];
            next_low = {numerator[23:0], 8'd0};
            next_negative = numerator[96];
        end else if (start) begin
            next_overflow = negative ? trial_negative : !trial_negative;
            if (negative) begin
                next_remainder = trial[72:0];
            end
        end else if (iterate) begin
            next_remainder = trial_negative ? {remainder[71:0], low[31]} : trial[72:0];
            next_low = {low[30:0], !trial_negative};
        end
    end

    fit_register #(.WIDTH(73 + 32 + 2)) u_state (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (load || start || iterate),
        .d       ({next_remainder, next_low, next_overflow, next_negative}),
        .q       ({remainder, low, overflow, negative})
    );

    fit_register #(.WIDTH(33)) u_result (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (finish),
        .d       ({rounded[31:0], !overflow && rounded_in_range}),
        .q       ({quotient, in_range})
    );

endmodule
