// Tree of 3:2 compressors that reduces a set of rows to a few rows of the same sum.
module fft_carry_save #(
    parameter int ROWS    = 8,
    parameter int BITS    = 32,
    parameter int REDUCED = 2   // rows left
) (
    input  logic [ROWS-1:0][BITS-1:0]    rows,
    output logic [REDUCED-1:0][BITS-1:0] reduced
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
        while (rows_after(levels) > REDUCED) begin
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

    assign reduced = g_level[LEVELS].row;

endmodule
