// Sequential multiply-accumulate of ±a1 b1 ± a2 b2 in carry-save form, four bits of b a cycle.
module fit_mac (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        load,
    input  logic [3:0]  chunks,       // cycles to run, the length of b in nibbles
    input  logic        negate_first,
    input  logic        negate_second,
    input  logic [60:0] first_a,
    input  logic [43:0] first_b,      // left-aligned, most significant nibble first
    input  logic [60:0] second_a,
    input  logic [43:0] second_b,
    output logic [96:0] acc_sum,
    output logic [96:0] acc_carry
);

    localparam int N = 97;
    localparam int ROWS = 6;

    // OPERAND REGISTERS
    logic [60:0] a1;
    logic [60:0] a2;
    logic [43:0] b1;
    logic [43:0] b2;
    logic        negate1;
    logic        negate2;
    logic [3:0]  remaining;
    logic        first_cycle;
    logic        running;

    assign running = remaining != 4'd0;

    fit_register #(.WIDTH(124)) u_operand_a (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (load),
        .d       ({first_a, second_a, negate_first, negate_second}),
        .q       ({a1, a2, negate1, negate2})
    );

    fit_register #(.WIDTH(88)) u_operand_b (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (load || running),
        .d       (load ? {first_b, second_b} : {b1[39:0], 4'b0000, b2[39:0], 4'b0000}),
        .q       ({b1, b2})
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            remaining   <= '0;
            first_cycle <= 1'b0;
        end else if (load) begin
            remaining   <= chunks;
            first_cycle <= 1'b1;
        end else if (running) begin
            remaining   <= remaining - 4'd1;
            first_cycle <= 1'b0;
        end
    end

    // PARTIAL PRODUCTS
    // Each nibble of b gives two radix-4 digits, which also treats the top nibble as signed.
    // Every b is either signed or has a zero top bit, and zeros follow its last nibble, so
    // the digit below the last nibble is always zero. A negative row adds ~a and puts the
    // missing +1 into the free low nibble of the shifted accumulator rows.
    logic [N-1:0] row [ROWS];
    logic [3:0]   fix1;
    logic [3:0]   fix2;

    always_comb begin
        for (int j = 0; j < 2; j++) begin
            logic [2:0] bits1;
            logic [2:0] bits2;
            logic       double1;
            logic       double2;
            logic       invert1;
            logic       invert2;
            logic       zero1;
            logic       zero2;

            bits1 = b1[39 + 2 * j +: 3];
            bits2 = b2[39 + 2 * j +: 3];
            zero1 = bits1 == 3'b000 || bits1 == 3'b111;
            zero2 = bits2 == 3'b000 || bits2 == 3'b111;
            double1 = bits1 == 3'b011 || bits1 == 3'b100;
            double2 = bits2 == 3'b011 || bits2 == 3'b100;
            invert1 = negate1 ^ bits1[2];
            invert2 = negate2 ^ bits2[2];
            fix1[2 * j] = !zero1 && invert1;
            fix2[2 * j] = !zero2 && invert2;
            fix1[2 * j + 1] = 1'b0;
            fix2[2 * j + 1] = 1'b0;
            row[j] = zero1 ? '0 : ((N'($signed(a1)) << double1) ^ {N{invert1}}) << (2 * j);
            row[2 + j] = zero2 ? '0 : ((N'($signed(a2)) << double2) ^ {N{invert2}}) << (2 * j);
        end

        row[4] = first_cycle ? {93'd0, fix1} : {acc_sum[N-5:0], fix1};
        row[5] = first_cycle ? {93'd0, fix2} : {acc_carry[N-5:0], fix2};
    end

    // CARRY-SAVE TREE
    logic [N-1:0] tree_sum;
    logic [N-1:0] tree_carry;

    always_comb begin
        logic [N-1:0] level [ROWS];
        int           count;

        level = row;
        count = ROWS;
        while (count > 2) begin
            logic [N-1:0] reduced [ROWS];
            int           groups;

            groups = count / 3;
            for (int g = 0; g < groups; g++) begin
                reduced[2 * g] = level[3 * g] ^ level[3 * g + 1] ^ level[3 * g + 2];
                reduced[2 * g + 1] = ((level[3 * g] & level[3 * g + 1])
                                    | (level[3 * g] & level[3 * g + 2])
                                    | (level[3 * g + 1] & level[3 * g + 2])) << 1;
            end
            for (int r = 3 * groups; r < count; r++) begin
                reduced[r - groups] = level[r];
            end
            count = count - groups;
            for (int r = 0; r < count; r++) begin
                level[r] = reduced[r];
            end
        end
        tree_sum = level[0];
        tree_carry = level[1];
    end

    // ACCUMULATOR
    fit_register #(.WIDTH(2 * N)) u_accumulator (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (running),
        .d       ({tree_sum, tree_carry}),
        .q       ({acc_sum, acc_carry})
    );

endmodule
