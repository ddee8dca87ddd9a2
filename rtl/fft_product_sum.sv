// Sum of two signed products as three rows, from radix-4 Booth rows.
module fft_product_sum #(
    parameter int WIDTH         = 14,
    parameter bit NEGATE_SECOND = 1'b0,  // subtract the second product
    parameter int ROUNDING_BIT  = 13     // a one is added at this bit
) (
    input  logic                    clk,
    input  logic                    scan_en,
    input  logic                    advance,
    input  logic signed [WIDTH-1:0] data_first,
    input  logic signed [16:0]      factor_first,
    input  logic signed [WIDTH-1:0] data_second,
    input  logic signed [16:0]      factor_second,
    output logic [2:0][WIDTH+16:0]  terms      // rows whose sum is the result
);

    localparam int BITS   = WIDTH + 17;
    localparam int DIGITS = (WIDTH + 1) / 2;
    localparam int ROWS   = 2 * DIGITS + 2;

    // Each row is sign-extended by inverting its sign bit and adding -2^(sign position) here.
    function automatic logic [BITS-1:0] correction();
        logic [BITS-1:0] value;
        value = BITS'(1) << ROUNDING_BIT;
        for (int digit = 0; digit < DIGITS; digit++) begin
            value = value - (BITS'(2) << (2 * digit + 17));
        end
        return value;
    endfunction

    // BOOTH DIGITS
    logic [2*DIGITS:0] bits_first;
    logic [2*DIGITS:0] bits_second;

    assign bits_first  = {(2*DIGITS)'(data_first), 1'b0};
    assign bits_second = {(2*DIGITS)'(data_second), 1'b0};

    // PARTIAL PRODUCTS
    logic [DIGITS-1:0]         negative_first;
    logic [DIGITS-1:0]         negative_second;
    logic [ROWS-1:0][BITS-1:0] rows;
    logic [2:0][BITS-1:0]      terms_next;

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
        logic [2:0]  group_first;
        logic [2:0]  group_second;
        logic [17:0] magnitude_first;
        logic [17:0] magnitude_second;
        logic [17:0] selected_first;
        logic [17:0] selected_second;

        assign group_first  = bits_first[2*digit+2:2*digit];
        assign group_second = bits_second[2*digit+2:2*digit];

        assign negative_first[digit] = group_first[2] & ~(group_first[1] & group_first[0]);

        if (NEGATE_SECOND) begin : g_minus
            assign negative_second[digit] = ~group_second[2] & (group_second[1] | group_second[0]);
        end else begin : g_plus
            assign negative_second[digit] = group_second[2] & ~(group_second[1] & group_second[0]);
        end

        always_comb begin
            case (group_first)
                3'b001, 3'b010, 3'b101, 3'b110: magnitude_first = {factor_first[16], factor_first};
                3'b011, 3'b100:                 magnitude_first = {factor_first, 1'b0};
                default:                        magnitude_first = '0;
            endcase
            case (group_second)
                3'b001, 3'b010, 3'b101, 3'b110: magnitude_second = {factor_second[16], factor_second};
                3'b011, 3'b100:                 magnitude_second = {factor_second, 1'b0};
                default:                        magnitude_second = '0;
            endcase
        end

        assign selected_first  = magnitude_first ^ {18{negative_first[digit]}};
        assign selected_second = magnitude_second ^ {18{negative_second[digit]}};

        // The negation carry of each digit rides in the free low bits of the next row.
        if (digit == 0) begin : g_lowest
            assign rows[0] = BITS'({~selected_first[17], selected_first[16:0]});
            assign rows[1] = BITS'({~selected_second[17], selected_second[16:0]});
        end else begin : g_upper
            assign rows[2*digit]   = BITS'({~selected_first[17], selected_first[16:0], 1'b0, negative_first[digit-1]}) << (2 * digit - 2);
            assign rows[2*digit+1] = BITS'({~selected_second[17], selected_second[16:0], 1'b0, negative_second[digit-1]}) << (2 * digit - 2);
        end
    end

    assign rows[ROWS-2] = correction() | (BITS'(negative_first[DIGITS-1]) << (2 * DIGITS - 2));
    assign rows[ROWS-1] = BITS'(negative_second[DIGITS-1]) << (2 * DIGITS - 2);

    // The tree stops at three rows and its last level runs before the final adder, which balances the two stages.
    fft_carry_save #(
        .ROWS    (ROWS),
        .BITS    (BITS),
        .REDUCED (3)
    ) u_tree (
        .rows    (rows),
        .reduced (terms_next)
    );

    // TERM REGISTERS
    logic [2:0] term_clock;

    for (genvar term = 0; term < 3; term++) begin : g_term
        clock_gate u_gate (
            .clk         (clk),
            .enable      (advance),
            .test_enable (scan_en),
            .gated_clk   (term_clock[term])
        );

        always_ff @(posedge term_clock[term]) begin
            terms[term] <= terms_next[term];
        end
    end

endmodule
