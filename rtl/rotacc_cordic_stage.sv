// One rotation-mode CORDIC iteration with its pipeline register.
module rotacc_cordic_stage #(
    parameter int WIDTH = 18,
    parameter int SHIFT = 0
) (
    input  logic                    clk,
    input  logic                    scan_en,
    input  logic                    valid_in,
    input  logic signed [WIDTH-1:0] x_in,
    input  logic signed [WIDTH-1:0] y_in,
    input  logic signed [15:0]      z_in,
    output logic signed [WIDTH-1:0] x_out,
    output logic signed [WIDTH-1:0] y_out,
    output logic signed [15:0]      z_out
);

    // atan(2^-i) in 2^-16 turn
    function automatic logic [15:0] arctangent(input int i);
        case (i)
            0:       return 16'd8192;
            1:       return 16'd4836;
            2:       return 16'd2555;
            3:       return 16'd1297;
            4:       return 16'd651;
            5:       return 16'd326;
            6:       return 16'd163;
            7:       return 16'd81;
            8:       return 16'd41;
            9:       return 16'd20;
            10:      return 16'd10;
            11:      return 16'd5;
            12:      return 16'd3;
            default: return 16'd1;
        endcase
    endfunction

    localparam logic [15:0] ANGLE = arctangent(SHIFT);

    logic                    negative;
    logic signed [WIDTH-1:0] x_shifted;
    logic signed [WIDTH-1:0] y_shifted;
    logic [WIDTH:0]          x_sum;
    logic [WIDTH:0]          y_sum;
    logic                    stage_clk;

    assign negative  = z_in[15];
    assign x_shifted = x_in >>> SHIFT;
    assign y_shifted = y_in >>> SHIFT;

    // A subtraction adds the complement, and its carry in rides in an extra low bit so that
    // each output stays a single adder.
    assign x_sum = {x_in, 1'b1} + {(negative ? y_shifted : ~y_shifted), !negative};
    assign y_sum = {y_in, 1'b1} + {(negative ? ~x_shifted : x_shifted), negative};

    clock_gate u_gate (
        .clk         (clk),
        .enable      (valid_in),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    // Turn towards zero residual angle
    always_ff @(posedge stage_clk) begin
        x_out <= x_sum[WIDTH:1];
        y_out <= y_sum[WIDTH:1];
        z_out <= z_in + (negative ? ANGLE : -ANGLE);
    end

endmodule
