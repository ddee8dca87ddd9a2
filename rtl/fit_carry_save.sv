// Tree of 3:2 compressors that reduces a set of rows to a sum row and a carry row.
module fit_carry_save #(
    parameter int ROWS = 8,
    parameter int BITS = 32
) (
    input  logic [ROWS-1:0][BITS-1:0] rows,
    output logic [BITS-1:0]           sum,
    output logic [BITS-1:0]           carry
);

    // Rows left after a number of compressor levels
    function automatic int rows_after(input int levels);
        int count;
        count = ROWS;
        for (int level = 0; level < levels; level++) begin
            count = count - count / 3;
        end
        return count;
    endfunction

    function automatic int level_count();
        int levels;
        levels = 0;
        while (rows_after(levels) > 2) begin
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count();

    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
        logic [rows_after(level)-1:0][BITS-1:0] row;

        if (level == 0) begin : g_inputs
            assign row = rows;
        end else begin : g_compress
            localparam int PREVIOUS = rows_after(level - 1);

            for (genvar group = 0; group < PREVIOUS / 3; group++) begin : g_adder
                logic [BITS-1:0] x;
                logic [BITS-1:0] y;
                logic [BITS-1:0] z;

                assign x = g_level[level-1].row[3*group];
                assign y = g_level[level-1].row[3*group+1];
                assign z = g_level[level-1].row[3*group+2];

                assign row[2*group]   = x ^ y ^ z;
                assign row[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
            end

            for (genvar rest = 3 * (PREVIOUS / 3); rest < PREVIOUS; rest++) begin : g_pass
                assign row[rest-PREVIOUS/3] = g_level[level-1].row[rest];
            end
        end
    end

    assign sum   = g_level[LEVELS].row[0];
    assign carry = g_level[LEVELS].row[1];

endmodule
