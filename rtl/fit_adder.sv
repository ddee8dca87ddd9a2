// Three-operand 97-bit adder in two stages, with the carry split at bit 49.
module fit_adder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        issue,
    input  logic [3:0]  issue_tag,
    input  logic [96:0] x,
    input  logic [96:0] y,
    input  logic [96:0] z,
    input  logic        carry_in,
    output logic        result_valid,
    output logic [3:0]  result_tag,
    output logic [96:0] result
);

    // CARRY-SAVE AND LOW HALF
    logic [96:0] save_sum;
    logic [96:0] save_carry;
    logic [49:0] low_sum;
    logic [48:0] low;
    logic        low_carry;
    logic [47:0] high_sum;
    logic [47:0] high_carry;

    assign save_sum = x ^ y ^ z;
    assign save_carry = {(x[95:0] & y[95:0]) | (x[95:0] & z[95:0]) | (y[95:0] & z[95:0]), carry_in};
    assign low_sum = save_sum[48:0] + save_carry[48:0];

    fit_register #(.WIDTH(4 + 50 + 96)) u_low (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (issue),
        .d       ({issue_tag, low_sum, save_sum[96:49], save_carry[96:49]}),
        .q       ({result_tag, low_carry, low, high_sum, high_carry})
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= issue;
        end
    end

    // HIGH HALF
    logic [48:0] high;

    assign high = {high_sum, 1'b1} + {high_carry, low_carry};
    assign result = {high[48:1], low};

endmodule
