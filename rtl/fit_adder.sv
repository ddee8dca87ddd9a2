// Three-operand 97-bit adder with its carry-save pair registered ahead of the final add.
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

    // CARRY-SAVE
    logic [96:0] save_sum;
    logic [96:0] save_carry;
    logic [96:0] held_sum;
    logic [96:0] held_carry;

    assign save_sum = x ^ y ^ z;
    assign save_carry = {(x[95:0] & y[95:0]) | (x[95:0] & z[95:0]) | (y[95:0] & z[95:0]), carry_in};

    fit_register #(.WIDTH(4 + 97 + 97)) u_save (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (issue),
        .d       ({issue_tag, save_sum, save_carry}),
        .q       ({result_tag, held_sum, held_carry})
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= issue;
        end
    end

    // CARRY PROPAGATE
    assign result = held_sum + held_carry;

endmodule
