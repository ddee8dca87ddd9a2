// Restoring division of 256 n by the determinant to a 32-bit quotient truncated towards zero.
module fit_divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        load,        // numerator n, 97-bit signed
    input  logic [96:0] numerator,
    input  logic [70:0] divisor,
    output logic        done,
    output logic [31:0] quotient,
    output logic        in_range
);

    // The dividend is 256 n, so its 32 low bits are n[23:0] and eight zeros, and the high
    // part n >>> 24 must be below the divisor for the quotient to fit in 32 bits. A negative
    // dividend starts from high + divisor instead, which yields floor(256 n / det) + 2^32.
    // The high part is loaded one bit to the right so that the range check runs as a
    // first ordinary step, which shifts in a zero for the bit it borrowed.
    logic [72:0] remainder;
    logic [31:0] low;
    logic        negative;
    logic        overflow;
    logic        adding;
    logic        checking;
    logic [74:0] trial_sum;
    logic [72:0] trial;
    logic        trial_negative;
    logic [72:0] shifted;

    // LOCAL DIVISOR
    // The divisor is copied beside the subtract at load, so the determinant's register can sit
    // anywhere in the fit unit without its wire entering every step.
    logic [70:0] held_divisor;

    fit_register #(.WIDTH(71)) u_divisor (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (load),
        .d       (divisor),
        .q       (held_divisor)
    );

    assign shifted = {remainder[71:0], low[31]};
    assign trial_sum = {remainder, low[31], 1'b1} + {74'($signed(held_divisor)) ^ {74{!adding}}, !adding};
    assign trial = trial_sum[73:1];
    assign trial_negative = trial_sum[74];

    // STEP CONTROL
    logic       stepping;
    logic [5:0] count;
    logic       finish;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stepping <= 1'b0;
            checking <= 1'b0;
            count    <= '0;
            finish   <= 1'b0;
        end else begin
            finish <= stepping && count == 6'd32;
            if (load) begin
                stepping <= 1'b1;
                checking <= 1'b1;
                count    <= '0;
            end else if (stepping) begin
                stepping <= count != 6'd32;
                checking <= 1'b0;
                count    <= count + 6'd1;
            end
        end
    end

    // REGISTERS
    logic [72:0] next_remainder;
    logic [31:0] next_low;
    logic        next_negative;
    logic        next_overflow;

    assign next_remainder = load ? 73'($signed(numerator[96:25])) : trial_negative ? shifted : trial;
    assign next_low = load ? {numerator[24:0], 7'd0} : {low[30:0], !trial_negative && !checking};
    assign next_negative = load ? numerator[96] : negative;
    assign next_overflow = checking ? negative ^ !trial_negative : overflow;

    fit_register #(.WIDTH(73 + 32 + 3)) u_state (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (load || stepping),
        .d       ({next_remainder, next_low, next_negative, load && numerator[96], next_overflow}),
        .q       ({remainder, low, negative, adding, overflow})
    );

    // RESULT
    logic        nonzero;
    logic [32:0] rounded;
    logic        rounded_in_range;

    assign nonzero = remainder != '0;
    assign rounded = {1'b0, low} + 33'(negative && nonzero);
    assign rounded_in_range = negative ? rounded[32] || rounded[31] : !low[31];

    fit_register #(.WIDTH(33)) u_result (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (finish),
        .d       ({rounded[31:0], !overflow && rounded_in_range}),
        .q       ({quotient, in_range})
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= finish;
        end
    end

endmodule
