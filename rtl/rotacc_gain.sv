// Two-stage removal of the rotation CORDIC gain, rnd(39797 v, 18).
module rotacc_gain #(
    parameter int WIDTH = 18
) (
    input  logic                    clk,
    input  logic                    scan_en,
    input  logic                    valid_in,
    input  logic                    valid_middle,
    input  logic signed [WIDTH-1:0] value,
    output logic signed [WIDTH-3:0] result
);

    logic signed [WIDTH+7:0]  product_high;
    logic signed [WIDTH+7:0]  product_low;
    logic signed [WIDTH+15:0] product_sum;
    logic                     first_clk;
    logic                     second_clk;

    // PARTIAL PRODUCTS
    // 39797 splits into 155 * 256 + 117, and the rounding constant rides in the low part.
    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (valid_in),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
        product_high <= value * $signed(9'd155);
        product_low  <= value * $signed(8'd117) + $signed((WIDTH + 8)'(1 << 17));
    end

    // SUM AND SCALE
    assign product_sum = ((WIDTH + 16)'(product_high) <<< 8) + (WIDTH + 16)'(product_low);

    clock_gate u_second_gate (
        .clk         (clk),
        .enable      (valid_middle),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always_ff @(posedge second_clk) begin
        result <= product_sum[WIDTH+15:18];
    end

endmodule
