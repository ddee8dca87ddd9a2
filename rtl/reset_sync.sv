// Two-stage reset synchronizer, both edges timed, bypassed in scan mode.
module reset_sync (
    input  logic clk,
    input  logic reset_in_n,
    input  logic scan_mode,
    output logic reset_out_n
);

    logic stage1_n;
    logic stage2_n;

    // Assertion is synchronized too, so every register it clears changes on a clock edge.
    always_ff @(posedge clk) begin
        stage1_n <= reset_in_n;
        stage2_n <= stage1_n;
    end

    assign reset_out_n = scan_mode ? reset_in_n : stage2_n;

endmodule
