// Clock-gated register loaded with the sum of two words.
module fit_sum_register #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             enable,
    input  logic [WIDTH-1:0] x,
    input  logic [WIDTH-1:0] y,
    output logic [WIDTH-1:0] q
);

    // The add stays in this small module so that synthesis maps it apart from the large units,
    // where it would be relaxed to a slow ripple of majority cells.
    fit_register #(.WIDTH(WIDTH)) u_sum (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (enable),
        .d       (x + y),
        .q       (q)
    );

endmodule
