// Clock-gated register split into banks of at most 64 flops.
module fit_register #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             enable,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    localparam int BANKS = (WIDTH + 63) / 64;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
        localparam int LOW = b * WIDTH / BANKS;
        localparam int HIGH = (b + 1) * WIDTH / BANKS - 1;

        logic bank_clk;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (enable),
            .test_enable (scan_en),
            .gated_clk   (bank_clk)
        );

        always_ff @(posedge bank_clk) begin
            q[HIGH:LOW] <= d[HIGH:LOW];
        end
    end

endmodule
